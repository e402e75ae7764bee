// Attaches the landing monitor to the gather unit.
bind vsa_gather vsa_landing_monitor u_landing (
  .clk          (clk),
  .rst_n        (rst_n),
  .job_start    (job_start),
  .rret_valid   (rret_valid),
  .rret_ready   (rret_ready),
  .rret_data    (rret_data),
  .query_accept (q_accept),
  .kbuf_we      (kbuf_we),
  .vbuf_we      (vbuf_we),
  .land_data    (land_data),
  .qrow_we      (qrow_ce && qrow_we),
  .qrow_chunk   (qrow_addr[1:0]),
  .qrow_wdata   (qrow_wdata)
);
