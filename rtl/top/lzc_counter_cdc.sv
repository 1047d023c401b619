// Counter snapshot from the core to the AHB domain, by a continuous request-acknowledge handshake.
module lzc_counter_cdc #(
    parameter WIDTH = 288
) (
    // CORE DOMAIN
    input  wire             core_clk,
    input  wire             core_reset,
    input  wire [WIDTH-1:0] counters,
    input  wire             core_ready,

    // AHB DOMAIN
    input  wire             ahb_clk,
    input  wire             ahb_reset,
    output reg  [WIDTH-1:0] snapshot,
    output wire             status_ready
);

    // CORE SIDE
    // The whole snapshot is taken in one core cycle and held until the AHB
    // side acknowledges it.
    reg              request;
    reg  [WIDTH-1:0] held;
    wire             acknowledge_seen;
    wire             transfer_busy = request ^ acknowledge_seen;

    always @(posedge core_clk) begin
        if (core_reset)
            request <= 1'b0;
        else if (!transfer_busy)
            request <= ~request;
    end

    always @(posedge core_clk) begin
        if (!core_reset & !transfer_busy)
            held <= counters;
    end

    // AHB SIDE
    reg  acknowledge;
    wire request_seen;

    lzc_sync u_request_sync (
        .clk (ahb_clk),
        .d   (request),
        .q   (request_seen)
    );

    lzc_sync u_acknowledge_sync (
        .clk (core_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    always @(posedge ahb_clk) begin
        if (ahb_reset) begin
            acknowledge <= 1'b0;
            snapshot    <= {WIDTH{1'b0}};
        end else if (request_seen != acknowledge) begin
            acknowledge <= request_seen;
            snapshot    <= held;
        end
    end

    // STATUS
    lzc_sync u_status_sync (
        .clk (ahb_clk),
        .d   (core_ready),
        .q   (status_ready)
    );

endmodule
