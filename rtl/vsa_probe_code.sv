// Sum code of a 28-bit column or diagonal sum.
module vsa_probe_code (
  input  logic        clk,
  input  logic [27:0] sum,   // units of 2^-21
  output logic [15:0] code   // two cycles after sum
);

  // LEADING ONE

  logic [4:0] lead;
  logic       exponent_form;

  always_comb begin
    lead = 5'd11;
    for (int i = 11; i < 28; i++) begin
      if (sum[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign exponent_form = |sum[27:11];

  logic [27:0] stage_sum;
  logic [4:0]  stage_shift;
  logic        stage_exponent_form;

  always_ff @(posedge clk) begin
    stage_sum <= sum;
    stage_shift <= lead - 5'd11;
    stage_exponent_form <= exponent_form;
  end

  // CODE

  logic [10:0] mantissa;

  assign mantissa = 11'(stage_sum >> stage_shift);

  always_ff @(posedge clk) begin
    if (stage_exponent_form) begin
      code <= {stage_shift + 5'd1, mantissa};
    end else begin
      code <= {5'd0, stage_sum[10:0]};
    end
  end

endmodule
