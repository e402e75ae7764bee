// Core-clock half of the configuration and status crossing.
module vsa_config_cdc
  import vsa_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,     // rst_n, synchronized
  input  logic        apb_rst_n,      // presetn, synchronized into clk
  input  logic        scan_en,

  input  logic        start_req,      // synchronized
  output logic        start_ack,

  input  logic [12:0] reg_n,          // held pclk registers
  input  logic [7:0]  reg_nv,
  input  logic [7:0]  reg_ns,
  input  logic [7:0]  reg_lead,
  input  logic [24:0] reg_q_base,
  input  logic [24:0] reg_k_base,
  input  logic [24:0] reg_v_base,

  output logic        job_start,
  output logic [12:0] cfg_n,
  output logic [7:0]  cfg_nv,
  output logic [7:0]  cfg_ns,
  output logic [7:0]  cfg_lead,
  output logic [24:0] cfg_q_base,
  output logic [24:0] cfg_k_base,
  output logic [24:0] cfg_v_base,

  input  logic [1:0]  core_state,
  output logic [1:0]  state_gray
);

  localparam logic [1:0] STATE_IDLE = 2'b00;
  localparam logic [1:0] STATE_BUSY = 2'b01;
  localparam logic [1:0] STATE_DONE = 2'b11;

  logic handshake_rst_n;
  logic capture;
  logic capture_clk;
  logic [1:0] state_target;
  logic [1:0] state_step;

  assign handshake_rst_n = core_rst_n & apb_rst_n;

  // START HANDSHAKE
  // A request that was taken before a reset of this half is not seen again,
  // because either reset also clears the pclk half, and the minimum reset
  // length lets the dropped request reach this side before the reset ends.
  assign capture = handshake_rst_n & start_req & ~start_ack;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      start_ack <= 1'b0;
      job_start <= 1'b0;
    end else begin
      job_start <= capture;
      if (!start_req) begin
        start_ack <= 1'b0;
      end else if (capture) begin
        start_ack <= 1'b1;
      end
    end
  end

  // CONFIGURATION CAPTURE
  // The pclk registers cannot change while a request is up, because writes
  // are refused then. A presetn reset clears them no sooner than two pclk
  // periods after presetn falls, while this half stops taking requests within
  // three clk edges, so the word is taken whole or not at all.
  vsa_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (capture | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!core_rst_n) begin
      cfg_n <= 13'(MAX_N);
      cfg_nv <= 8'd64;
      cfg_ns <= 8'd64;
      cfg_lead <= 8'd128;
      cfg_q_base <= '0;
      cfg_k_base <= '0;
      cfg_v_base <= '0;
    end else begin
      cfg_n <= reg_n;
      cfg_nv <= reg_nv;
      cfg_ns <= reg_ns;
      cfg_lead <= reg_lead;
      cfg_q_base <= reg_q_base;
      cfg_k_base <= reg_k_base;
      cfg_v_base <= reg_v_base;
    end
  end

  // STATUS
  // The reported state walks the code sequence idle, busy, done one bit per
  // cycle, also when a reset jumps from done to idle, so the pclk
  // synchronizer never samples two changing bits.
  assign state_target = core_rst_n ? core_state : STATE_IDLE;

  always_comb begin
    unique case (state_gray)
      STATE_IDLE: state_step = (state_target == STATE_IDLE) ? STATE_IDLE : STATE_BUSY;
      STATE_BUSY: state_step = (state_target == STATE_DONE) ? STATE_DONE : (state_target == STATE_BUSY) ? STATE_BUSY : STATE_IDLE;
      STATE_DONE: state_step = (state_target == STATE_DONE) ? STATE_DONE : STATE_BUSY;
      default: state_step = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    state_gray <= state_step;
  end

endmodule
