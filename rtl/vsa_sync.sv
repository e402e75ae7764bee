// Two-flop synchronizer for signals from another clock domain.
module vsa_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
