// Stitcher read path: ob_rd returns from the lanes, entry alignment and the entry queue.
module lzc_stitch_read #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 reset,

    // OPERATIONS FROM THE SEQUENCER
    input  wire                 issue,
    output wire                 issue_ready,
    input  wire                 op_valid,
    input  wire [LANES-1:0]     op_read,
    input  wire                 op_field_entry,
    input  wire                 op_last,
    input  wire [1:0]           op_kind,
    input  wire [4:0]           op_count,
    input  wire [3:0]           op_start,
    input  wire [32:0]          op_field,
    input  wire [3:0]           op_index,

    // READ DATA FROM THE LANES
    input  wire [LANES*128-1:0] ob_rd_data,

    // QUEUE HEAD
    output wire                 entry_valid,
    output wire [127:0]         entry_data,
    output wire [4:0]           entry_count,
    output wire                 entry_last,
    output wire [1:0]           entry_kind,
    input  wire                 entry_pop
);

    localparam DEPTH = 8;
    localparam META  = 1 + 1 + 1 + 2 + 5 + 4 + 33 + 4;

    integer i;

    // Lanes 0, 1 and the last two sit at the west end of the die.
    function in_west;
        input integer lane;
        begin
            in_west = (lane < 2) || (lane >= LANES - 2);
        end
    endfunction

    // OPERATION DELAY
    // The read data is at the lane ports 3 cycles after the request, in a
    // group register at 4 and in the return register at 5, where the entry is
    // formed and queued.
    reg [META-1:0]  meta   [1:5];
    reg [LANES-1:0] select [1:3];

    always @(posedge clk) begin
        if (reset) begin
            for (i = 1; i <= 5; i = i + 1)
                meta[i] <= {META{1'b0}};
            for (i = 1; i <= 3; i = i + 1)
                select[i] <= {LANES{1'b0}};
        end else begin
            meta[1] <= {op_valid, op_field_entry, op_last, op_kind, op_count, op_start, op_field, op_index};
            for (i = 2; i <= 5; i = i + 1)
                meta[i] <= meta[i-1];
            select[1] <= op_read;
            for (i = 2; i <= 3; i = i + 1)
                select[i] <= select[i-1];
        end
    end

    // RETURN
    // The lanes at the west end share one bus across the spine centre.
    reg [127:0] west_select;
    reg [127:0] east_select;
    reg [127:0] group_west;
    reg [127:0] group_east;
    reg [127:0] return_data;

    always @(*) begin
        west_select = 128'd0;
        east_select = 128'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (select[3][i]) begin
                if (in_west(i))
                    west_select = west_select | ob_rd_data[i*128 +: 128];
                else
                    east_select = east_select | ob_rd_data[i*128 +: 128];
            end
        end
    end

    always @(posedge clk) begin
        group_west  <= west_select;
        group_east  <= east_select;
        return_data <= group_west | group_east;
    end

    // ENTRY
    wire        form_valid = meta[5][META-1];
    wire        form_field = meta[5][META-2];
    wire        form_last  = meta[5][META-3];
    wire [1:0]  form_kind  = meta[5][META-4 -: 2];
    wire [4:0]  form_count = meta[5][META-6 -: 5];
    wire [3:0]  form_start = meta[5][META-11 -: 4];
    wire [32:0] form_fld   = meta[5][36:4];
    wire [3:0]  form_index = meta[5][3:0];
    wire [127:0] field_data;
    wire [127:0] rotated = return_data >> {form_start, 3'd0};
    reg  [127:0] form_data;

    lzc_field_bytes u_field_bytes (
        .field (form_fld),
        .index (form_index),
        .data  (field_data)
    );

    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            form_data[i*8 +: 8] = (i < form_count) ? (form_field ? field_data[i*8 +: 8] : rotated[i*8 +: 8]) : 8'd0;
    end

    // QUEUE
    reg [127:0] slot_data  [0:DEPTH-1];
    reg [7:0]   slot_info  [0:DEPTH-1];
    reg [2:0]   write_ptr;
    reg [2:0]   read_ptr;
    reg [3:0]   count;
    reg [3:0]   credit;

    wire pop = entry_pop & (count != 4'd0);

    always @(posedge clk) begin
        if (form_valid) begin
            slot_data[write_ptr] <= form_data;
            slot_info[write_ptr] <= {form_last, form_kind, form_count};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            count     <= 4'd0;
            credit    <= DEPTH;
        end else begin
            if (form_valid)
                write_ptr <= write_ptr + 3'd1;
            if (pop)
                read_ptr <= read_ptr + 3'd1;
            count  <= count + {3'd0, form_valid} - {3'd0, pop};
            credit <= credit - {3'd0, issue} + {3'd0, pop};
        end
    end

    assign issue_ready = (credit != 4'd0);
    assign entry_valid = (count != 4'd0);
    assign entry_data  = slot_data[read_ptr];
    assign entry_last  = slot_info[read_ptr][7];
    assign entry_kind  = slot_info[read_ptr][6:5];
    assign entry_count = slot_info[read_ptr][4:0];

    // The checks start after seven cycles of reset in a row, since a random
    // start state means nothing before the reset has reached it.
    reg [2:0] reset_cycles = 3'd0;

    always @(posedge clk) begin
        if (reset && reset_cycles != 3'd7)
            reset_cycles <= reset_cycles + 3'd1;
        else if (!reset && reset_cycles != 3'd7)
            reset_cycles <= 3'd0;
    end

    // every queued entry was given a credit
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7) !(form_valid && count == DEPTH && !pop));

endmodule
