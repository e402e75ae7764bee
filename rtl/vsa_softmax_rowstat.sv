// Probe row statistics: pass-1 maximum and sum, pass-2 contribution.
module vsa_softmax_rowstat (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,  // probe score one cycle before its value
  input  logic        lookup_pass2,
  input  logic        lookup_mask,
  input  logic [5:0]  lookup_row,
  input  logic [11:0] lookup_key,

  input  logic        score_valid,
  input  logic        score_pass2,
  input  logic        score_mask,
  input  logic        score_last,
  input  logic [5:0]  score_row,
  input  logic [11:0] score_key,
  input  logic [26:0] score_floor,
  input  logic [26:0] score_ceil,
  input  logic [7:0]  score_frac,

  output logic        max_rd_en,
  output logic [6:0]  max_rd_addr,
  // Only the low bits of a row statistics word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] max_rd_data,
  output logic        max_wr_en,
  output logic [6:0]  max_wr_addr,
  output logic [63:0] max_wr_data,
  output logic        sum_rd_en,
  output logic [6:0]  sum_rd_addr,
  input  logic [63:0] sum_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sum_wr_en,
  output logic [6:0]  sum_wr_addr,
  output logic [63:0] sum_wr_data,

  output logic        contrib_valid,
  output logic [22:0] contrib_value,  // units of 2^-21
  output logic [5:0]  contrib_row,
  output logic [11:0] contrib_key,
  output logic        contrib_last
);

  localparam int L_W = 22;

  // ROW READ

  // Key 0 of pass 1 starts the row from minus infinity and zero, so it reads nothing.
  // Masked scores of either pass leave the row as it is.
  assign max_rd_en = lookup_valid & ~lookup_mask & (lookup_pass2 | (lookup_key != 12'd0));
  assign max_rd_addr = {1'b0, lookup_row};
  assign sum_rd_en = max_rd_en;
  assign sum_rd_addr = max_rd_addr;

  // READ DATA

  // Row statistics are registered as they leave the RAM, with the score alongside.
  logic            stat_valid;
  logic            stat_pass2;
  logic            stat_mask;
  logic            stat_last;
  logic [5:0]      stat_row;
  logic [11:0]     stat_key;
  logic [26:0]     stat_floor;
  logic [26:0]     stat_ceil;
  logic [7:0]      stat_frac;
  logic [27:0]     stat_max;
  logic [L_W-1:0]  stat_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_pass2 <= score_pass2;
    stat_mask <= score_mask;
    stat_last <= score_last;
    stat_row <= score_row;
    stat_key <= score_key;
    stat_floor <= score_floor;
    stat_ceil <= score_ceil;
    stat_frac <= score_frac;
    stat_max <= max_rd_data[27:0];
    stat_sum <= sum_rd_data[L_W-1:0];
  end

  // MAXIMUM COMPARISON

  logic            start_row;
  logic            old_inf;
  logic [26:0]     ceil_rise;  // positive when the score raises a finite maximum
  logic [27:0]     below_max;
  logic            raise;
  logic [5:0]      rise_shift;
  logic [3:0]      below_minus_k;

  assign start_row = ~stat_pass2 & (stat_key == 12'd0);
  assign old_inf = start_row | stat_max[27];

  assign raise = ~stat_pass2 & ~stat_mask & (old_inf | ({~stat_ceil[26], stat_ceil[25:0]} > {~stat_max[26], stat_max[25:0]}));
  assign ceil_rise = stat_ceil - stat_max[26:0];
  assign below_max = {stat_max[26], stat_max[26:0]} - {stat_floor[26], stat_floor};
  assign rise_shift = (|ceil_rise[26:6]) ? 6'd63 : ceil_rise[5:0];
  assign below_minus_k = ((|below_max[27:4]) | (below_max[3:0] > 4'd10)) ? 4'd11 : below_max[3:0];

  // The selections that depend on the comparison are made in the next stage.
  logic            exponent_valid;
  logic            exponent_pass2;
  logic            exponent_write;
  logic            exponent_mask;
  logic [5:0]      exponent_row;
  logic [11:0]     exponent_key;
  logic            exponent_last;
  logic            exponent_raise;
  logic            exponent_old_inf;
  logic [26:0]     exponent_old_max;
  logic [26:0]     exponent_ceil;
  logic            exponent_near;  // ceil(s) - 1 = floor(s)
  logic [3:0]      exponent_below;
  logic [5:0]      exponent_rise;
  logic [7:0]      exponent_frac;
  logic [L_W-1:0]  exponent_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_pass2 <= stat_pass2;
    exponent_write <= ~stat_pass2 & (start_row | ~stat_mask);
    exponent_mask <= stat_mask;
    exponent_row <= stat_row;
    exponent_key <= stat_key;
    exponent_last <= stat_last;
    exponent_raise <= raise;
    exponent_old_inf <= old_inf;
    exponent_old_max <= stat_max[26:0];
    exponent_ceil <= stat_ceil;
    exponent_near <= stat_ceil[0] ^ stat_floor[0];
    exponent_below <= below_minus_k;
    exponent_rise <= rise_shift;
    exponent_frac <= stat_frac;
    exponent_sum <= start_row ? '0 : stat_sum;
  end

  // MAXIMUM UPDATE

  logic            new_inf;
  logic [5:0]      shift;
  logic [3:0]      minus_k;

  // While the maximum is minus infinity the sum is zero, so the shift needs no check for it.
  assign new_inf = exponent_old_inf & ~exponent_raise;
  assign shift = exponent_raise ? exponent_rise : 6'd0;

  // A score that raises the maximum sits within one of it, at k = 0 or -1.
  assign minus_k = exponent_raise ? {3'd0, exponent_near} : exponent_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_wr_en <= 1'b0;
    end else begin
      max_wr_en <= exponent_valid & exponent_write;
    end
  end

  always_ff @(posedge clk) begin
    max_wr_addr <= {1'b0, exponent_row};
    max_wr_data <= {36'd0, new_inf, exponent_raise ? exponent_ceil : exponent_old_max};
  end

  // PROBABILITY AND ROW SCALE

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]      p_code;  // pass 1 and pass 2 need only 512 x P
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]      p_scaled;
  logic [3:0]      scale;  // 21 - floor(log2 L)

  vsa_softmax_exp2 u_exp2 (
    .minus_k  (minus_k),
    .fraction (exponent_frac),
    .zero     (exponent_mask | new_inf),
    .p_code   (p_code),
    .p_scaled (p_scaled)
  );

  // L is at least 256 for every row that pass 2 does not mask, so only bits 21:8 are searched.
  always_comb begin
    scale = 4'd13;
    for (int i = 9; i < L_W; i++) begin
      if (exponent_sum[i]) begin
        scale = 4'(21 - i);
      end
    end
  end

  logic            prob_valid;
  logic            prob_pass2;
  logic            prob_write;
  logic [5:0]      prob_row;
  logic [11:0]     prob_key;
  logic            prob_last;
  logic [9:0]      prob_scaled;
  logic [L_W-1:0]  prob_kept;
  logic [3:0]      prob_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prob_valid <= 1'b0;
    end else begin
      prob_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    prob_pass2 <= exponent_pass2;
    prob_write <= exponent_write;
    prob_row <= exponent_row;
    prob_key <= exponent_key;
    prob_last <= exponent_last;
    prob_scaled <= p_scaled;
    prob_kept <= exponent_sum >> shift;
    prob_scale <= scale;
  end

  // SUM WRITE AND CONTRIBUTION

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_wr_en <= 1'b0;
      contrib_valid <= 1'b0;
      contrib_last <= 1'b0;
    end else begin
      sum_wr_en <= prob_valid & prob_write;
      contrib_valid <= prob_valid & prob_pass2;
      contrib_last <= prob_valid & prob_pass2 & prob_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_wr_addr <= {1'b0, prob_row};
    sum_wr_data <= {{(64-L_W){1'b0}}, prob_kept + {{(L_W-10){1'b0}}, prob_scaled}};
    contrib_value <= {13'd0, prob_scaled} << prob_scale;
    contrib_row <= prob_row;
    contrib_key <= prob_key;
  end

endmodule
