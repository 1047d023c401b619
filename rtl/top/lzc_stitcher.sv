// Stitcher: builds each chunk's LZ4 block from the lanes' descriptors and output halves.
module lzc_stitcher #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 ports_open,

    // SLOT
    input  wire                 decision,
    input  wire                 chunk_half,
    input  wire                 slot_end,

    // LANE DESCRIPTORS
    input  wire [LANES-1:0]     lane_done,
    input  wire [LANES-1:0]     lane_nomatch,
    input  wire [LANES-1:0]     lane_overflow,
    input  wire [LANES*84-1:0]  lane_descriptor,

    // LANE READS
    output wire [LANES-1:0]     ob_rd_valid,
    output wire                 ob_rd_window,
    output wire                 ob_rd_half,
    output wire [7:0]           ob_rd_line,
    input  wire [LANES*128-1:0] ob_rd_data,

    // OUTPUT STREAM
    output wire [127:0]         m_axis_tdata,
    output wire [15:0]          m_axis_tkeep,
    output wire                 m_axis_tvalid,
    input  wire                 m_axis_tready,
    output wire                 m_axis_tlast,
    output wire                 m_axis_tuser,

    // SPLITTER
    output wire [1:0]           output_busy,
    output wire [2*LANES-1:0]   window_hold,

    // EVENTS
    output wire                 beat_sent,
    output wire [4:0]           beat_bytes,
    output wire                 block_sent,
    output wire [1:0]           block_kind,
    output wire                 cycles_valid,
    output wire                 cycles_last,
    output wire [12:0]          cycles_value
);

    // PLAN
    wire                block_ready;
    wire                block_start;
    wire                block_half;
    wire                block_stored;
    wire [1:0]          plan_kind;
    wire [LANES-1:0]    block_nomatch;
    wire                pending;
    wire                planning;
    wire [LANES*71-1:0] descriptor;
    wire [LANES-1:0]    fetched;
    wire [LANES*16-1:0] run_length;
    wire [LANES*4-1:0]  run_nibble;
    wire [LANES-1:0]    run_valid;
    wire                first_ready;
    wire [15:0]         first_length;
    wire [3:0]          first_nibble;

    lzc_stitch_plan #(.LANES(LANES)) u_plan (
        .clk             (clk),
        .reset           (reset),
        .decision        (decision),
        .chunk_half      (chunk_half),
        .lane_done       (lane_done),
        .lane_nomatch    (lane_nomatch),
        .lane_overflow   (lane_overflow),
        .lane_descriptor (lane_descriptor),
        .block_ready     (block_ready),
        .block_start     (block_start),
        .block_half      (block_half),
        .block_stored    (block_stored),
        .block_kind      (plan_kind),
        .block_nomatch   (block_nomatch),
        .pending         (pending),
        .planning        (planning),
        .descriptor      (descriptor),
        .fetched         (fetched),
        .run_length      (run_length),
        .run_nibble      (run_nibble),
        .run_valid       (run_valid),
        .first_ready     (first_ready),
        .first_length    (first_length),
        .first_nibble    (first_nibble),
        .cycles_valid    (cycles_valid),
        .cycles_last     (cycles_last),
        .cycles_value    (cycles_value)
    );

    // FIRST HEADER
    // The block's first token and its length bytes go straight to the packer,
    // ahead of the entries that the sequencer has queued meanwhile.
    wire        header_setup_done;
    wire [32:0] header_setup_field;
    wire [3:0]  header_setup_last_index;
    wire [4:0]  header_setup_last_count;
    wire [7:0]  first_token = {(first_length >= 16'd15) ? 4'd15 : first_length[3:0], first_nibble};

    lzc_field_setup u_header_setup (
        .clk        (clk),
        .reset      (reset),
        .start      (first_ready),
        .two_prefix (1'b0),
        .prefix0    (first_token),
        .prefix1    (8'd0),
        .value      (first_length),
        .done       (header_setup_done),
        .field      (header_setup_field),
        .last_index (header_setup_last_index),
        .last_count (header_setup_last_count)
    );

    reg         header_wait;
    reg         header_active;
    reg [32:0]  header_field;
    reg [3:0]   header_index;
    reg [3:0]   header_last_index;
    reg [4:0]   header_last_count;
    reg         buffer_valid;
    reg [127:0] buffer_data;
    reg [4:0]   buffer_count;
    reg         buffer_end;
    wire        header_pop;
    wire [127:0] header_bytes;
    wire        header_final = (header_index == header_last_index);
    wire [4:0]  header_count = header_final ? header_last_count : 5'd16;

    lzc_field_bytes u_header_bytes (
        .field (header_field),
        .index (header_index),
        .data  (header_bytes)
    );

    integer i;

    always @(posedge clk) begin
        if (reset) begin
            header_wait   <= 1'b0;
            header_active <= 1'b0;
            buffer_valid  <= 1'b0;
        end else begin
            if (first_ready)
                header_wait <= 1'b1;
            if (header_setup_done) begin
                header_wait       <= 1'b0;
                header_active     <= 1'b1;
                header_field      <= header_setup_field;
                header_index      <= 4'd0;
                header_last_index <= header_setup_last_index;
                header_last_count <= header_setup_last_count;
            end
            if (header_pop)
                buffer_valid <= 1'b0;
            if (header_active & ~buffer_valid) begin
                buffer_valid <= 1'b1;
                header_index <= header_index + 4'd1;
                if (header_final)
                    header_active <= 1'b0;
            end
        end
        if (header_active & ~buffer_valid) begin
            for (i = 0; i < 16; i = i + 1)
                buffer_data[i*8 +: 8] <= (i < header_count) ? header_bytes[i*8 +: 8] : 8'd0;
            buffer_count <= header_count;
            buffer_end   <= header_final;
        end
    end

    // SEQUENCER
    wire        issue;
    wire        issue_ready;
    wire        op_valid;
    wire        op_field_entry;
    wire        op_last;
    wire [1:0]  op_kind;
    wire [4:0]  op_count;
    wire [3:0]  op_start;
    wire [32:0] op_field;
    wire [3:0]  op_index;
    wire        sequencer_idle;

    assign block_ready = sequencer_idle & ~header_wait & ~header_active & ~buffer_valid;

    lzc_stitch_sequencer #(.LANES(LANES)) u_sequencer (
        .clk            (clk),
        .reset          (reset),
        .block_start    (block_start),
        .block_half     (block_half),
        .block_stored   (block_stored),
        .block_kind     (plan_kind),
        .block_nomatch  (block_nomatch),
        .descriptor     (descriptor),
        .fetched        (fetched),
        .run_length     (run_length),
        .run_nibble     (run_nibble),
        .run_valid      (run_valid),
        .pending        (pending),
        .planning       (planning),
        .issue_ready    (issue_ready),
        .issue          (issue),
        .op_valid       (op_valid),
        .op_read        (ob_rd_valid),
        .op_window      (ob_rd_window),
        .op_half        (ob_rd_half),
        .op_line        (ob_rd_line),
        .op_field_entry (op_field_entry),
        .op_last        (op_last),
        .op_kind        (op_kind),
        .op_count       (op_count),
        .op_start       (op_start),
        .op_field       (op_field),
        .op_index       (op_index),
        .idle           (sequencer_idle),
        .output_busy    (output_busy),
        .window_hold    (window_hold)
    );

    // READ PATH
    wire         entry_valid;
    wire [127:0] entry_data;
    wire [4:0]   entry_count;
    wire         entry_last;
    wire [1:0]   entry_kind;
    wire         entry_pop;

    lzc_stitch_read #(.LANES(LANES)) u_read (
        .clk            (clk),
        .reset          (reset),
        .issue          (issue),
        .issue_ready    (issue_ready),
        .op_valid       (op_valid),
        .op_read        (ob_rd_valid),
        .op_field_entry (op_field_entry),
        .op_last        (op_last),
        .op_kind        (op_kind),
        .op_count       (op_count),
        .op_start       (op_start),
        .op_field       (op_field),
        .op_index       (op_index),
        .ob_rd_data     (ob_rd_data),
        .entry_valid    (entry_valid),
        .entry_data     (entry_data),
        .entry_count    (entry_count),
        .entry_last     (entry_last),
        .entry_kind     (entry_kind),
        .entry_pop      (entry_pop)
    );

    // PACKER
    lzc_packer u_packer (
        .clk           (clk),
        .reset         (reset),
        .ports_open    (ports_open),
        .release_pulse (slot_end),
        .header_valid  (buffer_valid),
        .header_data   (buffer_data),
        .header_count  (buffer_count),
        .header_end    (buffer_end),
        .header_kind   (plan_kind),
        .header_pop    (header_pop),
        .entry_valid   (entry_valid),
        .entry_data    (entry_data),
        .entry_count   (entry_count),
        .entry_last    (entry_last),
        .entry_kind    (entry_kind),
        .entry_pop     (entry_pop),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .beat_sent     (beat_sent),
        .beat_bytes    (beat_bytes),
        .block_sent    (block_sent),
        .block_kind    (block_kind)
    );

endmodule
