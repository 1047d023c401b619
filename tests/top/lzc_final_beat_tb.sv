`timescale 1ns/1ps

module lzc_final_beat_tb;

  localparam int SLOT = 5500;
  localparam int LATENCY = SLOT + 1;
  localparam int HELD_OFFER = SLOT - 2;  // held_final offers B's final beat this many cycles after A's
  localparam int SEGMENT_WORDS = 256;
  localparam int CHUNK_WORDS = 2048;
  localparam int CHUNKS = 7;
  localparam int MODEL_LINES = 64;
  localparam longint CYCLE_LIMIT = 60000;
  localparam logic [127:0] UNSET = {4{32'hDEADBEEF}};

  // Register addresses
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_LANES = 32'h04;
  localparam logic [31:0] REG_SKIP_SHIFT = 32'h08;
  localparam logic [31:0] REG_STATUS = 32'h10;
  localparam logic [31:0] REG_CHUNKS_IN = 32'h20;
  localparam logic [31:0] REG_CHUNKS_COMPRESSED = 32'h24;
  localparam logic [31:0] REG_STORED_TIMEOUT = 32'h28;
  localparam logic [31:0] REG_STORED_OVERFLOW = 32'h2C;
  localparam logic [31:0] REG_FRAMING_ERRORS = 32'h38;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4331;

  // CLOCKS
  real core_period_ns = 0.943;
  real ahb_period_ns = 2.0;
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.61;
    forever #(ahb_period_ns / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // DUT
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  lzc_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .ahb_hclk (ahb_hclk),
    .ahb_hresetn (ahb_hresetn),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (3'b010),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hresp (ahb_hresp),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in ('0),
    .scan_out ()
  );

  // RESULTS
  string test_name = "";
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $fatal(1, "%0d errors", errors);
  endfunction

  // CHUNKS
  // Random bytes from a splitmix64 stream started at the seed. A beat is two
  // draws, the first in bytes 0 to 7, and each chunk takes the draws after
  // the previous one, as tests/gen_top_cases.py makes them for the model.
  int unsigned seed = 1;
  int lanes = 0;
  int beats = 0;
  logic [63:0] draw_state;
  logic [127:0] chunk_words [CHUNKS][CHUNK_WORDS];

  function automatic logic [63:0] draw();
    logic [63:0] value;
    draw_state = draw_state + 64'h9E3779B97F4A7C15;
    value = draw_state;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void make_chunks();
    logic [63:0] low;
    draw_state = 64'(seed);
    for (int chunk = 0; chunk < CHUNKS; chunk++)
      for (int beat = 0; beat < beats; beat++) begin
        low = draw();
        chunk_words[chunk][beat] = {draw(), low};
      end
  endfunction

  // MODEL BLOCKS
  // One line a block: seed, lanes, chunk, stored flag, length and the FNV-1a
  // 64 digest of the model's block
  typedef struct {
    bit stored;
    int length;
    logic [63:0] digest;
  } expected_t;

  expected_t expected [CHUNKS];
  logic [127:0] model_lines [MODEL_LINES];

  task automatic read_model(input int count);
    logic [127:0] line;
    bit found;
    for (int index = 0; index < MODEL_LINES; index++) model_lines[index] = UNSET;
    $readmemh("tests/cases/top/final_beat.hex", model_lines);
    for (int chunk = 0; chunk < count; chunk++) begin
      found = 1'b0;
      for (int index = 0; index < MODEL_LINES && !found; index++) begin
        line = model_lines[index];
        if (line === UNSET || line[127:96] != seed || int'(line[95:92]) != lanes || int'(line[91:88]) != chunk) continue;
        found = 1'b1;
        expected[chunk].stored = line[84];
        expected[chunk].length = int'(line[83:64]);
        expected[chunk].digest = line[63:0];
      end
      if (!found) begin
        fail($sformatf("no model block for seed %0d, chunk %0d at %0d lanes in tests/cases/top/final_beat.hex", seed,
                       chunk, lanes));
        finish_run();
        return;
      end
    end
  endtask

  // SOURCE AND SINK
  // The source sends chunks 0 to source_end - 1 back to back at full rate.
  // With held_offer set, the final beat of every chunk after the first is
  // offered only from that many cycles after the previous final handshake.
  int source_end = 0;
  int source_chunk = 0;
  int source_beat = 0;
  int held_offer = -1;
  bit watching = 1'b0;
  longint final_cycles [$];
  int held_cycles [CHUNKS];

  typedef struct {
    bit user;
    longint start;
    int length;
    logic [63:0] digest;
  } block_t;

  block_t blocks [$];
  bit block_open = 1'b0;
  block_t current;

  function automatic bit final_offered(input longint next_cycle);
    if (source_beat != beats - 1 || held_offer < 0 || source_chunk == 0) return 1'b1;
    return next_cycle >= final_cycles[source_chunk - 1] + held_offer;
  endfunction

  // The ready rule of the interface's input stream. The output half of every
  // chunk here was drained long before its final beat, so a final beat waits
  // for the previous slot's last cycle alone.
  function automatic void check_ready();
    longint last_cycle;
    if (source_chunk >= source_end || source_beat != beats - 1) begin
      if (s_axis_tready !== 1'b1)
        fail($sformatf("s_axis_tready low on beat %0d of chunk %0d, which is no final beat", source_beat, source_chunk));
      return;
    end
    if (source_chunk == 0) begin
      if (s_axis_tready !== 1'b1) fail("s_axis_tready low on the final beat of the first chunk, with the lanes idle");
      return;
    end
    last_cycle = final_cycles[source_chunk - 1] + SLOT;
    if (cycle < last_cycle) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high on the final beat of chunk %0d in slot cycle %0d of chunk %0d", source_chunk,
                       cycle - final_cycles[source_chunk - 1] - 1, source_chunk - 1));
      else held_cycles[source_chunk]++;
    end else if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready low on the final beat of chunk %0d, %0d cycles after the last cycle of the previous slot",
                     source_chunk, cycle - last_cycle));
    end
  endfunction

  always @(posedge clk) begin
    int count;
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end

    if (watching && rst_n) check_ready();
    if (s_axis_tvalid && s_axis_tready) begin
      if (source_beat == beats - 1) begin
        final_cycles.push_back(cycle);
        source_chunk++;
        source_beat = 0;
      end else begin
        source_beat++;
      end
    end
    if (source_chunk < source_end && final_offered(cycle + 1)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= chunk_words[source_chunk][source_beat];
      s_axis_tlast <= source_beat == beats - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end

    if (rst_n && m_axis_tvalid) begin
      if (!block_open) begin
        block_open = 1'b1;
        current.start = cycle;
        current.user = m_axis_tuser;
        current.length = 0;
        current.digest = 64'hCBF29CE484222325;
      end
      if (m_axis_tuser !== current.user) fail("tuser changes within a block");
      count = 0;
      while (count < 16 && m_axis_tkeep[count]) count++;
      if (!m_axis_tlast && m_axis_tkeep !== 16'hFFFF) fail($sformatf("tkeep %h before the last beat", m_axis_tkeep));
      for (int index = 0; index < count; index++) begin
        current.digest = (current.digest ^ 64'(m_axis_tdata[8 * index +: 8])) * 64'h100000001B3;
        current.length++;
      end
      if (m_axis_tlast) begin
        block_open = 1'b0;
        blocks.push_back(current);
      end
    end
  end

  // AHB MASTER
  // One transfer at a time, inputs a fifth of a cycle after the edge
  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    @(posedge ahb_hclk);
    #(ahb_period_ns * 0.2);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge ahb_hclk);
    #(ahb_period_ns * 0.2);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? value : 32'h0;
    #(ahb_period_ns * 0.6);
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB transfer at %h: HREADYOUT %b, HRESP %b", address, ahb_hreadyout, ahb_hresp));
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // POWER-ON RESET
  task automatic power_on();
    logic [31:0] value;
    int tries;
    repeat (20) @(posedge clk);
    @(posedge ahb_hclk);
    #(ahb_period_ns * 0.2);
    ahb_hresetn = 1'b1;
    @(posedge clk);
    #(core_period_ns * 0.35);
    rst_n = 1'b1;

    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_read(REG_LANES, value);
    lanes = int'(value);
    if (lanes < 6 || lanes > 8) begin
      fail($sformatf("LANES reads %0d, not 6 to 8", lanes));
      finish_run();
    end
    beats = lanes * SEGMENT_WORDS;
    ahb_write(REG_SKIP_SHIFT, 5);
    ahb_expect(REG_SKIP_SHIFT, 5, "SKIP_SHIFT");
    tries = 0;
    value = 32'h0;
    while (value[0] !== 1'b1 && tries < 100) begin
      ahb_read(REG_STATUS, value);
      tries++;
    end
    if (value[0] !== 1'b1) fail("STATUS bit 0 not set after the power-on reset");
  endtask

  // RUN
  // Sends the chunks, waits for their blocks and judges every final
  // handshake, block start and block. The input is watched from the first
  // beat offered to the end.
  task automatic run_chunks(input int count, input int offer);
    block_t block;
    longint spacing;
    read_model(count);
    held_offer = offer;
    source_end = count;
    @(posedge clk);
    watching = 1'b1;
    while (blocks.size() < count && !finished) @(posedge clk);
    repeat (200) @(posedge clk);
    watching = 1'b0;

    if (final_cycles.size() != count) fail($sformatf("%0d final handshakes for %0d chunks", final_cycles.size(), count));
    if (blocks.size() != count) fail($sformatf("%0d blocks for %0d chunks", blocks.size(), count));
    for (int chunk = 0; chunk < count && chunk < final_cycles.size() && chunk < blocks.size(); chunk++) begin
      block = blocks[chunk];
      spacing = chunk == 0 ? 0 : final_cycles[chunk] - final_cycles[chunk - 1];
      $display("chunk %0d: final beat taken in cycle %0d, %0d after the previous, ready low on its final beat for %0d cycles; block of %0d bytes, tuser %b, %0d cycles after the final beat",
               chunk, final_cycles[chunk], spacing, held_cycles[chunk], block.length, block.user,
               block.start - final_cycles[chunk]);
      if (chunk > 0 && spacing != SLOT)
        fail($sformatf("chunk %0d: final beat taken %0d cycles after the previous one, expected %0d", chunk, spacing, SLOT));
      if (block.start - final_cycles[chunk] != LATENCY)
        fail($sformatf("chunk %0d: block valid %0d cycles after the final beat, expected %0d", chunk,
                       block.start - final_cycles[chunk], LATENCY));
      if (block.user !== expected[chunk].stored)
        fail($sformatf("chunk %0d: tuser %b, the model's block is %0s", chunk, block.user,
                       expected[chunk].stored ? "stored" : "compressed"));
      if (block.length != expected[chunk].length || block.digest !== expected[chunk].digest)
        fail($sformatf("chunk %0d: block of %0d bytes, digest %h, the model's %0d bytes, digest %h", chunk, block.length,
                       block.digest, expected[chunk].length, expected[chunk].digest));
    end

    repeat (40) @(posedge ahb_hclk);
    ahb_expect(REG_CHUNKS_IN, count, "CHUNKS_IN");
    ahb_expect(REG_CHUNKS_COMPRESSED, count, "CHUNKS_COMPRESSED");
    ahb_expect(REG_STORED_TIMEOUT, 0, "STORED_TIMEOUT");
    ahb_expect(REG_STORED_OVERFLOW, 0, "STORED_OVERFLOW");
    ahb_expect(REG_FRAMING_ERRORS, 0, "FRAMING_ERRORS");
  endtask

  // TESTS
  // held_final sends chunk A, then chunk B at once but for its final beat,
  // which is offered from two cycles before A's last slot cycle and must be
  // taken in that last cycle. full_rate sends seven chunks with tvalid high
  // throughout.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "held_final";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("test %s, seed %0d, core clock %.3f ns", test_name, seed, core_period_ns);
    if (test_name != "held_final" && test_name != "full_rate") begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
    power_on();
    make_chunks();
    $display("%0d lanes, %0d beats a chunk", lanes, beats);
    if (test_name == "held_final") run_chunks(2, HELD_OFFER);
    else run_chunks(CHUNKS, -1);
    finish_run();
  end

endmodule
