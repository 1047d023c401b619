`timescale 1ns/1ps

module lzc_reset_pulse_tb;

  localparam int SLOT = 5500;
  localparam int LATENCY = SLOT + 1;
  localparam int CHUNK_WORDS = 2048;
  localparam int BLOCK_WORDS = 2066;
  localparam int BLOCK_BYTES = 33024;
  localparam int CASES = 3;
  localparam int CYCLE_LIMIT = 60000;
  localparam logic [127:0] UNSET = {4{32'hDEADBEEF}};

  // Two synchronizer flops, one stage of the reset tree and the lane's input
  // register all lie between rst_n and a lane's ready report, so no transfer
  // can be taken at the first four core clock edges after rst_n rises.
  localparam int CLOSED_EDGES = 4;

  // Register addresses
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_LANES = 32'h04;
  localparam logic [31:0] REG_SKIP_SHIFT = 32'h08;
  localparam logic [31:0] REG_STATUS = 32'h10;
  localparam logic [31:0] REG_CHUNKS_IN = 32'h20;
  localparam logic [31:0] REG_CHUNKS_COMPRESSED = 32'h24;
  localparam logic [31:0] REG_BYTES_IN = 32'h30;
  localparam logic [31:0] REG_BYTES_OUT = 32'h34;
  localparam logic [31:0] REG_FRAMING_ERRORS = 32'h38;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4331;

  // CLOCKS
  real core_period_ns = 0.943;
  real ahb_period_ns = 2.0;
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // The core clock's high time is rounded down to whole picoseconds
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
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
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
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .ahb_hclk (ahb_hclk),
    .ahb_hresetn (ahb_hresetn),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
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
    if (errors <= 30) $error("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    end
    $finish;
  endfunction

  // CASES
  // Chunks from tests/cases/input and their expected blocks from
  // tests/cases/lanesN, found from this file's own place in the project.
  // The block file holds a header word (length, stored flag, lane count)
  // and then the block's bytes.
  int lanes = 0;
  int beats = 0;
  string case_name [CASES];
  int case_length [CASES];
  bit case_user [CASES];
  logic [127:0] chunk_words [CASES * CHUNK_WORDS];
  logic [127:0] block_words [CASES * BLOCK_WORDS];

  function automatic string cases_folder();
    string path;
    int index;
    int found;
    path = `__FILE__;
    found = 0;
    for (index = path.len() - 1; index >= 0 && found < 2; index--)
      if (path[index] == "/") found++;
    return found == 2 ? {path.substr(0, index + 1), "cases"} : "tests/cases";
  endfunction

  task automatic load_case(input int number, input string name);
    logic [127:0] header;
    string chunk_file;
    string block_file;
    chunk_file = {cases_folder(), "/input/", name, ".hex"};
    block_file = $sformatf("%s/lanes%0d/%s.hex", cases_folder(), lanes, name);
    for (int index = 0; index < CHUNK_WORDS; index++) chunk_words[number * CHUNK_WORDS + index] = UNSET;
    for (int index = 0; index < BLOCK_WORDS; index++) block_words[number * BLOCK_WORDS + index] = UNSET;
    $readmemh(chunk_file, chunk_words, number * CHUNK_WORDS);
    $readmemh(block_file, block_words, number * BLOCK_WORDS);
    header = block_words[number * BLOCK_WORDS];
    case_name[number] = name;
    case_length[number] = int'(header[31:0]);
    case_user[number] = header[32];
    if (header === UNSET || int'(header[55:48]) != lanes || header[33] || case_length[number] > BLOCK_BYTES)
      fail($sformatf("%s: no header of a compressed block for %0d lanes", block_file, lanes));
    if (chunk_words[number * CHUNK_WORDS + beats - 1] === UNSET)
      fail($sformatf("%s holds fewer than %0d beats", chunk_file, beats));
  endtask

  function automatic logic [7:0] expected_byte(input int number, input int position);
    logic [127:0] word;
    word = block_words[number * BLOCK_WORDS + 1 + position / 16];
    return word[8 * (position % 16) +: 8];
  endfunction

  // SOURCE, SINK AND RESET STATE
  typedef struct {
    logic [127:0] data;
    bit last;
    int done_case;     // case of the chunk that this final beat completes, else -1
    int spacing;       // idle cycles before the beat is offered
  } beat_t;

  typedef struct {
    int number;
    longint final_cycle;
  } pending_t;

  beat_t source_queue [$];
  bit source_restart = 1'b0;
  int source_idle = 0;
  pending_t pending [$];

  bit powered = 1'b0;
  int low_edges = 0;
  int pulse_edges = 0;
  int release_edges = 0;
  bit output_closed = 1'b1;       // no chunk taken since the core reset fell
  bit first_chunk_open = 1'b1;    // the first chunk after the reset is loading
  bit ready_seen = 1'b0;
  int ready_edge = 0;
  longint beats_since_reset = 0;
  int chunks_since_reset = 0;

  bit sink_ready = 1'b0;
  bit block_open = 1'b0;
  bit block_user = 1'b0;
  int rx_length = 0;
  int blocks_done = 0;
  logic [7:0] rx [BLOCK_BYTES];
  bit previous_stall = 1'b0;
  logic [127:0] previous_tdata = '0;
  logic [15:0] previous_tkeep = '0;
  logic previous_tlast = 1'b0;
  logic previous_tuser = 1'b0;

  // Every chunk in flight is dropped by the reset
  function automatic void reset_seen();
    output_closed = 1'b1;
    first_chunk_open = 1'b1;
    ready_seen = 1'b0;
    beats_since_reset = 0;
    chunks_since_reset = 0;
    block_open = 1'b0;
    pending.delete();
    previous_stall = 1'b0;
  endfunction

  // CORE CLOCK EDGE
  // The reset checks, the source and the sink run in one process, so that
  // each sees the same edge.
  always @(posedge clk) begin
    beat_t beat;
    bit closed;
    int count;
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end

    // reset edges
    if (!rst_n) begin
      low_edges++;
      release_edges = 0;
      if (low_edges == 1) reset_seen();
    end else begin
      if (low_edges > 0) pulse_edges = low_edges;
      low_edges = 0;
      if (release_edges < 1000000) release_edges++;
    end

    // ports closed from the fall of rst_n, judged once the power-on reset
    // has had two edges to reach the synchronizer
    closed = !rst_n || release_edges <= CLOSED_EDGES;
    if (powered || low_edges > 2) begin
      if (closed && s_axis_tready)
        fail(rst_n ? $sformatf("s_axis_tready high at core clock edge %0d after rst_n rose", release_edges)
                   : $sformatf("s_axis_tready high at core clock edge %0d of rst_n low", low_edges));
      if (output_closed && m_axis_tvalid)
        fail(rst_n ? $sformatf("m_axis_tvalid high at core clock edge %0d after rst_n rose, with no chunk taken since the reset",
                               release_edges)
                   : $sformatf("m_axis_tvalid high at core clock edge %0d of rst_n low", low_edges));
    end
    if (rst_n) powered = 1'b1;

    // first rise of s_axis_tready, then no drop before the chunk's final beat
    if (rst_n && !closed && s_axis_tready && !ready_seen) begin
      ready_seen = 1'b1;
      ready_edge = release_edges;
    end
    if (ready_seen && first_chunk_open && !s_axis_tready && s_axis_tvalid && !s_axis_tlast)
      fail($sformatf("s_axis_tready fell at beat %0d of the first chunk after the core reset", beats_since_reset));

    // source
    if (s_axis_tvalid && s_axis_tready) begin
      if (closed)
        fail(rst_n ? $sformatf("s_axis beat taken at core clock edge %0d after rst_n rose", release_edges)
                   : "s_axis beat taken while rst_n is low");
      if (source_queue.size() > 0 && !source_restart) begin
        beat = source_queue.pop_front();
        beats_since_reset++;
        if (beat.done_case >= 0) begin
          pending.push_back('{number: beat.done_case, final_cycle: cycle});
          chunks_since_reset++;
          output_closed = 1'b0;
          first_chunk_open = 1'b0;
        end
      end
    end
    if (source_restart) begin
      source_restart = 1'b0;
      source_idle = 0;
    end else if (s_axis_tvalid && !s_axis_tready) begin
      source_idle = 0;
    end else if (source_queue.size() > 0 && source_idle >= source_queue[0].spacing) begin
      source_idle = 0;
    end else begin
      source_idle++;
    end
    if (source_queue.size() > 0 && source_idle == 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= source_queue[0].data;
      s_axis_tlast <= source_queue[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end

    // sink
    m_axis_tready <= sink_ready;
    if (rst_n) begin
      if (previous_stall && (!m_axis_tvalid || m_axis_tdata !== previous_tdata || m_axis_tkeep !== previous_tkeep
                             || m_axis_tlast !== previous_tlast || m_axis_tuser !== previous_tuser))
        fail("m_axis beat changed or dropped while m_axis_tready was low");
      previous_stall = m_axis_tvalid && !m_axis_tready;
      previous_tdata = m_axis_tdata;
      previous_tkeep = m_axis_tkeep;
      previous_tlast = m_axis_tlast;
      previous_tuser = m_axis_tuser;

      if (m_axis_tvalid && !block_open) begin
        block_open = 1'b1;
        rx_length = 0;
        block_user = m_axis_tuser;
        if (pending.size() == 0)
          fail("m_axis block with no chunk taken for it");
        else if (cycle - pending[0].final_cycle != LATENCY)
          fail($sformatf("block of %s valid %0d cycles after its final input beat, expected %0d",
                         case_name[pending[0].number], cycle - pending[0].final_cycle, LATENCY));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        count = 0;
        while (count < 16 && m_axis_tkeep[count]) count++;
        if (!m_axis_tlast && m_axis_tkeep !== 16'hFFFF)
          fail($sformatf("tkeep %h before the last beat", m_axis_tkeep));
        if (m_axis_tlast && (count == 0 || m_axis_tkeep !== 16'((32'h1 << count) - 1)))
          fail($sformatf("tkeep %h on the last beat", m_axis_tkeep));
        if (m_axis_tuser !== block_user) fail("tuser changes within a block");
        for (int index = 0; index < count; index++) begin
          if (rx_length < BLOCK_BYTES) rx[rx_length] = m_axis_tdata[8 * index +: 8];
          rx_length++;
        end
        if (m_axis_tlast) begin
          block_open = 1'b0;
          finish_block();
        end
      end
    end
  end

  function automatic void finish_block();
    pending_t entry;
    int number;
    int differ;
    int first_difference;
    if (pending.size() == 0) return;
    entry = pending.pop_front();
    number = entry.number;
    blocks_done++;
    differ = 0;
    first_difference = -1;
    for (int index = 0; index < rx_length && index < case_length[number]; index++) begin
      if (rx[index] !== expected_byte(number, index)) begin
        if (first_difference < 0) first_difference = index;
        differ++;
      end
    end
    if (rx_length != case_length[number])
      fail($sformatf("block of %s: %0d bytes, expected %0d", case_name[number], rx_length, case_length[number]));
    if (first_difference >= 0)
      fail($sformatf("block of %s: %0d bytes differ, first at byte %0d", case_name[number], differ, first_difference));
    if (block_user !== case_user[number])
      fail($sformatf("block of %s: tuser %b, expected %b", case_name[number], block_user, case_user[number]));
    $display("block of %s: %0d bytes, tuser %b, %s", case_name[number], rx_length, block_user,
             (differ == 0 && rx_length == case_length[number]) ? "as expected" : "FAILED");
  endfunction

  // SOURCE QUEUE
  function automatic void queue_chunk(input int number, input int count, input int spacing);
    beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.data = chunk_words[number * CHUNK_WORDS + index];
      beat.last = index == beats - 1;
      beat.done_case = index == beats - 1 ? number : -1;
      beat.spacing = spacing;
      source_queue.push_back(beat);
    end
  endfunction

  // AHB MASTER
  // One transfer at a time. Inputs change a fifth of a cycle after the edge,
  // and read data is sampled late in the data phase.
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
    @(posedge ahb_hclk);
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

  // POWER-ON RESET AND CONFIGURATION
  // Both resets low with both clocks running, ahb_hresetn released on an AHB
  // clock edge and rst_n between core clock edges, then the identification,
  // the lane count and SKIP_SHIFT, and STATUS bit 0 once the core is ready.
  task automatic power_on();
    logic [31:0] value;
    int tries;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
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
    ahb_write(REG_SKIP_SHIFT, 5);
    ahb_expect(REG_SKIP_SHIFT, 5, "SKIP_SHIFT");
    tries = 0;
    value = 32'h0;
    while (value[0] !== 1'b1 && tries < 100) begin
      ahb_read(REG_STATUS, value);
      tries++;
    end
    if (value[0] !== 1'b1) fail("STATUS bit 0 not set after the power-on reset");
    $display("LANES %0d, s_axis_tready first high at core clock edge %0d after the power-on reset", lanes, ready_edge);
  endtask

  // SHORT CORE RESET
  // rst_n falls a fraction of a period after one rising edge of clk and rises
  // a fraction of a period after the next, so that it is low at exactly one
  // rising edge. On the fall the host drops its chunk and offers beat 0 of
  // the given case from the next edge on, at full rate.
  task automatic pulse(input real fall, input real rise, input int number);
    @(posedge clk);
    #(core_period_ns * fall);
    rst_n = 1'b0;
    source_queue.delete();
    queue_chunk(number, beats, 0);
    source_restart = 1'b1;
    @(posedge clk);
    #(core_period_ns * rise);
    rst_n = 1'b1;
    @(posedge clk);
    #(core_period_ns * 0.1);
    if (pulse_edges != 1) fail($sformatf("rst_n was low at %0d rising edges of clk, not one", pulse_edges));
    while (!ready_seen && !finished) @(posedge clk);
    $display("rst_n low from %.2f to %.2f periods after an edge, s_axis_tready high again at edge %0d after the release",
             fall, 1.0 + rise, ready_edge);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // COUNTERS
  // The counters restart at the core reset, so they hold the last chunk alone
  task automatic check_counters(input int number);
    ahb_wait_snapshot();
    ahb_expect(REG_CHUNKS_IN, 1, "CHUNKS_IN");
    ahb_expect(REG_CHUNKS_COMPRESSED, 1, "CHUNKS_COMPRESSED");
    ahb_expect(REG_BYTES_IN, 32'(beats_since_reset * 16), "BYTES_IN");
    ahb_expect(REG_BYTES_OUT, case_length[number], "BYTES_OUT");
    ahb_expect(REG_FRAMING_ERRORS, 0, "FRAMING_ERRORS");
  endtask

  task automatic ahb_wait_snapshot();
    repeat (40) @(posedge ahb_hclk);
  endtask

  // Last chunk after the final reset, with the sink ready
  task automatic recover(input int number);
    sink_ready = 1'b1;
    while (blocks_done == 0 && !finished) @(posedge clk);
    if (beats_since_reset != beats || chunks_since_reset != 1)
      fail($sformatf("%0d beats and %0d chunks taken after the last reset, expected %0d and 1", beats_since_reset,
                     chunks_since_reset, beats));
    check_counters(number);
  endtask

  // TESTS
  localparam real FALLS [3] = '{0.15, 0.5, 0.85};
  localparam real RISES [3] = '{0.1, 0.5, 0.9};

  // A block waits on m_axis with m_axis_tready low while the next chunk loads
  // with s_axis_tready high, one beat in four, and the pulse comes at three
  // phases. Each reset drops both, and the chunk offered from the fall must
  // wait for the ready path. The first beat of each held block is checked.
  task automatic test_output_stalled();
    int next;
    load_case(0, "text0");
    load_case(1, "text1");
    load_case(2, "text3");
    sink_ready = 1'b0;
    queue_chunk(1, beats, 0);
    queue_chunk(2, beats, 3);
    for (int round = 0; round < 3; round++) begin
      while (!m_axis_tvalid && !finished) @(posedge clk);
      wait_cycles(3 + 11 * round);
      if (m_axis_tdata !== block_words[BLOCK_WORDS + 1] || m_axis_tkeep !== 16'hFFFF || m_axis_tlast !== 1'b0
          || m_axis_tuser !== case_user[1])
        fail("first beat of the held block of text1 differs from the expected block");
      if (!(m_axis_tvalid && !m_axis_tready && s_axis_tready && beats_since_reset > beats))
        fail("reset not placed with a block held on m_axis and the next chunk loading");
      next = round < 2 ? 1 : 0;
      pulse(FALLS[round], RISES[2 - round], next);
      if (round < 2) queue_chunk(2, beats, 3);
    end
    recover(0);
  endtask

  // The host offers beats at full rate with s_axis_tready high, and each
  // pulse cuts the chunk at another beat and phase.
  task automatic test_input_open();
    load_case(0, "text0");
    load_case(1, "text2");
    sink_ready = 1'b1;
    queue_chunk(1, beats, 0);
    for (int round = 0; round < 9; round++) begin
      while (beats_since_reset < 120 + 67 * round && !finished) @(posedge clk);
      if (!(s_axis_tready && s_axis_tvalid)) fail("reset not placed with s_axis_tready high and a beat offered");
      pulse(FALLS[round % 3], RISES[round / 3], round < 8 ? 1 : 0);
    end
    recover(0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "output_stalled";
    $display("test %s, core clock %.3f ns", test_name, core_period_ns);
    power_on();
    case (test_name)
      "output_stalled": test_output_stalled();
      "input_open": test_input_open();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(20);
    if (m_axis_tvalid) fail("m_axis_tvalid high after the last block");
    finish_run();
  end

endmodule
