`timescale 1ps/1ps

module vsa_apb_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CHUNK_LEN = 12'h010;
  localparam logic [11:0] ADDR_NUM_VERT = 12'h014;
  localparam logic [11:0] ADDR_NUM_SLASH = 12'h018;
  localparam logic [11:0] ADDR_LEAD = 12'h01C;
  localparam logic [11:0] ADDR_Q_BASE = 12'h020;
  localparam logic [11:0] ADDR_K_BASE = 12'h024;
  localparam logic [11:0] ADDR_V_BASE = 12'h028;

  localparam int RESET_MIN_PS = 40000;

  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        core_rst_n;
  logic        job_start;
  logic [12:0] cfg_n;
  logic [7:0]  cfg_nv;
  logic [7:0]  cfg_ns;
  logic [7:0]  cfg_lead;
  logic [24:0] cfg_q_base;
  logic [24:0] cfg_k_base;
  logic [24:0] cfg_v_base;
  logic [1:0]  core_state = 2'b00;

  int errors = 0;
  int checks = 0;

  vsa_apb dut (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .core_rst_n  (core_rst_n),
    .job_start   (job_start),
    .cfg_n       (cfg_n),
    .cfg_nv      (cfg_nv),
    .cfg_ns      (cfg_ns),
    .cfg_lead    (cfg_lead),
    .cfg_q_base  (cfg_q_base),
    .cfg_k_base  (cfg_k_base),
    .cfg_v_base  (cfg_v_base),
    .core_state  (core_state)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CLOCKS
  // pclk at 5 ns and clk at 941 ps, each started at a random phase.
  int pclk_phase;
  int clk_phase;
  int seed;
  int seed_state;                  // $urandom may change its argument

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    pclk_phase = $urandom_range(4999, 0);
    clk_phase = $urandom_range(940, 0);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #2500;
      pclk = 1'b0;
      #2500;
    end
  end

  initial begin
    #(clk_phase + 1);
    forever begin
      clk = 1'b1;
      #470;
      clk = 1'b0;
      #471;
    end
  end

  // SEQUENCER STAND-IN
  int job_cycles = 0;
  int job_starts = 0;
  logic [111:0] expected_cfg;
  logic expect_start = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= 2'b00;
      job_cycles <= 0;
    end else if (job_start) begin
      core_state <= 2'b01;
      job_cycles <= 1000 + int'($urandom_range(300, 0));
    end else if (core_state == 2'b01) begin
      if (job_cycles == 0) core_state <= 2'b11;
      else job_cycles <= job_cycles - 1;
    end
  end

  // JOB START CHECKS
  // Outputs count only once the core reset has reached them, since the flops
  // start from random values.
  logic core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) core_reset_seen <= 1'b1;
  end

  // Either reset stops the start crossing within three clk edges.
  int reset_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n || !presetn) reset_low_edges <= reset_low_edges + 1;
    else reset_low_edges <= 0;
  end

  always @(posedge clk) begin
    if (job_start && core_reset_seen && reset_low_edges > 3) begin
      fail("job started while a reset was active");
    end
  end

  always @(posedge clk) begin
    if (job_start && core_reset_seen) begin
      job_starts++;
      checks++;
      if (!expect_start) begin
        fail("job_start without a start");
      end else if ({cfg_n, cfg_nv, cfg_ns, cfg_lead, cfg_q_base, cfg_k_base, cfg_v_base} != expected_cfg) begin
        fail($sformatf("job started with configuration %h, expected %h",
          {cfg_n, cfg_nv, cfg_ns, cfg_lead, cfg_q_base, cfg_k_base, cfg_v_base}, expected_cfg));
      end
      expect_start = 1'b0;
    end
  end

  // STATUS CODE CHECK
  logic [1:0] last_gray = 2'b00;

  always @(posedge clk) begin
    if (core_reset_seen && dut.state_gray != last_gray) begin
      checks++;
      if ((dut.state_gray ^ last_gray) == 2'b11 || dut.state_gray == 2'b10)
        fail($sformatf("status code stepped from %b to %b", last_gray, dut.state_gray));
      last_gray <= dut.state_gray;
    end
  end

  // APB MASTER
  int wait_states;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #200;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #200;
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      wait_states++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #200;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, data, rdata, error);
    checks++;
    if (error !== expect_error)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, addr, '0, rdata, error);
    checks++;
    if (error !== expect_error)
      fail($sformatf("read %h: pslverr %b, expected %b", addr, error, expect_error));
    if (!expect_error && rdata !== expected)
      fail($sformatf("read %h: %h, expected %h", addr, rdata, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic error;
    apb_access(1'b0, ADDR_STATUS, '0, value, error);
    checks++;
    if (error || value[31:3] != 0 || value[1:0] == 2'b10 || value[2:0] == 3'b101)
      fail($sformatf("status read %h, pslverr %b", value, error));
  endtask

  task automatic wait_state(input logic [1:0] state, input int limit);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      read_status(value);
      if (value[1:0] == state && !value[2]) return;
    end
    fail($sformatf("status never reached %0d", state));
  endtask

  // CONFIGURATION
  logic [12:0] cfg_table_n;
  logic [7:0]  cfg_table_nv;
  logic [7:0]  cfg_table_ns;
  logic [7:0]  cfg_table_lead;
  logic [24:0] cfg_table_q;
  logic [24:0] cfg_table_k;
  logic [24:0] cfg_table_v;

  task automatic write_random_config();
    cfg_table_n = 13'($urandom_range(4095, 1));
    cfg_table_nv = 8'($urandom_range(127, 0));
    cfg_table_ns = 8'($urandom_range(127, 1));
    cfg_table_lead = 8'($urandom_range(254, 1));
    cfg_table_q = 25'($urandom) | 25'd1;
    cfg_table_k = 25'($urandom) | 25'd1;
    cfg_table_v = 25'($urandom) | 25'd1;
    if (cfg_table_nv == 64) cfg_table_nv = 65;
    if (cfg_table_ns == 64) cfg_table_ns = 63;
    if (cfg_table_lead == 128) cfg_table_lead = 127;
    apb_write(ADDR_CHUNK_LEN, 32'(cfg_table_n), 1'b0);
    apb_write(ADDR_NUM_VERT, 32'(cfg_table_nv), 1'b0);
    apb_write(ADDR_NUM_SLASH, 32'(cfg_table_ns), 1'b0);
    apb_write(ADDR_LEAD, 32'(cfg_table_lead), 1'b0);
    apb_write(ADDR_Q_BASE, {cfg_table_q, 7'h55}, 1'b0);
    apb_write(ADDR_K_BASE, {cfg_table_k, 7'h2a}, 1'b0);
    apb_write(ADDR_V_BASE, {cfg_table_v, 7'h7f}, 1'b0);
    expected_cfg = {cfg_table_n, cfg_table_nv, cfg_table_ns, cfg_table_lead, cfg_table_q, cfg_table_k, cfg_table_v};
  endtask

  task automatic check_config(input logic defaults);
    if (defaults) begin
      apb_read(ADDR_CHUNK_LEN, 32'd4096, 1'b0);
      apb_read(ADDR_NUM_VERT, 32'd64, 1'b0);
      apb_read(ADDR_NUM_SLASH, 32'd64, 1'b0);
      apb_read(ADDR_LEAD, 32'd128, 1'b0);
      apb_read(ADDR_Q_BASE, 32'd0, 1'b0);
      apb_read(ADDR_K_BASE, 32'd0, 1'b0);
      apb_read(ADDR_V_BASE, 32'd0, 1'b0);
    end else begin
      apb_read(ADDR_CHUNK_LEN, 32'(cfg_table_n), 1'b0);
      apb_read(ADDR_NUM_VERT, 32'(cfg_table_nv), 1'b0);
      apb_read(ADDR_NUM_SLASH, 32'(cfg_table_ns), 1'b0);
      apb_read(ADDR_LEAD, 32'(cfg_table_lead), 1'b0);
      apb_read(ADDR_Q_BASE, {cfg_table_q, 7'd0}, 1'b0);
      apb_read(ADDR_K_BASE, {cfg_table_k, 7'd0}, 1'b0);
      apb_read(ADDR_V_BASE, {cfg_table_v, 7'd0}, 1'b0);
    end
  endtask

  // A normal start, run to done
  int normal_jobs = 0;

  task automatic run_job();
    int starts_before;
    logic [31:0] value;
    normal_jobs++;
    starts_before = job_starts;
    expect_start = 1'b1;
    apb_write(ADDR_CTRL, 32'd1, 1'b0);
    if (normal_jobs % 2 == 0) begin
      apb_write(ADDR_NUM_VERT, 32'd3, 1'b1);
      apb_write(ADDR_CTRL, 32'd1, 1'b1);
    end

    // Back-to-back reads over the change from pending to busy, from a random
    // pclk cycle so that every phase of the change is read
    repeat ($urandom_range(2, 0)) @(posedge pclk);
    value = '0;
    for (int i = 0; i < 20 && value[2:0] != 3'b001; i++) begin
      read_status(value);
      if (value[2:0] != 3'b001 && value[2:0] != 3'b100 && value[2:0] != 3'b111)
        fail($sformatf("status %h while a start is taken", value));
    end
    wait_state(2'b01, 40);
    apb_write(ADDR_NUM_VERT, 32'd3, 1'b1);
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    apb_write(ADDR_Q_BASE, 32'h80, 1'b1);
    apb_write(ADDR_CTRL, 32'd0, 1'b1);
    wait_state(2'b11, 200);
    if (job_starts != starts_before + 1) fail("job did not start exactly once");
    check_config(1'b0);
  endtask

  // RESETS
  task automatic pulse_reset(input logic core, input logic apb, input int length);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(length);
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  // A reset of one or both domains at a given delay after a START write
  // completes. The job must start once with the whole configuration, or never.
  task automatic start_under_reset(input logic core, input logic apb, input int delay);
    int starts_before;
    logic [31:0] value;
    logic started;
    write_random_config();
    starts_before = job_starts;
    expect_start = 1'b1;
    apb_write(ADDR_CTRL, 32'd1, 1'b0);
    #(delay);
    pulse_reset(core, apb, RESET_MIN_PS);
    started = job_starts != starts_before;

    // First access after the reset
    read_status(value);
    if (core && value[2:0] != 3'b000) fail("status not idle in the first read after rst_n");
    if (!core && started && value[2:0] != 3'b001) fail("status not busy in the first read after presetn");
    #(20000);
    checks++;
    if (job_starts > starts_before + 1) fail("start taken twice across a reset");
    expect_start = 1'b0;
    if (apb) check_config(1'b1);
    else check_config(1'b0);
    read_status(value);
    if (value[2]) fail("start still pending after a reset");
    if (core && value[1:0] != 2'b00) fail("core reset did not return status to idle");
    if (!core && !started && value[1:0] != 2'b00) fail("status not idle without a start");
    if (!core && started && value[1:0] != 2'b01) fail("status not busy after presetn with a job running");
    if (!core && started) wait_state(2'b11, 200);
    if (job_starts > starts_before + 1) fail("start taken twice across a reset");
  endtask

  // MAIN SEQUENCE
  logic [31:0] value;
  int delay;
  int resets_started;
  int held_writes;

  initial begin
    #(RESET_MIN_PS + 7000);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Reset values, map and read-only registers
    apb_read(ADDR_ID, 32'h5653_4101, 1'b0);
    if (wait_states > 3) fail("pready late after reset");
    apb_read(ADDR_ID, 32'h5653_4101, 1'b0);
    if (wait_states != 0) fail("wait state on a plain read");
    apb_read(ADDR_CTRL, 32'd0, 1'b0);
    apb_read(ADDR_STATUS, 32'd0, 1'b0);
    check_config(1'b1);
    for (int address = 0; address < 4096; address += 4) begin
      if (address > 'h028 || address == 'h00C)
        apb_read(12'(address), '0, 1'b1);
    end
    apb_read(12'h001, '0, 1'b1);
    apb_read(12'h012, '0, 1'b1);
    apb_read(12'h02C, '0, 1'b1);
    apb_read(12'h80C, '0, 1'b1);
    apb_read(12'hFFC, '0, 1'b1);
    apb_write(12'h02C, 32'd1, 1'b1);
    apb_write(12'h011, 32'd1, 1'b1);
    apb_write(12'h00C, 32'd1, 1'b1);
    apb_write(ADDR_ID, 32'd0, 1'b1);
    apb_write(ADDR_STATUS, 32'd0, 1'b1);
    apb_read(ADDR_ID, 32'h5653_4101, 1'b0);
    check_config(1'b1);

    // Field ranges
    apb_write(ADDR_CHUNK_LEN, 32'd0, 1'b1);
    apb_write(ADDR_CHUNK_LEN, 32'd4097, 1'b1);
    apb_write(ADDR_CHUNK_LEN, 32'h0001_0001, 1'b1);
    apb_write(ADDR_CHUNK_LEN, 32'h8000_0010, 1'b1);
    apb_read(ADDR_CHUNK_LEN, 32'd4096, 1'b0);
    apb_write(ADDR_CHUNK_LEN, 32'd1, 1'b0);
    apb_read(ADDR_CHUNK_LEN, 32'd1, 1'b0);
    apb_write(ADDR_CHUNK_LEN, 32'd4096, 1'b0);
    apb_write(ADDR_NUM_VERT, 32'd129, 1'b1);
    apb_write(ADDR_NUM_VERT, 32'h100, 1'b1);
    apb_write(ADDR_NUM_VERT, 32'd0, 1'b0);
    apb_read(ADDR_NUM_VERT, 32'd0, 1'b0);
    apb_write(ADDR_NUM_VERT, 32'd128, 1'b0);
    apb_read(ADDR_NUM_VERT, 32'd128, 1'b0);
    apb_write(ADDR_NUM_SLASH, 32'd0, 1'b1);
    apb_write(ADDR_NUM_SLASH, 32'd129, 1'b1);
    apb_write(ADDR_NUM_SLASH, 32'd1, 1'b0);
    apb_read(ADDR_NUM_SLASH, 32'd1, 1'b0);
    apb_write(ADDR_NUM_SLASH, 32'd128, 1'b0);
    apb_write(ADDR_LEAD, 32'd0, 1'b1);
    apb_write(ADDR_LEAD, 32'd256, 1'b1);
    apb_write(ADDR_LEAD, 32'd255, 1'b0);
    apb_read(ADDR_LEAD, 32'd255, 1'b0);
    apb_write(ADDR_LEAD, 32'd1, 1'b0);
    apb_read(ADDR_LEAD, 32'd1, 1'b0);
    apb_write(ADDR_Q_BASE, 32'hFFFF_FFFF, 1'b0);
    apb_read(ADDR_Q_BASE, 32'hFFFF_FF80, 1'b0);
    apb_write(ADDR_CTRL, 32'd2, 1'b1);
    apb_write(ADDR_CTRL, 32'h8000_0001, 1'b1);
    apb_write(ADDR_CTRL, 32'd0, 1'b0);
    apb_read(ADDR_STATUS, 32'd0, 1'b0);
    #(50000);
    if (job_starts != 0) fail("job started without START");

    // Normal jobs
    for (int i = 0; i < 40; i++) begin
      write_random_config();
      run_job();
    end

    // Each reset alone and both, over the phases of the start handshake
    for (int i = 0; i < 150; i++) begin
      delay = i * 150;
      start_under_reset(1'b1, 1'b0, delay);
      start_under_reset(1'b0, 1'b1, delay);
      start_under_reset(1'b1, 1'b1, delay);
    end

    // Reset in the middle of a job
    write_random_config();
    expect_start = 1'b1;
    apb_write(ADDR_CTRL, 32'd1, 1'b0);
    wait_state(2'b01, 40);
    pulse_reset(1'b0, 1'b1, RESET_MIN_PS);
    read_status(value);
    if (value[2:0] != 3'b001) fail("status not busy in the first read after presetn");
    apb_read(ADDR_ID, 32'h5653_4101, 1'b0);
    check_config(1'b1);
    wait_state(2'b11, 200);
    pulse_reset(1'b1, 1'b0, RESET_MIN_PS);
    wait_state(2'b00, 10);
    check_config(1'b1);

    // CTRL write held over the end of rst_n, up to the first cycle after it
    held_writes = 0;
    for (int i = 0; i < 30; i++) begin
      write_random_config();
      @(posedge pclk);
      #(int'($urandom_range(4999, 0)));
      rst_n = 1'b0;
      #(RESET_MIN_PS);
      resets_started = job_starts;
      expect_start = 1'b1;
      fork
        begin
          repeat (i % 5) @(posedge pclk);
          #100;
          rst_n = 1'b1;
        end
        apb_write(ADDR_CTRL, 32'd1, 1'b0);
      join
      if (wait_states > 0) held_writes++;
      wait_state(2'b11, 200);
      checks++;
      if (job_starts != resets_started + 1) fail("start after rst_n lost");
    end
    if (held_writes < 10) fail($sformatf("only %0d CTRL writes were held", held_writes));

    // Access in the first pclk cycle after presetn rises
    for (int i = 0; i < 10; i++) begin
      @(posedge pclk);
      #(int'($urandom_range(4999, 0)));
      presetn = 1'b0;
      #(RESET_MIN_PS);
      @(posedge pclk);
      #100;
      presetn = 1'b1;
      apb_read(ADDR_ID, 32'h5653_4101, 1'b0);
      checks++;
      if (wait_states == 0 || wait_states > 3) fail($sformatf("%0d wait states after presetn", wait_states));
    end

    write_random_config();
    run_job();

    $display("vsa_apb_tb seed %0d: %0d checks, %0d jobs, %0d errors", seed, checks, job_starts, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(2000000000);
    $display("FAIL timeout");
    $finish;
  end

endmodule
