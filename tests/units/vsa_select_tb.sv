`timescale 1ps/1ps

module vsa_select_tb;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         start = 1'b0;
  logic [12:0]  cfg_n = 13'd4096;
  logic [7:0]   cfg_nv = 8'd64;
  logic [7:0]   cfg_ns = 8'd64;

  logic         col_rd_en;
  logic [7:0]   col_rd_addr;
  logic [255:0] col_rd_data;
  logic         diag_rd_en;
  logic [7:0]   diag_rd_addr;
  logic [255:0] diag_rd_data;
  logic         sel_wr_en;
  logic [7:0]   sel_wr_addr;
  logic [31:0]  sel_wr_data;
  logic         done;
  logic [7:0]   nv_count;
  logic [7:0]   ns_count;

  logic         loading = 1'b0;
  logic         load_we = 1'b0;
  logic [7:0]   load_addr = '0;
  logic [255:0] load_col = '0;
  logic [255:0] load_diag = '0;

  int errors = 0;
  int seed;
  int seed_state;                  // $urandom may change its argument

  always #500 clk = ~clk;

  vsa_select dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .start        (start),
    .cfg_n        (cfg_n),
    .cfg_nv       (cfg_nv),
    .cfg_ns       (cfg_ns),
    .col_rd_en    (col_rd_en),
    .col_rd_addr  (col_rd_addr),
    .col_rd_data  (col_rd_data),
    .diag_rd_en   (diag_rd_en),
    .diag_rd_addr (diag_rd_addr),
    .diag_rd_data (diag_rd_data),
    .sel_wr_en    (sel_wr_en),
    .sel_wr_addr  (sel_wr_addr),
    .sel_wr_data  (sel_wr_data),
    .done         (done),
    .nv_count     (nv_count),
    .ns_count     (ns_count)
  );

  // RAMS
  vsa_sram_256x256 u_colsum (
    .clk   (clk),
    .ce    (loading ? load_we : col_rd_en),
    .we    (loading),
    .addr  (loading ? load_addr : col_rd_addr),
    .wdata (load_col),
    .rdata (col_rd_data)
  );

  vsa_sram_256x256 u_diagsum (
    .clk   (clk),
    .ce    (loading ? load_we : diag_rd_en),
    .we    (loading),
    .addr  (loading ? load_addr : diag_rd_addr),
    .wdata (load_diag),
    .rdata (diag_rd_data)
  );

  // SELECTIONS WRITE MONITOR
  logic        aborted_run = 1'b0;   // writes of a run cut by reset are not checked
  logic [11:0] written [0:255];
  logic        written_valid [0:255];
  int          write_count;

  always @(posedge clk) begin
    if (sel_wr_en && core_rst_n) begin
      if (written_valid[sel_wr_addr] && !aborted_run) begin
        errors++;
        $display("ERROR selections entry %0d written twice", sel_wr_addr);
      end
      if (sel_wr_data[31:12] != 0) begin
        errors++;
        $display("ERROR selections entry %0d has upper bits %h", sel_wr_addr, sel_wr_data);
      end
      written[sel_wr_addr] <= sel_wr_data[11:0];
      written_valid[sel_wr_addr] <= 1'b1;
      write_count <= write_count + 1;
    end
  end

  // REFERENCE
  logic [15:0] col_code [0:4095];
  logic [15:0] diag_code [0:4095];
  bit          taken [0:4095];
  logic [11:0] expected [0:255];
  bit          expected_valid [0:255];

  // Picks the k best of codes first..n-1, larger code first, lower index on a
  // tie, and lists them from base in ascending index order.
  task automatic reference(input bit use_diag, input int first, input int n, input int k, input int base);
    int best;
    int slot;
    for (int i = 0; i < 4096; i++) taken[i] = 0;
    for (int j = 0; j < k; j++) begin
      best = -1;
      for (int i = first; i < n; i++) begin
        if (!taken[i]) begin
          if (best < 0) best = i;
          else if (use_diag ? diag_code[i] > diag_code[best] : col_code[i] > col_code[best]) best = i;
        end
      end
      taken[best] = 1;
    end
    slot = base;
    for (int i = first; i < n; i++) begin
      if (taken[i]) begin
        expected[slot] = 12'(i);
        expected_valid[slot] = 1;
        slot++;
      end
    end
  endtask

  // ONE CASE
  // Codes come from a few styles: full range, a handful of values (many
  // ties), all equal, and a weak offset 0. Words beyond N hold 0xFFFF so
  // that a missing length mask shows.
  int cycles_max = 0;
  int cycles_4096 = 0;

  task automatic run_case(input int n, input int nv, input int ns, input int style);
    int k_vert;
    int k_slash;
    int cycles;
    logic [15:0] pool [0:4];
    pool[0] = 16'h0000;
    pool[1] = 16'h0001;
    pool[2] = 16'h5a00;
    pool[3] = 16'h8000;
    pool[4] = 16'hFFFF;
    for (int i = 0; i < 4096; i++) begin
      if (i >= n) begin
        col_code[i] = 16'hFFFF;
        diag_code[i] = 16'hFFFF;
      end else if (style == 0) begin
        col_code[i] = 16'($urandom);
        diag_code[i] = 16'($urandom);
      end else if (style == 1) begin
        col_code[i] = pool[$urandom_range(4, 0)];
        diag_code[i] = pool[$urandom_range(4, 0)];
      end else if (style == 2) begin
        col_code[i] = 16'h1234;
        diag_code[i] = 16'h1234;
      end else begin
        col_code[i] = 16'($urandom_range(3, 0));
        diag_code[i] = (i == 0) ? 16'h0000 : 16'($urandom_range(65535, 1));
      end
    end

    // Load the sums
    @(posedge clk);
    #100;
    loading = 1'b1;
    for (int w = 0; w < 256; w++) begin
      load_we = 1'b1;
      load_addr = 8'(w);
      for (int i = 0; i < 16; i++) begin
        load_col[16*i +: 16] = col_code[16*w + i];
        load_diag[16*i +: 16] = diag_code[16*w + i];
      end
      @(posedge clk);
      #100;
    end
    loading = 1'b0;
    load_we = 1'b0;

    // Reference
    for (int i = 0; i < 256; i++) begin
      expected_valid[i] = 0;
      written_valid[i] = 0;
    end
    k_vert = (nv < n) ? nv : n;
    k_slash = ((ns - 1) < (n - 1)) ? ns - 1 : n - 1;
    reference(0, 0, n, k_vert, 0);
    expected[128] = 0;
    expected_valid[128] = 1;
    reference(1, 1, n, k_slash, 129);
    write_count = 0;

    // Run
    cfg_n = 13'(n);
    cfg_nv = 8'(nv);
    cfg_ns = 8'(ns);
    start = 1'b1;
    @(posedge clk);
    #100;
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      #100;
      cycles++;
      if (cycles > 30000) begin
        errors++;
        $display("ERROR no done for N %0d", n);
        return;
      end
    end
    if (cycles > cycles_max) cycles_max = cycles;
    if (n == 4096 && cycles > cycles_4096) cycles_4096 = cycles;

    // Compare
    if (nv_count != 8'(k_vert) || ns_count != 8'(k_slash + 1)) begin
      errors++;
      $display("ERROR counts %0d %0d, expected %0d %0d", nv_count, ns_count, k_vert, k_slash + 1);
    end
    for (int i = 0; i < 256; i++) begin
      if (expected_valid[i] != written_valid[i] || (expected_valid[i] && expected[i] != written[i])) begin
        errors++;
        if (errors < 20)
          $display("ERROR N %0d NV %0d NS %0d style %0d: entry %0d is %0d (%0d), expected %0d (%0d)",
            n, nv, ns, style, i, written[i], written_valid[i], expected[i], expected_valid[i]);
      end
    end
  endtask

  // CASES
  int cases = 0;
  int n_list [0:13] = '{1, 2, 15, 16, 17, 63, 64, 65, 100, 255, 1000, 4095, 4096, 4096};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    repeat (4) @(posedge clk);
    #100;
    core_rst_n = 1'b1;

    for (int style = 0; style < 4; style++) begin
      run_case(4096, 128, 128, style);
      cases++;
    end
    run_case(4096, 0, 1, 0);
    run_case(4096, 0, 1, 1);
    run_case(4096, 1, 2, 2);
    run_case(4096, 128, 128, 3);
    cases += 4;
    foreach (n_list[i]) begin
      for (int style = 0; style < 4; style++) begin
        run_case(n_list[i], $urandom_range(128, 0), $urandom_range(128, 1), style);
        run_case(n_list[i], 128, 128, style);
        cases += 2;
      end
    end
    for (int i = 0; i < 20; i++) begin
      run_case($urandom_range(4096, 1), $urandom_range(128, 0), $urandom_range(128, 1), $urandom_range(3, 0));
      cases++;
    end

    // Core reset in the middle of a selection, then a full one
    for (int i = 0; i < 6; i++) begin
      aborted_run = 1'b1;
      cfg_n = 13'd4096;
      cfg_nv = 8'd128;
      cfg_ns = 8'd128;
      start = 1'b1;
      @(posedge clk);
      #100;
      start = 1'b0;
      repeat ($urandom_range(11000, 1)) @(posedge clk);
      #100;
      core_rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #100;
      if (sel_wr_en || col_rd_en || diag_rd_en || done) begin
        errors++;
        $display("ERROR selection active in reset");
      end
      core_rst_n = 1'b1;
      aborted_run = 1'b0;
      run_case(4096, $urandom_range(128, 0), $urandom_range(128, 1), i % 4);
      cases++;
    end

    $display("vsa_select_tb seed %0d: %0d cases, most cycles %0d, at N = 4096 %0d, %0d errors",
      seed, cases, cycles_max, cycles_4096, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
