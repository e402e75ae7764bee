// Softmax unit: FP32 scores, maxima, probabilities and probe row statistics.
module vsa_softmax
  import vsa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sc_valid,
  input  logic [CHAIN_W-1:0] sc_sum,
  input  logic [1:0]         sc_phase,
  input  logic [5:0]         sc_row,
  input  logic [11:0]        sc_key,
  // Slots are consecutive from 0, so only the position in the group is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         sc_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               sc_mask,
  input  logic               sc_first,
  input  logic               sc_last,

  output logic               pv_cmd_valid,
  output logic [7:0]         pv_cmd_slot,
  output logic [7:0]         pv_cmd_p,
  output logic [5:0]         pv_cmd_shift,
  output logic               pv_cmd_first,
  output logic               pv_cmd_last,
  output logic [SUM_W-1:0]   pv_cmd_norm,
  output logic               pv_cmd_idle,

  output logic               rowstat0_rd_en,    // u_rowstat_0: running maximum
  output logic [6:0]         rowstat0_rd_addr,
  input  logic [63:0]        rowstat0_rd_data,
  output logic               rowstat0_wr_en,
  output logic [6:0]         rowstat0_wr_addr,
  output logic [63:0]        rowstat0_wr_data,
  output logic               rowstat1_rd_en,    // u_rowstat_1: running sum
  output logic [6:0]         rowstat1_rd_addr,
  input  logic [63:0]        rowstat1_rd_data,
  output logic               rowstat1_wr_en,
  output logic [6:0]         rowstat1_wr_addr,
  output logic [63:0]        rowstat1_wr_data,

  output logic               contrib_valid,
  output logic [22:0]        contrib_value,
  output logic [5:0]         contrib_row,
  output logic [11:0]        contrib_key,
  output logic               contrib_last
);

  localparam logic [1:0] PHASE_PASS1 = 2'd1;
  localparam logic [1:0] PHASE_PASS2 = 2'd2;
  localparam logic [1:0] PHASE_GATHER = 2'd3;

  // FP32 SCORE

  logic [26:0] score_floor;
  logic [26:0] score_ceil;
  logic [7:0]  score_frac;

  vsa_softmax_fp32 u_fp32 (
    .clk         (clk),
    .sum         (sc_sum),
    .score_floor (score_floor),
    .score_ceil  (score_ceil),
    .score_frac  (score_frac)
  );

  // SIDEBAND

  logic        round_probe;   // first FP32 stage
  logic        round_gather;
  logic        round_pass2;
  logic [5:0]  round_row;
  logic [11:0] round_key;
  logic [3:0]  round_position;
  logic        round_mask;
  logic        round_first;
  logic        round_last;

  logic        score_probe;   // second FP32 stage
  logic        score_gather;
  logic        score_pass2;
  logic [5:0]  score_row;
  logic [11:0] score_key;
  logic [3:0]  score_position;
  logic        score_mask;
  logic        score_first;
  logic        score_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_probe <= 1'b0;
      round_gather <= 1'b0;
      score_probe <= 1'b0;
      score_gather <= 1'b0;
    end else begin
      round_probe <= sc_valid & ((sc_phase == PHASE_PASS1) | (sc_phase == PHASE_PASS2));
      round_gather <= sc_valid & (sc_phase == PHASE_GATHER);
      score_probe <= round_probe;
      score_gather <= round_gather;
    end
  end

  always_ff @(posedge clk) begin
    round_pass2 <= sc_phase == PHASE_PASS2;
    round_row <= sc_row;
    round_key <= sc_key;
    round_position <= sc_slot[3:0];
    round_mask <= sc_mask;
    round_first <= sc_first;
    round_last <= sc_last;
    score_pass2 <= round_pass2;
    score_row <= round_row;
    score_key <= round_key;
    score_position <= round_position;
    score_mask <= round_mask;
    score_first <= round_first;
    score_last <= round_last;
  end

  // GATHERED PHASE

  logic        buffer_valid;
  logic [26:0] buffer_floor;
  logic [7:0]  buffer_frac;
  logic        buffer_mask;
  logic        buffer_first;
  logic        buffer_last;
  logic        buffer_group_start;
  logic [26:0] buffer_max;
  logic        buffer_max_inf;
  logic [5:0]  buffer_shift;
  logic [5:0]  buffer_row;
  logic        buffer_busy;

  vsa_softmax_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (score_gather),
    .in_floor        (score_floor),
    .in_ceil         (score_ceil),
    .in_frac         (score_frac),
    .in_position     (score_position),
    .in_row          (score_row),
    .in_mask         (score_mask),
    .in_first        (score_first),
    .in_last         (score_last),
    .out_valid       (buffer_valid),
    .out_floor       (buffer_floor),
    .out_frac        (buffer_frac),
    .out_mask        (buffer_mask),
    .out_first       (buffer_first),
    .out_last        (buffer_last),
    .out_group_start (buffer_group_start),
    .out_max         (buffer_max),
    .out_max_inf     (buffer_max_inf),
    .out_shift       (buffer_shift),
    .out_row         (buffer_row),
    .busy            (buffer_busy)
  );

  logic        gather_max_wr_en;
  logic [6:0]  gather_max_wr_addr;
  logic [63:0] gather_max_wr_data;
  logic        gather_sum_wr_en;
  logic [6:0]  gather_sum_wr_addr;
  logic [63:0] gather_sum_wr_data;
  logic        command_busy;

  vsa_softmax_command u_command (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (buffer_valid),
    .in_floor       (buffer_floor),
    .in_frac        (buffer_frac),
    .in_mask        (buffer_mask),
    .in_first       (buffer_first),
    .in_last        (buffer_last),
    .in_group_start (buffer_group_start),
    .in_max         (buffer_max),
    .in_max_inf     (buffer_max_inf),
    .in_shift       (buffer_shift),
    .in_row         (buffer_row),
    .pv_cmd_valid   (pv_cmd_valid),
    .pv_cmd_slot    (pv_cmd_slot),
    .pv_cmd_p       (pv_cmd_p),
    .pv_cmd_shift   (pv_cmd_shift),
    .pv_cmd_first   (pv_cmd_first),
    .pv_cmd_last    (pv_cmd_last),
    .pv_cmd_norm    (pv_cmd_norm),
    .max_wr_en      (gather_max_wr_en),
    .max_wr_addr    (gather_max_wr_addr),
    .max_wr_data    (gather_max_wr_data),
    .sum_wr_en      (gather_sum_wr_en),
    .sum_wr_addr    (gather_sum_wr_addr),
    .sum_wr_data    (gather_sum_wr_data),
    .busy           (command_busy)
  );

  assign pv_cmd_idle = ~(round_gather | score_gather | buffer_busy | command_busy);

  // PROBE PASSES

  logic        probe_max_wr_en;
  logic [6:0]  probe_max_wr_addr;
  logic [63:0] probe_max_wr_data;
  logic        probe_sum_wr_en;
  logic [6:0]  probe_sum_wr_addr;
  logic [63:0] probe_sum_wr_data;

  vsa_softmax_rowstat u_rowstat (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (round_probe),
    .lookup_pass2  (round_pass2),
    .lookup_mask   (round_mask),
    .lookup_row    (round_row),
    .lookup_key    (round_key),
    .score_valid   (score_probe),
    .score_pass2   (score_pass2),
    .score_mask    (score_mask),
    .score_last    (score_last),
    .score_row     (score_row),
    .score_key     (score_key),
    .score_floor   (score_floor),
    .score_ceil    (score_ceil),
    .score_frac    (score_frac),
    .max_rd_en     (rowstat0_rd_en),
    .max_rd_addr   (rowstat0_rd_addr),
    .max_rd_data   (rowstat0_rd_data),
    .max_wr_en     (probe_max_wr_en),
    .max_wr_addr   (probe_max_wr_addr),
    .max_wr_data   (probe_max_wr_data),
    .sum_rd_en     (rowstat1_rd_en),
    .sum_rd_addr   (rowstat1_rd_addr),
    .sum_rd_data   (rowstat1_rd_data),
    .sum_wr_en     (probe_sum_wr_en),
    .sum_wr_addr   (probe_sum_wr_addr),
    .sum_wr_data   (probe_sum_wr_data),
    .contrib_valid (contrib_valid),
    .contrib_value (contrib_value),
    .contrib_row   (contrib_row),
    .contrib_key   (contrib_key),
    .contrib_last  (contrib_last)
  );

  // ROW STATISTICS WRITES

  // Probe and gathered writes never overlap because the phases are separated by selection and merge.
  assign rowstat0_wr_en = probe_max_wr_en | gather_max_wr_en;
  assign rowstat0_wr_addr = gather_max_wr_en ? gather_max_wr_addr : probe_max_wr_addr;
  assign rowstat0_wr_data = gather_max_wr_en ? gather_max_wr_data : probe_max_wr_data;
  assign rowstat1_wr_en = probe_sum_wr_en | gather_sum_wr_en;
  assign rowstat1_wr_addr = gather_sum_wr_en ? gather_sum_wr_addr : probe_sum_wr_addr;
  assign rowstat1_wr_data = gather_sum_wr_en ? gather_sum_wr_data : probe_sum_wr_data;

endmodule
