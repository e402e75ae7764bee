// Checks that a registered copy of a configuration term equals the term in
// every cycle where the copy can be used, and that nothing is stepped in the
// cycle where the copy may still lag the configuration.
module vsa_config_monitor #(
  parameter string NAME = "copy"
) (
  input logic        clk,
  input logic        live,      // the copy can be used in this cycle
  input logic [63:0] copy,      // the registered copy, zero-extended
  input logic [63:0] term,      // the same term of the configuration now
  input logic        lag,       // the copy may lag in this cycle
  input logic        step       // a step or push that the lag cycle must not see
);

  longint cycle = 0;
  longint checked = 0;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("CONFIG ERROR %m %s: %s (cycle %0d)", NAME, message, cycle);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (live === 1'b1) begin
      checked++;
      if (copy !== term)
        fail($sformatf("copy 0x%0h used while the term is 0x%0h", copy, term));
    end
    if (lag === 1'b1 && step !== 1'b0)
      fail("a step in the cycle where the copy may lag");
  end

  // VERDICT
  final begin
    if (checked == 0 || errors > 0)
      $display("FAIL  config: %s checked in %0d cycles, %0d errors", NAME, checked, errors);
    else
      $display("PASS  config: %s equal to its term in %0d cycles of use", NAME, checked);
  end

endmodule
