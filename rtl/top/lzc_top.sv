// Launet-LZC engine: the lanes and the spine logic between them.
module lzc_top #(
    parameter LANES = 7
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // INPUT STREAM
    input  wire [127:0]         s_axis_tdata,
    input  wire                 s_axis_tvalid,
    output wire                 s_axis_tready,
    input  wire                 s_axis_tlast,

    // OUTPUT STREAM
    output wire [127:0]         m_axis_tdata,
    output wire [15:0]          m_axis_tkeep,
    output wire                 m_axis_tvalid,
    input  wire                 m_axis_tready,
    output wire                 m_axis_tlast,
    output wire                 m_axis_tuser,

    // AHB-LITE
    input  wire                 ahb_hclk,
    input  wire                 ahb_hresetn,
    input  wire                 ahb_hsel,
    input  wire [31:0]          ahb_haddr,
    input  wire [1:0]           ahb_htrans,
    input  wire                 ahb_hwrite,
    input  wire [2:0]           ahb_hsize,
    input  wire [31:0]          ahb_hwdata,
    input  wire                 ahb_hready,
    output wire                 ahb_hreadyout,
    output wire [31:0]          ahb_hrdata,
    output wire                 ahb_hresp,

    // SCAN
    input  wire                 scan_en,
    input  wire                 scan_mode,
    input  wire [4*LANES+7:0]   scan_in,
    output wire [4*LANES+7:0]   scan_out
);

    // RESET TREE
    localparam UNITS = 6;

    wire [LANES-1:0] lane_reset;
    wire [UNITS-1:0] unit_reset;
    wire             ports_open;
    wire             splitter_reset = unit_reset[0];
    wire             crossbar_reset = unit_reset[1];
    wire             handoff_reset  = unit_reset[2];
    wire             stitcher_reset = unit_reset[3];
    wire             counters_reset = unit_reset[4];
    wire             crossing_reset = unit_reset[5];

    lzc_reset #(.LANES(LANES), .UNITS(UNITS)) u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .lane_reset (lane_reset),
        .unit_reset (unit_reset),
        .ports_open (ports_open)
    );

    // LANE SIGNALS
    wire [LANES-1:0]     sts_ready;
    wire [LANES-1:0]     sts_done;
    wire [LANES*13-1:0]  sts_cycles;
    wire [LANES-1:0]     wr_valid;
    wire                 wr_half;
    wire [7:0]           wr_line;
    wire [127:0]         wr_data;
    wire                 ctl_start;
    wire                 ctl_half;
    wire                 ctl_stop;
    wire [3:0]           ctl_skip_shift;
    wire [LANES-1:0]     xrq_valid;
    wire [LANES-1:0]     xrq_half;
    wire [LANES*15-1:0]  xrq_addr;
    wire [LANES-1:0]     xrs_credit;
    wire [LANES-1:0]     xrs_valid;
    wire [LANES-1:0]     xrs_waited;
    wire [LANES-1:0]     xrs_half;
    wire [LANES*128-1:0] xrs_data;
    wire [LANES-1:0]     bkq_valid;
    wire [LANES-1:0]     bkq_half;
    wire [LANES*8-1:0]   bkq_line;
    wire [LANES-1:0]     bkr_valid;
    wire [LANES-1:0]     bkr_half;
    wire [LANES*128-1:0] bkr_data;
    wire [LANES-1:0]     ho_valid;
    wire [LANES*7-1:0]   ho_over;
    wire [LANES-2:0]     hi_valid;          // lanes 1 to LANES-1
    wire [(LANES-1)*7-1:0] hi_over;
    wire [LANES-1:0]     ob_rd_valid;
    wire                 ob_rd_window;
    wire                 ob_rd_half;
    wire [7:0]           ob_rd_line;
    wire [LANES*128-1:0] ob_rd_data;
    wire [LANES*7-1:0]   ob_skip;
    wire [LANES-1:0]     ob_nomatch;
    wire [LANES*13-1:0]  ob_lead_len;
    wire [LANES*12-1:0]  ob_first_off;
    wire [LANES*13-1:0]  ob_first_len;
    wire [LANES*13-1:0]  ob_body_len;
    wire [LANES*13-1:0]  ob_trail_len;
    wire [LANES-1:0]     ob_overflow;

    // SPLITTER
    wire [1:0]         output_busy;
    wire [2*LANES-1:0] window_hold;
    wire               config_valid;
    wire [3:0]         config_skip_shift;
    wire               config_clear;
    wire               slot_end;
    wire               decision;
    wire               beat_taken;
    wire               chunk_taken;
    wire               framing_error;
    wire               input_ready;

    lzc_splitter #(.LANES(LANES)) u_splitter (
        .clk               (clk),
        .reset             (splitter_reset),
        .ports_open        (ports_open),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tlast      (s_axis_tlast),
        .lane_ready        (sts_ready),
        .config_valid      (config_valid),
        .config_skip_shift (config_skip_shift),
        .output_busy       (output_busy),
        .window_hold       (window_hold),
        .wr_valid          (wr_valid),
        .wr_half           (wr_half),
        .wr_line           (wr_line),
        .wr_data           (wr_data),
        .ctl_start         (ctl_start),
        .ctl_half          (ctl_half),
        .ctl_stop          (ctl_stop),
        .ctl_skip_shift    (ctl_skip_shift),
        .decision          (decision),
        .slot_end          (slot_end),
        .beat_taken        (beat_taken),
        .chunk_taken       (chunk_taken),
        .framing_error     (framing_error),
        .input_ready       (input_ready)
    );

    // WINDOW WRITES TO THE LANES
    // Lane k stands in column k of the upper row or in column 2*COLUMNS-1-k
    // of the lower row, counted from the west end, where the splitter sits.
    // The lanes of the eastern columns take the write bus from a register at
    // the spine centre, one cycle after the others. Window writes have no
    // latency at the ports, and the splitter's holds only ever delay a write,
    // so a later write still comes after the stitcher's read of that half.
    localparam COLUMNS = (LANES + 1) / 2;

    wire [LANES-1:0]     lane_wr_valid;
    wire [LANES-1:0]     lane_wr_half;
    wire [LANES*8-1:0]   lane_wr_line;
    wire [LANES*128-1:0] lane_wr_data;
    wire [LANES-1:0]     far_write;
    reg                  far_half;
    reg  [7:0]           far_line;
    reg  [127:0]         far_data;

    always @(posedge clk) begin
        if (|far_write) begin
            far_half <= wr_half;
            far_line <= wr_line;
            far_data <= wr_data;
        end
    end

    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_write
            localparam COLUMN = (k < COLUMNS) ? k : 2 * COLUMNS - 1 - k;

            if (2 * COLUMN >= COLUMNS) begin : g_far
                reg far_valid;

                always @(posedge clk) begin
                    if (splitter_reset)
                        far_valid <= 1'b0;
                    else
                        far_valid <= wr_valid[k];
                end

                assign far_write[k]               = wr_valid[k];
                assign lane_wr_valid[k]           = far_valid;
                assign lane_wr_half[k]            = far_half;
                assign lane_wr_line[k*8 +: 8]     = far_line;
                assign lane_wr_data[k*128 +: 128] = far_data;
            end else begin : g_near
                assign far_write[k]               = 1'b0;
                assign lane_wr_valid[k]           = wr_valid[k];
                assign lane_wr_half[k]            = wr_half;
                assign lane_wr_line[k*8 +: 8]     = wr_line;
                assign lane_wr_data[k*128 +: 128] = wr_data;
            end
        end
    endgenerate

    // CROSSBAR
    lzc_crossbar #(.LANES(LANES)) u_crossbar (
        .clk        (clk),
        .reset      (crossbar_reset),
        .slot_half  (ctl_half),
        .xrq_valid  (xrq_valid),
        .xrq_half   (xrq_half),
        .xrq_addr   (xrq_addr),
        .xrs_credit (xrs_credit),
        .xrs_valid  (xrs_valid),
        .xrs_waited (xrs_waited),
        .xrs_half   (xrs_half),
        .xrs_data   (xrs_data),
        .bkq_valid  (bkq_valid),
        .bkq_half   (bkq_half),
        .bkq_line   (bkq_line),
        .bkr_valid  (bkr_valid),
        .bkr_half   (bkr_half),
        .bkr_data   (bkr_data)
    );

    // HANDOFF CHAIN
    // The last lane's handoff has no next lane; its ho_over is always 0.
    lzc_handoff #(.LANES(LANES)) u_handoff (
        .clk      (clk),
        .reset    (handoff_reset),
        .ho_valid (ho_valid[LANES-2:0]),
        .ho_over  (ho_over[(LANES-1)*7-1:0]),
        .hi_valid (hi_valid),
        .hi_over  (hi_over)
    );

    // STITCHER
    wire [LANES*84-1:0] lane_descriptor;
    wire                beat_sent;
    wire [4:0]          beat_bytes;
    wire                block_sent;
    wire [1:0]          block_kind;
    wire                cycles_valid;
    wire                cycles_last;
    wire [12:0]         cycles_value;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_descriptor
            assign lane_descriptor[k*84 +: 84] = {sts_cycles[k*13 +: 13], ob_trail_len[k*13 +: 13],
                                                  ob_body_len[k*13 +: 13], ob_first_len[k*13 +: 13],
                                                  ob_first_off[k*12 +: 12], ob_lead_len[k*13 +: 13],
                                                  ob_skip[k*7 +: 7]};
        end
    endgenerate

    lzc_stitcher #(.LANES(LANES)) u_stitcher (
        .clk             (clk),
        .reset           (stitcher_reset),
        .ports_open      (ports_open),
        .decision        (decision),
        .chunk_half      (ctl_half),
        .slot_end        (slot_end),
        .lane_done       (sts_done),
        .lane_nomatch    (ob_nomatch),
        .lane_overflow   (ob_overflow),
        .lane_descriptor (lane_descriptor),
        .ob_rd_valid     (ob_rd_valid),
        .ob_rd_window    (ob_rd_window),
        .ob_rd_half      (ob_rd_half),
        .ob_rd_line      (ob_rd_line),
        .ob_rd_data      (ob_rd_data),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .output_busy     (output_busy),
        .window_hold     (window_hold),
        .beat_sent       (beat_sent),
        .beat_bytes      (beat_bytes),
        .block_sent      (block_sent),
        .block_kind      (block_kind),
        .cycles_valid    (cycles_valid),
        .cycles_last     (cycles_last),
        .cycles_value    (cycles_value)
    );

    // COUNTERS
    wire [287:0] counters;

    lzc_counters u_counters (
        .clk           (clk),
        .reset         (counters_reset),
        .clear         (config_clear),
        .beat_taken    (beat_taken),
        .chunk_taken   (chunk_taken),
        .framing_error (framing_error),
        .beat_sent     (beat_sent),
        .beat_bytes    (beat_bytes),
        .block_sent    (block_sent),
        .block_kind    (block_kind),
        .cycles_valid  (cycles_valid),
        .cycles_last   (cycles_last),
        .cycles_value  (cycles_value),
        .counters      (counters)
    );

    // REGISTERS AND CROSSINGS
    wire         ahb_reset = ~ahb_hresetn;
    wire [3:0]   skip_shift;
    wire         clear_write;
    wire         status_ready;
    wire [287:0] snapshot;

    lzc_ahb_regs #(.LANES(LANES)) u_ahb_regs (
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .skip_shift    (skip_shift),
        .clear_write   (clear_write),
        .status_ready  (status_ready),
        .snapshot      (snapshot)
    );

    lzc_config_cdc u_config_cdc (
        .ahb_clk           (ahb_hclk),
        .ahb_reset         (ahb_reset),
        .skip_shift        (skip_shift),
        .clear_write       (clear_write),
        .core_clk          (clk),
        .core_reset        (crossing_reset),
        .config_skip_shift (config_skip_shift),
        .config_valid      (config_valid),
        .config_clear      (config_clear)
    );

    lzc_counter_cdc #(.WIDTH(288)) u_counter_cdc (
        .core_clk     (clk),
        .core_reset   (crossing_reset),
        .counters     (counters),
        .core_ready   (input_ready),
        .ahb_clk      (ahb_hclk),
        .ahb_reset    (ahb_reset),
        .snapshot     (snapshot),
        .status_ready (status_ready)
    );

    // LANES
    // The top's own eight chains are stitched after placement.
    assign scan_out[7:0] = 8'd0;

    lzc_lane u_lane0 (
        .clk            (clk),
        .ctl_reset      (lane_reset[0]),
        .ctl_lane_id    (3'd0),
        .ctl_last       (1'b0),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_stop       (ctl_stop),
        .ctl_skip_shift (ctl_skip_shift),
        .sts_ready      (sts_ready[0]),
        .sts_done       (sts_done[0]),
        .sts_cycles     (sts_cycles[0 +: 13]),
        .wr_valid       (lane_wr_valid[0]),
        .wr_half        (lane_wr_half[0]),
        .wr_line        (lane_wr_line[0 +: 8]),
        .wr_data        (lane_wr_data[0 +: 128]),
        .xrq_valid      (xrq_valid[0]),
        .xrq_half       (xrq_half[0]),
        .xrq_addr       (xrq_addr[0 +: 15]),
        .xrs_credit     (xrs_credit[0]),
        .xrs_valid      (xrs_valid[0]),
        .xrs_waited     (xrs_waited[0]),
        .xrs_half       (xrs_half[0]),
        .xrs_data       (xrs_data[0 +: 128]),
        .bkq_valid      (bkq_valid[0]),
        .bkq_half       (bkq_half[0]),
        .bkq_line       (bkq_line[0 +: 8]),
        .bkr_valid      (bkr_valid[0]),
        .bkr_half       (bkr_half[0]),
        .bkr_data       (bkr_data[0 +: 128]),
        .ho_valid       (ho_valid[0]),
        .ho_over        (ho_over[0 +: 7]),
        .hi_valid       (1'b1),
        .hi_over        (7'd0),
        .ob_rd_valid    (ob_rd_valid[0]),
        .ob_rd_window   (ob_rd_window),
        .ob_rd_half     (ob_rd_half),
        .ob_rd_line     (ob_rd_line),
        .ob_rd_data     (ob_rd_data[0 +: 128]),
        .ob_skip        (ob_skip[0 +: 7]),
        .ob_nomatch     (ob_nomatch[0]),
        .ob_lead_len    (ob_lead_len[0 +: 13]),
        .ob_first_off   (ob_first_off[0 +: 12]),
        .ob_first_len   (ob_first_len[0 +: 13]),
        .ob_body_len    (ob_body_len[0 +: 13]),
        .ob_trail_len   (ob_trail_len[0 +: 13]),
        .ob_overflow    (ob_overflow[0]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[8 +: 4]),
        .scan_out       (scan_out[8 +: 4])
    );

    lzc_lane u_lane1 (
        .clk            (clk),
        .ctl_reset      (lane_reset[1]),
        .ctl_lane_id    (3'd1),
        .ctl_last       (1'b0),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_stop       (ctl_stop),
        .ctl_skip_shift (ctl_skip_shift),
        .sts_ready      (sts_ready[1]),
        .sts_done       (sts_done[1]),
        .sts_cycles     (sts_cycles[13 +: 13]),
        .wr_valid       (lane_wr_valid[1]),
        .wr_half        (lane_wr_half[1]),
        .wr_line        (lane_wr_line[8 +: 8]),
        .wr_data        (lane_wr_data[128 +: 128]),
        .xrq_valid      (xrq_valid[1]),
        .xrq_half       (xrq_half[1]),
        .xrq_addr       (xrq_addr[15 +: 15]),
        .xrs_credit     (xrs_credit[1]),
        .xrs_valid      (xrs_valid[1]),
        .xrs_waited     (xrs_waited[1]),
        .xrs_half       (xrs_half[1]),
        .xrs_data       (xrs_data[128 +: 128]),
        .bkq_valid      (bkq_valid[1]),
        .bkq_half       (bkq_half[1]),
        .bkq_line       (bkq_line[8 +: 8]),
        .bkr_valid      (bkr_valid[1]),
        .bkr_half       (bkr_half[1]),
        .bkr_data       (bkr_data[128 +: 128]),
        .ho_valid       (ho_valid[1]),
        .ho_over        (ho_over[7 +: 7]),
        .hi_valid       (hi_valid[0]),
        .hi_over        (hi_over[0 +: 7]),
        .ob_rd_valid    (ob_rd_valid[1]),
        .ob_rd_window   (ob_rd_window),
        .ob_rd_half     (ob_rd_half),
        .ob_rd_line     (ob_rd_line),
        .ob_rd_data     (ob_rd_data[128 +: 128]),
        .ob_skip        (ob_skip[7 +: 7]),
        .ob_nomatch     (ob_nomatch[1]),
        .ob_lead_len    (ob_lead_len[13 +: 13]),
        .ob_first_off   (ob_first_off[12 +: 12]),
        .ob_first_len   (ob_first_len[13 +: 13]),
        .ob_body_len    (ob_body_len[13 +: 13]),
        .ob_trail_len   (ob_trail_len[13 +: 13]),
        .ob_overflow    (ob_overflow[1]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[12 +: 4]),
        .scan_out       (scan_out[12 +: 4])
    );

    lzc_lane u_lane2 (
        .clk            (clk),
        .ctl_reset      (lane_reset[2]),
        .ctl_lane_id    (3'd2),
        .ctl_last       (1'b0),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_stop       (ctl_stop),
        .ctl_skip_shift (ctl_skip_shift),
        .sts_ready      (sts_ready[2]),
        .sts_done       (sts_done[2]),
        .sts_cycles     (sts_cycles[26 +: 13]),
        .wr_valid       (lane_wr_valid[2]),
        .wr_half        (lane_wr_half[2]),
        .wr_line        (lane_wr_line[16 +: 8]),
        .wr_data        (lane_wr_data[256 +: 128]),
        .xrq_valid      (xrq_valid[2]),
        .xrq_half       (xrq_half[2]),
        .xrq_addr       (xrq_addr[30 +: 15]),
        .xrs_credit     (xrs_credit[2]),
        .xrs_valid      (xrs_valid[2]),
        .xrs_waited     (xrs_waited[2]),
        .xrs_half       (xrs_half[2]),
        .xrs_data       (xrs_data[256 +: 128]),
        .bkq_valid      (bkq_valid[2]),
        .bkq_half       (bkq_half[2]),
        .bkq_line       (bkq_line[16 +: 8]),
        .bkr_valid      (bkr_valid[2]),
        .bkr_half       (bkr_half[2]),
        .bkr_data       (bkr_data[256 +: 128]),
        .ho_valid       (ho_valid[2]),
        .ho_over        (ho_over[14 +: 7]),
        .hi_valid       (hi_valid[1]),
        .hi_over        (hi_over[7 +: 7]),
        .ob_rd_valid    (ob_rd_valid[2]),
        .ob_rd_window   (ob_rd_window),
        .ob_rd_half     (ob_rd_half),
        .ob_rd_line     (ob_rd_line),
        .ob_rd_data     (ob_rd_data[256 +: 128]),
        .ob_skip        (ob_skip[14 +: 7]),
        .ob_nomatch     (ob_nomatch[2]),
        .ob_lead_len    (ob_lead_len[26 +: 13]),
        .ob_first_off   (ob_first_off[24 +: 12]),
        .ob_first_len   (ob_first_len[26 +: 13]),
        .ob_body_len    (ob_body_len[26 +: 13]),
        .ob_trail_len   (ob_trail_len[26 +: 13]),
        .ob_overflow    (ob_overflow[2]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[16 +: 4]),
        .scan_out       (scan_out[16 +: 4])
    );

    lzc_lane u_lane3 (
        .clk            (clk),
        .ctl_reset      (lane_reset[3]),
        .ctl_lane_id    (3'd3),
        .ctl_last       (1'b0),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_stop       (ctl_stop),
        .ctl_skip_shift (ctl_skip_shift),
        .sts_ready      (sts_ready[3]),
        .sts_done       (sts_done[3]),
        .sts_cycles     (sts_cycles[39 +: 13]),
        .wr_valid       (lane_wr_valid[3]),
        .wr_half        (lane_wr_half[3]),
        .wr_line        (lane_wr_line[24 +: 8]),
        .wr_data        (lane_wr_data[384 +: 128]),
        .xrq_valid      (xrq_valid[3]),
        .xrq_half       (xrq_half[3]),
        .xrq_addr       (xrq_addr[45 +: 15]),
        .xrs_credit     (xrs_credit[3]),
        .xrs_valid      (xrs_valid[3]),
        .xrs_waited     (xrs_waited[3]),
        .xrs_half       (xrs_half[3]),
        .xrs_data       (xrs_data[384 +: 128]),
        .bkq_valid      (bkq_valid[3]),
        .bkq_half       (bkq_half[3]),
        .bkq_line       (bkq_line[24 +: 8]),
        .bkr_valid      (bkr_valid[3]),
        .bkr_half       (bkr_half[3]),
        .bkr_data       (bkr_data[384 +: 128]),
        .ho_valid       (ho_valid[3]),
        .ho_over        (ho_over[21 +: 7]),
        .hi_valid       (hi_valid[2]),
        .hi_over        (hi_over[14 +: 7]),
        .ob_rd_valid    (ob_rd_valid[3]),
        .ob_rd_window   (ob_rd_window),
        .ob_rd_half     (ob_rd_half),
        .ob_rd_line     (ob_rd_line),
        .ob_rd_data     (ob_rd_data[384 +: 128]),
        .ob_skip        (ob_skip[21 +: 7]),
        .ob_nomatch     (ob_nomatch[3]),
        .ob_lead_len    (ob_lead_len[39 +: 13]),
        .ob_first_off   (ob_first_off[36 +: 12]),
        .ob_first_len   (ob_first_len[39 +: 13]),
        .ob_body_len    (ob_body_len[39 +: 13]),
        .ob_trail_len   (ob_trail_len[39 +: 13]),
        .ob_overflow    (ob_overflow[3]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[20 +: 4]),
        .scan_out       (scan_out[20 +: 4])
    );

    lzc_lane u_lane4 (
        .clk            (clk),
        .ctl_reset      (lane_reset[4]),
        .ctl_lane_id    (3'd4),
        .ctl_last       (1'b0),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_stop       (ctl_stop),
        .ctl_skip_shift (ctl_skip_shift),
        .sts_ready      (sts_ready[4]),
        .sts_done       (sts_done[4]),
        .sts_cycles     (sts_cycles[52 +: 13]),
        .wr_valid       (lane_wr_valid[4]),
        .wr_half        (lane_wr_half[4]),
        .wr_line        (lane_wr_line[32 +: 8]),
        .wr_data        (lane_wr_data[512 +: 128]),
        .xrq_valid      (xrq_valid[4]),
        .xrq_half       (xrq_half[4]),
        .xrq_addr       (xrq_addr[60 +: 15]),
        .xrs_credit     (xrs_credit[4]),
        .xrs_valid      (xrs_valid[4]),
        .xrs_waited     (xrs_waited[4]),
        .xrs_half       (xrs_half[4]),
        .xrs_data       (xrs_data[512 +: 128]),
        .bkq_valid      (bkq_valid[4]),
        .bkq_half       (bkq_half[4]),
        .bkq_line       (bkq_line[32 +: 8]),
        .bkr_valid      (bkr_valid[4]),
        .bkr_half       (bkr_half[4]),
        .bkr_data       (bkr_data[512 +: 128]),
        .ho_valid       (ho_valid[4]),
        .ho_over        (ho_over[28 +: 7]),
        .hi_valid       (hi_valid[3]),
        .hi_over        (hi_over[21 +: 7]),
        .ob_rd_valid    (ob_rd_valid[4]),
        .ob_rd_window   (ob_rd_window),
        .ob_rd_half     (ob_rd_half),
        .ob_rd_line     (ob_rd_line),
        .ob_rd_data     (ob_rd_data[512 +: 128]),
        .ob_skip        (ob_skip[28 +: 7]),
        .ob_nomatch     (ob_nomatch[4]),
        .ob_lead_len    (ob_lead_len[52 +: 13]),
        .ob_first_off   (ob_first_off[48 +: 12]),
        .ob_first_len   (ob_first_len[52 +: 13]),
        .ob_body_len    (ob_body_len[52 +: 13]),
        .ob_trail_len   (ob_trail_len[52 +: 13]),
        .ob_overflow    (ob_overflow[4]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[24 +: 4]),
        .scan_out       (scan_out[24 +: 4])
    );

    lzc_lane u_lane5 (
        .clk            (clk),
        .ctl_reset      (lane_reset[5]),
        .ctl_lane_id    (3'd5),
        .ctl_last       (LANES == 6),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_stop       (ctl_stop),
        .ctl_skip_shift (ctl_skip_shift),
        .sts_ready      (sts_ready[5]),
        .sts_done       (sts_done[5]),
        .sts_cycles     (sts_cycles[65 +: 13]),
        .wr_valid       (lane_wr_valid[5]),
        .wr_half        (lane_wr_half[5]),
        .wr_line        (lane_wr_line[40 +: 8]),
        .wr_data        (lane_wr_data[640 +: 128]),
        .xrq_valid      (xrq_valid[5]),
        .xrq_half       (xrq_half[5]),
        .xrq_addr       (xrq_addr[75 +: 15]),
        .xrs_credit     (xrs_credit[5]),
        .xrs_valid      (xrs_valid[5]),
        .xrs_waited     (xrs_waited[5]),
        .xrs_half       (xrs_half[5]),
        .xrs_data       (xrs_data[640 +: 128]),
        .bkq_valid      (bkq_valid[5]),
        .bkq_half       (bkq_half[5]),
        .bkq_line       (bkq_line[40 +: 8]),
        .bkr_valid      (bkr_valid[5]),
        .bkr_half       (bkr_half[5]),
        .bkr_data       (bkr_data[640 +: 128]),
        .ho_valid       (ho_valid[5]),
        .ho_over        (ho_over[35 +: 7]),
        .hi_valid       (hi_valid[4]),
        .hi_over        (hi_over[28 +: 7]),
        .ob_rd_valid    (ob_rd_valid[5]),
        .ob_rd_window   (ob_rd_window),
        .ob_rd_half     (ob_rd_half),
        .ob_rd_line     (ob_rd_line),
        .ob_rd_data     (ob_rd_data[640 +: 128]),
        .ob_skip        (ob_skip[35 +: 7]),
        .ob_nomatch     (ob_nomatch[5]),
        .ob_lead_len    (ob_lead_len[65 +: 13]),
        .ob_first_off   (ob_first_off[60 +: 12]),
        .ob_first_len   (ob_first_len[65 +: 13]),
        .ob_body_len    (ob_body_len[65 +: 13]),
        .ob_trail_len   (ob_trail_len[65 +: 13]),
        .ob_overflow    (ob_overflow[5]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[28 +: 4]),
        .scan_out       (scan_out[28 +: 4])
    );

    generate
        if (LANES > 6) begin : g_lane6
            lzc_lane u_lane6 (
                .clk            (clk),
                .ctl_reset      (lane_reset[6]),
                .ctl_lane_id    (3'd6),
                .ctl_last       (LANES == 7),
                .ctl_start      (ctl_start),
                .ctl_half       (ctl_half),
                .ctl_stop       (ctl_stop),
                .ctl_skip_shift (ctl_skip_shift),
                .sts_ready      (sts_ready[6]),
                .sts_done       (sts_done[6]),
                .sts_cycles     (sts_cycles[78 +: 13]),
                .wr_valid       (lane_wr_valid[6]),
                .wr_half        (lane_wr_half[6]),
                .wr_line        (lane_wr_line[48 +: 8]),
                .wr_data        (lane_wr_data[768 +: 128]),
                .xrq_valid      (xrq_valid[6]),
                .xrq_half       (xrq_half[6]),
                .xrq_addr       (xrq_addr[90 +: 15]),
                .xrs_credit     (xrs_credit[6]),
                .xrs_valid      (xrs_valid[6]),
                .xrs_waited     (xrs_waited[6]),
                .xrs_half       (xrs_half[6]),
                .xrs_data       (xrs_data[768 +: 128]),
                .bkq_valid      (bkq_valid[6]),
                .bkq_half       (bkq_half[6]),
                .bkq_line       (bkq_line[48 +: 8]),
                .bkr_valid      (bkr_valid[6]),
                .bkr_half       (bkr_half[6]),
                .bkr_data       (bkr_data[768 +: 128]),
                .ho_valid       (ho_valid[6]),
                .ho_over        (ho_over[42 +: 7]),
                .hi_valid       (hi_valid[5]),
                .hi_over        (hi_over[35 +: 7]),
                .ob_rd_valid    (ob_rd_valid[6]),
                .ob_rd_window   (ob_rd_window),
                .ob_rd_half     (ob_rd_half),
                .ob_rd_line     (ob_rd_line),
                .ob_rd_data     (ob_rd_data[768 +: 128]),
                .ob_skip        (ob_skip[42 +: 7]),
                .ob_nomatch     (ob_nomatch[6]),
                .ob_lead_len    (ob_lead_len[78 +: 13]),
                .ob_first_off   (ob_first_off[72 +: 12]),
                .ob_first_len   (ob_first_len[78 +: 13]),
                .ob_body_len    (ob_body_len[78 +: 13]),
                .ob_trail_len   (ob_trail_len[78 +: 13]),
                .ob_overflow    (ob_overflow[6]),
                .scan_en        (scan_en),
                .scan_mode      (scan_mode),
                .scan_in        (scan_in[32 +: 4]),
                .scan_out       (scan_out[32 +: 4])
            );
        end
    endgenerate

    generate
        if (LANES > 7) begin : g_lane7
            lzc_lane u_lane7 (
                .clk            (clk),
                .ctl_reset      (lane_reset[7]),
                .ctl_lane_id    (3'd7),
                .ctl_last       (1'b1),
                .ctl_start      (ctl_start),
                .ctl_half       (ctl_half),
                .ctl_stop       (ctl_stop),
                .ctl_skip_shift (ctl_skip_shift),
                .sts_ready      (sts_ready[7]),
                .sts_done       (sts_done[7]),
                .sts_cycles     (sts_cycles[91 +: 13]),
                .wr_valid       (lane_wr_valid[7]),
                .wr_half        (lane_wr_half[7]),
                .wr_line        (lane_wr_line[56 +: 8]),
                .wr_data        (lane_wr_data[896 +: 128]),
                .xrq_valid      (xrq_valid[7]),
                .xrq_half       (xrq_half[7]),
                .xrq_addr       (xrq_addr[105 +: 15]),
                .xrs_credit     (xrs_credit[7]),
                .xrs_valid      (xrs_valid[7]),
                .xrs_waited     (xrs_waited[7]),
                .xrs_half       (xrs_half[7]),
                .xrs_data       (xrs_data[896 +: 128]),
                .bkq_valid      (bkq_valid[7]),
                .bkq_half       (bkq_half[7]),
                .bkq_line       (bkq_line[56 +: 8]),
                .bkr_valid      (bkr_valid[7]),
                .bkr_half       (bkr_half[7]),
                .bkr_data       (bkr_data[896 +: 128]),
                .ho_valid       (ho_valid[7]),
                .ho_over        (ho_over[49 +: 7]),
                .hi_valid       (hi_valid[6]),
                .hi_over        (hi_over[42 +: 7]),
                .ob_rd_valid    (ob_rd_valid[7]),
                .ob_rd_window   (ob_rd_window),
                .ob_rd_half     (ob_rd_half),
                .ob_rd_line     (ob_rd_line),
                .ob_rd_data     (ob_rd_data[896 +: 128]),
                .ob_skip        (ob_skip[49 +: 7]),
                .ob_nomatch     (ob_nomatch[7]),
                .ob_lead_len    (ob_lead_len[91 +: 13]),
                .ob_first_off   (ob_first_off[84 +: 12]),
                .ob_first_len   (ob_first_len[91 +: 13]),
                .ob_body_len    (ob_body_len[91 +: 13]),
                .ob_trail_len   (ob_trail_len[91 +: 13]),
                .ob_overflow    (ob_overflow[7]),
                .scan_en        (scan_en),
                .scan_mode      (scan_mode),
                .scan_in        (scan_in[36 +: 4]),
                .scan_out       (scan_out[36 +: 4])
            );
        end
    endgenerate

    // CHECKS
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_check
            // The checks start after seven cycles of the lane's reset in a
            // row, since a random start state means nothing before it.
            reg [2:0] reset_cycles = 3'd0;

            always @(posedge clk) begin
                if (lane_reset[k] && reset_cycles != 3'd7)
                    reset_cycles <= reset_cycles + 3'd1;
                else if (!lane_reset[k] && reset_cycles != 3'd7)
                    reset_cycles <= 3'd0;
            end

            // no window write reaches a lane in reset
            assert property (@(posedge clk) disable iff (reset_cycles != 3'd7)
                wr_valid[k] === 1'b1 |-> lane_reset[k] === 1'b0 && sts_ready[k] === 1'b1);
            // nor one delayed for an eastern column
            assert property (@(posedge clk) disable iff (reset_cycles != 3'd7)
                lane_wr_valid[k] === 1'b1 |-> lane_reset[k] === 1'b0 && sts_ready[k] === 1'b1);
        end
    endgenerate

endmodule
