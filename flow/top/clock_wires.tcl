# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree's trunk
# runs on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
