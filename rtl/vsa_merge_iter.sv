// Reads a block's key bitmap in ascending key order, one key a cycle.
module vsa_merge_iter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [12:0]  cfg_n,
  input  logic         start,
  input  logic [5:0]   block,

  input  logic [127:0] filled,          // non-empty words of the bank of block

  output logic         kp_ce,
  output logic [7:0]   kp_addr,
  input  logic [31:0]  kp_rdata,

  output logic         key_valid,
  input  logic         key_ready,
  output logic [11:0]  key,
  output logic         key_last,

  output logic         busy
);

  localparam int DEPTH = 4;

  logic         bank;
  logic [11:0]  last_key;
  logic         read_valid;
  logic [6:0]   read_word;
  logic         data_valid;
  logic [6:0]   data_word;

  logic [6:0]   queue_word [DEPTH];
  logic [31:0]  queue_bits [DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;

  logic [6:0]   current_word;
  logic [31:0]  current_bits;

  logic [127:0] remaining;           // non-empty words not yet read
  logic [15:0]  group_any;           // groups of eight with words left
  logic [15:0]  group_first;
  logic [15:0]  group_left;
  logic [127:0] lowest;
  logic         found;
  logic [6:0]   found_word;
  logic         issue;

  logic         advance;
  logic         use_queue;
  logic         have_source;
  logic [6:0]   source_word;
  logic [31:0]  source_bits;
  logic [4:0]   source_bit;
  logic [31:0]  source_lowest;
  logic         push;
  logic         pop;
  logic         finished;

  // NEXT NON-EMPTY WORD
  // The words still to read are kept as a mask with a flag for each group of
  // eight, and the lowest word is found in two levels, which keeps this loop
  // within a cycle.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] & ((group_any & ((16'd1 << g) - 16'd1)) == '0);
      for (int i = 0; i < 8; i++) begin
        lowest[8*g + i] = group_first[g] & remaining[8*g + i] & ((remaining[8*g +: 8] & ((8'd1 << i) - 8'd1)) == '0);
      end
    end
    found_word = '0;
    for (int i = 0; i < 128; i++) begin
      found_word = found_word | (lowest[i] ? 7'(i) : 7'd0);
    end
    for (int g = 0; g < 16; g++) begin
      group_left[g] = (remaining[8*g +: 8] & ~lowest[8*g +: 8]) != '0;
    end
  end

  assign found = group_any != '0;

  // The queue must hold every word already asked for, including the two in
  // the RAM pipeline.
  assign issue = busy & found & (3'(queue_count) + 3'(read_valid) + 3'(data_valid) < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      kp_ce <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid & busy;
      kp_ce <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= found_word;
    data_word <= read_word;
    kp_addr <= {bank, found_word};
  end

  // WORD QUEUE
  assign push = data_valid & busy;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_word[queue_tail] <= data_word;
      queue_bits[queue_tail] <= kp_rdata;
    end
  end

  // KEY OUTPUT
  assign advance = ~key_valid | key_ready;
  assign use_queue = current_bits == '0;
  assign have_source = ~use_queue | (queue_count != '0);
  assign source_word = use_queue ? queue_word[queue_head] : current_word;
  assign source_bits = use_queue ? queue_bits[queue_head] : current_bits;
  assign source_lowest = 32'd1 << source_bit;
  assign pop = busy & advance & use_queue & (queue_count != '0);

  always_comb begin
    source_bit = '0;
    for (int i = 31; i >= 0; i--) begin
      if (source_bits[i]) begin
        source_bit = 5'(i);
      end
    end
  end

  assign finished = (key_valid & key_ready & key_last)
                  | (~found & ~read_valid & ~data_valid & (queue_count == '0) & (current_bits == '0) & ~key_valid);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      key_valid <= 1'b0;
      key_last <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      current_bits <= '0;
    end else if (!busy) begin
      key_valid <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        bank <= block[0];
        remaining <= filled;
        for (int g = 0; g < 16; g++) begin
          group_any[g] <= filled[8*g +: 8] != '0;
        end
        last_key <= ({1'b0, block, 6'd63} < cfg_n) ? {block, 6'd63} : 12'(cfg_n - 13'd1);
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
        current_bits <= '0;
      end
    end else if (finished) begin
      busy <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      if (issue) begin
        remaining <= remaining & ~lowest;
        group_any <= group_left;
      end

      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);

      if (advance) begin
        key_valid <= have_source;
        if (have_source) begin
          key <= {source_word, source_bit};
          key_last <= {source_word, source_bit} == last_key;
          current_word <= source_word;
          current_bits <= source_bits & ~source_lowest;
        end
      end
    end
  end

endmodule
