// Probability 2^(q/256) rounded to E4M3 by threshold table.
module vsa_softmax_exp2 (
  input  logic [3:0] minus_k,   // -k, 11 for every k below -10
  input  logic [7:0] fraction,  // f
  input  logic       zero,      // masked key
  output logic [7:0] p_code,    // E4M3
  output logic [9:0] p_scaled   // 512 x P
);

  // THRESHOLD COUNTS

  logic [3:0] count_normal;
  logic [2:0] count_minus7;
  logic [1:0] count_minus8;
  logic [6:0] magnitude;

  assign count_normal = {3'd0, fraction >= 8'd23}
                      + {3'd0, fraction >= 8'd64}
                      + {3'd0, fraction >= 8'd101}
                      + {3'd0, fraction >= 8'd135}
                      + {3'd0, fraction >= 8'd165}
                      + {3'd0, fraction >= 8'd194}
                      + {3'd0, fraction >= 8'd220}
                      + {3'd0, fraction >= 8'd245};

  assign count_minus7 = {2'd0, fraction >= 8'd44}
                      + {2'd0, fraction >= 8'd118}
                      + {2'd0, fraction >= 8'd180}
                      + {2'd0, fraction >= 8'd233};

  assign count_minus8 = {1'b0, fraction >= 8'd83} + {1'b0, fraction >= 8'd207};

  // CODE

  // From k = -1 to -6 the code is the exponent field 7 + k followed by the count, and a
  // count of 8 carries into the next binade as the format requires.
  always_comb begin
    case (minus_k)
      4'd0:
        magnitude = 7'h38;
      4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6:
        magnitude = {1'b0, 3'd7 - minus_k[2:0], 3'd0} + {3'd0, count_normal};
      4'd7:
        magnitude = 7'd4 + {4'd0, count_minus7};
      4'd8:
        magnitude = 7'd2 + {5'd0, count_minus8};
      4'd9:
        magnitude = 7'd1 + {6'd0, fraction >= 8'd150};
      4'd10:
        magnitude = {6'd0, fraction != 8'd0};
      default:
        magnitude = 7'd0;
    endcase
  end

  assign p_code = zero ? 8'd0 : {1'b0, magnitude};

  // SCALED VALUE

  always_comb begin
    if (p_code[6:3] == 4'd0) begin
      p_scaled = {7'd0, p_code[2:0]};
    end else begin
      p_scaled = {7'd1, p_code[2:0]} << (p_code[6:3] - 4'd1);
    end
  end

endmodule
