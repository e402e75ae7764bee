// Score buffer with the group maximum and the running maximum of a query.
module vsa_softmax_buffer
  import vsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [26:0] in_floor,
  input  logic [26:0] in_ceil,
  input  logic [7:0]  in_frac,
  input  logic [3:0]  in_position,  // slot within its group of 16
  input  logic [5:0]  in_row,
  input  logic        in_mask,
  input  logic        in_first,
  input  logic        in_last,

  output logic        out_valid,
  output logic [26:0] out_floor,
  output logic [7:0]  out_frac,
  output logic        out_mask,
  output logic        out_first,
  output logic        out_last,
  output logic        out_group_start,
  output logic [26:0] out_max,      // M after the group
  output logic        out_max_inf,
  output logic [5:0]  out_shift,    // valid with out_group_start
  output logic [5:0]  out_row,
  output logic        busy
);

  // A score reaches the end of the line DEPTH cycles after it arrives. The last score of a
  // full group arrives 15 x STEPS cycles after the first, because the slots of a query come
  // at most STEPS cycles apart, and its group's entry reaches the FIFO 3 cycles later.
  localparam int DEPTH = 15 * STEPS + 3;
  localparam int GROUPS = 16;

  typedef struct packed {
    logic [26:0] floor_value;
    logic [7:0]  frac;
    logic        mask;
    logic        first;
    logic        last;
    logic        group_start;
    logic        group_end;
  } score_t;

  typedef struct packed {
    logic [26:0] max_value;
    logic        max_inf;
    logic [5:0]  shift;
    logic [5:0]  row;
  } group_t;

  // GROUP MAXIMUM

  logic        group_start;
  logic        group_end;
  logic [26:0] group_max;
  logic        group_any;
  logic        group_first;
  logic        seen_any;
  logic        take_ceil;
  logic [26:0] next_max;
  logic        next_any;
  logic        next_first;

  assign group_start = in_position == 4'd0;
  assign group_end = (in_position == 4'd15) | in_last;

  assign seen_any = group_any & ~group_start;
  // Signed values are compared as unsigned numbers with the sign bit inverted.
  assign take_ceil = ~in_mask & (~seen_any | ({~in_ceil[26], in_ceil[25:0]} > {~group_max[26], group_max[25:0]}));
  assign next_max = take_ceil ? in_ceil : group_max;
  assign next_any = seen_any | ~in_mask;
  assign next_first = group_start ? in_first : group_first;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      group_max <= next_max;
      group_any <= next_any;
      group_first <= next_first;
    end
  end

  logic        done_valid;
  logic [26:0] done_max;
  logic        done_any;
  logic        done_first;
  logic [5:0]  done_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= in_valid & group_end;
    end
  end

  always_ff @(posedge clk) begin
    done_max <= next_max;
    done_any <= next_any;
    done_first <= next_first;
    done_row <= in_row;
  end

  // RUNNING MAXIMUM

  logic [26:0] query_max;
  logic        query_inf;
  logic        prior_inf;
  logic        raise;
  logic [26:0] next_query_max;
  logic        next_query_inf;

  assign prior_inf = done_first | query_inf;
  assign raise = done_any & (prior_inf | ({~done_max[26], done_max[25:0]} > {~query_max[26], query_max[25:0]}));
  assign next_query_max = raise ? done_max : query_max;
  assign next_query_inf = prior_inf & ~done_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_inf <= 1'b1;
    end else if (done_valid) begin
      query_inf <= next_query_inf;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      query_max <= next_query_max;
    end
  end

  // SHIFT

  // The shift is taken one cycle after the maximum, so that only the comparison sits in
  // the loop that updates the running maximum of back-to-back groups.
  logic        rise_valid;
  logic        rise_shifts;  // raised from a finite maximum
  logic [26:0] rise_max;
  logic        rise_inf;
  logic [26:0] rise_old_max;
  logic [5:0]  rise_row;
  logic [26:0] rise;         // positive when rise_shifts is set
  group_t      pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_valid <= 1'b0;
    end else begin
      rise_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    rise_shifts <= raise & ~prior_inf;
    rise_max <= next_query_max;
    rise_inf <= next_query_inf;
    rise_old_max <= query_max;
    rise_row <= done_row;
  end

  assign rise = rise_max - rise_old_max;

  always_comb begin
    pushed.max_value = rise_max;
    pushed.max_inf = rise_inf;
    pushed.row = rise_row;
    if (!rise_shifts) begin
      pushed.shift = 6'd0;
    end else if (|rise[26:6]) begin
      pushed.shift = 6'd63;
    end else begin
      pushed.shift = rise[5:0];
    end
  end

  // GROUP FIFO

  // One entry per group from its shift until its last score leaves. Queries of one slot,
  // one every STEPS cycles, fill all 16 entries.
  logic [3:0]        write_pointer;
  logic [GROUPS-1:0] read_select;  // one-hot, to keep the head multiplexer shallow
  group_t            fifo [GROUPS];
  group_t            head;

  for (genvar i = 0; i < GROUPS; i++) begin : g_fifo
    logic entry_clk;

    vsa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((rise_valid & (write_pointer == 4'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    group_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= pushed;
    end

    assign fifo[i] = entry;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < GROUPS; i++) begin
      if (read_select[i]) begin
        head = head | fifo[i];
      end
    end
  end

  // SCORE LINE

  score_t     incoming;
  score_t     line [DEPTH];
  logic [DEPTH-1:0] line_valid;
  logic       line_clk;

  always_comb begin
    incoming.floor_value = in_floor;
    incoming.frac = in_frac;
    incoming.mask = in_mask;
    incoming.first = in_first;
    incoming.last = in_last;
    incoming.group_start = group_start;
    incoming.group_end = group_end;
  end

  vsa_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (in_valid | (|line_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge line_clk) begin
    line[0] <= incoming;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  // POINTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_select <= GROUPS'(1);
    end else begin
      if (rise_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (line_valid[DEPTH-1] & line[DEPTH-1].group_end) begin
        read_select <= {read_select[GROUPS-2:0], read_select[GROUPS-1]};
      end
    end
  end

  // OUTPUT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= line_valid[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    out_floor <= line[DEPTH-1].floor_value;
    out_frac <= line[DEPTH-1].frac;
    out_mask <= line[DEPTH-1].mask;
    out_first <= line[DEPTH-1].first;
    out_last <= line[DEPTH-1].last;
    out_group_start <= line[DEPTH-1].group_start;
    out_max <= head.max_value;
    out_max_inf <= head.max_inf;
    out_shift <= head.shift;
    out_row <= head.row;
  end

  assign busy = (|line_valid) | done_valid | rise_valid | out_valid;

endmodule
