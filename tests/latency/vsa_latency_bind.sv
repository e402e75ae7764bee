// Attaches the latency monitor to bank 0 of the K buffers and to the score buffer.
bind vsa_top vsa_latency_monitor u_latency (
  .clk            (clk),
  .rst_n          (core_rst_n),
  .read_valid     (kbuf_ce[0] && !kbuf_wen[0] && !u_band.k_read),
  .read_slot      (kbuf_addr[0]),
  .score_valid    (u_softmax.score_gather),
  .score_position (u_softmax.score_position)
);
