// Checks that every request of the walk leaves the port once, in order, within the request window.
module vsa_request_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        job_start,
  input logic [7:0]  lead,
  input logic        request_push,   // the walk hands a request to the port
  input logic [31:0] push_addr,
  input logic        skid_valid,
  input logic        greq_valid,
  input logic        greq_ready,
  input logic [31:0] greq_addr,
  input logic        rret_valid,
  input logic        rret_ready
);

  longint      cycle = 0;
  logic [31:0] pushed [$];
  int          outstanding = 0;
  int          most_outstanding = 0;
  int          requests_pushed = 0;
  int          requests_taken = 0;
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("REQUEST ERROR %s (cycle %0d)", message, cycle);
  endfunction

  // PORT PROTOCOL
  assert property (@(posedge clk) disable iff (!rst_n || job_start)
                   (greq_valid && !greq_ready) |=> (greq_valid && $stable(greq_addr)))
    else fail("greq_valid or greq_addr changed before the request was taken");

  // The skid entry holds the walk back only in the cycle after the memory
  // refused a request, so a high greq_ready allows one request a cycle.
  assert property (@(posedge clk) disable iff (!rst_n || job_start)
                   skid_valid |-> $past(greq_valid && !greq_ready))
    else fail("the skid entry is in use although the last request was not refused");

  // SCOREBOARD
  // Requests leave the port in the order the walk made them, so each one
  // taken is compared with the oldest one pushed and not yet taken.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || job_start) begin
      pushed.delete();
      outstanding = 0;
    end else begin
      if (pushed.size() > 0 && !greq_valid)
        fail($sformatf("%0d pushed requests waiting with greq_valid low", pushed.size()));
      if (pushed.size() > 2)
        fail($sformatf("%0d pushed requests waiting, the port and its skid hold two", pushed.size()));

      if (greq_valid && greq_ready) begin
        if (pushed.size() == 0) begin
          fail($sformatf("request 0x%08h taken that the walk did not push", greq_addr));
        end else begin
          if (greq_addr !== pushed[0])
            fail($sformatf("request 0x%08h taken, the oldest pushed is 0x%08h", greq_addr, pushed[0]));
          void'(pushed.pop_front());
        end
        requests_taken++;
        outstanding++;
      end

      if (rret_valid && rret_ready) begin
        if (outstanding == 0)
          fail("a row returned with no request outstanding");
        else
          outstanding--;
      end

      if (outstanding > int'(lead))
        fail($sformatf("%0d requests outstanding, LEAD is %0d", outstanding, lead));
      if (outstanding > most_outstanding)
        most_outstanding = outstanding;

      if (request_push) begin
        pushed.push_back(push_addr);
        requests_pushed++;
      end
    end
  end

  // VERDICT
  final begin
    if (requests_taken == 0 || errors > 0)
      $display("FAIL  requests: %0d pushed, %0d taken, %0d errors", requests_pushed, requests_taken, errors);
    else
      $display("PASS  requests: %0d pushed, %0d taken, at most %0d outstanding", requests_pushed, requests_taken,
               most_outstanding);
  end

endmodule
