`timescale 1ns/10ps

module scan_shift_tb;

  parameter int WIDTH = 8;
  parameter int CYCLES = 800;
  localparam int WALK = 32;
  localparam int ALTERNATE = 64;
  localparam int RANDOM = 96;
  localparam int OVERLAP = WALK + ALTERNATE + RANDOM;

  logic             clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [CYCLES];
  logic [WIDTH-1:0] response [CYCLES];
  logic [31:0]      lfsr;

  // Shift mode runs both clocks at 10 ns, so one clock drives both.
  always #5 clock = ~clock;

`ifdef TOP_LEVEL
  vsa_top dut (
    .clk      (clock),
    .pclk     (clock),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  vsa_tile dut (
    .clk      (clock),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // PATTERNS
  // Each chain gets its own walking-one position, alternating phase and
  // random bits, so a crossed pair of chains does not line up. Zeros follow
  // to keep the logic behind the flops quiet.
  initial begin
    for (int chain = 0; chain < WIDTH; chain++) begin
      lfsr = 32'hACE1_0000 + chain * 32'h9E37;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK)
          pattern[cycle][chain] = (cycle == 4 + chain);
        else if (cycle < WALK + ALTERNATE)
          pattern[cycle][chain] = (cycle + chain) % 2;
        else if (cycle < OVERLAP) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[cycle][chain] = lfsr[0];
        end
        else
          pattern[cycle][chain] = 1'b0;
      end
    end
  end

  // SHIFT
  // The response is sampled and the next bit applied on the falling edge,
  // so a chain of n flops returns bit k in sample k + n.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      response[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < WIDTH; chain++)
      report_chain(chain);
    $finish;
  end

  // ALIGNMENT
  // The shortest delay at which every later sample equals the pattern, plain
  // or inverted, is the chain length. At least OVERLAP bits must be compared.
  task automatic report_chain(input int chain);
    bit matched;
    for (int delay = 1; delay + OVERLAP <= CYCLES; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        matched = 1'b1;
        for (int cycle = delay; cycle < CYCLES && matched; cycle++)
          if (response[cycle][chain] !== (pattern[cycle - delay][chain] ^ inverted[0]))
            matched = 1'b0;
        if (matched) begin
          $display("chain %0d length %0d inverted %0d", chain, delay, inverted);
          return;
        end
      end
    end
    $display("chain %0d length -1 inverted 0", chain);
  endtask

endmodule
