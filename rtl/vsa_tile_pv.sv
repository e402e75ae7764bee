// Probability-value lanes and the PV accumulators of the tile.
module vsa_tile_pv
  import vsa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         update_valid,
  input  logic                         update_first,
  input  logic                         update_last,
  input  logic [5:0]                   update_shift,
  input  logic [7:0]                   update_p,
  input  logic [127:0]                 update_v,
  output logic                         query_done,   // accumulators hold a finished query
  output logic [DIMS-1:0][ACC_W-1:0]   accumulator
);

  logic [STEPS-1:0]         step;   // one-hot step of the update in the edge register
  logic [LANES-1:0][7:0]    value_byte;
  logic [LANES-1:0][36:0]   product;
  logic                     product_clk;

  logic [STEPS-1:0]         product_step;
  logic                     product_first;
  logic                     product_last;
  logic [5:0]               product_shift;
  logic [LANES-1:0][36:0]   product_q;

  logic [LANES-1:0][ACC_W-1:0] previous;
  logic [LANES-1:0][ACC_W-1:0] shifted;
  logic [LANES-1:0][ACC_W-1:0] sum;

  // STEP SEQUENCE
  assign step[0] = update_valid;

  if (STEPS > 1) begin : g_steps
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step[STEPS-1:1] <= '0;
      end else begin
        step[STEPS-1:1] <= step[STEPS-2:0];
      end
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (STEPS == 1) begin : g_direct
      assign value_byte[lane] = update_v[8*lane +: 8];
    end else begin : g_select
      always_comb begin
        value_byte[lane] = '0;
        for (int s = 0; s < STEPS; s++) begin
          value_byte[lane] |= update_v[8*(lane + LANES*s) +: 8] & {8{step[s]}};
        end
      end
    end

    vsa_fp8_product u_product (
      .a       (update_p),
      .b       (value_byte[lane]),
      .product (product[lane])
    );
  end

  // PRODUCT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_step <= '0;
    end else begin
      product_step <= step;
    end
  end

  vsa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|step),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first <= update_first;
    product_last <= update_last;
    product_shift <= update_shift;
    product_q <= product;
  end

  // ACCUMULATE
  // The shift and the add form one loop through the accumulator, so they share a cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulate
    if (STEPS == 1) begin : g_direct
      assign previous[lane] = accumulator[lane];
    end else begin : g_select
      always_comb begin
        previous[lane] = '0;
        for (int s = 0; s < STEPS; s++) begin
          previous[lane] |= accumulator[lane + LANES*s] & {ACC_W{product_step[s]}};
        end
      end
    end

    assign shifted[lane] = product_first ? '0 : ACC_W'($signed(previous[lane]) >>> product_shift);
    assign sum[lane] = shifted[lane] + product_q[lane][ACC_W-1:0] + ACC_W'(product_q[lane][36]);
  end

  for (genvar s = 0; s < STEPS; s++) begin : g_bank
    logic                        bank_clk;
    logic [LANES-1:0][ACC_W-1:0] bank;

    vsa_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (product_step[s]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= sum;
    end

    assign accumulator[LANES*s +: LANES] = bank;
  end

  // FINISHED QUERY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_done <= 1'b0;
    end else begin
      query_done <= product_step[STEPS-1] & product_last;
    end
  end

endmodule
