# REPAIR ON THE ROUTED DESIGN
# Run right after detailed routing, before the fill cells. The estimates that
# the earlier repairs rest on can miss a net that the router takes round a
# crowded place: on run top-17 the 124 um net from load_slew9305 to
# rebuffer986 ran in jogs along the strip under the upper lanes' pin edge and
# reached 370 ps of slew at SS against the cells' 320 ps, which only the
# extracted wires show. Slew, capacitance, setup and hold are repaired here on
# extracted parasitics, with incremental detailed routing, in at most two
# rounds; a round that makes things worse is taken back.
repair_routed_timing -rounds 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
