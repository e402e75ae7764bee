// Counts the cycles from a K buffer read to its score entering the score buffer.
module vsa_latency_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       read_valid,     // bank 0 read of the gathered key stream
  input logic [7:0] read_slot,
  input logic       score_valid,    // a gathered score enters the score buffer
  input logic [3:0] score_position
);

  localparam int LIMIT = 20;

  longint     cycle = 0;
  longint     read_cycle [$];
  logic [7:0] read_slot_queue [$];
  int         scores = 0;
  int         worst = 0;
  int         best = 0;
  int         errors = 0;

  // READS AND SCORES
  // Scores leave in the order of the reads, so each one is paired with the
  // oldest open read, whose slot must give its position in the group of 16.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_cycle.delete();
      read_slot_queue.delete();
    end else begin
      if (read_valid) begin
        read_cycle.push_back(cycle);
        read_slot_queue.push_back(read_slot);
      end
      if (score_valid) begin
        if (read_cycle.size() == 0) begin
          errors++;
          $display("LATENCY ERROR score at cycle %0d without a K read", cycle);
        end else begin
          automatic longint start = read_cycle.pop_front();
          automatic logic [7:0] slot = read_slot_queue.pop_front();
          automatic int latency = int'(cycle - start);
          if (slot[3:0] != score_position) begin
            errors++;
            $display("LATENCY ERROR score at cycle %0d in position %0d, the oldest read was slot %0d", cycle,
                     score_position, slot);
          end
          if (scores == 0 || latency > worst) worst = latency;
          if (scores == 0 || latency < best) best = latency;
          scores++;
        end
      end
    end
  end

  // VERDICT
  final begin
    if (scores == 0 || errors > 0)
      $display("FAIL  K buffer read to score buffer: %0d scores matched, %0d errors (limit %0d cycles)", scores, errors,
               LIMIT);
    else
      $display("%s  K buffer read to score buffer: %0d cycles, %0d at least, over %0d scores (limit %0d cycles)",
               worst <= LIMIT ? "PASS" : "FAIL", worst, best, scores, LIMIT);
  end

endmodule
