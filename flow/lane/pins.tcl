set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Ports of one interface, ordered by bit.
proc ports_matching {pattern {low -1} {high -1}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    if {$low >= 0 && ($bit < $low || $bit > $high)} continue
    lappend found $name
  }
  if {![llength $found]} {
    error "pins.tcl: no port matches $pattern"
  }
  return [lsort -dictionary $found]
}

# WEST TO EAST
# The top mirrors the lower row about the x axis, so this order holds in both
# rows. The low words (bits 63:0) of the window and output halves sit in the
# west macro columns and the high words in the east, so each data bus is split
# toward its macros; the control ports and the crossbar response, which feeds
# the rotators, take the middle.
set order [concat \
  [ports_matching wr_data* 0 63] \
  [ports_matching bkr_data* 0 63] \
  [ports_matching ob_rd_data* 0 63] \
  [ports_matching wr_valid] [ports_matching wr_half] [ports_matching wr_line*] \
  [ports_matching bkq_*] [ports_matching bkr_valid] [ports_matching bkr_half] \
  [ports_matching ob_rd_valid] [ports_matching ob_rd_window] [ports_matching ob_rd_half] [ports_matching ob_rd_line*] \
  [ports_matching ob_skip*] [ports_matching ob_nomatch] [ports_matching ob_lead_len*] \
  [ports_matching ob_first_off*] [ports_matching ob_first_len*] [ports_matching ob_body_len*] \
  [ports_matching ob_trail_len*] [ports_matching ob_overflow] \
  [ports_matching hi_*] [ports_matching ho_*] \
  [ports_matching ctl_*] [ports_matching sts_*] \
  [ports_matching clk] [ports_matching scan_en] [ports_matching scan_mode] \
  [ports_matching scan_in*] [ports_matching scan_out*] \
  [ports_matching xrq_*] \
  [ports_matching xrs_credit] [ports_matching xrs_valid] [ports_matching xrs_waited] [ports_matching xrs_half] \
  [ports_matching xrs_data*] \
  [lreverse [ports_matching ob_rd_data* 64 127]] \
  [lreverse [ports_matching bkr_data* 64 127]] \
  [lreverse [ports_matching wr_data* 64 127]]]

set placed [llength $order]
set total [llength [$block getBTerms]]
if {$placed != $total || [llength [lsort -unique $order]] != $total} {
  error "pins.tcl: $placed pins ordered, $total ports in the design"
}

# SPAN
# Between the window macro columns, less their halos, on M5 tracks.
set window_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$window_master getWidth] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set left [expr {[$core xMin] / double($dbu) + $macro_width + $halo}]
set right [expr {[$core xMax] / double($dbu) - $macro_width - $halo}]
set track_offset 0.012
set track_pitch 0.048
set tracks [expr {int(($right - $left) / $track_pitch)}]
set step [expr {($tracks - 1.0) / ($placed - 1)}]
if {$step < 2} {
  error "pins.tcl: $placed pins need [expr {2 * $placed}] M5 tracks, the edge has $tracks"
}
set first [expr {int(ceil(($left - $track_offset) / $track_pitch))}]
set south [expr {[$die yMin] / double($dbu)}]

set index 0
foreach name $order {
  set x [expr {$track_offset + ($first + int(round($index * $step))) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $south] -pin_size {0.024 0.6} -force_to_die_boundary
  incr index
}
puts "pins.tcl: $placed pins on the south edge, every [format %.2f $step] M5 tracks, from [format %.3f $left] to [format %.3f $right] um"
