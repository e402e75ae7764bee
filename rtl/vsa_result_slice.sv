// One 32-bit slice of a result beat, on its own gated clock.
module vsa_result_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] d,
  output logic [31:0] q
);

  logic slice_clk;

  // The data needs no reset, but the gate still opens in reset, as every
  // clock gate here does.
  vsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    q <= d;
  end

endmodule
