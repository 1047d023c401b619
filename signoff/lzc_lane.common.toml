# Parts of the lane's sign-off that both grades share: the kit's single-port
# memory, the unread input, the inserted scan ports, faults and coverage
# exclusions.

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["xrs_waited"]
reason = "xrs_waited tells the lane that a crossbar read waited at the spine; only the round-trip assertions of the hasher and the extender read it, so the netlist keeps no logic behind it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched after the floorplan"

[[fault]]
patch = "tests/faults/round_trip_stage.patch"
fails = "bench"

[[fault]]
name = "control_register_without_reset"
patch = "tests/faults/xcheck_no_reset.patch"
command = "make -s -f tests/xcheck.mk xcheck"
says = "XCHECK FAIL"

[[coverage.exclude]]
module = "lzc_match_extender"
text = ["if (squash) begin"]
reason = "a pair is held only on the distance of the last pair dispatched before it, and dispatched pairs pop their results in queue order, so when a held pair resolves the known compare is always that pair's and no mispredict can occur"
