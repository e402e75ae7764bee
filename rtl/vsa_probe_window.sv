// Window of diagonal-sum accumulators that slides by one offset per key.
module vsa_probe_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_fresh,  // first contribution to this offset
  input  logic [22:0] in_value,
  output logic [28:0] out_sum    // the updated sum of this offset, at most 2^28
);

  // The accumulators form a ring that turns by one entry per contribution. Row r of key j
  // and row r + 1 of key j + 1 add to the same offset 65 contributions apart, so with 65
  // entries every offset is back at the head when its next contribution arrives. The
  // extra entry holds the offset that row 63 has just finished until row 0 of the next
  // key overwrites it. An offset takes at most 64 contributions of at most 2^22, so the
  // sum is kept exact in 29 bits and saturated only when it is finished.
  localparam int ENTRIES = 65;

  logic [28:0] ring [ENTRIES];
  logic        ring_clk;

  // ADD

  assign out_sum = (in_fresh ? 29'd0 : ring[0]) + {6'd0, in_value};

  // RING

  vsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      ring[i] <= ring[i+1];
    end
    ring[ENTRIES-1] <= out_sum;
  end

endmodule
