// Probability, running sum and PV command of every gathered slot.
module vsa_softmax_command
  import vsa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [26:0]       in_floor,
  input  logic [7:0]        in_frac,
  input  logic              in_mask,
  input  logic              in_first,
  input  logic              in_last,
  input  logic              in_group_start,
  input  logic [26:0]       in_max,
  input  logic              in_max_inf,
  input  logic [5:0]        in_shift,
  input  logic [5:0]        in_row,

  output logic              pv_cmd_valid,
  output logic [7:0]        pv_cmd_slot,
  output logic [7:0]        pv_cmd_p,
  output logic [5:0]        pv_cmd_shift,
  output logic              pv_cmd_first,
  output logic              pv_cmd_last,
  output logic [SUM_W-1:0]  pv_cmd_norm,

  output logic              max_wr_en,
  output logic [6:0]        max_wr_addr,
  output logic [63:0]       max_wr_data,
  output logic              sum_wr_en,
  output logic [6:0]        sum_wr_addr,
  output logic [63:0]       sum_wr_data,

  output logic              busy
);

  // EXPONENT

  logic [27:0] below_max;  // M - floor(s), never negative
  logic [3:0]  minus_k;

  assign below_max = {in_max[26], in_max} - {in_floor[26], in_floor};
  assign minus_k = ((|below_max[27:4]) | (below_max[3:0] > 4'd10)) ? 4'd11 : below_max[3:0];

  logic       exponent_valid;
  logic [3:0] exponent_minus_k;
  logic [7:0] exponent_frac;
  logic       exponent_zero;
  logic       exponent_first;
  logic       exponent_last;
  logic [5:0] exponent_shift;
  logic [5:0] exponent_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_minus_k <= minus_k;
    exponent_frac <= in_frac;
    exponent_zero <= in_mask | in_max_inf;
    exponent_first <= in_first;
    exponent_last <= in_last;
    exponent_shift <= in_group_start ? in_shift : 6'd0;
    exponent_row <= in_row;
  end

  // The maximum is written at once. The sum follows two cycles later in the other RAM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_wr_en <= 1'b0;
    end else begin
      max_wr_en <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    max_wr_addr <= {1'b1, in_row};
    max_wr_data <= {36'd0, in_max_inf, in_max};
  end

  // PROBABILITY

  logic [7:0] p_code;
  logic [9:0] p_scaled;

  vsa_softmax_exp2 u_exp2 (
    .minus_k  (exponent_minus_k),
    .fraction (exponent_frac),
    .zero     (exponent_zero),
    .p_code   (p_code),
    .p_scaled (p_scaled)
  );

  logic       prob_valid;
  logic [7:0] prob_code;
  logic [9:0] prob_scaled;
  logic       prob_first;
  logic       prob_last;
  logic [5:0] prob_shift;
  logic [5:0] prob_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prob_valid <= 1'b0;
    end else begin
      prob_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    prob_code <= p_code;
    prob_scaled <= p_scaled;
    prob_first <= exponent_first;
    prob_last <= exponent_last;
    prob_shift <= exponent_shift;
    prob_row <= exponent_row;
  end

  // RUNNING SUM

  logic [SUM_W-1:0] running_sum;
  logic [SUM_W-1:0] kept_sum;
  logic [SUM_W-1:0] next_sum;

  assign kept_sum = prob_first ? '0 : running_sum >> prob_shift;
  assign next_sum = kept_sum + {{(SUM_W-10){1'b0}}, prob_scaled};

  always_ff @(posedge clk) begin
    if (prob_valid) begin
      running_sum <= next_sum;
      pv_cmd_slot <= prob_first ? 8'd0 : pv_cmd_slot + 8'd1;
    end
  end

  // COMMAND

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pv_cmd_valid <= 1'b0;
      pv_cmd_first <= 1'b0;
      pv_cmd_last <= 1'b0;
      sum_wr_en <= 1'b0;
    end else begin
      pv_cmd_valid <= prob_valid;
      pv_cmd_first <= prob_valid & prob_first;
      pv_cmd_last <= prob_valid & prob_last;
      sum_wr_en <= prob_valid & prob_last;
    end
  end

  always_ff @(posedge clk) begin
    pv_cmd_p <= prob_code;
    pv_cmd_shift <= prob_shift;
    pv_cmd_norm <= next_sum;
    sum_wr_addr <= {1'b1, prob_row};
    sum_wr_data <= {{(64-SUM_W){1'b0}}, next_sum};
  end

  assign busy = exponent_valid | prob_valid | pv_cmd_valid;

endmodule
