`timescale 1ps/1ps

module vsa_tile_tb;
  import vsa_pkg::*;

  // CONTRACT FIGURES
  localparam int D = 4 + STEPS;                 // stream operand at the port to chain_out
  localparam longint CHAIN_MASK = (64'd1 << CHAIN_W) - 1;
  localparam int HISTORY = 64;

  // rst_n is registered once inside the tile and the output registers clear at the next edge,
  // so outputs are low from the second cycle of a reset. Inputs are taken again from the
  // second cycle in which rst_n is high.
  localparam int RESET_LAG = 2;

  localparam longint WATCHDOG_CYCLES = 400000;

  // DUT PORTS
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               chain_in_valid = 1'b0;
  logic [CHAIN_W-1:0] chain_in_sum = '0;
  logic               chain_out_valid;
  logic [CHAIN_W-1:0] chain_out_sum;
  logic               opnd_held_load = 1'b0;
  logic               opnd_held_swap = 1'b0;
  logic [127:0]       opnd_held_data = '0;
  logic               opnd_stream_valid = 1'b0;
  logic [127:0]       opnd_stream_data = '0;
  logic               pv_valid = 1'b0;
  logic               pv_first = 1'b0;
  logic               pv_last = 1'b0;
  logic [5:0]         pv_shift = '0;
  logic [7:0]         pv_p = '0;
  logic [127:0]       pv_v = '0;
  logic               norm_valid = 1'b0;
  logic [SUM_W-1:0]   norm_sum = '0;
  logic               out_valid;
  logic               out_ready = 1'b0;
  logic [31:0]        out_data;
  logic [7:0]         scan_out;

  vsa_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .chain_in_valid    (chain_in_valid),
    .chain_in_sum      (chain_in_sum),
    .chain_out_valid   (chain_out_valid),
    .chain_out_sum     (chain_out_sum),
    .opnd_held_load    (opnd_held_load),
    .opnd_held_swap    (opnd_held_swap),
    .opnd_held_data    (opnd_held_data),
    .opnd_stream_valid (opnd_stream_valid),
    .opnd_stream_data  (opnd_stream_data),
    .pv_valid          (pv_valid),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_shift          (pv_shift),
    .pv_p              (pv_p),
    .pv_v              (pv_v),
    .norm_valid        (norm_valid),
    .norm_sum          (norm_sum),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // TEST SETTINGS
  string       test = "accumulate";
  int unsigned seed = 1;
  real         period_ns = 0.941;
  int          stream_rate = 0;     // percent of cycles with a stream operand
  int          pv_rate = 0;         // percent of cycles with an update, when one is due
  int          ready_mode = 0;      // 0 always, 1 random, 2 long stalls
  int          query_target = 0;
  int          reset_target = 0;
  int          directed_share = 0;  // percent of queries built from chosen accumulators
  int          burst_share = 0;     // percent of queries replaced by two one-update queries

  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // NUMBER FORMATS
  function automatic longint e4m3_units(input logic [7:0] code);
    longint magnitude;
    if (code[6:3] == 4'd0) begin
      magnitude = longint'(code[2:0]);
    end else begin
      magnitude = longint'(8 + code[2:0]) << (code[6:3] - 1);
    end
    return code[7] ? -magnitude : magnitude;
  endfunction

  // Code of a non-negative value in units of 2^-9 with at most four significant bits
  function automatic logic [7:0] e4m3_code(input longint units);
    int top;
    if (units < 8) begin
      return 8'(units);
    end
    top = 63;
    while (units[top] == 1'b0) begin
      top--;
    end
    return {1'b0, 4'(top - 2), 3'((units >> (top - 3)) - 8)};
  endfunction

  function automatic int bit_length(input longint value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  int ties_seen = 0;

  // Nearest BF16 to a / (s x 2^9), ties to even
  function automatic logic [15:0] bf16_quotient(input longint a, input longint s);
    logic   sign;
    longint magnitude;
    longint denominator;
    longint divisor;
    longint mantissa;
    longint rest;
    int     exponent;
    int     shift;
    if (a == 0) begin
      return 16'h0000;
    end
    sign = a < 0;
    magnitude = sign ? -a : a;
    denominator = s << 9;
    exponent = bit_length(magnitude) - bit_length(denominator);
    if ((magnitude << (exponent < 0 ? -exponent : 0)) < (denominator << (exponent > 0 ? exponent : 0))) begin
      exponent--;
    end
    shift = 7 - exponent;
    if (shift >= 0) begin
      divisor = denominator;
      mantissa = (magnitude << shift) / divisor;
      rest = (magnitude << shift) % divisor;
    end else begin
      divisor = denominator << -shift;
      mantissa = magnitude / divisor;
      rest = magnitude % divisor;
    end
    if (2 * rest == divisor) begin
      ties_seen++;
    end
    if (2 * rest > divisor || (2 * rest == divisor && mantissa[0])) begin
      mantissa++;
    end
    if (mantissa == 256) begin
      mantissa = 128;
      exponent++;
    end
    return {sign, 8'(exponent + 127), 7'(mantissa - 128)};
  endfunction

  // CLOCK
  longint cycle = 0;

  initial begin
    if ($value$plusargs("test=%s", test)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    void'($urandom(seed));
    forever begin
      #(period_ns * 500.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS HISTORY
  // Indexed by cycle modulo HISTORY: what was given at the ports and what it must produce.
  logic   stream_given [HISTORY];
  logic   stream_known [HISTORY];
  longint stream_local [HISTORY];
  logic   chain_given [HISTORY];
  longint chain_given_sum [HISTORY];

  logic [127:0] shadow_model;
  logic [127:0] held_model;
  logic         shadow_known = 1'b0;
  logic         held_known = 1'b0;
  longint       last_stream = -100;
  longint       chains_checked = 0;
  longint       chain_valids_seen = 0;

  // QUERY BOOKKEEPING
  // Every query is numbered from the start of the run, and a reset retires all open ones.
  typedef struct {
    logic         first;
    logic         last;
    logic [5:0]   shift;
    logic [7:0]   p;
    logic [127:0] v;
    longint       norm;         // running sum of the query, given after its last update
    logic         norm_at_once; // give the running sum with the last update
    logic         after_idle;   // hold the update until every query has left
  } update_t;

  update_t      pending [$];
  longint       accumulator_model [DIMS];

  longint       query_count = 0;     // queries whose pv_last was given
  longint       norm_count = 0;      // running sums given
  longint       retired_count = 0;   // queries whose last beat was taken, or dropped by a reset
  longint       query_last_cycle [longint];
  longint       query_norm_cycle [longint];
  longint       query_norm [longint];
  longint       query_accumulator [longint][DIMS];
  logic [31:0]  query_beats [longint][8];
  longint       norm_due [$];
  longint       norm_value [$];
  longint       last_pv = -100;
  longint       beat_index = 0;
  longint       first_offer = -1;
  longint       free_cycle = 0;
  longint       worst_wait = 0;
  longint       queries_checked = 0;

  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic [31:0]  previous_data;

  // RESET STATE
  logic         in_reset = 1'b1;
  longint       reset_start = 0;
  longint       next_reset = -1;
  int           resets_done = 0;
  longint       quiet_until = 0;     // no new traffic before this cycle

  // QUERY GENERATION
  function automatic logic [7:0] random_value_code();
    logic [7:0] code;
    code = 8'($urandom);
    if (code[6:0] == 7'h7F) begin
      code[0] = 1'b0;
    end
    return code;
  endfunction

  function automatic logic [7:0] random_probability_code();
    return 8'($urandom_range(0, 8'h38));
  endfunction

  function automatic logic [5:0] random_shift();
    int choice = $urandom_range(0, 99);
    if (choice < 60) begin
      return 6'd0;
    end else if (choice < 85) begin
      return 6'($urandom_range(1, 8));
    end else begin
      return 6'($urandom_range(0, 63));
    end
  endfunction

  function automatic longint random_norm();
    int choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 256;
    end else if (choice == 1) begin
      return (1 << SUM_W) - 1;
    end else if (choice < 5) begin
      return longint'($urandom_range(256, 4096));
    end else begin
      return longint'($urandom_range(256, (1 << SUM_W) - 1));
    end
  endfunction

  task automatic make_random_query();
    int length;
    update_t u;
    longint norm = random_norm();
    int choice = $urandom_range(0, 99);
    if (choice < 50) begin
      length = $urandom_range(1, 6);
    end else if (choice < 90) begin
      length = $urandom_range(7, 40);
    end else begin
      length = $urandom_range(200, LIST_MAX);
    end
    for (int i = 0; i < length; i++) begin
      u.first = i == 0;
      u.last = i == length - 1;
      u.shift = random_shift();
      u.p = random_probability_code();
      for (int d = 0; d < DIMS; d++) begin
        u.v[8*d +: 8] = random_value_code();
      end
      u.norm = norm;
      u.norm_at_once = 1'b0;
      u.after_idle = 1'b0;
      pending.push_back(u);
    end
  endtask

  // Two one-update queries whose running sums come at once, so both wait before division
  task automatic make_burst();
    update_t u;
    for (int i = 0; i < 2; i++) begin
      u.first = 1'b1;
      u.last = 1'b1;
      u.shift = random_shift();
      u.p = random_probability_code();
      for (int d = 0; d < DIMS; d++) begin
        u.v[8*d +: 8] = random_value_code();
      end
      u.norm = random_norm();
      u.norm_at_once = 1'b1;
      u.after_idle = i == 0;
      pending.push_back(u);
    end
  endtask

  // Largest accumulators: 256 updates of P = 1 and |V| = 448
  task automatic make_large_query();
    update_t u;
    logic [15:0] negative = 16'($urandom);
    u.norm = random_norm();
    u.norm_at_once = 1'b0;
    u.after_idle = 1'b0;
    for (int i = 0; i < 256; i++) begin
      u.first = i == 0;
      u.last = i == 255;
      u.shift = 6'd0;
      u.p = 8'h38;
      for (int d = 0; d < DIMS; d++) begin
        u.v[8*d +: 8] = {negative[d], 7'h7E};
      end
      pending.push_back(u);
    end
  endtask

  // Updates that add a signed target to each accumulator. Bits from 2^23 up come in steps of
  // at most 14 x 2^23 (P = 1, V = 14 x 2^14 units), the rest in 4-bit chunks with P a power of two.
  task automatic add_target(input longint target [DIMS], input longint norm, input logic first);
    longint  magnitude [DIMS];
    longint  upper [DIMS];
    longint  steps;
    longint  part;
    logic [7:0] code;
    update_t u;
    u.norm = norm;
    u.norm_at_once = 1'b0;
    u.after_idle = 1'b0;
    u.shift = 6'($urandom_range(0, 63));
    steps = 0;
    for (int d = 0; d < DIMS; d++) begin
      magnitude[d] = target[d] < 0 ? -target[d] : target[d];
      upper[d] = magnitude[d] >> 23;
      if ((upper[d] + 13) / 14 > steps) begin
        steps = (upper[d] + 13) / 14;
      end
    end
    for (longint i = 0; i < steps; i++) begin
      u.first = first && i == 0;
      u.last = 1'b0;
      u.p = 8'h38;
      for (int d = 0; d < DIMS; d++) begin
        part = upper[d] > 14 ? 14 : upper[d];
        upper[d] -= part;
        code = e4m3_code(part << 14);
        u.v[8*d +: 8] = {target[d] < 0 && part != 0, code[6:0]};
      end
      pending.push_back(u);
      u.shift = 6'd0;
    end
    for (int chunk = 0; chunk < 6; chunk++) begin
      int low = 4 * chunk;
      int p_scale = low < 9 ? low : 9;
      int width = chunk == 5 ? 3 : 4;
      u.first = first && steps == 0 && chunk == 0;
      u.last = chunk == 5;
      u.p = e4m3_code(longint'(1) << p_scale);
      for (int d = 0; d < DIMS; d++) begin
        part = (magnitude[d] >> low) & ((1 << width) - 1);
        code = e4m3_code(part << (low - p_scale));
        u.v[8*d +: 8] = {target[d] < 0 && part != 0, code[6:0]};
      end
      pending.push_back(u);
      u.shift = 6'd0;
    end
  endtask

  // Accumulators chosen around rounding ties of A / (S x 2^9)
  task automatic make_directed_query();
    longint target [DIMS];
    longint odd_part;
    int     odd_bits;
    int     scale;
    longint t;
    longint tie;
    int     j;
    logic   high_tie;
    int odd_choices [8] = '{1, 3, 5, 7, 9, 51, 255, 1023};

    high_tie = $urandom_range(0, 3) == 0;
    odd_part = high_tie ? odd_choices[$urandom_range(0, 4)] : odd_choices[$urandom_range(0, 7)];
    odd_bits = bit_length(odd_part);
    scale = $urandom_range(odd_bits > 9 ? 0 : 9 - odd_bits, SUM_W - odd_bits);

    for (int d = 0; d < DIMS; d++) begin
      int kind = $urandom_range(0, 9);
      if (high_tie) begin
        // ties above 2^28, so that the lowest dividend bits decide a near tie
        t = 2 * longint'($urandom_range(128, (2800 / odd_part - 1) / 2 > 255 ? 255 : (2800 / odd_part - 1) / 2)) + 1;
        j = 23 + $urandom_range(0, bit_length(2800 / (odd_part * t)) - 1);
      end else begin
        t = 2 * longint'($urandom_range(128, 255)) + 1;
        j = $urandom_range(0, 27 - bit_length(odd_part * t));
      end
      tie = odd_part * t << j;
      case (kind)
        0, 1, 2, 3: target[d] = tie;
        4: target[d] = tie + 1;
        5: target[d] = tie - 1;
        6: target[d] = 0;
        7: target[d] = 1;
        default: target[d] = high_tie ? tie + longint'($urandom_range(0, 255)) : longint'($urandom_range(0, (1 << 27) - 1));
      endcase
      if ($urandom_range(0, 1) == 1) begin
        target[d] = -target[d];
      end
    end
    add_target(target, odd_part << scale, 1'b1);
  endtask

  task automatic make_query();
    int choice = $urandom_range(0, 99);
    if ($urandom_range(0, 99) < burst_share) begin
      make_burst();
    end else if (choice < directed_share) begin
      make_directed_query();
    end else if (choice < directed_share + 3) begin
      make_large_query();
    end else begin
      make_random_query();
    end
  endtask

  // RESULTS OF A QUERY
  task automatic finish_query(input longint index, input longint s);
    logic [15:0] element [DIMS];
    for (int d = 0; d < DIMS; d++) begin
      element[d] = bf16_quotient(query_accumulator[index][d], s);
    end
    for (int k = 0; k < 8; k++) begin
      query_beats[index][k] = {element[2*k + 1], element[2*k]};
    end
  endtask

  // CHECKS
  task automatic check_chain();
    longint given;
    longint input_cycle;
    logic   expected_valid;
    longint expected_sum;
    if (cycle < D) begin
      return;
    end
    given = cycle - D;
    input_cycle = cycle - 1;
    expected_valid = stream_given[given % HISTORY] && chain_given[input_cycle % HISTORY];
    if (chain_out_valid !== expected_valid) begin
      fail($sformatf("chain_out_valid %b, expected %b", chain_out_valid, expected_valid));
      return;
    end
    if (chain_out_valid) begin
      chain_valids_seen++;
    end
    if (expected_valid && stream_known[given % HISTORY]) begin
      expected_sum = (chain_given_sum[input_cycle % HISTORY] + stream_local[given % HISTORY]) & CHAIN_MASK;
      if (chain_out_sum !== CHAIN_W'(expected_sum)) begin
        fail($sformatf("chain_out_sum %h, expected %h", chain_out_sum, CHAIN_W'(expected_sum)));
      end
      chains_checked++;
    end
  endtask

  task automatic check_out();
    longint index;
    longint ready_cycle;
    if (previous_valid && !previous_ready && !in_reset) begin
      if (!out_valid || out_data !== previous_data) begin
        fail("beat changed or withdrawn before it was taken");
      end
    end
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid unknown");
    end
    if (out_valid) begin
      index = retired_count;
      if (index >= query_count || index >= norm_count) begin
        fail("beat offered with no finished query that has its running sum");
      end else begin
        if (first_offer < 0) begin
          first_offer = cycle;
          ready_cycle = query_last_cycle[index];
          if (query_norm_cycle[index] > ready_cycle) begin
            ready_cycle = query_norm_cycle[index];
          end
          if (free_cycle > ready_cycle) begin
            ready_cycle = free_cycle;
          end
          if (cycle - ready_cycle > worst_wait) begin
            worst_wait = cycle - ready_cycle;
          end
          if (cycle - ready_cycle > DIV_CYCLES) begin
            fail($sformatf("first beat %0d cycles after the query was ready", cycle - ready_cycle));
          end
        end
        if (out_ready) begin
          if (out_data !== query_beats[index][beat_index]) begin
            fail($sformatf("query %0d beat %0d: %h, expected %h", index, beat_index, out_data,
                           query_beats[index][beat_index]));
          end
          beat_index++;
          if (beat_index == 8) begin
            beat_index = 0;
            first_offer = -1;
            retired_count++;
            queries_checked++;
            free_cycle = cycle + 1;
          end
        end
      end
    end
    previous_valid = out_valid;
    previous_ready = out_ready;
    previous_data = out_data;
  endtask

  // DRIVERS
  task automatic drive_idle();
    opnd_stream_valid = 1'b0;
    opnd_held_load = 1'b0;
    opnd_held_swap = 1'b0;
    chain_in_valid = 1'b0;
    pv_valid = 1'b0;
    norm_valid = 1'b0;
    out_ready = 1'b0;
    stream_given[cycle % HISTORY] = 1'b0;
    chain_given[cycle % HISTORY] = 1'b0;
  endtask

  // Random strobes during a reset, which the tile must ignore
  task automatic drive_reset_noise();
    opnd_stream_valid = 1'($urandom);
    opnd_stream_data = {$urandom, $urandom, $urandom, $urandom};
    opnd_held_load = 1'($urandom);
    opnd_held_swap = 1'($urandom);
    opnd_held_data = {$urandom, $urandom, $urandom, $urandom};
    chain_in_valid = 1'($urandom);
    chain_in_sum = {$urandom, $urandom};
    pv_valid = 1'($urandom);
    pv_first = 1'($urandom);
    pv_last = 1'($urandom);
    pv_v = {$urandom, $urandom, $urandom, $urandom};
    norm_valid = 1'($urandom);
    norm_sum = SUM_W'($urandom);
    out_ready = 1'b0;
    stream_given[cycle % HISTORY] = 1'b0;
    chain_given[cycle % HISTORY] = 1'b0;
  endtask

  task automatic drive_operands(input logic force_load, input logic force_swap, input logic force_stream);
    logic         swap;
    logic         load;
    logic         stream;
    logic [127:0] data;
    longint       local_sum = 0;

    // An operand lasts STEPS cycles, and a swap is given only where one may start.
    stream = force_stream || (cycle - last_stream >= STEPS && $urandom_range(0, 99) < stream_rate);
    swap = force_swap || (cycle - last_stream >= STEPS && $urandom_range(0, 99) < 4);
    load = force_load || $urandom_range(0, 99) < 8;

    opnd_held_swap = swap;
    if (swap) begin
      held_model = shadow_model;
      held_known = shadow_known;
    end

    if (stream) begin
      for (int d = 0; d < DIMS; d++) begin
        data[8*d +: 8] = 8'($urandom);
        if ($urandom_range(0, 19) == 0) begin
          data[8*d +: 8] = {1'($urandom), 7'h7F};
        end
      end
      local_sum = 0;
      for (int d = 0; d < DIMS; d++) begin
        local_sum += e4m3_units(data[8*d +: 8]) * e4m3_units(held_model[8*d +: 8]);
      end
      opnd_stream_data = data;
      last_stream = cycle;
    end else if (cycle - last_stream >= STEPS) begin
      opnd_stream_data = {$urandom, $urandom, $urandom, $urandom};
    end
    opnd_stream_valid = stream;
    stream_given[cycle % HISTORY] = stream;
    stream_known[cycle % HISTORY] = held_known;
    stream_local[cycle % HISTORY] = local_sum;

    opnd_held_load = load;
    if (load) begin
      for (int d = 0; d < DIMS; d++) begin
        data[8*d +: 8] = 8'($urandom);
      end
      opnd_held_data = data;
      shadow_model = data;
      shadow_known = 1'b1;
    end else begin
      opnd_held_data = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic drive_chain();
    logic   aligned;
    longint sum;
    aligned = cycle >= D - 1 && stream_given[(cycle - D + 1) % HISTORY];
    if (aligned) begin
      chain_in_valid = $urandom_range(0, 9) != 0;
    end else begin
      chain_in_valid = $urandom_range(0, 3) == 0;
    end
    case ($urandom_range(0, 3))
      0: sum = longint'($urandom_range(0, 1000));
      1: sum = -longint'($urandom_range(0, 1000));
      default: sum = {$urandom, $urandom};
    endcase
    chain_in_sum = CHAIN_W'(sum);
    chain_given[cycle % HISTORY] = chain_in_valid;
    chain_given_sum[cycle % HISTORY] = sum;
  endtask

  task automatic drive_update(input logic force_update);
    update_t u;
    logic    go;
    pv_valid = 1'b0;
    if (cycle - last_pv < STEPS) begin
      return;
    end
    if (pending.size() == 0 && query_count < query_target) begin
      make_query();
    end
    if (pending.size() == 0) begin
      pv_v = {$urandom, $urandom, $urandom, $urandom};
      return;
    end
    u = pending[0];
    go = force_update || $urandom_range(0, 99) < pv_rate;
    // At most two finished queries may be in the tile.
    if (u.last && query_count - retired_count >= 2) begin
      go = 1'b0;
    end
    if (u.after_idle && query_count != retired_count) begin
      go = 1'b0;
    end
    if (!go) begin
      pv_v = {$urandom, $urandom, $urandom, $urandom};
      return;
    end
    void'(pending.pop_front());
    pv_valid = 1'b1;
    pv_first = u.first;
    pv_last = u.last;
    pv_shift = u.shift;
    pv_p = u.p;
    pv_v = u.v;
    last_pv = cycle;
    for (int d = 0; d < DIMS; d++) begin
      longint product = e4m3_units(u.p) * e4m3_units(u.v[8*d +: 8]);
      if (u.first) begin
        accumulator_model[d] = product;
      end else begin
        accumulator_model[d] = (accumulator_model[d] >>> u.shift) + product;
      end
    end
    if (u.last) begin
      query_accumulator[query_count] = accumulator_model;
      query_last_cycle[query_count] = cycle;
      norm_value.push_back(u.norm);
      if (u.norm_at_once) begin
        norm_due.push_back(cycle);
      end else case ($urandom_range(0, 9))
        0, 1, 2: norm_due.push_back(cycle);
        3, 4, 5, 6, 7: norm_due.push_back(cycle + $urandom_range(1, 12));
        default: norm_due.push_back(cycle + $urandom_range(13, 400));
      endcase
      query_count++;
    end
  endtask

  task automatic drive_norm();
    norm_valid = 1'b0;
    norm_sum = SUM_W'($urandom);
    if (norm_due.size() != 0 && norm_due[0] <= cycle) begin
      void'(norm_due.pop_front());
      norm_valid = 1'b1;
      norm_sum = SUM_W'(norm_value[0]);
      query_norm[norm_count] = norm_value.pop_front();
      query_norm_cycle[norm_count] = cycle;
      finish_query(norm_count, query_norm[norm_count]);
      norm_count++;
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = 1'($urandom);
      default: begin
        if ($urandom_range(0, 99) < 3) begin
          out_ready = !out_ready;
        end
      end
    endcase
  endtask

  // RESET HANDLING
  // Queries and operands in flight are lost. The history marks the stream operands whose
  // results would leave after the outputs have cleared.
  task automatic begin_reset();
    in_reset = 1'b1;
    reset_start = cycle;
    rst_n = 1'b0;
    for (longint c = cycle + RESET_LAG - D; c <= cycle; c++) begin
      if (c >= 0) begin
        stream_given[c % HISTORY] = 1'b0;
      end
    end
    pending.delete();
    norm_due.delete();
    norm_value.delete();
    retired_count = query_count;
    norm_count = query_count;
    beat_index = 0;
    first_offer = -1;
    shadow_known = 1'b0;
    held_known = 1'b0;
  endtask

  // MAIN LOOP
  longint mid_checks = 0;

  always @(negedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      $finish;
    end

    // outputs while in reset
    if (!rst_n && cycle >= reset_start + RESET_LAG) begin
      if (chain_out_valid !== 1'b0 || out_valid !== 1'b0) begin
        fail("an output valid is high during reset");
      end
      mid_checks++;
    end

    if (in_reset) begin
      if (cycle >= reset_start + 10 + resets_done) begin
        rst_n = 1'b1;
      end
      if (!rst_n) begin
        check_chain();
        drive_reset_noise();
      end else begin
        check_chain();
        drive_idle();
        in_reset = 1'b0;
        free_cycle = cycle + 1;
        quiet_until = cycle + 1;
        previous_valid = 1'b0;
      end
    end else begin
      check_chain();
      drive_ready();
      check_out();

      if (cycle == quiet_until) begin
        // first accesses after a reset: a held load, a stream operand and a first update
        drive_operands(1'b1, 1'b0, 1'b1);
        drive_chain();
        drive_update(1'b1);
        drive_norm();
      end else if (cycle == quiet_until + STEPS) begin
        drive_operands(1'b0, 1'b1, 1'b1);
        drive_chain();
        drive_update(1'b0);
        drive_norm();
      end else begin
        drive_operands(1'b0, 1'b0, 1'b0);
        drive_chain();
        drive_update(1'b0);
        drive_norm();
      end

      // resets land in mid-traffic: while beats wait, while a query divides, or anywhere
      if (resets_done < reset_target && cycle > next_reset) begin
        if ((resets_done % 3 == 0 && out_valid && !out_ready)
            || (resets_done % 3 == 1 && !out_valid && query_count > retired_count)
            || (resets_done % 3 == 2 && $urandom_range(0, 999) == 0)) begin
          resets_done++;
          next_reset = cycle + 2000;
          begin_reset();
        end
      end
    end
  end

  // RUN CONTROL
  initial begin
    case (test)
      "chain": begin
        stream_rate = 85;
        query_target = 0;
      end
      "accumulate": begin
        stream_rate = 60;
        pv_rate = 90;
        ready_mode = 1;
        query_target = 260;
        directed_share = 10;
      end
      "ties": begin
        stream_rate = 20;
        pv_rate = 100;
        ready_mode = 0;
        query_target = 200;
        directed_share = 90;
      end
      "backpressure": begin
        stream_rate = 30;
        pv_rate = 100;
        ready_mode = 2;
        query_target = 200;
        directed_share = 20;
        burst_share = 30;
      end
      "reset": begin
        stream_rate = 70;
        pv_rate = 90;
        ready_mode = 1;
        query_target = 400;
        reset_target = 6;
        directed_share = 10;
        burst_share = 20;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase
    $display("test %s seed %0d LANES %0d D %0d", test, seed, LANES, D);

    // power-on reset
    for (int i = 0; i < HISTORY; i++) begin
      stream_given[i] = 1'b0;
      chain_given[i] = 1'b0;
    end
    reset_start = 0;
    repeat (12) @(posedge clk);

    if (test == "chain") begin
      wait (cycle >= 6000);
    end else begin
      wait (query_count >= query_target);
      ready_mode = 0;
      wait (retired_count == query_count && pending.size() == 0);
    end
    repeat (20) @(posedge clk);

    $display("chain outputs checked %0d, queries checked %0d, ties %0d, worst wait %0d cycles, resets %0d",
             chains_checked, queries_checked, ties_seen, worst_wait, resets_done);
    if (chains_checked < 1000 && test != "ties") begin
      fail("too few chain outputs checked");
    end
    if (test != "chain" && queries_checked < 100) begin
      fail("too few queries checked");
    end
    if (test == "ties" && ties_seen < 200) begin
      fail("too few rounding ties exercised");
    end
    if (reset_target > 0 && (resets_done < reset_target || mid_checks < 30)) begin
      fail("resets were not exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
