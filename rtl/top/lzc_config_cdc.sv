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
    // A reset of one side alone can leave extra toggles in the loop of request,
    // synchronizers and acknowledge. Each side therefore holds its own node
    // through its reset and for 15 of its cycles after it, which lets every
    // toggle in flight reach the held node and leaves exactly one transfer
    // when the hold ends. The held copy is written only when a transfer
    // starts. It has no reset, so a copy that the core is taking never
    // changes, not even across an AHB reset.
    reg       request;
    reg [3:0] settle;                      // AHB cycles since the reset, up to 15
    reg [3:0] held_skip_shift;
    reg       held_clear;
    reg       clear_pending;
    wire      acknowledge_seen;
    wire      settled = &settle;
    wire      transfer_start = settled & (request == acknowledge_seen);

    always @(posedge ahb_clk) begin
        if (ahb_reset) begin
            request       <= 1'b0;
            settle        <= 4'd0;
            clear_pending <= 1'b0;
        end else begin
            if (!settled)
                settle <= settle + 4'd1;
            clear_pending <= clear_write | (clear_pending & ~transfer_start);
            if (transfer_start)
                request <= ~request;
        end
    end

    always @(posedge ahb_clk) begin
        if (!ahb_reset & transfer_start) begin
            held_skip_shift <= skip_shift;
            held_clear      <= clear_pending;
        end
    end

    // CORE SIDE
    reg       acknowledge;
    reg [3:0] core_settle;                 // core cycles since the reset, up to 15
    wire      request_seen;
    wire      core_settled = &core_settle;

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
            core_settle       <= 4'd0;
            config_skip_shift <= 4'd5;
            config_valid      <= 1'b0;
            config_clear      <= 1'b0;
        end else begin
            config_clear <= 1'b0;
            if (!core_settled)
                core_settle <= core_settle + 4'd1;
            if (core_settled & (request_seen != acknowledge)) begin
                acknowledge       <= request_seen;
                config_skip_shift <= held_skip_shift;
                config_valid      <= 1'b1;
                config_clear      <= held_clear;
            end
        end
    end

endmodule
