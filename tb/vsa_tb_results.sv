module vsa_tb_results (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [255:0] res_data,
  input  logic         res_last
);

  localparam int MAX_BEATS = 8 * 4096;

  logic [255:0] expected [MAX_BEATS];
  int           beat_count = 0;

  // SETTINGS
  int ready_percent = 100;
  bit hold = 1'b0;              // res_ready forced low

  // STATE
  int     beat_index = 0;
  int     errors = 0;
  bit     done = 0;
  longint cycle = 0;
  longint beat_cycle [MAX_BEATS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL results: %s (cycle %0d)", message, cycle);
  endfunction

  task automatic load(string directory, int beats);
    $readmemh({directory, "/res.hex"}, expected, 0, beats - 1);
    beat_count = beats;
  endtask

  task automatic restart();
    beat_index = 0;
    done = 1'b0;
  endtask

  // BEAT CHECK
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      beat_index = 0;
      done = 1'b0;
      res_ready <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        if (beat_index >= beat_count) begin
          fail($sformatf("beat %0d beyond the %0d expected", beat_index, beat_count));
        end else begin
          if (res_data !== expected[beat_index])
            fail($sformatf("beat %0d (query %0d, dims %0d-%0d) is %064h, expected %064h", beat_index,
                           beat_index / 8, 16 * (beat_index % 8), 16 * (beat_index % 8) + 15, res_data,
                           expected[beat_index]));
          if (res_last !== (beat_index == beat_count - 1))
            fail($sformatf("res_last is %b on beat %0d of %0d", res_last, beat_index, beat_count));
          beat_cycle[beat_index] = cycle;
        end
        if (res_last === 1'b1)
          done = 1'b1;
        beat_index++;
      end
      res_ready <= !hold && $urandom_range(99) < ready_percent;
    end
  end

  // BEAT HOLD
  logic         beat_waiting;
  logic [256:0] beat_held;

  always @(posedge clk) begin
    if (rst_n && beat_waiting && !(res_valid && {res_last, res_data} === beat_held))
      fail("res_valid, res_data or res_last changed before the beat was taken");
    beat_waiting <= rst_n && res_valid && !res_ready;
    beat_held <= {res_last, res_data};
  end

endmodule
