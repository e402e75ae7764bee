`timescale 1ns / 1ps

module tb_softmax_gathered;

  `include "softmax_ref.svh"

  localparam int LATENCY = 9 + 15 * vsa_pkg::STEPS;

  logic        clk;
  logic        rst_n;
  logic        sc_valid;
  logic [43:0] sc_sum;
  logic [1:0]  sc_phase;
  logic [5:0]  sc_row;
  logic [11:0] sc_key;
  logic [7:0]  sc_slot;
  logic        sc_mask;
  logic        sc_first;
  logic        sc_last;
  logic        pv_cmd_valid;
  logic [7:0]  pv_cmd_slot;
  logic [7:0]  pv_cmd_p;
  logic [5:0]  pv_cmd_shift;
  logic        pv_cmd_first;
  logic        pv_cmd_last;
  logic [17:0] pv_cmd_norm;
  logic        pv_cmd_idle;
  logic        rowstat0_rd_en;
  logic [6:0]  rowstat0_rd_addr;
  logic [63:0] rowstat0_rd_data;
  logic        rowstat0_wr_en;
  logic [6:0]  rowstat0_wr_addr;
  logic [63:0] rowstat0_wr_data;
  logic        rowstat1_rd_en;
  logic [6:0]  rowstat1_rd_addr;
  logic [63:0] rowstat1_rd_data;
  logic        rowstat1_wr_en;
  logic [6:0]  rowstat1_wr_addr;
  logic [63:0] rowstat1_wr_data;
  logic        contrib_valid;
  logic [22:0] contrib_value;
  logic [5:0]  contrib_row;
  logic [11:0] contrib_key;
  logic        contrib_last;

  vsa_softmax dut (.scan_en(1'b0), .*);

  vsa_rf_128x64 u_rowstat_0 (
    .clk     (clk),
    .rd_en   (rowstat0_rd_en),
    .rd_addr (rowstat0_rd_addr),
    .rd_data (rowstat0_rd_data),
    .wr_en   (rowstat0_wr_en),
    .wr_addr (rowstat0_wr_addr),
    .wr_data (rowstat0_wr_data)
  );

  vsa_rf_128x64 u_rowstat_1 (
    .clk     (clk),
    .rd_en   (rowstat1_rd_en),
    .rd_addr (rowstat1_rd_addr),
    .rd_data (rowstat1_rd_data),
    .wr_en   (rowstat1_wr_en),
    .wr_addr (rowstat1_wr_addr),
    .wr_data (rowstat1_wr_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int cycle;

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  // EXPECTED COMMANDS AND WRITES

  typedef struct {
    int due;
    int slot;
    int code;
    int shift;
    bit first;
    bit last;
    int norm;
  } command_t;

  typedef struct {
    int     addr;
    longint data;
  } write_t;

  command_t expected [$];
  write_t   max_writes [$];
  write_t   sum_writes [$];
  int       drives [$];
  int       errors;
  int       commands;
  int       queries;
  int       shifted_groups;
  int       clamped_shifts;
  int       masked_groups;

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always @(negedge clk) begin
    command_t command;
    write_t   write;
    bit       idle;
    if (reset_seen) begin
      if (pv_cmd_valid || rowstat0_wr_en || rowstat1_wr_en) begin
        fail("output during reset");
      end
    end else if (rst_n) begin
      if (expected.size() > 0 && expected[0].due < cycle) begin
        fail($sformatf("command for slot %0d missing", expected[0].slot));
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && expected[0].due == cycle) begin
        command = expected.pop_front();
        commands++;
        if (!pv_cmd_valid) begin
          fail($sformatf("no command for slot %0d", command.slot));
        end else if (int'(pv_cmd_slot) != command.slot || int'(pv_cmd_p) != command.code
                     || int'(pv_cmd_shift) != command.shift || pv_cmd_first != command.first
                     || pv_cmd_last != command.last || (command.last && int'(pv_cmd_norm) != command.norm)) begin
          fail($sformatf("slot %0d p %h shift %0d first %0d last %0d norm %0d, expected slot %0d p %h shift %0d first %0d last %0d norm %0d",
                         pv_cmd_slot, pv_cmd_p, pv_cmd_shift, pv_cmd_first, pv_cmd_last, pv_cmd_norm,
                         command.slot, command.code, command.shift, command.first, command.last, command.norm));
        end
      end else if (pv_cmd_valid) begin
        fail("unexpected command");
      end
      if (rowstat0_wr_en) begin
        if (max_writes.size() == 0) begin
          fail("unexpected maximum write");
        end else begin
          write = max_writes.pop_front();
          // with the minus-infinity flag set the value bits carry no meaning
          if (write.data[27]) begin
            write.data[26:0] = rowstat0_wr_data[26:0];
          end
          if (int'(rowstat0_wr_addr) != write.addr || rowstat0_wr_data != 64'(write.data)) begin
            fail($sformatf("maximum write %0d %h, expected %0d %h", rowstat0_wr_addr, rowstat0_wr_data, write.addr, write.data));
          end
        end
      end
      if (rowstat1_wr_en) begin
        if (sum_writes.size() == 0) begin
          fail("unexpected sum write");
        end else begin
          write = sum_writes.pop_front();
          if (int'(rowstat1_wr_addr) != write.addr || rowstat1_wr_data != 64'(write.data)) begin
            fail($sformatf("sum write %0d %h, expected %0d %h", rowstat1_wr_addr, rowstat1_wr_data, write.addr, write.data));
          end
        end
      end
      if (rowstat0_rd_en || rowstat1_rd_en || contrib_valid) begin
        fail("probe port active in the gathered phase");
      end
      while (drives.size() > 0 && drives[0] + LATENCY < cycle) begin
        void'(drives.pop_front());
      end
      idle = !(drives.size() > 0 && drives[0] < cycle);
      if (pv_cmd_idle != idle) begin
        fail($sformatf("pv_cmd_idle %0d, expected %0d", pv_cmd_idle, idle));
      end
    end
  end

  // REFERENCE AND DRIVER

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #0.2;
      sc_valid = 1'b0;
      sc_sum = 44'({$urandom, $urandom});
    end
  endtask

  task automatic run_query(int row, longint chains [$], bit masks [$], int gap, int reset_at = -1);
    command_t commands_of [$];
    command_t command;
    int       count;
    longint   max_value;
    bit       max_inf;
    int       running;
    int       stop;
    bit       any;
    longint   group;
    longint   ceiling;
    int       shift;
    int       scaled;

    count = chains.size();
    max_value = 0;
    max_inf = 1'b1;
    running = 0;
    for (int start = 0; start < count; start += 16) begin
      stop = (start + 16 < count) ? start + 16 : count;
      any = 1'b0;
      group = 0;
      shift = 0;
      for (int i = start; i < stop; i++) begin
        if (!masks[i]) begin
          ceiling = ref_ceil(ref_round(chains[i]));
          if (!any || ceiling > group) begin
            group = ceiling;
          end
          any = 1'b1;
        end
      end
      if (!any) begin
        masked_groups++;
      end else if (max_inf) begin
        max_value = group;
        max_inf = 1'b0;
      end else if (group > max_value) begin
        shift = (group - max_value > 63) ? 63 : int'(group - max_value);
        max_value = group;
        shifted_groups++;
        if (shift == 63) begin
          clamped_shifts++;
        end
      end
      running = (shift >= 31) ? 0 : running >> shift;
      for (int i = start; i < stop; i++) begin
        scaled = masks[i] ? 0 : ref_p_scaled(ref_q(ref_round(chains[i]), max_value));
        running += scaled;
        command.slot = i;
        command.code = ref_encode(scaled);
        command.shift = (i == start) ? shift : 0;
        command.first = (i == 0);
        command.last = (i == count - 1);
        command.norm = running;
        commands_of.push_back(command);
      end
    end
    max_writes.push_back('{64 + row, (longint'(max_inf) <<< 27) | (max_value & 64'h7FFFFFF)});
    sum_writes.push_back('{64 + row, longint'(running)});
    queries++;

    idle_cycles(gap);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.2;
      if (i == reset_at) begin
        rst_n = 1'b0;
        sc_valid = 1'b0;
        repeat (3) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        expected = {};
        max_writes = {};
        sum_writes = {};
        drives = {};
        return;
      end
      sc_valid = 1'b1;
      sc_sum = 44'(chains[i]);
      sc_phase = 2'd3;
      sc_row = 6'(row);
      sc_key = 12'($urandom);
      sc_slot = 8'(i);
      sc_mask = masks[i];
      sc_first = (i == 0);
      sc_last = (i == count - 1);
      commands_of[i].due = cycle + LATENCY;
      expected.push_back(commands_of[i]);
      drives.push_back(cycle);
      // at half rate a score comes every STEPS cycles
      if (vsa_pkg::STEPS > 1) begin
        idle_cycles(vsa_pkg::STEPS - 1);
      end
    end
  endtask

  // random scores around a centre, masked from a random slot on as a causal list is
  task automatic random_query(int row, int count, real centre, real spread, int gap, int reset_at = -1);
    longint chains [$];
    bit     masks [$];
    int     visible;
    visible = $urandom_range(1, count);
    for (int i = 0; i < count; i++) begin
      chains.push_back(ref_chain(centre + spread * (real'($urandom_range(0, 20000)) / 10000.0 - 1.0)));
      masks.push_back((i >= visible) || ($urandom_range(0, 19) == 0));
    end
    run_query(row, chains, masks, gap, reset_at);
  endtask

  // STIMULUS

  initial begin
    longint chains [$];
    bit     masks [$];
    errors = 0;
    commands = 0;
    queries = 0;
    shifted_groups = 0;
    clamped_shifts = 0;
    masked_groups = 0;
    rst_n = 1'b0;
    sc_valid = 1'b0;
    sc_sum = '0;
    sc_phase = 2'd3;
    sc_row = '0;
    sc_key = '0;
    sc_slot = '0;
    sc_mask = 1'b0;
    sc_first = 1'b0;
    sc_last = 1'b0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // a large masked score in group 0 next to the only visible key
    chains = {ref_chain(0.3), ref_chain(12.3)};
    masks = {1'b0, 1'b1};
    for (int i = 2; i < 20; i++) begin
      chains.push_back(ref_chain(40.0 + i));
      masks.push_back(1'b1);
    end
    run_query(0, chains, masks, 2);

    // fully masked first, middle and last groups
    chains = {};
    masks = {};
    for (int i = 0; i < 40; i++) begin
      chains.push_back(ref_chain((i < 16) ? 30.0 : real'(i % 7) - 3.0));
      masks.push_back(i < 16);
    end
    run_query(1, chains, masks, 0);
    chains = {};
    masks = {};
    for (int i = 0; i < 48; i++) begin
      chains.push_back(ref_chain((i >= 16 && i < 32) ? 50.0 : real'(i % 5) * 0.7));
      masks.push_back(i >= 16 && i < 32);
    end
    run_query(2, chains, masks, 0);
    chains = {};
    masks = {};
    for (int i = 0; i < 35; i++) begin
      chains.push_back(ref_chain((i >= 32) ? 99.0 : -real'(i) * 0.4));
      masks.push_back(i >= 32);
    end
    run_query(3, chains, masks, 1);

    // a query with every key masked
    chains = {};
    masks = {};
    for (int i = 0; i < 5; i++) begin
      chains.push_back(ref_chain(2.0));
      masks.push_back(1'b1);
    end
    run_query(4, chains, masks, 0);

    // rising group maxima: shifts of 10, 30 and 63 (clamped)
    chains = {};
    masks = {};
    for (int i = 0; i < 80; i++) begin
      real centre;
      centre = (i < 16) ? -40.0 : (i < 32) ? -30.0 : (i < 48) ? 0.0 : (i < 64) ? 900.0 : 905.5;
      chains.push_back(ref_chain(centre - real'(i % 3) * 0.25));
      masks.push_back(1'b0);
    end
    run_query(5, chains, masks, 0);

    // one-slot and short queries back to back
    for (int n = 0; n < 40; n++) begin
      random_query(n % 64, 1, 0.0, 20.0, 0);
    end
    for (int n = 0; n < 40; n++) begin
      random_query(n % 64, $urandom_range(1, 18), 0.0, 20.0, 0);
    end

    // reset in the middle of a query
    random_query(6, 40, 0.0, 10.0, 0);
    random_query(7, 100, 0.0, 10.0, 0, 37);
    random_query(8, 33, 0.0, 10.0, 0);

    // scores large enough to be rounded to FP32
    for (int n = 0; n < 20; n++) begin
      random_query(n, $urandom_range(1, 64), ($urandom_range(0, 1) == 1) ? 3.0e6 : -3.0e6, 1.0e6, $urandom_range(0, 2));
    end

    // random queries of every length
    for (int n = 0; n < 300; n++) begin
      random_query(n % 64, $urandom_range(1, 256), real'($urandom_range(0, 200)) - 100.0,
                   real'($urandom_range(1, 20)), $urandom_range(0, 3));
    end

    idle_cycles(LATENCY + 5);
    if (expected.size() != 0 || max_writes.size() != 0 || sum_writes.size() != 0) begin
      fail("outputs left over at the end");
    end
    $display("gathered: %0d queries, %0d commands, %0d raised groups (%0d clamped), %0d fully masked groups, %0d errors",
             queries, commands, shifted_groups, clamped_shifts, masked_groups, errors);
    if (errors == 0 && shifted_groups > 0 && clamped_shifts > 0 && masked_groups > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
