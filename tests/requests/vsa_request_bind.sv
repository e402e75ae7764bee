// Attaches the request monitor to the gather unit.
bind vsa_gather vsa_request_monitor u_requests (
  .clk          (clk),
  .rst_n        (rst_n),
  .job_start    (job_start),
  .lead         (cfg_lead),
  .request_push (request_push),
  .push_addr    (push_addr),
  .skid_valid   (skid_valid),
  .greq_valid   (greq_valid),
  .greq_ready   (greq_ready),
  .greq_addr    (greq_addr),
  .rret_valid   (rret_valid),
  .rret_ready   (rret_ready)
);
