source constraints/lzc_top.func.sdc

# Lane 0's clock arrives 300 ps late: the wire from the top's driver, a cell
# or the clock port, to each first load inside the lane gets that delay.
set top_net [get_nets -of_objects [get_pins u_lane0/clk]]
set driver [get_pins -quiet -of_objects $top_net -filter "direction == output"]
if {![llength $driver]} {
  set driver [get_ports -of_objects $top_net]
}
foreach load [get_pins -of_objects [get_nets u_lane0/clk] -filter "direction == input"] {
  set_assigned_delay -net -from $driver -to $load 300
}
