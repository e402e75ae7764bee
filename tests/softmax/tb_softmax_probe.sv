`timescale 1ns / 1ps

module tb_softmax_probe;

  `include "softmax_ref.svh"

  logic         clk;
  logic         rst_n;
  logic [12:0]  cfg_n;
  logic         sc_valid;
  logic [43:0]  sc_sum;
  logic [1:0]   sc_phase;
  logic [5:0]   sc_row;
  logic [11:0]  sc_key;
  logic [7:0]   sc_slot;
  logic         sc_mask;
  logic         sc_first;
  logic         sc_last;
  logic         pv_cmd_valid;
  logic [7:0]   pv_cmd_slot;
  logic [7:0]   pv_cmd_p;
  logic [5:0]   pv_cmd_shift;
  logic         pv_cmd_first;
  logic         pv_cmd_last;
  logic [17:0]  pv_cmd_norm;
  logic         pv_cmd_idle;
  logic         rowstat0_rd_en;
  logic [6:0]   rowstat0_rd_addr;
  logic [63:0]  rowstat0_rd_data;
  logic         rowstat0_wr_en;
  logic [6:0]   rowstat0_wr_addr;
  logic [63:0]  rowstat0_wr_data;
  logic         rowstat1_rd_en;
  logic [6:0]   rowstat1_rd_addr;
  logic [63:0]  rowstat1_rd_data;
  logic         rowstat1_wr_en;
  logic [6:0]   rowstat1_wr_addr;
  logic [63:0]  rowstat1_wr_data;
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

  vsa_softmax dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sc_valid         (sc_valid),
    .sc_sum           (sc_sum),
    .sc_phase         (sc_phase),
    .sc_row           (sc_row),
    .sc_key           (sc_key),
    .sc_slot          (sc_slot),
    .sc_mask          (sc_mask),
    .sc_first         (sc_first),
    .sc_last          (sc_last),
    .pv_cmd_valid     (pv_cmd_valid),
    .pv_cmd_slot      (pv_cmd_slot),
    .pv_cmd_p         (pv_cmd_p),
    .pv_cmd_shift     (pv_cmd_shift),
    .pv_cmd_first     (pv_cmd_first),
    .pv_cmd_last      (pv_cmd_last),
    .pv_cmd_norm      (pv_cmd_norm),
    .pv_cmd_idle      (pv_cmd_idle),
    .rowstat0_rd_en   (rowstat0_rd_en),
    .rowstat0_rd_addr (rowstat0_rd_addr),
    .rowstat0_rd_data (rowstat0_rd_data),
    .rowstat0_wr_en   (rowstat0_wr_en),
    .rowstat0_wr_addr (rowstat0_wr_addr),
    .rowstat0_wr_data (rowstat0_wr_data),
    .rowstat1_rd_en   (rowstat1_rd_en),
    .rowstat1_rd_addr (rowstat1_rd_addr),
    .rowstat1_rd_data (rowstat1_rd_data),
    .rowstat1_wr_en   (rowstat1_wr_en),
    .rowstat1_wr_addr (rowstat1_wr_addr),
    .rowstat1_wr_data (rowstat1_wr_data),
    .contrib_valid    (contrib_valid),
    .contrib_value    (contrib_value),
    .contrib_row      (contrib_row),
    .contrib_key      (contrib_key),
    .contrib_last     (contrib_last)
  );

  vsa_probe_reduce u_reduce (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_n         (cfg_n),
    .contrib_valid (contrib_valid),
    .contrib_value (contrib_value),
    .contrib_row   (contrib_row),
    .contrib_key   (contrib_key),
    .contrib_last  (contrib_last),
    .col_ce        (col_ce),
    .col_we        (col_we),
    .col_addr      (col_addr),
    .col_wdata     (col_wdata),
    .diag_ce       (diag_ce),
    .diag_we       (diag_we),
    .diag_addr     (diag_addr),
    .diag_wdata    (diag_wdata),
    .reduce_done   (reduce_done)
  );

  vsa_rf_128x64 u_rowstat_0 (
    .clk     (clk),
    .rd_en   (rowstat0_rd_en),
    .rd_addr (rowstat0_rd_addr),
    .rd_data (rowstat0_rd_data),
    .wr_en   (rowstat0_wr_en),
    .wr_addr (rowstat0_wr_addr),
    .wr_data (rowstat0_wr_data)
  );

  vsa_rf_128x64 u_rowstat_1 (
    .clk     (clk),
    .rd_en   (rowstat1_rd_en),
    .rd_addr (rowstat1_rd_addr),
    .rd_data (rowstat1_rd_data),
    .wr_en   (rowstat1_wr_en),
    .wr_addr (rowstat1_wr_addr),
    .wr_data (rowstat1_wr_data)
  );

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

  int          errors;
  int          done_pulses;
  int          done_cycle;
  int          last_write_cycle;
  int          col_count [256];
  int          diag_count [256];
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
        last_write_cycle = cycle;
      end
      if (diag_ce && diag_we) begin
        diag_count[diag_addr]++;
        diag_words[diag_addr] = diag_wdata;
        last_write_cycle = cycle;
      end
      if (reduce_done) begin
        done_pulses++;
        done_cycle = cycle;
      end
      if (pv_cmd_valid || !pv_cmd_idle) begin
        fail("gathered output in a probe pass");
      end
    end
  end

  // ONE PROBE OF N KEYS

  longint chain [64][];
  bit     masked [64][];

  task automatic drive_pass(int n, int phase, int gaps);
    for (int j = 0; j < n; j++) begin
      for (int r = 0; r < 64; r++) begin
        @(posedge clk);
        #0.2;
        sc_valid = 1'b1;
        sc_sum = 44'(chain[r][j]);
        sc_phase = 2'(phase);
        sc_row = 6'(r);
        sc_key = 12'(j);
        sc_slot = 8'($urandom);
        sc_mask = masked[r][j];
        sc_first = 1'b0;
        sc_last = (phase == 2) && (r == 63) && (j == n - 1);
      end
      if (gaps > 0) begin
        repeat ($urandom_range(0, gaps)) begin
          @(posedge clk);
          #0.2;
          sc_valid = 1'b0;
        end
      end
    end
    @(posedge clk);
    #0.2;
    sc_valid = 1'b0;
    sc_last = 1'b0;
  endtask

  task automatic run_probe(int n, int gaps);
    longint max_value [64];
    bit     max_inf [64];
    longint row_sum [64];
    longint col_sum [];
    longint diag_sum [];
    longint value;
    longint ceiling;
    int     shift;
    int     level;
    int     position;
    int     offset;
    int     shifts;
    int     clamped;
    int     words;
    int     code;
    int     start_errors;

    start_errors = errors;
    cfg_n = 13'(n);
    for (int r = 0; r < 64; r++) begin
      real drift;
      chain[r] = new[n];
      masked[r] = new[n];
      drift = real'($urandom_range(0, 30)) / 100.0;
      position = n - 64 + r;
      for (int j = 0; j < n; j++) begin
        masked[r][j] = (position < 0) || (j > position);
        if (masked[r][j]) begin
          // masked keys score far above the rest
          chain[r][j] = ref_chain(40.0 + real'($urandom_range(0, 200)) / 10.0);
        end else if (r % 16 == 5 && j == n / 2) begin
          chain[r][j] = ref_chain(120.0);
        end else begin
          chain[r][j] = ref_chain(drift * real'(j) + real'($urandom_range(0, 1000)) / 100.0 - 5.0);
        end
      end
    end

    // pass 1 reference
    shifts = 0;
    clamped = 0;
    for (int r = 0; r < 64; r++) begin
      max_inf[r] = 1'b1;
      max_value[r] = 0;
      row_sum[r] = 0;
      for (int j = 0; j < n; j++) begin
        if (!masked[r][j]) begin
          value = ref_round(chain[r][j]);
          ceiling = ref_ceil(value);
          shift = 0;
          if (max_inf[r]) begin
            max_value[r] = ceiling;
            max_inf[r] = 1'b0;
          end else if (ceiling > max_value[r]) begin
            shift = (ceiling - max_value[r] > 63) ? 63 : int'(ceiling - max_value[r]);
            max_value[r] = ceiling;
            shifts++;
            if (shift == 63) begin
              clamped++;
            end
          end
          row_sum[r] = (row_sum[r] >>> shift) + ref_p_scaled(ref_q(value, max_value[r]));
        end
      end
    end

    // pass 2 reference
    col_sum = new[n];
    diag_sum = new[n];
    for (int i = 0; i < n; i++) begin
      col_sum[i] = 0;
      diag_sum[i] = 0;
    end
    for (int r = 0; r < 64; r++) begin
      level = 0;
      while (row_sum[r] >= (64'sd2 <<< level)) begin
        level++;
      end
      for (int j = 0; j < n; j++) begin
        if (!masked[r][j]) begin
          value = longint'(ref_p_scaled(ref_q(ref_round(chain[r][j]), max_value[r]))) <<< (21 - level);
          offset = n - 64 + r - j;
          col_sum[j] = col_sum[j] + value;
          diag_sum[offset] = diag_sum[offset] + value;
          if (col_sum[j] > 268435455) begin
            col_sum[j] = 268435455;
          end
          if (diag_sum[offset] > 268435455) begin
            diag_sum[offset] = 268435455;
          end
        end
      end
    end

    // both passes back to back
    for (int w = 0; w < 256; w++) begin
      col_count[w] = 0;
      diag_count[w] = 0;
    end
    done_pulses = 0;
    drive_pass(n, 1, gaps);
    drive_pass(n, 2, gaps);
    repeat (40) @(posedge clk);

    // row statistics
    for (int r = 0; r < 64; r++) begin
      if (u_rowstat_0.u_macro.mem[r][27] != max_inf[r]
          || (!max_inf[r] && longint'(signed'(u_rowstat_0.u_macro.mem[r][26:0])) != max_value[r])
          || longint'(u_rowstat_1.u_macro.mem[r][21:0]) != row_sum[r]) begin
        fail($sformatf("N=%0d row %0d: M %h L %0d, expected inf %0d M %0d L %0d", n, r,
                       u_rowstat_0.u_macro.mem[r][27:0], u_rowstat_1.u_macro.mem[r][21:0], max_inf[r], max_value[r], row_sum[r]));
      end
    end

    // sum words, each written once
    words = (n + 15) / 16;
    for (int w = 0; w < 256; w++) begin
      if (col_count[w] != ((w < words) ? 1 : 0) || diag_count[w] != ((w < words) ? 1 : 0)) begin
        fail($sformatf("N=%0d word %0d written %0d and %0d times", n, w, col_count[w], diag_count[w]));
      end
    end
    for (int i = 0; i < 16 * words; i++) begin
      code = (i < n) ? ref_sum_code(col_sum[i]) : 0;
      if (int'(col_words[i / 16][16 * (i % 16) +: 16]) != code) begin
        fail($sformatf("N=%0d column %0d: code %h, expected %h", n, i, col_words[i / 16][16 * (i % 16) +: 16], code));
      end
      code = (i < n) ? ref_sum_code(diag_sum[i]) : 0;
      if (int'(diag_words[i / 16][16 * (i % 16) +: 16]) != code) begin
        fail($sformatf("N=%0d offset %0d: code %h, expected %h", n, i, diag_words[i / 16][16 * (i % 16) +: 16], code));
      end
    end
    if (done_pulses != 1 || done_cycle != last_write_cycle + 1) begin
      fail($sformatf("N=%0d reduce_done %0d pulses, at %0d after the last write at %0d", n, done_pulses, done_cycle, last_write_cycle));
    end
    $display("N=%0d: %0d raised maxima (%0d clamped), %0d words each, %0d errors", n, shifts, clamped, words,
             errors - start_errors);
  endtask

  // STIMULUS

  initial begin
    errors = 0;
    rst_n = 1'b0;
    cfg_n = 13'd80;
    sc_valid = 1'b0;
    sc_sum = '0;
    sc_phase = 2'd0;
    sc_row = '0;
    sc_key = '0;
    sc_slot = '0;
    sc_mask = 1'b0;
    sc_first = 1'b0;
    sc_last = 1'b0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    run_probe(80, 0);
    run_probe(40, 0);
    run_probe(1, 0);
    run_probe(17, 3);
    run_probe(64, 0);
    run_probe(200, 2);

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
