`timescale 1ns/1ps

module lzc_tb;

  localparam int SLOT = 5500;
  localparam int LATENCY = SLOT + 1;
  localparam int DEADLINE = 5484;
  localparam int SEGMENT = 4096;
  localparam int CHUNK_WORDS = 2048;
  localparam int BLOCK_WORDS = 2064;
  localparam int BLOCK_BYTES = 33024;
  localparam int MAX_CASES = 8;
  localparam int CYCLE_LIMIT = 90000;
  localparam logic [127:0] UNSET = {4{32'hDEADBEEF}};

  // Expected block kinds, as tests/gen_cases.py writes them
  localparam int COMPRESSED = 0;
  localparam int TIMEOUT = 1;
  localparam int OVERFLOW = 2;

  // Register addresses
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_LANES = 32'h04;
  localparam logic [31:0] REG_SKIP_SHIFT = 32'h08;
  localparam logic [31:0] REG_CLEAR = 32'h0C;
  localparam logic [31:0] REG_STATUS = 32'h10;
  localparam logic [31:0] REG_CHUNKS_IN = 32'h20;
  localparam logic [31:0] REG_CHUNKS_COMPRESSED = 32'h24;
  localparam logic [31:0] REG_STORED_TIMEOUT = 32'h28;
  localparam logic [31:0] REG_STORED_OVERFLOW = 32'h2C;
  localparam logic [31:0] REG_BYTES_IN = 32'h30;
  localparam logic [31:0] REG_BYTES_OUT = 32'h34;
  localparam logic [31:0] REG_FRAMING_ERRORS = 32'h38;
  localparam logic [31:0] REG_LANE_CYCLES_LAST = 32'h3C;
  localparam logic [31:0] REG_LANE_CYCLES_MAX = 32'h40;
  localparam logic [31:0] REG_UNMAPPED = 32'hFC;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4331;

  // CLOCKS AND RESETS
  real core_period_ns = 0.943;
  real ahb_period_ns = 2.0;
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // Both halves are whole picoseconds, so the period is exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The AHB clock starts at an odd phase and drifts against the core clock
  initial begin
    #0.37;
    forever begin
      #(ahb_period_ns / 2.0);
      ahb_hclk = ~ahb_hclk;
    end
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
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready (ahb_hready),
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
    if (errors <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // CASES
  // Chunks and expected blocks come from tests/cases, written by
  // tests/gen_cases.py, for the lane count that the LANES register gives.
  // A case is one chunk with one expected block. Case c holds the chunk in
  // chunk_words[c * CHUNK_WORDS ...] and the expected block file (header word,
  // then data words) in block_words[c * BLOCK_WORDS ...].
  int lanes = 0;
  int beats = 0;
  int chunk_bytes = 0;
  int case_count = 0;
  string case_label [MAX_CASES];
  int case_length [MAX_CASES];
  bit case_user [MAX_CASES];
  bit case_stored_form [MAX_CASES];
  int case_kind [MAX_CASES];
  logic [127:0] chunk_words [MAX_CASES * CHUNK_WORDS];
  logic [127:0] block_words [MAX_CASES * BLOCK_WORDS];

  function automatic int load_case(input string chunk, input string expected);
    string input_file;
    string block_file;
    logic [127:0] header;
    int c;
    for (int index = 0; index < case_count; index++)
      if (case_label[index] == expected) return index;
    if (case_count == MAX_CASES) begin
      fail("more cases than the bench holds");
      return 0;
    end
    c = case_count;
    case_count++;
    input_file = {"tests/cases/input/", chunk, ".hex"};
    block_file = $sformatf("tests/cases/lanes%0d/%s.hex", lanes, expected);
    for (int index = 0; index < CHUNK_WORDS; index++) chunk_words[c * CHUNK_WORDS + index] = UNSET;
    for (int index = 0; index < BLOCK_WORDS; index++) block_words[c * BLOCK_WORDS + index] = UNSET;
    $readmemh(input_file, chunk_words, c * CHUNK_WORDS);
    $readmemh(block_file, block_words, c * BLOCK_WORDS);
    header = block_words[c * BLOCK_WORDS];
    case_label[c] = expected;
    case_length[c] = int'(header[31:0]);
    case_user[c] = header[32];
    case_stored_form[c] = header[33];
    case_kind[c] = int'(header[39:36]);
    if (header === UNSET || int'(header[55:48]) != lanes || case_length[c] > BLOCK_BYTES)
      fail($sformatf("%s: no valid header for %0d lanes", block_file, lanes));
    if (chunk_words[c * CHUNK_WORDS + beats - 1] === UNSET)
      fail($sformatf("%s holds fewer than %0d beats", input_file, beats));
    return c;
  endfunction

  function automatic logic [7:0] chunk_byte(input int c, input int position);
    logic [127:0] word;
    word = chunk_words[c * CHUNK_WORDS + position / 16];
    return word[8 * (position % 16) +: 8];
  endfunction

  // The stored form is one literal run of the whole chunk: token 0xF0,
  // (S - 15) / 255 bytes of 0xFF, one byte of (S - 15) % 255, the raw bytes.
  function automatic logic [7:0] expected_byte(input int c, input int position);
    logic [127:0] word;
    int extension;
    if (case_stored_form[c]) begin
      extension = (chunk_bytes - 15) / 255;
      if (position == 0) return 8'hF0;
      if (position <= extension) return 8'hFF;
      if (position == extension + 1) return 8'((chunk_bytes - 15) % 255);
      return chunk_byte(c, position - extension - 2);
    end
    word = block_words[c * BLOCK_WORDS + 1 + position / 16];
    return word[8 * (position % 16) +: 8];
  endfunction

  // SOURCE AND SINK STATE
  typedef struct {
    logic [127:0] data;
    bit last;
    int done_case;
  } beat_t;

  typedef struct {
    int c;
    longint final_cycle;
  } pending_t;

  beat_t source_queue [$];
  pending_t pending [$];
  longint final_cycles [$];
  longint block_end_cycles [$];
  longint beats_accepted = 0;
  int chunks_accepted = 0;
  int reset_low_edges = 0;
  bit powered = 1'b0;
  int reset_high_edges = 0;

  bit sink_throttle = 1'b0;
  longint stall_until = 0;
  int sink_period = 0;
  bit check_latency = 1'b0;
  bit sink_always_ready = 1'b1;
  logic [15:0] lfsr = 16'hACE1;
  bit block_open = 1'b0;
  longint block_first_valid = 0;
  bit block_user = 1'b0;
  int rx_length = 0;
  int block_beats = 0;
  logic [7:0] rx [BLOCK_BYTES];
  logic [7:0] decoded [BLOCK_BYTES];
  bit previous_stall = 1'b0;
  logic [127:0] previous_tdata = '0;
  logic [15:0] previous_tkeep = '0;
  logic previous_tlast = 1'b0;
  logic previous_tuser = 1'b0;
  int blocks_done = 0;
  int blocks_stored = 0;
  longint bytes_sent = 0;

  // CORE CLOCK
  // One process for the reset monitor, source and sink, so that every check
  // sees this edge's reset state.
  always @(posedge clk) begin
    beat_t beat;
    int count;
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end

    // reset monitor
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_low_edges = 0;
      if (reset_high_edges < 1000) reset_high_edges++;
    end
    // From a random start the power-on reset needs a few edges to act
    if (reset_low_edges > (powered ? 1 : 10) && s_axis_tready)
      fail($sformatf("s_axis_tready high at core clock edge %0d of rst_n low", reset_low_edges));
    if (reset_low_edges > (powered ? 1 : 10) && m_axis_tvalid)
      fail($sformatf("m_axis_tvalid high at core clock edge %0d of rst_n low", reset_low_edges));
    if (rst_n) powered = 1'b1;

    // source: a beat offered stays until taken
    if (s_axis_tvalid && s_axis_tready) begin
      if (reset_low_edges > 1 || (rst_n && reset_high_edges <= 3))
        fail("s_axis beat taken while the core is in reset or within 3 cycles of its release");
      beat = source_queue.pop_front();
      beats_accepted++;
      if (beat.done_case >= 0) begin
        pending.push_back('{c: beat.done_case, final_cycle: cycle});
        final_cycles.push_back(cycle);
        chunks_accepted++;
      end
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      s_axis_tvalid <= 1'b1;
    end else if (source_queue.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= source_queue[0].data;
      s_axis_tlast <= source_queue[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end

    // sink: ready, or ready three cycles in four, or one in sink_period, and
    // low until stall_until
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (cycle < stall_until) m_axis_tready <= 1'b0;
    else if (sink_period > 0) m_axis_tready <= cycle % sink_period == 0;
    else if (sink_throttle) m_axis_tready <= lfsr[1:0] != 2'b00;
    else m_axis_tready <= 1'b1;
    if (!m_axis_tready) sink_always_ready = 1'b0;

    if (!rst_n) begin
      // every chunk in flight is dropped
      block_open = 1'b0;
      pending.delete();
      previous_stall = 1'b0;
    end else begin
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
        block_first_valid = cycle;
        block_user = m_axis_tuser;
        rx_length = 0;
        block_beats = 0;
        if (pending.size() == 0) fail("m_axis block with no chunk accepted for it");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tuser !== block_user) fail($sformatf("tuser changes within a block at beat %0d", block_beats));
        if (!m_axis_tlast && m_axis_tkeep !== 16'hFFFF)
          fail($sformatf("tkeep %h on beat %0d, which is not the last", m_axis_tkeep, block_beats));
        count = 0;
        while (count < 16 && m_axis_tkeep[count]) count++;
        if (m_axis_tlast && (count == 0 || m_axis_tkeep !== 16'((32'h1 << count) - 1)))
          fail($sformatf("tkeep %h on the last beat", m_axis_tkeep));
        for (int index = 0; index < count; index++) begin
          if (rx_length < BLOCK_BYTES) rx[rx_length] = m_axis_tdata[8 * index +: 8];
          rx_length++;
        end
        bytes_sent += count;
        block_beats++;
        if (m_axis_tlast) begin
          block_open = 1'b0;
          finish_block();
        end
      end
    end

    // accepted but not sent: one block draining, one chunk compressing, and
    // one whose final beat started the next slot
    if (rst_n && chunks_accepted - blocks_done > 3)
      fail($sformatf("%0d chunks accepted but not sent", chunks_accepted - blocks_done));
  end

  // Beats first to first + count - 1 of case c; a block is expected when
  // the beat marked done is accepted
  task automatic queue_beats(input int c, input int first, input int count, input bit last, input bit done);
    beat_t beat;
    for (int index = first; index < first + count; index++) begin
      beat.data = chunk_words[c * CHUNK_WORDS + index];
      beat.last = last && index == first + count - 1;
      beat.done_case = (done && index == first + count - 1) ? c : -1;
      source_queue.push_back(beat);
    end
  endtask

  task automatic send(input string chunk, input string expected);
    int c;
    c = load_case(chunk, expected);
    queue_beats(c, 0, beats, 1'b1, 1'b1);
  endtask

  function automatic void finish_block();
    pending_t entry;
    int c;
    int mismatches;
    int first_mismatch;
    longint latency;
    string problem;
    string verdict;
    if (pending.size() == 0) begin
      fail($sformatf("block of %0d bytes with no chunk accepted for it", rx_length));
      return;
    end
    entry = pending.pop_front();
    c = entry.c;
    blocks_done++;
    block_end_cycles.push_back(cycle);
    latency = block_first_valid - entry.final_cycle;

    // byte for byte against the model
    mismatches = 0;
    first_mismatch = -1;
    for (int index = 0; index < rx_length && index < case_length[c] && index < BLOCK_BYTES; index++) begin
      if (rx[index] !== expected_byte(c, index)) begin
        if (first_mismatch < 0) first_mismatch = index;
        mismatches++;
      end
    end
    if (rx_length != case_length[c])
      fail($sformatf("block %0d (%s): %0d bytes, expected %0d", blocks_done, case_label[c], rx_length, case_length[c]));
    if (first_mismatch >= 0 || rx_length != case_length[c]) begin
      if (first_mismatch >= 0)
        fail($sformatf("block %0d (%s): %0d bytes differ, first at byte %0d: expected %02h, got %02h",
                       blocks_done, case_label[c], mismatches, first_mismatch, expected_byte(c, first_mismatch),
                       rx[first_mismatch]));
      $display("block %0d (%s): first difference in %s", blocks_done, case_label[c], first_sequence_difference(c));
    end
    if (block_user !== case_user[c])
      fail($sformatf("block %0d (%s): tuser %b, expected %b", blocks_done, case_label[c], block_user, case_user[c]));

    // decoded against the chunk
    problem = decode_block(c);
    if (problem != "") fail($sformatf("block %0d (%s) does not decode to its chunk: %s", blocks_done, case_label[c], problem));

    if (check_latency && sink_always_ready && latency != LATENCY)
      fail($sformatf("block %0d (%s): first beat valid %0d cycles after the final input beat, expected %0d",
                     blocks_done, case_label[c], latency, LATENCY));
    if (block_user) blocks_stored++;
    verdict = (problem == "" && first_mismatch < 0 && rx_length == case_length[c]) ? "ok" : "FAILED";
    $display("block %0d %s: %0d bytes, tuser %b, first beat %0d cycles after the final input beat, %s",
             blocks_done, case_label[c], rx_length, block_user, latency, verdict);
  endfunction

  // SEQUENCE COMPARISON
  // Walks the expected and the received block in step and describes the
  // first sequence that differs, by its chunk position and lane.
  function automatic logic [7:0] block_byte(input bit received, input int c, input int position);
    if (received) return position < rx_length && position < BLOCK_BYTES ? rx[position] : 8'h00;
    return position < case_length[c] ? expected_byte(c, position) : 8'h00;
  endfunction

  function automatic void read_sequence(input bit received, input int c, inout int position, output int literals,
                                        output int offset, output int length, output bit final_sequence);
    logic [7:0] token;
    int value;
    int size;
    size = received ? rx_length : case_length[c];
    token = block_byte(received, c, position);
    position++;
    literals = int'(token[7:4]);
    if (literals == 15) begin
      do begin
        value = int'(block_byte(received, c, position));
        position++;
        literals += value;
      end while (value == 255 && position < size);
    end
    position += literals;
    final_sequence = position >= size;
    offset = 0;
    length = 0;
    if (final_sequence) return;
    offset = int'(block_byte(received, c, position)) | int'(block_byte(received, c, position + 1)) << 8;
    position += 2;
    length = int'(token[3:0]);
    if (length == 15) begin
      do begin
        value = int'(block_byte(received, c, position));
        position++;
        length += value;
      end while (value == 255 && position < size);
    end
    length += 4;
  endfunction

  function automatic string first_sequence_difference(input int c);
    int expected_position;
    int received_position;
    int chunk_position;
    int expected_literals;
    int expected_offset;
    int expected_length;
    int received_literals;
    int received_offset;
    int received_length;
    bit expected_final;
    bit received_final;
    expected_position = 0;
    received_position = 0;
    chunk_position = 0;
    for (int sequence_index = 0; sequence_index < 40000; sequence_index++) begin
      read_sequence(1'b0, c, expected_position, expected_literals, expected_offset, expected_length, expected_final);
      read_sequence(1'b1, c, received_position, received_literals, received_offset, received_length, received_final);
      if (expected_literals != received_literals || expected_offset != received_offset
          || expected_length != received_length || expected_final != received_final)
        return $sformatf("sequence %0d at chunk byte %0d (lane %0d, offset %0d in it): expected %0d literals, match offset %0d length %0d%s; got %0d literals, match offset %0d length %0d%s",
                         sequence_index, chunk_position, chunk_position / SEGMENT, chunk_position % SEGMENT,
                         expected_literals, expected_offset, expected_length, expected_final ? " (final)" : "",
                         received_literals, received_offset, received_length, received_final ? " (final)" : "");
      if (expected_final) return "sequences agree, literal bytes differ";
      chunk_position += expected_literals + expected_length;
    end
    return "no difference found";
  endfunction

  // LZ4 block decoder, held to the end-of-block rules
  function automatic string decode_block(input int c);
    int in_position;
    int out_position;
    int literals;
    int length;
    int offset;
    int value;
    logic [7:0] token;
    if (rx_length > BLOCK_BYTES) return "longer than any block";
    in_position = 0;
    out_position = 0;
    while (1) begin
      if (in_position >= rx_length) return $sformatf("ends inside a sequence at byte %0d", in_position);
      token = rx[in_position];
      in_position++;
      literals = int'(token[7:4]);
      if (literals == 15) begin
        do begin
          if (in_position >= rx_length) return "ends inside a literal length";
          value = int'(rx[in_position]);
          in_position++;
          literals += value;
        end while (value == 255);
      end
      if (in_position + literals > rx_length) return $sformatf("literals at byte %0d run past the end", in_position);
      if (out_position + literals > chunk_bytes) return "decodes to more than the chunk";
      for (int index = 0; index < literals; index++) begin
        decoded[out_position] = rx[in_position];
        out_position++;
        in_position++;
      end
      if (in_position == rx_length) begin
        if (token[3:0] != 4'd0) return "final token has a match length";
        break;
      end
      if (in_position + 2 > rx_length) return "ends inside an offset";
      offset = int'(rx[in_position]) | int'(rx[in_position + 1]) << 8;
      in_position += 2;
      if (offset == 0 || offset > out_position)
        return $sformatf("offset %0d at position %0d", offset, out_position);
      length = int'(token[3:0]);
      if (length == 15) begin
        do begin
          if (in_position >= rx_length) return "ends inside a match length";
          value = int'(rx[in_position]);
          in_position++;
          length += value;
        end while (value == 255);
      end
      length += 4;
      if (out_position > chunk_bytes - 12) return $sformatf("match starts at %0d, within 12 bytes of the end", out_position);
      if (out_position + length > chunk_bytes - 5) return $sformatf("match at %0d runs into the last 5 bytes", out_position);
      for (int index = 0; index < length; index++) begin
        decoded[out_position] = decoded[out_position - offset];
        out_position++;
      end
    end
    if (out_position != chunk_bytes) return $sformatf("decodes to %0d bytes, not %0d", out_position, chunk_bytes);
    for (int index = 0; index < chunk_bytes; index++)
      if (decoded[index] !== chunk_byte(c, index))
        return $sformatf("decoded byte %0d is %02h, the chunk has %02h", index, decoded[index], chunk_byte(c, index));
    return "";
  endfunction

  // AHB MASTER
  typedef struct {
    bit write;
    logic [31:0] address;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_results [$];
  bit ahb_released = 1'b0;
  bit data_phase = 1'b0;
  bit data_phase_write = 1'b0;

  always @(posedge ahb_hclk) begin
    if (ahb_hresetn) ahb_released = 1'b1;
    if (ahb_released && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("AHB HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
    if (!ahb_hresetn) begin
      data_phase = 1'b0;
    end else begin
      if (data_phase) ahb_results.push_back(data_phase_write ? 32'h0 : ahb_hrdata);
      data_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
      data_phase_write = ahb_hwrite;
    end
  end

  // Runs the queued operations back to back, one address phase a cycle. With
  // end_reset set, the AHB reset ends on the edge of the first address phase.
  // Inputs change a fifth of a cycle after the edge, as from a flop.
  task automatic ahb_run(input bit end_reset);
    int count;
    count = ahb_ops.size();
    ahb_results.delete();
    for (int index = 0; index <= count; index++) begin
      @(posedge ahb_hclk);
      #(ahb_period_ns * 0.2);
      if (index == 0 && end_reset) ahb_hresetn = 1'b1;
      if (index < count) begin
        ahb_hsel = 1'b1;
        ahb_haddr = ahb_ops[index].address;
        ahb_htrans = 2'b10;
        ahb_hwrite = ahb_ops[index].write;
      end else begin
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (index > 0) ahb_hwdata = ahb_ops[index - 1].write ? ahb_ops[index - 1].data : 32'h0;
    end
    @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    if (ahb_results.size() != count)
      fail($sformatf("AHB: %0d of %0d transfers completed", ahb_results.size(), count));
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back('{write: 1'b1, address: address, data: data});
    ahb_run(1'b0);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back('{write: 1'b0, address: address, data: 32'h0});
    ahb_run(1'b0);
    data = ahb_results.size() > 0 ? ahb_results[0] : 32'hx;
  endtask

  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, expected));
  endtask

  task automatic ahb_wait(input int count);
    repeat (count) @(posedge ahb_hclk);
  endtask

  // With cut set, a read is in its data phase when the reset is asserted
  task automatic ahb_reset_start(input bit cut);
    @(posedge ahb_hclk);
    #(ahb_period_ns * 0.2);
    if (cut) begin
      ahb_hsel = 1'b1;
      ahb_haddr = REG_CHUNKS_IN;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      @(posedge ahb_hclk);
      #(ahb_period_ns * 0.2);
      ahb_hsel = 1'b0;
      ahb_haddr = '0;
      ahb_htrans = 2'b00;
    end
    ahb_hresetn = 1'b0;
  endtask

  // Counters reach the AHB side as snapshots within about ten AHB cycles
  task automatic wait_snapshot();
    ahb_wait(40);
  endtask

  // COUNTERS
  task automatic check_counters(input int chunks_in, input int compressed, input int timeout, input int overflow,
                                input longint bytes_in, input longint bytes_out, input int framing);
    logic [31:0] last;
    logic [31:0] most;
    wait_snapshot();
    ahb_expect(REG_CHUNKS_IN, chunks_in, "CHUNKS_IN");
    ahb_expect(REG_CHUNKS_COMPRESSED, compressed, "CHUNKS_COMPRESSED");
    ahb_expect(REG_STORED_TIMEOUT, timeout, "STORED_TIMEOUT");
    ahb_expect(REG_STORED_OVERFLOW, overflow, "STORED_OVERFLOW");
    ahb_expect(REG_BYTES_IN, 32'(bytes_in), "BYTES_IN");
    ahb_expect(REG_BYTES_OUT, 32'(bytes_out), "BYTES_OUT");
    ahb_expect(REG_FRAMING_ERRORS, framing, "FRAMING_ERRORS");
    ahb_read(REG_LANE_CYCLES_LAST, last);
    ahb_read(REG_LANE_CYCLES_MAX, most);
    if (compressed + timeout + overflow > 0 && (last == 0 || last > most || most > 8191))
      fail($sformatf("LANE_CYCLES_LAST %0d and LANE_CYCLES_MAX %0d", last, most));
    if (timeout > 0 && most < DEADLINE - 4)
      fail($sformatf("LANE_CYCLES_MAX %0d after a lane missed the deadline at slot cycle %0d", most, DEADLINE));
    if (timeout == 0 && blocks_done > 0 && most > DEADLINE)
      fail($sformatf("LANE_CYCLES_MAX %0d past the deadline with no stored block", most));
    $display("counters: chunks in %0d, compressed %0d, stored %0d and %0d, bytes %0d and %0d, framing errors %0d, lane cycles %0d and %0d",
             chunks_in, compressed, timeout, overflow, bytes_in, bytes_out, framing, last, most);
  endtask

  // SEQUENCING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_blocks(input int count);
    while (blocks_done < count) @(posedge clk);
  endtask

  task automatic wait_accepted(input int count);
    while (chunks_accepted < count) @(posedge clk);
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() > 0 || s_axis_tvalid) @(posedge clk);
  endtask

  // rst_n is asserted and released between core clock edges
  task automatic core_reset_assert();
    @(posedge clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(core_period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic clear_shadow();
    beats_accepted = 0;
    chunks_accepted = 0;
    blocks_done = 0;
    blocks_stored = 0;
    bytes_sent = 0;
    final_cycles.delete();
    block_end_cycles.delete();
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    status = 32'h0;
    while (status[0] !== 1'b1 && tries < 200) begin
      ahb_read(REG_STATUS, status);
      tries++;
    end
    if (status[0] !== 1'b1) fail("STATUS bit 0 never set after reset");
  endtask

  task automatic start();
    logic [31:0] value;
    ahb_hresetn = 1'b0;
    rst_n = 1'b0;
    wait_cycles(20);
    ahb_wait(2);
    ahb_run(1'b1);
    core_reset_release();
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_read(REG_LANES, value);
    lanes = int'(value);
    if (lanes < 6 || lanes > 8) begin
      fail($sformatf("LANES reads %0d, not 6 to 8", lanes));
      finish_run();
      return;
    end
    beats = lanes * 256;
    chunk_bytes = lanes * SEGMENT;
    $display("LANES %0d, chunk of %0d beats", lanes, beats);
    ahb_expect(REG_SKIP_SHIFT, 5, "SKIP_SHIFT after reset");
    ahb_expect(REG_UNMAPPED, 0, "unmapped address");
    wait_ready();
  endtask

  // TESTS

  // Sustained log text at the host's full rate with the downstream ready
  task automatic test_workload();
    logic [31:0] most;
    check_latency = 1'b1;
    send("text0", "text0");
    send("text1", "text1");
    send("text2", "text2");
    wait_blocks(3);
    if (blocks_stored != 0) fail("a workload chunk was sent stored");
    check_counters(3, 3, 0, 0, beats_accepted * 16, bytes_sent, 0);
    ahb_read(REG_LANE_CYCLES_MAX, most);
    if (most > 0) $display("FIGURE lane_bytes_per_cycle %.3f", 4096.0 / real'(most));
  endtask

  // R1: every block starts 5,501 cycles after its final input beat
  task automatic test_back_to_back();
    check_latency = 1'b1;
    send("zeros", "zeros");
    send("random", "random");
    send("text3", "text3");
    send("text0", "text0");
    wait_blocks(4);
    if (!sink_always_ready) fail("the sink was not ready throughout");
  endtask

  // R2: random lanes between and after lanes with matches, and one match in
  // the whole chunk, early in lane 0, whose closing run spans every lane
  task automatic test_random_lanes();
    send("mixed036", "mixed036");
    send("mixed1245", "mixed1245");
    send("random", "random");
    send("late_run", "late_run");
    wait_blocks(4);
    if (blocks_stored != 0) fail("a chunk with random lanes was sent stored");
  endtask

  // R3: literal runs of 14, 15, 16, 270 and 4,096 bytes across lines, and a
  // first run of 525 bytes, whose token extension ends in 0xFF and 0
  task automatic test_literal_runs();
    send("runs_a", "runs_a");
    send("runs_b", "runs_b");
    send("first_run", "first_run");
    wait_blocks(3);
  endtask

  // R4: same page layout at different data, and a chunk after a missed slot.
  // At SKIP_SHIFT 0 the page chunk contends for the banks long enough that a
  // lane going past its 8 credits would overfill its queue at the spine.
  task automatic test_stale_hash();
    send("page_a", "page_a");
    send("page_b", "page_b");
    send("slow", "slow");
    send("page_c", "page_c");
    wait_blocks(4);
    check_counters(4, 3, 1, 0, beats_accepted * 16, bytes_sent, 0);
    ahb_write(REG_SKIP_SHIFT, 0);
    ahb_wait(20);
    send("page_a", "page_a_s0");
    wait_blocks(5);
  endtask

  // R5: core reset alone in mid-block output and mid-chunk input. The block
  // cut by the reset is stored, so the stitcher's last read before the reset
  // is of window half 0, the half that the next chunk loads and compresses.
  task automatic test_core_reset();
    logic [31:0] value;
    int remainder;
    int c;
    int tries;
    send("slow", "slow");
    send("text1", "text1");
    send("text2", "text2");
    while (!(block_open && block_beats >= 600)) @(posedge clk);
    if (blocks_done != 0 || chunks_accepted != 2) fail("core reset not placed in mid-traffic");
    if (block_user !== 1'b1) fail("core reset not placed in a stored block");
    remainder = source_queue.size();
    $display("core reset at block beat %0d with %0d input beats of the chunk left", block_beats, remainder);
    if (remainder <= 0 || remainder >= beats) fail("core reset not placed in mid-chunk input");
    core_reset_assert();

    // the host does not see the reset: the interrupted chunk's beats come
    // first, and their tlast ends a partial chunk
    foreach (source_queue[index]) source_queue[index].done_case = -1;
    c = load_case("text2", "text2");

    // the AHB side keeps answering
    ahb_expect(REG_ID, ID_VALUE, "ID during core reset");
    value = 32'h1;
    tries = 0;
    while (value[0] !== 1'b0 && tries < 30) begin
      ahb_read(REG_STATUS, value);
      tries++;
    end
    if (value[0] !== 1'b0) fail("STATUS bit 0 stays set during the core reset");
    // during the reset a counter read gives the last snapshot or zero
    wait_snapshot();
    ahb_read(REG_CHUNKS_IN, value);
    if (value != 32'd2 && value != 32'd0) fail($sformatf("CHUNKS_IN during core reset reads %0d, not 2 or 0", value));
    clear_shadow();
    core_reset_release();
    wait_snapshot();
    ahb_expect(REG_CHUNKS_IN, 0, "CHUNKS_IN after the core reset");

    queue_beats(c, 0, beats, 1'b1, 1'b1);
    wait_blocks(1);
    wait_source_empty();
    check_counters(1, 1, 0, 0, beats_accepted * 16, bytes_sent, 1);

    // a whole chunk offered from the first cycle after a core reset
    core_reset_assert();
    wait_cycles(60);
    clear_shadow();
    send("text0", "text0");
    core_reset_release();
    wait_blocks(1);
    check_counters(1, 1, 0, 0, beats_accepted * 16, bytes_sent, 0);
  endtask

  // R6: AHB reset alone while a chunk compresses and the next one loads
  task automatic test_ahb_reset();
    ahb_write(REG_SKIP_SHIFT, 3);
    ahb_expect(REG_SKIP_SHIFT, 3, "SKIP_SHIFT");
    ahb_wait(20);
    send("text0", "text0_s3");
    send("text1", "text1_s7");
    wait_accepted(1);
    wait_cycles(500);
    ahb_expect(REG_CHUNKS_IN, 1, "CHUNKS_IN before the AHB reset");

    ahb_reset_start(1'b1);
    ahb_wait(8);
    ahb_ops.delete();
    ahb_ops.push_back('{write: 1'b1, address: REG_SKIP_SHIFT, data: 32'd7});
    ahb_ops.push_back('{write: 1'b0, address: REG_SKIP_SHIFT, data: 32'h0});
    ahb_ops.push_back('{write: 1'b0, address: REG_ID, data: 32'h0});
    ahb_run(1'b1);
    if (ahb_results.size() == 3) begin
      if (ahb_results[1] !== 32'd7) fail($sformatf("SKIP_SHIFT written in the first cycle after the AHB reset reads %0d", ahb_results[1]));
      if (ahb_results[2] !== ID_VALUE) fail("ID after the AHB reset");
    end
    wait_snapshot();
    ahb_expect(REG_CHUNKS_IN, 1, "CHUNKS_IN after the AHB reset");
    wait_blocks(2);
    check_counters(2, 2, 0, 0, beats_accepted * 16, bytes_sent, 0);
    ahb_expect(REG_SKIP_SHIFT, 7, "SKIP_SHIFT");
  endtask

  // R7: configuration writes, AHB reset and core reset against slot starts
  task automatic test_config();
    ahb_ops.delete();
    ahb_ops.push_back('{write: 1'b1, address: REG_SKIP_SHIFT, data: 32'd9});
    ahb_ops.push_back('{write: 1'b1, address: REG_SKIP_SHIFT, data: 32'd1});
    ahb_ops.push_back('{write: 1'b0, address: REG_SKIP_SHIFT, data: 32'h0});
    ahb_run(1'b0);
    if (ahb_results.size() == 3 && ahb_results[2] !== 32'd1)
      fail($sformatf("SKIP_SHIFT reads %0d after writes of 9 and 1", ahb_results[2]));

    // writes to read-only and unmapped addresses are ignored
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_LANES, 32'h0);
    ahb_write(REG_UNMAPPED, 32'hFFFFFFFF);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_LANES, lanes, "LANES after a write");
    ahb_expect(REG_UNMAPPED, 0, "unmapped address after a write");
    ahb_wait(20);
    send("mixed036", "mixed036_s1");
    wait_accepted(1);

    // the running chunk keeps 1, the next slot takes the reset value 5
    ahb_reset_start(1'b0);
    ahb_wait(6);
    ahb_ops.delete();
    ahb_ops.push_back('{write: 1'b0, address: REG_SKIP_SHIFT, data: 32'h0});
    ahb_run(1'b1);
    if (ahb_results.size() == 1 && ahb_results[0] !== 32'd5)
      fail($sformatf("SKIP_SHIFT reads %0d after the AHB reset", ahb_results[0]));
    send("mixed036", "mixed036");
    wait_accepted(2);
    ahb_write(REG_SKIP_SHIFT, 1);
    wait_blocks(2);

    // core reset alone keeps the AHB side's configuration
    ahb_wait(20);
    core_reset_assert();
    wait_cycles(40);
    clear_shadow();
    send("mixed036", "mixed036_s1");
    core_reset_release();
    wait_blocks(1);
    ahb_expect(REG_SKIP_SHIFT, 1, "SKIP_SHIFT after the core reset");

    // SKIP_SHIFT 0 grows the step after every miss, from the first position
    ahb_write(REG_SKIP_SHIFT, 0);
    ahb_wait(20);
    send("text2", "text2_s0");
    wait_blocks(2);
  endtask

  // Early and missing tlast, the counters and CLEAR
  task automatic test_framing();
    int text0;
    int text1;
    int text2;
    text0 = load_case("text0", "text0");
    text1 = load_case("text1", "text1");
    text2 = load_case("text2", "text2");
    queue_beats(text1, 0, beats - 1, 1'b1, 1'b0);
    queue_beats(text0, 0, beats, 1'b1, 1'b1);
    queue_beats(text1, 0, beats, 1'b0, 1'b0);
    queue_beats(text2, 0, 37, 1'b1, 1'b0);
    queue_beats(text2, 0, beats, 1'b1, 1'b1);
    wait_blocks(2);
    wait_source_empty();
    check_counters(2, 2, 0, 0, beats_accepted * 16, bytes_sent, 2);
    if (beats_accepted != 4 * beats + 36) fail($sformatf("%0d beats accepted", beats_accepted));

    ahb_write(REG_CLEAR, 1);
    ahb_expect(REG_CLEAR, 0, "CLEAR");
    clear_shadow();
    check_counters(0, 0, 0, 0, 0, 0, 0);
    ahb_expect(REG_LANE_CYCLES_LAST, 0, "LANE_CYCLES_LAST after CLEAR");
    ahb_expect(REG_LANE_CYCLES_MAX, 0, "LANE_CYCLES_MAX after CLEAR");
    send("text2", "text2");
    wait_blocks(1);
    check_counters(1, 1, 0, 0, beats_accepted * 16, bytes_sent, 0);
  endtask

  // Random data, a deadline miss while the next chunk loads, an overflow
  task automatic test_stored();
    send("random", "random");
    send("slow", "slow");
    send("text1", "text1");
    send("overflow", "overflow");
    wait_blocks(4);
    if (blocks_stored != 2) fail($sformatf("%0d stored blocks, expected 2", blocks_stored));
    check_counters(4, 2, 1, 1, beats_accepted * 16, bytes_sent, 0);
  endtask

  // Long stretches of m_axis_tready low while the host keeps sending. The
  // block of chunk 1 then drains so slowly that chunk 2 finishes compressing
  // first, and it ends at one beat in 200 cycles: the stitcher's buffer is
  // full when it has read the last line of half 1, so chunk 3 loads into
  // half 1 and compresses while the stitcher's last read still names half 1.
  task automatic test_backpressure();
    longint longest;
    int tail;
    sink_throttle = 1'b1;
    send("text1", "text1");
    send("text3", "text3");
    send("page_b", "page_b");
    send("text0", "text0");
    tail = load_case("text3", "text3");
    while (!block_open) @(posedge clk);
    stall_until = cycle + 8000;
    while (!(block_open && blocks_done == 1)) @(posedge clk);
    sink_period = 16;
    while (!(block_open && blocks_done == 1 && rx_length >= case_length[tail] - 320)) @(posedge clk);
    sink_period = 200;
    wait_blocks(2);
    sink_period = 0;
    while (!(block_open && blocks_done == 2)) @(posedge clk);
    stall_until = cycle + 3000;
    wait_blocks(4);

    // a final beat waits for a free output half, so the slots spread apart
    longest = 0;
    for (int index = 1; index < final_cycles.size(); index++)
      if (final_cycles[index] - final_cycles[index - 1] > longest) longest = final_cycles[index] - final_cycles[index - 1];
    if (longest < SLOT + 1000) fail($sformatf("final input beats at most %0d cycles apart under backpressure", longest));
    $display("final input beats up to %0d cycles apart", longest);
    if (final_cycles.size() == 4 && final_cycles[3] >= block_end_cycles[1])
      fail("chunk 3 was taken only after the block of chunk 1 had ended");
    check_counters(4, 4, 0, 0, beats_accepted * 16, bytes_sent, 0);
  endtask

  // Every lane reading its neighbour's bank at once, then a timeout with
  // reads in flight
  task automatic test_contention();
    send("contend", "contend");
    send("contend_slow", "contend_slow");
    send("text0", "text0");
    wait_blocks(3);
    check_counters(3, 2, 1, 0, beats_accepted * 16, bytes_sent, 0);
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (pending.size() != 0) fail($sformatf("%0d chunks accepted but no block sent", pending.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endfunction

  // One test a run, chosen by +test=NAME
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core clock %.3f ns", test_name, core_period_ns);
    start();
    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "random_lanes": test_random_lanes();
      "literal_runs": test_literal_runs();
      "stale_hash": test_stale_hash();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "config": test_config();
      "framing": test_framing();
      "stored": test_stored();
      "backpressure": test_backpressure();
      "contention": test_contention();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(20);
    if (m_axis_tvalid) fail("m_axis_tvalid high after the last block");
    finish_run();
  end

endmodule
