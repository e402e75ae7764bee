// Probe reduction: column and diagonal sums of pass 2, stored as sum codes.
module vsa_probe_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [12:0]  cfg_n,

  input  logic         contrib_valid,
  input  logic [22:0]  contrib_value,  // units of 2^-21
  input  logic [5:0]   contrib_row,
  input  logic [11:0]  contrib_key,
  input  logic         contrib_last,

  output logic         col_ce,
  output logic         col_we,
  output logic [7:0]   col_addr,
  output logic [255:0] col_wdata,
  output logic         diag_ce,
  output logic         diag_we,
  output logic [7:0]   diag_addr,
  output logic [255:0] diag_wdata,
  output logic         reduce_done
);

  // Row r of key j adds to offset N - 64 + r - j, so the 64 rows of a key cover 64
  // consecutive offsets, and row 63 finishes offset N - 1 - j. Offsets are therefore
  // finished in descending order, one per key, and key N - 1 finishes offset 0.
  // Every pair is passed on, masked ones with zero, because the window turns once per pair.

  // FINISHED OFFSET

  // last_index, N - 1, is a registered copy of a term of cfg_n. cfg_n changes
  // only at the edge that raises job_start, and pass 2 sends its first
  // contribution many cycles after that, so the copy is never used stale.
  // This keeps cfg_n's adder and its gated launch clock off the word paths.
  logic [11:0] last_index;
  logic [11:0] finished_offset;

  always_ff @(posedge clk) begin
    last_index <= 12'(cfg_n - 13'd1);
  end

  assign finished_offset = last_index - contrib_key;

  // COLUMN ACCUMULATOR

  logic        sum_valid;
  logic [22:0] sum_value;
  logic        sum_row_start;
  logic        sum_fresh;
  logic        sum_complete;
  logic        sum_last;
  logic [11:0] sum_key;
  logic [11:0] sum_offset;
  logic [28:0] column;
  logic [28:0] column_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= contrib_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_value <= contrib_value;
    sum_row_start <= contrib_row == 6'd0;
    sum_fresh <= (contrib_row == 6'd0) | (contrib_key == 12'd0);
    sum_complete <= contrib_row == 6'd63;
    sum_last <= contrib_last;
    sum_key <= contrib_key;
    sum_offset <= finished_offset;
  end

  // Sums stay exact up to 64 x 2^22 = 2^28 and saturate only when finished.
  assign column_sum = (sum_row_start ? 29'd0 : column) + {6'd0, sum_value};

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      column <= column_sum;
    end
  end

  // DIAGONAL WINDOW

  logic [28:0] diag_sum;

  vsa_probe_window u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (sum_valid),
    .in_fresh (sum_fresh),
    .in_value (sum_value),
    .out_sum  (diag_sum)
  );

  // SUM CODES

  logic        finish_valid;
  logic        finish_last;
  logic [11:0] finish_key;
  logic [11:0] finish_offset;
  logic [27:0] finish_column;
  logic [27:0] finish_diag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= sum_valid & sum_complete;
    end
  end

  always_ff @(posedge clk) begin
    finish_last <= sum_last;
    finish_key <= sum_key;
    finish_offset <= sum_offset;
    finish_column <= column_sum[28] ? {28{1'b1}} : column_sum[27:0];
    finish_diag <= diag_sum[28] ? {28{1'b1}} : diag_sum[27:0];
  end

  logic [15:0] column_code;
  logic [15:0] diag_code;

  vsa_probe_code u_column_code (
    .clk  (clk),
    .sum  (finish_column),
    .code (column_code)
  );

  vsa_probe_code u_diag_code (
    .clk  (clk),
    .sum  (finish_diag),
    .code (diag_code)
  );

  logic [1:0]  code_valid;
  logic [1:0]  code_last;
  logic [11:0] code_key [2];
  logic [11:0] code_offset [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 2'd0;
    end else begin
      code_valid <= {code_valid[0], finish_valid};
    end
  end

  always_ff @(posedge clk) begin
    code_last <= {code_last[0], finish_last};
    code_key[0] <= finish_key;
    code_key[1] <= code_key[0];
    code_offset[0] <= finish_offset;
    code_offset[1] <= code_offset[0];
  end

  // WORD COLLECTION

  logic [15:0] last_lanes;
  logic [15:0] column_keep;
  logic [15:0] diag_keep;

  // The word that holds index N - 1 keeps only the lanes at or below it.
  assign last_lanes = ~(16'hFFFE << last_index[3:0]);
  assign column_keep = (code_key[1][11:4] == last_index[11:4]) ? last_lanes : 16'hFFFF;
  assign diag_keep = (code_offset[1][11:4] == last_index[11:4]) ? last_lanes : 16'hFFFF;

  logic column_final;
  logic diag_final;

  vsa_probe_collect u_column_collect (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (code_valid[1]),
    .in_lane     (code_key[1][3:0]),
    .in_code     (column_code),
    .in_flush    ((code_key[1][3:0] == 4'd15) | code_last[1]),
    .in_last     (code_last[1]),
    .in_word     (code_key[1][11:4]),
    .in_keep     (column_keep),
    .ram_ce      (col_ce),
    .ram_we      (col_we),
    .ram_addr    (col_addr),
    .ram_wdata   (col_wdata),
    .final_write (column_final)
  );

  vsa_probe_collect u_diag_collect (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (code_valid[1]),
    .in_lane     (code_offset[1][3:0]),
    .in_code     (diag_code),
    .in_flush    (code_offset[1][3:0] == 4'd0),
    .in_last     (code_last[1]),
    .in_word     (code_offset[1][11:4]),
    .in_keep     (diag_keep),
    .ram_ce      (diag_ce),
    .ram_we      (diag_we),
    .ram_addr    (diag_addr),
    .ram_wdata   (diag_wdata),
    .final_write (diag_final)
  );

  // DONE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_done <= 1'b0;
    end else begin
      reduce_done <= column_final & diag_final;
    end
  end

endmodule
