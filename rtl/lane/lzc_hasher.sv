// Hasher: streams the segment, hashes the word at each search position and steps by the skip step.
module lzc_hasher (
  input  wire         clk,
  input  wire         clear,
  input  wire         run,
  input  wire         scan_mode,
  input  wire [2:0]   lane_id,
  input  wire         last,
  input  wire [3:0]   skip_shift,
  output wire         request,
  output wire [14:0]  request_address,
  input  wire         grant,
  input  wire         response_valid,
  input  wire [127:0] response_data,
  input  wire         response_waited,
  input  wire [7:0]   response_issue_cycle,
  input  wire [7:0]   cycle_count,
  output wire         lookup_valid,
  output wire [11:0]  lookup_hash,
  output wire [11:0]  lookup_offset,
  input  wire         result_valid,
  input  wire         result_hit,
  input  wire [11:0]  result_candidate,
  input  wire [5:0]   queue_free,
  input  wire [12:0]  pair_cover,
  output reg          pair_valid,
  output reg  [11:0]  pair_position,
  output reg  [11:0]  pair_candidate,
  output reg  [127:0] pair_bytes,
  output wire         done
);

  localparam [31:0] MULTIPLIER = 32'h9E3779B1;
  localparam [12:0] LAST_POSITION = 13'd4092;

  // LINE STREAM
  // The segment is read once in line order, with one line past its end except in the last lane.
  reg  [8:0] request_line;
  reg  [2:0] lines_requested;
  reg  [2:0] ring_write;
  reg  [2:0] ring_read;
  reg  [8:0] head_line;
  wire [2:0] ring_count;
  wire [8:0] line_total;
  wire       generator_done;
  wire [10:0] request_chunk_line;

  assign ring_count = ring_write - ring_read;
  assign line_total = last ? 9'd256 : 9'd257;
  assign request = run & ~generator_done & (request_line != line_total) & ((lines_requested + ring_count) < 3'd4);
  assign request_chunk_line = {lane_id, 8'd0} + {2'd0, request_line};
  assign request_address = {request_chunk_line[10:0], 4'd0};

  always @(posedge clk) begin
    if (clear) begin
      request_line <= 9'd0;
      lines_requested <= 3'd0;
    end else begin
      if (grant)
        request_line <= request_line + 9'd1;
      lines_requested <= lines_requested + {2'd0, grant} - {2'd0, response_valid};
    end
  end

  // LINE RING
  wire [127:0] ring [0:3];
  wire [3:0]   ring_clock;
  wire [3:0]   ring_load;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_ring
      assign ring_load[entry] = response_valid & (ring_write[1:0] == entry);

      lzc_clock_gate u_gate (
        .clk         (clk),
        .enable      (ring_load[entry]),
        .test_enable (scan_mode),
        .gated_clk   (ring_clock[entry])
      );

      reg [127:0] line;

      always @(posedge ring_clock[entry])
        line <= response_data;

      assign ring[entry] = line;
    end
  endgenerate

  // GENERATOR
  reg  [12:0] position;
  reg  [3:0]  visited;
  reg  [15:0] misses_left;
  reg         misses_loaded;
  reg  [4:0]  step;
  reg  [15:0] result_bits;
  reg  [4:0]  result_write;
  reg  [4:0]  result_read;
  reg  [2:0]  in_flight;
  wire [4:0]  result_count;
  wire        lag_full;
  wire        next_line;
  wire        high_outside;
  wire        lines_ready;
  wire        emit;
  wire        apply_result;
  wire        applied_hit;
  wire [15:0] miss_limit;
  wire        step_grows;
  wire [4:0]  step_next;
  wire [12:0] position_step;
  wire [12:0] position_grown;
  wire [12:0] position_one;
  wire [12:0] position_next;
  wire [127:0] low_line;
  wire [127:0] high_line;
  wire [127:0] window_bytes;

  assign result_count = result_write - result_read;
  assign lag_full = (visited == 4'd8);
  assign generator_done = (position > LAST_POSITION);
  assign next_line = (position[12:4] != head_line);
  assign high_outside = ({1'b0, position[12:4]} + 10'd1) >= {1'b0, line_total};
  assign lines_ready = next_line ? ((ring_count >= 3'd3) | ((ring_count == 3'd2) & high_outside))
                                 : ((ring_count >= 3'd2) | ((ring_count == 3'd1) & high_outside));
  // The queue's free count is a cycle old, so one more entry is kept in reserve.
  assign emit = run & ~generator_done & lines_ready & (~lag_full | (result_count != 5'd0)) &
                (({3'd0, in_flight} + {5'd0, pair_valid} + 6'd1) < queue_free);
  assign low_line = next_line ? ring[ring_read[1:0] + 2'd1] : ring[ring_read[1:0]];
  assign high_line = high_outside ? 128'd0 : (next_line ? ring[ring_read[1:0] + 2'd2] : ring[ring_read[1:0] + 2'd1]);

  lzc_byte_rotator u_window (
    .low_line  (low_line),
    .high_line (high_line),
    .offset    (position[3:0]),
    .bytes     (window_bytes)
  );

  // Skip step: the results are applied eight positions late, in visit order.
  assign apply_result = emit & lag_full;
  assign applied_hit = result_bits[result_read[3:0]];
  // Misses count down from 2^SKIP_SHIFT - 1, loaded in the first cycle after the slot starts.
  assign miss_limit = (16'd1 << skip_shift) - 16'd1;
  assign step_grows = (misses_left == 16'd0) & (step != 5'd16);
  assign step_next = ~lag_full ? step :
                     applied_hit ? 5'd1 :
                     step_grows ? step + 5'd1 : step;

  // The three next positions are added in parallel with the step choice.
  assign position_step = position + {8'd0, step};
  assign position_grown = position + {8'd0, step} + 13'd1;
  assign position_one = position + 13'd1;
  assign position_next = ~lag_full ? position_step :
                         applied_hit ? position_one :
                         step_grows ? position_grown : position_step;

  always @(posedge clk) begin
    if (clear) begin
      position <= 13'd0;
      visited <= 4'd0;
      misses_loaded <= 1'b0;
      step <= 5'd1;
      head_line <= 9'd0;
      ring_write <= 3'd0;
      ring_read <= 3'd0;
      result_read <= 5'd0;
    end else begin
      if (response_valid)
        ring_write <= ring_write + 3'd1;
      if (emit) begin
        position <= position_next;
        if (!lag_full)
          visited <= visited + 4'd1;
        if (next_line) begin
          ring_read <= ring_read + 3'd1;
          head_line <= head_line + 9'd1;
        end
      end
      if (!misses_loaded) begin
        misses_loaded <= 1'b1;
        misses_left <= miss_limit;
      end
      if (apply_result) begin
        result_read <= result_read + 5'd1;
        if (applied_hit || misses_left == 16'd0)
          misses_left <= miss_limit;
        else
          misses_left <= misses_left - 16'd1;
      end
      if (emit)
        step <= step_next;
    end
  end

  // Results of the table in visit order
  always @(posedge clk) begin
    if (clear)
      result_write <= 5'd0;
    else if (result_valid)
      result_write <= result_write + 5'd1;
    if (result_valid)
      result_bits[result_write[3:0]] <= result_hit;
  end

  // HASH PIPELINE
  // The 32-bit product is split over three stages, keeping only hash bits 31:20.
  reg         extract_valid;
  reg  [11:0] extract_offset;
  reg  [127:0] extract_bytes;
  reg         product_valid;
  reg  [11:0] product_offset;
  reg  [127:0] product_bytes;
  reg  [31:0] partial0;
  reg  [23:0] partial1;
  reg  [15:0] partial2;
  reg  [7:0]  partial3;
  reg         sum_valid;
  reg  [11:0] sum_offset;
  reg  [127:0] sum_bytes;
  reg  [31:0] sum_low;
  reg  [15:0] sum_high;
  reg         hash_valid;
  reg  [11:0] hash_offset;
  reg  [127:0] hash_bytes;
  reg  [11:0] hash;
  reg  [127:0] bucket_bytes;
  reg  [127:0] compare_bytes;
  wire [31:0] word;
  wire [31:0] product;

  assign word = extract_bytes[31:0];
  assign product = sum_low + {sum_high, 16'd0};

  always @(posedge clk) begin
    if (clear) begin
      extract_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      hash_valid <= 1'b0;
    end else begin
      extract_valid <= emit;
      product_valid <= extract_valid;
      sum_valid <= product_valid;
      hash_valid <= sum_valid;
    end
    extract_offset <= position[11:0];
    extract_bytes <= window_bytes;
    product_offset <= extract_offset;
    product_bytes <= extract_bytes;
    partial0 <= word[7:0] * MULTIPLIER;
    partial1 <= word[15:8] * MULTIPLIER[23:0];
    partial2 <= word[23:16] * MULTIPLIER[15:0];
    partial3 <= word[31:24] * MULTIPLIER[7:0];
    sum_offset <= product_offset;
    sum_bytes <= product_bytes;
    sum_low <= partial0 + {partial1, 8'd0};
    sum_high <= partial2 + {partial3, 8'd0};
    hash_offset <= sum_offset;
    hash_bytes <= sum_bytes;
    hash <= product[31:20];
    bucket_bytes <= hash_bytes;
    compare_bytes <= bucket_bytes;
  end

  assign lookup_valid = hash_valid;
  assign lookup_hash = hash;
  assign lookup_offset = hash_offset;

  // PAIR OUTPUT
  // Pairs that the extender would drop at once are not queued.
  reg  [11:0] bucket_offset;
  reg  [11:0] compare_offset;
  wire        pair_keep;

  always @(posedge clk) begin
    bucket_offset <= hash_offset;
    compare_offset <= bucket_offset;
  end

  assign pair_keep = result_valid & result_hit & ({1'b0, compare_offset} >= pair_cover) &
                     (result_candidate < compare_offset) & ~(last & (compare_offset > 12'd4084));

  always @(posedge clk) begin
    if (clear)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_keep;
    pair_position <= compare_offset;
    pair_candidate <= result_candidate;
    pair_bytes <= compare_bytes;
  end

  // Positions between the generator and the queue
  always @(posedge clk) begin
    if (clear)
      in_flight <= 3'd0;
    else
      in_flight <= in_flight + {2'd0, emit} - {2'd0, result_valid};
  end

  assign done = generator_done & (in_flight == 3'd0) & ~pair_valid;

  // ASSERTIONS
  reg       arrival_valid;
  reg       arrival_waited;
  reg [7:0] arrival_issue;

  always @(posedge clk) begin
    arrival_valid <= response_valid;
    arrival_waited <= response_waited;
    arrival_issue <= response_issue_cycle;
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
    if (reset_cycles == 3'd7 && arrival_valid && !arrival_waited)
      window_round_trip_hasher: assert ((cycle_count - arrival_issue) <= 8'd10) else $error("hasher window read took more than 10 cycles");
  end

endmodule
