// Collects the tiles' result beats into the 256-bit result stream.
module vsa_result (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             job_start,
  input  logic [12:0]      cfg_n,

  input  logic [7:0]       tile_out_valid,
  output logic [7:0]       tile_out_ready,
  input  logic [7:0][31:0] tile_out_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [255:0]     res_data,
  output logic             res_last,

  output logic             query_taken,
  output logic             job_done
);

  logic [2:0]         tile;          // tile whose beat leaves next
  logic [7:0][2:0]    beat;
  logic [7:0]         full;          // the tile's eight beats are assembled
  logic [7:0][1:0]    filled;        // queries a tile has handed over, not yet counted
  logic [7:0]         finish;
  logic [7:0]         all_filled_bits;
  logic               all_filled;
  logic [11:0]        query;
  logic [7:0][255:0]  assembly;

  logic [7:0]         accept;
  logic               pop;
  logic               move;
  logic               move_last;

  // INPUT SIDE
  // Every tile fills its own assembly, so a query leaves the tiles in eight
  // beats instead of 64. A full assembly takes no beat until it has moved to
  // the output register, which keeps res_ready away from the tile ports.
  assign tile_out_ready = ~full;
  assign accept = tile_out_valid & ~full;

  for (genvar t = 0; t < 8; t++) begin : g_finish
    assign finish[t] = accept[t] & (beat[t] == 3'd7);
    assign all_filled_bits[t] = filled[t] != 2'd0;
  end
  assign all_filled = &all_filled_bits;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    for (genvar k = 0; k < 8; k++) begin : g_slice
      vsa_result_slice u_slice (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .write   (accept[t] & (beat[t] == 3'(k))),
        .d       (tile_out_data[t]),
        .q       (assembly[t][32*k +: 32])
      );
    end
  end

  // OUTPUT REGISTER
  assign pop = res_valid & res_ready;
  assign move = full[tile] & (~res_valid | res_ready);
  assign move_last = (tile == 3'd7) & ({1'b0, query} == cfg_n - 13'd1);

  for (genvar k = 0; k < 8; k++) begin : g_output
    vsa_result_slice u_slice (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .write   (move),
      .d       (assembly[tile][32*k +: 32]),
      .q       (res_data[32*k +: 32])
    );
  end

  // CONTROL
  // A tile can hand over the next query before the slowest tile has handed
  // over this one, but never two ahead, because the beats leave in tile order.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile <= '0;
      beat <= '0;
      full <= '0;
      filled <= '0;
      query <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      query_taken <= 1'b0;
      job_done <= 1'b0;
    end else begin
      query_taken <= all_filled;
      job_done <= pop & res_last;

      for (int t = 0; t < 8; t++) begin
        if (accept[t]) begin
          beat[t] <= beat[t] + 3'd1;
        end
        if (finish[t]) begin
          full[t] <= 1'b1;
        end
        filled[t] <= filled[t] + 2'(finish[t]) - 2'(all_filled);
      end

      if (move) begin
        full[tile] <= 1'b0;
        tile <= tile + 3'd1;
        res_valid <= 1'b1;
        res_last <= move_last;
      end else if (pop) begin
        res_valid <= 1'b0;
      end

      // Tile and beat counts wrap to zero at the end of every query, so only
      // the query count restarts with a job.
      if (move && tile == 3'd7) begin
        query <= query + 12'd1;
      end
      if (job_start) begin
        query <= '0;
      end
    end
  end

endmodule
