// Two-flop reset synchronizer with synchronous assertion.
module vsa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;

  // The raw reset enters as data, so both flops stay plain scan flops. The
  // output therefore asserts two clock edges after rst_n_in falls.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    rst_n_out <= stage1;
  end

endmodule
