module vsa_tb;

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
  localparam logic [31:0] ID_VALUE = 32'h5653_4101;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_BUSY = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd3;

  localparam real RESET_MIN_NS = 40.0;     // 8 cycles of pclk
  localparam int RESET_GRACE_EDGES = 4;    // rst_n passes a synchronizer before the port logic
  localparam int IDLE_LIMIT = 50000;       // clk cycles without any transfer
  localparam real SLOW_PERIOD_NS = 12.0;   // clk below pclk, 2.4 pclk periods

  // CLOCKS AND RESETS
  real  period_ns = 0.941;
  real  nominal_period_ns;
  real  pclk_period_ns = 5.0;
  real  pclk_phase_ns = 1.337;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    nominal_period_ns = period_ns;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join
  end

  // DUT
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          greq_valid;
  logic          greq_ready;
  logic [31:0]   greq_addr;
  logic          rret_valid;
  logic          rret_ready;
  logic [1023:0] rret_data;
  logic          res_valid;
  logic          res_ready;
  logic [255:0]  res_data;
  logic          res_last;
  logic [15:0]   scan_out;

  vsa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .greq_valid  (greq_valid),
    .greq_ready  (greq_ready),
    .greq_addr   (greq_addr),
    .rret_valid  (rret_valid),
    .rret_ready  (rret_ready),
    .rret_data   (rret_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  vsa_tb_memory memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .greq_valid (greq_valid),
    .greq_ready (greq_ready),
    .greq_addr  (greq_addr),
    .rret_valid (rret_valid),
    .rret_ready (rret_ready),
    .rret_data  (rret_data)
  );

  vsa_tb_results results (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last)
  );

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (%0t)", message, $realtime);
  endfunction

  task automatic finish_run();
    int total;
    repeat (20) @(posedge clk);
    total = errors + memory.errors + results.errors;
    $display("requests %0d, returns %0d, most outstanding %0d, beats %0d", memory.total_requests,
             memory.total_returns, memory.max_outstanding, results.beat_index);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // PORT MONITOR
  longint  cycle = 0;
  int      reset_low_edges = 0;
  int      idle_cycles = 0;
  bit      quiet = 0;            // no request, return or beat until the next start
  realtime last_reset_edge = 0;

  always @(posedge clk) begin
    cycle++;
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (reset_low_edges >= RESET_GRACE_EDGES)
      quiet = 1'b1;
    if (quiet && (greq_valid !== 1'b0 || rret_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("port active after rst_n and before a start: greq_valid %b rret_ready %b res_valid %b",
                     greq_valid, rret_ready, res_valid));

    if ((greq_valid && greq_ready) || (rret_valid && rret_ready) || (res_valid && res_ready)
        || (apb_psel && apb_penable && apb_pready))
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles == IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", IDLE_LIMIT));
      finish_run();
    end
  end

  // APB MASTER
  bit apb_completed = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    realtime started;
    int waits;

    while (presetn !== 1'b1)
      @(posedge pclk);
    @(posedge pclk);
    started = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;

    apb_completed = 1'b0;
    read_data = 'x;
    error = 1'b0;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1)
        break;
      if (apb_pready === 1'b1) begin
        apb_completed = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits == 2000) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    if (apb_completed && waits > 0 && last_reset_edge < started - 60.0)
      fail($sformatf("APB access to 0x%03h had %0d wait states outside a reset", address, waits));
    if (apb_completed && ^{error, write ? 32'h0 : read_data} === 1'bx)
      fail($sformatf("APB access to 0x%03h returned X", address));
    if (apb_completed && write && address == ADDR_CTRL && data[0] && !error)
      quiet = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (apb_completed && error !== expect_error)
      fail($sformatf("write 0x%08h to 0x%03h gave pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (apb_completed && error !== expect_error)
      fail($sformatf("read of 0x%03h gave pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (apb_completed && data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // STATUS
  function automatic bit status_legal(logic [31:0] value);
    return value[31:3] == 0 && value[1:0] != 2'b10 && !(value[2] && value[1:0] == STATE_BUSY);
  endfunction

  task automatic read_status(output logic [31:0] value);
    apb_read(ADDR_STATUS, value);
    if (apb_completed && !status_legal(value))
      fail($sformatf("STATUS reads 0x%08h, never a held value", value));
  endtask

  task automatic expect_status(logic [31:0] expected);
    logic [31:0] value;
    read_status(value);
    if (apb_completed && value !== expected)
      fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", value, expected));
  endtask

  // RESETS
  task automatic drive_resets(logic core_level, logic apb_level);
    rst_n = core_level;
    presetn = apb_level;
    last_reset_edge = $realtime;
  endtask

  task automatic pulse_resets(bit core, bit apb, real length_ns);
    drive_resets(core ? 1'b0 : rst_n, apb ? 1'b0 : presetn);
    #(length_ns);
    drive_resets(1'b1, 1'b1);
  endtask

  // CASES
  string       case_directory = "tests/cases";
  string       case_name;
  logic [31:0] case_config [7];
  logic [31:0] case_lengths [2];
  int          chunk = 0;
  int          lead = 0;
  int          probe_rows = 0;
  int          blocks = 0;
  int          lanes = 16;                 // LANES of the tile, from +lanes
  int          steps = 1;                  // cycles per operand in a tile

  task automatic load_case(string name);
    string directory;
    int handle;

    directory = {case_directory, "/", name};
    handle = $fopen({directory, "/res.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing", directory));
      finish_run();
    end
    $fclose(handle);

    $readmemh({directory, "/cfg.hex"}, case_config, 0, 6);
    $readmemh({directory, "/len.hex"}, case_lengths, 0, 1);
    case_name = name;
    chunk = int'(case_config[0]);
    lead = int'(case_config[3]);
    probe_rows = chunk < 64 ? chunk : 64;
    blocks = (chunk + 63) / 64;
    if (case_lengths[1] != 8 * chunk)
      fail($sformatf("case %s holds %0d beats for N = %0d", name, case_lengths[1], chunk));
    memory.load(directory, chunk, case_config[4], case_config[5], case_config[6], int'(case_lengths[0]));
    results.load(directory, int'(case_lengths[1]));
    $display("case %s: N %0d, NV %0d, NS %0d, LEAD %0d, %0d requests", name, chunk, case_config[1],
             case_config[2], lead, case_lengths[0]);
  endtask

  task automatic configure();
    apb_write(ADDR_CHUNK_LEN, case_config[0]);
    apb_write(ADDR_NUM_VERT, case_config[1]);
    apb_write(ADDR_NUM_SLASH, case_config[2]);
    apb_write(ADDR_LEAD, case_config[3]);
    apb_write(ADDR_Q_BASE, case_config[4]);
    apb_write(ADDR_K_BASE, case_config[5]);
    apb_write(ADDR_V_BASE, case_config[6]);
  endtask

  task automatic check_configured();
    check_read(ADDR_CHUNK_LEN, case_config[0]);
    check_read(ADDR_NUM_VERT, case_config[1]);
    check_read(ADDR_NUM_SLASH, case_config[2]);
    check_read(ADDR_LEAD, case_config[3]);
    check_read(ADDR_Q_BASE, case_config[4]);
    check_read(ADDR_K_BASE, case_config[5]);
    check_read(ADDR_V_BASE, case_config[6]);
  endtask

  task automatic check_reset_values();
    check_read(ADDR_ID, ID_VALUE);
    check_read(ADDR_CTRL, 32'h0);
    check_read(ADDR_CHUNK_LEN, 32'd4096);
    check_read(ADDR_NUM_VERT, 32'd64);
    check_read(ADDR_NUM_SLASH, 32'd64);
    check_read(ADDR_LEAD, 32'd128);
    check_read(ADDR_Q_BASE, 32'h0);
    check_read(ADDR_K_BASE, 32'h0);
    check_read(ADDR_V_BASE, 32'h0);
  endtask

  // list length from the request order
  function automatic int list_length(int block);
    int index;
    int keys;
    int row;
    index = probe_rows + 2 * chunk;
    for (int b = 0; b <= block; b++) begin
      index += (chunk - 64 * b < 64) ? chunk - 64 * b : 64;
      keys = 0;
      row = memory.decode(memory.expected[index]);
      while (index < memory.request_count && row >= chunk && row < 2 * chunk) begin
        keys++;
        index++;
        row = memory.decode(memory.expected[index]);
      end
      if (b == block)
        return keys;
      index += keys;
    end
    return 0;
  endfunction

  function automatic int first_key_request(int block);
    int index;
    index = probe_rows + 2 * chunk;
    for (int b = 0; b < block; b++)
      index += ((chunk - 64 * b < 64) ? chunk - 64 * b : 64) + 2 * list_length(b);
    return index + ((chunk - 64 * block < 64) ? chunk - 64 * block : 64);
  endfunction

  // SELECTION TIME
  localparam int PROBE_TAIL = 42;          // last probe key to block 0's first key request, less the two phases
  localparam int WINDOW_DELAY = 3;         // a return's freed place in the request window reaches the port three cycles later
  localparam int QUERY_DELAY = 6;          // block 0's last query row first offered to its first key request

  function automatic int search_cycles(int words, int winners);
    return winners == 0 ? 0 : 21 * words + 80 + winners;
  endfunction

  function automatic int selection_cycles();
    int words;
    int verticals;
    int slashes;
    words = (chunk + 15) / 16;
    verticals = int'(case_config[1]) < chunk ? int'(case_config[1]) : chunk;
    slashes = int'(case_config[2]) < chunk ? int'(case_config[2]) : chunk;
    return 6 + search_cycles(words, verticals) + search_cycles(words, slashes - 1);
  endfunction

  function automatic int first_merge_cycles();
    int verticals;
    int slashes;
    verticals = int'(case_config[1]) < chunk ? int'(case_config[1]) : chunk;
    slashes = int'(case_config[2]) < chunk ? int'(case_config[2]) : chunk;
    return 8 + 4 * (verticals < 65 ? verticals : 65) + 14 * slashes;
  endfunction

  // Block 0's first key request against the interface's bound: the latest of
  // the probe with the selection and first merge, the request window, block
  // 0's last query row and the request before it.
  task automatic check_selection_time();
    int first;
    int keys;
    longint probe_end;
    longint due;
    longint offered;

    first = first_key_request(0);
    keys = 2 * chunk;
    probe_end = 0;
    for (int k = 0; k < keys; k++)
      if (memory.return_cycle[probe_rows + k] + longint'(64 * steps * (keys - k)) > probe_end)
        probe_end = memory.return_cycle[probe_rows + k] + longint'(64 * steps * (keys - k));
    due = probe_end + PROBE_TAIL + selection_cycles() + first_merge_cycles();
    if (first >= lead && memory.return_cycle[first - lead] + WINDOW_DELAY > due)
      due = memory.return_cycle[first - lead] + WINDOW_DELAY;
    if (memory.offer_cycle[first - 1] + QUERY_DELAY > due)
      due = memory.offer_cycle[first - 1] + QUERY_DELAY;
    if (memory.request_cycle[first - 1] + 1 > due)
      due = memory.request_cycle[first - 1] + 1;
    offered = memory.offer_cycle[first];
    if (offered > due)
      fail($sformatf("case %s: block 0's first key request offered %0d cycles after the probe, due by %0d", case_name,
                     offered - probe_end, due - probe_end));
    else
      $display("case %s: block 0's first key request %0d cycles after the probe, due by %0d", case_name,
               offered - probe_end, due - probe_end);
  endtask

  // JOBS
  int latency_override = 0;

  function automatic void set_latency(int cycles);
    memory.latency = latency_override > 0 ? latency_override : cycles;
  endfunction

  longint job_start_cycle = 0;
  longint job_cycles = 0;

  task automatic start_job();
    memory.restart();
    memory.lead = lead;
    results.restart();
    job_start_cycle = cycle;
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic finish_job();
    longint limit;
    logic [31:0] value;

    limit = 128 * steps * chunk + 40000 * blocks + 20000;
    while (!results.done && cycle - job_start_cycle < limit)
      @(posedge clk);
    job_cycles = cycle - job_start_cycle;
    if (!results.done) begin
      fail($sformatf("case %s not done after %0d cycles: %0d of %0d requests, %0d of %0d beats", case_name,
                     limit, memory.request_index, memory.request_count, results.beat_index, results.beat_count));
      finish_run();
    end
    if (memory.request_index != memory.request_count)
      fail($sformatf("case %s done after %0d of %0d requests", case_name, memory.request_index,
                     memory.request_count));

    for (int i = 0; i < 20; i++) begin
      read_status(value);
      if (value == STATE_DONE)
        break;
    end
    if (value != STATE_DONE)
      fail($sformatf("STATUS reads 0x%08h after the last beat, expected done", value));
    $display("case %s passed in %0d cycles", case_name, job_cycles);
    check_selection_time();
  endtask

  task automatic run_case(string name);
    load_case(name);
    configure();
    start_job();
    finish_job();
  endtask

  // REQUEST WAITS
  // The longest legal wait for a request is the end of the probe with the
  // selection and block 0's merge. A wait from any point of a job covers
  // every probe key, a wait from the last request only the keys that the
  // K buffers can stage behind it (256 places).
  localparam int STAGED_KEYS = 256;
  localparam int REQUEST_SLACK = 1000;     // start crossing, pipeline and port stalls

  function automatic longint request_wait(int keys);
    return longint'(64 * steps) * keys + PROBE_TAIL + selection_cycles() + first_merge_cycles() + memory.latency
           + REQUEST_SLACK;
  endfunction

  task automatic wait_requests(int count);
    longint started;
    longint limit;
    started = cycle;
    limit = request_wait(2 * chunk);
    while (memory.request_index < count && cycle - started < limit)
      @(posedge clk);
    if (memory.request_index < count)
      fail($sformatf("case %s stopped at request %0d, waiting for %0d", case_name, memory.request_index, count));
  endtask

  // requests of a long probe, which arrive one every 64 x STEPS cycles
  task automatic follow_requests(int count);
    longint limit;
    limit = request_wait(2 * chunk < STAGED_KEYS ? 2 * chunk : STAGED_KEYS);
    while (memory.request_index < count && cycle - memory.last_request_cycle < limit)
      @(posedge clk);
    if (memory.request_index < count)
      fail($sformatf("case %s stopped at request %0d, waiting for %0d", case_name, memory.request_index, count));
  endtask

  // job stopped by rst_n
  task automatic abort_job();
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    expect_status(STATE_IDLE);
    repeat (300) @(posedge clk);
  endtask

  // pending start settled
  task automatic settle_start();
    logic [31:0] value;
    for (int i = 0; i < 50; i++) begin
      read_status(value);
      if (apb_completed && !value[2])
        break;
    end
    if (value[2])
      fail("start pending for 50 STATUS reads");
    repeat (300) @(posedge clk);
  endtask

  // start that met a reset
  task automatic resolve_start(int requests_before, bit core_reset, string label);
    logic [31:0] value;
    settle_start();
    if (memory.total_requests > requests_before) begin
      $display("%s: job ran", label);
      finish_job();
    end else begin
      $display("%s: start dropped", label);
      read_status(value);
      if (core_reset ? value !== STATE_IDLE : value[1:0] == STATE_BUSY)
        fail($sformatf("%s: no request seen but STATUS reads 0x%08h", label, value));
      quiet = 1'b1;
      repeat (300) @(posedge clk);
    end
  endtask

  // ROUND TRIP
  // Counted from the request's transfer to its return's transfer at the port.
  // The shortest over a job is the memory's own, since longer ones waited on
  // rret_ready.
  function automatic longint shortest_round_trip();
    longint shortest;
    longint trip;
    shortest = -1;
    for (int i = 0; i < memory.request_count; i++) begin
      trip = memory.return_cycle[i] - memory.request_cycle[i];
      if (shortest < 0 || trip < shortest)
        shortest = trip;
    end
    return shortest;
  endfunction

  function automatic longint longest_round_trip();
    longint longest;
    longest = 0;
    for (int i = 0; i < memory.request_count; i++)
      if (memory.return_cycle[i] - memory.request_cycle[i] > longest)
        longest = memory.return_cycle[i] - memory.request_cycle[i];
    return longest;
  endfunction

  // TESTS
  localparam int BLOCK_LIMIT = 17200;              // full list, 16 lanes
  localparam int BLOCK_LIMIT_HALF_RATE = 33600;    // full list, 8 lanes

  task automatic test_workload();
    longint probe_cycles;
    longint block_cycles;

    set_latency(120);
    run_case("workload");

    for (int b = 0; b < blocks; b++)
      $display("block %0d: %0d keys, first beat at cycle %0d", b, list_length(b),
               results.beat_cycle[8 * 64 * b] - job_start_cycle);

    // Block 0's first key request waits for both probe passes, the selection
    // and the first merge, so the figure covers all three.
    probe_cycles = memory.request_cycle[probe_rows + 2 * chunk + (chunk < 64 ? chunk : 64)]
                   - memory.request_cycle[probe_rows];
    $display("FIGURE probe_cycles %0d", probe_cycles);
    if (blocks < 6) begin
      fail($sformatf("workload has %0d blocks, the period needs blocks 4 and 5", blocks));
      return;
    end
    if (list_length(4) != 256 || list_length(5) != 256)
      fail($sformatf("blocks 4 and 5 list %0d and %0d keys, not full lists", list_length(4), list_length(5)));
    block_cycles = results.beat_cycle[8 * 320] - results.beat_cycle[8 * 256];
    $display("round trip %0d to %0d cycles", shortest_round_trip(), longest_round_trip());
    $display("FIGURE block_cycles %0d", block_cycles);
  endtask

  // The memory returns one row a cycle with a round trip of exactly LEAD,
  // the longest for which the block period must stay within its limit.
  task automatic test_round_trip();
    longint block_cycles;
    longint shortest;
    int limit;

    if (case_name != "workload")
      load_case("workload");
    memory.ready_percent = 100;
    memory.gap_percent = 0;
    results.ready_percent = 100;
    memory.latency = lead - 1;
    configure();
    start_job();
    finish_job();

    shortest = shortest_round_trip();
    $display("round trip %0d to %0d cycles", shortest, longest_round_trip());
    if (shortest != lead)
      fail($sformatf("the memory's round trip is %0d cycles, not LEAD = %0d", shortest, lead));

    if (list_length(4) != 256 || list_length(5) != 256)
      fail($sformatf("blocks 4 and 5 list %0d and %0d keys, not full lists", list_length(4), list_length(5)));
    limit = steps == 2 ? BLOCK_LIMIT_HALF_RATE : BLOCK_LIMIT;
    block_cycles = results.beat_cycle[8 * 320] - results.beat_cycle[8 * 256];
    if (block_cycles > limit)
      fail($sformatf("block period %0d cycles at a round trip of LEAD = %0d, limit %0d", block_cycles, lead, limit));
    else
      $display("block period %0d cycles at a round trip of LEAD = %0d, limit %0d", block_cycles, lead, limit);
  endtask

  task automatic test_gaps();
    longint smooth_cycles;

    load_case("basic");
    set_latency(lead > 16 ? lead - 8 : lead);
    configure();
    start_job();
    finish_job();
    smooth_cycles = job_cycles;

    memory.gap_percent = 30;
    memory.ready_percent = 70;
    results.ready_percent = 80;
    start_job();
    finish_job();
    $display("basic: %0d cycles without gaps, %0d with gaps", smooth_cycles, job_cycles);
  endtask

  task automatic test_lead_small();
    load_case("lead_small");
    set_latency(2 * lead + 10);
    memory.ready_percent = 80;
    configure();
    start_job();
    finish_job();
    if (memory.max_outstanding != lead)
      fail($sformatf("at most %0d requests outstanding, the memory allows LEAD = %0d", memory.max_outstanding,
                     lead));
  endtask

  task automatic test_rst_core();
    int target;
    int phases;
    real step_ns;

    // abort with requests outstanding
    load_case("basic");
    set_latency(lead > 16 ? lead - 8 : lead);
    configure();
    start_job();
    wait_requests(first_key_request(0));
    target = memory.latency / 2 < 64 ? memory.latency / 2 : 64;
    while (memory.outstanding < target && !results.done)
      @(posedge clk);
    if (memory.outstanding < target)
      fail($sformatf("fewer than %0d requests outstanding in block 0", target));
    $display("rst_n with %0d requests outstanding", memory.outstanding);
    drive_resets(1'b0, 1'b1);
    repeat (6) @(posedge pclk);
    expect_status(STATE_IDLE);
    #(60.0);
    memory.spurious_cycles = 3;
    drive_resets(1'b1, 1'b1);
    expect_status(STATE_IDLE);
    check_configured();
    start_job();
    finish_job();

    // start written just after rst_n, at each pclk phase
    phases = 11;
    step_ns = pclk_period_ns / phases;
    for (int phase = 0; phase < phases; phase++) begin
      wait_requests(probe_rows + phase);
      drive_resets(1'b0, 1'b1);
      #(RESET_MIN_NS);
      @(posedge pclk);
      #(phase * step_ns + 0.1);
      drive_resets(1'b1, 1'b1);
      start_job();
      $display("start %.2f ns after a pclk edge and rst_n", phase * step_ns + 0.1);
      if (phase < phases - 1) begin
        wait_requests(probe_rows + 1);
      end else begin
        finish_job();
      end
    end
  endtask

  task automatic test_rst_cross();
    int requests_before;
    int steps;
    logic [31:0] value;

    load_case("short_1");
    configure();
    start_job();
    finish_job();

    // each reset alone in each cycle of a start transfer
    steps = int'(30.0 / period_ns);
    for (int apb_count = 0; apb_count < 2; apb_count++) begin
      bit apb;
      apb = apb_count == 1;
      for (int step = 0; step < steps; step++) begin
        configure();
        memory.restart();
        results.restart();
        requests_before = memory.total_requests;
        job_start_cycle = cycle;
        fork
          apb_write(ADDR_CTRL, 32'h1);
          begin
            @(posedge pclk);
            #(step * period_ns + 0.05);
            pulse_resets(!apb, apb, RESET_MIN_NS);
            if (!apb)
              requests_before = memory.total_requests;
          end
        join
        resolve_start(requests_before, !apb, $sformatf("start with %s at %0d", apb ? "presetn" : "rst_n", step));
      end
    end

    // each reset alone in each cycle of a status read
    steps = int'(15.0 / period_ns);
    for (int apb_count = 0; apb_count < 2; apb_count++) begin
      bit apb;
      apb = apb_count == 1;
      for (int step = 0; step < steps; step++) begin
        configure();
        start_job();
        wait_requests(1);
        fork
          begin
            read_status(value);
            if (apb_completed && value[1:0] == STATE_DONE)
              fail($sformatf("STATUS read met a reset and gave 0x%08h during the job", value));
          end
          begin
            @(posedge pclk);
            #(step * period_ns + 0.05);
            pulse_resets(!apb, apb, RESET_MIN_NS);
          end
        join
        $display("status read with %s at step %0d", apb ? "presetn" : "rst_n", step);
        if (apb) begin
          read_status(value);
          if (value[1:0] == STATE_IDLE)
            fail($sformatf("STATUS reads idle after presetn with a job running (step %0d)", step));
          finish_job();
        end else begin
          expect_status(STATE_IDLE);
          repeat (300) @(posedge clk);
        end
      end
    end

    // both together, then an access in the first cycle
    configure();
    start_job();
    repeat ($urandom_range(900)) @(posedge clk);
    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
    check_read(ADDR_ID, ID_VALUE);
    expect_status(STATE_IDLE);
    check_reset_values();
    repeat (200) @(posedge clk);
    configure();
    start_job();
    finish_job();

    // rst_n alone from a random point
    start_job();
    repeat ($urandom_range(900)) @(posedge clk);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    expect_status(STATE_IDLE);
    check_configured();
    start_job();
    finish_job();

    // presetn alone from a random point
    start_job();
    repeat ($urandom_range(600)) @(posedge clk);
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    check_read(ADDR_ID, ID_VALUE);
    finish_job();
    check_reset_values();
  endtask

  task automatic test_rst_apb();
    logic [31:0] value;

    load_case("basic");
    configure();
    start_job();
    wait_requests(first_key_request(0) + 8);
    pulse_resets(1'b0, 1'b1, 100.0);
    check_read(ADDR_ID, ID_VALUE);
    read_status(value);
    if (value !== STATE_BUSY)
      fail($sformatf("STATUS reads 0x%08h after presetn during a job, expected busy", value));
    check_reset_values();
    apb_write(ADDR_NUM_VERT, 32'd3, 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    check_read(ADDR_NUM_VERT, 32'd64);
    finish_job();
    check_reset_values();

    configure();
    check_configured();
    start_job();
    finish_job();
  endtask

  task automatic test_res_stall();
    int key_request;

    load_case("basic");
    if (blocks < 2) begin
      fail("res_stall needs a case of two blocks or more");
      return;
    end
    key_request = first_key_request(1);

    // Block 0 needs room for 64 results, more than the engine holds, so its last query cannot start while
    // res_ready stays low.
    results.hold = 1'b1;
    configure();
    start_job();
    while (cycle - memory.last_request_cycle < 3000)
      @(posedge clk);
    if (memory.request_index > key_request)
      fail($sformatf("request %0d (block 1 keys start at %0d) issued while res_ready stayed low",
                     memory.request_index, key_request));
    if (memory.outstanding != 0)
      fail($sformatf("%0d returns not taken while res_ready stayed low", memory.outstanding));
    $display("res_ready low: %0d requests issued, block 1 keys start at %0d", memory.request_index, key_request);
    results.hold = 1'b0;
    finish_job();

    // rst_n while beats wait, then the next job
    start_job();
    while (results.beat_index < 8 * 20)
      @(posedge clk);
    results.hold = 1'b1;
    while (!res_valid)
      @(posedge clk);
    repeat (500) @(posedge clk);
    pulse_resets(1'b1, 1'b0, 100.0);
    repeat (2000) @(posedge clk);
    load_case("short_40");
    configure();
    start_job();
    repeat (3000) @(posedge clk);
    results.hold = 1'b0;
    finish_job();
  endtask

  // Block 1's list is the first to show the chosen slash, so the job is
  // stopped once its key requests have been checked.
  task automatic test_fine_diag();
    int requests;

    load_case("fine_diag");
    configure();
    start_job();
    requests = first_key_request(1) + list_length(1);
    follow_requests(requests);
    $display("case %s: %0d requests and %0d beats checked, block 1 lists %0d keys", case_name,
             memory.request_index, results.beat_index, list_length(1));
    abort_job();
  endtask

  task automatic test_long();
    int requests;

    // pass-1 keys past 2,048 at the largest N, random rows
    case_name = "long";
    case_config = '{32'd4096, 32'd64, 32'd64, 32'd128, 32'h2000_0000, 32'h4000_0080, 32'h6000_0000};
    chunk = 4096;
    lead = 128;
    probe_rows = 64;
    blocks = 64;
    memory.load_probe_walk(chunk, case_config[4], case_config[5], case_config[6]);
    results.beat_count = 0;
    configure();
    start_job();
    requests = probe_rows + 2048 + 64;
    follow_requests(requests);
    $display("case long: %0d requests checked, up to key %0d of pass 1", memory.request_index,
             memory.request_index - probe_rows - 1);
    abort_job();

    // a full job after the abort
    run_case("short_40");
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [6] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'hFFC, 12'h012};
    logic [11:0] config_registers [7] = '{ADDR_CHUNK_LEN, ADDR_NUM_VERT, ADDR_NUM_SLASH, ADDR_LEAD, ADDR_Q_BASE,
                                          ADDR_K_BASE, ADDR_V_BASE};
    logic [31:0] value;
    logic [31:0] previous;
    bit seen_busy;
    bit seen_done;

    check_reset_values();
    expect_status(STATE_IDLE);

    // unmapped and read-only
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      apb_write(unmapped[i], 32'h0000_0001, 1'b1);
    end
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'h1, 1'b1);
    check_reset_values();
    expect_status(STATE_IDLE);

    // field ranges
    apb_write(ADDR_CHUNK_LEN, 32'd0, 1'b1);
    apb_write(ADDR_CHUNK_LEN, 32'd4097, 1'b1);
    apb_write(ADDR_CHUNK_LEN, 32'h0000_2001, 1'b1);
    apb_write(ADDR_CHUNK_LEN, 32'hFFFF_FFFF, 1'b1);
    check_read(ADDR_CHUNK_LEN, 32'd4096);
    apb_write(ADDR_CHUNK_LEN, 32'd1);
    check_read(ADDR_CHUNK_LEN, 32'd1);
    apb_write(ADDR_CHUNK_LEN, 32'd4096);
    check_read(ADDR_CHUNK_LEN, 32'd4096);

    apb_write(ADDR_NUM_VERT, 32'd129, 1'b1);
    apb_write(ADDR_NUM_VERT, 32'h0000_0100, 1'b1);
    check_read(ADDR_NUM_VERT, 32'd64);
    apb_write(ADDR_NUM_VERT, 32'd0);
    check_read(ADDR_NUM_VERT, 32'd0);
    apb_write(ADDR_NUM_VERT, 32'd128);
    check_read(ADDR_NUM_VERT, 32'd128);

    apb_write(ADDR_NUM_SLASH, 32'd0, 1'b1);
    apb_write(ADDR_NUM_SLASH, 32'd129, 1'b1);
    apb_write(ADDR_NUM_SLASH, 32'h8000_0001, 1'b1);
    check_read(ADDR_NUM_SLASH, 32'd64);
    apb_write(ADDR_NUM_SLASH, 32'd1);
    check_read(ADDR_NUM_SLASH, 32'd1);
    apb_write(ADDR_NUM_SLASH, 32'd128);
    check_read(ADDR_NUM_SLASH, 32'd128);

    apb_write(ADDR_LEAD, 32'd0, 1'b1);
    apb_write(ADDR_LEAD, 32'd256, 1'b1);
    check_read(ADDR_LEAD, 32'd128);
    apb_write(ADDR_LEAD, 32'd1);
    check_read(ADDR_LEAD, 32'd1);
    apb_write(ADDR_LEAD, 32'd255);
    check_read(ADDR_LEAD, 32'd255);

    apb_write(ADDR_Q_BASE, 32'hFFFF_FF80);
    check_read(ADDR_Q_BASE, 32'hFFFF_FF80);
    apb_write(ADDR_K_BASE, 32'h1234_56FF);
    check_read(ADDR_K_BASE, 32'h1234_5680);
    apb_write(ADDR_V_BASE, 32'h8000_0005);
    check_read(ADDR_V_BASE, 32'h8000_0000);

    // CTRL
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b1);
    check_read(ADDR_CTRL, 32'h0);
    repeat (200) @(posedge clk);
    expect_status(STATE_IDLE);
    if (memory.total_requests != 0)
      fail("a write of CTRL with bit 0 low started a job");

    // writes while pending, then STATUS through the start
    load_case("short_40");
    configure();
    start_job();
    apb_write(ADDR_NUM_VERT, 32'd5, 1'b1);
    seen_busy = 1'b0;
    seen_done = 1'b0;
    while (!seen_busy) begin
      read_status(value);
      if (value == STATE_IDLE)
        fail("STATUS reads idle with no start pending after a start");
      if (value[1:0] == STATE_BUSY)
        seen_busy = 1'b1;
    end

    // writes while busy
    foreach (config_registers[i]) begin
      apb_read(config_registers[i], previous);
      apb_write(config_registers[i], config_registers[i] == ADDR_NUM_SLASH ? 32'd2 : 32'd1, 1'b1);
      check_read(config_registers[i], previous);
    end
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    apb_write(ADDR_CTRL, 32'h0, 1'b1);
    check_configured();

    // STATUS to done
    while (!seen_done) begin
      read_status(value);
      if (value[1:0] == STATE_IDLE || value[2])
        fail($sformatf("STATUS reads 0x%08h after busy", value));
      if (value[1:0] == STATE_DONE)
        seen_done = 1'b1;
    end
    if (!results.done)
      fail("STATUS done before the last beat was taken");
    finish_job();

    // a start from done
    load_case("short_1");
    configure();
    start_job();
    read_status(value);
    if (value != (32'h4 | STATE_DONE) && value != STATE_BUSY)
      fail($sformatf("STATUS reads 0x%08h just after a start from done", value));
    finish_job();
    apb_write(ADDR_NUM_VERT, 32'd7);
    check_read(ADDR_NUM_VERT, 32'd7);

    // Starts with clk slower than pclk. The clocks are asynchronous, so the
    // start handshake must not depend on their ratio.
    configure();
    period_ns = SLOW_PERIOD_NS;
    for (int i = 0; i < 6; i++) begin
      repeat (i) @(posedge pclk);
      start_job();
      for (int reads = 0; reads < 50; reads++) begin
        read_status(value);
        if (!value[2])
          break;
      end
      if (value[2]) begin
        fail($sformatf("start %0d with clk at %.1f ns still pending after 50 STATUS reads", i, period_ns));
        finish_run();
      end
      finish_job();
    end
    period_ns = nominal_period_ns;
  endtask

  // MAIN
  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("latency=%d", latency_override));
    if ($value$plusargs("lanes=%d", lanes) && lanes != 16 && lanes != 8) begin
      fail($sformatf("+lanes=%0d, the tile has 16 or 8 lanes", lanes));
      finish_run();
    end
    steps = 16 / lanes;

    // Random memory and receiver stalls in every run but the sustained one and the gaps run
    set_latency(24);
    if (test == "workload" || test == "gaps") begin
      memory.ready_percent = 100;
      memory.gap_percent = 0;
      results.ready_percent = 100;
    end else begin
      memory.ready_percent = 90;
      memory.gap_percent = 10;
      results.ready_percent = 90;
    end

    // power-up reset
    #(test == "rst_cross" ? RESET_MIN_NS : 100.0);
    drive_resets(1'b1, 1'b1);
    repeat (10) @(posedge pclk);

    case (test)
      "workload": test_workload();
      "round_trip": test_round_trip();
      "masked": begin
        run_case("masked");
        run_case("wide");
      end
      "select": begin
        run_case("sel_edges");
        run_case("ns_full");
        run_case("ties");
        run_case("ranking");
        run_case("trim");
        test_fine_diag();
      end
      "short": begin
        run_case("short_1");
        run_case("short_40");
        run_case("short_100");
        run_case("short_80");
      end
      "lead_small": test_lead_small();
      "gaps": begin
        test_gaps();
        test_round_trip();
      end
      "rst_core": test_rst_core();
      "rst_cross": test_rst_cross();
      "rst_apb": test_rst_apb();
      "res_stall": test_res_stall();
      "apb": test_apb();
      "long": test_long();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
