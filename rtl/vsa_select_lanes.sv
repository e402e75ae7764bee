// Sixteen code comparators on a sum word, with registered flags and popcount.
module vsa_select_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,     // rdata holds a word this cycle
  input  logic [7:0]   word,
  input  logic [255:0] rdata,
  input  logic [12:0]  limit,          // codes at index limit and above are ignored
  input  logic         skip_zero,      // ignore index 0
  input  logic [16:0]  at_least,       // flag codes at or above this value
  input  logic [15:0]  equal,          // and, separately, codes equal to this one

  output logic         flags_valid,
  output logic [7:0]   flags_word,
  output logic [15:0]  above_flags,
  output logic [15:0]  equal_flags,
  output logic         count_valid,
  output logic [4:0]   count
);

  logic [15:0] lane_valid;
  logic [15:0] above;
  logic [15:0] same;
  logic [4:0]  ones;

  // LANE MASK
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_valid[i] = ({1'b0, word} < limit[12:4]) | (({1'b0, word} == limit[12:4]) & (4'(i) < limit[3:0]));
    end
    if (skip_zero && word == '0) begin
      lane_valid[0] = 1'b0;
    end
  end

  // COMPARE
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      above[i] = lane_valid[i] & ({1'b0, rdata[16*i +: 16]} >= at_least);
      same[i] = lane_valid[i] & (rdata[16*i +: 16] == equal);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    flags_word <= word;
    above_flags <= above;
    equal_flags <= same;
  end

  // POPCOUNT
  always_comb begin
    ones = '0;
    for (int i = 0; i < 16; i++) begin
      ones = ones + 5'(above_flags[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= flags_valid;
    end
  end

  always_ff @(posedge clk) begin
    count <= ones;
  end

endmodule
