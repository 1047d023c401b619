// Lane partition: search, matching and encoding of one 4 KB segment, with its window and output memories.
module lzc_lane (
  input  wire         clk,
  input  wire         ctl_reset,
  input  wire [2:0]   ctl_lane_id,
  input  wire         ctl_last,
  input  wire         ctl_start,
  input  wire         ctl_half,
  input  wire         ctl_stop,
  input  wire [3:0]   ctl_skip_shift,
  output reg          sts_ready,
  output reg          sts_done,
  output reg  [12:0]  sts_cycles,
  input  wire         wr_valid,
  input  wire         wr_half,
  input  wire [7:0]   wr_line,
  input  wire [127:0] wr_data,
  output wire         xrq_valid,
  output wire         xrq_half,
  output wire [14:0]  xrq_addr,
  input  wire         xrs_credit,
  input  wire         xrs_valid,
  input  wire         xrs_waited,
  input  wire         xrs_half,
  input  wire [127:0] xrs_data,
  input  wire         bkq_valid,
  input  wire         bkq_half,
  input  wire [7:0]   bkq_line,
  output wire         bkr_valid,
  output wire         bkr_half,
  output wire [127:0] bkr_data,
  output reg          ho_valid,
  output reg  [6:0]   ho_over,
  input  wire         hi_valid,
  input  wire [6:0]   hi_over,
  input  wire         ob_rd_valid,
  input  wire         ob_rd_window,
  input  wire         ob_rd_half,
  input  wire [7:0]   ob_rd_line,
  output reg  [127:0] ob_rd_data,
  output reg  [6:0]   ob_skip,
  output reg          ob_nomatch,
  output reg  [12:0]  ob_lead_len,
  output reg  [11:0]  ob_first_off,
  output reg  [12:0]  ob_first_len,
  output reg  [12:0]  ob_body_len,
  output reg  [12:0]  ob_trail_len,
  output reg          ob_overflow,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // PORT REGISTERS
  reg         reset_q;
  reg [2:0]   lane_id_q;
  reg         last_q;
  reg         start_q;
  reg         half_q;
  reg         stop_q;
  reg [3:0]   skip_shift_q;
  reg         hi_valid_q;
  reg [6:0]   hi_over_q;
  reg         stitch_valid_q;
  reg         stitch_window_q;
  reg         stitch_half_q;
  reg [7:0]   stitch_line_q;

  always @(posedge clk) begin
    reset_q <= ctl_reset;
    lane_id_q <= ctl_lane_id;
    last_q <= ctl_last;
    start_q <= ctl_start;
    half_q <= ctl_half;
    stop_q <= ctl_stop;
    skip_shift_q <= ctl_skip_shift;
    hi_valid_q <= hi_valid;
    hi_over_q <= hi_over;
    stitch_valid_q <= ob_rd_valid;
    stitch_window_q <= ob_rd_window;
    stitch_half_q <= ob_rd_half;
    stitch_line_q <= ob_rd_line;
  end

  // SLOT CONTROL
  reg        running;
  reg        slot_half;
  reg [3:0]  skip_shift;
  reg        finished_q;
  wire       slot_start;
  wire       clear;
  wire       encoder_finished;
  wire       finishing;

  assign slot_start = start_q & ~reset_q;
  assign clear = reset_q | slot_start;

  always @(posedge clk) begin
    if (reset_q) begin
      running <= 1'b0;
      slot_half <= 1'b0;
      skip_shift <= 4'd5;
    end else if (slot_start) begin
      running <= 1'b1;
      slot_half <= half_q;
      skip_shift <= skip_shift_q;
    end else if (stop_q || encoder_finished) begin
      running <= 1'b0;
    end
  end

  assign finishing = running & encoder_finished;

  always @(posedge clk) begin
    if (clear)
      finished_q <= 1'b0;
    else if (finishing)
      finished_q <= 1'b1;
  end

  // STATUS AND DESCRIPTOR OUTPUTS
  wire        descriptor_nomatch;
  wire [12:0] descriptor_lead;
  wire [11:0] descriptor_first_offset;
  wire [12:0] descriptor_first_length;
  wire [12:0] descriptor_body;
  wire [12:0] descriptor_trail;
  wire        descriptor_overflow;
  wire [6:0]  descriptor_over;

  always @(posedge clk) begin
    if (reset_q) begin
      sts_ready <= 1'b0;
      sts_done <= 1'b0;
      sts_cycles <= 13'd0;
      ho_valid <= 1'b0;
    end else begin
      sts_ready <= 1'b1;
      // Done is the lane's own segment alone, so that the deadline decision
      // never waits on the predecessor's handoff. The handoff leaves a cycle
      // earlier, so that ob_skip settles while the stitcher fetches.
      sts_done <= finished_q & ~slot_start;
      ho_valid <= (finished_q | finishing) & ~slot_start;
      if (slot_start)
        sts_cycles <= 13'd0;
      else if (running && sts_cycles != 13'h1FFF)
        sts_cycles <= sts_cycles + 13'd1;
    end
    ho_over <= descriptor_over;
    ob_nomatch <= descriptor_nomatch;
    ob_lead_len <= descriptor_lead;
    ob_first_off <= descriptor_first_offset;
    ob_first_len <= descriptor_first_length;
    ob_body_len <= descriptor_body;
    ob_trail_len <= descriptor_trail;
    ob_overflow <= descriptor_overflow;
    if (reset_q)
      ob_skip <= 7'd0;
    else if (hi_valid_q)
      ob_skip <= hi_over_q;
  end

  assign scan_out = 4'd0;

  // WINDOW AND OUTPUT MEMORIES
  wire         window_stitch_select;
  wire         output_stitch_select;
  wire [127:0] window_stitch_data;
  wire [127:0] output_stitch_data;
  reg          stitch_window_d;
  reg          stitch_half_d;
  wire         encoder_write_valid;
  wire [7:0]   encoder_write_line;
  wire [127:0] encoder_write_data;

  assign window_stitch_select = stitch_valid_q & stitch_window_q;
  assign output_stitch_select = stitch_valid_q & ~stitch_window_q;

  lzc_window_memory u_window (
    .clk              (clk),
    .reset_q          (reset_q),
    .wr_valid         (wr_valid),
    .wr_half          (wr_half),
    .wr_line          (wr_line),
    .wr_data          (wr_data),
    .bkq_valid        (bkq_valid),
    .bkq_half         (bkq_half),
    .bkq_line         (bkq_line),
    .bkr_valid        (bkr_valid),
    .bkr_half         (bkr_half),
    .bkr_data         (bkr_data),
    .stitch_valid     (window_stitch_select),
    .stitch_half      (stitch_half_q),
    .stitch_line      (stitch_line_q),
    .stitch_data_half (stitch_half_d),
    .stitch_data      (window_stitch_data)
  );

  lzc_output_memory u_output (
    .clk              (clk),
    .write_valid      (encoder_write_valid),
    .write_half       (slot_half),
    .write_line       (encoder_write_line),
    .write_data       (encoder_write_data),
    .stitch_valid     (output_stitch_select),
    .stitch_half      (stitch_half_q),
    .stitch_line      (stitch_line_q),
    .stitch_data_half (stitch_half_d),
    .stitch_data      (output_stitch_data)
  );

  always @(posedge clk) begin
    stitch_window_d <= stitch_window_q;
    stitch_half_d <= stitch_half_q;
    ob_rd_data <= stitch_window_d ? window_stitch_data : output_stitch_data;
  end

  // CROSSBAR PORT
  wire         hasher_request;
  wire [14:0]  hasher_address;
  wire         hasher_grant;
  wire         extender_request;
  wire [14:0]  extender_address;
  wire [7:0]   extender_tag;
  wire         extender_grant;
  wire         encoder_request;
  wire [14:0]  encoder_address;
  wire         encoder_grant;
  wire         response_hasher;
  wire         response_extender;
  wire         response_encoder;
  wire [7:0]   response_tag;
  wire [127:0] response_data;
  wire         response_waited;
  wire [7:0]   response_issue_cycle;
  wire [7:0]   cycle_count;

  lzc_port_arbiter u_port (
    .clk                  (clk),
    .reset_q              (reset_q),
    .clear                (clear),
    .run                  (running),
    .scan_mode            (scan_mode),
    .slot_half            (slot_half),
    .hasher_request       (hasher_request),
    .hasher_address       (hasher_address),
    .hasher_grant         (hasher_grant),
    .extender_request     (extender_request),
    .extender_address     (extender_address),
    .extender_tag         (extender_tag),
    .extender_grant       (extender_grant),
    .encoder_request      (encoder_request),
    .encoder_address      (encoder_address),
    .encoder_grant        (encoder_grant),
    .xrq_valid            (xrq_valid),
    .xrq_half             (xrq_half),
    .xrq_addr             (xrq_addr),
    .xrs_credit           (xrs_credit),
    .xrs_valid            (xrs_valid),
    .xrs_waited           (xrs_waited),
    .xrs_half             (xrs_half),
    .xrs_data             (xrs_data),
    .response_hasher      (response_hasher),
    .response_extender    (response_extender),
    .response_encoder     (response_encoder),
    .response_tag         (response_tag),
    .response_data        (response_data),
    .response_waited      (response_waited),
    .response_issue_cycle (response_issue_cycle),
    .cycle_count          (cycle_count)
  );

  // HASHER AND HASH TABLE
  wire         lookup_valid;
  wire [11:0]  lookup_hash;
  wire [11:0]  lookup_offset;
  wire         result_valid;
  wire         result_hit;
  wire [11:0]  result_candidate;
  wire [5:0]   queue_free;
  wire [12:0]  pair_cover;
  wire         pair_valid;
  wire [11:0]  pair_position;
  wire [11:0]  pair_candidate;
  wire [127:0] pair_bytes;
  wire         hasher_done;

  lzc_hasher u_hasher (
    .clk                  (clk),
    .clear                (clear),
    .run                  (running),
    .scan_mode            (scan_mode),
    .lane_id              (lane_id_q),
    .last                 (last_q),
    .skip_shift           (skip_shift),
    .request              (hasher_request),
    .request_address      (hasher_address),
    .grant                (hasher_grant),
    .response_valid       (response_hasher),
    .response_data        (response_data),
    .response_waited      (response_waited),
    .response_issue_cycle (response_issue_cycle),
    .cycle_count          (cycle_count),
    .lookup_valid         (lookup_valid),
    .lookup_hash          (lookup_hash),
    .lookup_offset        (lookup_offset),
    .result_valid         (result_valid),
    .result_hit           (result_hit),
    .result_candidate     (result_candidate),
    .queue_free           (queue_free),
    .pair_cover                (pair_cover),
    .pair_valid           (pair_valid),
    .pair_position        (pair_position),
    .pair_candidate       (pair_candidate),
    .pair_bytes           (pair_bytes),
    .done                 (hasher_done)
  );

  lzc_hash_table u_table (
    .clk              (clk),
    .clear            (clear),
    .lookup_valid     (lookup_valid),
    .lookup_hash      (lookup_hash),
    .lookup_offset    (lookup_offset),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_candidate (result_candidate)
  );

  // MATCH EXTENDER
  wire         match_valid;
  wire [11:0]  match_position;
  wire [11:0]  match_offset;
  wire [12:0]  match_length;
  wire         match_ready;
  wire         extender_done;
  wire [12:0]  lead_floor;

  lzc_match_extender u_extender (
    .clk                  (clk),
    .clear                (clear),
    .run                  (running),
    .scan_mode            (scan_mode),
    .lane_id              (lane_id_q),
    .last                 (last_q),
    .pair_valid           (pair_valid),
    .pair_position        (pair_position),
    .pair_candidate       (pair_candidate),
    .pair_bytes           (pair_bytes),
    .queue_free           (queue_free),
    .pair_cover                (pair_cover),
    .hasher_done          (hasher_done),
    .request              (extender_request),
    .request_address      (extender_address),
    .request_tag          (extender_tag),
    .grant                (extender_grant),
    .response_valid       (response_extender),
    .response_tag         (response_tag),
    .response_data        (response_data),
    .response_waited      (response_waited),
    .response_issue_cycle (response_issue_cycle),
    .cycle_count          (cycle_count),
    .match_valid          (match_valid),
    .match_position       (match_position),
    .match_offset         (match_offset),
    .match_length         (match_length),
    .match_ready          (match_ready),
    .lead_floor           (lead_floor),
    .done                 (extender_done)
  );

  // SEQUENCE ENCODER
  lzc_sequence_encoder u_encoder (
    .clk                  (clk),
    .clear                (clear),
    .run                  (running),
    .scan_mode            (scan_mode),
    .lane_id              (lane_id_q),
    .match_valid          (match_valid),
    .match_position       (match_position),
    .match_offset         (match_offset),
    .match_length         (match_length),
    .match_ready          (match_ready),
    .extender_done        (extender_done),
    .lead_floor           (lead_floor),
    .request              (encoder_request),
    .request_address      (encoder_address),
    .grant                (encoder_grant),
    .response_valid       (response_encoder),
    .response_data        (response_data),
    .response_waited      (response_waited),
    .response_issue_cycle (response_issue_cycle),
    .cycle_count          (cycle_count),
    .write_valid          (encoder_write_valid),
    .write_line           (encoder_write_line),
    .write_data           (encoder_write_data),
    .finished             (encoder_finished),
    .nomatch              (descriptor_nomatch),
    .lead_length          (descriptor_lead),
    .first_offset         (descriptor_first_offset),
    .first_length         (descriptor_first_length),
    .body_length          (descriptor_body),
    .trail_length         (descriptor_trail),
    .overflow             (descriptor_overflow),
    .handoff_over         (descriptor_over)
  );

endmodule
