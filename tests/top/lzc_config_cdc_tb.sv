`timescale 1ns/1ps

module lzc_config_cdc_tb;

  localparam int TRIALS = 48;
  localparam int WINDOW = 2000;          // AHB cycles in which transfers are counted
  localparam int RATE_LIMIT = 3;         // transfers a window may differ from the power-on count
  localparam int EDGES = 400000;

  // CLOCKS
  // The AHB clock's offset is no multiple of either period, so the phase
  // between the clocks drifts through every value.
  real core_period_ns = 0.943;
  real ahb_period_ns = 2.0;
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_reset = 1'b1;
  logic ahb_reset = 1'b1;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #0.618;
    forever #(ahb_period_ns / 2.0) ahb_clk = ~ahb_clk;
  end

  // DUT
  // SKIP_SHIFT changes after every AHB edge, so every copy differs from the
  // last and every transfer shows at the core's output. AHB edge n samples
  // n mod 16.
  logic [3:0] skip_shift = 4'd0;
  logic [3:0] config_skip_shift;
  logic config_valid;
  logic config_clear;

  lzc_config_cdc dut (
    .ahb_clk (ahb_clk),
    .ahb_reset (ahb_reset),
    .skip_shift (skip_shift),
    .clear_write (1'b0),
    .core_clk (core_clk),
    .core_reset (core_reset),
    .config_skip_shift (config_skip_shift),
    .config_valid (config_valid),
    .config_clear (config_clear)
  );

  // RESULTS
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("ERROR [%.3f ns] %s", $realtime, message);
  endfunction

  // AHB EDGES
  int ahb_edge = 0;
  realtime ahb_edge_time [EDGES];

  always @(posedge ahb_clk) begin
    if (ahb_edge < EDGES) ahb_edge_time[ahb_edge] = $realtime;
    ahb_edge++;
    #(ahb_period_ns * 0.2);
    skip_shift <= 4'(ahb_edge);
  end

  // TAKES
  // The core's copy is read at the falling edge after each rising edge. A
  // new value v was taken at that rising edge from the held copy written at
  // the last AHB edge n with n mod 16 = v. A take less than one core
  // period after that write took a copy that was still changing.
  realtime core_edge_time = 0.0;
  logic [3:0] last_copy = 4'd0;
  bit taking = 1'b0;
  int takes = 0;
  int torn = 0;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(negedge core_clk) begin
    int written;
    if (!core_reset && config_valid && config_skip_shift !== last_copy) begin
      takes++;
      written = -1;
      for (int edge_index = ahb_edge - 1; edge_index >= 0 && edge_index >= ahb_edge - 16; edge_index--)
        if (ahb_edge_time[edge_index] <= core_edge_time && 4'(edge_index) == config_skip_shift) begin
          written = edge_index;
          break;
        end
      if (written < 0) begin
        if (taking) fail($sformatf("core copy %0d matches no recent write", config_skip_shift));
      end else if (taking && core_edge_time - ahb_edge_time[written] < core_period_ns) begin
        torn++;
        if (torn <= 5)
          fail($sformatf("copy %0d taken %.3f ns after it was written, less than one core period", config_skip_shift,
                         core_edge_time - ahb_edge_time[written]));
      end
    end
    last_copy = config_skip_shift;
  end

  initial begin
    #400us;
    fail("watchdog: no end after 400 us");
    $display("BENCH FAIL lzc_config_cdc: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  // RESETS
  task automatic both_resets();
    core_reset = 1'b1;
    ahb_reset = 1'b1;
    repeat (10) @(posedge ahb_clk);
    #(ahb_period_ns * 0.2);
    ahb_reset = 1'b0;
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_reset = 1'b0;
  endtask

  // One domain alone, low at exactly the given number of its rising edges
  task automatic lone_reset(input bit ahb, input int edges, input real phase);
    if (ahb) begin
      @(posedge ahb_clk);
      #(ahb_period_ns * phase);
      ahb_reset = 1'b1;
      repeat (edges) @(posedge ahb_clk);
      #(ahb_period_ns * phase);
      ahb_reset = 1'b0;
    end else begin
      @(posedge core_clk);
      #(core_period_ns * phase);
      core_reset = 1'b1;
      repeat (edges) @(posedge core_clk);
      #(core_period_ns * phase);
      core_reset = 1'b0;
    end
  endtask

  task automatic count_window(output int count);
    repeat (20) @(posedge ahb_clk);
    takes = 0;
    taking = 1'b1;
    repeat (WINDOW) @(posedge ahb_clk);
    taking = 1'b0;
    count = takes;
  endtask

  // TRIALS
  // Each trial starts from both resets, waits a number of core cycles that
  // moves with the trial, resets one domain for 1 to 4 AHB or 1 to 6 core
  // edges, and counts the transfers of the next 2,000 AHB cycles.
  initial begin
    int baseline;
    int count;
    int wrong_rate;
    bit ahb;
    string domain;
    int edges;
    real phase;
    both_resets();
    count_window(baseline);
    $display("power-on: %0d transfers in %0d AHB cycles", baseline, WINDOW);
    if (baseline < 400 || baseline > 620)
      fail($sformatf("%0d transfers in %0d AHB cycles after both resets, not one in about four", baseline, WINDOW));

    wrong_rate = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      ahb = trial % 2 == 0;
      domain = "core";
      if (ahb) domain = "AHB";
      edges = ahb ? 1 + trial / 2 % 4 : 1 + trial / 2 % 6;
      phase = 0.05 + 0.9 * ((trial * 0.6180339887) - $floor(trial * 0.6180339887));
      both_resets();
      repeat (30 + trial * 37 % 53) @(posedge core_clk);
      lone_reset(ahb, edges, phase);
      count_window(count);
      if (count < baseline - RATE_LIMIT || count > baseline + RATE_LIMIT) begin
        wrong_rate++;
        fail($sformatf("trial %0d, %s reset of %0d edges: %0d transfers in %0d AHB cycles, %0d after both resets",
                       trial, domain, edges, count, WINDOW, baseline));
      end
    end
    $display("%0d of %0d lone resets changed the transfer rate, %0d torn takes", wrong_rate, TRIALS, torn);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL lzc_config_cdc: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
