# CLOCK TREE
# LVT buffers from BUFx4 at the leaves to BUFx12f in the trunk. The skew bound
# keeps the lane's share of the 100 ps core-domain skew budget at 40 ps; the
# slew aim leaves the typical corner under 60 ps at the register pins.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -max_slew 60
export PRE_CTS_TCL = $(LANE_ROOT)/flow/lane/clock_detach.tcl

# REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so timing is repaired in the hook after the SDC is read
# again. The fakeram inputs need about 50 ps of hold at every corner, which
# their Liberty states. The margin covers the difference to extracted wires
# and the 4 to 6 ps that flat timing at the top finds beyond the lane's own.
# At 15 ps it once buffered 5,000 scan inputs (run lane-07), whose chains then
# linked flops under different clock gates; with chains ordered by clock gate
# (scan_stitch.tcl) those links are few.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_ROOT)/flow/lane/clock_attach.tcl
export HOLD_SLACK_MARGIN = 14
export SKIP_REPORT_METRICS = 1
