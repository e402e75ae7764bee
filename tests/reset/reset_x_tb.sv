`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 16;
`ifdef TILE_LEVEL
  localparam real SLOW_PERIOD = 0.941;
`else
  localparam real SLOW_PERIOD = 5.0;
`endif

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic checking = 1'b0;
  int   errors = 0;

  always #0.4705 clk = ~clk;
  always #2.5 pclk = ~pclk;

`ifdef TILE_LEVEL
  logic chain_out_valid;
  logic out_valid;

  vsa_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .chain_in_valid    (1'b0),
    .chain_in_sum      ('0),
    .chain_out_valid   (chain_out_valid),
    .chain_out_sum     (),
    .opnd_held_load    (1'b0),
    .opnd_held_swap    (1'b0),
    .opnd_held_data    ('0),
    .opnd_stream_valid (1'b0),
    .opnd_stream_data  ('0),
    .pv_valid          (1'b0),
    .pv_first          (1'b0),
    .pv_last           (1'b0),
    .pv_shift          ('0),
    .pv_p              ('0),
    .pv_v              ('0),
    .norm_valid        (1'b0),
    .norm_sum          ('0),
    .out_valid         (out_valid),
    .out_ready         (1'b1),
    .out_data          (),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  always @(negedge clk)
    if (checking) begin
      expect_known("chain_out_valid", chain_out_valid);
      expect_known("out_valid", out_valid);
    end
`else
  logic greq_valid;
  logic rret_ready;
  logic res_valid;
  logic res_last;
  logic apb_pready;
  logic apb_pslverr;

  vsa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .greq_valid  (greq_valid),
    .greq_ready  (1'b1),
    .greq_addr   (),
    .rret_valid  (1'b0),
    .rret_ready  (rret_ready),
    .rret_data   ('0),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (),
    .res_last    (res_last),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // No job is started, so the three valid and ready outputs must stay low.
  always @(negedge clk)
    if (checking) begin
      expect_low("greq_valid", greq_valid);
      expect_low("rret_ready", rret_ready);
      expect_low("res_valid", res_valid);
      expect_known("res_last", res_last);
    end

  always @(negedge pclk)
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
`endif

  // CHECKS
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (errors < 10)
        $display("%0t ps: %s is %b", $realtime, name, value);
      errors++;
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      if (errors < 10)
        $display("%0t ps: %s is %b", $realtime, name, value);
      errors++;
    end
  endtask

  // RESET AND IDLE
  // Checking starts one slow cycle before release, by which time the
  // synchronized resets have reached every flop.
  initial begin
    #((RESET_CYCLES - 1) * SLOW_PERIOD);
    checking = 1'b1;
    #(SLOW_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(IDLE_CYCLES * SLOW_PERIOD);
    if (errors == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL with %0d unknown or active outputs", errors);
    $finish;
  end

endmodule
