`timescale 1ns / 1ps

module tb_softmax_reduce;

  `include "softmax_ref.svh"

  logic         clk;
  logic         rst_n;
  logic [12:0]  cfg_n;
  logic         contrib_valid;
  logic [22:0]  contrib_value;
  logic [5:0]   contrib_row;
  logic [11:0]  contrib_key;
  logic         contrib_last;
  logic         col_ce;
  logic         col_we;
  logic [7:0]   col_addr;
  logic [255:0] col_wdata;
  logic         diag_ce;
  logic         diag_we;
  logic [7:0]   diag_addr;
  logic [255:0] diag_wdata;
  logic         reduce_done;

  vsa_probe_reduce dut (.scan_en(1'b0), .*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int cycle;

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  // MONITOR

  int           errors;
  int           done_pulses;
  int           col_count [256];
  int           diag_count [256];
  logic [255:0] col_words [256];
  logic [255:0] diag_words [256];

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (col_ce && col_we) begin
        col_count[col_addr]++;
        col_words[col_addr] = col_wdata;
      end
      if (diag_ce && diag_we) begin
        diag_count[diag_addr]++;
        diag_words[diag_addr] = diag_wdata;
      end
      if (reduce_done) begin
        done_pulses++;
      end
    end
  end

  // ONE PASS 2 OF N KEYS
  // kind 0: random contributions, 1: every contribution at its maximum 2^22, 2: small values

  // part of a pass, cut short by a reset
  task automatic cut_pass(int n, int count);
    cfg_n = 13'(n);
    for (int step = 0; step < count; step++) begin
      @(posedge clk);
      #0.2;
      contrib_valid = 1'b1;
      contrib_value = 23'($urandom_range(1, 4194304));
      contrib_row = 6'(step % 64);
      contrib_key = 12'(step / 64);
      contrib_last = 1'b0;
    end
    @(posedge clk);
    #0.2;
    contrib_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic run_pass(int n, int kind);
    longint col_sum [];
    longint diag_sum [];
    longint value;
    int     position;
    int     words;
    int     code;
    int     saturated;
    int     start_errors;

    start_errors = errors;
    cfg_n = 13'(n);
    col_sum = new[n];
    diag_sum = new[n];
    for (int i = 0; i < n; i++) begin
      col_sum[i] = 0;
      diag_sum[i] = 0;
    end
    for (int w = 0; w < 256; w++) begin
      col_count[w] = 0;
      diag_count[w] = 0;
    end
    done_pulses = 0;

    for (int j = 0; j < n; j++) begin
      for (int r = 0; r < 64; r++) begin
        position = n - 64 + r;
        if (position < 0 || j > position) begin
          value = 0;
        end else if (kind == 1) begin
          value = 64'sd1 <<< 22;
        end else if (kind == 2) begin
          value = longint'($urandom_range(0, 40));
        end else begin
          value = longint'($urandom_range(0, 4194304)) >>> $urandom_range(0, 12);
        end
        if (value != 0) begin
          col_sum[j] = (col_sum[j] + value > 268435455) ? 268435455 : col_sum[j] + value;
          diag_sum[position - j] = (diag_sum[position - j] + value > 268435455) ? 268435455 : diag_sum[position - j] + value;
        end
        @(posedge clk);
        #0.2;
        contrib_valid = 1'b1;
        contrib_value = 23'(value);
        contrib_row = 6'(r);
        contrib_key = 12'(j);
        contrib_last = (r == 63) && (j == n - 1);
      end
    end
    @(posedge clk);
    #0.2;
    contrib_valid = 1'b0;
    contrib_last = 1'b0;
    repeat (20) @(posedge clk);

    words = (n + 15) / 16;
    saturated = 0;
    for (int w = 0; w < 256; w++) begin
      if (col_count[w] != ((w < words) ? 1 : 0) || diag_count[w] != ((w < words) ? 1 : 0)) begin
        fail($sformatf("N=%0d word %0d written %0d and %0d times", n, w, col_count[w], diag_count[w]));
      end
    end
    for (int i = 0; i < 16 * words; i++) begin
      code = (i < n) ? ref_sum_code(col_sum[i]) : 0;
      if (i < n && col_sum[i] == 268435455) begin
        saturated++;
      end
      if (int'(col_words[i / 16][16 * (i % 16) +: 16]) != code) begin
        fail($sformatf("N=%0d column %0d: code %h, expected %h", n, i, col_words[i / 16][16 * (i % 16) +: 16], code));
      end
      code = (i < n) ? ref_sum_code(diag_sum[i]) : 0;
      if (i < n && diag_sum[i] == 268435455) begin
        saturated++;
      end
      if (int'(diag_words[i / 16][16 * (i % 16) +: 16]) != code) begin
        fail($sformatf("N=%0d offset %0d: code %h, expected %h", n, i, diag_words[i / 16][16 * (i % 16) +: 16], code));
      end
    end
    if (done_pulses != 1) begin
      fail($sformatf("N=%0d reduce_done pulsed %0d times", n, done_pulses));
    end
    $display("N=%0d kind %0d: %0d saturated sums, %0d errors", n, kind, saturated, errors - start_errors);
    if (kind == 1 && n >= 64 && saturated == 0) begin
      fail("no sum saturated");
    end
  endtask

  // STIMULUS

  initial begin
    errors = 0;
    rst_n = 1'b0;
    cfg_n = 13'd80;
    contrib_valid = 1'b0;
    contrib_value = '0;
    contrib_row = '0;
    contrib_key = '0;
    contrib_last = 1'b0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    run_pass(80, 0);
    cut_pass(80, 200);
    run_pass(80, 1);
    cut_pass(100, 1000);
    run_pass(80, 0);
    run_pass(100, 2);
    run_pass(33, 0);
    run_pass(16, 1);
    run_pass(130, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
