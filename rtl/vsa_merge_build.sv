// Builds the key bitmap of one block from the verticals and slash bands.
module vsa_merge_build
  import vsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [12:0]  cfg_n,
  input  logic [7:0]   nv_count,
  input  logic [7:0]   ns_count,
  input  logic         start,
  input  logic [5:0]   block,

  output logic         sel_rd_en,
  output logic [7:0]   sel_rd_addr,
  input  logic [11:0]  sel_rd_data,     // key or offset

  output logic         kp_ce,
  output logic         kp_we,
  output logic [7:0]   kp_addr,
  output logic [31:0]  kp_wdata,
  input  logic [31:0]  kp_rdata,

  input  logic [127:0] filled,          // words of this bank written in this build
  output logic         fill_clear,
  output logic         fill_set,
  output logic         bank,
  output logic [6:0]   fill_word,

  output logic         busy,
  output logic         done,
  output logic [8:0]   list_len
);

  typedef enum logic [3:0] {
    B_IDLE,
    B_VERT_READ,
    B_VERT_DATA,
    B_VERT_USE,
    B_VERT_FLUSH,
    B_SLASH_READ,
    B_SLASH_DATA,
    B_SLASH_USE,
    B_WORD_READ,
    B_WORD_WAIT,
    B_WORD_DATA,
    B_WORD_COUNT,
    B_WORD_WRITE,
    B_TRIM,
    B_DONE
  } state_t;

  state_t      state;
  logic [11:0] row_first;          // 64b
  logic [11:0] row_last;           // t
  logic [7:0]  index;
  logic [6:0]  word;
  logic [31:0] bits;
  logic        bits_valid;
  logic [6:0]  word_last;
  logic [11:0] band_first;
  logic [11:0] band_last;
  logic [31:0] range_mask;
  logic [31:0] old_bits;
  logic [31:0] fresh_bits;
  logic [5:0]  fresh_count;
  logic        word_filled;

  logic [11:0] key;               // selection entry, registered off the RAM
  logic [12:0] signed_first;
  logic [12:0] signed_last;
  logic [4:0]  low_bit;
  logic [4:0]  high_bit;
  logic [5:0]  ones;
  logic [31:0] lowest_fresh;
  logic [9:0]  len_after;

  assign busy = state != B_IDLE;

  // BAND LIMITS
  // Keys from 64b - o to t - o, clipped at key 0.
  assign signed_first = {1'b0, row_first} - {1'b0, key};
  assign signed_last = {1'b0, row_last} - {1'b0, key};

  // WORD MASK
  assign low_bit = (word == band_first[11:5]) ? band_first[4:0] : 5'd0;
  assign high_bit = (word == band_last[11:5]) ? band_last[4:0] : 5'd31;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      range_mask[i] = (5'(i) >= low_bit) & (5'(i) <= high_bit);
    end
  end

  // NEW KEYS OF A WORD
  always_comb begin
    ones = '0;
    for (int i = 0; i < 32; i++) begin
      ones = ones + 6'(fresh_bits[i]);
    end
  end

  assign lowest_fresh = fresh_bits & (~fresh_bits + 32'd1);
  assign len_after = {1'b0, list_len} + {4'd0, fresh_count};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= B_IDLE;
      done <= 1'b0;
      sel_rd_en <= 1'b0;
      kp_ce <= 1'b0;
      kp_we <= 1'b0;
      fill_clear <= 1'b0;
      fill_set <= 1'b0;
      list_len <= '0;
    end else begin
      done <= 1'b0;
      sel_rd_en <= 1'b0;
      kp_ce <= 1'b0;
      kp_we <= 1'b0;
      fill_clear <= 1'b0;
      fill_set <= 1'b0;

      unique case (state)
        B_IDLE: begin
          if (start) begin
            bank <= block[0];
            row_first <= {block, 6'd0};
            row_last <= ({1'b0, block, 6'd63} < cfg_n) ? {block, 6'd63} : 12'(cfg_n - 13'd1);
            fill_clear <= 1'b1;
            list_len <= '0;
            index <= '0;
            bits_valid <= 1'b0;
            if (nv_count == '0) begin
              state <= B_SLASH_READ;
            end else begin
              state <= B_VERT_READ;
            end
          end
        end

        // Verticals arrive in ascending order and never repeat, so bits of
        // one word are gathered and the word is written without a read.
        B_VERT_READ: begin
          sel_rd_en <= 1'b1;
          sel_rd_addr <= index;
          state <= B_VERT_DATA;
        end

        B_VERT_DATA: begin
          if (!sel_rd_en) begin
            key <= sel_rd_data;
            state <= B_VERT_USE;
          end
        end

        B_VERT_USE: begin
          if (key > row_last) begin
            state <= B_VERT_FLUSH;
          end else begin
            if (bits_valid && key[11:5] != word) begin
              kp_ce <= 1'b1;
              kp_we <= 1'b1;
              kp_addr <= {bank, word};
              kp_wdata <= bits;
              fill_set <= 1'b1;
              fill_word <= word;
            end
            if (!bits_valid || key[11:5] != word) begin
              bits <= 32'd1 << key[4:0];
            end else begin
              bits <= bits | (32'd1 << key[4:0]);
            end
            word <= key[11:5];
            bits_valid <= 1'b1;
            list_len <= list_len + 9'd1;
            index <= index + 8'd1;
            if (index + 8'd1 == nv_count) begin
              state <= B_VERT_FLUSH;
            end else begin
              state <= B_VERT_READ;
            end
          end
        end

        B_VERT_FLUSH: begin
          if (bits_valid) begin
            kp_ce <= 1'b1;
            kp_we <= 1'b1;
            kp_addr <= {bank, word};
            kp_wdata <= bits;
            fill_set <= 1'b1;
            fill_word <= word;
          end
          index <= '0;
          state <= B_SLASH_READ;
        end

        // Slash bands in ascending offset order
        B_SLASH_READ: begin
          if (index == ns_count) begin
            state <= B_DONE;
          end else begin
            sel_rd_en <= 1'b1;
            sel_rd_addr <= 8'd128 + index;
            state <= B_SLASH_DATA;
          end
        end

        B_SLASH_DATA: begin
          if (!sel_rd_en) begin
            key <= sel_rd_data;
            state <= B_SLASH_USE;
          end
        end

        B_SLASH_USE: begin
          index <= index + 8'd1;
          if (signed_last[12]) begin
            state <= B_SLASH_READ;
          end else begin
            band_first <= signed_first[12] ? 12'd0 : signed_first[11:0];
            band_last <= signed_last[11:0];
            word <= signed_first[12] ? 7'd0 : signed_first[11:5];
            word_last <= signed_last[11:5];
            state <= B_WORD_READ;
          end
        end

        // Read, merge and write back each word of the band
        B_WORD_READ: begin
          kp_ce <= filled[word];
          kp_addr <= {bank, word};
          word_filled <= filled[word];
          state <= B_WORD_WAIT;
        end

        B_WORD_WAIT: begin
          state <= B_WORD_DATA;
        end

        B_WORD_DATA: begin
          old_bits <= word_filled ? kp_rdata : '0;
          fresh_bits <= range_mask & ~(word_filled ? kp_rdata : '0);
          state <= B_WORD_COUNT;
        end

        B_WORD_COUNT: begin
          fresh_count <= ones;
          state <= B_WORD_WRITE;
        end

        B_WORD_WRITE: begin
          if (len_after > 10'(LIST_MAX)) begin
            state <= B_TRIM;
          end else begin
            if (fresh_bits != '0) begin
              kp_ce <= 1'b1;
              kp_we <= 1'b1;
              kp_addr <= {bank, word};
              kp_wdata <= old_bits | fresh_bits;
              fill_set <= 1'b1;
              fill_word <= word;
            end
            list_len <= len_after[8:0];
            word <= word + 7'd1;
            if (len_after == 10'(LIST_MAX)) begin
              state <= B_DONE;
            end else if (word == word_last) begin
              state <= B_SLASH_READ;
            end else begin
              state <= B_WORD_READ;
            end
          end
        end

        // The band does not fit whole: its lowest new keys are taken one a
        // cycle until the list holds 256.
        B_TRIM: begin
          if (list_len == 9'(LIST_MAX)) begin
            kp_ce <= 1'b1;
            kp_we <= 1'b1;
            kp_addr <= {bank, word};
            kp_wdata <= old_bits;
            fill_set <= 1'b1;
            fill_word <= word;
            state <= B_DONE;
          end else begin
            old_bits <= old_bits | lowest_fresh;
            fresh_bits <= fresh_bits & ~lowest_fresh;
            list_len <= list_len + 9'd1;
          end
        end

        B_DONE: begin
          done <= 1'b1;
          state <= B_IDLE;
        end

        default: begin
          state <= B_IDLE;
        end
      endcase
    end
  end

endmodule
