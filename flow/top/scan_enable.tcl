# SCAN ENABLE TREE
# The constraints hold scan_en at 0 by case analysis, and repair leaves a net
# of constant value alone, so the 9,183 scan enable pins would hang on nets
# that the placement's buffering never looked at (342 ps of slew against the
# cells' 320 ps limit, run top-12). The case analysis is lifted for this
# stage's repair of slew, capacitance and wire length; the next stage reads
# the constraints afresh.
unset_case_analysis [get_ports scan_en]
