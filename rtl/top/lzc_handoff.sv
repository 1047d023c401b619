// Handoff chain: the ho_* of lane k registered into the hi_* of lane k+1.
module lzc_handoff #(
    parameter LANES = 8
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire [LANES-2:0]       ho_valid,     // lanes 0 to LANES-2
    input  wire [(LANES-1)*7-1:0] ho_over,
    output reg  [LANES-2:0]       hi_valid,     // lanes 1 to LANES-1
    output reg  [(LANES-1)*7-1:0] hi_over
);

    always @(posedge clk) begin
        if (reset) begin
            hi_valid <= {LANES-1{1'b0}};
            hi_over  <= {(LANES-1)*7{1'b0}};
        end else begin
            hi_valid <= ho_valid;
            hi_over  <= ho_over;
        end
    end

endmodule
