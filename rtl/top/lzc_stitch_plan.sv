// Stitcher planning: done flags at the decision, block start, descriptor fetch and literal run lengths.
module lzc_stitch_plan #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 reset,

    // SLOT
    input  wire                 decision,        // slot cycle 5,486, two cycles after ctl_stop
    input  wire                 chunk_half,      // ctl_half of the slot

    // LANES
    input  wire [LANES-1:0]     lane_done,
    input  wire [LANES-1:0]     lane_nomatch,
    input  wire [LANES-1:0]     lane_overflow,
    input  wire [LANES*84-1:0]  lane_descriptor, // {cycles, trail, body, first_len, first_off, lead, skip}

    // BLOCK
    input  wire                 block_ready,     // the sequencer and header are free
    output reg                  block_start,
    output reg                  block_half,
    output reg                  block_stored,
    output reg  [1:0]           block_kind,      // 0 compressed, 1 lane late, 2 lane overflow
    output reg  [LANES-1:0]     block_nomatch,
    output wire                 pending,         // a block waits to be planned
    output wire                 planning,        // descriptors are being read from the lane ports

    // DESCRIPTORS
    output reg  [LANES*71-1:0]  descriptor,
    output reg  [LANES-1:0]     fetched,
    output reg  [LANES*16-1:0]  run_length,      // literal run after the lane's first match sequence
    output reg  [LANES*4-1:0]   run_nibble,      // match nibble of the token of that run
    output reg  [LANES-1:0]     run_valid,
    output reg                  first_ready,     // one-cycle pulse
    output reg  [15:0]          first_length,
    output reg  [3:0]           first_nibble,

    // LANE CYCLES
    output reg                  cycles_valid,
    output reg                  cycles_last,
    output reg  [12:0]          cycles_value
);

    localparam [15:0] CHUNK     = {LANES[3:0], 12'd0};
    localparam [2:0]  LAST_LANE = LANES[2:0] - 3'd1;

    integer i;
    integer lane_i;   // lane loop of the descriptor writes
    integer run_i;    // lane loop of the run writes

    // Lanes 0, 1 and the last two sit at the west end of the die.
    function in_west;
        input [2:0] lane;
        begin
            in_west = (lane < 3'd2) || (lane >= LAST_LANE - 3'd1);
        end
    endfunction

    function [3:0] nibble;
        input [12:0] length;
        begin
            nibble = (length >= 13'd19) ? 4'd15 : length[3:0] - 4'd4;
        end
    endfunction

    // DECISION FLAGS
    // Done, no-match and overflow flags are taken two cycles after ctl_stop,
    // when the done flag of a lane whose count stopped at 5,483 has reached
    // the top. A lane that counts to the deadline is still low then.
    reg                 decision_seen;
    reg                 decision_half;
    reg [LANES-1:0]     done_seen;
    reg [LANES-1:0]     nomatch_seen;
    reg [LANES-1:0]     overflow_seen;
    reg                 pend_valid;
    reg                 fetch_active;
    reg                 pend_half;
    reg [LANES-1:0]     pend_done;
    reg [LANES-1:0]     pend_nomatch;
    reg [LANES-1:0]     pend_overflow;

    always @(posedge clk) begin
        if (reset)
            decision_seen <= 1'b0;
        else
            decision_seen <= decision;
        decision_half <= chunk_half;
        done_seen     <= lane_done;
        nomatch_seen  <= lane_nomatch;
        overflow_seen <= lane_overflow;
    end

    // When the stitcher is free at the decision, the descriptor fetch starts
    // in that cycle from the flags at the lane ports, and the block is taken
    // in the next.
    reg  early_seen;
    wire early = decision & block_ready & ~fetch_active & ~pend_valid & ~decision_seen;
    wire take  = early_seen | ((decision_seen | pend_valid) & block_ready & ~fetch_active);

    always @(posedge clk) begin
        if (reset)
            early_seen <= 1'b0;
        else
            early_seen <= early;
    end

    // First lane to fetch: the first with a match in a compressed block, else lane 0
    function [2:0] fetch_first;
        input [LANES-1:0] done;
        input [LANES-1:0] nomatch;
        input [LANES-1:0] overflow;
        integer lane;
        begin
            fetch_first = 3'd0;
            if (&done && !(|(done & overflow)))
                for (lane = LANES - 1; lane >= 0; lane = lane - 1)
                    if (!nomatch[lane])
                        fetch_first = lane[2:0];
        end
    endfunction

    wire             take_half     = pend_valid ? pend_half     : decision_half;
    wire [LANES-1:0] take_done     = pend_valid ? pend_done     : done_seen;
    wire [LANES-1:0] take_nomatch  = pend_valid ? pend_nomatch  : nomatch_seen;
    wire [LANES-1:0] take_overflow = pend_valid ? pend_overflow : overflow_seen;

    wire take_late     = ~&take_done;
    wire take_overrun  = |(take_done & take_overflow);
    wire take_stored   = take_late | take_overrun;
    wire take_matched  = ~&take_nomatch;

    reg [2:0] take_first;

    always @(*) begin
        take_first = 3'd0;
        for (i = LANES - 1; i >= 0; i = i - 1)
            if (!take_nomatch[i])
                take_first = i[2:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            pend_valid <= 1'b0;
        end else if (take) begin
            pend_valid <= 1'b0;
        end else if (decision_seen) begin
            pend_valid    <= 1'b1;
            pend_half     <= decision_half;
            pend_done     <= done_seen;
            pend_nomatch  <= nomatch_seen;
            pend_overflow <= overflow_seen;
        end
    end

    assign pending = pend_valid | decision_seen;

    // The checks start after seven cycles of reset in a row, since a random
    // start state means nothing before the reset has reached it.
    reg [2:0] reset_cycles = 3'd0;

    always @(posedge clk) begin
        if (reset && reset_cycles != 3'd7)
            reset_cycles <= reset_cycles + 3'd1;
        else if (!reset && reset_cycles != 3'd7)
            reset_cycles <= 3'd0;
    end

    // a slot cannot end while the block before the previous one waits
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd7) !(decision_seen && pend_valid));

    // BLOCK START
    reg       scan_needed;       // a compressed block with a match
    reg [2:0] first_lane;

    always @(posedge clk) begin
        if (reset) begin
            block_start <= 1'b0;
        end else begin
            block_start <= take;
        end
        if (take) begin
            block_half    <= take_half;
            block_stored  <= take_stored;
            block_kind    <= take_late ? 2'd1 : (take_overrun ? 2'd2 : 2'd0);
            block_nomatch <= take_nomatch;
            scan_needed   <= ~take_stored & take_matched;
            first_lane    <= take_first;
        end
    end

    // FETCH
    // One lane a cycle is selected onto the descriptor bus of its group,
    // starting at the first lane with a match, then wrapping round to lane 0.
    reg [2:0]       fetch_lane;
    reg [3:0]       fetch_left;
    reg             fetch_wrapped;
    reg             group_valid;
    reg             group_first;     // the first lane fetched for the block
    reg [2:0]       group_lane;
    reg             group_wrapped;
    reg [83:0]      group_west;
    reg [83:0]      group_east;

    always @(posedge clk) begin
        if (reset) begin
            fetch_active <= 1'b0;
            group_valid  <= 1'b0;
        end else begin
            if (early) begin
                fetch_active  <= 1'b1;
                fetch_lane    <= fetch_first(lane_done, lane_nomatch, lane_overflow);
                fetch_left    <= {1'b0, LAST_LANE};
                fetch_wrapped <= 1'b0;
            end else if (take & ~early_seen) begin
                fetch_active  <= 1'b1;
                fetch_lane    <= fetch_first(take_done, take_nomatch, take_overflow);
                fetch_left    <= {1'b0, LAST_LANE};
                fetch_wrapped <= 1'b0;
            end else if (fetch_active) begin
                fetch_lane <= (fetch_lane == LAST_LANE) ? 3'd0 : fetch_lane + 3'd1;
                if (fetch_lane == LAST_LANE)
                    fetch_wrapped <= 1'b1;
                fetch_left <= fetch_left - 4'd1;
                if (fetch_left == 4'd0)
                    fetch_active <= 1'b0;
            end
            group_valid <= fetch_active;
        end
        group_lane    <= fetch_lane;
        group_first   <= (fetch_left == {1'b0, LAST_LANE});
        group_wrapped <= fetch_wrapped;
    end

    reg [83:0] west_select;
    reg [83:0] east_select;

    always @(*) begin
        west_select = 84'd0;
        east_select = 84'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (fetch_lane == i[2:0]) begin
                if (in_west(i[2:0]))
                    west_select = west_select | lane_descriptor[i*84 +: 84];
                else
                    east_select = east_select | lane_descriptor[i*84 +: 84];
            end
        end
    end

    always @(posedge clk) begin
        group_west <= west_select;
        group_east <= east_select;
    end

    // CAPTURE
    // The first lane fetched follows lanes with no match, so its skip is 0.
    // It is read in the cycle after the decision, when its ob_skip can still
    // be on its way from the handoff of a predecessor done at count 5,483, so
    // the skip is forced instead. Every later lane is read two or more cycles
    // after the decision, when its ob_skip has settled.
    wire [83:0] group_read = in_west(group_lane) ? group_west : group_east;
    wire [83:0] group_data = {group_read[83:7], group_first ? 7'd0 : group_read[6:0]};

    reg         capture_valid;
    reg [2:0]   capture_lane;
    reg         capture_wrapped;
    reg [45:0]  capture_data;      // {trail, first_len, lead, skip}

    // Only the fetch reads the lanes' descriptor ports, which the next slot
    // start replaces. The group and capture stages work on registered copies.
    assign planning = fetch_active;

    always @(posedge clk) begin
        if (reset) begin
            fetched       <= {LANES{1'b0}};
            capture_valid <= 1'b0;
            cycles_valid  <= 1'b0;
        end else begin
            if (take)
                fetched <= {LANES{1'b0}};
            else if (group_valid)
                for (lane_i = 0; lane_i < LANES; lane_i = lane_i + 1)
                    if (group_lane == lane_i)
                        fetched[lane_i] <= 1'b1;
            capture_valid <= group_valid;
            cycles_valid  <= group_valid;
        end
        if (group_valid)
            for (lane_i = 0; lane_i < LANES; lane_i = lane_i + 1)
                if (group_lane == lane_i)
                    descriptor[lane_i*71 +: 71] <= group_data[70:0];
        capture_lane    <= group_lane;
        capture_wrapped <= group_wrapped;
        capture_data    <= {group_data[70:58], group_data[44:32], group_data[19:0]};
        cycles_value    <= group_data[83:71];
        cycles_last     <= group_valid & ~fetch_active;
    end

    // LITERAL RUNS
    // The lanes are scanned in order from the first lane with a match. Every
    // lane before it has no match and a skip of 0, so the first run is that
    // many whole segments plus the first matching lane's leading literals.
    // The differences are registered first, so that the running sum has one
    // adder in its cycle.
    reg         scan_valid;
    reg         scan_first;
    reg  [2:0]  scan_lane;
    reg  [3:0]  scan_nibble;
    reg  [15:0] scan_trail;
    reg  [15:0] scan_before;
    reg  [15:0] scan_whole;

    always @(posedge clk) begin
        if (reset)
            scan_valid <= 1'b0;
        else
            scan_valid <= capture_valid & ~capture_wrapped & scan_needed;
        scan_first  <= (capture_lane == first_lane);
        scan_lane   <= capture_lane;
        scan_nibble <= nibble(capture_data[32:20]);
        scan_trail  <= {3'd0, capture_data[45:33]};
        scan_before <= {3'd0, capture_data[19:7]} - {9'd0, capture_data[6:0]};
        scan_whole  <= 16'd4096 - {9'd0, capture_data[6:0]};
    end

    reg  [2:0]  scan_prev;
    reg  [15:0] scan_run;
    reg         scan_end;

    always @(posedge clk) begin
        if (reset) begin
            run_valid   <= {LANES{1'b0}};
            first_ready <= 1'b0;
            scan_end    <= 1'b0;
        end else begin
            first_ready <= 1'b0;
            scan_end    <= scan_valid & (scan_lane == LAST_LANE);
            if (take)
                run_valid <= {LANES{1'b0}};
            if (block_start & ~scan_needed) begin
                first_ready  <= 1'b1;
                first_length <= CHUNK;
                first_nibble <= 4'd0;
            end
            if (scan_valid) begin
                if (scan_first) begin
                    first_ready  <= 1'b1;
                    first_length <= {1'b0, scan_lane, 12'd0} + scan_before;
                    first_nibble <= scan_nibble;
                    scan_prev    <= scan_lane;
                    scan_run     <= scan_trail;
                end else if (block_nomatch[scan_lane]) begin
                    scan_run <= scan_run + scan_whole;
                end else begin
                    for (run_i = 0; run_i < LANES; run_i = run_i + 1)
                        if (scan_prev == run_i) begin
                            run_length[run_i*16 +: 16] <= scan_run + scan_before;
                            run_nibble[run_i*4 +: 4]   <= scan_nibble;
                            run_valid[run_i]           <= 1'b1;
                        end
                    scan_prev <= scan_lane;
                    scan_run  <= scan_trail;
                end
            end
            if (scan_end)
                for (run_i = 0; run_i < LANES; run_i = run_i + 1)
                    if (scan_prev == run_i) begin
                        run_length[run_i*16 +: 16] <= scan_run;
                        run_nibble[run_i*4 +: 4]   <= 4'd0;
                        run_valid[run_i]           <= 1'b1;
                    end
        end
    end

endmodule
