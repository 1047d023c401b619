// Crossbar read port of the lane: request arbiter, credits and routing of responses to their owners.
module lzc_port_arbiter (
  input  wire         clk,
  input  wire         reset_q,
  input  wire         clear,
  input  wire         run,
  input  wire         slot_half,
  input  wire         hasher_request,
  input  wire [14:0]  hasher_address,
  output wire         hasher_grant,
  input  wire         extender_request,
  input  wire [14:0]  extender_address,
  input  wire [2:0]   extender_tag,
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
  output wire [2:0]   response_tag,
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
  reg [1:0]  owner [0:15];
  reg [2:0]  owner_tag [0:15];
  reg [7:0]  owner_issue [0:15];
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
  // Fixed priority: extender, hasher, encoder.
  wire issue;
  wire issue_extender;
  wire issue_hasher;
  wire issue_encoder;

  assign issue = run & credit_available & ~owner_full & (extender_request | hasher_request | encoder_request);
  assign issue_extender = issue & extender_request;
  assign issue_hasher = issue & ~extender_request & hasher_request;
  assign issue_encoder = issue & ~extender_request & ~hasher_request;

  assign extender_grant = issue_extender;
  assign hasher_grant = issue_hasher;
  assign encoder_grant = issue_encoder;

  always @(posedge clk) begin
    if (reset_q)
      xrq_valid <= 1'b0;
    else
      xrq_valid <= issue;
    xrq_half <= slot_half;
    if (issue_extender)
      xrq_addr <= extender_address;
    else if (issue_hasher)
      xrq_addr <= hasher_address;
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
  reg  [2:0] head_tag;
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

  always @(posedge clk) begin
    if (issue) begin
      owner[owner_write[3:0]] <= issue_extender ? OWNER_EXTENDER : (issue_hasher ? OWNER_HASHER : OWNER_ENCODER);
      owner_tag[owner_write[3:0]] <= extender_tag;
      owner_issue[owner_write[3:0]] <= cycle_count + 8'd1;
    end
  end

  // CYCLE COUNT FOR THE ROUND-TRIP CHECK
  always @(posedge clk) begin
    if (reset_q)
      cycle_count <= 8'd0;
    else
      cycle_count <= cycle_count + 8'd1;
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (response_current)
      response_without_request: assert (!owner_empty) else $error("crossbar response with no request in flight");
  end

endmodule
