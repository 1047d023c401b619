// Two output halves written by the sequence encoder and read by the stitcher.
module lzc_output_memory (
  input  wire         clk,
  input  wire         write_valid,
  input  wire         write_half,
  input  wire [7:0]   write_line,
  input  wire [127:0] write_data,
  input  wire         stitch_valid,
  input  wire         stitch_half,
  input  wire [7:0]   stitch_line,
  input  wire         stitch_data_half,
  output wire [127:0] stitch_data
);

  // ACCESS SELECT PER HALF
  // The encoder write wins over a stitcher read of the same half.
  wire [1:0]   write_select;
  wire [1:0]   stitch_select;
  wire [1:0]   enable;
  wire [7:0]   address [0:1];
  wire [127:0] read_data [0:1];

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      assign write_select[half] = write_valid & (write_half == half);
      assign stitch_select[half] = stitch_valid & (stitch_half == half);
      assign enable[half] = write_select[half] | stitch_select[half];
      assign address[half] = write_select[half] ? write_line : stitch_line;

      lzc_sram_sp_256x64 u_low (
        .clk        (clk),
        .enable     (enable[half]),
        .write      (write_select[half]),
        .address    (address[half]),
        .write_data (write_data[63:0]),
        .read_data  (read_data[half][63:0])
      );

      lzc_sram_sp_256x64 u_high (
        .clk        (clk),
        .enable     (enable[half]),
        .write      (write_select[half]),
        .address    (address[half]),
        .write_data (write_data[127:64]),
        .read_data  (read_data[half][127:64])
      );
    end
  endgenerate

  assign stitch_data = stitch_data_half ? read_data[1] : read_data[0];

endmodule
