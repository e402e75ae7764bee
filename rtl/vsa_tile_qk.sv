// Query-key lanes, adder tree and score chain adder of the tile.
module vsa_tile_qk
  import vsa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stream_valid,
  input  logic [127:0]       stream_data,
  input  logic [127:0]       held_data,
  input  logic               chain_in_valid,
  input  logic [CHAIN_W-1:0] chain_in_sum,
  output logic               chain_out_valid,
  output logic [CHAIN_W-1:0] chain_out_sum
);

  localparam int GROUPS = LANES / 4;
  localparam int GROUP_W = 39;

  logic [STEPS-1:0]         step;           // one-hot step of the operand in the edge register
  logic [LANES-1:0][7:0]    stream_byte;
  logic [LANES-1:0][7:0]    held_byte;
  logic [LANES-1:0][36:0]   product;

  logic [STEPS-1:0]         product_step;
  logic [LANES-1:0][36:0]   product_q;
  logic [LANES-1:0]         product_negative;

  logic [GROUPS-1:0][GROUP_W-1:0] group_sum;
  logic [STEPS-1:0]               group_step;
  logic [GROUPS-1:0][GROUP_W-1:0] group_q;

  logic [LOCAL_W-1:0]       tree_sum;
  logic [LOCAL_W-1:0]       local_next;
  logic                     local_valid;
  logic [LOCAL_W-1:0]       local_sum;

  // STEP SEQUENCE
  assign step[0] = stream_valid;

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
      assign stream_byte[lane] = stream_data[8*lane +: 8];
      assign held_byte[lane] = held_data[8*lane +: 8];
    end else begin : g_select
      // Idle lanes see zero operands, so the tree stays still between keys.
      always_comb begin
        stream_byte[lane] = '0;
        held_byte[lane] = '0;
        for (int s = 0; s < STEPS; s++) begin
          stream_byte[lane] |= stream_data[8*(lane + LANES*s) +: 8] & {8{step[s]}};
          held_byte[lane] |= held_data[8*(lane + LANES*s) +: 8] & {8{step[s]}};
        end
      end
    end

    vsa_fp8_product u_product (
      .a       (stream_byte[lane]),
      .b       (held_byte[lane]),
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

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // TREE, FIRST STAGE
  // Each group adds the sign bits of its four ones' complement products to make them exact.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_negative
    assign product_negative[lane] = product_q[lane][36];
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int k = 0; k < 4; k++) begin
        group_sum[g] += GROUP_W'($signed(product_q[4*g + k]));
        group_sum[g] += GROUP_W'(product_negative[4*g + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_step <= '0;
    end else begin
      group_step <= product_step;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_sum;
  end

  // TREE, SECOND STAGE
  always_comb begin
    tree_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      tree_sum += LOCAL_W'($signed(group_q[g]));
    end
  end

  if (STEPS == 1) begin : g_whole
    assign local_next = tree_sum;
  end else begin : g_split
    assign local_next = group_step[0] ? tree_sum : local_sum + tree_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= group_step[STEPS-1];
    end
  end

  always_ff @(posedge clk) begin
    local_sum <= local_next;
  end

  // CHAIN ADDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= local_valid & chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_sum <= chain_in_sum + CHAIN_W'($signed(local_sum));
  end

endmodule
