// Exact top-K selection of verticals and slashes by a bitwise threshold search.
module vsa_select (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         start,
  input  logic [12:0]  cfg_n,
  input  logic [7:0]   cfg_nv,
  input  logic [7:0]   cfg_ns,

  output logic         col_rd_en,
  output logic [7:0]   col_rd_addr,
  input  logic [255:0] col_rd_data,
  output logic         diag_rd_en,
  output logic [7:0]   diag_rd_addr,
  input  logic [255:0] diag_rd_data,

  output logic         sel_wr_en,
  output logic [7:0]   sel_wr_addr,
  output logic [31:0]  sel_wr_data,

  output logic         done,
  output logic [7:0]   nv_count,
  output logic [7:0]   ns_count
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETUP,
    S_COUNT,
    S_DRAIN,
    S_DECIDE,
    S_READ,
    S_WAIT,
    S_EMIT,
    S_NEXT,
    S_DONE
  } state_t;

  state_t      state;
  logic        slashes;          // working on the diagonal sums
  logic [12:0] n;
  logic [8:0]  words;
  logic [7:0]  wanted;
  logic [3:0]  bit_index;
  logic [15:0] threshold;
  logic [12:0] fail_count;
  logic [12:0] count;
  logic [8:0]  word;
  logic [7:0]  equal_quota;
  logic [7:0]  equal_taken;
  logic [15:0] above_mask;
  logic [15:0] equal_mask;
  logic [7:0]  mask_word;
  logic [7:0]  write_addr;
  logic [1:0]  drain;

  logic        read_en;
  logic        from_diag;          // the word on rdata is a diagonal one
  logic        word_valid;
  logic [7:0]  word_q;
  logic [255:0] rdata;
  logic [16:0] at_least;
  logic        flags_valid;
  logic [7:0]  flags_word;
  logic [15:0] above_flags;
  logic [15:0] equal_flags;
  logic        count_valid;
  logic [4:0]  lane_count;
  logic [15:0] live;
  logic [15:0] lowest;
  logic [3:0]  lowest_index;

  // RAM READS
  // Enables and addresses leave from flops, so a word reaches the comparators
  // two cycles after the state machine asks for it.
  assign read_en = (state == S_COUNT) | (state == S_READ);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      col_rd_en <= 1'b0;
      diag_rd_en <= 1'b0;
      from_diag <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      col_rd_en <= read_en & ~slashes;
      diag_rd_en <= read_en & slashes;
      from_diag <= diag_rd_en;
      word_valid <= col_rd_en | diag_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    col_rd_addr <= word[7:0];
    diag_rd_addr <= word[7:0];
    word_q <= col_rd_addr;
  end

  assign rdata = from_diag ? diag_rd_data : col_rd_data;

  // COMPARATORS
  // Counting passes flag codes at or above the trial threshold. The final
  // pass flags codes above the threshold, so it compares with threshold + 1
  // in 17 bits to keep 0xFFFF correct.
  assign at_least = (state == S_COUNT || state == S_DRAIN)
                  ? {1'b0, threshold | (16'd1 << bit_index)}
                  : {1'b0, threshold} + 17'd1;

  vsa_select_lanes u_lanes (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .word_valid  (word_valid),
    .word        (word_q),
    .rdata       (rdata),
    .limit       (n),
    .skip_zero   (slashes),
    .at_least    (at_least),
    .equal       (threshold),
    .flags_valid (flags_valid),
    .flags_word  (flags_word),
    .above_flags (above_flags),
    .equal_flags (equal_flags),
    .count_valid (count_valid),
    .count       (lane_count)
  );

  // SERIALIZER
  // Equal codes stay in the mask and are let through only while the quota
  // lasts, so the winners of a word leave one a cycle in index order.
  assign live = above_mask | ((equal_taken < equal_quota) ? equal_mask : '0);
  assign lowest = live & (~live + 16'd1);

  always_comb begin
    lowest_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (live[i]) begin
        lowest_index = 4'(i);
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= S_IDLE;
      slashes <= 1'b0;
      sel_wr_en <= 1'b0;
      done <= 1'b0;
      nv_count <= '0;
      ns_count <= '0;
    end else begin
      sel_wr_en <= 1'b0;
      done <= 1'b0;

      unique case (state)
        S_IDLE: begin
          if (start) begin
            n <= cfg_n;
            words <= 9'((cfg_n + 13'd15) >> 4);
            nv_count <= (13'(cfg_nv) < cfg_n) ? cfg_nv : 8'(cfg_n);
            ns_count <= (13'(cfg_ns) < cfg_n) ? cfg_ns : 8'(cfg_n);
            slashes <= 1'b0;
            state <= S_SETUP;
          end
        end

        S_SETUP: begin
          wanted <= slashes ? ns_count - 8'd1 : nv_count;
          threshold <= '0;
          fail_count <= '0;
          bit_index <= 4'd15;
          word <= '0;
          count <= '0;
          equal_taken <= '0;
          write_addr <= slashes ? 8'd129 : 8'd0;
          if (slashes) begin
            sel_wr_en <= 1'b1;
            sel_wr_addr <= 8'd128;
            sel_wr_data <= '0;
          end
          if ((slashes ? ns_count - 8'd1 : nv_count) == '0) begin
            state <= S_NEXT;
          end else begin
            state <= S_COUNT;
          end
        end

        S_COUNT: begin
          word <= word + 9'd1;
          if (word + 9'd1 == words) begin
            drain <= 2'd3;
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          drain <= drain - 2'd1;
          if (drain == '0) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          if (count >= 13'(wanted)) begin
            threshold <= threshold | (16'd1 << bit_index);
          end else begin
            fail_count <= count;
          end
          count <= '0;
          word <= '0;
          bit_index <= bit_index - 4'd1;
          if (bit_index == '0) begin
            state <= S_READ;
          end else begin
            state <= S_COUNT;
          end
        end

        S_READ: begin
          equal_quota <= 8'(13'(wanted) - fail_count);
          state <= S_WAIT;
        end

        S_WAIT: begin
          if (flags_valid) begin
            above_mask <= above_flags;
            equal_mask <= equal_flags;
            mask_word <= flags_word;
            state <= S_EMIT;
          end
        end

        S_EMIT: begin
          if (live != '0) begin
            sel_wr_en <= 1'b1;
            sel_wr_addr <= write_addr;
            sel_wr_data <= {20'd0, mask_word, lowest_index};
            write_addr <= write_addr + 8'd1;
            above_mask <= above_mask & ~lowest;
            equal_mask <= equal_mask & ~lowest;
            if ((equal_mask & lowest) != '0) begin
              equal_taken <= equal_taken + 8'd1;
            end
          end else if (word + 9'd1 == words) begin
            state <= S_NEXT;
          end else begin
            word <= word + 9'd1;
            state <= S_READ;
          end
        end

        S_NEXT: begin
          if (slashes) begin
            state <= S_DONE;
          end else begin
            slashes <= 1'b1;
            state <= S_SETUP;
          end
        end

        S_DONE: begin
          done <= 1'b1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (count_valid) begin
        count <= count + 13'(lane_count);
      end
    end
  end

endmodule
