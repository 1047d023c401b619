// Core reset tree: rst_n synchronized, then registered out to the lanes and the top's units.
module lzc_reset #(
    parameter LANES = 8,
    parameter UNITS = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    output reg [LANES-1:0]  lane_reset,
    output reg [UNITS-1:0]  unit_reset,
    output wire             ports_open      // low from the moment rst_n falls
);

    wire rst_sync_n;
    reg  reset_stage;

    lzc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    // The stream ports close as soon as rst_n falls, through the synchronizer's
    // asynchronous clear, so that no beat is taken in the cycles before the
    // registered reset reaches the logic behind them.
    assign ports_open = rst_sync_n;

    // Every lane and every unit of the top sees the same two register stages
    // after the synchronizer, so they all leave reset on the same edge.
    always @(posedge clk) begin
        reset_stage <= ~rst_sync_n;
        lane_reset  <= {LANES{reset_stage}};
        unit_reset  <= {UNITS{reset_stage}};
    end

endmodule
