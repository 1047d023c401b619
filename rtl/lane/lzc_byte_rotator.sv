// Sixteen consecutive bytes taken from two lines at a byte offset.
module lzc_byte_rotator (
  input  wire [127:0] low_line,
  input  wire [127:0] high_line,
  input  wire [3:0]   offset,
  output wire [127:0] bytes
);

  wire [255:0] both;
  wire [255:0] shifted;

  assign both = {high_line, low_line};
  assign shifted = both >> {offset, 3'b000};
  assign bytes = shifted[127:0];

endmodule
