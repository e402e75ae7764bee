// Band logic: bank reads with the chain skew and the operands of the eight tiles.
module vsa_band
  import vsa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      unit_go,
  input  logic                      unit_gathered,
  input  logic [1:0]                unit_phase,
  input  logic [11:0]               unit_key,
  input  logic [7:0]                unit_slot,      // K ring slot of a probe key
  input  logic [5:0]                unit_row,       // query index in the block
  input  logic [8:0]                unit_len,
  input  logic signed [13:0]        unit_limit,
  input  logic                      unit_final,
  input  logic                      stream_allow,
  output logic                      go_ready,
  output logic                      unit_start,
  output logic                      stream_idle,
  output logic                      held_read,
  output logic                      k_hold,
  output logic                      pv_last_read,

  input  logic                      kbuf_we,
  input  logic                      vbuf_we,
  input  logic [7:0]                land_addr,
  input  logic [1023:0]             land_data,
  output logic                      qload_req,
  output logic [5:0]                qload_row,
  input  logic                      qload_ack,
  input  logic                      qload_valid,
  input  logic [1:0]                qload_pair,
  input  logic [255:0]              qrow_rdata,

  output logic [3:0]                kbuf_ce,
  output logic [3:0]                kbuf_wen,
  output logic [3:0][7:0]           kbuf_addr,
  output logic [3:0][255:0]         kbuf_wdata,
  input  logic [3:0][255:0]         kbuf_rdata,
  output logic [3:0]                vbuf_ce,
  output logic [3:0]                vbuf_wen,
  output logic [3:0][7:0]           vbuf_addr,
  output logic [3:0][255:0]         vbuf_wdata,
  input  logic [3:0][255:0]         vbuf_rdata,

  output logic [TILES-1:0]          opnd_held_load,
  output logic [TILES-1:0]          opnd_held_swap,
  output logic [TILES-1:0][127:0]   opnd_held_data,
  output logic [TILES-1:0]          opnd_stream_valid,
  output logic [TILES-1:0][127:0]   opnd_stream_data,
  output logic                      pv_valid,
  output logic                      pv_first,
  output logic                      pv_last,
  output logic [5:0]                pv_shift,
  output logic [7:0]                pv_p,
  output logic [TILES-1:0][127:0]   pv_v,
  output logic                      norm_valid,
  output logic [SUM_W-1:0]          norm_sum,
  input  logic                      chain_valid,
  input  logic [CHAIN_W-1:0]        chain_sum,

  output logic                      sc_valid,
  output logic [CHAIN_W-1:0]        sc_sum,
  output logic [1:0]                sc_phase,
  output logic [5:0]                sc_row,
  output logic [11:0]               sc_key,
  output logic [7:0]                sc_slot,
  output logic                      sc_mask,
  output logic                      sc_first,
  output logic                      sc_last,
  input  logic                      pv_cmd_valid,
  input  logic [7:0]                pv_cmd_slot,
  input  logic [7:0]                pv_cmd_p,
  input  logic [5:0]                pv_cmd_shift,
  input  logic                      pv_cmd_first,
  input  logic                      pv_cmd_last,
  input  logic [SUM_W-1:0]          pv_cmd_norm
);

  // Scores leave tile 7 ten cycles plus the tile latency after the bank 0
  // read: RAM, band register, seven chain hops and the top register.
  localparam int SCORE_DELAY = 10 + TILE_D;

  // UNIT WAITING FOR ITS STREAM
  logic        pend_gathered;
  logic [1:0]  pend_phase;
  logic [11:0] pend_key;
  logic [7:0]  pend_slot;
  logic [5:0]  pend_row;
  logic [8:0]  pend_len;
  logic signed [13:0] pend_limit;
  logic        pend_final;
  logic        loading;
  logic        loaded;
  logic [3:0]  since_start;
  logic        start;

  always_ff @(posedge clk) begin
    if (unit_go) begin
      pend_gathered <= unit_gathered;
      pend_phase <= unit_phase;
      pend_key <= unit_key;
      pend_slot <= unit_slot;
      pend_row <= unit_row;
      pend_len <= unit_len;
      pend_limit <= unit_limit;
      pend_final <= unit_final;
    end
  end

  // Loads of the next unit reach the tiles at least twelve cycles after the
  // previous stream start, so they follow tile 7's swap (ten cycles after).
  assign go_ready = !loading && !loaded && since_start[3];

  // SHADOW LOAD
  logic       k_go2;
  logic       k_read;
  logic       k_capture;
  logic [3:0] held_capture;
  logic [3:0] held_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_hold <= 1'b0;
      k_go2 <= 1'b0;
      k_read <= 1'b0;
      k_capture <= 1'b0;
      qload_req <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      held_load_q <= '0;
      since_start <= 4'd8;
    end else begin
      k_hold <= unit_go && !unit_gathered;
      k_go2 <= k_hold;
      k_read <= k_go2;
      k_capture <= k_read;
      if (unit_go && unit_gathered) qload_req <= 1'b1;
      else if (qload_ack) qload_req <= 1'b0;
      held_load_q <= held_capture;
      if (unit_go) loading <= 1'b1;
      else if (held_capture[3]) loading <= 1'b0;
      if (held_capture[3]) loaded <= 1'b1;
      else if (start) loaded <= 1'b0;
      if (start) since_start <= 4'd0;
      else if (!since_start[3]) since_start <= since_start + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_go) qload_row <= unit_row;
  end

  assign held_read = k_read || (qload_valid && qload_pair == 2'd3);

  for (genvar b = 0; b < 4; b++) begin : g_held
    logic [255:0] held_q;

    assign held_capture[b] = k_capture || (qload_valid && qload_pair == 2'(b));

    vsa_band_hold #(.WIDTH(256)) u_held (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (held_capture[b]),
      .d       (pend_gathered ? qrow_rdata : kbuf_rdata[b]),
      .q       (held_q)
    );

    assign opnd_held_load[2*b] = held_load_q[b];
    assign opnd_held_load[2*b+1] = held_load_q[b];
    assign opnd_held_data[2*b] = held_q[127:0];
    assign opnd_held_data[2*b+1] = held_q[255:128];
  end

  // STREAM
  logic        active;
  logic [8:0]  idx;
  logic        half;
  logic        s_gathered;
  logic [8:0]  s_len;
  logic signed [13:0] s_limit;
  logic        s_parity;
  logic        last_cycle;
  logic        read0;  // bank 0 reads this cycle
  logic        mask0;

  assign last_cycle = active && (idx == s_len - 9'd1) && (STEPS == 1 || half);
  assign start = loaded && stream_allow && (!active || last_cycle);
  assign read0 = active && !half;
  assign mask0 = s_gathered ? ($signed({5'd0, idx}) > s_limit) : ($signed({5'd0, idx}) < s_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      s_parity <= 1'b0;
      unit_start <= 1'b0;
    end else begin
      unit_start <= start;
      if (start) begin
        active <= 1'b1;
        half <= 1'b0;
        s_parity <= !s_parity;
      end else if (last_cycle) begin
        active <= 1'b0;
      end else if (active) begin
        half <= (STEPS == 2) && !half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      idx <= '0;
      s_gathered <= pend_gathered;
      s_len <= pend_len;
      s_limit <= pend_limit;
    end else if (active && (STEPS == 1 || half)) begin
      idx <= idx + 9'd1;
    end
  end

  // Unit constants for the score sideband, two units deep: a short query's
  // scores can still be in the chain when the next unit starts.
  logic [1:0]  unit_phase_q [2];
  logic [11:0] unit_key_q [2];
  logic [5:0]  unit_row_q [2];
  logic        unit_final_q [2];

  always_ff @(posedge clk) begin
    if (start) begin
      unit_phase_q[!s_parity] <= pend_phase;
      unit_key_q[!s_parity] <= pend_key;
      unit_row_q[!s_parity] <= pend_row;
      unit_final_q[!s_parity] <= pend_final;
    end
  end

  // BANK READ SKEW
  // Bank b reads 2b cycles after bank 0, so tile t sees a key t cycles
  // after tile 0 and the chain sum meets it.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       gathered;
    logic [7:0] addr;
  } bank_read_t;

  bank_read_t skew_now;
  bank_read_t skew [1:6];
  bank_read_t bank_read [4];

  assign skew_now = '{valid: read0, first: (idx == 9'd0), gathered: s_gathered, addr: idx[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i < 7; i++) skew[i] <= '0;
    end else begin
      skew[1] <= skew_now;
      for (int i = 2; i < 7; i++) skew[i] <= skew[i-1];
    end
  end

  always_comb begin
    stream_idle = !active;
    for (int i = 1; i < 7; i++) stream_idle = stream_idle && !skew[i].valid;
  end

  // RAM PORTS
  // Landing writes never meet a read: the gather is held off by k_hold and
  // by the landing rules of the sequencer.
  logic       cmd_valid;
  logic [7:0] cmd_slot;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    if (b == 0) begin : g_now
      assign bank_read[b] = skew_now;
    end else begin : g_late
      assign bank_read[b] = skew[2*b];
    end

    assign kbuf_ce[b] = kbuf_we || (bank_read[b].valid && bank_read[b].gathered) || k_read;
    assign kbuf_wen[b] = kbuf_we;
    assign kbuf_addr[b] = kbuf_we ? land_addr : k_read ? pend_slot : bank_read[b].addr;
    assign kbuf_wdata[b] = land_data[256*b +: 256];

    assign vbuf_ce[b] = vbuf_we || (bank_read[b].valid && !bank_read[b].gathered) || cmd_valid;
    assign vbuf_wen[b] = vbuf_we;
    assign vbuf_addr[b] = vbuf_we ? land_addr : cmd_valid ? cmd_slot : bank_read[b].addr;
    assign vbuf_wdata[b] = land_data[256*b +: 256];
  end

  // STREAM OPERANDS
  // Tile 2b takes the low half of bank b one cycle after the read data,
  // tile 2b+1 the high half one register later.
  for (genvar b = 0; b < 4; b++) begin : g_stream
    logic         capture;
    logic         capture_first;
    logic         capture_gathered;
    logic         valid_low;
    logic         swap_low;
    logic         valid_high;
    logic         swap_high;
    logic [255:0] first_stage;
    logic [127:0] second_stage;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture <= 1'b0;
        valid_low <= 1'b0;
        swap_low <= 1'b0;
        valid_high <= 1'b0;
        swap_high <= 1'b0;
      end else begin
        capture <= bank_read[b].valid;
        valid_low <= capture;
        swap_low <= capture && capture_first;
        valid_high <= valid_low;
        swap_high <= swap_low;
      end
    end

    always_ff @(posedge clk) begin
      capture_first <= bank_read[b].first;
      capture_gathered <= bank_read[b].gathered;
    end

    vsa_band_hold #(.WIDTH(256)) u_first (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (capture),
      .d       (capture_gathered ? kbuf_rdata[b] : vbuf_rdata[b]),
      .q       (first_stage)
    );

    vsa_band_hold #(.WIDTH(128)) u_second (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (valid_low),
      .d       (first_stage[255:128]),
      .q       (second_stage)
    );

    assign opnd_stream_valid[2*b] = valid_low;
    assign opnd_held_swap[2*b] = swap_low;
    assign opnd_stream_data[2*b] = first_stage[127:0];
    assign opnd_stream_valid[2*b+1] = valid_high;
    assign opnd_held_swap[2*b+1] = swap_high;
    assign opnd_stream_data[2*b+1] = second_stage;
  end

  // SCORE SIDEBAND
  typedef struct packed {
    logic       valid;
    logic       mask;
    logic       first;
    logic       last;
    logic       gathered;
    logic       parity;
    logic [7:0] idx;
  } score_tag_t;

  score_tag_t tag_now;
  score_tag_t tag [1:SCORE_DELAY-1];

  always_comb begin
    tag_now = '{valid: read0, mask: mask0, first: (idx == 9'd0), last: (idx == s_len - 9'd1),
               gathered: s_gathered, parity: s_parity, idx: idx[7:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i < SCORE_DELAY; i++) tag[i] <= '0;
    end else begin
      tag[1] <= tag_now;
      for (int i = 2; i < SCORE_DELAY; i++) tag[i] <= tag[i-1];
    end
  end

  score_tag_t tag_out;

  assign tag_out = tag[SCORE_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
    end else begin
      sc_valid <= tag_out.valid && chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    sc_sum <= chain_sum;
    sc_phase <= unit_phase_q[tag_out.parity];
    sc_key <= unit_key_q[tag_out.parity];
    sc_row <= tag_out.gathered ? unit_row_q[tag_out.parity] : tag_out.idx[5:0];
    sc_slot <= tag_out.idx;
    sc_mask <= tag_out.mask;
    sc_first <= tag_out.gathered && tag_out.first;
    sc_last <= tag_out.last && (tag_out.gathered || unit_final_q[tag_out.parity]);
  end

  // P.V UPDATES
  // A command reads the V row of its slot in all four banks, and the row
  // reaches the tiles two cycles later together with P and the shift.
  logic             cmd_first;
  logic             cmd_last;
  logic [7:0]       cmd_p;
  logic [5:0]       cmd_shift;
  logic [SUM_W-1:0] cmd_norm;
  logic             update_valid;
  logic             update_first;
  logic             update_last;
  logic [7:0]       update_p;
  logic [5:0]       update_shift;
  logic [SUM_W-1:0] update_norm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      update_valid <= 1'b0;
      pv_valid <= 1'b0;
      pv_first <= 1'b0;
      pv_last <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      cmd_valid <= pv_cmd_valid;
      update_valid <= cmd_valid;
      pv_valid <= update_valid;
      pv_first <= update_valid && update_first;
      pv_last <= update_valid && update_last;
      norm_valid <= update_valid && update_last;
    end
  end

  always_ff @(posedge clk) begin
    cmd_slot <= pv_cmd_slot;
    cmd_first <= pv_cmd_first;
    cmd_last <= pv_cmd_last;
    cmd_p <= pv_cmd_p;
    cmd_shift <= pv_cmd_shift;
    cmd_norm <= pv_cmd_norm;
    update_first <= cmd_first;
    update_last <= cmd_last;
    update_p <= cmd_p;
    update_shift <= cmd_shift;
    update_norm <= cmd_norm;
    pv_p <= update_p;
    pv_shift <= update_shift;
    norm_sum <= update_norm;
  end

  assign pv_last_read = cmd_valid && cmd_last;

  for (genvar b = 0; b < 4; b++) begin : g_value
    logic [255:0] value_row;

    vsa_band_hold #(.WIDTH(256)) u_value (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (update_valid),
      .d       (vbuf_rdata[b]),
      .q       (value_row)
    );

    assign pv_v[2*b] = value_row[127:0];
    assign pv_v[2*b+1] = value_row[255:128];
  end

endmodule
