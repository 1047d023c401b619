`timescale 1ns/1ps

module lzc_deadline_tb;

  localparam int SLOT = 5500;
  localparam int LATENCY = SLOT + 1;
  localparam int DEADLINE = 5484;
  localparam int FIRST_TARGET = DEADLINE - 8;
  localparam int TARGETS = 8;
  localparam int SEGMENT = 4096;
  localparam int SEGMENT_WORDS = 256;
  localparam int CHUNK_WORDS = 2048;
  localparam int BLOCK_BYTES = 33024;
  localparam int PATTERN = 16;
  localparam int PATTERN_BYTES = 128;
  localparam int OVERRUN = 32;       // bytes of the pattern in the next lane
  localparam int PROBE_LIMIT = 120;
  localparam int WINDOW_PROBE_LIMIT = 14;
  localparam int ANCHORS = 9;
  localparam int ANCHOR_OFFSET = 46;  // first anchor after the prefix's own crossing
  localparam int ANCHOR_STEP = 10;
  localparam int HEADS = 4;
  localparam int ANCHOR_GAP = 16;     // quiet bytes from a window's first probe to its anchor
  localparam int GAP_MIN = 4;
  localparam int GAP_MAX = 30;
  localparam longint CYCLE_LIMIT = 1200000;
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
    #0.71;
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
  logic m_axis_tready = 1'b1;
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
    .m_axis_tready (m_axis_tready),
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

  // CHUNKS
  // Every lane holds the quiet segment, whose positions never hit in the
  // table, except the slow lane. It holds a few quiet bytes (the head), then
  // the first bytes of the slow segment (the prefix), in which every visited
  // position is a failed candidate check, then quiet bytes again, and ends
  // in a 16-byte pattern repeated over its last 128 bytes and the first 32 of
  // the next lane, so that its last match runs into that lane. The prefix
  // sets the lane's count at about two cycles a byte, but its end also sets
  // where the skip step grows in the quiet bytes after it, and so the
  // positions visited in the pattern, which moves the count by up to about
  // 60 cycles either way from one prefix to the next. The anchor places one
  // more failed check at a fixed byte a few quiet bytes after the prefix,
  // still at step 1. Its hit sets the step back to 1 at a fixed position,
  // so every later position visited is the same whatever the prefix. With
  // the anchor kept, a prefix one byte longer adds about one cycle.
  int lanes = 0;
  int beats = 0;
  int chunk_bytes = 0;
  int slow_lane = 0;
  logic [127:0] quiet_words [SEGMENT_WORDS];
  logic [127:0] slow_words [SEGMENT_WORDS];
  logic [7:0] pattern [PATTERN];
  logic [7:0] lane_bytes [SEGMENT];

  typedef struct {
    bit slow_throughout;
    int head;
    int prefix;
    int anchor;                      // byte of the extra check, -1 for none
  } shape_t;

  function automatic string shape_name(input shape_t shape);
    return $sformatf("head %0d, prefix %0d, anchor %0d", shape.head, shape.prefix, shape.anchor);
  endfunction

  function automatic logic [7:0] segment_byte(input logic [127:0] words [SEGMENT_WORDS], input int offset);
    logic [127:0] word;
    word = words[offset / 16];
    return word[8 * (offset % 16) +: 8];
  endfunction

  function automatic logic [7:0] chunk_byte(input shape_t shape, input int position);
    int lane;
    int offset;
    lane = position / SEGMENT;
    offset = position % SEGMENT;
    if (lane == slow_lane) return shape.slow_throughout ? segment_byte(slow_words, offset) : lane_bytes[offset];
    if (lane == slow_lane + 1 && !shape.slow_throughout && offset < OVERRUN) return pattern[offset % PATTERN];
    return segment_byte(quiet_words, offset);
  endfunction

  // The quiet bytes of the slow lane are made here, against the table that
  // the slow prefix leaves: at each visited position whose fourth byte is
  // quiet, that byte is chosen so that the position's tag is in no valid way
  // of its bucket. The table and the skip step follow the plan's rules.
  function automatic logic [11:0] hash_at(input int position);
    logic [31:0] word;
    logic [31:0] product;
    word = {lane_bytes[position + 3], lane_bytes[position + 2], lane_bytes[position + 1], lane_bytes[position]};
    product = word * 32'd2654435761;
    return product[31:20];
  endfunction

  function automatic void build_lane(input int head, input int prefix, input int anchor);
    logic [3:0] tags [256][4];
    int fill [256];
    bit results [SEGMENT];
    int position;
    int visit;
    int step;
    int misses;
    int quiet_end;
    logic [11:0] hash;
    bit hit;
    bit placed;
    quiet_end = SEGMENT - PATTERN_BYTES;
    for (int offset = 0; offset < SEGMENT; offset++)
      if (offset < head) lane_bytes[offset] = segment_byte(quiet_words, offset);
      else if (offset < head + prefix) lane_bytes[offset] = segment_byte(slow_words, offset - head);
      else if (offset >= quiet_end) lane_bytes[offset] = pattern[offset % PATTERN];
      else lane_bytes[offset] = segment_byte(quiet_words, offset);
    for (int bucket = 0; bucket < 256; bucket++) fill[bucket] = 0;
    position = 0;
    visit = 0;
    step = 1;
    misses = 0;
    placed = anchor < 0;
    while (position <= SEGMENT - 4) begin
      // the anchor's check, a tag that is in its bucket
      if (!placed && position >= anchor && position + 3 < quiet_end) begin
        placed = 1'b1;
        for (int value = 0; value < 256; value++) begin
          hash = hash_at(position);
          hit = 1'b0;
          for (int way = 0; way < fill[hash[7:0]]; way++)
            if (tags[hash[7:0]][way] == hash[11:8]) hit = 1'b1;
          if (hit) break;
          lane_bytes[position + 3] = lane_bytes[position + 3] + 8'd1;
        end
      end else if (position + 3 < head || position + 3 >= head + prefix && position + 3 < quiet_end)
        for (int value = 0; value < 256; value++) begin
          hash = hash_at(position);
          hit = 1'b0;
          for (int way = 0; way < fill[hash[7:0]]; way++)
            if (tags[hash[7:0]][way] == hash[11:8]) hit = 1'b1;
          if (!hit) break;
          lane_bytes[position + 3] = lane_bytes[position + 3] + 8'd1;
        end
      hash = hash_at(position);
      hit = 1'b0;
      for (int way = 0; way < fill[hash[7:0]]; way++)
        if (tags[hash[7:0]][way] == hash[11:8]) hit = 1'b1;
      for (int way = 3; way > 0; way--) tags[hash[7:0]][way] = tags[hash[7:0]][way - 1];
      tags[hash[7:0]][0] = hash[11:8];
      if (fill[hash[7:0]] < 4) fill[hash[7:0]]++;
      results[visit] = hit;
      if (visit >= 8) begin
        if (results[visit - 8]) begin
          misses = 0;
          step = 1;
        end else begin
          misses++;
          if (misses == 32) begin
            misses = 0;
            if (step < 16) step++;
          end
        end
      end
      position += step;
      visit++;
    end
  endfunction

  task automatic read_segment(input string name, output logic [127:0] words [SEGMENT_WORDS]);
    for (int index = 0; index < SEGMENT_WORDS; index++) words[index] = UNSET;
    $readmemh({"tests/cases/top/segments/", name, ".hex"}, words);
    for (int index = 0; index < SEGMENT_WORDS; index++)
      if (words[index] === UNSET) begin
        fail($sformatf("segment %s holds fewer than %0d lines", name, SEGMENT_WORDS));
        finish_run();
      end
  endtask

  // SOURCE AND SINK
  // Chunks wait in the source queue as shapes, and their beats are made as
  // they are offered. Each block is kept until the test has judged it.
  shape_t source_queue [$];
  int source_beat = 0;
  longint final_cycles [$];
  bit sink_throttle = 1'b0;

  typedef struct {
    bit user;
    longint start;
    int length;
    int slot;
  } block_t;

  block_t blocks [$];
  bit block_open = 1'b0;
  block_t current;
  logic [7:0] rx [2][BLOCK_BYTES];
  int rx_slot = 0;

  function automatic logic [127:0] beat_data(input shape_t shape, input int beat);
    logic [127:0] data;
    for (int index = 0; index < 16; index++) data[8 * index +: 8] = chunk_byte(shape, 16 * beat + index);
    return data;
  endfunction

  always @(posedge clk) begin
    int count;
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end

    if (s_axis_tvalid && s_axis_tready) begin
      if (source_beat == beats - 1) begin
        final_cycles.push_back(cycle);
        void'(source_queue.pop_front());
        source_beat = 0;
      end else begin
        source_beat++;
      end
    end
    if (source_queue.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_data(source_queue[0], source_beat);
      s_axis_tlast <= source_beat == beats - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end

    // one beat in four while throttled
    m_axis_tready <= !sink_throttle || cycle % 4 == 0;
    if (rst_n && m_axis_tvalid) begin
      if (!block_open) begin
        block_open = 1'b1;
        current.start = cycle;
        current.user = m_axis_tuser;
        current.length = 0;
        current.slot = rx_slot;
      end
      if (m_axis_tready) begin
        if (m_axis_tuser !== current.user) fail("tuser changes within a block");
        count = 0;
        while (count < 16 && m_axis_tkeep[count]) count++;
        if (!m_axis_tlast && m_axis_tkeep !== 16'hFFFF) fail($sformatf("tkeep %h before the last beat", m_axis_tkeep));
        for (int index = 0; index < count; index++) begin
          if (current.length < BLOCK_BYTES) rx[rx_slot][current.length] = m_axis_tdata[8 * index +: 8];
          current.length++;
        end
        if (m_axis_tlast) begin
          block_open = 1'b0;
          blocks.push_back(current);
          rx_slot = 1 - rx_slot;
        end
      end
    end
  end

  // BLOCK CHECKS
  // A stored block is one literal run of the chunk. A compressed block is
  // decoded by the LZ4 block rules and must give the chunk back.
  function automatic string stored_difference(input int slot, input block_t block, input shape_t shape);
    int extension;
    logic [7:0] expected;
    extension = (chunk_bytes - 15) / 255;
    if (block.length != chunk_bytes + extension + 2)
      return $sformatf("stored block of %0d bytes, expected %0d", block.length, chunk_bytes + extension + 2);
    for (int index = 0; index < block.length; index++) begin
      if (index == 0) expected = 8'hF0;
      else if (index <= extension) expected = 8'hFF;
      else if (index == extension + 1) expected = 8'((chunk_bytes - 15) % 255);
      else expected = chunk_byte(shape, index - extension - 2);
      if (rx[slot][index] !== expected) return $sformatf("stored block differs at byte %0d", index);
    end
    return "";
  endfunction

  function automatic string decode_difference(input int slot, input block_t block, input shape_t shape);
    int in_position;
    int out_position;
    int literals;
    int length;
    int offset;
    int value;
    logic [7:0] token;
    logic [7:0] decoded [BLOCK_BYTES];
    in_position = 0;
    out_position = 0;
    while (in_position < block.length) begin
      token = rx[slot][in_position++];
      literals = int'(token[7:4]);
      if (literals == 15)
        do begin
          if (in_position >= block.length) return "block ends inside a literal length";
          value = int'(rx[slot][in_position++]);
          literals += value;
        end while (value == 255);
      if (in_position + literals > block.length || out_position + literals > chunk_bytes)
        return $sformatf("literal run of %0d at output byte %0d runs past the block or the chunk", literals, out_position);
      for (int index = 0; index < literals; index++) decoded[out_position++] = rx[slot][in_position++];
      if (in_position == block.length) break;
      if (in_position + 2 > block.length) return "block ends inside an offset";
      offset = int'(rx[slot][in_position]) | int'(rx[slot][in_position + 1]) << 8;
      in_position += 2;
      length = int'(token[3:0]);
      if (length == 15)
        do begin
          if (in_position >= block.length) return "block ends inside a match length";
          value = int'(rx[slot][in_position++]);
          length += value;
        end while (value == 255);
      length += 4;
      if (offset == 0 || offset > out_position || out_position + length > chunk_bytes)
        return $sformatf("match of offset %0d and length %0d at output byte %0d", offset, length, out_position);
      for (int index = 0; index < length; index++) begin
        decoded[out_position] = decoded[out_position - offset];
        out_position++;
      end
    end
    if (out_position != chunk_bytes) return $sformatf("block decodes to %0d bytes, not %0d", out_position, chunk_bytes);
    for (int index = 0; index < chunk_bytes; index++)
      if (decoded[index] !== chunk_byte(shape, index)) return $sformatf("decoded byte %0d differs from the chunk", index);
    return "";
  endfunction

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
    chunk_bytes = lanes * SEGMENT;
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
  // The lane count is read once the slot's counts have crossed, 120 cycles
  // after the deadline. The block must be compressed when the count is below
  // the deadline and stored when it is the deadline, with the counters to
  // match.
  int expected_compressed = 0;
  int expected_timeout = 0;
  bit stitcher_busy = 1'b0;

  task automatic read_count(input longint final_cycle, output int count);
    logic [31:0] value;
    while (cycle < final_cycle + DEADLINE + 120 && !finished) @(posedge clk);
    ahb_read(REG_LANE_CYCLES_LAST, value);
    count = int'(value[12:0]);
    if (count > DEADLINE || value[31:19] != 0 || value[15:13] != 0)
      fail($sformatf("LANE_CYCLES_LAST reads %h", value));
    // Near the deadline the slow lane has the largest count. The lane field
    // is release 1.1's, which the eight-lane design carries.
    if (count >= FIRST_TARGET && (lanes == 8 && int'(value[18:16]) != slow_lane
                                  || lanes != 8 && value[18:16] != 0 && int'(value[18:16]) != slow_lane))
      fail($sformatf("LANE_CYCLES_LAST gives lane %0d, not the slow lane %0d", value[18:16], slow_lane));
  endtask

  task automatic judge(input string name, input shape_t shape, input int count, input longint final_cycle);
    block_t block;
    int slot;
    string problem;
    while (blocks.size() == 0 && !finished) @(posedge clk);
    block = blocks.pop_front();
    slot = block.slot;
    if (count < DEADLINE) begin
      expected_compressed++;
      if (block.user !== 1'b0)
        fail($sformatf("%s: lane %0d counted %0d, below the deadline, and the block was sent stored", name, slow_lane, count));
      else begin
        problem = decode_difference(slot, block, shape);
        if (problem != "") fail($sformatf("%s: %s", name, problem));
      end
    end else begin
      expected_timeout++;
      if (block.user !== 1'b1)
        fail($sformatf("%s: lane %0d counted %0d, the deadline, and the block was sent compressed", name, slow_lane, count));
      else begin
        problem = stored_difference(slot, block, shape);
        if (problem != "") fail($sformatf("%s: %s", name, problem));
      end
    end
    if (!stitcher_busy && block.start - final_cycle != LATENCY)
      fail($sformatf("%s: block valid %0d cycles after the final beat, expected %0d", name, block.start - final_cycle, LATENCY));
  endtask

  task automatic check_counters(input string name);
    logic [31:0] compressed;
    logic [31:0] timeout;
    repeat (40) @(posedge ahb_hclk);
    ahb_read(REG_CHUNKS_COMPRESSED, compressed);
    ahb_read(REG_STORED_TIMEOUT, timeout);
    if (compressed != expected_compressed || timeout != expected_timeout)
      fail($sformatf("%s: CHUNKS_COMPRESSED %0d and STORED_TIMEOUT %0d, expected %0d and %0d", name, compressed, timeout,
                     expected_compressed, expected_timeout));
    // the next chunk is judged from what was read
    expected_compressed = compressed;
    expected_timeout = timeout;
  endtask

  // With the stitcher busy, a chunk whose slow lane is slow throughout goes
  // first. Its stored block is taken one beat in four, so that it is still
  // being sent at the probe's deadline. The stitcher updates the lane count
  // when it plans a block, so the probe's count is read once its block is in.
  task automatic probe(input shape_t shape, output int count);
    shape_t previous;
    longint final_cycle;
    int previous_count;
    string name;
    name = shape.slow_throughout ? "slow throughout" : shape_name(shape);
    if (!shape.slow_throughout) build_lane(shape.head, shape.prefix, shape.anchor);
    if (stitcher_busy) begin
      previous.slow_throughout = 1'b1;
      previous.head = 0;
      previous.prefix = SEGMENT;
      previous.anchor = -1;
      source_queue.push_back(previous);
      source_queue.push_back(shape);
      while (final_cycles.size() < 1 && !finished) @(posedge clk);
      sink_throttle = 1'b1;
      read_count(final_cycles[0], previous_count);
      if (previous_count != DEADLINE)
        fail($sformatf("slow lane counted %0d on a chunk that is slow throughout, not %0d", previous_count, DEADLINE));
      while (final_cycles.size() < 2 && !finished) @(posedge clk);
      final_cycle = final_cycles[1];
      while (cycle < final_cycle + DEADLINE + 120 && !finished) @(posedge clk);
      if (!block_open || blocks.size() != 0)
        fail($sformatf("%s: the stitcher is not sending the previous block at the deadline", name));
      sink_throttle = 1'b0;
      while (blocks.size() < 2 && !finished) @(posedge clk);
      read_count(final_cycle, count);
      judge("previous chunk", previous, previous_count, final_cycles[0]);
      final_cycles.delete();
    end else begin
      source_queue.push_back(shape);
      while (final_cycles.size() < 1 && !finished) @(posedge clk);
      final_cycle = final_cycles.pop_front();
      while (blocks.size() < 1 && !finished) @(posedge clk);
      read_count(final_cycle, count);
    end
    judge(name, shape, count, final_cycle);
    check_counters(name);
    if (count < DEADLINE) $display("%s: lane %0d counted %0d, block expected compressed", name, slow_lane, count);
    else $display("%s: lane %0d counted %0d, block expected stored", name, slow_lane, count);
  endtask

  // SEARCH
  // The prefix alone is searched first, by interpolation between the
  // nearest prefixes below and above the first target. Its count jumps from
  // one prefix to the next, and the longest prefix below the deadline sets
  // where the anchors go.
  int probe_limit = PROBE_LIMIT;
  shape_t probed_shape [$];
  int probed_count [$];
  bit reached [TARGETS];
  shape_t reached_by [TARGETS];

  function automatic shape_t make_shape(input int head, input int prefix, input int anchor);
    shape_t shape;
    shape.slow_throughout = 1'b0;
    shape.head = head;
    shape.prefix = prefix;
    shape.anchor = anchor;
    return shape;
  endfunction

  task automatic probe_once(input shape_t shape, output int count);
    for (int index = 0; index < probed_shape.size(); index++)
      if (probed_shape[index] == shape) begin
        count = probed_count[index];
        return;
      end
    if (probed_shape.size() >= probe_limit) begin
      count = -1;
      return;
    end
    probe(shape, count);
    probed_shape.push_back(shape);
    probed_count.push_back(count);
    if (count >= FIRST_TARGET && count < DEADLINE && !reached[count - FIRST_TARGET]) begin
      reached[count - FIRST_TARGET] = 1'b1;
      reached_by[count - FIRST_TARGET] = shape;
    end
  endtask

  task automatic search_prefix(input int target);
    int low;
    int high;
    int low_count;
    int high_count;
    int prefix;
    int count;
    for (int attempt = 0; attempt < 12 && !reached[target - FIRST_TARGET]; attempt++) begin
      low = -1;
      high = -1;
      for (int index = 0; index < probed_shape.size(); index++) begin
        if (probed_shape[index].slow_throughout || probed_shape[index].head != 0 || probed_shape[index].anchor >= 0)
          continue;
        if (probed_count[index] < target && (low < 0 || probed_shape[index].prefix > low)) begin
          low = probed_shape[index].prefix;
          low_count = probed_count[index];
        end
        if (probed_count[index] > target && (high < 0 || probed_shape[index].prefix < high)) begin
          high = probed_shape[index].prefix;
          high_count = probed_count[index];
        end
      end
      if (low < 0 || high < 0 || high <= low + 1) return;
      // a lane cut at the deadline says nothing of the slope, which is taken
      // as at least two cycles a byte
      if (high_count >= DEADLINE) prefix = low + ((target - low_count) / 2 < (high - low) / 2 ? (target - low_count) / 2 : (high - low) / 2);
      else prefix = low + (target - low_count) * (high - low) / (high_count - low_count);
      if (prefix <= low) prefix = low + 1;
      if (prefix >= high) prefix = high - 1;
      probe_once(make_shape(0, prefix, -1), count);
      if (count < 0) return;
    end
  endtask

  // Over the prefix before one anchor, at one head, inside the window of
  // prefixes whose anchor check still comes at step 1. The count there grows by about a
  // cycle a byte, now and then two. Each target that the window's probes
  // still bracket is probed at the prefix that this slope predicts, from
  // the nearest probe below it, and from above when only a late probe is
  // known. A late probe gives no slope, so the next probe steps back to the
  // window's first prefix.
  task automatic search_window(input int head, input int anchor);
    int first;
    int last;
    int low;
    int high;
    int low_count;
    int high_count;
    int prefix;
    int count;
    bit chosen;
    first = anchor - head - GAP_MAX;
    last = anchor - head - GAP_MIN;
    for (int attempt = 0; attempt < WINDOW_PROBE_LIMIT; attempt++) begin
      chosen = 1'b0;
      for (int target = DEADLINE - 1; target >= FIRST_TARGET && !chosen; target--) begin
        if (reached[target - FIRST_TARGET]) continue;
        low = first - 1;
        high = last + 1;
        low_count = -1;
        high_count = -1;
        for (int index = 0; index < probed_shape.size(); index++) begin
          if (probed_shape[index].slow_throughout || probed_shape[index].head != head
              || probed_shape[index].anchor != anchor)
            continue;
          if (probed_count[index] < target && probed_shape[index].prefix > low) begin
            low = probed_shape[index].prefix;
            low_count = probed_count[index];
          end
          if (probed_count[index] > target && probed_shape[index].prefix < high) begin
            high = probed_shape[index].prefix;
            high_count = probed_count[index];
          end
        end
        if (high <= low + 1) continue;
        if (low_count < 0 && high_count < 0) prefix = anchor - head - ANCHOR_GAP;
        else if (low_count >= 0) prefix = low + target - low_count;
        else if (high_count < DEADLINE) prefix = high - (high_count - target);
        else prefix = first;
        if (prefix <= low) prefix = low + 1;
        if (prefix >= high) prefix = high - 1;
        chosen = 1'b1;
      end
      if (!chosen) return;
      probe_once(make_shape(head, prefix, anchor), count);
      if (count < 0) return;
    end
  endtask

  function automatic bit all_reached();
    for (int index = 0; index < TARGETS; index++)
      if (!reached[index]) return 1'b0;
    return 1'b1;
  endfunction

  // A late shape next to the one that counted 5,483: the same anchor and the
  // shortest prefix above it that reads the deadline
  function automatic int late_neighbour();
    int found;
    found = -1;
    for (int index = 0; index < probed_shape.size(); index++)
      if (!probed_shape[index].slow_throughout && probed_count[index] == DEADLINE
          && probed_shape[index].head == reached_by[TARGETS - 1].head
          && probed_shape[index].anchor == reached_by[TARGETS - 1].anchor
          && probed_shape[index].prefix > reached_by[TARGETS - 1].prefix
          && (found < 0 || probed_shape[index].prefix < probed_shape[found].prefix))
        found = index;
    return found;
  endfunction

  // CALIBRATION
  // Shapes from the full sweep at seven and at eight lanes: one that counts
  // 5,483 and one that counts 5,484. Any change to the lane's timing moves
  // their counts, and the full sweep's summary then gives new shapes.
  function automatic shape_t calibrated(input bit middle, input bit late);
    if (lanes == 8 && middle) return late ? make_shape(0, 2279, 2291) : make_shape(0, 2278, 2291);
    if (lanes == 8) return late ? make_shape(0, 2279, 2295) : make_shape(0, 2265, 2295);
    if (middle) return late ? make_shape(0, 2279, 2291) : make_shape(0, 2278, 2291);
    return late ? make_shape(0, 2279, 2295) : make_shape(0, 2265, 2295);
  endfunction

  // The full sweep searches the prefix alone up to the deadline, then one
  // anchor after another at gaps of ANCHOR_STEP bytes, on either side of
  // the first. Near the deadline a window's count can step by two at the
  // same count for every anchor, so the anchors that gave a count near the
  // deadline are searched again behind a head of one to HEADS quiet bytes,
  // which moves every check of the prefix against the window lines. The
  // sweep must reach every count from 5,476 to 5,484. The short sweep probes
  // the two calibrated shapes.
  task automatic full_sweep();
    int count;
    int crossing;
    int anchor;
    int late;
    int found;
    int useful [$];
    shape_t shape;
    string missing;
    probe_once(make_shape(0, 256, -1), count);
    probe_once(make_shape(0, SEGMENT - PATTERN_BYTES, -1), count);
    search_prefix(FIRST_TARGET);
    crossing = 256;
    for (int index = 0; index < probed_shape.size(); index++)
      if (!probed_shape[index].slow_throughout && probed_shape[index].anchor < 0
          && probed_count[index] < DEADLINE && probed_shape[index].prefix > crossing)
        crossing = probed_shape[index].prefix;
    for (int turn = 0; turn < ANCHORS && !all_reached() && probed_shape.size() < probe_limit; turn++) begin
      anchor = crossing + ANCHOR_OFFSET + ANCHOR_STEP * (turn % 2 == 0 ? turn / 2 : -(turn + 1) / 2);
      search_window(0, anchor);
      for (int index = 0; index < probed_shape.size(); index++)
        if (probed_shape[index].anchor == anchor && probed_count[index] >= FIRST_TARGET
            && probed_count[index] < DEADLINE) begin
          useful.push_back(anchor);
          break;
        end
    end
    for (int head = 1; head <= HEADS && !all_reached(); head++)
      foreach (useful[turn])
        if (!all_reached() && probed_shape.size() < probe_limit) search_window(head, useful[turn]);
    // the late shape for the short sweep, next to the one that counted 5,483
    late = -1;
    if (reached[TARGETS - 1]) begin
      late = late_neighbour();
      if (late < 0) begin
        shape = reached_by[TARGETS - 1];
        shape.prefix++;
        probe_once(shape, count);
        late = late_neighbour();
      end
    end

    found = 0;
    missing = "";
    for (int index = 0; index < TARGETS; index++) begin
      if (reached[index]) begin
        $display("count %0d: %s", FIRST_TARGET + index, shape_name(reached_by[index]));
        found++;
      end else missing = {missing, $sformatf(" %0d", FIRST_TARGET + index)};
    end
    if (late >= 0) begin
      $display("count %0d: %s", DEADLINE, shape_name(probed_shape[late]));
      found++;
    end else missing = {missing, $sformatf(" %0d", DEADLINE)};
    if (missing != "") missing = {", not reached:", missing};
    $display("lane %0d of %0d, stitcher %0s at the deadline, full sweep: %0d of %0d counts reached in %0d probes%0s",
             slow_lane, lanes, stitcher_busy ? "busy" : "free", found, TARGETS + 1, probed_shape.size(), missing);
    if (found < TARGETS + 1) fail($sformatf("counts not reached%0s", missing));
  endtask

  task automatic short_sweep(input bit middle);
    int count;
    shape_t shape;
    for (int late = 0; late < 2; late++) begin
      shape = calibrated(middle, late);
      probe_once(shape, count);
      if (count != DEADLINE - 1 + late)
        fail($sformatf("%s: lane %0d counted %0d, calibrated for %0d, so recalibrate with +sweep=full",
                       shape_name(shape), slow_lane, count, DEADLINE - 1 + late));
    end
    $display("lane %0d of %0d, stitcher %0s at the deadline, short sweep: %0d probes", slow_lane, lanes,
             stitcher_busy ? "busy" : "free", probed_shape.size());
  endtask

  task automatic test_deadline(input bit middle, input bit full);
    int count;
    shape_t shape;
    power_on();
    slow_lane = middle ? lanes - 3 : lanes - 1;
    read_segment("quiet", quiet_words);
    read_segment("slow", slow_words);
    for (int index = 0; index < PATTERN; index++) pattern[index] = 8'(8'h41 + 3 * index);

    // with the stitcher busy, every probe follows a chunk that is slow throughout
    if (full || !stitcher_busy) begin
      shape = make_shape(-1, SEGMENT, -1);
      shape.slow_throughout = 1'b1;
      probe_once(shape, count);
      if (count != DEADLINE) fail($sformatf("a lane slow throughout counted %0d, not %0d", count, DEADLINE));
    end
    if (full) full_sweep();
    else short_sweep(middle);
  endtask

  initial begin
    string sweep;
    if (!$value$plusargs("test=%s", test_name)) test_name = "middle_free";
    if (!$value$plusargs("sweep=%s", sweep)) sweep = "full";
    $display("test %s, %s sweep, core clock %.3f ns", test_name, sweep, core_period_ns);
    case (test_name)
      "middle_free", "middle_busy", "last_free", "last_busy": ;
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase
    if (sweep != "full" && sweep != "short") begin
      fail($sformatf("no sweep named %s", sweep));
      finish_run();
    end
    stitcher_busy = test_name == "middle_busy" || test_name == "last_busy";
    test_deadline(test_name == "middle_free" || test_name == "middle_busy", sweep == "full");
    finish_run();
  end

endmodule
