// Single-port 256 x 32 SRAM wrapper around the kit macro.
module vsa_sram_256x32 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
