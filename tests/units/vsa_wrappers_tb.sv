`timescale 1ps/1ps

module vsa_wrappers_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  int           errors = 0;

  always #500 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // DEVICES
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [255:0] ram_wdata = '0;
  logic [255:0] ram_rdata;
  logic [31:0]  small_rdata;

  vsa_sram_256x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  vsa_sram_256x32 u_small (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[31:0]),
    .rdata (small_rdata)
  );

  logic         rf_rd_en = 1'b0;
  logic [6:0]   rf_rd_addr = '0;
  logic [63:0]  rf_rd_data;
  logic         rf_wr_en = 1'b0;
  logic [6:0]   rf_wr_addr = '0;
  logic [63:0]  rf_wr_data = '0;

  vsa_rf_128x64 u_rf (
    .clk     (clk),
    .rd_en   (rf_rd_en),
    .rd_addr (rf_rd_addr),
    .rd_data (rf_rd_data),
    .wr_en   (rf_wr_en),
    .wr_addr (rf_wr_addr),
    .wr_data (rf_wr_data)
  );

  logic         gate_enable = 1'b0;
  logic         test_enable = 1'b0;
  logic         gated_clk;
  int           gated_edges = 0;
  logic [7:0]   free_count = '0;
  logic [7:0]   gated_copy = '0;

  vsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge clk) free_count <= free_count + 8'd1;

  always @(posedge gated_clk) begin
    gated_edges++;
    gated_copy <= free_count;
  end

  logic [3:0]   sync_d = '0;
  logic [3:0]   sync_q;
  logic         reset_in = 1'b0;
  logic         reset_out;

  vsa_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  vsa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (reset_in),
    .rst_n_out (reset_out)
  );

  // RAM STEPS
  // Drives one RAM cycle and returns the read data of the following cycle.
  task automatic ram_cycle(input logic ce, input logic we, input int addr, input logic [255:0] data,
                           output logic [255:0] rdata, output logic [31:0] narrow);
    @(posedge clk);
    #100;
    ram_ce = ce;
    ram_we = we;
    ram_addr = 8'(addr);
    ram_wdata = data;
    @(posedge clk);
    #100;
    ram_ce = 1'b0;
    ram_we = 1'b0;
    rdata = ram_rdata;
    narrow = small_rdata;
  endtask

  logic [255:0] image [0:255];
  logic [255:0] rdata;
  logic [31:0]  narrow;
  logic [63:0]  rf_image [0:127];
  int           edges_before;

  initial begin
    // Writes replace the word, both ways through every bit
    for (int a = 0; a < 256; a++) begin
      image[a] = {8{$urandom()}};
      ram_cycle(1'b1, 1'b1, a, ~image[a], rdata, narrow);
      ram_cycle(1'b1, 1'b1, a, image[a], rdata, narrow);
    end
    for (int a = 0; a < 256; a++) begin
      ram_cycle(1'b1, 1'b0, a, '0, rdata, narrow);
      check(rdata == image[a], $sformatf("256x256 word %0d reads %h", a, rdata));
      check(narrow == image[a][31:0], $sformatf("256x32 word %0d reads %h", a, narrow));
    end

    // No read data after an idle or a write cycle
    ram_cycle(1'b1, 1'b0, 5, '0, rdata, narrow);
    check(rdata == image[5], "read ahead of the idle cycle");
    ram_cycle(1'b0, 1'b0, 5, '0, rdata, narrow);
    check(rdata != image[5] && narrow != image[5][31:0], "read data held after an idle cycle");
    ram_cycle(1'b1, 1'b1, 5, image[5], rdata, narrow);
    check(rdata != image[5] && narrow != image[5][31:0], "read data shown after a write");

    // Register file: write and read in the same cycle on other words
    for (int a = 0; a < 128; a++) begin
      rf_image[a] = {$urandom(), $urandom()};
      @(posedge clk);
      #100;
      rf_wr_en = 1'b1;
      rf_wr_addr = 7'(a);
      rf_wr_data = rf_image[a];
      rf_rd_en = a > 0;
      rf_rd_addr = 7'(a - 1);
      @(posedge clk);
      #100;
      rf_wr_en = 1'b0;
      rf_rd_en = 1'b0;
      if (a > 0) check(rf_rd_data == rf_image[a - 1], $sformatf("register file word %0d reads %h", a - 1, rf_rd_data));
    end
    @(posedge clk);
    #100;
    check(rf_rd_data != rf_image[126], "register file data held without a read");

    // Clock gate: closed, open, test enable
    @(posedge clk);
    #100;
    edges_before = gated_edges;
    repeat (10) @(posedge clk);
    #100;
    check(gated_edges == edges_before, "gated clock runs while disabled");
    gate_enable = 1'b1;
    repeat (10) @(posedge clk);
    #100;
    check(gated_edges == edges_before + 10, $sformatf("%0d gated edges for 10 enabled cycles", gated_edges - edges_before));
    check(gated_copy == free_count - 8'd1, "gated flop took a value from after the edge");
    gate_enable = 1'b0;
    test_enable = 1'b1;
    edges_before = gated_edges;
    repeat (5) @(posedge clk);
    #100;
    check(gated_edges == edges_before + 5, "test enable does not open the gate");
    test_enable = 1'b0;

    // Enable raised in the high phase must wait for the next cycle
    @(posedge clk);
    #100;
    edges_before = gated_edges;
    gate_enable = 1'b1;
    #50;
    gate_enable = 1'b0;
    @(posedge clk);
    #100;
    check(gated_edges == edges_before, "enable pulse in the high phase got through");

    // Synchronizers: two edges of latency and reset
    rst_n = 1'b1;
    @(posedge clk);
    #100;
    sync_d = 4'hA;
    @(posedge clk);
    #100;
    check(sync_q != 4'hA, "synchronizer has one stage");
    @(posedge clk);
    #100;
    check(sync_q == 4'hA, "synchronizer has more than two stages");
    rst_n = 1'b0;
    @(posedge clk);
    #100;
    check(sync_q == 4'h0, "synchronizer not reset");
    reset_in = 1'b1;
    @(posedge clk);
    #100;
    check(!reset_out, "reset synchronizer has one stage");
    @(posedge clk);
    #100;
    check(reset_out, "reset synchronizer has more than two stages");
    reset_in = 1'b0;
    @(posedge clk);
    #100;
    check(reset_out, "reset synchronizer asserts in one stage");
    @(posedge clk);
    #100;
    check(!reset_out, "reset synchronizer does not assert");

    $display("vsa_wrappers_tb: %0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
