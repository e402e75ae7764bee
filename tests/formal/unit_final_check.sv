module unit_final_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic [12:0] cfg_n,
  input  logic        go_ready,
  input  logic        unit_start,
  input  logic        pv_last_read,
  input  logic [13:0] keys_landed,
  input  logic [12:0] rows_landed,
  input  logic        probe_landed,
  input  logic [6:0]  blocks_landed,
  input  logic [6:0]  blocks_iterated,
  input  logic        reduce_done,
  input  logic        select_done,
  input  logic        build_done,
  input  logic [8:0]  list_len,
  input  logic        merge_busy,
  input  logic        query_taken,
  input  logic        job_done
);

  logic [1:0] core_state;
  logic       unit_go;
  logic [2:0] phase;
  logic       final_design;
  logic       final_mutant;

  merged u_merged (
    .clk (clk), .rst_n (rst_n), .job_start (job_start), .cfg_n (cfg_n), .core_state (core_state),
    .unit_go (unit_go), .go_ready (go_ready), .unit_start (unit_start), .pv_last_read (pv_last_read),
    .keys_landed (keys_landed), .rows_landed (rows_landed), .probe_landed (probe_landed),
    .blocks_landed (blocks_landed), .blocks_iterated (blocks_iterated), .reduce_done (reduce_done),
    .select_done (select_done), .build_done (build_done), .list_len (list_len), .merge_busy (merge_busy),
    .query_taken (query_taken), .job_done (job_done), .phase_gold (phase),
    .unit_final_gold (final_design), .unit_final_gate (final_mutant)
  );

  // ENVIRONMENT
  // vsa_gather clears keys_landed with job_start, vsa_config_cdc loads cfg_n
  // only in the cycle that raises job_start or in rst_n, and a START is
  // refused over APB while the core is busy.
  logic        past_valid = 1'b0;
  logic        past_start;
  logic        past_reset;
  logic [12:0] past_n;

  always @(posedge clk) begin
    past_valid <= 1'b1;
    past_start <= job_start;
    past_reset <= !rst_n;
    past_n <= cfg_n;
  end

  always @(*) begin
    if (!past_valid) assume (!rst_n);
    if (past_valid && past_start) assume (keys_landed == '0);
    if (past_valid && !past_reset && !job_start) assume (cfg_n == past_n);
    if (job_start) assume (core_state != 2'b01);
  end

  // PROPERTIES
  // The band loads unit_final into pend_final only with unit_go, and nothing
  // else reads it, so the two copies must agree in those cycles alone.
  always @(*) begin
    if (past_valid) assert (phase == 3'd0 || core_state == 2'b01);
    if (past_valid && unit_go) assert (final_design == final_mutant);
  end

endmodule
