// Crossbar read port of the lane: request arbiter, credits and routing of responses to their owners.
module lzc_port_arbiter (
  input  wire         clk,
  input  wire         reset_q,
  input  wire         clear,
  input  wire         run,
  input  wire         scan_mode,
  input  wire         slot_half,
  input  wire         hasher_request,
  input  wire [14:0]  hasher_address,
  output wire         hasher_grant,
  input  wire         extender_request,
  input  wire [14:0]  extender_address,
  input  wire [7:0]   extender_tag,
  output wire         extender_grant,
  input  wire         encoder_request,
  input  wire [14:0]  encoder_address,
  output wire         encoder_grant,
  output reg          xrq_valid,
  output reg          xrq_half,
  output reg  [14:0]  xrq_addr,
  input  wire         xrs_credit,
  input  wire         xrs_valid,
  input  wire         xrs_waited,
  input  wire         xrs_half,
  input  wire [127:0] xrs_data,
  output wire         response_hasher,
  output wire         response_extender,
  output wire         response_encoder,
  output wire [7:0]   response_tag,
  output wire [127:0] response_data,
  output wire         response_waited,
  output wire [7:0]   response_issue_cycle,
  output reg  [7:0]   cycle_count
);

  localparam OWNER_HASHER = 2'd0;
  localparam OWNER_EXTENDER = 2'd1;
  localparam OWNER_ENCODER = 2'd2;

  // RESPONSE REGISTER
  reg         credit_q;
  reg         response_valid_q;
  reg         response_waited_q;
  reg         response_half_q;
  reg [127:0] response_data_q;

  always @(posedge clk) begin
    credit_q <= xrs_credit;
    response_valid_q <= xrs_valid;
    response_waited_q <= xrs_waited;
    response_half_q <= xrs_half;
    response_data_q <= xrs_data;
  end

  // OWNER QUEUE
  // One entry a request in flight, popped by its response in order.
  wire [1:0] owner [0:15];
  wire [7:0] owner_tag [0:15];
  wire [7:0] owner_issue [0:15];
  reg [4:0]  owner_write;
  reg [4:0]  owner_read;
  wire [4:0] owner_count;
  wire       owner_full;
  wire       owner_empty;

  assign owner_count = owner_write - owner_read;
  assign owner_full = owner_count[4];
  assign owner_empty = (owner_count == 5'd0);

  // CREDITS
  reg  [3:0] outstanding;
  wire       credit_available;

  assign credit_available = (outstanding != 4'd8);

  // ARBITER
  // The hasher goes first, since its line ring bounds it to 257 requests a slot. The extender and
  // the encoder take turns when both ask, so that literal re-reads keep pace with the matches.
  wire issue;
  wire issue_extender;
  wire issue_hasher;
  wire issue_encoder;
  reg  encoder_turn;

  assign issue = run & credit_available & ~owner_full & (extender_request | hasher_request | encoder_request);
  assign issue_hasher = issue & hasher_request;
  assign issue_extender = issue & ~hasher_request & extender_request & ~(encoder_request & encoder_turn);
  assign issue_encoder = issue & ~hasher_request & encoder_request & ~(extender_request & ~encoder_turn);

  assign extender_grant = issue_extender;
  assign hasher_grant = issue_hasher;
  assign encoder_grant = issue_encoder;

  always @(posedge clk) begin
    if (clear)
      encoder_turn <= 1'b0;
    else if (issue_extender & encoder_request)
      encoder_turn <= 1'b1;
    else if (issue_encoder)
      encoder_turn <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset_q)
      xrq_valid <= 1'b0;
    else
      xrq_valid <= issue;
    xrq_half <= slot_half;
    if (issue_hasher)
      xrq_addr <= hasher_address;
    else if (issue_extender)
      xrq_addr <= extender_address;
    else
      xrq_addr <= encoder_address;
  end

  always @(posedge clk) begin
    if (reset_q)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + {3'd0, issue} - {3'd0, credit_q};
  end

  // RESPONSE ROUTING
  // The owner of the next response is looked up a cycle ahead, beside the response register.
  wire       response_current;
  wire       response_take;
  wire [3:0] read_index;
  wire [3:0] next_index;
  reg  [1:0] head_owner;
  reg  [7:0] head_tag;
  reg  [7:0] head_issue;

  assign read_index = owner_read[3:0];
  assign next_index = response_take ? read_index + 4'd1 : read_index;
  assign response_current = response_valid_q & (response_half_q == slot_half) & run & ~reset_q;
  assign response_take = response_current & ~owner_empty;
  assign response_hasher = response_take & (head_owner == OWNER_HASHER);
  assign response_extender = response_take & (head_owner == OWNER_EXTENDER);
  assign response_encoder = response_take & (head_owner == OWNER_ENCODER);
  assign response_tag = head_tag;
  assign response_data = response_data_q;
  assign response_waited = response_waited_q;
  assign response_issue_cycle = head_issue;

  always @(posedge clk) begin
    head_owner <= owner[next_index];
    head_tag <= owner_tag[next_index];
    head_issue <= owner_issue[next_index];
  end

  always @(posedge clk) begin
    if (clear) begin
      owner_write <= 5'd0;
      owner_read <= 5'd0;
    end else begin
      if (issue)
        owner_write <= owner_write + 5'd1;
      if (response_take)
        owner_read <= owner_read + 5'd1;
    end
  end

  wire [15:0] owner_clock;

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_owner
      lzc_clock_gate u_gate (
        .clk         (clk),
        .enable      (issue & (owner_write[3:0] == entry)),
        .test_enable (scan_mode),
        .gated_clk   (owner_clock[entry])
      );

      reg [1:0] requester;
      reg [7:0] tag;
      reg [7:0] issued;

      always @(posedge owner_clock[entry]) begin
        requester <= issue_extender ? OWNER_EXTENDER : (issue_hasher ? OWNER_HASHER : OWNER_ENCODER);
        tag <= extender_tag;
        issued <= cycle_count + 8'd1;
      end

      assign owner[entry] = requester;
      assign owner_tag[entry] = tag;
      assign owner_issue[entry] = issued;
    end
  endgenerate

  // CYCLE COUNT FOR THE ROUND-TRIP CHECK
  always @(posedge clk) begin
    if (reset_q)
      cycle_count <= 8'd0;
    else
      cycle_count <= cycle_count + 8'd1;
  end

  // ASSERTIONS
  // The checks start after seven cycles of reset_q in a row, since a random
  // start state means nothing before the reset has reached it.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_q && reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else if (!reset_q && reset_cycles != 3'd7)
      reset_cycles <= 3'd0;
  end

  always @(posedge clk) begin
    if (reset_cycles == 3'd7 && response_current)
      response_without_request: assert (!owner_empty) else $error("crossbar response with no request in flight");
  end

endmodule
