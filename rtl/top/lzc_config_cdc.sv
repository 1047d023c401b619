// Configuration copy from the AHB domain to the core, by a continuous request-acknowledge handshake.
module lzc_config_cdc (
    // AHB DOMAIN
    input  wire       ahb_clk,
    input  wire       ahb_reset,
    input  wire [3:0] skip_shift,
    input  wire       clear_write,         // a write of 1 to CLEAR, at the end of its data phase

    // CORE DOMAIN
    input  wire       core_clk,
    input  wire       core_reset,
    output reg  [3:0] config_skip_shift,
    output reg        config_valid,        // a copy has arrived since the core reset
    output reg        config_clear         // one-cycle pulse
);

    // AHB SIDE
    // A transfer starts whenever the previous one has been acknowledged. The
    // held copy is written only then, so the core never samples it while it
    // changes. It has no reset, and the reset forces no copy, so an AHB reset
    // never alters a copy that the core may be taking.
    reg       request;
    reg [3:0] held_skip_shift;
    reg       held_clear;
    reg       clear_pending;
    wire      acknowledge_seen;
    wire      transfer_busy = request ^ acknowledge_seen;

    always @(posedge ahb_clk) begin
        if (ahb_reset) begin
            request       <= 1'b0;
            held_clear    <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            clear_pending <= clear_write | (clear_pending & transfer_busy);
            if (!transfer_busy) begin
                request    <= ~request;
                held_clear <= clear_pending;
            end
        end
    end

    always @(posedge ahb_clk) begin
        if (!ahb_reset & !transfer_busy)
            held_skip_shift <= skip_shift;
    end

    // CORE SIDE
    reg  acknowledge;
    wire request_seen;

    lzc_sync u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_seen)
    );

    lzc_sync u_acknowledge_sync (
        .clk (ahb_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            acknowledge       <= 1'b0;
            config_skip_shift <= 4'd5;
            config_valid      <= 1'b0;
            config_clear      <= 1'b0;
        end else begin
            config_clear <= 1'b0;
            if (request_seen != acknowledge) begin
                acknowledge       <= request_seen;
                config_skip_shift <= held_skip_shift;
                config_valid      <= 1'b1;
                config_clear      <= held_clear;
            end
        end
    end

endmodule
