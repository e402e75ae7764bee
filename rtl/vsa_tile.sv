// Attention tile with 16 head dimensions of the score chain and of the PV accumulation.
module vsa_tile
  import vsa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               chain_in_valid,
  input  logic [CHAIN_W-1:0] chain_in_sum,
  output logic               chain_out_valid,
  output logic [CHAIN_W-1:0] chain_out_sum,

  input  logic               opnd_held_load,
  input  logic               opnd_held_swap,
  input  logic [127:0]       opnd_held_data,
  input  logic               opnd_stream_valid,
  input  logic [127:0]       opnd_stream_data,

  input  logic               pv_valid,
  input  logic               pv_first,
  input  logic               pv_last,
  input  logic [5:0]         pv_shift,
  input  logic [7:0]         pv_p,
  input  logic [127:0]       pv_v,

  input  logic               norm_valid,
  input  logic [SUM_W-1:0]   norm_sum,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [31:0]        out_data,

  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         scan_in,   // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]         scan_out
);

  logic                     rst_n_q;

  logic                     stream_valid_q;
  logic                     stream_clk;
  logic [127:0]             stream_data_q;
  logic                     shadow_clk;
  logic [127:0]             shadow;
  logic                     held_clk;
  logic [127:0]             held;

  logic                     pv_valid_q;
  logic                     pv_clk;
  logic                     pv_first_q;
  logic                     pv_last_q;
  logic [5:0]               pv_shift_q;
  logic [7:0]               pv_p_q;
  logic [127:0]             pv_v_q;

  logic                     norm_valid_q;
  logic [SUM_W-1:0]         norm_sum_q;

  logic                     query_done;
  logic [DIMS-1:0][ACC_W-1:0] accumulator;
  logic                     result_valid;
  logic [15:0]              result;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // EDGE REGISTERS
  // Data registers load through clock gates opened by their port strobes. No flop behind
  // these gates has a reset, so the enables leave the reset out.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stream_valid_q <= 1'b0;
      pv_valid_q <= 1'b0;
      norm_valid_q <= 1'b0;
    end else begin
      stream_valid_q <= opnd_stream_valid;
      pv_valid_q <= pv_valid;
      norm_valid_q <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_sum_q <= norm_sum;
  end

  vsa_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (opnd_stream_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_data_q <= opnd_stream_data;
  end

  vsa_clock_gate u_pv_gate (
    .clk         (clk),
    .enable      (pv_valid),
    .test_enable (scan_en),
    .gated_clk   (pv_clk)
  );

  always_ff @(posedge pv_clk) begin
    pv_first_q <= pv_first;
    pv_last_q <= pv_last;
    pv_shift_q <= pv_shift;
    pv_p_q <= pv_p;
    pv_v_q <= pv_v;
  end

  // HELD OPERAND
  // The held register loads from the shadow at the swap's own edge, so a stream operand given
  // with the swap already meets the new value in the product stage.
  vsa_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (opnd_held_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= opnd_held_data;
  end

  vsa_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (opnd_held_swap),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= shadow;
  end

  // SCORE CHAIN
  vsa_tile_qk u_qk (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .stream_valid    (stream_valid_q),
    .stream_data     (stream_data_q),
    .held_data       (held),
    .chain_in_valid  (chain_in_valid),
    .chain_in_sum    (chain_in_sum),
    .chain_out_valid (chain_out_valid),
    .chain_out_sum   (chain_out_sum)
  );

  // PV ACCUMULATION
  vsa_tile_pv u_pv (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .update_valid (pv_valid_q),
    .update_first (pv_first_q),
    .update_last  (pv_last_q),
    .update_shift (pv_shift_q),
    .update_p     (pv_p_q),
    .update_v     (pv_v_q),
    .query_done   (query_done),
    .accumulator  (accumulator)
  );

  // DIVISION AND RESULTS
  vsa_tile_div u_div (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .query_done   (query_done),
    .accumulator  (accumulator),
    .norm_valid   (norm_valid_q),
    .norm_sum     (norm_sum_q),
    .out_busy     (out_valid),
    .result_valid (result_valid),
    .result       (result)
  );

  vsa_tile_out u_out (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
