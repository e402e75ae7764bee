// Key list of a block as a bitmap in the key-positions RAM, with its reader.
module vsa_merge (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [12:0] cfg_n,
  input  logic [7:0]  nv_count,
  input  logic [7:0]  ns_count,

  input  logic        build_start,
  input  logic [5:0]  build_block,
  output logic        build_done,
  output logic [8:0]  list_len,

  output logic        sel_rd_en,
  output logic [7:0]  sel_rd_addr,
  input  logic [31:0] sel_rd_data,

  output logic        kp_ce,
  output logic        kp_we,
  output logic [7:0]  kp_addr,
  output logic [31:0] kp_wdata,
  input  logic [31:0] kp_rdata,

  input  logic        iter_start,
  input  logic [5:0]  iter_block,
  output logic        key_valid,
  input  logic        key_ready,
  output logic [11:0] key,
  output logic        key_last,

  output logic        busy
);

  logic [127:0] filled [2];           // non-empty bitmap words of each bank

  logic         build_busy;
  logic         build_bank;
  logic         fill_clear;
  logic         fill_set;
  logic [6:0]   fill_word;
  logic         build_ce;
  logic         build_we;
  logic [7:0]   build_addr;
  logic [31:0]  build_wdata;

  logic         iter_busy;
  logic         iter_ce;
  logic [7:0]   iter_addr;

  // The selections RAM holds keys and offsets in bits 11:0 only.
  logic [19:0]  sel_unused;

  assign sel_unused = sel_rd_data[31:12];
  assign busy = build_busy | iter_busy;

  // WORD SUMMARY
  // A word whose summary bit is clear reads as zero, which is how a build
  // clears its bank without writing the RAM.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      filled[0] <= '0;
      filled[1] <= '0;
    end else if (fill_clear) begin
      filled[build_bank] <= '0;
    end else if (fill_set) begin
      filled[build_bank][fill_word] <= 1'b1;
    end
  end

  // BUILD
  vsa_merge_build u_build (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_n       (cfg_n),
    .nv_count    (nv_count),
    .ns_count    (ns_count),
    .start       (build_start & ~busy),
    .block       (build_block),
    .sel_rd_en   (sel_rd_en),
    .sel_rd_addr (sel_rd_addr),
    .sel_rd_data (sel_rd_data[11:0]),
    .kp_ce       (build_ce),
    .kp_we       (build_we),
    .kp_addr     (build_addr),
    .kp_wdata    (build_wdata),
    .kp_rdata    (kp_rdata),
    .filled      (filled[build_bank]),
    .fill_clear  (fill_clear),
    .fill_set    (fill_set),
    .bank        (build_bank),
    .fill_word   (fill_word),
    .busy        (build_busy),
    .done        (build_done),
    .list_len    (list_len)
  );

  // ITERATOR
  vsa_merge_iter u_iter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cfg_n     (cfg_n),
    .start     (iter_start & ~busy),
    .block     (iter_block),
    .filled    (filled[iter_block[0]]),
    .kp_ce     (iter_ce),
    .kp_addr   (iter_addr),
    .kp_rdata  (kp_rdata),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .key       (key),
    .key_last  (key_last),
    .busy      (iter_busy)
  );

  // KEY-POSITIONS RAM PORT
  assign kp_ce = build_busy ? build_ce : iter_ce;
  assign kp_we = build_busy & build_we;
  assign kp_addr = build_busy ? build_addr : iter_addr;
  assign kp_wdata = build_wdata;

endmodule
