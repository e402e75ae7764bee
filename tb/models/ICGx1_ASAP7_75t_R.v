module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Transparent while CLK is low, as the cell's state table gives. The latch
  // is the cell's own, so the lint warning is waived.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
