// Window read crossbar: column registers, request queues, bank arbiters and return multiplexers.
module lzc_crossbar #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 slot_half,       // half of the slot now running

    // REQUESTS FROM THE LANES
    input  wire [LANES-1:0]     xrq_valid,
    input  wire [LANES-1:0]     xrq_half,
    input  wire [LANES*15-1:0]  xrq_addr,

    // RESPONSES TO THE LANES
    output reg  [LANES-1:0]     xrs_credit,
    output reg  [LANES-1:0]     xrs_valid,
    output reg  [LANES-1:0]     xrs_waited,
    output reg  [LANES-1:0]     xrs_half,
    output reg  [LANES*128-1:0] xrs_data,

    // BANK READS
    output reg  [LANES-1:0]     bkq_valid,
    output reg  [LANES-1:0]     bkq_half,
    output reg  [LANES*8-1:0]   bkq_line,
    input  wire [LANES-1:0]     bkr_valid,
    input  wire [LANES-1:0]     bkr_half,
    input  wire [LANES*128-1:0] bkr_data
);

    localparam       DEPTH      = 8;
    localparam [3:0] LANE_COUNT = LANES[3:0];

    genvar k;
    genvar b;
    integer i;

    // CYCLE 1: COLUMN REGISTERS
    // A request holds the half and address bits 14:4 (bank and line).
    reg [LANES-1:0]    column_valid;
    reg [LANES*12-1:0] column_entry;

    always @(posedge clk) begin
        if (reset)
            column_valid <= {LANES{1'b0}};
        else
            column_valid <= xrq_valid;
    end

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_column
            always @(posedge clk)
                column_entry[k*12 +: 12] <= {xrq_half[k], xrq_addr[k*15+4 +: 11]};
        end
    endgenerate

    // SLOT HALF
    // A copy at the centre; it changes a cycle after the slot starts, before
    // any request of the new slot can reach the queues.
    reg current_half;

    always @(posedge clk) begin
        if (reset)
            current_half <= 1'b0;
        else
            current_half <= slot_half;
    end

    // CHECK START
    // The checks start after seven cycles of reset in a row, since a random
    // start state means nothing before the reset has reached it.
    reg [2:0] reset_cycles = 3'd0;

    always @(posedge clk) begin
        if (reset && reset_cycles != 3'd7)
            reset_cycles <= reset_cycles + 3'd1;
        else if (!reset && reset_cycles != 3'd7)
            reset_cycles <= 3'd0;
    end

    // QUEUES
    // An empty queue passes the column register straight to the arbiter, so
    // an uncontended request is granted in the cycle it reaches the centre.
    wire [LANES-1:0]    head_valid;
    wire [LANES*12-1:0] head_entry;
    wire [LANES-1:0]    head_queued;       // the head came from the queue, not the column
    wire [LANES-1:0]    head_drop;
    wire [LANES-1:0]    granted;
    wire [LANES-1:0]    leave;

    // The column register arrives from up to 350 um away, so the logic behind
    // it is kept short. Every column request is written into the queue, and
    // one granted at once from an empty queue leaves it in the same cycle, so
    // the write pointer never waits on the arbiters.
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_queue
            reg [11:0] slots [0:DEPTH-1];
            reg [2:0]  read_ptr;
            reg [2:0]  write_ptr;
            reg [3:0]  count;
            reg        empty;

            wire [3:0] count_next = count + {3'd0, column_valid[k]} - {3'd0, leave[k]};

            assign head_queued[k]         = ~empty;
            assign head_valid[k]          = ~empty | column_valid[k];
            assign head_entry[k*12 +: 12] = empty ? column_entry[k*12 +: 12] : slots[read_ptr];
            assign head_drop[k]           = head_valid[k] & (head_entry[k*12+11] != current_half);
            assign leave[k]               = granted[k] | head_drop[k];

            always @(posedge clk) begin
                if (column_valid[k])
                    slots[write_ptr] <= column_entry[k*12 +: 12];
            end

            always @(posedge clk) begin
                if (reset) begin
                    read_ptr  <= 3'd0;
                    write_ptr <= 3'd0;
                    count     <= 4'd0;
                    empty     <= 1'b1;
                end else begin
                    if (column_valid[k])
                        write_ptr <= write_ptr + 3'd1;
                    if (leave[k])
                        read_ptr <= read_ptr + 3'd1;
                    count <= count_next;
                    empty <= (count_next == 4'd0);
                end
            end

            // a lane never holds more than 8 requests without credit
            assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7) !(column_valid[k] && count == DEPTH && !leave[k]));
        end
    endgenerate

    // CYCLE 2: ARBITERS AND GRANT REGISTERS
    // Each bank grants one request a cycle, round-robin: the lanes after the
    // one it granted last come first.
    wire [LANES*LANES-1:0] grant;          // bit b*LANES+k: bank b grants lane k

    generate
        for (b = 0; b < LANES; b = b + 1) begin : g_bank
            reg  [LANES-1:0] request;
            reg  [LANES-1:0] after_last;
            integer          lane_index;

            always @(*) begin
                for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
                    request[lane_index] = head_valid[lane_index] & ~head_drop[lane_index]
                                        & (head_entry[lane_index*12+8 +: 3] == b);
            end

            wire [LANES-1:0] request_after = request & after_last;
            wire [LANES-1:0] candidates    = (|request_after) ? request_after : request;
            wire [LANES-1:0] pick          = candidates & (~candidates + {{LANES-1{1'b0}}, 1'b1});
            wire             found         = |request;

            assign grant[b*LANES +: LANES] = pick;

            always @(posedge clk) begin
                if (reset) begin
                    after_last   <= {LANES{1'b1}};
                    bkq_valid[b] <= 1'b0;
                end else begin
                    bkq_valid[b] <= found;
                    if (found)
                        after_last <= ~(pick | (pick - {{LANES-1{1'b0}}, 1'b1}));
                end
            end

            reg [8:0] picked_entry;
            integer   entry_index;

            always @(*) begin
                picked_entry = 9'd0;
                for (entry_index = 0; entry_index < LANES; entry_index = entry_index + 1)
                    if (pick[entry_index])
                        picked_entry = picked_entry | {head_entry[entry_index*12+11], head_entry[entry_index*12 +: 8]};
            end

            always @(posedge clk) begin
                if (found) begin
                    bkq_half[b]        <= picked_entry[8];
                    bkq_line[b*8 +: 8] <= picked_entry[7:0];
                end
            end
        end
    endgenerate

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_granted
            wire [LANES-1:0] by_bank;
            for (b = 0; b < LANES; b = b + 1) begin : g_by_bank
                assign by_bank[b] = grant[b*LANES + k];
            end
            assign granted[k] = |by_bank;
        end
    endgenerate

    // RETURN SELECT
    // The grant of cycle 2 is delayed to cycle 6, where it steers the bank's
    // column register into the requester's return register.
    reg [LANES-1:0]   select_valid  [2:6];
    reg [LANES-1:0]   select_waited [2:6];
    reg [LANES*3-1:0] select_bank   [2:6];
    reg [LANES-1:0]   credit;

    always @(posedge clk) begin
        if (reset) begin
            for (i = 2; i <= 6; i = i + 1)
                select_valid[i] <= {LANES{1'b0}};
            credit     <= {LANES{1'b0}};
            xrs_credit <= {LANES{1'b0}};
        end else begin
            select_valid[2] <= granted;
            for (i = 3; i <= 6; i = i + 1)
                select_valid[i] <= select_valid[i-1];
            credit     <= leave;
            xrs_credit <= credit;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < LANES; i = i + 1)
            select_bank[2][i*3 +: 3] <= head_entry[i*12+8 +: 3];
        select_waited[2] <= head_queued;
        for (i = 3; i <= 6; i = i + 1) begin
            select_bank[i]   <= select_bank[i-1];
            select_waited[i] <= select_waited[i-1];
        end
    end

    // CYCLE 6: BANK COLUMN REGISTERS
    reg [LANES-1:0]     bank_half;
    reg [LANES*128-1:0] bank_data;
    reg [LANES-1:0]     bank_valid;

    always @(posedge clk) begin
        if (reset)
            bank_valid <= {LANES{1'b0}};
        else
            bank_valid <= bkr_valid;
        bank_half <= bkr_half;
        bank_data <= bkr_data;
    end

    // CYCLE 7: RETURN MULTIPLEXERS AND REGISTERS
    reg [LANES-1:0]     return_valid;
    reg [LANES-1:0]     return_waited;
    reg [LANES-1:0]     return_half;
    reg [LANES*128-1:0] return_data;

    always @(posedge clk) begin
        if (reset)
            return_valid <= {LANES{1'b0}};
        else
            return_valid <= select_valid[6];
        return_waited <= select_waited[6];
        for (i = 0; i < LANES; i = i + 1) begin
            return_half[i]           <= bank_half[select_bank[6][i*3 +: 3]];
            return_data[i*128 +: 128] <= bank_data[select_bank[6][i*3 +: 3]*128 +: 128];
        end
    end

    // CYCLE 8: REQUESTER COLUMN REGISTERS
    always @(posedge clk) begin
        if (reset)
            xrs_valid <= {LANES{1'b0}};
        else
            xrs_valid <= return_valid;
        xrs_waited <= return_waited;
        xrs_half   <= return_half;
        xrs_data   <= return_data;
    end

    // CHECKS
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_check
            // the bank read three cycles after a grant must come back
            assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7)
                select_valid[6][k] |-> bank_valid[select_bank[6][k*3 +: 3]]);
            // no request addresses a bank beyond the last lane
            assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7)
                xrq_valid[k] |-> ({1'b0, xrq_addr[k*15+12 +: 3]} < LANE_COUNT));
        end
    endgenerate

endmodule
