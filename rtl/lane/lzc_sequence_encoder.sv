// Sequence encoder: writes the lane's leading literals, LZ4 sequences and trailing literals into the output half.
module lzc_sequence_encoder (
  input  wire         clk,
  input  wire         clear,
  input  wire         run,
  input  wire         scan_mode,
  input  wire [2:0]   lane_id,
  input  wire         match_valid,
  input  wire [11:0]  match_position,
  input  wire [11:0]  match_offset,
  input  wire [12:0]  match_length,
  output wire         match_ready,
  input  wire         extender_done,
  input  wire [12:0]  lead_floor,
  output wire         request,
  output wire [14:0]  request_address,
  input  wire         grant,
  input  wire         response_valid,
  input  wire [127:0] response_data,
  input  wire         response_waited,
  input  wire [7:0]   response_issue_cycle,
  input  wire [7:0]   cycle_count,
  output reg          write_valid,
  output reg  [7:0]   write_line,
  output reg  [127:0] write_data,
  output reg          finished,
  output reg          nomatch,
  output reg  [12:0]  lead_length,
  output reg  [11:0]  first_offset,
  output reg  [12:0]  first_length,
  output reg  [12:0]  body_length,
  output reg  [12:0]  trail_length,
  output reg          overflow,
  output reg  [6:0]   handoff_over
);

  localparam [12:0] SEGMENT = 13'd4096;

  // MATCH QUEUE
  reg  [11:0] queue_position [0:3];
  reg  [11:0] queue_offset [0:3];
  reg  [12:0] queue_length [0:3];
  reg  [2:0]  queue_write;
  reg  [2:0]  fetch_read;
  reg  [2:0]  emit_read;

  // One match can be in the extender's output register when the queue fills.
  assign match_ready = ((queue_write - emit_read) < 3'd3) & ((queue_write - fetch_read) < 3'd3);

  always @(posedge clk) begin
    if (clear)
      queue_write <= 3'd0;
    else if (match_valid)
      queue_write <= queue_write + 3'd1;
    if (match_valid) begin
      queue_position[queue_write[1:0]] <= match_position;
      queue_offset[queue_write[1:0]] <= match_offset;
      queue_length[queue_write[1:0]] <= match_length;
    end
  end

  // LITERAL FETCH
  // Each literal run is read again from the window, one request a line, once the match closing it is known.
  // Before the first match the leading literals are copied line by line up to the floor below which no
  // match can start; they stand raw at the same place in the output half.
  reg  [12:0] fetch_start;
  reg         fetch_active;
  reg  [8:0]  fetch_line;
  reg  [8:0]  fetch_last;
  reg         fetch_final;
  reg  [3:0]  fetch_in_flight;
  reg  [3:0]  literal_write;
  reg  [3:0]  literal_read;
  wire [3:0]  literal_count;
  wire [11:0] fetch_position;
  wire [12:0] fetch_match_end;
  wire [11:0] fetch_last_byte;
  wire [10:0] request_chunk_line;
  wire        copy_want;
  wire [12:0] copy_end;

  assign literal_count = literal_write - literal_read;
  assign copy_end = fetch_start + 13'd16;
  assign copy_want = ~fetch_active & ~fetch_final & ~extender_done & (fetch_read == queue_write) &
                     (copy_end <= lead_floor);
  assign fetch_position = queue_position[fetch_read[1:0]];
  assign fetch_match_end = {1'b0, fetch_position} + queue_length[fetch_read[1:0]];
  assign fetch_last_byte = fetch_position - 12'd1;
  assign request = run & (fetch_active | copy_want) & ((fetch_in_flight + literal_count) < 4'd8);
  assign request_chunk_line = {lane_id, 8'd0} + (fetch_active ? {2'd0, fetch_line} : {3'd0, fetch_start[11:4]});
  assign request_address = {request_chunk_line, 4'd0};

  always @(posedge clk) begin
    if (clear) begin
      fetch_start <= 13'd0;
      fetch_active <= 1'b0;
      fetch_final <= 1'b0;
      fetch_read <= 3'd0;
      fetch_in_flight <= 4'd0;
      literal_write <= 4'd0;
    end else begin
      fetch_in_flight <= fetch_in_flight + {3'd0, grant} - {3'd0, response_valid};
      if (response_valid)
        literal_write <= literal_write + 4'd1;
      if (fetch_active) begin
        if (grant) begin
          fetch_line <= fetch_line + 9'd1;
          if (fetch_line == fetch_last)
            fetch_active <= 1'b0;
        end
      end else if (copy_want && grant) begin
        fetch_start <= copy_end;
      end else if (run && fetch_read != queue_write) begin
        fetch_read <= fetch_read + 3'd1;
        fetch_start <= fetch_match_end;
        if ({1'b0, fetch_position} > fetch_start) begin
          fetch_active <= 1'b1;
          fetch_line <= {1'b0, fetch_start[11:4]};
          fetch_last <= {1'b0, fetch_last_byte[11:4]};
        end
      end else if (run && extender_done && !fetch_final) begin
        fetch_final <= 1'b1;
        if (fetch_start < SEGMENT) begin
          fetch_active <= 1'b1;
          fetch_line <= {1'b0, fetch_start[11:4]};
          fetch_last <= 9'd255;
        end
      end
    end
  end

  // Literal lines in arrival order
  wire [127:0] literal_line [0:7];
  wire [7:0]   literal_clock;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_literal
      lzc_clock_gate u_gate (
        .clk         (clk),
        .enable      (response_valid & (literal_write[2:0] == entry)),
        .test_enable (scan_mode),
        .gated_clk   (literal_clock[entry])
      );

      reg [127:0] line;

      always @(posedge literal_clock[entry])
        line <= response_data;

      assign literal_line[entry] = line;
    end
  endgenerate

  // EMITTER
  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_TOKEN = 3'd1;
  localparam [2:0] STATE_LITERAL_EXTRA = 3'd2;
  localparam [2:0] STATE_LITERALS = 3'd3;
  localparam [2:0] STATE_OFFSET = 3'd4;
  localparam [2:0] STATE_MATCH_EXTRA = 3'd5;
  localparam [2:0] STATE_FLUSH = 3'd6;
  localparam [2:0] STATE_DONE = 3'd7;

  localparam [1:0] AFTER_SEQUENCE = 2'd0;
  localparam [1:0] AFTER_LEAD = 2'd1;
  localparam [1:0] AFTER_TRAIL = 2'd2;

  reg  [2:0]  state;
  reg  [12:0] emit_start;
  reg         have_first;
  reg  [11:0] sequence_offset;
  reg  [12:0] sequence_length;
  reg  [12:0] literal_length;
  reg  [12:0] extra_left;
  reg  [12:0] run_start;
  reg  [12:0] run_last_byte;
  reg  [8:0]  run_line;
  reg  [1:0]  after_literals;
  reg  [13:0] out_count;

  wire [11:0] emit_position;
  wire [12:0] emit_length;
  wire [12:0] emit_literals;
  wire        entry_ready;
  wire        final_ready;
  wire [8:0]  run_first_line;
  wire [8:0]  run_last_line;
  wire [11:0] emit_last_byte;
  wire [3:0]  token_literals;
  wire [3:0]  token_match;
  wire [12:0] match_extra;

  assign emit_position = queue_position[emit_read[1:0]];
  assign emit_length = queue_length[emit_read[1:0]];
  assign emit_literals = {1'b0, emit_position} - emit_start;
  assign entry_ready = (emit_read != queue_write);
  assign final_ready = extender_done & ~entry_ready;
  assign run_first_line = run_start[12:4];
  assign emit_last_byte = emit_position - 12'd1;
  assign run_last_line = run_last_byte[12:4];
  assign token_literals = (literal_length >= 13'd15) ? 4'd15 : literal_length[3:0];
  assign match_extra = sequence_length - 13'd4;
  assign token_match = (match_extra >= 13'd15) ? 4'd15 : match_extra[3:0];

  // Item into the packer
  reg          packed_valid;
  reg  [127:0] packed_bytes;
  reg  [3:0]   packed_fill;
  reg  [4:0]   packed_end;
  reg  [9:0]   packed_line;
  reg  [127:0] partial;
  reg          item_valid;
  reg  [127:0] item_data;
  reg  [3:0]   item_start;
  reg  [4:0]   item_count;
  wire         literal_ready;
  wire         lead_copy;
  wire [3:0]   literal_first;
  wire [3:0]   literal_end;

  assign literal_ready = (literal_count != 4'd0);
  assign lead_copy = ~have_first & ~entry_ready & ~final_ready & literal_ready;
  assign literal_first = (run_line == run_first_line) ? run_start[3:0] : 4'd0;
  assign literal_end = (run_line == run_last_line) ? run_last_byte[3:0] : 4'd15;

  always @(*) begin
    item_valid = 1'b0;
    item_data = 128'd0;
    item_start = 4'd0;
    item_count = 5'd1;
    case (state)
      STATE_IDLE: begin
        item_valid = lead_copy;
        item_data = literal_line[literal_read[2:0]];
        item_count = 5'd16;
      end
      STATE_TOKEN: begin
        item_valid = 1'b1;
        item_data[7:0] = {token_literals, token_match};
      end
      STATE_LITERAL_EXTRA,
      STATE_MATCH_EXTRA: begin
        item_valid = 1'b1;
        item_data[7:0] = (extra_left >= 13'd255) ? 8'hFF : extra_left[7:0];
      end
      STATE_LITERALS: begin
        item_valid = literal_ready;
        item_data = literal_line[literal_read[2:0]];
        item_start = literal_first;
        item_count = {1'b0, literal_end} - {1'b0, literal_first} + 5'd1;
      end
      STATE_OFFSET: begin
        item_valid = 1'b1;
        item_data[15:0] = {4'd0, sequence_offset};
        item_count = 5'd2;
      end
      default: begin
        item_valid = 1'b0;
      end
    endcase
  end

  wire item_take;
  assign item_take = run & item_valid;

  // Literal run set-up shared by the lead, body and trailing runs
  always @(posedge clk) begin
    if (clear) begin
      state <= STATE_IDLE;
      emit_start <= 13'd0;
      have_first <= 1'b0;
      emit_read <= 3'd0;
      literal_read <= 4'd0;
      finished <= 1'b0;
      nomatch <= 1'b0;
      lead_length <= 13'd0;
      first_offset <= 12'd0;
      first_length <= 13'd0;
      body_length <= 13'd0;
      trail_length <= 13'd0;
      overflow <= 1'b0;
      handoff_over <= 7'd0;
    end else if (run) begin
      if ((state == STATE_LITERALS || state == STATE_IDLE) && item_take)
        literal_read <= literal_read + 4'd1;
      case (state)
        STATE_IDLE: begin
          if (entry_ready) begin
            emit_read <= emit_read + 3'd1;
            emit_start <= {1'b0, emit_position} + emit_length;
            run_start <= emit_start;
            run_last_byte <= {1'b0, emit_last_byte};
            run_line <= emit_start[12:4];
            literal_length <= emit_literals;
            sequence_offset <= queue_offset[emit_read[1:0]];
            sequence_length <= emit_length;
            if (!have_first) begin
              have_first <= 1'b1;
              lead_length <= {1'b0, emit_position};
              first_offset <= queue_offset[emit_read[1:0]];
              first_length <= emit_length;
              after_literals <= AFTER_LEAD;
              state <= (emit_literals != 13'd0) ? STATE_LITERALS : STATE_IDLE;
            end else begin
              after_literals <= AFTER_SEQUENCE;
              state <= STATE_TOKEN;
            end
          end else if (final_ready) begin
            run_start <= emit_start;
            run_last_byte <= SEGMENT - 13'd1;
            run_line <= emit_start[12:4];
            after_literals <= AFTER_TRAIL;
            if (!have_first) begin
              nomatch <= 1'b1;
              lead_length <= SEGMENT;
              state <= STATE_LITERALS;
            end else begin
              body_length <= out_count[12:0] - lead_length;
              trail_length <= (emit_start < SEGMENT) ? SEGMENT - emit_start : 13'd0;
              handoff_over <= (emit_start > SEGMENT) ? emit_start[6:0] : 7'd0;
              state <= (emit_start < SEGMENT) ? STATE_LITERALS : STATE_FLUSH;
            end
          end else if (item_take) begin
            emit_start <= emit_start + 13'd16;
          end
        end
        STATE_TOKEN: begin
          if (literal_length >= 13'd15) begin
            extra_left <= literal_length - 13'd15;
            state <= STATE_LITERAL_EXTRA;
          end else if (literal_length != 13'd0) begin
            state <= STATE_LITERALS;
          end else begin
            state <= STATE_OFFSET;
          end
        end
        STATE_LITERAL_EXTRA: begin
          if (extra_left >= 13'd255)
            extra_left <= extra_left - 13'd255;
          else
            state <= STATE_LITERALS;
        end
        STATE_LITERALS: begin
          if (item_take) begin
            run_line <= run_line + 9'd1;
            if (run_line == run_last_line) begin
              if (after_literals == AFTER_SEQUENCE)
                state <= STATE_OFFSET;
              else if (after_literals == AFTER_LEAD)
                state <= STATE_IDLE;
              else
                state <= STATE_FLUSH;
            end
          end
        end
        STATE_OFFSET: begin
          if (match_extra >= 13'd15) begin
            extra_left <= match_extra - 13'd15;
            state <= STATE_MATCH_EXTRA;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_MATCH_EXTRA: begin
          if (extra_left >= 13'd255)
            extra_left <= extra_left - 13'd255;
          else
            state <= STATE_IDLE;
        end
        STATE_FLUSH: begin
          if (!packed_valid) begin
            overflow <= (out_count > {1'b0, SEGMENT});
            state <= STATE_DONE;
          end
        end
        default: begin
          finished <= 1'b1;
        end
      endcase
    end
  end

  // PACKER
  // The item is rotated to the output fill position, then merged into the partial line.
  wire [3:0]   fill;
  wire [3:0]   rotate_amount;
  wire [127:0] rotated;

  assign fill = out_count[3:0];
  assign rotate_amount = item_start - fill;

  lzc_byte_rotator u_rotator (
    .low_line  (item_data),
    .high_line (item_data),
    .offset    (rotate_amount),
    .bytes     (rotated)
  );

  always @(posedge clk) begin
    if (clear) begin
      out_count <= 14'd0;
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= item_take;
      if (item_take)
        out_count <= out_count + {9'd0, item_count};
    end
    packed_bytes <= rotated;
    packed_fill <= fill;
    packed_end <= {1'b0, fill} + item_count;
    packed_line <= out_count[13:4];
  end

  wire [127:0] merged;
  wire         packed_full;

  genvar lane_byte;
  generate
    for (lane_byte = 0; lane_byte < 16; lane_byte = lane_byte + 1) begin : g_merge
      wire take_new;
      assign take_new = (lane_byte >= packed_fill) & ((lane_byte < packed_end) | packed_full);
      assign merged[8*lane_byte+7:8*lane_byte] = take_new ? packed_bytes[8*lane_byte+7:8*lane_byte] : partial[8*lane_byte+7:8*lane_byte];
    end
  endgenerate

  assign packed_full = (packed_end >= 5'd16);

  wire flush_write;
  assign flush_write = run & (state == STATE_FLUSH) & ~packed_valid & (fill != 4'd0) & (out_count[13:12] == 2'd0);

  always @(posedge clk) begin
    if (packed_valid)
      partial <= packed_full ? packed_bytes : merged;
  end

  // Bytes past the end of the output half are counted but not written.
  always @(posedge clk) begin
    if (clear)
      write_valid <= 1'b0;
    else
      write_valid <= (packed_valid & packed_full & (packed_line[9:8] == 2'd0)) | flush_write;
    write_line <= flush_write ? out_count[11:4] : packed_line[7:0];
    write_data <= flush_write ? partial : merged;
  end

  // ASSERTIONS
  reg       literal_loaded;
  reg       literal_waited;
  reg [7:0] literal_issue;

  always @(posedge clk) begin
    literal_loaded <= response_valid;
    literal_waited <= response_waited;
    literal_issue <= response_issue_cycle;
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
    if (reset_cycles == 3'd7 && literal_loaded && !literal_waited)
      window_round_trip_literals: assert ((cycle_count - literal_issue) <= 8'd10) else $error("literal window read took more than 10 cycles");
  end

endmodule
