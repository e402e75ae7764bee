// Serial divider that turns a finished query's accumulators into BF16 results.
module vsa_tile_div
  import vsa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         query_done,
  input  logic [DIMS-1:0][ACC_W-1:0]   accumulator,
  input  logic                         norm_valid,
  input  logic [SUM_W-1:0]             norm_sum,
  input  logic                         out_busy,
  output logic                         result_valid,
  output logic [15:0]                  result
);

  localparam int QUOTIENT_W = 10;   // 8 result bits, a round bit and one for normalization
  localparam int PRIME = 3;         // reads that fill the three preparation stages

  // Finished query and the query under division
  logic                         finished_full;
  logic                         finished_clk;
  logic [DIMS-1:0][ACC_W-1:0]   finished;
  logic                         dividend_full;
  logic                         dividend_load;
  logic                         dividend_release;
  logic                         dividend_clk;
  logic [DIMS-1:0][ACC_W-1:0]   dividend;

  // Running sums in order of the finished queries
  logic [1:0]                   norm_count;
  logic [SUM_W-1:0]             norm_head;
  logic [SUM_W-1:0]             norm_next;

  // Sequence
  logic                         busy;
  logic                         start;
  logic [4:0]                   read_index;
  logic                         advance;
  logic                         load;
  logic [3:0]                   iteration_count;
  logic                         finish;
  logic [3:0]                   result_count;

  // Divisor
  logic [SUM_W-1:0]             divisor_value;
  logic [3:0]                   divisor_zeros_next;
  logic [SUM_W-1:0]             divisor;
  logic [3:0]                   divisor_zeros;

  // Preparation stages
  logic                         prepare_clk;
  logic [ACC_W-1:0]             selected;
  logic                         absolute_sign;
  logic [ACC_W-1:0]             absolute;
  logic [ACC_W-1:0]             coarse_value;
  logic [5:0]                   coarse_zeros;
  logic                         coarse_sign;
  logic [ACC_W-1:0]             coarse;
  logic [5:0]                   coarse_shift;
  logic [ACC_W-1:0]             fine_value;
  logic [5:0]                   fine_zeros;
  logic                         normal_sign;
  logic                         normal_zero;
  logic [ACC_W-1:0]             normal;
  logic [5:0]                   normal_zeros;

  // Iteration
  logic                         iteration_clk;
  logic [SUM_W:0]               remainder_high;
  logic [ACC_W-SUM_W-1:0]       remainder_low;
  logic [QUOTIENT_W-1:0]        quotient;
  logic                         quotient_sign;
  logic                         quotient_zero;
  logic [5:0]                   quotient_zeros;
  logic [SUM_W+1:0]             difference;
  logic                         quotient_bit;
  logic [SUM_W-1:0]             reduced;

  // Rounding
  logic                         high;
  logic [6:0]                   fraction;
  logic                         round_bit;
  logic                         sticky;
  logic                         round_up;
  logic [7:0]                   rounded;
  logic [7:0]                   exponent;

  // FINISHED QUERY
  vsa_clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (query_done),
    .test_enable (scan_en),
    .gated_clk   (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished <= accumulator;
  end

  assign dividend_release = advance && read_index == 5'(DIMS - 1);
  assign dividend_load = finished_full && !dividend_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_full <= 1'b0;
    end else if (query_done) begin
      finished_full <= 1'b1;
    end else if (dividend_load) begin
      finished_full <= 1'b0;
    end
  end

  // DIVIDEND
  vsa_clock_gate u_dividend_gate (
    .clk         (clk),
    .enable      (dividend_load),
    .test_enable (scan_en),
    .gated_clk   (dividend_clk)
  );

  always_ff @(posedge dividend_clk) begin
    dividend <= finished;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividend_full <= 1'b0;
    end else if (dividend_load) begin
      dividend_full <= 1'b1;
    end else if (dividend_release) begin
      dividend_full <= 1'b0;
    end
  end

  // RUNNING SUM QUEUE
  // At most two finished queries wait, so two entries are enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_count <= '0;
    end else if (norm_valid && !start) begin
      norm_count <= norm_count + 2'd1;
    end else if (start && !norm_valid) begin
      norm_count <= norm_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      norm_head <= norm_count == 2'd2 ? norm_next : norm_sum;
    end else if (norm_valid && norm_count == 2'd0) begin
      norm_head <= norm_sum;
    end
    if (norm_valid) begin
      norm_next <= norm_sum;
    end
  end

  // SEQUENCE
  assign start = !busy && dividend_full && norm_count != 2'd0 && !out_busy;
  assign load = busy && read_index >= 5'(PRIME) && read_index < 5'(PRIME + DIMS)
                && iteration_count == 4'd0;
  assign advance = start || (busy && read_index < 5'(PRIME)) || load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_index <= '0;
      iteration_count <= '0;
      finish <= 1'b0;
      result_count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish && result_count == 4'(DIMS - 1)) begin
        busy <= 1'b0;
      end

      if (finish && result_count == 4'(DIMS - 1)) begin
        read_index <= '0;
      end else if (advance) begin
        read_index <= read_index + 5'd1;
      end

      if (load) begin
        iteration_count <= 4'(QUOTIENT_W);
      end else if (iteration_count != 4'd0) begin
        iteration_count <= iteration_count - 4'd1;
      end

      finish <= iteration_count == 4'd1;

      if (finish) begin
        result_count <= result_count + 4'd1;
      end
    end
  end

  // DIVISOR
  // The running sum is normalized once a query, with its leading one at bit 17. It is at least
  // 256, so nine places of shift are enough.
  always_comb begin
    divisor_value = norm_head;
    divisor_zeros_next = '0;
    if (divisor_value[17:10] == '0) begin
      divisor_value = divisor_value << 8;
      divisor_zeros_next = divisor_zeros_next + 4'd8;
    end
    if (divisor_value[17:14] == '0) begin
      divisor_value = divisor_value << 4;
      divisor_zeros_next = divisor_zeros_next + 4'd4;
    end
    if (divisor_value[17:16] == '0) begin
      divisor_value = divisor_value << 2;
      divisor_zeros_next = divisor_zeros_next + 4'd2;
    end
    if (!divisor_value[17]) begin
      divisor_value = divisor_value << 1;
      divisor_zeros_next = divisor_zeros_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= divisor_value;
      divisor_zeros <= divisor_zeros_next;
    end
  end

  // PREPARATION
  // Three stages take the magnitude and normalize it with its leading one at bit 35, the
  // shifts of 32, 16 and 8 in the second stage and those of 4, 2 and 1 in the third.
  assign selected = dividend[read_index[3:0]];

  always_comb begin
    coarse_value = absolute;
    coarse_zeros = '0;
    if (coarse_value[35:4] == '0) begin
      coarse_value = coarse_value << 32;
      coarse_zeros = coarse_zeros + 6'd32;
    end
    if (coarse_value[35:20] == '0) begin
      coarse_value = coarse_value << 16;
      coarse_zeros = coarse_zeros + 6'd16;
    end
    if (coarse_value[35:28] == '0) begin
      coarse_value = coarse_value << 8;
      coarse_zeros = coarse_zeros + 6'd8;
    end
  end

  always_comb begin
    fine_value = coarse;
    fine_zeros = coarse_shift;
    if (fine_value[35:32] == '0) begin
      fine_value = fine_value << 4;
      fine_zeros = fine_zeros + 6'd4;
    end
    if (fine_value[35:34] == '0) begin
      fine_value = fine_value << 2;
      fine_zeros = fine_zeros + 6'd2;
    end
    if (!fine_value[35]) begin
      fine_value = fine_value << 1;
      fine_zeros = fine_zeros + 6'd1;
    end
  end

  vsa_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    absolute_sign <= selected[ACC_W-1];
    absolute <= selected[ACC_W-1] ? -selected : selected;
    coarse_sign <= absolute_sign;
    coarse <= coarse_value;
    coarse_shift <= coarse_zeros;
    normal_sign <= coarse_sign;
    normal_zero <= !fine_value[ACC_W-1];
    normal <= fine_value;
    normal_zeros <= fine_zeros;
  end

  // ITERATION
  // Restoring division, one quotient bit a cycle. The divisor has no bits below bit 18 of the
  // aligned dividend, so only the upper remainder is compared and the lower part shifts in.
  assign difference = {1'b0, remainder_high} - {2'b00, divisor};
  assign quotient_bit = !difference[SUM_W+1];
  assign reduced = quotient_bit ? difference[SUM_W-1:0] : remainder_high[SUM_W-1:0];

  vsa_clock_gate u_iteration_gate (
    .clk         (clk),
    .enable      (load || iteration_count != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (iteration_clk)
  );

  always_ff @(posedge iteration_clk) begin
    if (load) begin
      remainder_high <= {1'b0, normal[ACC_W-1 -: SUM_W]};
      remainder_low <= normal[ACC_W-SUM_W-1:0];
      quotient_sign <= normal_sign;
      quotient_zero <= normal_zero;
      quotient_zeros <= normal_zeros;
    end else begin
      remainder_high <= {reduced, remainder_low[ACC_W-SUM_W-1]};
      remainder_low <= remainder_low << 1;
      quotient <= {quotient[QUOTIENT_W-2:0], quotient_bit};
    end
  end

  // ROUNDING
  // The quotient lies in [2^8, 2^10), so its top bit picks the window of the fraction. A carry
  // out of the fraction moves the result to the next binade with a zero fraction.
  assign high = quotient[QUOTIENT_W-1];
  assign fraction = high ? quotient[8:2] : quotient[7:1];
  assign round_bit = high ? quotient[1] : quotient[0];
  assign sticky = (high && quotient[0]) || remainder_high != '0 || remainder_low != '0;
  assign round_up = round_bit && (sticky || fraction[0]);
  assign rounded = {1'b0, fraction} + 8'(round_up);

  // Biased exponent 127 + (35 - dividend zeros) - (17 - divisor zeros) - 10 + high + carry
  assign exponent = 8'd135 + 8'(divisor_zeros) - 8'(quotient_zeros) + 8'(high) + 8'(rounded[7]);

  assign result_valid = finish;
  assign result = quotient_zero ? 16'd0 : {quotient_sign, exponent, rounded[6:0]};

endmodule
