// Input splitter: beat counting, window writes, framing checks, s_axis_tready and slot control.
module lzc_splitter #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               ports_open,

    // INPUT STREAM
    input  wire [127:0]       s_axis_tdata,
    input  wire               s_axis_tvalid,
    output wire               s_axis_tready,
    input  wire               s_axis_tlast,

    // READINESS AND HOLDS
    input  wire [LANES-1:0]   lane_ready,
    input  wire               config_valid,
    input  wire [3:0]         config_skip_shift,
    input  wire [1:0]         output_busy,      // per output half, from the stitcher
    input  wire [2*LANES-1:0] window_hold,      // bit h*LANES+k: half h of lane k holds unread stored data

    // WINDOW WRITE BUS
    output reg  [LANES-1:0]   wr_valid,
    output reg                wr_half,
    output reg  [7:0]         wr_line,
    output reg  [127:0]       wr_data,

    // SLOT CONTROL
    output reg                ctl_start,
    output reg                ctl_half,
    output reg                ctl_stop,
    output reg  [3:0]         ctl_skip_shift,
    output reg                decision,         // the lanes' done flags of the deadline have arrived
    output reg                slot_end,         // last cycle of the slot

    // EVENTS AND STATUS
    output reg                beat_taken,
    output reg                chunk_taken,
    output reg                framing_error,
    output wire               input_ready
);

    localparam SLOT      = 5500;
    localparam DEADLINE  = 5484;
    localparam DECISION  = DEADLINE + 2;
    localparam LAST_BEAT = LANES * 256 - 1;

    reg               ready;
    reg  [10:0]       beat_count;
    reg               discard;
    reg               load_half;
    reg               slot_active;
    reg  [12:0]       slot_cycle;
    reg               lanes_ready;
    reg  [1:0]        busy;
    reg  [2*LANES-1:0] hold;

    assign s_axis_tready = ready & ports_open;

    wire accept     = s_axis_tvalid & s_axis_tready;
    wire final_beat = (beat_count == LAST_BEAT[10:0]);
    wire good_end   = accept & ~discard & final_beat & s_axis_tlast;
    wire early_end  = accept & ~discard & ~final_beat & s_axis_tlast;
    wire missing_end = accept & ~discard & final_beat & ~s_axis_tlast;

    assign input_ready = lanes_ready & config_valid;

    // FAR SIGNALS
    // Lane status and the stitcher's holds come from across the die, so they
    // are registered here. A hold seen a cycle late only delays a beat.
    always @(posedge clk) begin
        if (reset) begin
            lanes_ready <= 1'b0;
            busy        <= 2'b11;
            hold        <= {2*LANES{1'b1}};
        end else begin
            lanes_ready <= &lane_ready;
            busy        <= output_busy;
            hold        <= window_hold;
        end
    end

    // BEAT COUNT AND FRAMING
    always @(posedge clk) begin
        if (reset) begin
            beat_count    <= 11'd0;
            discard       <= 1'b0;
            load_half     <= 1'b0;
            framing_error <= 1'b0;
            chunk_taken   <= 1'b0;
            beat_taken    <= 1'b0;
        end else begin
            framing_error <= early_end | missing_end;
            chunk_taken   <= good_end;
            beat_taken    <= accept;
            if (accept) begin
                if (discard) begin
                    if (s_axis_tlast)
                        discard <= 1'b0;
                end else if (final_beat | s_axis_tlast) begin
                    beat_count <= 11'd0;
                    if (missing_end)
                        discard <= 1'b1;
                end else begin
                    beat_count <= beat_count + 11'd1;
                end
            end
            if (good_end)
                load_half <= ~load_half;
        end
    end

    // WINDOW WRITES
    always @(posedge clk) begin
        if (reset)
            wr_valid <= {LANES{1'b0}};
        else
            wr_valid <= (accept & ~discard) ? ({{LANES-1{1'b0}}, 1'b1} << beat_count[10:8]) : {LANES{1'b0}};
    end

    always @(posedge clk) begin
        if (accept & ~discard) begin
            wr_half <= load_half;
            wr_line <= beat_count[7:0];
            wr_data <= s_axis_tdata;
        end
    end

    // SLOT
    wire        slot_active_next = good_end | (slot_active & (slot_cycle != SLOT - 1));
    wire [12:0] slot_cycle_next  = good_end ? 13'd0 : slot_cycle + 13'd1;

    always @(posedge clk) begin
        if (reset) begin
            slot_active <= 1'b0;
            slot_cycle  <= 13'd0;
            ctl_start   <= 1'b0;
            ctl_half    <= 1'b0;
            ctl_stop    <= 1'b0;
            decision    <= 1'b0;
            slot_end    <= 1'b0;
            ctl_skip_shift <= 4'd5;
        end else begin
            slot_active <= slot_active_next;
            if (slot_active_next)
                slot_cycle <= slot_cycle_next;
            ctl_start <= good_end;
            if (good_end)
                ctl_half <= load_half;
            ctl_stop  <= slot_active_next & (slot_cycle_next == DEADLINE);
            decision  <= slot_active_next & (slot_cycle_next == DECISION);
            slot_end  <= slot_active_next & (slot_cycle_next == SLOT - 1);
            ctl_skip_shift <= config_skip_shift;
        end
    end

    // READY
    // s_axis_tready is a register, so the rules are evaluated for the beat
    // that the count will point at in the next cycle.
    wire slot_free_next = ~slot_active | (slot_cycle >= SLOT - 2);

    wire [LANES-1:0] hold_zero = hold[LANES-1:0];
    wire [LANES-1:0] hold_one  = hold[2*LANES-1:LANES];

    function beat_allowed;
        input [10:0] index;
        input        half;
        input        slot_free;
        begin
            beat_allowed = ~(half ? hold_one[index[10:8]] : hold_zero[index[10:8]])
                         & ((index != LAST_BEAT[10:0]) | (slot_free & ~busy[half]));
        end
    endfunction

    wire stay_ok  = discard | beat_allowed(beat_count, load_half, slot_free_next);
    wire next_ok  = beat_allowed(beat_count + 11'd1, load_half, slot_free_next);
    wire first_ok = beat_allowed(11'd0, load_half, 1'b1);
    wire swap_ok  = beat_allowed(11'd0, ~load_half, 1'b1);

    reg ready_next;

    always @(*) begin
        if (!accept)
            ready_next = stay_ok;
        else if (discard)
            ready_next = s_axis_tlast ? first_ok : 1'b1;
        else if (good_end)
            ready_next = swap_ok;
        else if (missing_end)
            ready_next = 1'b1;
        else if (s_axis_tlast)
            ready_next = first_ok;
        else
            ready_next = next_ok;
    end

    always @(posedge clk) begin
        if (reset)
            ready <= 1'b0;
        else
            ready <= input_ready & ready_next;
    end

endmodule
