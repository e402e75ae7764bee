// Checks that every row taken at the return port lands once, whole and unchanged.
module vsa_landing_monitor (
  input logic          clk,
  input logic          rst_n,
  input logic          job_start,
  input logic          rret_valid,
  input logic          rret_ready,
  input logic [1023:0] rret_data,
  input logic          query_accept,   // a query row starts its four writes
  input logic          kbuf_we,
  input logic          vbuf_we,
  input logic [1023:0] land_data,
  input logic          qrow_we,
  input logic [1:0]    qrow_chunk,
  input logic [255:0]  qrow_wdata
);

  localparam int WAIT_LIMIT = 2;   // cycles from the port to the first write

  longint        cycle = 0;
  logic [1023:0] taken_row [$];
  longint        taken_cycle [$];
  logic          writing = 1'b0;
  logic [1:0]    next_chunk = 2'd0;
  int            rows_taken = 0;
  int            rows_landed = 0;
  int            errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("LANDING ERROR %s (cycle %0d)", message, cycle);
  endfunction

  // PORT REGISTER STABILITY
  // The port register holds a query row from its acceptance until its last
  // write, and a K or V row until its write.
  assert property (@(posedge clk) disable iff (!rst_n) query_accept |=> $stable(land_data))
    else fail("land_data changed between a query row's acceptance and its first write");

  assert property (@(posedge clk) disable iff (!rst_n) (qrow_we && qrow_chunk != 2'd3) |=> $stable(land_data))
    else fail("land_data changed while a query row was still being written");

  assert property (@(posedge clk) disable iff (!rst_n) !(kbuf_we && vbuf_we))
    else fail("a row written to both the K and the V buffers");

  // SCOREBOARD
  // Rows are written in the order taken, so each write is compared with the
  // oldest row not yet fully written.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || job_start) begin
      taken_row.delete();
      taken_cycle.delete();
      writing = 1'b0;
      next_chunk = 2'd0;
    end else begin
      if (kbuf_we || vbuf_we) begin
        if (taken_row.size() == 0 || writing) begin
          fail("a K or V row written that the port did not take, or in the middle of a query row");
        end else begin
          if (land_data !== taken_row[0])
            fail("a K or V row written with other data than the port took");
          void'(taken_row.pop_front());
          void'(taken_cycle.pop_front());
          rows_landed++;
        end
      end

      if (qrow_we) begin
        if (taken_row.size() == 0) begin
          fail("a query row written that the port did not take");
        end else begin
          if (qrow_chunk != next_chunk)
            fail($sformatf("query chunk %0d written, expected chunk %0d", qrow_chunk, next_chunk));
          if (qrow_wdata !== taken_row[0][256 * qrow_chunk +: 256])
            fail($sformatf("query chunk %0d written with other data than the port took", qrow_chunk));
          writing = qrow_chunk != 2'd3;
          next_chunk = qrow_chunk + 2'd1;
          if (qrow_chunk == 2'd3) begin
            void'(taken_row.pop_front());
            void'(taken_cycle.pop_front());
            rows_landed++;
          end
        end
      end

      if (taken_row.size() > 0 && !writing && cycle - taken_cycle[0] > longint'(WAIT_LIMIT))
        fail($sformatf("a row taken at cycle %0d was not written within %0d cycles", taken_cycle[0], WAIT_LIMIT));

      if (rret_valid && rret_ready) begin
        taken_row.push_back(rret_data);
        taken_cycle.push_back(cycle);
        rows_taken++;
      end
    end
  end

  // VERDICT
  final begin
    if (rows_landed == 0 || errors > 0)
      $display("FAIL  landing: %0d rows taken, %0d written, %0d errors", rows_taken, rows_landed, errors);
    else
      $display("PASS  landing: %0d rows taken, %0d written, %0d left in flight at the end", rows_taken, rows_landed,
               taken_row.size());
  end

endmodule
