`timescale 1ps/1ps

module vsa_result_tb;

  logic             clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             job_start = 1'b0;
  logic [12:0]      cfg_n = 13'd1;
  logic [7:0]       tile_out_valid = '0;
  logic [7:0]       tile_out_ready;
  logic [7:0][31:0] tile_out_data = '0;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [255:0]     res_data;
  logic             res_last;
  logic             query_taken;
  logic             job_done;

  int errors = 0;
  int seed;
  int seed_state;                  // $urandom may change its argument

  always #500 clk = ~clk;

  vsa_result dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .job_start      (job_start),
    .cfg_n          (cfg_n),
    .tile_out_valid (tile_out_valid),
    .tile_out_ready (tile_out_ready),
    .tile_out_data  (tile_out_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .query_taken    (query_taken),
    .job_done       (job_done)
  );

  function automatic logic [31:0] pattern(input int job, input int query, input int tile, input int beat);
    return {4'(job), 12'(query), 4'(tile), 4'(beat), 8'hA5 ^ 8'(query * 7 + tile * 3 + beat)};
  endfunction

  // TILE MODELS
  // Each tile offers its own queries on its own schedule and holds a beat
  // until it is taken.
  int job = 0;
  int queries = 0;
  int tile_query [8];
  int tile_beat [8];
  int taken_beats = 0;
  int valid_rate = 3;

  always @(posedge clk) begin
    #100;
    for (int t = 0; t < 8; t++) begin
      if (!core_rst_n) begin
        tile_out_valid[t] = 1'b0;
      end else if (!tile_out_valid[t] && tile_query[t] < queries && $urandom_range(valid_rate, 0) != 0) begin
        tile_out_valid[t] = 1'b1;
        tile_out_data[t] = pattern(job, tile_query[t], t, tile_beat[t]);
      end
    end
  end

  logic [7:0] taken;

  always @(posedge clk) begin
    taken = tile_out_valid & tile_out_ready & {8{core_rst_n}};
    for (int t = 0; t < 8; t++) begin
      if (taken[t]) begin
        taken_beats++;
        tile_beat[t] = tile_beat[t] + 1;
        if (tile_beat[t] == 8) begin
          tile_beat[t] = 0;
          tile_query[t] = tile_query[t] + 1;
        end
      end
    end
    #1;
    tile_out_valid = tile_out_valid & ~taken;
  end

  // STREAM CHECK
  int out_query = 0;
  int out_tile = 0;
  int beats_out = 0;
  int taken_pulses = 0;
  int done_pulses = 0;
  int stall_percent = 50;           // chance of res_ready low in a cycle
  logic [255:0] expected;

  always @(posedge clk) begin
    if (core_rst_n) begin
      if (query_taken) taken_pulses++;
      if (job_done) done_pulses++;
      if (res_valid && res_ready) begin
        for (int k = 0; k < 8; k++) expected[32*k +: 32] = pattern(job, out_query, out_tile, k);
        if (out_query >= queries) begin
          errors++;
          $display("ERROR %0t: beat after the end of job %0d", $time, job);
        end else if (res_data !== expected) begin
          errors++;
          if (errors < 20) $display("ERROR %0t: query %0d tile %0d: %h, expected %h", $time, out_query, out_tile, res_data, expected);
        end
        if (res_last !== (out_query == queries - 1 && out_tile == 7)) begin
          errors++;
          $display("ERROR %0t: res_last %b at query %0d tile %0d", $time, res_last, out_query, out_tile);
        end
        beats_out++;
        out_tile++;
        if (out_tile == 8) begin
          out_tile = 0;
          out_query++;
        end
      end
    end
    #100;
    res_ready = $urandom_range(99, 0) >= stall_percent;
  end

  // query_taken must not come before all 64 beats of that query were taken.
  always @(posedge clk) begin
    if (core_rst_n && query_taken) begin
      for (int t = 0; t < 8; t++) begin
        if (tile_query[t] < taken_pulses) begin
          errors++;
          $display("ERROR %0t: query_taken %0d before tile %0d finished it", $time, taken_pulses, t);
        end
      end
    end
  end

  task automatic new_job(input int n);
    job++;
    queries = n;
    for (int t = 0; t < 8; t++) begin
      tile_query[t] = 0;
      tile_beat[t] = 0;
    end
    out_query = 0;
    out_tile = 0;
    taken_pulses = 0;
    done_pulses = 0;
    @(posedge clk);
    #200;
    cfg_n = 13'(n);
    job_start = 1'b1;
    @(posedge clk);
    #200;
    job_start = 1'b0;
  endtask

  task automatic run_job(input int n);
    int cycles;
    new_job(n);
    cycles = 0;
    while (done_pulses == 0 && cycles < 100 * n + 1000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (out_query != n || out_tile != 0 || done_pulses != 1 || taken_pulses != n) begin
      errors++;
      $display("ERROR job %0d: %0d queries out, %0d done pulses, %0d query_taken pulses, expected %0d",
        job, out_query, done_pulses, taken_pulses, n);
    end
  endtask

  // Fills the store with res_ready held low, then resets. No beat of the old
  // job may appear afterwards.
  task automatic reset_when_full(input int length);
    stall_percent = 0;
    new_job(20);
    @(posedge clk);
    #300;
    force res_ready = 1'b0;
    repeat (60) @(posedge clk);
    #300;
    if (!res_valid) begin
      errors++;
      $display("ERROR store not holding a beat before the reset");
    end
    core_rst_n = 1'b0;
    release res_ready;
    repeat (length) @(posedge clk);
    #300;
    core_rst_n = 1'b1;
    queries = 0;
    for (int i = 0; i < 30; i++) begin
      @(posedge clk);
      #300;
      if (res_valid) begin
        errors++;
        $display("ERROR %0t: stale beat after reset", $time);
      end
    end
    stall_percent = 50;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    for (int t = 0; t < 8; t++) begin
      tile_query[t] = 0;
      tile_beat[t] = 0;
    end
    repeat (4) @(posedge clk);
    #300;
    core_rst_n = 1'b1;

    run_job(1);
    run_job(5);
    stall_percent = 0;
    run_job(7);
    stall_percent = 90;
    valid_rate = 20;
    run_job(40);
    stall_percent = 50;
    valid_rate = 1;
    run_job(33);
    reset_when_full(2);
    run_job(4);
    reset_when_full(8);
    run_job(12);

    $display("vsa_result_tb seed %0d: %0d jobs, %0d beats in, %0d beats out, %0d errors",
      seed, job, taken_beats, beats_out, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
