`timescale 1ps/1ps

module vsa_merge_tb;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [12:0] cfg_n = 13'd4096;
  logic [7:0]  nv_count = '0;
  logic [7:0]  ns_count = 8'd1;
  logic        build_start = 1'b0;
  logic [5:0]  build_block = '0;
  logic        build_done;
  logic [8:0]  list_len;
  logic        sel_rd_en;
  logic [7:0]  sel_rd_addr;
  logic [31:0] sel_rd_data;
  logic        kp_ce;
  logic        kp_we;
  logic [7:0]  kp_addr;
  logic [31:0] kp_wdata;
  logic [31:0] kp_rdata;
  logic        iter_start = 1'b0;
  logic [5:0]  iter_block = '0;
  logic        key_valid;
  logic        key_ready = 1'b0;
  logic [11:0] key;
  logic        key_last;
  logic        busy;

  logic        loading = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [31:0] load_data = '0;

  int errors = 0;
  int seed;
  int seed_state;                  // $urandom may change its argument

  always #500 clk = ~clk;

  vsa_merge dut (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .cfg_n       (cfg_n),
    .nv_count    (nv_count),
    .ns_count    (ns_count),
    .build_start (build_start),
    .build_block (build_block),
    .build_done  (build_done),
    .list_len    (list_len),
    .sel_rd_en   (sel_rd_en),
    .sel_rd_addr (sel_rd_addr),
    .sel_rd_data (sel_rd_data),
    .kp_ce       (kp_ce),
    .kp_we       (kp_we),
    .kp_addr     (kp_addr),
    .kp_wdata    (kp_wdata),
    .kp_rdata    (kp_rdata),
    .iter_start  (iter_start),
    .iter_block  (iter_block),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key         (key),
    .key_last    (key_last),
    .busy        (busy)
  );

  vsa_sram_256x32 u_sel (
    .clk   (clk),
    .ce    (loading | sel_rd_en),
    .we    (loading),
    .addr  (loading ? load_addr : sel_rd_addr),
    .wdata (load_data),
    .rdata (sel_rd_data)
  );

  vsa_sram_256x32 u_keypos (
    .clk   (clk),
    .ce    (kp_ce),
    .we    (kp_we),
    .addr  (kp_addr),
    .wdata (kp_wdata),
    .rdata (kp_rdata)
  );

  // SELECTIONS
  int vertical [0:127];
  int slash [0:127];
  int nv;
  int ns;
  bit pick [0:4095];
  int drawn [0:127];

  // Draws k distinct values from first..last in ascending order, near the
  // low end when dense is set.
  task automatic draw(input int first, input int last, input int k, input bit dense);
    int span;
    int count;
    for (int i = 0; i < 4096; i++) pick[i] = 0;
    span = last - first + 1;
    if (dense && span > 2 * k) span = 2 * k;
    count = 0;
    while (count < k) begin
      int value;
      value = first + $urandom_range(span - 1, 0);
      if (!pick[value]) begin
        pick[value] = 1;
        count++;
      end
    end
    count = 0;
    for (int i = first; i <= last; i++) begin
      if (pick[i]) begin
        drawn[count] = i;
        count++;
      end
    end
  endtask

  task automatic write_sel(input int addr, input int value);
    @(posedge clk);
    #100;
    loading = 1'b1;
    load_addr = 8'(addr);
    load_data = 32'(value);
    @(posedge clk);
    #100;
    loading = 1'b0;
  endtask

  // REFERENCE LIST
  bit in_list [2][0:4095];
  int reference_len [2];

  task automatic reference(input int n, input int block);
    int t;
    int len;
    int bank;
    bank = block % 2;
    t = (64 * block + 63 < n) ? 64 * block + 63 : n - 1;
    for (int i = 0; i < 4096; i++) in_list[bank][i] = 0;
    len = 0;
    for (int i = 0; i < nv; i++) begin
      if (vertical[i] <= t && len < 256) begin
        in_list[bank][vertical[i]] = 1;
        len++;
      end
    end
    for (int j = 0; j < ns; j++) begin
      for (int k = 64 * block - slash[j]; k <= t - slash[j]; k++) begin
        if (k >= 0 && len < 256 && !in_list[bank][k]) begin
          in_list[bank][k] = 1;
          len++;
        end
      end
    end
    reference_len[bank] = len;
  endtask

  // BUILD AND ITERATE
  int build_cycles_max = 0;
  int gaps = 0;
  int keys_seen = 0;

  task automatic build(input int n, input int block);
    int cycles;
    reference(n, block);
    @(posedge clk);
    #100;
    build_start = 1'b1;
    build_block = 6'(block);
    @(posedge clk);
    #100;
    build_start = 1'b0;
    cycles = 1;
    while (!build_done) begin
      @(posedge clk);
      #100;
      cycles++;
      if (cycles > 10000) begin
        errors++;
        $display("ERROR build of block %0d never ends", block);
        return;
      end
    end
    if (cycles > build_cycles_max) build_cycles_max = cycles;
    if (int'(list_len) != reference_len[block % 2]) begin
      errors++;
      $display("ERROR N %0d block %0d: list_len %0d, expected %0d", n, block, list_len, reference_len[block % 2]);
    end
  endtask

  task automatic iterate(input int n, input int block, input bit stall);
    int expected_key;
    int count;
    int bank;
    int cycles;
    bit started;
    bank = block % 2;
    @(posedge clk);
    #100;
    iter_start = 1'b1;
    iter_block = 6'(block);
    key_ready = stall ? 1'($urandom_range(1, 0)) : 1'b1;
    @(posedge clk);
    #100;
    iter_start = 1'b0;
    expected_key = 0;
    count = 0;
    cycles = 0;
    started = 0;
    forever begin
      while (expected_key < 4096 && !in_list[bank][expected_key]) expected_key++;
      if (key_valid && key_ready) begin
        started = 1;
        if (expected_key >= 4096 || int'(key) != expected_key) begin
          errors++;
          if (errors < 20) $display("ERROR N %0d block %0d: key %0d, expected %0d", n, block, key, expected_key);
        end
        count++;
        expected_key++;
        while (expected_key < 4096 && !in_list[bank][expected_key]) expected_key++;
        if (key_last != (expected_key >= 4096)) begin
          errors++;
          $display("ERROR N %0d block %0d: key_last %b at key %0d", n, block, key_last, key);
        end
        if (key_last) break;
      end else if (started && !stall) begin
        gaps++;
      end
      @(posedge clk);
      #100;
      key_ready = stall ? 1'($urandom_range(1, 0)) : 1'b1;
      cycles++;
      if (cycles > 10000) begin
        errors++;
        $display("ERROR iteration of block %0d never ends", block);
        break;
      end
    end
    keys_seen += count;
    if (count != reference_len[bank]) begin
      errors++;
      $display("ERROR block %0d: %0d keys, expected %0d", block, count, reference_len[bank]);
    end
    @(posedge clk);
    #100;
    key_ready = 1'b0;
    if (busy) begin
      @(posedge clk);
      #100;
      if (busy) begin
        errors++;
        $display("ERROR iterator still busy after the last key");
      end
    end
  endtask

  task automatic run_case(input int n, input int nv_in, input int ns_in, input int style);
    int blocks;
    int block;
    nv = (nv_in < n) ? nv_in : n;
    ns = (ns_in < n) ? ns_in : n;
    // Style 4 is the longest build: 128 verticals inside the union of 128
    // adjacent bands, so nothing is capped and every band is read.
    if (style == 4) begin
      draw(n - 191, n - 1, nv, 1'b0);
      foreach (drawn[i]) vertical[i] = drawn[i];
      for (int j = 0; j < ns; j++) slash[j] = j;
    end else begin
      draw(0, n - 1, nv, style == 1);
      foreach (drawn[i]) vertical[i] = drawn[i];
      draw(1, n - 1 > 0 ? n - 1 : 1, ns - 1, style != 0);
      foreach (drawn[i]) slash[i] = drawn[i];
      for (int j = ns - 1; j > 0; j--) slash[j] = slash[j - 1];
      slash[0] = 0;
    end
    for (int i = 0; i < nv; i++) write_sel(i, vertical[i] | (style == 3 ? 32'hFFFF_0000 : 0));
    for (int j = 0; j < ns; j++) write_sel(128 + j, slash[j]);
    cfg_n = 13'(n);
    nv_count = 8'(nv);
    ns_count = 8'(ns);
    blocks = (n + 63) / 64;

    // Block 0, the last block and two neighbours in the middle
    build(n, 0);
    iterate(n, 0, 1'b0);
    block = blocks - 1;
    build(n, block);
    iterate(n, block, 1'b1);
    if (blocks > 2) begin
      block = $urandom_range(blocks - 2, 0);
      build(n, block);
      build(n, block + 1);
      iterate(n, block, 1'b0);
      iterate(n, block + 1, 1'b0);
      iterate(n, block, 1'b1);
    end
  endtask

  int cases = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    repeat (4) @(posedge clk);
    #100;
    core_rst_n = 1'b1;

    run_case(4096, 128, 128, 0);
    run_case(4096, 128, 128, 1);
    run_case(4096, 128, 128, 2);
    run_case(4096, 0, 1, 0);
    run_case(4096, 128, 1, 0);
    run_case(4096, 0, 128, 2);
    run_case(1, 1, 1, 0);
    run_case(1, 0, 1, 0);
    run_case(63, 10, 5, 2);
    run_case(65, 128, 128, 1);
    run_case(100, 50, 128, 2);
    run_case(4000, 128, 128, 1);
    run_case(4096, 128, 128, 4);
    cases += 13;
    // Core reset in the middle of a build and of an iteration
    for (int i = 0; i < 6; i++) begin
      @(posedge clk);
      #100;
      build_start = i % 2 == 0;
      iter_start = i % 2 == 1;
      build_block = 6'd63;
      iter_block = 6'd63;
      key_ready = 1'b1;
      @(posedge clk);
      #100;
      build_start = 1'b0;
      iter_start = 1'b0;
      repeat ($urandom_range(300, 1)) @(posedge clk);
      #100;
      core_rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #100;
      if (busy || key_valid || kp_ce || sel_rd_en) begin
        errors++;
        $display("ERROR merge active in reset");
      end
      core_rst_n = 1'b1;
      key_ready = 1'b0;
      run_case(4096, 128, 128, i % 5);
      cases++;
    end

    for (int i = 0; i < 60; i++) begin
      run_case($urandom_range(4096, 1), $urandom_range(128, 0), $urandom_range(128, 1), $urandom_range(3, 0));
      cases++;
    end

    $display("vsa_merge_tb seed %0d: %0d cases, %0d keys, longest build %0d cycles, %0d gaps, %0d errors",
      seed, cases, keys_seen, build_cycles_max, gaps, errors);
    if (errors == 0 && gaps == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
