// Length field setup: splits a token or match field into prefix bytes, 0xFF run and last byte.
module lzc_field_setup (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        two_prefix,     // 1: two prefix bytes (match offset), 0: one (token)
    input  wire [7:0]  prefix0,
    input  wire [7:0]  prefix1,
    input  wire [15:0] value,          // literal count or match length minus 4
    output reg         done,
    output reg  [32:0] field,          // {two_prefix, prefix0, prefix1, ones, rest}
    output reg  [3:0]  last_index,
    output reg  [4:0]  last_count
);

    // STAGE 1: EXTENSION NEEDED
    reg        stage1_valid;
    reg        stage1_two;
    reg [15:0] stage1_prefix;
    reg        stage1_extend;
    reg [15:0] stage1_excess;

    always @(posedge clk) begin
        if (reset)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= start;
        stage1_two    <= two_prefix;
        stage1_prefix <= {prefix0, prefix1};
        stage1_extend <= (value >= 16'd15);
        stage1_excess <= value - 16'd15;
    end

    // STAGE 2: COUNT OF 0xFF BYTES
    // excess / 255 as (x + 1 + (x >> 8)) >> 8, exact below 65,535
    reg        stage2_valid;
    reg        stage2_two;
    reg [15:0] stage2_prefix;
    reg        stage2_extend;
    reg [7:0]  stage2_excess;
    reg [7:0]  stage2_ones;

    wire [15:0] quotient_sum = stage1_excess + 16'd1 + {8'd0, stage1_excess[15:8]};

    always @(posedge clk) begin
        if (reset)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
        stage2_two    <= stage1_two;
        stage2_prefix <= stage1_prefix;
        stage2_extend <= stage1_extend;
        stage2_excess <= stage1_excess[7:0];
        stage2_ones   <= stage1_extend ? quotient_sum[15:8] : 8'd0;
    end

    // STAGE 3: LAST BYTE AND LENGTH
    // excess - 255 * ones, taken modulo 256 since it is below 255
    wire [7:0] rest   = stage2_excess + stage2_ones;
    wire [7:0] length = (stage2_two ? 8'd2 : 8'd1) + (stage2_extend ? stage2_ones + 8'd1 : 8'd0);
    wire [7:0] final_byte = length - 8'd1;

    always @(posedge clk) begin
        if (reset)
            done <= 1'b0;
        else
            done <= stage2_valid;
        field      <= {stage2_two, stage2_prefix, stage2_ones, rest};
        last_index <= final_byte[7:4];
        last_count <= {1'b0, final_byte[3:0]} + 5'd1;
    end

endmodule
