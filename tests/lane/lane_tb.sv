// Lane-level harness: loads one segment, serves the crossbar port from the whole chunk and dumps the output half.
module lane_tb;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg [127:0] chunk [0:2047];
  integer lane;
  integer last;
  integer half;
  integer skip_shift;
  integer stall_percent;
  integer bank_percent;
  integer seed;
  integer limit_cycles;
  integer slots;
  integer late;
  integer stop_at;
  integer reset_at;
  integer reset_write;
  integer force_offset;
  reg [1023:0] chunk_file;
  reg [1023:0] chunk_file2;
  reg [1023:0] out_file;

  // DUT PORTS
  reg          ctl_reset = 1'b1;
  reg  [2:0]   ctl_lane_id = 3'd0;
  reg          ctl_last = 1'b0;
  reg          ctl_start = 1'b0;
  reg          ctl_half = 1'b0;
  reg          ctl_stop = 1'b0;
  reg  [3:0]   ctl_skip_shift = 4'd5;
  wire         sts_ready;
  wire         sts_done;
  wire [12:0]  sts_cycles;
  reg          wr_valid = 1'b0;
  reg          wr_half = 1'b0;
  reg  [7:0]   wr_line = 8'd0;
  reg  [127:0] wr_data = 128'd0;
  wire         xrq_valid;
  wire         xrq_half;
  wire [14:0]  xrq_addr;
  reg          xrs_credit = 1'b0;
  reg          xrs_valid = 1'b0;
  reg          xrs_waited = 1'b0;
  reg          xrs_half = 1'b0;
  reg  [127:0] xrs_data = 128'd0;
  reg          bkq_valid = 1'b0;
  reg          bkq_half = 1'b0;
  reg  [7:0]   bkq_line = 8'd0;
  wire         bkr_valid;
  wire         bkr_half;
  wire [127:0] bkr_data;
  wire         ho_valid;
  wire [6:0]   ho_over;
  reg          hi_valid = 1'b1;
  reg  [6:0]   hi_over = 7'd0;
  reg          ob_rd_valid = 1'b0;
  reg          ob_rd_window = 1'b0;
  reg          ob_rd_half = 1'b0;
  reg  [7:0]   ob_rd_line = 8'd0;
  wire [127:0] ob_rd_data;
  wire [6:0]   ob_skip;
  wire         ob_nomatch;
  wire [12:0]  ob_lead_len;
  wire [11:0]  ob_first_off;
  wire [12:0]  ob_first_len;
  wire [12:0]  ob_body_len;
  wire [12:0]  ob_trail_len;
  wire         ob_overflow;
  wire [3:0]   scan_out;

  lzc_lane dut (
    .clk (clk), .ctl_reset (ctl_reset), .ctl_lane_id (ctl_lane_id), .ctl_last (ctl_last),
    .ctl_start (ctl_start), .ctl_half (ctl_half), .ctl_stop (ctl_stop), .ctl_skip_shift (ctl_skip_shift),
    .sts_ready (sts_ready), .sts_done (sts_done), .sts_cycles (sts_cycles),
    .wr_valid (wr_valid), .wr_half (wr_half), .wr_line (wr_line), .wr_data (wr_data),
    .xrq_valid (xrq_valid), .xrq_half (xrq_half), .xrq_addr (xrq_addr),
    .xrs_credit (xrs_credit), .xrs_valid (xrs_valid), .xrs_waited (xrs_waited), .xrs_half (xrs_half), .xrs_data (xrs_data),
    .bkq_valid (bkq_valid), .bkq_half (bkq_half), .bkq_line (bkq_line),
    .bkr_valid (bkr_valid), .bkr_half (bkr_half), .bkr_data (bkr_data),
    .ho_valid (ho_valid), .ho_over (ho_over), .hi_valid (hi_valid), .hi_over (hi_over),
    .ob_rd_valid (ob_rd_valid), .ob_rd_window (ob_rd_window), .ob_rd_half (ob_rd_half), .ob_rd_line (ob_rd_line),
    .ob_rd_data (ob_rd_data), .ob_skip (ob_skip), .ob_nomatch (ob_nomatch), .ob_lead_len (ob_lead_len),
    .ob_first_off (ob_first_off), .ob_first_len (ob_first_len), .ob_body_len (ob_body_len),
    .ob_trail_len (ob_trail_len), .ob_overflow (ob_overflow),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'd0), .scan_out (scan_out)
  );

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function [127:0] chunk_line(input integer address);
    begin
      chunk_line = chunk[(address / 16) % 2048];
    end
  endfunction

  // CROSSBAR MODEL
  // Requests wait at least to cycle 2 in the spine queue; a random stall stands for contention.
  integer request_time [0:63];
  integer request_address [0:63];
  integer request_half [0:63];
  integer request_head = 0;
  integer request_tail = 0;
  integer response_due [0:63];
  reg [127:0] response_line [0:63];
  integer response_waited_flag [0:63];
  integer response_half_flag [0:63];
  integer response_head = 0;
  integer response_tail = 0;
  integer outstanding = 0;
  integer requests_total = 0;
  integer waited_total = 0;
  reg crossbar_enable = 1'b1;

  always @(posedge clk) begin
    xrs_credit <= 1'b0;
    xrs_valid <= 1'b0;
    if (ctl_reset) begin
      request_head = request_tail;
      response_head = response_tail;
      outstanding = 0;
    end
    if (xrq_valid) begin
      request_time[request_tail % 64] = cycle;
      request_address[request_tail % 64] = xrq_addr;
      request_half[request_tail % 64] = xrq_half;
      request_tail = request_tail + 1;
      outstanding = outstanding + 1;
      requests_total = requests_total + 1;
      if (outstanding > 8) begin
        $display("BENCH FAIL more than 8 requests without credit at cycle %0d", cycle);
        $finish;
      end
    end
    if (request_head != request_tail && request_time[request_head % 64] + 2 <= cycle &&
        ($urandom % 100) >= stall_percent) begin
      response_due[response_tail % 64] = cycle + 5 + late;
      response_line[response_tail % 64] = chunk_line(request_address[request_head % 64]);
      response_waited_flag[response_tail % 64] = (request_time[request_head % 64] + 2 != cycle);
      response_half_flag[response_tail % 64] = request_half[request_head % 64];
      if (request_time[request_head % 64] + 2 != cycle)
        waited_total = waited_total + 1;
      response_tail = response_tail + 1;
      request_head = request_head + 1;
      xrs_credit <= 1'b1;
      outstanding = outstanding - 1;
    end
    if (response_head != response_tail && response_due[response_head % 64] == cycle) begin
      xrs_valid <= 1'b1;
      xrs_data <= response_line[response_head % 64];
      xrs_waited <= response_waited_flag[response_head % 64];
      xrs_half <= response_half_flag[response_head % 64];
      response_head = response_head + 1;
    end
  end

  reg wr_busy = 1'b1;
  reg current_half = 1'b0;

  // BANK READS FROM OTHER LANES
  integer bank_line_pipe [0:3];
  integer bank_valid_pipe [0:3];
  integer bank_errors = 0;
  integer bank_reads = 0;
  integer j;

  always @(posedge clk) begin
    bkq_valid <= 1'b0;
    if (bank_percent > 0 && !ctl_reset && ($urandom % 100) < bank_percent) begin
      bkq_valid <= 1'b1;
      bkq_half <= current_half;
      bkq_line <= $urandom % 256;
    end
  end

  always @(posedge clk) begin
    bank_valid_pipe[0] <= bkq_valid;
    bank_line_pipe[0] <= bkq_line;
    for (j = 1; j < 4; j = j + 1) begin
      bank_valid_pipe[j] <= bank_valid_pipe[j-1];
      bank_line_pipe[j] <= bank_line_pipe[j-1];
    end
    if (bank_valid_pipe[2] && !wr_busy) begin
      bank_reads = bank_reads + 1;
      if (!bkr_valid || bkr_data !== chunk_line(lane * 4096 + bank_line_pipe[2] * 16)) begin
        bank_errors = bank_errors + 1;
        $display("BENCH FAIL bank read of line %0d wrong at cycle %0d", bank_line_pipe[2], cycle);
      end
    end
  end

  // A wrong offset forced onto the extender's output, which its assertion must catch
  always @(posedge clk) begin
    if (force_offset != 0 && dut.u_extender.match_valid)
      force dut.u_extender.match_offset = 12'd0;
    else
      release dut.u_extender.match_offset;
  end

  // PROFILE
  integer emits = 0;
  integer stall_lines = 0;
  integer stall_queue = 0;
  integer stall_lag = 0;
  integer hasher_end = 0;
  integer extender_end = 0;
  integer restarts = 0;
  integer extensions = 0;
  integer dispatches = 0;
  integer busy_port = 0;
  integer resolve_wait = 0;
  integer extend_cycles = 0;

  always @(posedge clk) begin
    if (dut.running) begin
      if (dut.u_hasher.emit)
        emits = emits + 1;
      else if (!dut.u_hasher.generator_done && !dut.u_hasher.lines_ready)
        stall_lines = stall_lines + 1;
      else if (!dut.u_hasher.generator_done && dut.u_hasher.lag_full && dut.u_hasher.result_count == 0)
        stall_lag = stall_lag + 1;
      else if (!dut.u_hasher.generator_done)
        stall_queue = stall_queue + 1;
      if (dut.hasher_done && hasher_end == 0)
        hasher_end = cycle - start_cycle;
      if (dut.extender_done && extender_end == 0)
        extender_end = cycle - start_cycle;
      if (dut.u_extender.mispredict)
        restarts = restarts + 1;
      if (dut.u_extender.start_extend)
        extensions = extensions + 1;
      if (dut.u_extender.dispatch)
        dispatches = dispatches + 1;
      if (dut.xrq_valid)
        busy_port = busy_port + 1;
      if (dut.u_extender.resolve_ready && dut.u_extender.dispatched[dut.u_extender.resolve_index] &&
          !dut.u_extender.result_available)
        resolve_wait = resolve_wait + 1;
      if (dut.u_extender.extending)
        extend_cycles = extend_cycles + 1;
    end
  end

  task clear_profile;
    begin
      emits = 0;
      stall_lines = 0;
      stall_queue = 0;
      stall_lag = 0;
      hasher_end = 0;
      extender_end = 0;
      restarts = 0;
      extensions = 0;
      dispatches = 0;
      busy_port = 0;
      resolve_wait = 0;
      extend_cycles = 0;
    end
  endtask

  // STIMULUS
  integer i;
  integer fd;
  integer start_cycle;
  integer done_cycle;
  integer slot;
  reg [127:0] line_data;

  task load_chunk(input [1023:0] name);
    begin
      $readmemh(name, chunk);
    end
  endtask

  task write_segment(input integer which_half);
    begin
      wr_busy = 1'b1;
      for (i = 0; i < 256; i = i + 1) begin
        @(posedge clk);
        wr_valid <= 1'b1;
        wr_half <= which_half[0];
        wr_line <= i[7:0];
        wr_data <= chunk_line(lane * 4096 + i * 16);
      end
      @(posedge clk);
      wr_valid <= 1'b0;
      repeat (4) @(posedge clk);
      wr_busy = 1'b0;
    end
  endtask

  task run_slot(input integer which_half);
    begin
      @(posedge clk);
      ctl_start <= 1'b1;
      ctl_half <= which_half[0];
      start_cycle = cycle;
      @(posedge clk);
      ctl_start <= 1'b0;
      // sts_done of the previous slot falls a few cycles after the start
      repeat (4) @(posedge clk);
      while (!sts_done && cycle - start_cycle < limit_cycles &&
             !(slot == 0 && stop_at > 0 && cycle - start_cycle >= stop_at) &&
             !(slot == 0 && reset_at > 0 && cycle - start_cycle >= reset_at))
        @(posedge clk);
      if (slot == 0 && reset_at > 0) begin
        // Reset in mid-slot, then a window write in the first cycle the lane reports ready
        ctl_reset <= 1'b1;
        repeat (6) @(posedge clk);
        ctl_reset <= 1'b0;
        while (!sts_ready) @(posedge clk);
      end
      done_cycle = cycle;
      if (!sts_done)
        ctl_stop <= 1'b1;
      @(posedge clk);
      ctl_stop <= 1'b0;
    end
  endtask

  // Stitcher reads return 3 cycles after the request at the port
  reg [127:0] out_lines [0:255];
  integer read_valid_pipe [0:3];
  integer read_line_pipe [0:3];

  always @(posedge clk) begin
    read_valid_pipe[0] <= ob_rd_valid;
    read_line_pipe[0] <= ob_rd_line;
    for (j = 1; j < 4; j = j + 1) begin
      read_valid_pipe[j] <= read_valid_pipe[j-1];
      read_line_pipe[j] <= read_line_pipe[j-1];
    end
    if (read_valid_pipe[2])
      out_lines[read_line_pipe[2]] <= ob_rd_data;
  end

  task dump_output(input integer which_half, input integer file);
    begin
      for (i = 0; i < 256; i = i + 1) begin
        @(posedge clk);
        ob_rd_valid <= 1'b1;
        ob_rd_window <= 1'b0;
        ob_rd_half <= which_half[0];
        ob_rd_line <= i[7:0];
      end
      @(posedge clk);
      ob_rd_valid <= 1'b0;
      repeat (6) @(posedge clk);
      for (i = 0; i < 256; i = i + 1)
        $fdisplay(file, "line %0d %032x", i, out_lines[i]);
    end
  endtask

  initial begin
    if (!$value$plusargs("chunk=%s", chunk_file)) chunk_file = "chunk.hex";
    if (!$value$plusargs("chunk2=%s", chunk_file2)) chunk_file2 = chunk_file;
    if (!$value$plusargs("out=%s", out_file)) out_file = "lane_out.txt";
    if (!$value$plusargs("lane=%d", lane)) lane = 0;
    if (!$value$plusargs("last=%d", last)) last = 0;
    if (!$value$plusargs("half=%d", half)) half = 0;
    if (!$value$plusargs("skip=%d", skip_shift)) skip_shift = 5;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("bank=%d", bank_percent)) bank_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit=%d", limit_cycles)) limit_cycles = 20000;
    if (!$value$plusargs("slots=%d", slots)) slots = 1;
    if (!$value$plusargs("late=%d", late)) late = 0;
    if (!$value$plusargs("stop_at=%d", stop_at)) stop_at = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("reset_write=%d", reset_write)) reset_write = 0;
    if (!$value$plusargs("force_offset=%d", force_offset)) force_offset = 0;
    j = $urandom(seed);
    fd = $fopen(out_file, "w");
    ctl_lane_id = lane[2:0];
    ctl_last = last[0];
    ctl_skip_shift = skip_shift[3:0];
    repeat (5) @(posedge clk);
    if (reset_write) begin
      // A window write while the lane is in reset, which its assertion must catch
      wr_valid <= 1'b1;
      @(posedge clk);
      wr_valid <= 1'b0;
    end
    ctl_reset <= 1'b0;
    while (!sts_ready) @(posedge clk);
    for (slot = 0; slot < slots; slot = slot + 1) begin
      if (slot == 1)
        load_chunk(chunk_file2);
      else if (slot == 0)
        load_chunk(chunk_file);
      current_half = half[0] ^ slot[0];
      write_segment(half ^ (slot & 1));
      run_slot(half ^ (slot & 1));
      $fdisplay(fd, "slot %0d done %0d cycles %0d requests %0d waited %0d", slot, sts_done, sts_cycles, requests_total, waited_total);
      $fdisplay(fd, "profile emits %0d stall_lines %0d stall_queue %0d stall_lag %0d hasher_end %0d extender_end %0d restarts %0d extensions %0d dispatches %0d port %0d resolve_wait %0d extend_cycles %0d",
                emits, stall_lines, stall_queue, stall_lag, hasher_end, extender_end, restarts, extensions,
                dispatches, busy_port, resolve_wait, extend_cycles);
      clear_profile;
      $fdisplay(fd, "desc nomatch %0d lead %0d first_off %0d first_len %0d body %0d trail %0d overflow %0d over %0d skip %0d",
                ob_nomatch, ob_lead_len, ob_first_off, ob_first_len, ob_body_len, ob_trail_len, ob_overflow, ho_over, ob_skip);
      dump_output(half ^ (slot & 1), fd);
    end
    $fdisplay(fd, "bank reads %0d errors %0d", bank_reads, bank_errors);
    $fclose(fd);
    $display("harness finished at cycle %0d", cycle);
    $finish;
  end

endmodule
