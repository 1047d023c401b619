# PORT BUFFERS AT THEIR PINS
# The placer puts the buffer behind a port anywhere on the way to its loads,
# and with rows in the channels it left the AHB inputs' buffers up to 100 um
# down the channel under their north-edge pins (run lanes8-4). The wire from
# the pin then counts as the port's load in the top's timing models, whose
# hold at SS read 6.4 ps optimistic on ahb_hready. Each port buffer is moved
# next to its pin here, and detailed placement puts it on the nearest free
# site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isFixed]} continue

    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved < 400} {
    error "port_buffers.tcl: only $moved port buffers found"
}
puts "port_buffers.tcl: $moved port buffers moved to their pins"
