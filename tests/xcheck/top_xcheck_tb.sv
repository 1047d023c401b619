`timescale 1ns/1ps

module top_xcheck_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  always #0.4715 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 ahb_hclk = ~ahb_hclk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  lzc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout === 1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // CONTROL OUTPUTS
  // Each domain is checked from its fourth edge in reset on, through every
  // later reset.
  int cycle = 0;
  int core_edges = 0;
  int ahb_edges = 0;
  int unknown = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && core_edges < 4)
      core_edges <= core_edges + 1;
    if (core_edges == 4 && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep})) begin
      unknown++;
      if (unknown <= 20)
        $display("XCHECK unknown at core cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b m_axis_tkeep %b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep);
    end
  end

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn && ahb_edges < 4)
      ahb_edges <= ahb_edges + 1;
    if (ahb_edges == 4 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown++;
      if (unknown <= 20)
        $display("XCHECK unknown at core cycle %0d: ahb_hreadyout %b ahb_hresp %b", cycle, ahb_hreadyout, ahb_hresp);
    end
  end

  // AHB
  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge ahb_hclk);
    #0.4;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge ahb_hclk);
    #0.4;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge ahb_hclk);
    value = ahb_hrdata;
  endtask

  // STREAMS
  logic [127:0] chunk [0:2047];
  int lanes = 0;
  int beats = 0;
  int blocks = 0;

  always @(posedge clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1)
      blocks <= blocks + 1;

  task automatic send_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= chunk[beat];
      s_axis_tlast <= beat == beats - 1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic finish();
    if (unknown == 0) $display("XCHECK PASS lzc_top: no unknown control output after reset in %0d core cycles", cycle);
    else $display("XCHECK FAIL lzc_top: %0d cycles with an unknown control output", unknown);
    $finish;
  endtask

  initial begin
    logic [31:0] value;
    int waited;
    $readmemh("tests/cases/input/text0.hex", chunk);
    repeat (20) @(posedge clk);
    @(posedge ahb_hclk);
    #0.4;
    ahb_hresetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    ahb_access(1'b0, 32'h04, 32'h0, value);
    lanes = int'(value);
    beats = lanes * 256;
    ahb_access(1'b1, 32'h08, 32'd4, value);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end

    // one chunk through, with the sink ready two cycles in three
    fork
      forever @(posedge clk) m_axis_tready <= (cycle % 3) != 0;
    join_none
    send_beats(beats);
    waited = 0;
    while (blocks == 0 && waited < 12000) begin
      @(posedge clk);
      waited++;
    end
    $display("%0d lanes, block sent %0d cycles after the chunk", lanes, waited);

    // a core reset in the middle of the next chunk, then an AHB reset
    fork
      send_beats(beats / 2);
    join_none
    repeat (beats / 4) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge ahb_hclk);
    #0.4;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge ahb_hclk);
    #0.4;
    ahb_hresetn = 1'b1;
    ahb_access(1'b0, 32'h10, 32'h0, value);
    repeat (200) @(posedge clk);
    if (blocks == 0) begin
      $display("XCHECK FAIL lzc_top: no block came out");
      $finish;
    end
    finish();
  end

endmodule
