`timescale 1ns/1ps

module lzc_throughput_tb;

  localparam int SLOT = 5500;
  localparam int LATENCY = SLOT + 1;
  localparam int DEADLINE = 5484;
  localparam int SEGMENT_WORDS = 256;
  localparam int CHUNK_WORDS = 2048;
  localparam int BLOCK_WORDS = 2066;
  localparam int BLOCK_BYTES = 33024;
  localparam int CYCLE_LIMIT = 80000;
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
  localparam logic [31:0] REG_LANE_CYCLES_LAST = 32'h3C;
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
    #0.53;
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
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endfunction

  // CASES
  // A chunk holds one segment in one lane and the quiet segment, whose
  // positions never hit in the table, in every other lane. The segments and
  // the model's blocks come from tests/gen_top_cases.py.
  int lanes = 0;
  int beats = 0;
  string case_name = "";
  int case_lane = 0;
  int case_length = 0;
  int case_cycles = 0;                  // largest LANE_CYCLES_LAST of the present RTL
  logic [127:0] quiet_words [SEGMENT_WORDS];
  logic [127:0] segment_words [SEGMENT_WORDS];
  logic [127:0] chunk_words [CHUNK_WORDS];
  logic [127:0] block_words [BLOCK_WORDS];

  task automatic read_segment(input string name, output logic [127:0] words [SEGMENT_WORDS]);
    for (int index = 0; index < SEGMENT_WORDS; index++) words[index] = UNSET;
    $readmemh({"tests/cases/top/segments/", name, ".hex"}, words);
    for (int index = 0; index < SEGMENT_WORDS; index++)
      if (words[index] === UNSET) begin
        fail($sformatf("segment %s holds fewer than %0d lines", name, SEGMENT_WORDS));
        return;
      end
  endtask

  // lane -1 is the last lane
  task automatic load_case(input string name, input string segment, input int lane);
    string block_file;
    logic [127:0] header;
    case_name = name;
    case_lane = lane < 0 ? lanes - 1 : lane;
    read_segment(segment, segment_words);
    for (int index = 0; index < beats; index++)
      chunk_words[index] = index / SEGMENT_WORDS == case_lane ? segment_words[index % SEGMENT_WORDS]
                                                              : quiet_words[index % SEGMENT_WORDS];
    for (int index = 0; index < BLOCK_WORDS; index++) block_words[index] = UNSET;
    block_file = $sformatf("tests/cases/top/lanes%0d/%s.hex", lanes, name);
    $readmemh(block_file, block_words);
    header = block_words[0];
    case_length = int'(header[31:0]);
    case_cycles = int'(header[79:64]);
    if (header === UNSET || int'(header[55:48]) != lanes || header[33:32] != 2'b00 || header[43:40] != 4'd5
        || case_length > BLOCK_BYTES || block_words[(case_length + 15) / 16] === UNSET)
      fail($sformatf("%s: no compressed block at SKIP_SHIFT 5 for %0d lanes", block_file, lanes));
    else if (case_cycles == 0 || case_cycles >= DEADLINE)
      fail($sformatf("%s: no lane cycle figure below the deadline", block_file));
  endtask

  function automatic logic [7:0] expected_byte(input int position);
    logic [127:0] word;
    word = block_words[1 + position / 16];
    return word[8 * (position % 16) +: 8];
  endfunction

  // SOURCE AND SINK
  int source_index = -1;
  longint final_cycle = 0;
  bit block_open = 1'b0;
  bit block_done = 1'b0;
  bit block_user = 1'b0;
  longint block_start = 0;
  int rx_length = 0;
  logic [7:0] rx [BLOCK_BYTES];

  always @(posedge clk) begin
    int count;
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end

    if (s_axis_tvalid && s_axis_tready) begin
      if (source_index == beats - 1) final_cycle = cycle;
      source_index++;
    end
    if (source_index >= 0 && source_index < beats) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= chunk_words[source_index];
      s_axis_tlast <= source_index == beats - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end

    if (rst_n && m_axis_tvalid) begin
      if (!block_open) begin
        block_open = 1'b1;
        block_start = cycle;
        block_user = m_axis_tuser;
        rx_length = 0;
      end
      if (m_axis_tuser !== block_user) fail("tuser changes within a block");
      count = 0;
      while (count < 16 && m_axis_tkeep[count]) count++;
      if (!m_axis_tlast && m_axis_tkeep !== 16'hFFFF) fail($sformatf("tkeep %h before the last beat", m_axis_tkeep));
      for (int index = 0; index < count; index++) begin
        if (rx_length < BLOCK_BYTES) rx[rx_length] = m_axis_tdata[8 * index +: 8];
        rx_length++;
      end
      if (m_axis_tlast) begin
        block_open = 1'b0;
        block_done = 1'b1;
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

  // ONE CHUNK
  // The chunk is sent at full rate, its block is taken with the sink always
  // ready and compared with the model's byte for byte. The lane count comes
  // from LANE_CYCLES_LAST once the snapshot has crossed.
  int compressed_blocks = 0;

  task automatic run_case(input string name, input string segment, input int lane);
    int differ;
    int first_difference;
    logic [31:0] cycles_last;
    load_case(name, segment, lane);
    block_done = 1'b0;
    source_index = 0;
    while (!block_done && !finished) @(posedge clk);
    differ = 0;
    first_difference = -1;
    for (int index = 0; index < rx_length && index < case_length; index++)
      if (rx[index] !== expected_byte(index)) begin
        if (first_difference < 0) first_difference = index;
        differ++;
      end
    repeat (40) @(posedge ahb_hclk);
    ahb_read(REG_LANE_CYCLES_LAST, cycles_last);
    $display("%s (lane %0d): block of %0d bytes, tuser %b, %0d cycles after the final beat, LANE_CYCLES_LAST %0d (lane field %0d, at most %0d)",
             name, case_lane, rx_length, block_user, block_start - final_cycle, cycles_last[12:0], cycles_last[18:16],
             case_cycles);
    if (block_user !== 1'b0)
      fail($sformatf("%s: block sent stored (tuser 1), LANE_CYCLES_LAST %0d", name, cycles_last[12:0]));
    else if (rx_length != case_length || first_difference >= 0)
      fail($sformatf("%s: %0d bytes against the model's %0d, %0d differ, first at byte %0d", name, rx_length,
                     case_length, differ, first_difference));
    if (block_start - final_cycle != LATENCY)
      fail($sformatf("%s: block valid %0d cycles after the final beat, expected %0d", name, block_start - final_cycle,
                     LATENCY));
    if (cycles_last[12:0] >= DEADLINE)
      fail($sformatf("%s: LANE_CYCLES_LAST %0d, the deadline", name, cycles_last[12:0]));
    else if (int'(cycles_last[12:0]) > case_cycles)
      fail($sformatf("%s: LANE_CYCLES_LAST %0d, more than the %0d of the present design", name, cycles_last[12:0],
                     case_cycles));
    if (block_user === 1'b0) compressed_blocks++;
  endtask

  // TESTS
  // Segments of 4,096 random bytes over four and two symbols
  task automatic test_symbols();
    run_case("symbols4_middle", "symbols4", 3);
    run_case("symbols4_last", "symbols4", -1);
    run_case("symbols2_middle", "symbols2", 3);
    run_case("symbols3_last", "symbols3", -1);
  endtask

  // Records of 24, 32 and 40 bytes with a serial number, one byte in 40
  // replaced
  task automatic test_records();
    run_case("records24_middle", "records24", 3);
    run_case("records24_last", "records24", -1);
    run_case("records32_middle", "records32", 3);
    run_case("records40_last", "records40", -1);
  endtask

  // Log text, records of 200 bytes, and 512 records of two literals and a
  // 6-byte copy
  task automatic test_other();
    run_case("records200_middle", "records200", 3);
    run_case("log_middle", "log", 3);
    run_case("log_last", "log", -1);
    run_case("short_middle", "short", 3);
  endtask

  // Records of 128 bytes and pages of 1,024 bytes, one byte in 40 or 60
  // replaced, where most matches are extensions that start soon after the
  // previous one ends
  task automatic test_extensions();
    run_case("records128_middle", "records128", 3);
    run_case("records128_last", "records128", -1);
    run_case("pages1024_middle", "pages1024", 3);
    run_case("pages1024_last", "pages1024", -1);
  endtask

  initial begin
    int chunks;
    if (!$value$plusargs("test=%s", test_name)) test_name = "symbols";
    $display("test %s, core clock %.3f ns", test_name, core_period_ns);
    power_on();
    read_segment("quiet", quiet_words);
    case (test_name)
      "symbols": test_symbols();
      "records": test_records();
      "other": test_other();
      "extensions": test_extensions();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    ahb_read(REG_CHUNKS_IN, chunks);
    ahb_expect(REG_CHUNKS_COMPRESSED, compressed_blocks, "CHUNKS_COMPRESSED");
    ahb_expect(REG_STORED_OVERFLOW, 0, "STORED_OVERFLOW");
    $display("%0d chunks in, %0d compressed", chunks, compressed_blocks);
    finish_run();
  end

endmodule
