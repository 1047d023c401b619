// Shifts a random pattern through every scan chain of a final netlist in shift mode.
`timescale 1ns / 10ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN = 64;  // bits checked at each chain output
  localparam time HALF_PERIOD = 5ns;  // 100 MHz shift clock

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Only the clocks and the scan ports are driven; shift mode holds scan_en
  // and scan_mode at 1, so every flop takes its scan input and every clock
  // gate passes the clock.
`ifdef SCAN_TOP
  lzc_top dut (
    .clk        (clk),
    .ahb_hclk   (clk),
    .rst_n      (1'b1),
    .ahb_hresetn(1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lzc_lane dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(HALF_PERIOD) clk = ~clk;

  // CHAINS
  // One line a chain from the netlist trace: index, flops, inverting stages.
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][1:PATTERN];
  int errors [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    int flops;
    int inversions;
    int longest;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: FAIL, no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: FAIL, cannot read %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, flops, inversions) != 3 || index != chain || flops < 1) begin
        $fatal(1, "scan shift: FAIL, line %0d of %s is not chain %0d", chain + 1, path, chain);
      end
      length[chain] = flops;
      invert[chain] = inversions[0];
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);

    // PATTERN
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 1; bit_index <= PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      errors[chain] = 0;
    end

    // SHIFT
    // The bit driven before edge c reaches the chain output after edge
    // c + length - 1, inverted once for each inverting stage.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
    for (int edge_count = 1; edge_count < longest + PATTERN; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_count - length[chain] + 1;
        if (bit_index >= 1 && bit_index <= PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ invert[chain])) begin
            errors[chain]++;
          end
        end
        bit_index = edge_count + 1;
        scan_in[chain] = bit_index <= PATTERN ? pattern[chain][bit_index] : 1'($urandom);
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %0d of %0d bits wrong at scan_out[%0d]", chain, length[chain],
               errors[chain], PATTERN, chain);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift: PASS, %0d chains, %0d bits each", CHAINS, PATTERN);
    $finish;
  end

endmodule
