// Output buffer that offers a query's 16 BF16 results as eight beats.
module vsa_tile_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [15:0] result,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic         odd;         // the next result completes a pair
  logic         previous_clk;
  logic [15:0]  result_previous;
  logic         pair;
  logic         take;
  logic [2:0]   beat;        // pairs written while filling, beats taken while draining
  logic         beats_clk;
  logic [255:0] beats;

  assign pair = result_valid && odd;
  assign take = out_valid && out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
      beat <= '0;
      out_valid <= 1'b0;
    end else begin
      if (result_valid) begin
        odd <= !odd;
      end

      if (pair || take) begin
        beat <= beat + 3'd1;
      end

      if (pair && beat == 3'd7) begin
        out_valid <= 1'b1;
      end else if (take && beat == 3'd7) begin
        out_valid <= 1'b0;
      end
    end
  end

  // RESULT PAIRS
  // An odd-numbered result enters the beat register with the result before it.
  vsa_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    result_previous <= result;
  end

  // BEAT SHIFT REGISTER
  // Pairs enter at the top while filling and beats leave at the bottom while draining, so both
  // are the same right shift and the register needs no input multiplexer.
  vsa_clock_gate u_beats_gate (
    .clk         (clk),
    .enable      (pair || take),
    .test_enable (scan_en),
    .gated_clk   (beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    beats <= {result, result_previous, beats[255:32]};
  end

  assign out_data = beats[31:0];

endmodule
