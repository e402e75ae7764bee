// FP32 rounding of the score chain sum.
module vsa_softmax_fp32
  import vsa_pkg::*;
(
  input  logic               clk,
  input  logic [CHAIN_W-1:0] sum,          // units of 2^-18
  output logic [26:0]        score_floor,  // floor(s), two cycles after sum
  output logic [26:0]        score_ceil,   // ceil(s)
  output logic [7:0]         score_frac    // floor(256 s) mod 256
);

  // The rounded score is kept in fixed point (units of 2^-18) instead of being normalized.
  // Rounding to 24 significant bits only clears the bits below the FP32 LSB and may carry
  // into it, so the value stays exact and no shifter is needed.

  // STAGE 1: ROUNDING POSITION

  logic [42:24]       magnitude_bits;  // ones' complement of negative sums
  logic [18:0]        below_lsb;       // thermometer of the bits under the FP32 LSB
  logic [19:0]        low_bits;
  logic [19:0]        half_bit;
  logic [19:0]        lsb_bit;
  logic               guard;
  logic               sticky;
  logic               odd;

  // A negative power of two has its leading one one place lower in the ones' complement.
  // Rounding at that lower place keeps such a value exact, so the result is the same.
  assign magnitude_bits = sum[42:24] ^ {19{sum[CHAIN_W-1]}};

  for (genvar i = 0; i < 19; i++) begin : g_lsb
    assign below_lsb[i] = |magnitude_bits[42:i+24];
  end

  assign low_bits = {1'b0, below_lsb};
  assign half_bit = low_bits & ~(low_bits >> 1);
  assign lsb_bit = (low_bits << 1) & ~low_bits;

  assign guard = |(sum[19:0] & half_bit);
  assign sticky = |(sum[19:0] & (low_bits >> 1));
  assign odd = |(sum[19:0] & lsb_bit);

  logic [CHAIN_W-1:0] stage_sum;
  logic [18:0]        stage_below;
  logic               stage_up;

  always_ff @(posedge clk) begin
    stage_sum <= sum;
    stage_below <= below_lsb;
    stage_up <= guard & (sticky | odd);
  end

  // STAGE 2: ROUNDED VALUE

  logic [44:0] wide_sum;
  logic [44:0] filled;   // bits under the LSB set, so that +1 rounds up
  logic [44:0] cleared;  // bits under the LSB cleared, rounding down
  logic [26:0] filled_up;
  logic [26:0] cleared_up;
  logic        carry_out;   // rounding up carries into the integer part
  logic        fraction;    // rounding down leaves a fraction
  logic [26:0] floor_next;
  logic [26:0] ceil_next;
  logic [7:0]  frac_next;

  assign wide_sum = {stage_sum[CHAIN_W-1], stage_sum};
  assign filled = wide_sum | {26'd0, stage_below};
  assign cleared = wide_sum & ~{26'd0, stage_below};

  // Both increments are formed before the selection to keep the carry chains first.
  assign filled_up = filled[44:18] + 27'd1;
  assign cleared_up = cleared[44:18] + 27'd1;
  assign carry_out = &filled[17:0];
  assign fraction = |cleared[17:0];

  always_comb begin
    if (stage_up) begin
      floor_next = carry_out ? filled_up : filled[44:18];
      ceil_next = filled_up;
      frac_next = filled[17:10] + {7'd0, &filled[9:0]};
    end else begin
      floor_next = cleared[44:18];
      ceil_next = fraction ? cleared_up : cleared[44:18];
      frac_next = cleared[17:10];
    end
  end

  always_ff @(posedge clk) begin
    score_floor <= floor_next;
    score_ceil <= ceil_next;
    score_frac <= frac_next;
  end

endmodule
