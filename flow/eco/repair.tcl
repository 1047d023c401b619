# SPEED OF THE NEW PATHS ON EXTRACTED WIRES
# The new cones come from synthesis in the slower flavours, while the paths
# of the start database that they sit beside were repaired to the fast one:
# the stitcher's cycle count reaches the counters through SLVT buffers and
# gates. Every new cell on a path that misses the margin at the slow corner
# takes its SLVT twin, round by round. A twin has the same footprint and
# pins, so no cell moves and no wire changes. Cells of the start database are
# never touched.
set setup_margin 0.010 ;# ns
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(RESULTS_DIR)/5_1_edit.cells]
set new_cells [dict create]
foreach name [split [string trim [read $file]] \n] { dict set new_cells $name 1 }
close $file

define_process_corner -ext_model_index 0 X
proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/5_2_eco.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(OBJECTS_DIR)/5_2_eco.spef
    }
}

set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    eco_extract
    set ends [find_timing_paths -corner slow -path_delay max -slack_max $setup_margin \
        -group_path_count 200 -endpoint_path_count 1]
    set count 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL" || ![dict exists $new_cells [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
            $inst swapMaster [$db findMaster $twin]
            lappend swapped "[$inst getName] $master $twin"
            incr count
        }
    }
    puts "eco repair: round $round, [llength $ends] endpoints under [expr {$setup_margin * 1000}] ps, $count cells to SLVT"
    if {$count == 0} break
}

foreach entry $swapped { puts "eco repair: $entry" }
set worst [sta::worst_slack_cmd max]
puts [format "eco repair: %d cells to SLVT, worst setup slack %.1f ps" [llength $swapped] [expr {$worst * 1e12}]]
