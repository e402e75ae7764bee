// Top level of the vertical-slash sparse prefill attention engine.
module vsa_top
  import vsa_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  output logic          greq_valid,
  input  logic          greq_ready,
  output logic [31:0]   greq_addr,
  input  logic          rret_valid,
  output logic          rret_ready,
  input  logic [1023:0] rret_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [255:0]  res_data,
  output logic          res_last,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,      // bits 15:8 are stitched by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // CONFIGURATION AND STATUS
  logic        core_rst_n;
  logic        job_start;
  logic [12:0] cfg_n;
  logic [7:0]  cfg_nv;
  logic [7:0]  cfg_ns;
  logic [7:0]  cfg_lead;
  logic [24:0] cfg_q_base;
  logic [24:0] cfg_k_base;
  logic [24:0] cfg_v_base;
  logic [1:0]  core_state;

  vsa_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .job_start   (job_start),
    .cfg_n       (cfg_n),
    .cfg_nv      (cfg_nv),
    .cfg_ns      (cfg_ns),
    .cfg_lead    (cfg_lead),
    .cfg_q_base  (cfg_q_base),
    .cfg_k_base  (cfg_k_base),
    .cfg_v_base  (cfg_v_base),
    .core_state  (core_state)
  );

  // SEQUENCER
  logic              unit_go;
  logic              unit_gathered;
  logic [1:0]        unit_phase;
  logic [11:0]       unit_key;
  logic [7:0]        unit_slot;
  logic [5:0]        unit_row;
  logic [8:0]        unit_len;
  logic signed [13:0] unit_limit;
  logic              unit_final;
  logic              stream_allow;
  logic              go_ready;
  logic              unit_start;
  logic              stream_idle;
  logic              held_read;
  logic              k_hold;
  logic              pv_last_read;
  logic [13:0]       keys_landed;
  logic [12:0]       rows_landed;
  logic              probe_landed;
  logic [6:0]        blocks_landed;
  logic [6:0]        blocks_iterated;
  logic [12:0]       started;
  logic [12:0]       pv_done;
  logic [6:0]        blocks_built;
  logic [8:0]        len_even;
  logic [8:0]        len_odd;
  logic              reduce_done;
  logic              select_start;
  logic              select_done;
  logic [7:0]        nv_count;
  logic [7:0]        ns_count;
  logic              build_start;
  logic [5:0]        build_block;
  logic              build_done;
  logic [8:0]        list_len;
  logic              merge_busy;
  logic              query_taken;
  logic              job_done;

  vsa_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .job_start       (job_start),
    .cfg_n           (cfg_n),
    .core_state      (core_state),
    .unit_go         (unit_go),
    .unit_gathered   (unit_gathered),
    .unit_phase      (unit_phase),
    .unit_key        (unit_key),
    .unit_slot       (unit_slot),
    .unit_row        (unit_row),
    .unit_len        (unit_len),
    .unit_limit      (unit_limit),
    .unit_final      (unit_final),
    .stream_allow    (stream_allow),
    .go_ready        (go_ready),
    .unit_start      (unit_start),
    .pv_last_read    (pv_last_read),
    .keys_landed     (keys_landed),
    .rows_landed     (rows_landed),
    .probe_landed    (probe_landed),
    .blocks_landed   (blocks_landed),
    .blocks_iterated (blocks_iterated),
    .started         (started),
    .pv_done         (pv_done),
    .blocks_built    (blocks_built),
    .len_even        (len_even),
    .len_odd         (len_odd),
    .reduce_done     (reduce_done),
    .select_start    (select_start),
    .select_done     (select_done),
    .build_start     (build_start),
    .build_block     (build_block),
    .build_done      (build_done),
    .list_len        (list_len),
    .merge_busy      (merge_busy),
    .query_taken     (query_taken),
    .job_done        (job_done)
  );

  // GATHER
  logic          iter_start;
  logic [5:0]    iter_block;
  logic          key_valid;
  logic          key_ready;
  logic [11:0]   key;
  logic          key_last;
  logic          kbuf_we;
  logic          vbuf_we;
  logic [7:0]    land_addr;
  logic [1023:0] land_data;
  logic          qrow_ce;
  logic          qrow_we;
  logic [7:0]    qrow_addr;
  logic [255:0]  qrow_wdata;
  logic [255:0]  qrow_rdata;
  logic          qload_req;
  logic [5:0]    qload_row;
  logic          qload_ack;
  logic          qload_valid;
  logic [1:0]    qload_pair;

  vsa_gather u_gather (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .cfg_n           (cfg_n),
    .cfg_lead        (cfg_lead),
    .cfg_q_base      (cfg_q_base),
    .cfg_k_base      (cfg_k_base),
    .cfg_v_base      (cfg_v_base),
    .greq_valid      (greq_valid),
    .greq_ready      (greq_ready),
    .greq_addr       (greq_addr),
    .rret_valid      (rret_valid),
    .rret_ready      (rret_ready),
    .rret_data       (rret_data),
    .started         (started),
    .pv_done         (pv_done),
    .stream_idle     (stream_idle),
    .blocks_built    (blocks_built),
    .len_even        (len_even),
    .len_odd         (len_odd),
    .held_read       (held_read),
    .k_hold          (k_hold),
    .keys_landed     (keys_landed),
    .rows_landed     (rows_landed),
    .probe_landed    (probe_landed),
    .blocks_landed   (blocks_landed),
    .blocks_iterated (blocks_iterated),
    .iter_start      (iter_start),
    .iter_block      (iter_block),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key             (key),
    .key_last        (key_last),
    .merge_busy      (merge_busy),
    .kbuf_we         (kbuf_we),
    .vbuf_we         (vbuf_we),
    .land_addr       (land_addr),
    .land_data       (land_data),
    .qrow_ce         (qrow_ce),
    .qrow_we         (qrow_we),
    .qrow_addr       (qrow_addr),
    .qrow_wdata      (qrow_wdata),
    .qload_req       (qload_req),
    .qload_row       (qload_row),
    .qload_ack       (qload_ack),
    .qload_valid     (qload_valid),
    .qload_pair      (qload_pair)
  );

  // BAND
  logic [3:0]              kbuf_ce;
  logic [3:0]              kbuf_wen;
  logic [3:0][7:0]         kbuf_addr;
  logic [3:0][255:0]       kbuf_wdata;
  logic [3:0][255:0]       kbuf_rdata;
  logic [3:0]              vbuf_ce;
  logic [3:0]              vbuf_wen;
  logic [3:0][7:0]         vbuf_addr;
  logic [3:0][255:0]       vbuf_wdata;
  logic [3:0][255:0]       vbuf_rdata;
  logic [TILES-1:0]        opnd_held_load;
  logic [TILES-1:0]        opnd_held_swap;
  logic [TILES-1:0][127:0] opnd_held_data;
  logic [TILES-1:0]        opnd_stream_valid;
  logic [TILES-1:0][127:0] opnd_stream_data;
  logic                    pv_valid;
  logic                    pv_first;
  logic                    pv_last;
  logic [5:0]              pv_shift;
  logic [7:0]              pv_p;
  logic [TILES-1:0][127:0] pv_v;
  logic                    norm_valid;
  logic [SUM_W-1:0]        norm_sum;
  logic [TILES:0]          chain_valid;
  logic [TILES:0][CHAIN_W-1:0] chain_sum;
  logic                    sc_valid;
  logic [CHAIN_W-1:0]      sc_sum;
  logic [1:0]              sc_phase;
  logic [5:0]              sc_row;
  logic [11:0]             sc_key;
  logic [7:0]              sc_slot;
  logic                    sc_mask;
  logic                    sc_first;
  logic                    sc_last;
  logic                    pv_cmd_valid;
  logic [7:0]              pv_cmd_slot;
  logic [7:0]              pv_cmd_p;
  logic [5:0]              pv_cmd_shift;
  logic                    pv_cmd_first;
  logic                    pv_cmd_last;
  logic [SUM_W-1:0]        pv_cmd_norm;

  vsa_band u_band (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .unit_go           (unit_go),
    .unit_gathered     (unit_gathered),
    .unit_phase        (unit_phase),
    .unit_key          (unit_key),
    .unit_slot         (unit_slot),
    .unit_row          (unit_row),
    .unit_len          (unit_len),
    .unit_limit        (unit_limit),
    .unit_final        (unit_final),
    .stream_allow      (stream_allow),
    .go_ready          (go_ready),
    .unit_start        (unit_start),
    .stream_idle       (stream_idle),
    .held_read         (held_read),
    .k_hold            (k_hold),
    .pv_last_read      (pv_last_read),
    .kbuf_we           (kbuf_we),
    .vbuf_we           (vbuf_we),
    .land_addr         (land_addr),
    .land_data         (land_data),
    .qload_req         (qload_req),
    .qload_row         (qload_row),
    .qload_ack         (qload_ack),
    .qload_valid       (qload_valid),
    .qload_pair        (qload_pair),
    .qrow_rdata        (qrow_rdata),
    .kbuf_ce           (kbuf_ce),
    .kbuf_wen          (kbuf_wen),
    .kbuf_addr         (kbuf_addr),
    .kbuf_wdata        (kbuf_wdata),
    .kbuf_rdata        (kbuf_rdata),
    .vbuf_ce           (vbuf_ce),
    .vbuf_wen          (vbuf_wen),
    .vbuf_addr         (vbuf_addr),
    .vbuf_wdata        (vbuf_wdata),
    .vbuf_rdata        (vbuf_rdata),
    .opnd_held_load    (opnd_held_load),
    .opnd_held_swap    (opnd_held_swap),
    .opnd_held_data    (opnd_held_data),
    .opnd_stream_valid (opnd_stream_valid),
    .opnd_stream_data  (opnd_stream_data),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .chain_valid       (chain_valid[TILES]),
    .chain_sum         (chain_sum[TILES]),
    .sc_valid          (sc_valid),
    .sc_sum            (sc_sum),
    .sc_phase          (sc_phase),
    .sc_row            (sc_row),
    .sc_key            (sc_key),
    .sc_slot           (sc_slot),
    .sc_mask           (sc_mask),
    .sc_first          (sc_first),
    .sc_last           (sc_last),
    .pv_cmd_valid      (pv_cmd_valid),
    .pv_cmd_slot       (pv_cmd_slot),
    .pv_cmd_p          (pv_cmd_p),
    .pv_cmd_shift      (pv_cmd_shift),
    .pv_cmd_first      (pv_cmd_first),
    .pv_cmd_last       (pv_cmd_last),
    .pv_cmd_norm       (pv_cmd_norm)
  );

  // K AND V BUFFERS
  vsa_sram_256x256 u_kbuf_0 (.clk(clk), .ce(kbuf_ce[0]), .we(kbuf_wen[0]), .addr(kbuf_addr[0]), .wdata(kbuf_wdata[0]), .rdata(kbuf_rdata[0]));
  vsa_sram_256x256 u_kbuf_1 (.clk(clk), .ce(kbuf_ce[1]), .we(kbuf_wen[1]), .addr(kbuf_addr[1]), .wdata(kbuf_wdata[1]), .rdata(kbuf_rdata[1]));
  vsa_sram_256x256 u_kbuf_2 (.clk(clk), .ce(kbuf_ce[2]), .we(kbuf_wen[2]), .addr(kbuf_addr[2]), .wdata(kbuf_wdata[2]), .rdata(kbuf_rdata[2]));
  vsa_sram_256x256 u_kbuf_3 (.clk(clk), .ce(kbuf_ce[3]), .we(kbuf_wen[3]), .addr(kbuf_addr[3]), .wdata(kbuf_wdata[3]), .rdata(kbuf_rdata[3]));
  vsa_sram_256x256 u_vbuf_0 (.clk(clk), .ce(vbuf_ce[0]), .we(vbuf_wen[0]), .addr(vbuf_addr[0]), .wdata(vbuf_wdata[0]), .rdata(vbuf_rdata[0]));
  vsa_sram_256x256 u_vbuf_1 (.clk(clk), .ce(vbuf_ce[1]), .we(vbuf_wen[1]), .addr(vbuf_addr[1]), .wdata(vbuf_wdata[1]), .rdata(vbuf_rdata[1]));
  vsa_sram_256x256 u_vbuf_2 (.clk(clk), .ce(vbuf_ce[2]), .we(vbuf_wen[2]), .addr(vbuf_addr[2]), .wdata(vbuf_wdata[2]), .rdata(vbuf_rdata[2]));
  vsa_sram_256x256 u_vbuf_3 (.clk(clk), .ce(vbuf_ce[3]), .we(vbuf_wen[3]), .addr(vbuf_addr[3]), .wdata(vbuf_wdata[3]), .rdata(vbuf_rdata[3]));

  // QUERY ROWS
  vsa_sram_256x256 u_qrow (.clk(clk), .ce(qrow_ce), .we(qrow_we), .addr(qrow_addr), .wdata(qrow_wdata), .rdata(qrow_rdata));

  // TILES
  // The chain starts valid with a zero sum, so tile 0's output is valid
  // exactly when its own operand is.
  logic [TILES-1:0]       tile_rst_n;
  logic [TILES-1:0]       tile_out_valid;
  logic [TILES-1:0]       tile_out_ready;
  logic [TILES-1:0][31:0] tile_out_data;
  logic [TILES:0][7:0]    tile_scan;

  assign chain_valid[0] = 1'b1;
  assign chain_sum[0] = '0;
  assign tile_scan[0] = scan_in[7:0];

  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{core_rst_n}};
  end

  vsa_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (tile_rst_n[0]),
    .chain_in_valid    (chain_valid[0]),
    .chain_in_sum      (chain_sum[0]),
    .chain_out_valid   (chain_valid[1]),
    .chain_out_sum     (chain_sum[1]),
    .opnd_held_load    (opnd_held_load[0]),
    .opnd_held_swap    (opnd_held_swap[0]),
    .opnd_held_data    (opnd_held_data[0]),
    .opnd_stream_valid (opnd_stream_valid[0]),
    .opnd_stream_data  (opnd_stream_data[0]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[0]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[0]),
    .out_ready         (tile_out_ready[0]),
    .out_data          (tile_out_data[0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[0]),
    .scan_out          (tile_scan[1])
  );

  vsa_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (tile_rst_n[1]),
    .chain_in_valid    (chain_valid[1]),
    .chain_in_sum      (chain_sum[1]),
    .chain_out_valid   (chain_valid[2]),
    .chain_out_sum     (chain_sum[2]),
    .opnd_held_load    (opnd_held_load[1]),
    .opnd_held_swap    (opnd_held_swap[1]),
    .opnd_held_data    (opnd_held_data[1]),
    .opnd_stream_valid (opnd_stream_valid[1]),
    .opnd_stream_data  (opnd_stream_data[1]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[1]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[1]),
    .out_ready         (tile_out_ready[1]),
    .out_data          (tile_out_data[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[1]),
    .scan_out          (tile_scan[2])
  );

  vsa_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (tile_rst_n[2]),
    .chain_in_valid    (chain_valid[2]),
    .chain_in_sum      (chain_sum[2]),
    .chain_out_valid   (chain_valid[3]),
    .chain_out_sum     (chain_sum[3]),
    .opnd_held_load    (opnd_held_load[2]),
    .opnd_held_swap    (opnd_held_swap[2]),
    .opnd_held_data    (opnd_held_data[2]),
    .opnd_stream_valid (opnd_stream_valid[2]),
    .opnd_stream_data  (opnd_stream_data[2]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[2]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[2]),
    .out_ready         (tile_out_ready[2]),
    .out_data          (tile_out_data[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[2]),
    .scan_out          (tile_scan[3])
  );

  vsa_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (tile_rst_n[3]),
    .chain_in_valid    (chain_valid[3]),
    .chain_in_sum      (chain_sum[3]),
    .chain_out_valid   (chain_valid[4]),
    .chain_out_sum     (chain_sum[4]),
    .opnd_held_load    (opnd_held_load[3]),
    .opnd_held_swap    (opnd_held_swap[3]),
    .opnd_held_data    (opnd_held_data[3]),
    .opnd_stream_valid (opnd_stream_valid[3]),
    .opnd_stream_data  (opnd_stream_data[3]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[3]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[3]),
    .out_ready         (tile_out_ready[3]),
    .out_data          (tile_out_data[3]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[3]),
    .scan_out          (tile_scan[4])
  );

  vsa_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (tile_rst_n[4]),
    .chain_in_valid    (chain_valid[4]),
    .chain_in_sum      (chain_sum[4]),
    .chain_out_valid   (chain_valid[5]),
    .chain_out_sum     (chain_sum[5]),
    .opnd_held_load    (opnd_held_load[4]),
    .opnd_held_swap    (opnd_held_swap[4]),
    .opnd_held_data    (opnd_held_data[4]),
    .opnd_stream_valid (opnd_stream_valid[4]),
    .opnd_stream_data  (opnd_stream_data[4]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[4]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[4]),
    .out_ready         (tile_out_ready[4]),
    .out_data          (tile_out_data[4]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[4]),
    .scan_out          (tile_scan[5])
  );

  vsa_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (tile_rst_n[5]),
    .chain_in_valid    (chain_valid[5]),
    .chain_in_sum      (chain_sum[5]),
    .chain_out_valid   (chain_valid[6]),
    .chain_out_sum     (chain_sum[6]),
    .opnd_held_load    (opnd_held_load[5]),
    .opnd_held_swap    (opnd_held_swap[5]),
    .opnd_held_data    (opnd_held_data[5]),
    .opnd_stream_valid (opnd_stream_valid[5]),
    .opnd_stream_data  (opnd_stream_data[5]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[5]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[5]),
    .out_ready         (tile_out_ready[5]),
    .out_data          (tile_out_data[5]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[5]),
    .scan_out          (tile_scan[6])
  );

  vsa_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (tile_rst_n[6]),
    .chain_in_valid    (chain_valid[6]),
    .chain_in_sum      (chain_sum[6]),
    .chain_out_valid   (chain_valid[7]),
    .chain_out_sum     (chain_sum[7]),
    .opnd_held_load    (opnd_held_load[6]),
    .opnd_held_swap    (opnd_held_swap[6]),
    .opnd_held_data    (opnd_held_data[6]),
    .opnd_stream_valid (opnd_stream_valid[6]),
    .opnd_stream_data  (opnd_stream_data[6]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[6]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[6]),
    .out_ready         (tile_out_ready[6]),
    .out_data          (tile_out_data[6]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[6]),
    .scan_out          (tile_scan[7])
  );

  vsa_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (tile_rst_n[7]),
    .chain_in_valid    (chain_valid[7]),
    .chain_in_sum      (chain_sum[7]),
    .chain_out_valid   (chain_valid[8]),
    .chain_out_sum     (chain_sum[8]),
    .opnd_held_load    (opnd_held_load[7]),
    .opnd_held_swap    (opnd_held_swap[7]),
    .opnd_held_data    (opnd_held_data[7]),
    .opnd_stream_valid (opnd_stream_valid[7]),
    .opnd_stream_data  (opnd_stream_data[7]),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v[7]),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (tile_out_valid[7]),
    .out_ready         (tile_out_ready[7]),
    .out_data          (tile_out_data[7]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[7]),
    .scan_out          (tile_scan[8])
  );

  assign scan_out[7:0] = tile_scan[TILES];
  assign scan_out[15:8] = '0;

  // SOFTMAX AND PROBE REDUCTION
  logic         rowstat0_rd_en;
  logic [6:0]   rowstat0_rd_addr;
  logic [63:0]  rowstat0_rd_data;
  logic         rowstat0_wr_en;
  logic [6:0]   rowstat0_wr_addr;
  logic [63:0]  rowstat0_wr_data;
  logic         rowstat1_rd_en;
  logic [6:0]   rowstat1_rd_addr;
  logic [63:0]  rowstat1_rd_data;
  logic         rowstat1_wr_en;
  logic [6:0]   rowstat1_wr_addr;
  logic [63:0]  rowstat1_wr_data;
  logic         contrib_valid;
  logic [22:0]  contrib_value;
  logic [5:0]   contrib_row;
  logic [11:0]  contrib_key;
  logic         contrib_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         softmax_idle;         // the landing rules count value reads instead
  /* verilator lint_on UNUSEDSIGNAL */

  vsa_softmax u_softmax (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sc_valid         (sc_valid),
    .sc_sum           (sc_sum),
    .sc_phase         (sc_phase),
    .sc_row           (sc_row),
    .sc_key           (sc_key),
    .sc_slot          (sc_slot),
    .sc_mask          (sc_mask),
    .sc_first         (sc_first),
    .sc_last          (sc_last),
    .pv_cmd_valid     (pv_cmd_valid),
    .pv_cmd_slot      (pv_cmd_slot),
    .pv_cmd_p         (pv_cmd_p),
    .pv_cmd_shift     (pv_cmd_shift),
    .pv_cmd_first     (pv_cmd_first),
    .pv_cmd_last      (pv_cmd_last),
    .pv_cmd_norm      (pv_cmd_norm),
    .pv_cmd_idle      (softmax_idle),
    .rowstat0_rd_en   (rowstat0_rd_en),
    .rowstat0_rd_addr (rowstat0_rd_addr),
    .rowstat0_rd_data (rowstat0_rd_data),
    .rowstat0_wr_en   (rowstat0_wr_en),
    .rowstat0_wr_addr (rowstat0_wr_addr),
    .rowstat0_wr_data (rowstat0_wr_data),
    .rowstat1_rd_en   (rowstat1_rd_en),
    .rowstat1_rd_addr (rowstat1_rd_addr),
    .rowstat1_rd_data (rowstat1_rd_data),
    .rowstat1_wr_en   (rowstat1_wr_en),
    .rowstat1_wr_addr (rowstat1_wr_addr),
    .rowstat1_wr_data (rowstat1_wr_data),
    .contrib_valid    (contrib_valid),
    .contrib_value    (contrib_value),
    .contrib_row      (contrib_row),
    .contrib_key      (contrib_key),
    .contrib_last     (contrib_last)
  );

  vsa_rf_128x64 u_rowstat_0 (
    .clk     (clk),
    .rd_en   (rowstat0_rd_en),
    .rd_addr (rowstat0_rd_addr),
    .rd_data (rowstat0_rd_data),
    .wr_en   (rowstat0_wr_en),
    .wr_addr (rowstat0_wr_addr),
    .wr_data (rowstat0_wr_data)
  );

  vsa_rf_128x64 u_rowstat_1 (
    .clk     (clk),
    .rd_en   (rowstat1_rd_en),
    .rd_addr (rowstat1_rd_addr),
    .rd_data (rowstat1_rd_data),
    .wr_en   (rowstat1_wr_en),
    .wr_addr (rowstat1_wr_addr),
    .wr_data (rowstat1_wr_data)
  );

  logic         reduce_col_ce;
  logic         reduce_col_we;
  logic [7:0]   reduce_col_addr;
  logic [255:0] reduce_col_wdata;
  logic         reduce_diag_ce;
  logic         reduce_diag_we;
  logic [7:0]   reduce_diag_addr;
  logic [255:0] reduce_diag_wdata;

  vsa_probe_reduce u_probe_reduce (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_n         (cfg_n),
    .contrib_valid (contrib_valid),
    .contrib_value (contrib_value),
    .contrib_row   (contrib_row),
    .contrib_key   (contrib_key),
    .contrib_last  (contrib_last),
    .col_ce        (reduce_col_ce),
    .col_we        (reduce_col_we),
    .col_addr      (reduce_col_addr),
    .col_wdata     (reduce_col_wdata),
    .diag_ce       (reduce_diag_ce),
    .diag_we       (reduce_diag_we),
    .diag_addr     (reduce_diag_addr),
    .diag_wdata    (reduce_diag_wdata),
    .reduce_done   (reduce_done)
  );

  // SUM RAMS
  // Pass 2 writes the sums and the selection reads them afterwards, so the
  // ports are shared without arbitration.
  logic         col_rd_en;
  logic [7:0]   col_rd_addr;
  logic [255:0] col_rd_data;
  logic         diag_rd_en;
  logic [7:0]   diag_rd_addr;
  logic [255:0] diag_rd_data;

  vsa_sram_256x256 u_colsum (
    .clk   (clk),
    .ce    (reduce_col_ce || col_rd_en),
    .we    (reduce_col_we),
    .addr  (col_rd_en ? col_rd_addr : reduce_col_addr),
    .wdata (reduce_col_wdata),
    .rdata (col_rd_data)
  );

  vsa_sram_256x256 u_diagsum (
    .clk   (clk),
    .ce    (reduce_diag_ce || diag_rd_en),
    .we    (reduce_diag_we),
    .addr  (diag_rd_en ? diag_rd_addr : reduce_diag_addr),
    .wdata (reduce_diag_wdata),
    .rdata (diag_rd_data)
  );

  // SELECTION
  logic        sel_wr_en;
  logic [7:0]  sel_wr_addr;
  logic [31:0] sel_wr_data;
  logic        sel_rd_en;
  logic [7:0]  sel_rd_addr;
  logic [31:0] sel_rd_data;

  vsa_select u_select (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .start        (select_start),
    .cfg_n        (cfg_n),
    .cfg_nv       (cfg_nv),
    .cfg_ns       (cfg_ns),
    .col_rd_en    (col_rd_en),
    .col_rd_addr  (col_rd_addr),
    .col_rd_data  (col_rd_data),
    .diag_rd_en   (diag_rd_en),
    .diag_rd_addr (diag_rd_addr),
    .diag_rd_data (diag_rd_data),
    .sel_wr_en    (sel_wr_en),
    .sel_wr_addr  (sel_wr_addr),
    .sel_wr_data  (sel_wr_data),
    .done         (select_done),
    .nv_count     (nv_count),
    .ns_count     (ns_count)
  );

  // The selection writes and the merge reads afterwards.
  vsa_sram_256x32 u_sel (
    .clk   (clk),
    .ce    (sel_wr_en || sel_rd_en),
    .we    (sel_wr_en),
    .addr  (sel_wr_en ? sel_wr_addr : sel_rd_addr),
    .wdata (sel_wr_data),
    .rdata (sel_rd_data)
  );

  // MERGE
  logic        kp_ce;
  logic        kp_we;
  logic [7:0]  kp_addr;
  logic [31:0] kp_wdata;
  logic [31:0] kp_rdata;

  vsa_merge u_merge (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .cfg_n       (cfg_n),
    .nv_count    (nv_count),
    .ns_count    (ns_count),
    .build_start (build_start),
    .build_block (build_block),
    .sel_rd_en   (sel_rd_en),
    .sel_rd_addr (sel_rd_addr),
    .sel_rd_data (sel_rd_data),
    .kp_ce       (kp_ce),
    .kp_we       (kp_we),
    .kp_addr     (kp_addr),
    .kp_wdata    (kp_wdata),
    .kp_rdata    (kp_rdata),
    .build_done  (build_done),
    .list_len    (list_len),
    .iter_start  (iter_start),
    .iter_block  (iter_block),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key         (key),
    .key_last    (key_last),
    .busy        (merge_busy)
  );

  vsa_sram_256x32 u_keypos (.clk(clk), .ce(kp_ce), .we(kp_we), .addr(kp_addr), .wdata(kp_wdata), .rdata(kp_rdata));

  // RESULT COLLECTION
  vsa_result u_result (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .cfg_n          (cfg_n),
    .tile_out_valid (tile_out_valid),
    .tile_out_ready (tile_out_ready),
    .tile_out_data  (tile_out_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .query_taken    (query_taken),
    .job_done       (job_done)
  );

endmodule
