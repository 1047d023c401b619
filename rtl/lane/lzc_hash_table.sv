// Bucketed hash table of segment positions with one bucket read, insert and write-back a cycle.
module lzc_hash_table (
  input  wire        clk,
  input  wire        clear,
  input  wire        lookup_valid,
  input  wire [11:0] lookup_hash,
  input  wire [11:0] lookup_offset,
  output wire        result_valid,
  output wire        result_hit,
  output wire [11:0] result_candidate
);

  // BUCKET READ
  // The row address goes to the macros straight from the hasher's last stage.
  wire [63:0] read_data [0:1];
  wire [63:0] write_row;
  reg         bucket_valid;
  reg  [7:0]  bucket;
  reg  [3:0]  bucket_tag;
  reg  [11:0] bucket_offset;

  genvar macro;
  generate
    for (macro = 0; macro < 2; macro = macro + 1) begin : g_macro
      lzc_sram_1r1w_128x64 u_rows (
        .clk           (clk),
        .read_enable   (lookup_valid & (lookup_hash[0] == macro)),
        .read_address  (lookup_hash[7:1]),
        .read_data     (read_data[macro]),
        .write_enable  (bucket_valid & (bucket[0] == macro)),
        .write_address (bucket[7:1]),
        .write_data    (write_row)
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (clear)
      bucket_valid <= 1'b0;
    else
      bucket_valid <= lookup_valid;
    bucket <= lookup_hash[7:0];
    bucket_tag <= lookup_hash[11:8];
    bucket_offset <= lookup_offset;
  end

  // BYPASS AND INSERT
  // A write-back lands in the macro at the same edge as the next read, which then sees the old row.
  reg         bypass_valid;
  reg  [7:0]  bypass_bucket;
  reg  [63:0] bypass_row;
  wire        bypass_hit;
  wire [63:0] row;

  assign bypass_hit = bypass_valid & (bypass_bucket == bucket);
  assign row = bypass_hit ? bypass_row : read_data[bucket[0]];
  assign write_row = {row[47:0], bucket_tag, bucket_offset};

  always @(posedge clk) begin
    if (clear)
      bypass_valid <= 1'b0;
    else
      bypass_valid <= bucket_valid;
    bypass_bucket <= bucket;
    bypass_row <= write_row;
  end

  // FILL COUNTS
  // The saturated count is written back unconditionally, so the row select alone enables the write.
  reg  [2:0] fill [0:255];
  wire [2:0] bucket_fill;
  wire [2:0] fill_next;

  assign bucket_fill = fill[bucket];
  assign fill_next = (bucket_fill == 3'd4) ? 3'd4 : bucket_fill + 3'd1;

  integer index;
  always @(posedge clk) begin
    if (clear) begin
      for (index = 0; index < 256; index = index + 1)
        fill[index] <= 3'd0;
    end else if (bucket_valid) begin
      fill[bucket] <= fill_next;
    end
  end

  // TAG COMPARE
  reg         compare_valid;
  reg  [63:0] compare_row;
  reg  [2:0]  compare_fill;
  reg  [3:0]  compare_tag;
  wire [3:0]  way_match;

  always @(posedge clk) begin
    if (clear)
      compare_valid <= 1'b0;
    else
      compare_valid <= bucket_valid;
    compare_row <= row;
    compare_fill <= bucket_fill;
    compare_tag <= bucket_tag;
  end

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      assign way_match[way] = (compare_fill > way) & (compare_row[16*way+15:16*way+12] == compare_tag);
    end
  endgenerate

  assign result_valid = compare_valid;
  assign result_hit = |way_match;
  assign result_candidate = way_match[0] ? compare_row[11:0] :
                            way_match[1] ? compare_row[27:16] :
                            way_match[2] ? compare_row[43:32] :
                            compare_row[59:48];

endmodule
