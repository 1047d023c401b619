package lzc_window_round_trip;

  localparam int LANE_STAGES = 2;   // response port to the unit's line register

  int uncontended_max = 0;
  int contended_max = 0;
  longint uncontended_reads = 0;
  longint contended_reads = 0;

endpackage

module lzc_window_round_trip_monitor (
  input wire clk,
  input wire ctl_reset,
  input wire xrq_valid,
  input wire xrq_half,
  input wire xrs_valid,
  input wire xrs_waited,
  input wire xrs_half
);

  import lzc_window_round_trip::*;

  typedef struct {
    longint cycle;
    logic half;
  } request_t;

  request_t in_flight [$];
  longint cycle = 0;
  bit armed = 1'b0;
  logic reset_q = 1'b0;

  // Ports are sampled in the middle of the cycle, so that RTL and netlists
  // read alike.
  always @(negedge clk) begin
    request_t request;
    int round_trip;
    cycle++;
    reset_q <= ctl_reset;

    // RESET
    // Reads in flight are lost in a core reset, and the crossbar, which is
    // reset with the lane's port, drops a request issued in the cycle after.
    if (ctl_reset !== 1'b0 || reset_q !== 1'b0) begin
      if (ctl_reset === 1'b1) armed = 1'b1;
      in_flight.delete();
    end else if (armed) begin

      // RESPONSE
      // Responses return in request order. A request of a past half is
      // dropped at the spine and gets none.
      if (xrs_valid === 1'b1) begin
        while (in_flight.size() > 0 && in_flight[0].half !== xrs_half) void'(in_flight.pop_front());
        if (in_flight.size() == 0) begin
          $error("%m: window response of half %b with no read of that half in flight", xrs_half);
        end else begin
          request = in_flight.pop_front();

          // The response port is cycle 8 of the read. The lane's response
          // register and the unit's line register bring it to the comparator.
          round_trip = int'(cycle - request.cycle) + LANE_STAGES;

          // xrs_waited: the read waited in its queue at the spine centre
          if (xrs_waited === 1'b1) begin
            contended_reads++;
            if (round_trip > contended_max) contended_max = round_trip;
          end else begin
            uncontended_reads++;
            if (round_trip > uncontended_max) uncontended_max = round_trip;
          end
        end
      end

      // REQUEST
      if (xrq_valid === 1'b1) in_flight.push_back('{cycle: cycle, half: xrq_half});
    end
  end

endmodule

module lzc_window_round_trip_report;

  import lzc_window_round_trip::*;

  // A maximum reads 0 when no read of its kind was seen
  final begin
    $display("FIGURE window_round_trip_max %0d", uncontended_max);
    $display("FIGURE window_round_trip_contended_max %0d", contended_max);
    $display("FIGURE window_reads_uncontended %0d", uncontended_reads);
    $display("FIGURE window_reads_contended %0d", contended_reads);
  end

endmodule

// MONITOR ON EVERY LANE
// The lane's ports stand in the RTL and in both netlists, so the bench
// measures every level the same way.
bind lzc_lane lzc_window_round_trip_monitor u_window_round_trip_monitor (
  .clk        (clk),
  .ctl_reset  (ctl_reset),
  .xrq_valid  (xrq_valid),
  .xrq_half   (xrq_half),
  .xrs_valid  (xrs_valid),
  .xrs_waited (xrs_waited),
  .xrs_half   (xrs_half)
);

bind lzc_tb lzc_window_round_trip_report u_window_round_trip_report ();
