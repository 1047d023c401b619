// Two window halves of the lane's segment with the splitter write, stitcher read and crossbar read.
module lzc_window_memory (
  input  wire         clk,
  input  wire         reset_q,
  input  wire         wr_valid,
  input  wire         wr_half,
  input  wire [7:0]   wr_line,
  input  wire [127:0] wr_data,
  input  wire         bkq_valid,
  input  wire         bkq_half,
  input  wire [7:0]   bkq_line,
  output reg          bkr_valid,
  output reg          bkr_half,
  output reg  [127:0] bkr_data,
  input  wire         stitch_valid,
  input  wire         stitch_half,
  input  wire [7:0]   stitch_line,
  input  wire         stitch_data_half,
  output wire [127:0] stitch_data
);

  // PORT REGISTERS
  reg         write_valid_q;
  reg         write_half_q;
  reg [7:0]   write_line_q;
  reg [127:0] write_data_q;
  reg         bank_valid_q;
  reg         bank_half_q;
  reg [7:0]   bank_line_q;

  always @(posedge clk) begin
    write_valid_q <= wr_valid;
    write_half_q <= wr_half;
    write_line_q <= wr_line;
    write_data_q <= wr_data;
    bank_valid_q <= bkq_valid;
    bank_half_q <= bkq_half;
    bank_line_q <= bkq_line;
  end

  // ACCESS SELECT PER HALF
  // Priority is write, then stitcher read, then crossbar read.
  wire [1:0]  write_select;
  wire [1:0]  stitch_select;
  wire [1:0]  bank_select;
  wire [1:0]  enable;
  wire [7:0]  address [0:1];
  wire [127:0] read_data [0:1];

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      assign write_select[half] = write_valid_q & ~reset_q & (write_half_q == half);
      assign stitch_select[half] = stitch_valid & (stitch_half == half);
      assign bank_select[half] = bank_valid_q & (bank_half_q == half);
      assign enable[half] = write_select[half] | stitch_select[half] | bank_select[half];
      assign address[half] = write_select[half] ? write_line_q : (stitch_select[half] ? stitch_line : bank_line_q);

      lzc_sram_sp_256x64 u_low (
        .clk        (clk),
        .enable     (enable[half]),
        .write      (write_select[half]),
        .address    (address[half]),
        .write_data (write_data_q[63:0]),
        .read_data  (read_data[half][63:0])
      );

      lzc_sram_sp_256x64 u_high (
        .clk        (clk),
        .enable     (enable[half]),
        .write      (write_select[half]),
        .address    (address[half]),
        .write_data (write_data_q[127:64]),
        .read_data  (read_data[half][127:64])
      );
    end
  endgenerate

  // BANK READ DATA
  reg bank_valid_d;
  reg bank_half_d;

  always @(posedge clk) begin
    if (reset_q) begin
      bank_valid_d <= 1'b0;
      bkr_valid <= 1'b0;
    end else begin
      bank_valid_d <= bank_valid_q;
      bkr_valid <= bank_valid_d;
    end
    bank_half_d <= bank_half_q;
    bkr_half <= bank_half_d;
    bkr_data <= bank_half_d ? read_data[1] : read_data[0];
  end

  assign stitch_data = stitch_data_half ? read_data[1] : read_data[0];

  // ASSERTIONS
  // The checks start after seven cycles of reset_q in a row, since a random
  // start state means nothing before the reset has reached it.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_q && reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else if (!reset_q && reset_cycles != 3'd7)
      reset_cycles <= 3'd0;
  end

  always @(posedge clk) begin
    if (reset_cycles == 3'd7 && write_valid_q)
      window_write_in_reset: assert (!reset_q) else $error("window write while the lane is in reset");
  end

endmodule
