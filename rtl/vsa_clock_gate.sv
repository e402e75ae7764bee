// Clock gate built on the kit's integrated clock gating cell.
module vsa_clock_gate (
  input  logic clk,
  input  logic enable,       // must already include the reset term
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
