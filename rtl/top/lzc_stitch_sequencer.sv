// Stitcher sequencer: walks the lanes' pieces in block order and issues line reads and field entries.
module lzc_stitch_sequencer #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 reset,

    // BLOCK AND DESCRIPTORS
    input  wire                 block_start,
    input  wire                 block_half,
    input  wire                 block_stored,
    input  wire [1:0]           block_kind,
    input  wire [LANES-1:0]     block_nomatch,
    input  wire [LANES*71-1:0]  descriptor,      // {trail, body, first_len, first_off, lead, skip}
    input  wire [LANES-1:0]     fetched,
    input  wire [LANES*16-1:0]  run_length,
    input  wire [LANES*4-1:0]   run_nibble,
    input  wire [LANES-1:0]     run_valid,
    input  wire                 pending,         // a block waits for the sequencer
    input  wire                 planning,        // descriptors are being read from the lane ports

    // ISSUE
    input  wire                 issue_ready,
    output wire                 issue,
    output reg                  op_valid,
    output reg  [LANES-1:0]     op_read,         // ob_rd_valid of each lane
    output reg                  op_window,
    output reg                  op_half,
    output reg  [7:0]           op_line,
    output reg                  op_field_entry,
    output reg                  op_last,
    output reg  [1:0]           op_kind,
    output reg  [4:0]           op_count,
    output reg  [3:0]           op_start,
    output reg  [32:0]          op_field,
    output reg  [3:0]           op_index,

    // STATE FOR THE SPLITTER
    output wire                 idle,
    output reg  [1:0]           output_busy,
    output reg  [2*LANES-1:0]   window_hold
);

    localparam [2:0] LAST_LANE = LANES[2:0] - 3'd1;

    localparam IDLE  = 3'd0;
    localparam PIECE = 3'd1;
    localparam RANGE = 3'd2;
    localparam COPY  = 3'd3;
    localparam SETUP = 3'd4;
    localparam FIELD = 3'd5;

    reg [2:0]  state;
    reg [2:0]  lane;
    reg [2:0]  piece;
    reg        stored;
    reg        half;
    reg [1:0]  kind;
    reg [13:0] range_begin;
    reg [13:0] range_end;
    reg        source_window;
    reg [7:0]  line;
    reg [7:0]  last_line;
    reg [3:0]  start_first;
    reg [4:0]  end_last;
    reg        first_op;
    reg [3:0]  index;

    // CURRENT LANE
    wire [70:0] current    = descriptor[lane*71 +: 71];
    wire [6:0]  skip       = current[6:0];
    wire [12:0] lead       = current[19:7];
    wire [11:0] first_off  = current[31:20];
    wire [12:0] first_len  = current[44:32];
    wire [12:0] body       = current[57:45];
    wire [12:0] trail      = current[70:58];
    wire [15:0] run        = run_length[lane*16 +: 16];
    wire [3:0]  run_match  = run_nibble[lane*4 +: 4];
    wire        only_lead  = stored | block_nomatch[lane];
    wire        final_piece = only_lead ? (piece == 3'd0) : (piece == 3'd4);
    wire        final_lane = (lane == LAST_LANE);
    wire        known      = stored | fetched[lane];

    // FIELD SETUP
    wire        setup_start = (state == PIECE) & known & ((piece == 3'd1) | ((piece == 3'd3) & run_valid[lane]));
    wire        setup_two   = (piece == 3'd1);
    wire [7:0]  token       = {(run >= 16'd15) ? 4'd15 : run[3:0], run_match};
    wire        setup_done;
    wire [32:0] setup_field;
    wire [3:0]  setup_last_index;
    wire [4:0]  setup_last_count;

    lzc_field_setup u_field_setup (
        .clk        (clk),
        .reset      (reset),
        .start      (setup_start),
        .two_prefix (setup_two),
        .prefix0    (setup_two ? first_off[7:0] : token),
        .prefix1    ({4'd0, first_off[11:8]}),
        .value      (setup_two ? {3'd0, first_len} - 16'd4 : run),
        .done       (setup_done),
        .field      (setup_field),
        .last_index (setup_last_index),
        .last_count (setup_last_count)
    );

    reg [32:0] field;
    reg [3:0]  field_last_index;
    reg [4:0]  field_last_count;

    always @(posedge clk) begin
        if (setup_done) begin
            field            <= setup_field;
            field_last_index <= setup_last_index;
            field_last_count <= setup_last_count;
        end
    end

    // ISSUE
    wire        copy_end   = (line == last_line);
    wire [4:0]  copy_first = first_op ? {1'b0, start_first} : 5'd0;
    wire [4:0]  copy_limit = copy_end ? end_last : 5'd16;
    wire        field_end  = (index == field_last_index);

    assign issue = issue_ready & ((state == COPY) | (state == FIELD));

    // The leading literals need no adder, so piece 0 goes straight to COPY.
    wire [13:0] lead_begin    = stored ? 14'd0 : {7'd0, skip};
    wire [13:0] lead_stop     = only_lead ? 14'd4096 : {1'b0, lead};
    wire [11:0] lead_end_less = lead_stop[11:0] - 12'd1;      // last byte, modulo 4,096

    wire piece_over = ((state == COPY) & issue & copy_end)
                    | ((state == FIELD) & issue & field_end)
                    | ((state == RANGE) & (range_begin >= range_end))
                    | ((state == PIECE) & known & (piece == 3'd0) & (lead_begin >= lead_stop));

    always @(posedge clk) begin
        if (reset) begin
            op_valid <= 1'b0;
            op_read  <= {LANES{1'b0}};
        end else begin
            op_valid <= issue;
            op_read  <= (issue & (state == COPY)) ? ({{LANES-1{1'b0}}, 1'b1} << lane) : {LANES{1'b0}};
        end
        if (issue) begin
            op_window      <= source_window;
            op_half        <= half;
            op_line        <= line;
            op_field_entry <= (state == FIELD);
            op_last        <= (state == COPY) & copy_end & final_piece & final_lane;
            op_kind        <= kind;
            op_count       <= (state == COPY) ? copy_limit - copy_first
                                              : (field_end ? field_last_count : 5'd16);
            op_start       <= copy_first[3:0];
            op_field       <= field;
            op_index       <= index;
        end
    end

    // PIECES
    // Each lane gives its leading literals (piece 0), and with a match also
    // the match field (1), its body (2), the token of the next run (3) and its
    // trailing literals (4). A stored block is lane segments only.
    wire [13:0] lead_end = {1'b0, lead} + {1'b0, body};
    wire [11:0] range_end_less = range_end[11:0] - 12'd1;

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (block_start) begin
                        state  <= PIECE;
                        lane   <= 3'd0;
                        piece  <= 3'd0;
                        stored <= block_stored;
                        half   <= block_half;
                        kind   <= block_kind;
                    end
                end
                PIECE: begin
                    if (known) begin
                        case (piece)
                            3'd0: begin
                                line          <= lead_begin[11:4];
                                last_line     <= lead_end_less[11:4];
                                start_first   <= lead_begin[3:0];
                                end_last      <= {1'b0, lead_end_less[3:0]} + 5'd1;
                                first_op      <= 1'b1;
                                source_window <= stored;
                                if (lead_begin < lead_stop)
                                    state <= COPY;
                            end
                            3'd1: begin
                                state <= SETUP;
                            end
                            3'd2: begin
                                range_begin   <= {1'b0, lead};
                                range_end     <= lead_end;
                                source_window <= 1'b0;
                                state         <= RANGE;
                            end
                            3'd3: begin
                                if (run_valid[lane])
                                    state <= SETUP;
                            end
                            default: begin
                                range_begin   <= lead_end;
                                range_end     <= lead_end + {1'b0, trail};
                                source_window <= 1'b0;
                                state         <= RANGE;
                            end
                        endcase
                    end
                end
                RANGE: begin
                    line        <= range_begin[11:4];
                    last_line   <= range_end_less[11:4];
                    start_first <= range_begin[3:0];
                    end_last    <= {1'b0, range_end_less[3:0]} + 5'd1;
                    first_op    <= 1'b1;
                    if (range_begin < range_end)
                        state <= COPY;
                end
                COPY: begin
                    if (issue) begin
                        line     <= line + 8'd1;
                        first_op <= 1'b0;
                    end
                end
                SETUP: begin
                    index <= 4'd0;
                    if (setup_done)
                        state <= FIELD;
                end
                FIELD: begin
                    if (issue)
                        index <= index + 4'd1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            if (piece_over) begin
                if (!final_piece) begin
                    piece <= piece + 3'd1;
                    state <= PIECE;
                end else if (!final_lane) begin
                    lane  <= lane + 3'd1;
                    piece <= 3'd0;
                    state <= PIECE;
                end else begin
                    state <= IDLE;
                end
            end
        end
    end


    assign idle = (state == IDLE);

    // HALVES HELD FOR THE SPLITTER
    // An output half is busy while its block is read, and both are busy while
    // a block waits or its descriptors are read from the lanes, since the
    // next slot start would replace them. A stored lane segment is released
    // once its last line has been read.
    integer i;

    always @(posedge clk) begin
        if (reset) begin
            output_busy <= 2'b00;
            window_hold <= {2*LANES{1'b0}};
        end else begin
            output_busy[0] <= pending | planning | (~idle & ~stored & ~half);
            output_busy[1] <= pending | planning | (~idle & ~stored & half);
            for (i = 0; i < LANES; i = i + 1) begin
                if (block_start & block_stored)
                    window_hold[block_half * LANES + i] <= 1'b1;
                if (stored & piece_over & (lane == i[2:0]))
                    window_hold[half * LANES + i] <= 1'b0;
            end
        end
    end

    // The checks start after seven cycles of reset in a row, since a random
    // start state means nothing before the reset has reached it.
    reg [2:0] reset_cycles = 3'd0;

    always @(posedge clk) begin
        if (reset && reset_cycles != 3'd7)
            reset_cycles <= reset_cycles + 3'd1;
        else if (!reset && reset_cycles != 3'd7)
            reset_cycles <= 3'd0;
    end

    // a block never ends on an empty piece
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7)
        (state == RANGE) && final_piece && final_lane |-> range_begin < range_end);

endmodule
