// Match extender: verifies queued candidates ahead of the resolved cover and extends matches 16 bytes at a time.
module lzc_match_extender (
  input  wire         clk,
  input  wire         clear,
  input  wire         run,
  input  wire         scan_mode,
  input  wire [2:0]   lane_id,
  input  wire         last,
  input  wire         pair_valid,
  input  wire [11:0]  pair_position,
  input  wire [11:0]  pair_candidate,
  input  wire [127:0] pair_bytes,
  output reg  [5:0]   queue_free,
  output wire [12:0]  pair_cover,
  input  wire         hasher_done,
  output wire         request,
  output wire [14:0]  request_address,
  output wire [2:0]   request_tag,
  input  wire         grant,
  input  wire         response_valid,
  input  wire [2:0]   response_tag,
  input  wire [127:0] response_data,
  input  wire         response_waited,
  input  wire [7:0]   response_issue_cycle,
  input  wire [7:0]   cycle_count,
  output reg          match_valid,
  output reg  [11:0]  match_position,
  output reg  [11:0]  match_offset,
  output reg  [12:0]  match_length,
  input  wire         match_ready,
  output wire         done
);

  localparam [3:0]  DISPATCH_LIMIT = 4'd8;
  localparam [1:0]  KIND_FIRST = 2'd0;
  localparam [1:0]  KIND_SECOND = 2'd1;
  localparam [1:0]  KIND_CANDIDATE = 2'd2;
  localparam [1:0]  KIND_CURRENT = 2'd3;

  // PAIR QUEUE
  wire [11:0]  queue_position [0:31];
  wire [11:0]  queue_candidate [0:31];
  wire [127:0] queue_bytes [0:31];
  reg  [5:0]   write_pointer;
  reg  [5:0]   resolve_pointer;
  reg  [5:0]   scan_pointer;
  reg  [31:0]  dispatched;
  wire [31:0]  queue_clock;
  wire [5:0]   queue_count;

  assign queue_count = write_pointer - resolve_pointer;
  always @(posedge clk)
    queue_free <= 6'd32 - queue_count;

  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_queue
      lzc_clock_gate u_gate (
        .clk         (clk),
        .enable      (pair_valid & (write_pointer[4:0] == entry)),
        .test_enable (scan_mode),
        .gated_clk   (queue_clock[entry])
      );

      reg [11:0]  position;
      reg [11:0]  candidate;
      reg [127:0] bytes;

      always @(posedge queue_clock[entry]) begin
        position <= pair_position;
        candidate <= pair_candidate;
        bytes <= pair_bytes;
      end

      assign queue_position[entry] = position;
      assign queue_candidate[entry] = candidate;
      assign queue_bytes[entry] = bytes;
    end
  endgenerate

  // STATE
  reg  [12:0] match_cover;
  reg  [12:0] extend_end;
  reg         epoch;
  reg         extend_epoch;
  reg  [3:0]  in_flight;
  reg  [11:0] guess_position;
  reg  [11:0] guess_distance;
  reg         guess_valid;
  reg         second_pending;
  reg  [8:0]  second_line;
  reg         extending;
  reg  [11:0] extend_position;
  reg  [11:0] extend_candidate;
  reg  [12:0] extend_length;
  reg  [12:0] extend_room;
  reg  [8:0]  extend_candidate_line;
  reg  [8:0]  extend_current_line;
  reg         extend_turn;
  reg  [8:0]  extend_pairs_left;
  reg  [4:0]  extend_origin;
  reg         extend_ready;
  reg         extend_streaming;
  reg  [3:0]  extend_candidate_offset;
  reg  [3:0]  extend_current_offset;
  reg         extend_candidate_primed;
  reg         extend_current_primed;
  reg         extend_finished;
  reg  [12:0] extend_final_length;

  // DISPATCH
  // A candidate ahead of the cover is read before the older ones resolve. A candidate at the same distance
  // as the last dispatched one and at most 12 bytes after it is held: the bytes it needs were compared with
  // that one, so it is resolved from the stored compare. A held candidate that the stored compare cannot
  // decide restarts the scan from it.
  wire [4:0]  scan_index;
  wire [11:0] scan_position;
  wire [11:0] scan_candidate;
  wire        scan_ready;
  wire        scan_drop;
  wire        scan_hold;
  wire [11:0] scan_step;
  wire        scan_same_distance;
  wire        scan_skip;
  wire        scan_waiting;
  wire        dispatch_want;
  wire        dispatch;

  assign scan_index = scan_pointer[4:0];
  assign scan_position = queue_position[scan_index];
  assign scan_candidate = queue_candidate[scan_index];
  // During an extension the scan only passes over pairs below the bytes it has confirmed.
  assign scan_waiting = run & (scan_pointer != write_pointer);
  assign scan_ready = scan_waiting & ~extending;
  // The hasher queues no pair with the candidate at or past the position or past the last match start.
  assign scan_drop = ({1'b0, scan_position} < pair_cover);
  assign scan_step = scan_position - guess_position;
  assign scan_hold = guess_valid & scan_same_distance & (scan_step != 12'd0) & (scan_step <= 12'd12);
  assign scan_skip = (scan_ready & (scan_drop | scan_hold)) | (scan_waiting & extending & scan_drop);
  assign dispatch_want = scan_ready & ~scan_drop & ~scan_hold & (in_flight != DISPATCH_LIMIT) & ~second_pending;

  // REQUESTS
  wire        extend_issue;
  wire        choose_current;
  wire        choose_second;
  wire        choose_candidate;
  wire        choose_first;
  wire [8:0]  request_line;
  wire [8:0]  clamped_line;
  wire [10:0] request_chunk_line;
  wire [1:0]  request_kind;

  // The current line of an extension pair follows its candidate line at once, so their responses are
  // adjacent and nothing else loads the comparator between them.
  assign extend_issue = extend_streaming;
  assign choose_current = extend_issue & extend_turn;
  assign choose_second = ~choose_current & second_pending;
  assign choose_candidate = ~choose_current & ~second_pending & extend_issue;
  assign choose_first = ~extend_issue & ~second_pending & dispatch_want;
  assign request = choose_current | choose_second | choose_candidate | choose_first;
  assign request_kind = choose_current ? KIND_CURRENT : choose_second ? KIND_SECOND :
                        choose_candidate ? KIND_CANDIDATE : KIND_FIRST;
  assign request_line = choose_current ? extend_current_line : choose_second ? second_line :
                        choose_candidate ? extend_candidate_line :
                        {1'b0, scan_candidate[11:4]};
  // The last lane has no line past its segment; bytes read there are never compared within the limit.
  assign clamped_line = (last && request_line > 9'd255) ? 9'd255 : request_line;
  assign request_chunk_line = {lane_id, 8'd0} + {2'd0, clamped_line};
  assign request_address = {request_chunk_line, 4'd0};
  assign request_tag = {request_kind[1] ? extend_epoch : epoch, request_kind};
  assign dispatch = choose_first & grant;

  // RESOLVE
  wire [4:0]  resolve_index;
  wire [11:0] resolve_position;
  wire [11:0] resolve_candidate;
  wire        resolve_ready;
  wire        resolve_drop;
  wire [12:0] limit;
  wire [12:0] room;
  wire [4:0]  result_head;
  wire [12:0] result_length;
  wire        result_available;
  reg  [4:0]  result_fifo [0:7];
  reg  [15:0] result_equal [0:7];
  reg  [3:0]  result_write;
  reg  [3:0]  result_read;
  wire        resolve_drop_now;
  wire        resolve_extend;
  wire        resolve_accept;
  wire        resolve_fail;
  wire        mispredict;
  wire        held_live;
  wire        held_known;
  wire        held_related;
  wire        held_extend;
  wire        start_extend;
  wire [4:0]  start_origin;
  wire [12:0] extend_candidate_base;
  wire [12:0] extend_current_base;
  wire [12:0] extend_remaining;
  wire        held_accept;
  wire        held_fail;
  wire [11:0] resolve_distance;
  wire [11:0] held_step;
  wire [15:0] held_equal;
  wire [4:0]  held_ones;
  wire [4:0]  held_window;
  wire [12:0] held_length;
  reg         known_valid;
  reg  [11:0] known_position;
  reg  [11:0] known_distance;
  reg  [15:0] known_equal;
  wire        extend_complete;
  wire        squash;
  wire        resolve_advance;
  wire        resolve_waiting;
  wire        extend_drop_read;
  wire        extend_drop_held;

  assign resolve_index = resolve_pointer[4:0];
  // The resolved entry is read a cycle ahead. An entry reaches the resolver only after its scan, so
  // it was written at least two cycles before.
  reg  [11:0] head_position;
  reg  [11:0] head_candidate;
  wire [4:0]  following_index;

  assign following_index = resolve_index + 5'd1;
  assign resolve_position = head_position;
  assign resolve_candidate = head_candidate;

  always @(posedge clk) begin
    head_position <= resolve_advance ? queue_position[following_index] : queue_position[resolve_index];
    head_candidate <= resolve_advance ? queue_candidate[following_index] : queue_candidate[resolve_index];
  end
  // The extended entry leaves the queue when its extension starts. Entries behind it below the
  // confirmed bytes are dropped meanwhile; any other waits for the extension's end.
  assign resolve_waiting = run & (resolve_pointer != scan_pointer);
  assign resolve_ready = resolve_waiting & ~extending;
  assign resolve_drop = ({1'b0, resolve_position} < pair_cover);
  assign extend_drop_read = resolve_waiting & extending & dispatched[resolve_index] & result_available & resolve_drop;
  assign extend_drop_held = resolve_waiting & extending & ~dispatched[resolve_index] & resolve_drop;
  assign limit = last ? 13'd4091 : 13'd4160;
  assign room = limit - {1'b0, resolve_position};
  assign result_available = (result_write != result_read);
  assign result_head = result_fifo[result_read[2:0]];
  assign result_length = ({8'd0, result_head} < room) ? {8'd0, result_head} : room;

  wire resolve_with_result;
  assign resolve_with_result = resolve_ready & dispatched[resolve_index] & result_available;
  assign resolve_drop_now = (resolve_with_result & resolve_drop) |
                            (resolve_ready & ~dispatched[resolve_index] & resolve_drop) |
                            extend_drop_read | extend_drop_held;
  assign resolve_extend = resolve_with_result & ~resolve_drop & (result_head == 5'd16) & (room > 13'd16);
  assign resolve_accept = resolve_with_result & ~resolve_drop & ~resolve_extend &
                          (result_length >= 13'd4) & match_ready;
  assign resolve_fail = resolve_with_result & ~resolve_drop & ~resolve_extend & (result_length < 13'd4);
  assign held_live = resolve_ready & ~dispatched[resolve_index] & ~resolve_drop;
  assign held_related = held_live & known_valid & (resolve_distance == known_distance) &
                        (held_step != 12'd0) & (held_step <= 12'd12);
  assign held_known = held_related & ((held_ones < held_window) | ({8'd0, held_ones} >= room));
  assign held_accept = held_known & (held_length >= 13'd4) & match_ready;
  assign held_fail = held_known & (held_length < 13'd4);
  assign held_extend = held_related & ~held_known;
  assign mispredict = held_live & ~held_related;
  assign start_extend = resolve_extend | held_extend;
  assign start_origin = resolve_extend ? 5'd16 : held_window;
  assign extend_complete = extending & extend_finished & match_ready;
  assign squash = mispredict;
  assign resolve_advance = resolve_drop_now | resolve_accept | resolve_fail | held_accept | held_fail | start_extend;

  // Held candidate: its bytes are the stored compare from its step on
  assign resolve_distance = resolve_position - resolve_candidate;
  assign held_step = resolve_position - known_position;
  assign held_equal = known_equal >> held_step[3:0];
  assign held_window = 5'd16 - {1'b0, held_step[3:0]};
  assign held_ones = ~held_equal[0] ? 5'd0 : ~held_equal[1] ? 5'd1 : ~held_equal[2] ? 5'd2 : ~held_equal[3] ? 5'd3 :
                     ~held_equal[4] ? 5'd4 : ~held_equal[5] ? 5'd5 : ~held_equal[6] ? 5'd6 : ~held_equal[7] ? 5'd7 :
                     ~held_equal[8] ? 5'd8 : ~held_equal[9] ? 5'd9 : ~held_equal[10] ? 5'd10 : ~held_equal[11] ? 5'd11 :
                     ~held_equal[12] ? 5'd12 : ~held_equal[13] ? 5'd13 : ~held_equal[14] ? 5'd14 : ~held_equal[15] ? 5'd15 : 5'd16;
  assign held_length = ({8'd0, held_ones} < room) ? {8'd0, held_ones} : room;

  wire result_pop;
  wire resolved_dispatch;
  assign result_pop = (resolve_with_result & (resolve_drop | resolve_extend | resolve_accept | resolve_fail)) |
                      extend_drop_read;
  assign resolved_dispatch = result_pop;

  // Accepted matches to the encoder, registered
  always @(posedge clk) begin
    if (clear)
      match_valid <= 1'b0;
    else
      match_valid <= resolve_accept | held_accept | extend_complete;
    match_position <= extending ? extend_position : resolve_position;
    match_offset <= extending ? (extend_position - extend_candidate) : resolve_distance;
    match_length <= extending ? extend_final_length : (held_accept ? held_length : result_length);
  end

  // Held candidates of the same distance extend the guessed end of the last dispatched match.
  assign scan_same_distance = (scan_position - scan_candidate) == guess_distance;

  always @(posedge clk) begin
    if (clear) begin
      write_pointer <= 6'd0;
      resolve_pointer <= 6'd0;
      scan_pointer <= 6'd0;
      dispatched <= 32'd0;
      epoch <= 1'b0;
      extend_epoch <= 1'b0;
      in_flight <= 4'd0;
      guess_valid <= 1'b0;
      known_valid <= 1'b0;
      extend_streaming <= 1'b0;
      second_pending <= 1'b0;
      extending <= 1'b0;
      match_cover <= 13'd64;
    end else begin
      if (pair_valid)
        write_pointer <= write_pointer + 6'd1;

      if (scan_skip) begin
        scan_pointer <= scan_pointer + 6'd1;
        dispatched[scan_index] <= 1'b0;
      end
      if (dispatch) begin
        scan_pointer <= scan_pointer + 6'd1;
        dispatched[scan_index] <= 1'b1;
        guess_position <= scan_position;
        guess_distance <= scan_position - scan_candidate;
        guess_valid <= 1'b1;
        second_pending <= 1'b1;
        second_line <= {1'b0, scan_candidate[11:4]} + 9'd1;
      end
      if (choose_second && grant)
        second_pending <= 1'b0;

      in_flight <= in_flight + {3'd0, dispatch} - {3'd0, resolved_dispatch};

      if (resolve_advance)
        resolve_pointer <= resolve_pointer + 6'd1;
      if (resolve_accept)
        match_cover <= {1'b0, resolve_position} + result_length;
      if (held_accept)
        match_cover <= {1'b0, resolve_position} + held_length;
      if (result_pop) begin
        known_valid <= 1'b1;
        known_position <= resolve_position;
        known_distance <= resolve_distance;
        known_equal <= result_equal[result_read[2:0]];
      end
      if (extend_complete)
        match_cover <= {1'b0, extend_position} + extend_final_length;

      // An extension starts past the bytes already known equal; its line streams are set up a cycle later.
      if (start_extend) begin
        extending <= 1'b1;
        extend_ready <= 1'b0;
        extend_position <= resolve_position;
        extend_candidate <= resolve_candidate;
        extend_origin <= start_origin;
        extend_length <= {8'd0, start_origin};
        extend_room <= room;
        extend_finished <= 1'b0;
        extend_streaming <= 1'b0;
      end
      if (extending && !extend_ready) begin
        extend_ready <= 1'b1;
        extend_streaming <= 1'b1;
        extend_end <= extend_current_base;
        extend_candidate_line <= extend_candidate_base[12:4];
        extend_current_line <= extend_current_base[12:4];
        extend_candidate_offset <= extend_candidate_base[3:0];
        extend_current_offset <= extend_current_base[3:0];
        extend_turn <= 1'b0;
        extend_pairs_left <= extend_remaining[12:4] + {8'd0, extend_remaining[3:0] != 4'd0} + 9'd1;
      end
      if (length_current && length_extend && extending && !extend_finished) begin
        if (length != 5'd16 || extend_next >= extend_room) begin
          extend_finished <= 1'b1;
          extend_streaming <= 1'b0;
          extend_final_length <= (extend_next < extend_room) ? extend_next : extend_room;
        end else begin
          extend_length <= extend_next;
          extend_end <= extend_end + 13'd16;
        end
      end
      // Extension reads past the end of the match carry the old extension epoch.
      if (extend_complete) begin
        extending <= 1'b0;
        extend_epoch <= ~extend_epoch;
      end

      if ((choose_current || choose_candidate) && grant) begin
        if (extend_turn) begin
          extend_current_line <= extend_current_line + 9'd1;
          extend_pairs_left <= extend_pairs_left - 9'd1;
          if (extend_pairs_left == 9'd1)
            extend_streaming <= 1'b0;
        end else begin
          extend_candidate_line <= extend_candidate_line + 9'd1;
        end
        extend_turn <= ~extend_turn;
      end

      // A squash drops every dispatch in flight; their responses carry the old epoch.
      if (squash) begin
        epoch <= ~epoch;
        in_flight <= 4'd0;
        dispatched <= 32'd0;
        guess_valid <= 1'b0;
        second_pending <= 1'b0;
        scan_pointer <= resolve_pointer;
      end
    end
  end

  // COMPARE PATH
  // Response register, rotation into the comparator registers, byte compare, then the matched length.
  wire         response_current;
  wire [1:0]   response_kind;
  wire [127:0] rotate_low;
  wire [3:0]   rotate_offset;
  wire [127:0] rotated;
  reg  [127:0] previous_first;
  reg  [127:0] previous_candidate;
  reg  [127:0] previous_current;
  reg  [127:0] compare_candidate;
  reg  [127:0] compare_current;
  wire [127:0] guess_bytes [0:7];
  wire [3:0]   guess_align [0:7];
  reg  [3:0]   guess_write;
  reg  [3:0]   guess_read;
  wire         load_previous_first;
  wire         load_previous_candidate;
  wire         load_previous_current;
  wire         load_compare_candidate;
  wire         load_compare_current;
  wire         compare_start;
  wire [4:0]   gated_clock;

  assign response_current = response_valid & (response_tag[2] == (response_tag[1] ? extend_epoch : epoch));
  assign response_kind = response_tag[1:0];
  assign rotate_low = (response_kind == KIND_CURRENT) ? previous_current :
                      (response_kind == KIND_SECOND) ? previous_first : previous_candidate;
  assign rotate_offset = (response_kind == KIND_SECOND) ? guess_align[guess_read[2:0]] :
                         (response_kind == KIND_CURRENT) ? extend_current_offset : extend_candidate_offset;

  lzc_byte_rotator u_rotator (
    .low_line  (rotate_low),
    .high_line (response_data),
    .offset    (rotate_offset),
    .bytes     (rotated)
  );

  assign load_previous_first = response_current & (response_kind == KIND_FIRST);
  assign load_previous_candidate = response_current & (response_kind == KIND_CANDIDATE);
  assign load_previous_current = response_current & (response_kind == KIND_CURRENT);
  assign load_compare_candidate = response_current & ((response_kind == KIND_SECOND) |
                                  ((response_kind == KIND_CANDIDATE) & extend_candidate_primed));
  assign load_compare_current = response_current & ((response_kind == KIND_SECOND) |
                                ((response_kind == KIND_CURRENT) & extend_current_primed));
  assign compare_start = load_compare_current;

  lzc_clock_gate u_gate_previous_first (
    .clk         (clk),
    .enable      (load_previous_first),
    .test_enable (scan_mode),
    .gated_clk   (gated_clock[4])
  );

  lzc_clock_gate u_gate_previous_candidate (
    .clk         (clk),
    .enable      (load_previous_candidate),
    .test_enable (scan_mode),
    .gated_clk   (gated_clock[0])
  );

  lzc_clock_gate u_gate_previous_current (
    .clk         (clk),
    .enable      (load_previous_current),
    .test_enable (scan_mode),
    .gated_clk   (gated_clock[1])
  );

  lzc_clock_gate u_gate_compare_candidate (
    .clk         (clk),
    .enable      (load_compare_candidate),
    .test_enable (scan_mode),
    .gated_clk   (gated_clock[2])
  );

  lzc_clock_gate u_gate_compare_current (
    .clk         (clk),
    .enable      (load_compare_current),
    .test_enable (scan_mode),
    .gated_clk   (gated_clock[3])
  );

  always @(posedge gated_clock[4])
    previous_first <= response_data;

  always @(posedge gated_clock[0])
    previous_candidate <= response_data;

  always @(posedge gated_clock[1])
    previous_current <= response_data;

  always @(posedge gated_clock[2])
    compare_candidate <= rotated;

  always @(posedge gated_clock[3])
    compare_current <= (response_kind == KIND_SECOND) ? guess_bytes[guess_read[2:0]] : rotated;

  // Current bytes of each dispatched candidate, from the hasher
  wire [7:0] guess_clock;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_guess
      lzc_clock_gate u_gate (
        .clk         (clk),
        .enable      (dispatch & (guess_write[2:0] == entry)),
        .test_enable (scan_mode),
        .gated_clk   (guess_clock[entry])
      );

      reg [127:0] bytes;
      reg [3:0]   align;

      always @(posedge guess_clock[entry]) begin
        bytes <= queue_bytes[scan_index];
        align <= scan_candidate[3:0];
      end

      assign guess_bytes[entry] = bytes;
      assign guess_align[entry] = align;
    end
  endgenerate

  always @(posedge clk) begin
    if (clear || squash) begin
      guess_write <= 4'd0;
      guess_read <= 4'd0;
    end else begin
      if (dispatch)
        guess_write <= guess_write + 4'd1;
      if (response_current && response_kind == KIND_SECOND)
        guess_read <= guess_read + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (clear || start_extend) begin
      extend_candidate_primed <= 1'b0;
      extend_current_primed <= 1'b0;
    end else begin
      if (response_current && response_kind == KIND_CANDIDATE)
        extend_candidate_primed <= 1'b1;
      if (response_current && response_kind == KIND_CURRENT)
        extend_current_primed <= 1'b1;
    end
  end

  reg        compare_valid;
  reg        compare_extend;
  reg        compare_epoch;
  reg        length_valid;
  reg        length_extend;
  reg        length_epoch;
  reg [4:0]  length;
  reg [15:0] length_equal;
  wire [15:0] byte_equal;
  wire [4:0]  leading_equal;

  genvar lane_byte;
  generate
    for (lane_byte = 0; lane_byte < 16; lane_byte = lane_byte + 1) begin : g_equal
      assign byte_equal[lane_byte] = compare_candidate[8*lane_byte+7:8*lane_byte] == compare_current[8*lane_byte+7:8*lane_byte];
    end
  endgenerate

  assign leading_equal = ~byte_equal[0] ? 5'd0 : ~byte_equal[1] ? 5'd1 : ~byte_equal[2] ? 5'd2 :
                         ~byte_equal[3] ? 5'd3 : ~byte_equal[4] ? 5'd4 : ~byte_equal[5] ? 5'd5 :
                         ~byte_equal[6] ? 5'd6 : ~byte_equal[7] ? 5'd7 : ~byte_equal[8] ? 5'd8 :
                         ~byte_equal[9] ? 5'd9 : ~byte_equal[10] ? 5'd10 : ~byte_equal[11] ? 5'd11 :
                         ~byte_equal[12] ? 5'd12 : ~byte_equal[13] ? 5'd13 : ~byte_equal[14] ? 5'd14 :
                         ~byte_equal[15] ? 5'd15 : 5'd16;

  always @(posedge clk) begin
    if (clear) begin
      compare_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      compare_valid <= compare_start;
      length_valid <= compare_valid;
    end
    compare_extend <= (response_kind == KIND_CURRENT);
    compare_epoch <= (response_kind == KIND_CURRENT) ? extend_epoch : epoch;
    length_extend <= compare_extend;
    length_epoch <= compare_epoch;
    length <= leading_equal;
    length_equal <= byte_equal;
  end

  // RESULTS
  wire length_current;
  wire [12:0] extend_next;

  assign length_current = length_valid & (length_epoch == (length_extend ? extend_epoch : epoch));
  assign extend_next = extend_length + {8'd0, length};

  always @(posedge clk) begin
    if (clear || squash) begin
      result_write <= 4'd0;
      result_read <= 4'd0;
    end else begin
      if (length_current && !length_extend)
        result_write <= result_write + 4'd1;
      if (result_pop)
        result_read <= result_read + 4'd1;
    end
    if (length_current && !length_extend) begin
      result_fifo[result_write[2:0]] <= length;
      result_equal[result_write[2:0]] <= length_equal;
    end
  end

  // Bytes already found equal in an extension end no later than the match, so the hasher drops
  // pairs below them before they reach the queue.
  assign pair_cover = (extending & extend_ready) ? extend_end : match_cover;
  assign extend_candidate_base = {1'b0, extend_candidate} + {8'd0, extend_origin};
  assign extend_current_base = {1'b0, extend_position} + {8'd0, extend_origin};
  assign extend_remaining = extend_room - {8'd0, extend_origin};

  assign done = hasher_done & (resolve_pointer == write_pointer) & ~extending & ~match_valid;

  // ASSERTIONS
  reg       compare_loaded;
  reg       compare_waited;
  reg [7:0] compare_issue;

  always @(posedge clk) begin
    compare_loaded <= load_compare_candidate | load_compare_current;
    compare_waited <= response_waited;
    compare_issue <= response_issue_cycle;
  end

  always @(posedge clk) begin
    if (compare_loaded && !compare_waited)
      window_round_trip: assert ((cycle_count - compare_issue) <= 8'd10) else $error("window read took more than 10 cycles to the comparator");
    if (match_valid)
      match_offset_range: assert (match_offset != 12'd0 && match_offset <= match_position) else $error("match offset is 0 or past the segment start");
  end

endmodule
