# Parts of the top's sign-off that every release and grade shares: the kit's
# memories, the inserted scan ports, coverage exclusions, allowed ports and
# crossings.

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[coverage.exclude]]
module = "lzc_match_extender"
text = ["if (squash) begin"]
reason = "a pair is held only on the distance of the last pair dispatched before it, and dispatched pairs pop their results in queue order, so when a held pair resolves the known compare is always that pair's and no mispredict can occur"

[[coverage.exclude]]
module = "lzc_stitch_sequencer"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only ever given the six named codes, so the arm for the two unused codes is never taken (the piece case's own default arm, which runs, matches the same text)"

[[coverage.exclude]]
module = "lzc_stitch_sequencer"
text = ["if (run_valid[lane])"]
reason = "the scan sums a lane's closing run at most LANES + 4 cycles after the descriptor fetch starts, while the sequencer reaches that lane's next token only after at least 64 leading bytes, the match field and the body, so it never waits for the run"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file answers every transfer without a wait state and with OKAY (interface notes, Registers)"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_haddr[8]",
  "ahb_haddr[9]",
  "ahb_haddr[10]",
  "ahb_haddr[11]",
  "ahb_haddr[12]",
  "ahb_haddr[13]",
  "ahb_haddr[14]",
  "ahb_haddr[15]",
  "ahb_haddr[16]",
  "ahb_haddr[17]",
  "ahb_haddr[18]",
  "ahb_haddr[19]",
  "ahb_haddr[20]",
  "ahb_haddr[21]",
  "ahb_haddr[22]",
  "ahb_haddr[23]",
  "ahb_haddr[24]",
  "ahb_haddr[25]",
  "ahb_haddr[26]",
  "ahb_haddr[27]",
  "ahb_haddr[28]",
  "ahb_haddr[29]",
  "ahb_haddr[30]",
  "ahb_haddr[31]",
  "ahb_hsize[0]",
  "ahb_hsize[1]",
  "ahb_hsize[2]",
  "ahb_hwdata[4]",
  "ahb_hwdata[5]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[8]",
  "ahb_hwdata[9]",
  "ahb_hwdata[10]",
  "ahb_hwdata[11]",
  "ahb_hwdata[12]",
  "ahb_hwdata[13]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[16]",
  "ahb_hwdata[17]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]",
  "ahb_htrans[0]"
]
reason = "address bits 7:2 select the register, every access is taken as 32 bits, no register is wider than four bits, and SEQ and NONSEQ start a transfer alike (interface notes, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_config_cdc.request", "u_counter_cdc.acknowledge", "u_counter_cdc.request"]
reason = "request and acknowledge toggles of the configuration and counter handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counter_cdc.held", "u_config_cdc.held_skip_shift", "u_config_cdc.held_clear"]
reason = "copies held in the sending domain for a whole transfer and taken only when the synchronized request toggle says they are stable"

[[crossing]]
scheme = "other"
from = ["u_config_cdc.config_valid", "u_splitter.lanes_ready"]
to = ["u_counter_cdc.u_status_sync.stage1"]
reason = "STATUS bit 0 is the AND of two core registers that rise once after a core reset and fall together in the next one, so the synchronizer's input changes monotonically and cannot glitch"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "chain inputs, which move only in shift mode; in functional mode scan_en is 0 and the chains' first flops take their functional data"
