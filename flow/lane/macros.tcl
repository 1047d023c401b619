set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set ::middle_x [expr {($core_left + $core_right) / 2}]
set ::middle_y [expr {($core_bottom + $core_top) / 2}]

# Channels beside a macro are at least 14 um of rows wide after the halos, so
# that they get taps.
set channel [expr {14.0 + 2 * $halo + 2.0}]

# ROLES
# From the instance path: the kind, the half (slot parity) or bank, and the word.
proc macro_role {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && [regexp {g_macro\[(\d)\]} $name -> bank]} {
    return [list hash $bank low]
  }
  if {$master eq "fakeram_256x64" && [regexp {(window|output).*g_half\[(\d)\]\.u_(low|high)} $name -> kind half word]} {
    return [list $kind $half $word]
  }
  error "macros.tcl: no role for macro $name ($master)"
}

set roles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set roles [$inst getName] [macro_role $inst]
}
foreach {kind count} {window 4 output 4 hash 2} {
  set found [dict filter $roles script {name role} {expr {[lindex $role 0] eq $kind}}]
  if {[dict size $found] != $count} {
    error "macros.tcl: [dict size $found] $kind macros, $count expected"
  }
}

# TRACKS
# The memories' pins are 24 nm squares on M4 at their long edge, 48 nm apart
# from 60 nm above the macro's corner. They are reached only where an M4
# track (offset 12 nm, pitch 48 nm) runs through them and an M5 track passes
# over them, so a macro's corner is moved onto that grid, toward the middle of
# the core.
set ::pitch 0.048
proc on_grid {value offset toward_higher} {
  set steps [expr {($value - $offset) / $::pitch}]
  set steps [expr {$toward_higher ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$offset + $steps * $::pitch}
}

# The kit's memories have their pins on the west edge in R0, so MY faces them east.
proc place_one {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x_offset [expr {$orientation eq "MY" ? fmod(0.024 - $width, $::pitch) + $::pitch : 0.0}]
  set x [on_grid $x $x_offset [expr {$x < $::middle_x}]]
  set y [on_grid $y 0.0 [expr {$y < $::middle_y}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros.tcl: $name at [format {%.3f %.3f} $x $y] $orientation"
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of fakeram_256x64] ram_width ram_height
lassign [size_of fakeregfile_128x64] file_width file_height

# WINDOW
# In the south corners beside the band along the spine edge. Half 0 at the
# corner, half 1 above it; both halves of a word share a column. Half 1 stands
# one halo above half 0: abutted, the lowest pins of half 1 had no room
# beside the obstruction of half 0 (run lane-12).
dict for {name role} $roles {
  lassign $role kind half word
  if {$kind ne "window"} continue
  set y [expr {$core_bottom + $half * ($ram_height + $halo)}]
  if {$word eq "low"} {
    place_one $name $core_left $y MY
  } else {
    place_one $name [expr {$core_right - $ram_width}] $y R0
  }
}

# OUTPUT BUFFER
# Along the north edge: half 0 in the corners, half 1 one channel inward, all
# facing the middle of the lane.
set y [expr {$core_top - $ram_height}]
dict for {name role} $roles {
  lassign $role kind half word
  if {$kind ne "output"} continue
  set inset [expr {$half * ($ram_width + $channel)}]
  if {$word eq "low"} {
    place_one $name [expr {$core_left + $inset}] $y MY
  } else {
    place_one $name [expr {$core_right - $ram_width - $inset}] $y R0
  }
}

# HASH TABLE
# The two banks face each other across the hasher's bucket loop in the middle.
set y [expr {($core_bottom + $core_top - $file_height) / 2}]
dict for {name role} $roles {
  lassign $role kind bank
  if {$kind ne "hash"} continue
  if {$bank == 0} {
    place_one $name [expr {$::middle_x - $channel / 2 - $file_width}] $y MY
  } else {
    place_one $name [expr {$::middle_x + $channel / 2}] $y R0
  }
}
