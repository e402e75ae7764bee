`timescale 1ns / 1ps

module tb_softmax_exp2;

  `include "softmax_ref.svh"

  logic [3:0] minus_k;
  logic [7:0] fraction;
  logic       zero;
  logic [7:0] p_code;
  logic [9:0] p_scaled;
  int         errors;
  int         checked;

  vsa_softmax_exp2 dut (
    .minus_k  (minus_k),
    .fraction (fraction),
    .zero     (zero),
    .p_code   (p_code),
    .p_scaled (p_scaled)
  );

  // EXACT DEFINITION

  function automatic real code_value(int code);
    return real'(ref_decode(code)) / 512.0;
  endfunction

  // Nearest E4M3 value to 2^(q/256), ties to even, found by search over the codes up to 1.0.
  function automatic int exact_code(int q, output bit unsure);
    real target;
    real best;
    real second;
    int  best_code;
    real distance;
    target = 2.0 ** (real'(q) / 256.0);
    best = 1.0e9;
    second = 1.0e9;
    best_code = -1;
    unsure = 1'b0;
    for (int code = 0; code <= 'h38; code++) begin
      distance = (target > code_value(code)) ? target - code_value(code) : code_value(code) - target;
      if (distance < best) begin
        second = best;
        best = distance;
        best_code = code;
      end else if (distance == best) begin
        second = distance;
        if (code % 2 == 0) begin
          best_code = code;
        end
      end else if (distance < second) begin
        second = distance;
      end
    end
    // An exact tie needs a rational 2^(q/256), so a near tie elsewhere cannot be decided in doubles.
    if ((second - best < 1.0e-9 * target) && (q % 256 != 0)) begin
      unsure = 1'b1;
    end
    return best_code;
  endfunction

  task automatic check(int k, int f);
    int  expected;
    int  table_scaled;
    bit  unsure;
    minus_k = (k < -10) ? 4'd11 : 4'(-k);
    fraction = 8'(f);
    zero = 1'b0;
    #1;
    expected = exact_code(256 * k + f, unsure);
    table_scaled = ref_p_scaled(longint'(256 * k + f));
    checked++;
    if (unsure) begin
      $display("BENCH FAIL k=%0d f=%0d is too close to a midpoint to decide", k, f);
      errors++;
    end
    if (p_code != 8'(expected)) begin
      $display("BENCH FAIL k=%0d f=%0d: code %h, exact %h", k, f, p_code, expected);
      errors++;
    end
    if (int'(p_scaled) != ref_decode(expected)) begin
      $display("BENCH FAIL k=%0d f=%0d: 512P %0d, exact %0d", k, f, p_scaled, ref_decode(expected));
      errors++;
    end
    if (table_scaled != ref_decode(expected)) begin
      $display("BENCH FAIL k=%0d f=%0d: bench table %0d, exact %0d", k, f, table_scaled, ref_decode(expected));
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;

    // EVERY F FOR K = -1 TO -11

    check(0, 0);
    for (int k = -1; k >= -11; k--) begin
      for (int f = 0; f < 256; f++) begin
        check(k, f);
      end
    end

    // CLAMPED AND MASKED

    for (int code = 11; code < 16; code++) begin
      minus_k = 4'(code);
      fraction = 8'd0;
      zero = 1'b0;
      #1;
      checked++;
      if (p_code != 8'd0 || p_scaled != 10'd0) begin
        $display("BENCH FAIL minus_k=%0d gives %h", code, p_code);
        errors++;
      end
    end
    minus_k = 4'd0;
    zero = 1'b1;
    #1;
    checked++;
    if (p_code != 8'd0 || p_scaled != 10'd0) begin
      $display("BENCH FAIL masked key gives %h", p_code);
      errors++;
    end

    $display("exp2: %0d cases checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
