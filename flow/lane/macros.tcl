set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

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

# The kit's memories have their pins on the west edge in R0, so MY faces them east.
proc place_one {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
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
# corner, half 1 above it; both halves of a word share a column.
dict for {name role} $roles {
  lassign $role kind half word
  if {$kind ne "window"} continue
  set y [expr {$core_bottom + $half * $ram_height}]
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
set middle_x [expr {($core_left + $core_right) / 2}]
set y [expr {($core_bottom + $core_top - $file_height) / 2}]
dict for {name role} $roles {
  lassign $role kind bank
  if {$kind ne "hash"} continue
  if {$bank == 0} {
    place_one $name [expr {$middle_x - $channel / 2 - $file_width}] $y MY
  } else {
    place_one $name [expr {$middle_x + $channel / 2}] $y R0
  }
}
