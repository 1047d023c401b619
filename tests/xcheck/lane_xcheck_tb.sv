`timescale 1ns/1ps

module lane_xcheck_tb;

  localparam int DEADLINE = 5484;

  // CLOCK
  logic clk = 1'b0;
  always #0.4715 clk = ~clk;

  // DUT
  logic         ctl_reset = 1'b1;
  logic         ctl_start = 1'b0;
  logic         ctl_half = 1'b0;
  logic         ctl_stop = 1'b0;
  logic         sts_ready;
  logic         sts_done;
  logic [12:0]  sts_cycles;
  logic         wr_valid = 1'b0;
  logic [7:0]   wr_line = 8'd0;
  logic [127:0] wr_data = '0;
  logic         xrq_valid;
  logic         xrq_half;
  logic [14:0]  xrq_addr;
  logic         xrs_credit = 1'b0;
  logic         xrs_valid = 1'b0;
  logic         xrs_half = 1'b0;
  logic [127:0] xrs_data = '0;
  logic         bkq_valid = 1'b0;
  logic         bkq_half = 1'b0;
  logic [7:0]   bkq_line = 8'd0;
  logic         bkr_valid;
  logic         bkr_half;
  logic [127:0] bkr_data;
  logic         ho_valid;
  logic [6:0]   ho_over;
  logic         ob_rd_valid = 1'b0;
  logic [7:0]   ob_rd_line = 8'd0;
  logic [127:0] ob_rd_data;
  logic [6:0]   ob_skip;
  logic         ob_nomatch;
  logic [12:0]  ob_lead_len;
  logic [11:0]  ob_first_off;
  logic [12:0]  ob_first_len;
  logic [12:0]  ob_body_len;
  logic [12:0]  ob_trail_len;
  logic         ob_overflow;
  logic [3:0]   scan_out;

  lzc_lane dut (
    .clk            (clk),
    .ctl_reset      (ctl_reset),
    .ctl_lane_id    (3'd0),
    .ctl_last       (1'b0),
    .ctl_start      (ctl_start),
    .ctl_half       (ctl_half),
    .ctl_stop       (ctl_stop),
    .ctl_skip_shift (4'd5),
    .sts_ready      (sts_ready),
    .sts_done       (sts_done),
    .sts_cycles     (sts_cycles),
    .wr_valid       (wr_valid),
    .wr_half        (1'b0),
    .wr_line        (wr_line),
    .wr_data        (wr_data),
    .xrq_valid      (xrq_valid),
    .xrq_half       (xrq_half),
    .xrq_addr       (xrq_addr),
    .xrs_credit     (xrs_credit),
    .xrs_valid      (xrs_valid),
    .xrs_waited     (1'b0),
    .xrs_half       (xrs_half),
    .xrs_data       (xrs_data),
    .bkq_valid      (bkq_valid),
    .bkq_half       (bkq_half),
    .bkq_line       (bkq_line),
    .bkr_valid      (bkr_valid),
    .bkr_half       (bkr_half),
    .bkr_data       (bkr_data),
    .ho_valid       (ho_valid),
    .ho_over        (ho_over),
    .hi_valid       (1'b1),
    .hi_over        (7'd0),
    .ob_rd_valid    (ob_rd_valid),
    .ob_rd_window   (1'b0),
    .ob_rd_half     (1'b0),
    .ob_rd_line     (ob_rd_line),
    .ob_rd_data     (ob_rd_data),
    .ob_skip        (ob_skip),
    .ob_nomatch     (ob_nomatch),
    .ob_lead_len    (ob_lead_len),
    .ob_first_off   (ob_first_off),
    .ob_first_len   (ob_first_len),
    .ob_body_len    (ob_body_len),
    .ob_trail_len   (ob_trail_len),
    .ob_overflow    (ob_overflow),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // CHUNK
  // Lines 0 to 255 are the lane's segment, written into its window; the lines
  // after it stand for the next lane's bank.
  logic [127:0] chunk [0:2047];

  // CONTROL OUTPUTS
  int cycle = 0;
  int reset_edges = 0;
  int unknown = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ctl_reset && reset_edges < 4)
      reset_edges <= reset_edges + 1;
    if (reset_edges == 4 && $isunknown({sts_ready, sts_done, sts_cycles, xrq_valid, bkr_valid, ho_valid,
                                        ob_nomatch, ob_overflow})) begin
      unknown++;
      if (unknown <= 20)
        $display("XCHECK unknown at cycle %0d: sts_ready %b sts_done %b sts_cycles %b xrq_valid %b bkr_valid %b ho_valid %b ob_nomatch %b ob_overflow %b",
                 cycle, sts_ready, sts_done, sts_cycles, xrq_valid, bkr_valid, ho_valid, ob_nomatch, ob_overflow);
    end
  end

  // CROSSBAR
  // A request seen in cycle t gives its credit in t + 2, reads the lane's own
  // bank on bkq in t + 4 and gets bkr in t + 7, and its response arrives in
  // t + 8. Reads of the next bank are answered from the chunk.
  logic         request_valid [0:6];
  logic         request_own [0:6];
  logic         request_half [0:6];
  logic [10:0]  request_line [0:6];

  always @(posedge clk) begin
    request_valid[0] <= xrq_valid === 1'b1 && !ctl_reset;
    request_own[0] <= xrq_addr[14:12] == 3'd0;
    request_half[0] <= xrq_half;
    request_line[0] <= xrq_addr[14:4];
    for (int stage = 1; stage <= 6; stage++) begin
      request_valid[stage] <= request_valid[stage - 1];
      request_own[stage] <= request_own[stage - 1];
      request_half[stage] <= request_half[stage - 1];
      request_line[stage] <= request_line[stage - 1];
    end
    xrs_credit <= request_valid[0];
    bkq_valid <= request_valid[2] && request_own[2];
    bkq_half <= request_half[2];
    bkq_line <= request_line[2][7:0];
    xrs_valid <= request_valid[6];
    xrs_half <= request_half[6];
    xrs_data <= request_own[6] ? bkr_data : chunk[request_line[6]];
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish();
    if (unknown == 0) $display("XCHECK PASS lzc_lane: no unknown control output after reset in %0d cycles", cycle);
    else $display("XCHECK FAIL lzc_lane: %0d cycles with an unknown control output", unknown);
    $finish;
  endtask

  initial begin
    int waited;
    $readmemh("tests/cases/input/text0.hex", chunk);
    wait_cycles(12);
    ctl_reset <= 1'b0;
    waited = 0;
    while (sts_ready !== 1'b1 && waited < 20) begin
      wait_cycles(1);
      waited++;
    end

    // window half 0 from the segment
    for (int line = 0; line < 256; line++) begin
      wr_valid <= 1'b1;
      wr_line <= line[7:0];
      wr_data <= chunk[line];
      wait_cycles(1);
    end
    wr_valid <= 1'b0;
    wait_cycles(4);

    // one slot, stopped at the deadline unless done before
    ctl_start <= 1'b1;
    ctl_half <= 1'b0;
    wait_cycles(1);
    ctl_start <= 1'b0;
    waited = 0;
    while (sts_done !== 1'b1 && waited < DEADLINE) begin
      wait_cycles(1);
      waited++;
    end
    ctl_stop <= 1'b1;
    wait_cycles(1);
    ctl_stop <= 1'b0;
    $display("lane done after %0d cycles, lead %0d, body %0d, trail %0d", waited, ob_lead_len, ob_body_len, ob_trail_len);

    // stitcher reads of the output half
    for (int line = 0; line < 16; line++) begin
      ob_rd_valid <= 1'b1;
      ob_rd_line <= line[7:0];
      wait_cycles(1);
    end
    ob_rd_valid <= 1'b0;

    // a reset in the middle of the next slot
    ctl_start <= 1'b1;
    wait_cycles(1);
    ctl_start <= 1'b0;
    wait_cycles(300);
    ctl_reset <= 1'b1;
    wait_cycles(10);
    ctl_reset <= 1'b0;
    wait_cycles(40);
    finish();
  end

endmodule
