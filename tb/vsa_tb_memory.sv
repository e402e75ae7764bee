module vsa_tb_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          greq_valid,
  output logic          greq_ready,
  input  logic [31:0]   greq_addr,
  output logic          rret_valid,
  input  logic          rret_ready,
  output logic [1023:0] rret_data
);

  localparam int MAX_ROWS = 3 * 4096;
  localparam int MAX_REQUESTS = 65536;

  // CASE DATA
  logic [1023:0] rows [MAX_ROWS];
  logic [31:0]   expected [MAX_REQUESTS];
  int            request_count = 0;
  int            chunk = 0;
  logic [31:0]   q_base;
  logic [31:0]   k_base;
  logic [31:0]   v_base;

  // SETTINGS
  int latency = 24;
  int ready_percent = 100;
  int gap_percent = 0;
  int lead = 128;
  int wait_limit = 2000;        // cycles a return may wait on rret_ready
  int spurious_cycles = 0;      // junk returns offered around a core reset

  // STATE
  int     request_index = 0;
  int     total_requests = 0;
  int     total_returns = 0;
  int     outstanding = 0;
  int     max_outstanding = 0;
  int     wait_cycles = 0;
  int     errors = 0;
  longint cycle = 0;
  longint last_request_cycle = 0;
  longint request_cycle [MAX_REQUESTS];
  longint offer_cycle [MAX_REQUESTS];   // first cycle with greq_valid for the request
  longint return_cycle [MAX_REQUESTS];
  int     return_index = 0;
  logic   offered = 1'b0;
  int     pending_row [$];
  longint pending_due [$];
  logic   offering_spurious;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL memory: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int decode(logic [31:0] address);
    if (address[6:0] != 0)
      return -1;
    if (address >= q_base && address - q_base < 128 * chunk)
      return int'((address - q_base) >> 7);
    if (address >= k_base && address - k_base < 128 * chunk)
      return chunk + int'((address - k_base) >> 7);
    if (address >= v_base && address - v_base < 128 * chunk)
      return 2 * chunk + int'((address - v_base) >> 7);
    return -1;
  endfunction

  task automatic load(string directory, int rows_in_case, logic [31:0] q, logic [31:0] k, logic [31:0] v,
                      int requests);
    $readmemh({directory, "/mem.hex"}, rows, 0, 3 * rows_in_case - 1);
    $readmemh({directory, "/req.hex"}, expected, 0, requests - 1);
    chunk = rows_in_case;
    q_base = q;
    k_base = k;
    v_base = v;
    request_count = requests;
  endtask

  // Random rows and the probe requests of both passes, for jobs that are
  // stopped before their first block.
  task automatic load_probe_walk(int rows_in_case, logic [31:0] q, logic [31:0] k, logic [31:0] v);
    int probe_rows;
    probe_rows = rows_in_case < 64 ? rows_in_case : 64;
    for (int row = 0; row < 3 * rows_in_case; row++)
      for (int i = 0; i < 128; i++)
        rows[row][8 * i +: 8] = 8'($urandom_range(255)) & 8'hBF;
    for (int r = 0; r < probe_rows; r++)
      expected[r] = q + 32'(128 * (rows_in_case - probe_rows + r));
    for (int j = 0; j < 2 * rows_in_case; j++)
      expected[probe_rows + j] = k + 32'(128 * (j % rows_in_case));
    chunk = rows_in_case;
    q_base = q;
    k_base = k;
    v_base = v;
    request_count = probe_rows + 2 * rows_in_case;
  endtask

  task automatic restart();
    request_index = 0;
    return_index = 0;
    last_request_cycle = cycle;
  endtask

  // REQUESTS AND RETURNS
  always @(posedge clk) begin
    int row;
    logic nothing_outstanding;

    cycle++;
    nothing_outstanding = (outstanding == 0);

    if (!rst_n) begin
      pending_row.delete();
      pending_due.delete();
      outstanding = 0;
      request_index = 0;
      return_index = 0;
      offered = 1'b0;
      wait_cycles = 0;
      greq_ready <= 1'b0;
      if (spurious_cycles > 0) begin
        rret_valid <= 1'b1;
        rret_data <= {32{32'hdead_beef}};
        offering_spurious = 1'b1;
      end else begin
        rret_valid <= 1'b0;
        offering_spurious = 1'b0;
      end
    end else begin

      // request side
      if (greq_valid && !offered) begin
        offer_cycle[request_index % MAX_REQUESTS] = cycle;
        offered = 1'b1;
      end
      if (greq_valid && greq_ready) begin
        offered = 1'b0;
        if (request_index >= request_count)
          fail($sformatf("request %0d (0x%08h) beyond the %0d expected", request_index, greq_addr, request_count));
        else if (greq_addr !== expected[request_index])
          fail($sformatf("request %0d at 0x%08h, expected 0x%08h", request_index, greq_addr,
                         expected[request_index]));
        request_cycle[request_index % MAX_REQUESTS] = cycle;
        last_request_cycle = cycle;
        row = decode(greq_addr);
        if (row < 0)
          fail($sformatf("request address 0x%08h outside Q, K and V", greq_addr));
        pending_row.push_back(row);
        pending_due.push_back(cycle + longint'(latency));
        request_index++;
        total_requests++;
        outstanding++;
        if (outstanding > lead)
          fail($sformatf("%0d requests outstanding, LEAD is %0d", outstanding, lead));
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end

      // return side
      if (rret_ready && nothing_outstanding)
        fail("rret_ready high with no request outstanding");
      if (rret_valid && rret_ready && !offering_spurious) begin
        return_cycle[return_index % MAX_REQUESTS] = cycle;
        return_index++;
        void'(pending_row.pop_front());
        void'(pending_due.pop_front());
        outstanding--;
        total_returns++;
      end
      if (rret_valid && !rret_ready && !offering_spurious) begin
        wait_cycles++;
        if (wait_cycles == wait_limit)
          fail($sformatf("a return waited %0d cycles on rret_ready", wait_limit));
      end else begin
        wait_cycles = 0;
      end

      // next offer
      if (spurious_cycles > 0 && pending_row.size() == 0) begin
        spurious_cycles--;
        rret_valid <= 1'b1;
        rret_data <= {32{32'hdead_beef}};
        offering_spurious = 1'b1;
      end else if (rret_valid && !rret_ready && !offering_spurious) begin
        rret_valid <= 1'b1;
      end else if (pending_row.size() > 0 && pending_due[0] <= cycle
                   && $urandom_range(99) >= gap_percent) begin
        rret_valid <= 1'b1;
        rret_data <= pending_row[0] < 0 ? '0 : rows[pending_row[0]];
        offering_spurious = 1'b0;
      end else begin
        rret_valid <= 1'b0;
        offering_spurious = 1'b0;
      end
      greq_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // REQUEST HOLD
  logic        request_waiting;
  logic [31:0] request_held;

  always @(posedge clk) begin
    if (rst_n && request_waiting && !(greq_valid && greq_addr === request_held))
      fail("greq_valid or greq_addr changed before the request was taken");
    request_waiting <= rst_n && greq_valid && !greq_ready;
    request_held <= greq_addr;
  end

endmodule
