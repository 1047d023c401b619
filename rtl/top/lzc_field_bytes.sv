// Bytes of one 16-byte entry of a length field: prefix bytes, then 0xFF bytes, then the last byte.
module lzc_field_bytes (
    input  wire [32:0]  field,     // {two_prefix, prefix0, prefix1, ones, rest}
    input  wire [3:0]   index,     // entry of the field
    output reg  [127:0] data
);

    wire       two_prefix = field[32];
    wire [7:0] prefix0    = field[31:24];
    wire [7:0] prefix1    = field[23:16];
    wire [7:0] ones       = field[15:8];
    wire [7:0] rest       = field[7:0];
    wire [8:0] ones_end   = {1'b0, ones} + (two_prefix ? 9'd2 : 9'd1);

    integer j;
    reg [8:0] position;

    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            position = {1'b0, index, 4'd0} + j[8:0];
            if (position == 9'd0)
                data[j*8 +: 8] = prefix0;
            else if (position == 9'd1 && two_prefix)
                data[j*8 +: 8] = prefix1;
            else if (position < ones_end)
                data[j*8 +: 8] = 8'hFF;
            else
                data[j*8 +: 8] = rest;
        end
    end

endmodule
