// Walks the job's fixed row order, one row a step.
module vsa_gather_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        step,
  input  logic [12:0] n,
  input  logic [8:0]  list_len,       // list of the current block
  output logic        is_probe,
  output logic        is_key,
  output logic        is_query,
  output logic        is_krow,
  output logic        is_vrow,
  output logic [13:0] count,          // position in the segment
  output logic [11:0] key,            // probe key, wraps at N
  output logic [12:0] row,            // next query row of the Q segment
  output logic [6:0]  block,
  output logic        segment_last,
  output logic        next_last       // the row after this one ends the segment
);

  // SEGMENT ENDS
  // The segment ends are registered copies of terms of n. n is the
  // configuration register, which changes only at the edge that raises
  // restart, and restart clears the walk, so a copy lags n only in a cycle
  // whose step the restart overrides. The copies keep n's adders and its
  // gated launch clock off the step paths.
  logic [6:0]  probe_rows;
  logic [6:0]  probe_last;
  logic [6:0]  probe_next;
  logic [13:0] keys_last;
  logic [13:0] keys_next;
  logic [12:0] row_end;
  logic [12:0] row_last;
  logic [12:0] row_next;

  assign probe_rows = (n >= 13'd64) ? 7'd64 : n[6:0];

  always_ff @(posedge clk) begin
    probe_last <= probe_rows - 7'd1;
    probe_next <= probe_rows - 7'd2;
    keys_last <= {n, 1'b0} - 14'd1;
    keys_next <= {n, 1'b0} - 14'd2;
    row_end <= n;
    row_last <= n - 13'd1;
    row_next <= n - 13'd2;
  end

  always_comb begin
    segment_last = 1'b0;
    if (is_probe) segment_last = (count[6:0] == probe_last);
    if (is_key) segment_last = (count == keys_last);
    if (is_query) segment_last = (row == row_last) || (row[5:0] == 6'd63);
    if (is_krow || is_vrow) segment_last = (count[8:0] == list_len - 9'd1);
  end

  always_comb begin
    next_last = 1'b0;
    if (is_probe) next_last = (count[6:0] == probe_next);
    if (is_key) next_last = (count == keys_next);
    if (is_query) next_last = (row == row_next) || (row[5:0] == 6'd62);
    if (is_krow || is_vrow) next_last = (count[8:0] == list_len - 9'd2);
  end

  // STEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_probe <= 1'b0;
      is_key <= 1'b0;
      is_query <= 1'b0;
      is_krow <= 1'b0;
      is_vrow <= 1'b0;
    end else if (restart) begin
      is_probe <= 1'b1;
      is_key <= 1'b0;
      is_query <= 1'b0;
      is_krow <= 1'b0;
      is_vrow <= 1'b0;
    end else if (step && segment_last) begin
      is_probe <= 1'b0;
      is_key <= is_probe;
      is_query <= is_key || (is_vrow && row != row_end);
      is_krow <= is_query;
      is_vrow <= is_krow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      count <= '0;
      key <= '0;
      row <= '0;
      block <= '0;
    end else if (step) begin
      count <= segment_last ? 14'd0 : count + 14'd1;
      if (is_key) key <= (key == row_last[11:0]) ? 12'd0 : key + 12'd1;
      if (is_query) row <= row + 13'd1;
      if (is_vrow && segment_last) block <= block + 7'd1;
    end
  end

endmodule
