`timescale 1ns/1ps

module lzc_crossings_tb;

  localparam int SLOT = 5500;
  localparam int LATENCY = SLOT + 1;
  localparam int CHUNK_WORDS = 2048;
  localparam int BLOCK_WORDS = 2066;
  localparam int BLOCK_BYTES = 33024;
  localparam int RESETS = 96;
  localparam int SHORT_RESETS = 12;
  localparam longint CYCLE_LIMIT = 1500000;
  localparam logic [127:0] UNSET = {4{32'hDEADBEEF}};

  // Register addresses
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_LANES = 32'h04;
  localparam logic [31:0] REG_SKIP_SHIFT = 32'h08;
  localparam logic [31:0] REG_CLEAR = 32'h0C;
  localparam logic [31:0] REG_STATUS = 32'h10;
  localparam logic [31:0] REG_FRAMING_ERRORS = 32'h38;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4331;

  // Every counter, CHUNKS_IN to LANE_CYCLES_MAX
  localparam int COUNTERS = 9;
  localparam logic [31:0] COUNTER_ADDRESS [COUNTERS] = '{32'h20, 32'h24, 32'h28, 32'h2C, 32'h30, 32'h34, 32'h38, 32'h3C, 32'h40};
  localparam string COUNTER_NAME [COUNTERS] = '{"CHUNKS_IN", "CHUNKS_COMPRESSED", "STORED_TIMEOUT", "STORED_OVERFLOW",
                                                 "BYTES_IN", "BYTES_OUT", "FRAMING_ERRORS", "LANE_CYCLES_LAST",
                                                 "LANE_CYCLES_MAX"};

  // CLOCKS
  // Both clocks run freely from power-on. The AHB clock starts at an offset
  // that is no multiple of either period, so the phase between them drifts
  // through every value over the run.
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
    #0.618;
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
  int resets_failed = 0;
  int resets_run = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors after %0d of %0d resets, first: %s", test_name, errors, resets_failed,
                  resets_run, first_error);
    $finish;
  endfunction

  // CASES
  // Two chunks of the locked cases, each with the model's block at a
  // SKIP_SHIFT other than the reset value 5, from which it differs
  int lanes = 0;
  int beats = 0;
  logic [127:0] chunk_words [2 * CHUNK_WORDS];
  logic [127:0] block_words [2 * BLOCK_WORDS];
  int block_length [2];
  string case_label [2] = '{"text0_s3", "text1_s7"};
  int case_shift [2] = '{3, 7};

  task automatic load_cases();
    logic [127:0] header;
    string chunk_file;
    string block_file;
    for (int number = 0; number < 2; number++) begin
      chunk_file = {"tests/cases/input/", case_label[number].substr(0, 4), ".hex"};
      block_file = $sformatf("tests/cases/lanes%0d/%s.hex", lanes, case_label[number]);
      for (int index = 0; index < CHUNK_WORDS; index++) chunk_words[number * CHUNK_WORDS + index] = UNSET;
      for (int index = 0; index < BLOCK_WORDS; index++) block_words[number * BLOCK_WORDS + index] = UNSET;
      $readmemh(chunk_file, chunk_words, number * CHUNK_WORDS);
      $readmemh(block_file, block_words, number * BLOCK_WORDS);
      header = block_words[number * BLOCK_WORDS];
      block_length[number] = int'(header[31:0]);
      if (chunk_words[number * CHUNK_WORDS + beats - 1] === UNSET)
        fail($sformatf("%s holds fewer than %0d beats", chunk_file, beats));
      if (header === UNSET || int'(header[55:48]) != lanes || header[33:32] != 2'b00
          || int'(header[43:40]) != case_shift[number] || block_length[number] > BLOCK_BYTES)
        fail($sformatf("%s: no compressed block at SKIP_SHIFT %0d for %0d lanes", block_file, case_shift[number], lanes));
    end
  endtask

  // SOURCE AND SINK
  // The source sends one chunk, or one beat with tlast alone. Blocks are
  // kept whole for the test to compare.
  int source_case = -1;
  int source_beat = 0;
  int source_count = 0;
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
      if (source_beat == source_count - 1) final_cycle = cycle;
      source_beat++;
    end
    if (source_case >= 0 && source_beat < source_count) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= chunk_words[source_case * CHUNK_WORDS + source_beat];
      s_axis_tlast <= source_beat == source_count - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end

    if (!rst_n) begin
      block_open = 1'b0;
    end else if (m_axis_tvalid) begin
      if (!block_open) begin
        block_open = 1'b1;
        block_start = cycle;
        block_user = m_axis_tuser;
        rx_length = 0;
      end
      count = 0;
      while (count < 16 && m_axis_tkeep[count]) count++;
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

  task automatic send(input int number, input int count);
    source_beat = 0;
    source_count = count;
    source_case = number;
    while (source_beat < count && !finished) @(posedge clk);
  endtask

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

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!s_axis_tready && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (!s_axis_tready) fail("s_axis_tready low 2,000 cycles after the core reset");
  endtask

  // POWER-ON RESET
  task automatic power_on();
    logic [31:0] value;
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
    beats = lanes * 256;
    wait_ready();
  endtask

  // LONE RESETS
  // ahb_hresetn falls and rises a fifth of an AHB cycle after an edge, so it
  // is low at exactly the given number of rising edges. rst_n falls and rises
  // between core clock edges at a phase that moves with the reset's number.
  task automatic ahb_reset(input int edges);
    @(posedge ahb_hclk);
    #(ahb_period_ns * 0.2);
    ahb_hresetn = 1'b0;
    repeat (edges) @(posedge ahb_hclk);
    #(ahb_period_ns * 0.2);
    ahb_hresetn = 1'b1;
  endtask

  task automatic core_reset(input int edges, input real phase);
    @(posedge clk);
    #(core_period_ns * phase);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(core_period_ns * (1.0 - phase));
    rst_n = 1'b1;
    wait_ready();
  endtask

  // AFTER EACH RESET
  // An early end 50 to 350 cycles after the reset raises FRAMING_ERRORS to 1,
  // a CLEAR 60 cycles later must clear every counter within 270 cycles, and a
  // SKIP_SHIFT write must be used by the next chunk, whose block is compared
  // with the model's.
  task automatic check_clear(input string label, input int delay);
    logic [31:0] value;
    longint beat_cycle;
    wait_cycles(delay);
    send(0, 1);
    beat_cycle = final_cycle;
    wait_cycles(40);
    ahb_read(REG_FRAMING_ERRORS, value);
    if (value !== 32'd1) fail($sformatf("%s: FRAMING_ERRORS reads %0d 40 cycles after an early end, not 1", label, value));
    while (cycle < beat_cycle + 60 && !finished) @(posedge clk);
    ahb_write(REG_CLEAR, 1);
    wait_cycles(270);
    ahb_read(REG_FRAMING_ERRORS, value);
    if (value !== 32'd0) fail($sformatf("%s: FRAMING_ERRORS reads %0d 270 cycles after a CLEAR", label, value));
    for (int index = 0; index < COUNTERS; index++)
      if (COUNTER_ADDRESS[index] != REG_FRAMING_ERRORS) begin
        ahb_read(COUNTER_ADDRESS[index], value);
        if (value !== 32'd0)
          fail($sformatf("%s: %s reads %0d 270 cycles after a CLEAR", label, COUNTER_NAME[index], value));
      end
  endtask

  task automatic check_skip_shift(input string label, input int number);
    int differ;
    int first_difference;
    logic [127:0] word;
    ahb_write(REG_SKIP_SHIFT, case_shift[number]);
    block_done = 1'b0;
    send(number, beats);
    while (!block_done && !finished) @(posedge clk);
    differ = 0;
    first_difference = -1;
    for (int index = 0; index < rx_length && index < block_length[number]; index++) begin
      word = block_words[number * BLOCK_WORDS + 1 + index / 16];
      if (rx[index] !== word[8 * (index % 16) +: 8]) begin
        if (first_difference < 0) first_difference = index;
        differ++;
      end
    end
    if (block_user !== 1'b0 || rx_length != block_length[number] || first_difference >= 0)
      fail($sformatf("%s: block of %s after a SKIP_SHIFT write of %0d: tuser %b, %0d bytes against %0d, %0d differ",
                     label, case_label[number], case_shift[number], block_user, rx_length, block_length[number], differ));
    if (block_start - final_cycle != LATENCY)
      fail($sformatf("%s: block valid %0d cycles after the final beat", label, block_start - final_cycle));
  endtask

  // TESTS
  // Reset lengths cycle through 1 to 4 AHB edges or 1 to 6 core edges. The
  // waits before a reset and before each early end move in steps that share
  // no factor with their ranges.
  task automatic reset_and_check(input bit ahb, input int number);
    string label;
    int edges;
    int failed;
    real phase;
    wait_cycles(number * 37 % 53);
    if (ahb) begin
      edges = 1 + number % 4;
      ahb_reset(edges);
      label = $sformatf("AHB reset %0d (%0d edges)", number, edges);
    end else begin
      edges = 1 + number % 6;
      phase = 0.1 + 0.8 * ((number * 0.6180339887) - $floor(number * 0.6180339887));
      core_reset(edges, phase);
      label = $sformatf("core reset %0d (%0d edges)", number, edges);
    end
    failed = errors;
    // the first CLEAR and two more, since a crossing left with extra
    // toggles loses only some of them
    for (int round = 0; round < 3; round++)
      check_clear($sformatf("%s, CLEAR %0d", label, round + 1), 50 + (number * 97 + round * 113) % 301);
    check_skip_shift(label, number % 2);
    resets_run++;
    if (errors != failed) begin
      resets_failed++;
      $display("%s gave an error", label);
    end
  endtask

  // The full sweep runs every reset in turn.
  task automatic full_sweep(input bit ahb);
    for (int number = 0; number < RESETS && !finished; number++) reset_and_check(ahb, number);
    $display("%0d of %0d lone resets gave an error", resets_failed, resets_run);
  endtask

  // The short sweep runs 12 resets in turn from power-on, from a number
  // at which the RTL before the repair of both crossings lost a CLEAR in this
  // sweep itself. The full sweep's phases depend on the state that every
  // earlier reset left in the crossings, and are not reproduced.
  task automatic short_sweep(input bit ahb, input int first);
    for (int number = first; number < first + SHORT_RESETS && !finished; number++) reset_and_check(ahb, number);
    $display("%0d of %0d lone resets gave an error", resets_failed, resets_run);
  endtask

  initial begin
    string sweep;
    int first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ahb_resets";
    if (!$value$plusargs("sweep=%s", sweep)) sweep = "full";
    $display("test %s, %s sweep, core clock %.3f ns", test_name, sweep, core_period_ns);
    if (test_name != "ahb_resets" && test_name != "core_resets" || sweep != "full" && sweep != "short") begin
      fail($sformatf("no test named %s with a %s sweep", test_name, sweep));
      finish_run();
    end
    power_on();
    load_cases();
    if (sweep == "full") full_sweep(test_name == "ahb_resets");
    else begin
      if (test_name == "core_resets") first = 0;
      else if (lanes == 8) first = 60;
      else first = 66;
      short_sweep(test_name == "ahb_resets", first);
    end
    finish_run();
  end

endmodule
