// Byte packer: joins header and queue entries into 16-byte beats on m_axis.
module lzc_packer (
    input  wire         clk,
    input  wire         reset,
    input  wire         ports_open,
    input  wire         release_pulse,     // last cycle of a slot: its block may start

    // FIRST HEADER OF A BLOCK
    input  wire         header_valid,
    input  wire [127:0] header_data,
    input  wire [4:0]   header_count,
    input  wire         header_end,        // last entry of the header
    input  wire [1:0]   header_kind,
    output wire         header_pop,

    // QUEUE ENTRIES
    input  wire         entry_valid,
    input  wire [127:0] entry_data,
    input  wire [4:0]   entry_count,
    input  wire         entry_last,
    input  wire [1:0]   entry_kind,
    output wire         entry_pop,

    // OUTPUT STREAM
    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire         m_axis_tuser,

    // EVENTS
    output reg          beat_sent,
    output reg  [4:0]   beat_bytes,
    output reg          block_sent,
    output reg  [1:0]   block_kind
);

    integer i;

    // ACCUMULATOR
    reg [255:0] held;
    reg [5:0]   fill;
    reg         at_end;           // the block's last entry is in
    reg         in_header;        // the next entries come from the header
    reg         first_beat;       // the next beat opens a block
    reg [1:0]   kind;
    reg [2:0]   releases;         // slot ends whose block has not started
    reg [1:0]   out_count;

    wire release_ok = ~first_beat | (releases != 3'd0) | release_pulse;
    wire emit       = (out_count != 2'd2) & release_ok & ((fill >= 6'd16) | (at_end & (fill != 6'd0)));
    wire emit_last  = at_end & (fill <= 6'd16);
    wire [5:0] fill_after = emit ? (emit_last ? 6'd0 : fill - 6'd16) : fill;
    wire [255:0] held_after = emit ? {128'd0, held[255:128]} : held;
    wire end_after  = at_end & ~(emit & emit_last);

    wire         take_valid = in_header ? header_valid : entry_valid;
    wire         take       = take_valid & ~end_after & (fill_after <= 6'd15);
    wire [127:0] take_data  = in_header ? header_data : entry_data;
    wire [4:0]   take_count = in_header ? header_count : entry_count;
    wire [1:0]   take_kind  = in_header ? header_kind : entry_kind;

    assign header_pop = take & in_header;
    assign entry_pop  = take & ~in_header;

    reg [15:0] keep;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            keep[i] = (i < fill);
    end

    always @(posedge clk) begin
        if (reset) begin
            fill       <= 6'd0;
            at_end     <= 1'b0;
            in_header  <= 1'b1;
            first_beat <= 1'b1;
            releases   <= 3'd0;
        end else begin
            fill   <= fill_after + (take ? {1'b0, take_count} : 6'd0);
            at_end <= end_after | (entry_pop & entry_last);
            if (header_pop & header_end)
                in_header <= 1'b0;
            if (entry_pop & entry_last)
                in_header <= 1'b1;
            if (emit)
                first_beat <= emit_last;
            releases <= releases + {2'd0, release_pulse} - {2'd0, emit & first_beat};
        end
    end

    // Bytes at and above the fill are kept at zero, so an entry is merged in
    // with an OR.
    always @(posedge clk) begin
        if (reset)
            held <= 256'd0;
        else
            held <= held_after | (take ? ({128'd0, take_data} << {fill_after[3:0], 3'd0}) : 256'd0);
        if (take)
            kind <= take_kind;
    end

    // OUTPUT BUFFER
    // Two beats written in turn and read in turn, so that m_axis_tready moves
    // only the read pointer and reaches no data register.
    reg [127:0] beat_data  [0:1];
    reg [15:0]  beat_keep  [0:1];
    reg         beat_last  [0:1];
    reg [1:0]   beat_kind  [0:1];
    reg [4:0]   beat_count [0:1];
    reg         write_side;
    reg         read_side;

    wire       sent       = m_axis_tvalid & m_axis_tready;
    wire [4:0] emit_bytes = (fill >= 6'd16) ? 5'd16 : fill[4:0];
    wire [15:0] emit_keep = (fill >= 6'd16) ? 16'hFFFF : keep;

    always @(posedge clk) begin
        if (reset) begin
            out_count  <= 2'd0;
            write_side <= 1'b0;
            read_side  <= 1'b0;
        end else begin
            out_count <= out_count + {1'b0, emit} - {1'b0, sent};
            if (emit)
                write_side <= ~write_side;
            if (sent)
                read_side <= ~read_side;
        end
    end

    // The control fields have a reset, so that no m_axis output but the data
    // is unknown after reset.
    always @(posedge clk) begin
        if (reset) begin
            for (i = 0; i < 2; i = i + 1) begin
                beat_keep[i] <= 16'd0;
                beat_last[i] <= 1'b0;
                beat_kind[i] <= 2'd0;
            end
        end else if (emit) begin
            beat_keep[write_side] <= emit_keep;
            beat_last[write_side] <= emit_last;
            beat_kind[write_side] <= kind;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            beat_data[write_side]  <= held[127:0];
            beat_count[write_side] <= emit_bytes;
        end
    end

    assign m_axis_tvalid = (out_count != 2'd0) & ports_open;
    assign m_axis_tdata  = beat_data[read_side];
    assign m_axis_tkeep  = beat_keep[read_side];
    assign m_axis_tlast  = beat_last[read_side];
    assign m_axis_tuser  = (beat_kind[read_side] != 2'd0);

    // EVENTS
    always @(posedge clk) begin
        if (reset) begin
            beat_sent  <= 1'b0;
            block_sent <= 1'b0;
        end else begin
            beat_sent  <= sent;
            block_sent <= sent & beat_last[read_side];
        end
        beat_bytes <= beat_count[read_side];
        block_kind <= beat_kind[read_side];
    end

    // CHECKS
    // The checks start after seven cycles of reset in a row, since a random
    // start state means nothing before the reset has reached it.
    reg [2:0] reset_cycles = 3'd0;

    always @(posedge clk) begin
        if (reset && reset_cycles != 3'd7)
            reset_cycles <= reset_cycles + 3'd1;
        else if (!reset && reset_cycles != 3'd7)
            reset_cycles <= 3'd0;
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7 || !ports_open)
        m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep)
                                            && $stable(m_axis_tlast) && $stable(m_axis_tuser));
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7) releases != 3'd7);

endmodule
