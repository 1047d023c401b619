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
  output wire [7:0]   request_tag,
  input  wire         grant,
  input  wire         response_valid,
  input  wire [7:0]   response_tag,
  input  wire [127:0] response_data,
  input  wire         response_waited,
  input  wire [7:0]   response_issue_cycle,
  input  wire [7:0]   cycle_count,
  output reg          match_valid,
  output reg  [11:0]  match_position,
  output reg  [11:0]  match_offset,
  output reg  [12:0]  match_length,
  input  wire         match_ready,
  output reg  [12:0]  lead_floor,
  output wire         done
);

  localparam [4:0]  SLOTS = 5'd16;
  localparam [3:0]  PAIRED_ALIGN = 4'd12;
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
  reg  [11:0] guess_position;
  reg  [11:0] guess_distance;
  reg         guess_valid;
  reg         second_pending;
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
  reg  [3:0]  extend_credit;          // line pairs the stream may issue ahead of its compares
  reg         lead_found;
  reg  [3:0]  guess_reach;            // last step held behind the last dispatched candidate
  wire [4:0]  slot_count;
  wire        second_cancel;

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
  wire        dispatch_ready;
  wire        dispatch_want;
  wire        dispatch;

  assign scan_index = scan_pointer[4:0];
  assign scan_position = queue_position[scan_index];
  assign scan_candidate = queue_candidate[scan_index];
  // During an extension the scan drops pairs below the bytes it has confirmed and dispatches the others
  // once the confirmed end is set up.
  assign scan_waiting = run & (scan_pointer != write_pointer);
  assign scan_ready = scan_waiting & (~extending | extend_ready);
  // The hasher queues no pair with the candidate at or past the position or past the last match start.
  assign scan_drop = ({1'b0, scan_position} < pair_cover);
  assign scan_step = scan_position - guess_position;
  // The first line alone may decide the last dispatched candidate, so a candidate is held only when
  // four of its bytes lie in that line.
  assign scan_hold = guess_valid & scan_same_distance & (scan_step != 12'd0) & (scan_step <= {8'd0, guess_reach});
  assign scan_skip = (scan_ready & (scan_drop | scan_hold)) | (scan_waiting & extending & ~extend_ready & scan_drop);
  assign dispatch_ready = scan_ready & ~scan_drop & ~scan_hold & (slot_count != SLOTS);
  assign dispatch_want = dispatch_ready & (~second_pending | second_cancel);

  // SLOTS
  // Each dispatched candidate holds a slot from its dispatch to its resolution, in dispatch order. A
  // candidate whose first line holds at most four of its bytes reads both lines at once. One whose first
  // line holds more reads the second with it only when the port has nothing else to do, and otherwise
  // reads it later, when all the bytes of the first line compare equal. After two failed checks in a
  // row every candidate reads both lines, because the ones behind them are likely live, and a live one
  // that matches then needs no late second line.
  reg  [4:0]  slot_alloc;
  reg  [4:0]  slot_free;
  wire [4:0]  slot_entry [0:15];      // queue entry of the candidate
  wire [3:0]  slot_align [0:15];
  wire [8:0]  slot_line [0:15];       // candidate's second line
  wire [4:0]  slot_length [0:15];
  wire [15:0] slot_equal [0:15];
  reg  [15:0] slot_done;
  reg  [15:0] slot_partial;           // first line alone, bytes past it unknown
  reg  [15:0] slot_paired;            // second line read right after the first
  reg         second_optional;
  wire        second_holds;
  reg  [15:0] slot_incomplete;        // first line equal to its end
  reg  [15:0] slot_wants_second;
  wire [3:0]  slot_head;
  wire [3:0]  late_slot;
  wire        late_pending;
  wire        scan_paired;
  reg  [4:0]  second_slot;
  reg  [1:0]  checks_failed;          // the last two checks resolved

  assign slot_count = slot_alloc - slot_free;
  assign slot_head = slot_free[3:0];
  assign scan_paired = (scan_candidate[3:0] >= PAIRED_ALIGN) | (checks_failed == 2'd3);
  // Late second lines are read for the two oldest slots only, which the resolver needs first.
  assign late_pending = slot_wants_second[slot_head] | slot_wants_second[slot_head + 4'd1];
  assign late_slot = slot_wants_second[slot_head] ? slot_head : slot_head + 4'd1;

  // REQUESTS
  wire        extend_issue;
  wire        choose_current;
  wire        choose_second;
  wire        choose_late;
  wire        choose_candidate;
  wire        choose_first;
  wire [8:0]  request_line;
  wire [8:0]  clamped_line;
  wire [10:0] request_chunk_line;
  wire [1:0]  request_kind;
  wire [4:0]  request_slot;
  wire [4:0]  late_tag_slot;

  // The current line of an extension pair follows its candidate line at once, and a paired second line
  // follows its first line, so each response pair is adjacent and nothing else loads the comparator
  // between them.
  assign extend_issue = extend_streaming & (extend_turn | (extend_credit != 4'd0));
  assign choose_current = extend_issue & extend_turn;
  assign second_cancel = second_optional & (dispatch_ready | late_pending | extend_issue);
  assign second_holds = second_pending & ~second_cancel;
  assign choose_second = ~choose_current & second_holds;
  assign choose_late = ~choose_current & ~second_holds & late_pending;
  assign choose_candidate = ~choose_current & ~second_holds & ~late_pending & extend_issue;
  assign choose_first = ~extend_issue & ~second_holds & ~late_pending & dispatch_want;
  assign request = choose_current | choose_second | choose_late | choose_candidate | choose_first;
  assign request_kind = choose_current ? KIND_CURRENT : (choose_second | choose_late) ? KIND_SECOND :
                        choose_candidate ? KIND_CANDIDATE : KIND_FIRST;
  assign request_line = choose_current ? extend_current_line : choose_second ? slot_line[second_slot[3:0]] :
                        choose_late ? slot_line[late_slot] :
                        choose_candidate ? extend_candidate_line :
                        {1'b0, scan_candidate[11:4]};
  // The last lane has no line past its segment; bytes read there are never compared within the limit.
  assign clamped_line = (last && request_line > 9'd255) ? 9'd255 : request_line;
  assign request_chunk_line = {lane_id, 8'd0} + {2'd0, clamped_line};
  assign request_address = {request_chunk_line, 4'd0};
  // The late slot's pointer is rebuilt from the free pointer, since the slot lies within 16 of it.
  assign late_tag_slot = {slot_free[4] ^ (late_slot < slot_head), late_slot};
  assign request_slot = choose_second ? second_slot : choose_late ? late_tag_slot : slot_alloc;
  assign request_tag = request_kind[1] ? {extend_epoch, 5'd0, request_kind} : {epoch, request_slot, request_kind};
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
  wire [4:0]  held_zero;
  wire [4:0]  known_bytes;
  wire [12:0] held_length;
  reg         known_valid;
  reg  [11:0] known_position;
  reg  [11:0] known_distance;
  reg  [15:0] known_equal;
  reg         known_partial;
  reg  [3:0]  known_align;
  wire        extend_complete;
  wire        squash;
  wire        resolve_advance;
  wire        resolve_waiting;
  wire        resolve_dropping;
  wire        drop_dispatched;
  wire        drop_held;
  wire        drop_early;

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
  assign resolve_dropping = resolve_waiting & resolve_drop;
  assign resolve_drop = ({1'b0, resolve_position} < pair_cover);
  assign limit = last ? 13'd4091 : 13'd4160;
  assign room = limit - {1'b0, resolve_position};
  assign result_available = slot_done[slot_head];
  assign result_head = slot_length[slot_head];
  assign result_length = ({8'd0, result_head} < room) ? {8'd0, result_head} : room;

  // A covered candidate that waits for its second line leaves at once. Its late responses find the
  // slot freed and are ignored.
  wire resolve_with_result;
  assign resolve_with_result = resolve_ready & dispatched[resolve_index] & result_available;
  assign drop_dispatched = resolve_dropping & dispatched[resolve_index] & result_available;
  assign drop_early = resolve_dropping & dispatched[resolve_index] & ~result_available & slot_incomplete[slot_head];
  assign drop_held = resolve_dropping & ~dispatched[resolve_index];
  assign resolve_drop_now = drop_dispatched | drop_early | drop_held;
  assign resolve_extend = resolve_with_result & ~resolve_drop & (result_head == 5'd16) & (room > 13'd16);
  assign resolve_accept = resolve_with_result & ~resolve_drop & ~resolve_extend &
                          (result_length >= 13'd4) & match_ready;
  assign resolve_fail = resolve_with_result & ~resolve_drop & ~resolve_extend & (result_length < 13'd4);
  assign held_live = resolve_ready & ~dispatched[resolve_index] & ~resolve_drop;
  assign held_related = held_live & known_valid & (resolve_distance == known_distance) &
                        (held_step != 12'd0) & (held_step <= 12'd12);
  // A compare of the first line alone decides only up to that line's end.
  assign held_known = held_related & ((({8'd0, held_ones} >= room)) |
                      ((held_ones < held_window) & (~known_partial | (held_zero < known_bytes))));
  assign held_accept = held_known & (held_length >= 13'd4) & match_ready;
  assign held_fail = held_known & (held_length < 13'd4);
  assign held_extend = held_related & ~held_known & (held_ones >= 5'd4);
  assign mispredict = held_live & ~held_known & ~held_extend;
  assign start_extend = resolve_extend | held_extend;
  assign start_origin = resolve_extend ? 5'd16 : held_ones;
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
  assign held_zero = {1'b0, held_step[3:0]} + held_ones;
  assign known_bytes = 5'd16 - {1'b0, known_align};
  assign held_length = ({8'd0, held_ones} < room) ? {8'd0, held_ones} : room;

  wire result_pop;
  wire slot_release;
  assign result_pop = (resolve_with_result & (resolve_drop | resolve_extend | resolve_accept | resolve_fail)) |
                      (drop_dispatched & extending);
  assign slot_release = result_pop | drop_early;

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
      slot_alloc <= 5'd0;
      slot_free <= 5'd0;
      guess_valid <= 1'b0;
      known_valid <= 1'b0;
      extend_streaming <= 1'b0;
      second_pending <= 1'b0;
      extending <= 1'b0;
      match_cover <= 13'd64;
      lead_found <= 1'b0;
      lead_floor <= 13'd64;
      checks_failed <= 2'd0;
    end else begin
      if (pair_valid)
        write_pointer <= write_pointer + 6'd1;

      if (scan_skip) begin
        scan_pointer <= scan_pointer + 6'd1;
        dispatched[scan_index] <= 1'b0;
      end
      if ((choose_second && grant) || (second_pending && second_cancel))
        second_pending <= 1'b0;
      if (dispatch) begin
        scan_pointer <= scan_pointer + 6'd1;
        dispatched[scan_index] <= 1'b1;
        guess_position <= scan_position;
        guess_distance <= scan_position - scan_candidate;
        guess_reach <= scan_paired ? 4'd12 : 4'd12 - scan_candidate[3:0];
        guess_valid <= 1'b1;
        second_pending <= 1'b1;
        second_optional <= ~scan_paired;
        second_slot <= slot_alloc;
        slot_alloc <= slot_alloc + 5'd1;
      end

      if (slot_release)
        slot_free <= slot_free + 5'd1;
      if (resolve_advance)
        resolve_pointer <= resolve_pointer + 6'd1;
      if (resolve_accept)
        match_cover <= {1'b0, resolve_position} + result_length;
      if (held_accept)
        match_cover <= {1'b0, resolve_position} + held_length;
      if (result_pop)
        checks_failed <= {checks_failed[0], result_head < 5'd4};
      if (result_pop) begin
        known_valid <= 1'b1;
        known_position <= resolve_position;
        known_distance <= resolve_distance;
        known_equal <= slot_equal[slot_head];
        known_partial <= slot_partial[slot_head];
        known_align <= slot_align[slot_head];
      end
      if (extend_complete)
        match_cover <= {1'b0, extend_position} + extend_final_length;

      // Until the first match starts, every resolved entry raises the floor below which no match can
      // start, so the encoder may copy the leading literals up to it.
      if (resolve_accept || held_accept || start_extend)
        lead_found <= 1'b1;
      else if (resolve_advance && !lead_found)
        lead_floor <= {1'b0, resolve_position} + 13'd1;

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
        extend_credit <= 4'd2;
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

      // Each pair compared equal returns two credits, so the stream doubles while the match goes on and
      // leaves the port to dispatches in between.
      if (extending && extend_ready)
        extend_credit <= extend_credit + {2'd0, extend_credit_return & ~extend_credit[3], 1'b0} -
                         {3'd0, choose_candidate & grant};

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
        slot_alloc <= slot_free;
        dispatched <= 32'd0;
        guess_valid <= 1'b0;
        second_pending <= 1'b0;
        scan_pointer <= resolve_pointer;
      end
    end
  end

  // Slot contents, written at dispatch and by the compare results
  wire        result_write;
  wire [3:0]  result_slot;
  wire        result_slot_live;
  wire [15:0] slot_dispatch_clock;
  wire [15:0] slot_result_clock;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_slot
      lzc_clock_gate u_gate_dispatch (
        .clk         (clk),
        .enable      (dispatch & (slot_alloc[3:0] == entry)),
        .test_enable (scan_mode),
        .gated_clk   (slot_dispatch_clock[entry])
      );

      lzc_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_write & (result_slot == entry)),
        .test_enable (scan_mode),
        .gated_clk   (slot_result_clock[entry])
      );

      reg [4:0]  queue_entry;
      reg [3:0]  align;
      reg [8:0]  line;
      reg [4:0]  length_found;
      reg [15:0] equal;

      always @(posedge slot_dispatch_clock[entry]) begin
        queue_entry <= scan_index;
        align <= scan_candidate[3:0];
        line <= {1'b0, scan_candidate[11:4]} + 9'd1;
      end

      always @(posedge slot_result_clock[entry]) begin
        length_found <= length;
        equal <= length_equal;
      end

      assign slot_entry[entry] = queue_entry;
      assign slot_align[entry] = align;
      assign slot_line[entry] = line;
      assign slot_length[entry] = length_found;
      assign slot_equal[entry] = equal;
    end
  endgenerate

  always @(posedge clk) begin
    if (clear || squash) begin
      slot_done <= 16'd0;
      slot_incomplete <= 16'd0;
      slot_wants_second <= 16'd0;
    end else begin
      if (dispatch) begin
        slot_done[slot_alloc[3:0]] <= 1'b0;
        slot_incomplete[slot_alloc[3:0]] <= 1'b0;
        slot_paired[slot_alloc[3:0]] <= scan_paired;
      end
      if (choose_second && grant)
        slot_paired[second_slot[3:0]] <= 1'b1;
      if (result_write) begin
        slot_done[result_slot] <= ~length_incomplete;
        slot_incomplete[result_slot] <= length_incomplete;
        slot_wants_second[result_slot] <= length_incomplete;
        slot_partial[result_slot] <= length_partial;
      end
      if (choose_late && grant)
        slot_wants_second[late_slot] <= 1'b0;
      if (drop_early)
        slot_wants_second[slot_head] <= 1'b0;
    end
  end

  // COMPARE PATH
  // Response register, rotation into the comparator registers, byte compare, then the matched length.
  wire         response_current;
  wire [1:0]   response_kind;
  wire [3:0]   response_slot;
  wire [3:0]   response_align;
  wire [127:0] response_bytes;
  wire         response_paired;
  wire         response_single;
  wire [127:0] rotate_low;
  wire [3:0]   rotate_offset;
  wire [127:0] rotated;
  reg  [127:0] previous_first;
  reg  [127:0] previous_candidate;
  reg  [127:0] previous_current;
  reg  [127:0] compare_candidate;
  reg  [127:0] compare_current;
  wire         load_previous_first;
  wire         load_previous_candidate;
  wire         load_previous_current;
  wire         load_compare_candidate;
  wire         load_compare_current;
  wire         compare_start;
  wire [4:0]   gated_clock;
  wire [15:0]  first_bytes;

  assign response_current = response_valid & (response_tag[7] == (response_tag[1] ? extend_epoch : epoch));
  assign response_kind = response_tag[1:0];
  assign response_slot = response_tag[5:2];
  assign response_align = slot_align[response_slot];
  // The current bytes stay in the queue until the candidate resolves.
  assign response_bytes = queue_bytes[slot_entry[response_slot]];
  assign response_paired = slot_paired[response_slot];
  assign response_single = (response_kind == KIND_FIRST) & ~response_paired;
  assign rotate_low = (response_kind == KIND_CURRENT) ? previous_current :
                      (response_kind == KIND_SECOND) ? previous_first :
                      (response_kind == KIND_FIRST) ? response_data : previous_candidate;
  assign rotate_offset = response_kind[1] ? ((response_kind == KIND_CURRENT) ? extend_current_offset : extend_candidate_offset) :
                         response_align;

  lzc_byte_rotator u_rotator (
    .low_line  (rotate_low),
    .high_line (response_data),
    .offset    (rotate_offset),
    .bytes     (rotated)
  );

  // Bytes of the candidate's first line, in compare order
  genvar lane_byte;
  generate
    for (lane_byte = 0; lane_byte < 16; lane_byte = lane_byte + 1) begin : g_first
      assign first_bytes[lane_byte] = ({1'b0, response_align} + lane_byte) < 5'd16;
    end
  endgenerate

  assign load_previous_first = response_current & (response_kind == KIND_FIRST) & response_paired;
  assign load_previous_candidate = response_current & (response_kind == KIND_CANDIDATE);
  assign load_previous_current = response_current & (response_kind == KIND_CURRENT);
  assign load_compare_candidate = response_current & (response_single | (response_kind == KIND_SECOND) |
                                  ((response_kind == KIND_CANDIDATE) & extend_candidate_primed));
  assign load_compare_current = response_current & (response_single | (response_kind == KIND_SECOND) |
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
    compare_current <= response_kind[1] ? rotated : response_bytes;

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

  // A first line alone compares the bytes it holds and takes the rest as unequal. A late second line
  // compares the bytes past the first line and takes the others as equal, as the first compare found.
  reg        compare_valid;
  reg        compare_extend;
  reg        compare_epoch;
  reg [4:0]  compare_slot;
  reg [15:0] compare_known;
  reg        compare_fill;
  reg        compare_partial;
  reg        length_valid;
  reg        length_extend;
  reg        length_epoch;
  reg [4:0]  length_slot;
  reg        length_incomplete;
  reg        length_partial;
  reg [4:0]  length;
  reg [15:0] length_equal;
  wire [15:0] byte_same;
  wire [15:0] byte_equal;
  wire [4:0]  leading_equal;
  wire        known_all_equal;

  generate
    for (lane_byte = 0; lane_byte < 16; lane_byte = lane_byte + 1) begin : g_equal
      assign byte_same[lane_byte] = compare_candidate[8*lane_byte+7:8*lane_byte] == compare_current[8*lane_byte+7:8*lane_byte];
    end
  endgenerate

  assign byte_equal = (byte_same & compare_known) | (~compare_known & {16{compare_fill}});
  assign known_all_equal = ((byte_same | ~compare_known) == 16'hFFFF);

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
    if (compare_start) begin
      compare_extend <= (response_kind == KIND_CURRENT);
      compare_epoch <= (response_kind == KIND_CURRENT) ? extend_epoch : epoch;
      compare_slot <= response_tag[6:2];
      compare_known <= response_kind[1] ? 16'hFFFF : response_single ? first_bytes :
                       response_paired ? 16'hFFFF : ~first_bytes;
      compare_fill <= ~response_single;
      compare_partial <= response_single & (response_align != 4'd0);
    end
    length_extend <= compare_extend;
    length_epoch <= compare_epoch;
    length_slot <= compare_slot;
    length_incomplete <= compare_partial & known_all_equal;
    length_partial <= compare_partial;
    length <= leading_equal;
    length_equal <= byte_equal;
  end

  // RESULTS
  wire length_current;
  wire [12:0] extend_next;
  wire        extend_credit_return;

  assign length_current = length_valid & (length_epoch == (length_extend ? extend_epoch : epoch));
  assign extend_next = extend_length + {8'd0, length};
  assign extend_credit_return = length_current & length_extend & extending & ~extend_finished &
                                (length == 5'd16) & (extend_next < extend_room);

  // A result counts only while its slot holds the candidate that read it.
  assign result_slot = length_slot[3:0];
  assign result_slot_live = ((length_slot - slot_free) < slot_count);
  assign result_write = length_current & ~length_extend & result_slot_live;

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

  // The checks start after seven cycles of clear in a row, since a random
  // start state means nothing before the reset has reached it.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (clear && reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else if (!clear && reset_cycles != 3'd7)
      reset_cycles <= 3'd0;
  end

  always @(posedge clk) begin
    if (reset_cycles == 3'd7 && compare_loaded && !compare_waited)
      window_round_trip: assert ((cycle_count - compare_issue) <= 8'd10) else $error("window read took more than 10 cycles to the comparator");
    if (reset_cycles == 3'd7 && match_valid)
      match_offset_range: assert (match_offset != 12'd0 && match_offset <= match_position) else $error("match offset is 0 or past the segment start");
  end

endmodule
