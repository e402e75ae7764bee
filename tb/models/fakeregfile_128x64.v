module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  localparam [63:0] GARBAGE = {2{32'hDEADBEEF}};

  initial rdata_out = GARBAGE;

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word being written in the same cycle is not allowed, and
  // returns the pattern. This check assumes rclk and wclk are one clock.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= GARBAGE;
  end

endmodule
