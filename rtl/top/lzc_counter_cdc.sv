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
    // side acknowledges it. As in the configuration crossing, each side holds
    // its own node through its reset and for 15 of its cycles after it, so
    // that a reset of one side alone leaves exactly one transfer in the loop.
    reg              request;
    reg  [3:0]       settle;               // core cycles since the reset, up to 15
    reg  [WIDTH-1:0] held;
    wire             acknowledge_seen;
    wire             settled = &settle;
    wire             transfer_start = settled & (request == acknowledge_seen);

    always @(posedge core_clk) begin
        if (core_reset) begin
            request <= 1'b0;
            settle  <= 4'd0;
        end else begin
            if (!settled)
                settle <= settle + 4'd1;
            if (transfer_start)
                request <= ~request;
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset & transfer_start)
            held <= counters;
    end

    // AHB SIDE
    reg       acknowledge;
    reg [3:0] ahb_settle;                  // AHB cycles since the reset, up to 15
    wire      request_seen;
    wire      ahb_settled = &ahb_settle;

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
            ahb_settle  <= 4'd0;
            snapshot    <= {WIDTH{1'b0}};
        end else begin
            if (!ahb_settled)
                ahb_settle <= ahb_settle + 4'd1;
            if (ahb_settled & (request_seen != acknowledge)) begin
                acknowledge <= request_seen;
                snapshot    <= held;
            end
        end
    end

    // STATUS
    lzc_sync u_status_sync (
        .clk (ahb_clk),
        .d   (core_ready),
        .q   (status_ready)
    );

endmodule
