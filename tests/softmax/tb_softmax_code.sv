`timescale 1ns / 1ps

module tb_softmax_code;

  `include "softmax_ref.svh"

  logic        clk;
  logic [27:0] sum;
  logic [15:0] code;
  longint      sent [$];
  int          due [$];
  int          cycle;
  int          errors;
  int          checked;

  vsa_probe_code dut (
    .clk  (clk),
    .sum  (sum),
    .code (code)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  always @(negedge clk) begin
    longint value;
    if (due.size() > 0 && due[0] == cycle) begin
      void'(due.pop_front());
      value = sent.pop_front();
      checked++;
      if (int'(code) != ref_sum_code(value)) begin
        $display("BENCH FAIL sum %0d: code %h, expected %h", value, code, ref_sum_code(value));
        errors++;
      end
    end
  end

  task automatic send(longint value);
    @(posedge clk);
    #0.2;
    sum = 28'(value);
    sent.push_back(value);
    due.push_back(cycle + 2);
  endtask

  initial begin
    longint previous;
    errors = 0;
    checked = 0;
    sum = '0;

    for (int value = 0; value < 4200; value++) begin
      send(value);
    end
    for (int lead = 11; lead < 28; lead++) begin
      send(64'sd1 <<< lead);
      send((64'sd1 <<< lead) - 1);
      send((64'sd1 <<< lead) + 1);
      send((64'sd1 <<< lead) + (64'sd1 <<< (lead - 11)));
      send((64'sd1 <<< lead) + (64'sd1 <<< (lead - 11)) - 1);
    end
    send((64'sd1 <<< 28) - 1);
    for (int n = 0; n < 20000; n++) begin
      send(longint'($urandom) & ((64'sd1 <<< $urandom_range(1, 28)) - 1));
    end
    send(0);
    send(0);
    send(0);
    @(negedge clk);

    // the code orders as the sums do
    previous = 0;
    for (longint value = 1; value < (64'sd1 <<< 28); value = value + 1 + value / 97) begin
      if (ref_sum_code(value) < ref_sum_code(previous)) begin
        $display("BENCH FAIL code of %0d below code of %0d", value, previous);
        errors++;
      end
      previous = value;
    end

    $display("code: %0d sums checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 20000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
