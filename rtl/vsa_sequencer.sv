// Job phases, unit starts and query credits.
module vsa_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              job_start,
  input  logic [12:0]       cfg_n,
  output logic [1:0]        core_state,

  output logic              unit_go,
  output logic              unit_gathered,
  output logic [1:0]        unit_phase,
  output logic [11:0]       unit_key,
  output logic [7:0]        unit_slot,
  output logic [5:0]        unit_row,
  output logic [8:0]        unit_len,
  output logic signed [13:0] unit_limit,
  output logic              unit_final,
  output logic              stream_allow,
  input  logic              go_ready,
  input  logic              unit_start,
  input  logic              pv_last_read,

  input  logic [13:0]       keys_landed,
  input  logic [12:0]       rows_landed,
  input  logic              probe_landed,
  input  logic [6:0]        blocks_landed,
  input  logic [6:0]        blocks_iterated,
  output logic [12:0]       started,
  output logic [12:0]       pv_done,
  output logic [6:0]        blocks_built,
  output logic [8:0]        len_even,
  output logic [8:0]        len_odd,

  input  logic              reduce_done,
  output logic              select_start,
  input  logic              select_done,
  output logic              build_start,
  output logic [5:0]        build_block,
  input  logic              build_done,
  input  logic [8:0]        list_len,
  input  logic              merge_busy,
  input  logic              query_taken,
  input  logic              job_done
);

  // A tile holds two finished queries, so a query starts only while fewer
  // than two started queries have not been taken by the result collection.
  localparam logic [12:0] CREDITS = 13'd2;

  typedef enum logic [2:0] {
    IDLE,
    PROBE,
    REDUCE,
    SELECT,
    GATHER
  } phase_t;

  phase_t phase;

  // JOB STATE
  // The state changes one bit at a time for the crossing: 00, 01, 11.
  always_ff @(posedge clk) begin
    if (!rst_n) core_state <= 2'b00;
    else if (job_start) core_state <= 2'b01;
    else if (job_done) core_state <= 2'b11;
  end

  logic [6:0] blocks;
  logic [6:0] build_next;
  logic       building;

  assign blocks = 7'((cfg_n + 13'd63) >> 6);

  // PROBE UNITS
  logic [13:0] key_count;     // probe keys issued over both passes
  logic [11:0] key_index;
  logic        second_pass;
  logic        probe_go;

  assign probe_go = (phase == PROBE) && go_ready && !unit_go && (keys_landed > key_count);

  // QUERY UNITS
  logic [12:0] query_count;   // queries issued
  logic [6:0]  query_block;
  logic [8:0]  query_len;
  logic [12:0] rows_left;
  logic [6:0]  block_rows;
  logic        query_go;

  assign query_block = query_count[12:6];
  assign query_len = query_block[0] ? len_odd : len_even;
  assign rows_left = cfg_n - {query_block[5:0], 6'd0};
  assign block_rows = (rows_left >= 13'd64) ? 7'd64 : rows_left[6:0];
  assign query_go = (phase == GATHER) && go_ready && !unit_go && (query_count != cfg_n)
                    && (rows_landed > query_count) && (blocks_built > query_block);

  // UNIT ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) unit_go <= 1'b0;
    else unit_go <= probe_go || query_go;
  end

  always_ff @(posedge clk) begin
    if (probe_go) begin
      unit_gathered <= 1'b0;
      unit_phase <= second_pass ? 2'd2 : 2'd1;
      unit_key <= key_index;
      unit_slot <= key_count[7:0];
      unit_row <= '0;
      unit_len <= 9'd64;
      unit_limit <= $signed({2'b00, key_index}) + 14'sd64 - $signed({1'b0, cfg_n});
      unit_final <= second_pass && (key_index == cfg_n[11:0] - 12'd1);
    end
    if (query_go) begin
      unit_gathered <= 1'b1;
      unit_phase <= 2'd3;
      unit_key <= '0;
      unit_slot <= '0;
      unit_row <= query_count[5:0];
      unit_len <= query_len;
      unit_limit <= $signed({8'd0, query_count[5:0]}) + $signed({5'd0, query_len}) - $signed({7'd0, block_rows});
      unit_final <= 1'b0;
    end
  end

  // STREAM PERMISSION
  // The first query of a block waits for all of the block's K and V rows.
  logic        pend_first;
  logic [6:0]  pend_block;
  logic [12:0] taken;

  always_ff @(posedge clk) begin
    if (query_go) begin
      pend_first <= query_count[5:0] == 6'd0;
      pend_block <= query_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stream_allow <= 1'b0;
    else if (!unit_gathered) stream_allow <= probe_landed;
    else stream_allow <= (started - taken < CREDITS) && (!pend_first || blocks_landed > pend_block);
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      select_start <= 1'b0;
      build_start <= 1'b0;
      key_count <= '0;
      key_index <= '0;
      second_pass <= 1'b0;
      query_count <= '0;
      started <= '0;
      taken <= '0;
      pv_done <= '0;
      blocks_built <= '0;
      build_next <= '0;
      building <= 1'b0;
    end else if (job_start) begin
      phase <= PROBE;
      select_start <= 1'b0;
      build_start <= 1'b0;
      key_count <= '0;
      key_index <= '0;
      second_pass <= 1'b0;
      query_count <= '0;
      started <= '0;
      taken <= '0;
      pv_done <= '0;
      blocks_built <= '0;
      build_next <= '0;
      building <= 1'b0;
    end else begin
      select_start <= 1'b0;
      build_start <= 1'b0;

      if (probe_go) begin
        key_count <= key_count + 14'd1;
        key_index <= (key_index == cfg_n[11:0] - 12'd1) ? 12'd0 : key_index + 12'd1;
        if (key_index == cfg_n[11:0] - 12'd1) second_pass <= 1'b1;
      end
      if (phase == PROBE && key_count == {cfg_n, 1'b0}) phase <= REDUCE;
      if (phase == REDUCE && reduce_done) begin
        phase <= SELECT;
        select_start <= 1'b1;
      end
      if (phase == SELECT && select_done) begin
        phase <= GATHER;
        build_start <= 1'b1;
        building <= 1'b1;
      end

      // Block b+1 is built once the requests of block b have read its
      // bitmap, because the bitmap of block b-1 shares its buffer.
      if (phase == GATHER && !building && !merge_busy && build_next != 7'd0
          && blocks_iterated >= build_next && build_next < blocks) begin
        build_start <= 1'b1;
        building <= 1'b1;
      end
      if (build_done) begin
        blocks_built <= blocks_built + 7'd1;
        build_next <= build_next + 7'd1;
        building <= 1'b0;
      end

      if (query_go) query_count <= query_count + 13'd1;
      if (unit_start && unit_gathered) started <= started + 13'd1;
      if (query_taken) taken <= taken + 13'd1;
      if (pv_last_read) pv_done <= pv_done + 13'd1;
      if (job_done) phase <= IDLE;
    end
  end

  assign build_block = build_next[5:0];

  // LIST LENGTHS
  always_ff @(posedge clk) begin
    if (build_done && !build_next[0]) len_even <= list_len;
    if (build_done && build_next[0]) len_odd <= list_len;
  end

endmodule
