source [file join [file dirname [info script]] common.tcl]

read_lef [readable [setting HANDOFF_TECH_LEF]]
set lef [readable [setting HANDOFF_LEF]]
read_lef $lef
set name [file rootname [file tail $lef]]
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  handoff_fail "$lef holds no macro $name"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# PINS ON THE OUTLINE
# Each signal pin's edge, layer and centre along its edge. West and east
# edges run from south to north, north and south edges from west to east.
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pin [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    handoff_fail "$pin has [llength $boxes] shapes, one expected"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMax] == $height} {
    set edge north
  } elseif {[$box yMin] == 0} {
    set edge south
  } else {
    handoff_fail "$pin is not on the outline"
  }
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus index]} {
    set index [scan $index %d]
  } else {
    set bus $pin
    set index ""
  }
  lappend pins [list $edge $along $bus $index [[$box getTechLayer] getName] $pin]
}
if {![llength $pins]} {
  handoff_fail "$name has no signal pin"
}

# BIT ORDER
# Every bus stays on one edge and one layer, and its bits run in index order
# along that edge.
set buses {}
foreach pin $pins {
  dict lappend buses [lindex $pin 2] $pin
}
dict for {bus members} $buses {
  if {[llength [lsort -unique [lmap pin $members {lindex $pin 0}]]] != 1} {
    handoff_fail "$bus spans the edges [lsort -unique [lmap pin $members {lindex $pin 0}]]"
  }
  if {[llength [lsort -unique [lmap pin $members {lindex $pin 4}]]] != 1} {
    handoff_fail "$bus is on the layers [lsort -unique [lmap pin $members {lindex $pin 4}]]"
  }
  if {[llength $members] == 1} continue
  set previous {}
  foreach pin [lsort -integer -index 3 $members] {
    if {$previous ne "" && [lindex $pin 1] <= [lindex $previous 1]} {
      handoff_fail "[lindex $pin 5] at [microns [lindex $pin 1]] um does not follow [lindex $previous 5] at [microns [lindex $previous 1]] um on the [lindex $pin 0] edge"
    }
    set previous $pin
  }
}

# PIN MAP
# Along each edge, runs of consecutive bits of one bus with their span and
# pitch.
set map [open [setting HANDOFF_PIN_MAP] w]
puts $map [format "%-6s %-22s %-5s %5s %10s %10s %s" edge pins layer count from_um to_um pitch_um]
foreach edge {west north east south} {
  set along_edge [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $pins $edge]]
  if {![llength $along_edge]} continue
  set runs {}
  foreach pin $along_edge {
    set last [lindex $runs end end]
    if {[llength $runs] && [lindex $pin 3] ne "" && [lindex $last 2] eq [lindex $pin 2]
        && [lindex $last 3] ne "" && [lindex $pin 3] == [lindex $last 3] + 1} {
      lset runs end [concat [lindex $runs end] [list $pin]]
    } else {
      lappend runs [list $pin]
    }
  }
  foreach run $runs {
    set first [lindex $run 0]
    set last [lindex $run end]
    set label [lindex $first 2]
    if {[lindex $first 3] ne ""} {
      append label "\[[lindex $first 3]:[lindex $last 3]\]"
    }
    set steps {}
    for {set i 1} {$i < [llength $run]} {incr i} {
      lappend steps [expr {[lindex $run $i 1] - [lindex $run [expr {$i - 1}] 1]}]
    }
    set steps [lsort -integer -unique $steps]
    set pitch [join [lmap step $steps {microns $step}] /]
    if {$pitch eq ""} { set pitch - }
    puts $map [format "%-6s %-22s %-5s %5d %10s %10s %s" $edge $label [lindex $first 4] [llength $run] \
      [microns [lindex $first 1]] [microns [lindex $last 1]] $pitch]
  }
  puts "handoff: $edge edge of $name, [llength $along_edge] pins in [llength $runs] runs,\
    [microns [lindex $along_edge 0 1]] to [microns [lindex $along_edge end 1]] um"
}
close $map
puts "handoff: [dict size $buses] ports of $name, [llength $pins] signal pins, every bus on one edge and layer in bit order"
