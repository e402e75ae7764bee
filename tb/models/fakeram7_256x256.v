module fakeram7_256x256 (
  output reg  [256-1:0] rd_out,
  input       [8-1:0] addr_in,
  input                we_in,
  input       [256-1:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [256-1:0] mem [0:256-1];

  // Any cycle that is not a read leaves this pattern on rd_out, so a design
  // that relies on the last read data being held fails in simulation.
  localparam [256-1:0] GARBAGE = {(256/32){32'hDEADBEEF}};

  initial rd_out = GARBAGE;

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= GARBAGE;
  end

endmodule
