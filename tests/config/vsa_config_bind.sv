// Attaches the configuration-copy monitor to each registered copy of a term
// of cfg_n: in the gather unit, in both of its walks and in the probe
// reduction. A copy may lag cfg_n only in the job_start cycle, so it is
// checked in every other cycle out of reset, and the walks must not step then.
bind vsa_gather vsa_config_monitor #(.NAME("probe_first")) u_config_probe_first (
  .clk  (clk),
  .live (rst_n && !job_start),
  .copy (64'(probe_first)),
  .term (64'(12'(cfg_n[11:0] - {5'd0, ((cfg_n >= 13'd64) ? 7'd64 : cfg_n[6:0])}))),
  .lag  (rst_n && job_start),
  .step (request_push || accept)
);

bind vsa_gather vsa_config_monitor #(.NAME("probe_slot")) u_config_probe_slot (
  .clk  (clk),
  .live (rst_n && !job_start),
  .copy (64'(probe_slot)),
  .term (64'(8'(8'd64 - {1'b0, ((cfg_n >= 13'd64) ? 7'd64 : cfg_n[6:0])}))),
  .lag  (1'b0),
  .step (1'b0)
);

bind vsa_gather_walk vsa_config_monitor #(.NAME("probe and key ends")) u_config_key_ends (
  .clk  (clk),
  .live (rst_n && !restart),
  .copy (64'({probe_last, probe_next, keys_last, keys_next})),
  .term (64'({7'(((n >= 13'd64) ? 7'd64 : n[6:0]) - 7'd1), 7'(((n >= 13'd64) ? 7'd64 : n[6:0]) - 7'd2),
              14'({n, 1'b0} - 14'd1), 14'({n, 1'b0} - 14'd2)})),
  .lag  (rst_n && restart),
  .step (step)
);

bind vsa_gather_walk vsa_config_monitor #(.NAME("row ends")) u_config_row_ends (
  .clk  (clk),
  .live (rst_n && !restart),
  .copy (64'({row_end, row_last, row_next})),
  .term (64'({n, 13'(n - 13'd1), 13'(n - 13'd2)})),
  .lag  (1'b0),
  .step (1'b0)
);

bind vsa_probe_reduce vsa_config_monitor #(.NAME("last_index")) u_config_last_index (
  .clk  (clk),
  .live (rst_n && (contrib_valid || code_valid[1])),
  .copy (64'(last_index)),
  .term (64'(12'(cfg_n - 13'd1))),
  .lag  (1'b0),
  .step (1'b0)
);
