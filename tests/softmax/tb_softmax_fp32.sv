`timescale 1ns / 1ps

module tb_softmax_fp32;

  `include "softmax_ref.svh"

  logic        clk;
  logic [43:0] sum;
  logic [26:0] score_floor;
  logic [26:0] score_ceil;
  logic [7:0]  score_frac;
  longint      sent [$];
  int          due [$];
  int          cycle;
  int          errors;
  int          checked;

  vsa_softmax_fp32 dut (
    .clk         (clk),
    .sum         (sum),
    .score_floor (score_floor),
    .score_ceil  (score_ceil),
    .score_frac  (score_frac)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  // CHECK TWO CYCLES LATER

  always @(negedge clk) begin
    longint chain;
    longint value;
    if (due.size() > 0 && due[0] == cycle) begin
      void'(due.pop_front());
      chain = sent.pop_front();
      value = ref_round(chain);
      checked++;
      if (longint'(signed'(score_floor)) != ref_floor(value)
          || longint'(signed'(score_ceil)) != ref_ceil(value)
          || longint'(score_frac) != ((value >>> 10) & 255)) begin
        $display("BENCH FAIL sum %0d: floor %0d ceil %0d frac %0d, expected %0d %0d %0d", chain,
                 signed'(score_floor), signed'(score_ceil), score_frac,
                 ref_floor(value), ref_ceil(value), (value >>> 10) & 255);
        errors++;
      end
    end
  end

  task automatic send(longint chain);
    @(posedge clk);
    #0.2;
    sum = 44'(chain);
    sent.push_back(chain);
    due.push_back(cycle + 2);
  endtask

  // STIMULUS

  initial begin
    longint unit;
    longint base;
    errors = 0;
    checked = 0;
    sum = '0;

    // zero, signs, powers of two
    send(0);
    send(1);
    send(-1);
    send(64'sd8796093022207);
    send(-64'sd8796093022208);
    for (int i = 0; i < 43; i++) begin
      send(64'sd1 <<< i);
      send(-(64'sd1 <<< i));
      send((64'sd1 <<< i) - 1);
      send(-(64'sd1 <<< i) + 1);
      send((64'sd1 <<< i) + 1);
    end

    // ties at every rounding position, even and odd LSB
    for (int lead = 24; lead < 43; lead++) begin
      unit = 64'sd1 <<< (lead - 23);
      for (int odd = 0; odd < 2; odd++) begin
        base = (64'sd1 <<< lead) + unit * (2 * longint'($urandom_range(0, 1000)) + odd);
        send(base + unit / 2);
        send(-(base + unit / 2));
        send(base + unit / 2 - 1);
        send(base + unit / 2 + 1);
        send(-(base + unit / 2 + 1));
        send(-(base + unit / 2 - 1));
      end
      send((64'sd1 <<< (lead + 1)) - unit / 2);
      send(-((64'sd1 <<< (lead + 1)) - unit / 2));
    end

    // random sums of every size
    for (int n = 0; n < 20000; n++) begin
      int lead;
      longint chain;
      lead = $urandom_range(0, 43);
      chain = {$urandom, $urandom} & ((64'sd1 <<< lead) - 1);
      chain = chain | (64'sd1 <<< lead);
      if (lead == 43) begin
        chain = chain & ((64'sd1 <<< 43) - 1);
      end
      send(($urandom_range(0, 1) == 1) ? -chain : chain);
    end

    send(0);
    send(0);
    send(0);
    @(negedge clk);
    $display("fp32: %0d sums checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 20000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
