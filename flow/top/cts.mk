# CLOCK TREE
# The tree runs from the clock pin at the north centre down the centre channel
# to the spine and spreads from there to the top's registers and to every
# lane's clock pin. The lanes' views give their own insertion delay
# (max_clock_tree_path), and the tree reaches each lane's pin early by that
# much. The skew bound keeps the top's share of the 100 ps core-domain budget
# at 40 ps beside the lane's own 40. LVT buffers from BUFx4 at the leaves to
# BUFx16f at the root; the slew aim keeps register pins under 60 ps at the
# typical corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -max_skew 40 -max_slew 60
export PRE_CTS_TCL = $(TOP_FLOW)/clock_wires.tcl

# REPAIR AFTER THE TREE
# Timing is repaired in the hook, after the SDC is read again with the tree
# built. The hold margin covers the step from estimated to extracted wires
# and the few picoseconds that flat timing finds inside a lane beyond its view.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
