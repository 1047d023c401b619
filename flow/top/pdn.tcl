# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set core_x [expr {double([$core xMin]) / $units}]

# BUMPS
# Each rail has a bump every 50 um both ways, VDD and VSS alternating 25 um
# apart in a checkerboard centred on the die. Every bump column gets an M9
# strap of its rail, and the bumps feed those straps.
set bump_pitch 50.0
set half [expr {$bump_pitch / 2}]
set columns [expr {int(floor($die_width / $half - 0.5))}]
set rows [expr {int(floor($die_height / $half - 0.5))}]
set first_x [expr {($die_width - ($columns - 1) * $half) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $half) / 2}]

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# standard cell rails and spine straps, as inside the lanes
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs over the lanes too, across their M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 mesh over the whole die
set strap 1.6
add_pdn_stripe -grid top -layer M8 -width $strap -spacing [expr {5.4 - $strap}] -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $strap -spacing [expr {$half - $strap}] -pitch $bump_pitch \
    -offset [expr {$first_x - $core_x}]

# Vias above M6 on the pitches the rule deck accepts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane has its supply pins on M6; the top's M7 straps join them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lzc_lane \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SUPPLY SOURCES
# Sign-off feeds each rail at its bumps: five points along the M9 strap under
# each 16 um pad. They are written as the [power] sources of the top's
# sign-off configuration.
set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {($column + $row) % 2} continue
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $half}]
        set y [expr {$first_y + $row * $half}]
        foreach step {-8 -4 0 4 8} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
    }
}
set file [open $::env(WORK_HOME)/power_sources.toml w]
puts $file "\[power\]"
dict for {net points} $sources {
    puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
