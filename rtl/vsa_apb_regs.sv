// APB3 register file and the pclk half of the start handshake.
module vsa_apb_regs
  import vsa_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_rst_n,      // presetn, synchronized
  input  logic        core_rst_n,     // rst_n, synchronized into pclk

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        start_req,
  input  logic        start_ack,      // synchronized
  input  logic [1:0]  core_state,     // synchronized

  output logic [12:0] reg_n,
  output logic [7:0]  reg_nv,
  output logic [7:0]  reg_ns,
  output logic [7:0]  reg_lead,
  output logic [24:0] reg_q_base,
  output logic [24:0] reg_k_base,
  output logic [24:0] reg_v_base
);

  // ADDRESS MAP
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

  localparam logic [1:0] STATE_IDLE = 2'b00;
  localparam logic [1:0] STATE_BUSY = 2'b01;

  // Write targets, one-hot
  localparam int W_CTRL = 0;
  localparam int W_N = 1;
  localparam int W_NV = 2;
  localparam int W_NS = 3;
  localparam int W_LEAD = 4;
  localparam int W_Q = 5;
  localparam int W_K = 6;
  localparam int W_V = 7;

  logic        handshake_rst_n;
  logic [1:0]  state_view;
  logic        start_pending;
  logic        launched;
  logic        start_taken;
  logic        locked;

  logic        access_next;
  logic        access_end;
  logic        hit;
  logic        bad_write;
  logic        range_error;
  logic        busy_error;
  logic [31:0] read_value;
  logic [7:0]  write_select;

  logic        ready_q;
  logic        error_q;
  logic        ctrl_write_q;
  logic [7:0]  write_select_q;
  logic        start_write;

  assign handshake_rst_n = apb_rst_n & core_rst_n;

  // The core reads as idle while the pclk half sees it in reset.
  assign state_view = core_rst_n ? core_state : STATE_IDLE;
  assign locked = start_pending | (state_view == STATE_BUSY);

  // DECODE
  // Every decision is taken in the cycle before the access phase, so that
  // the outputs come straight from flops.
  always_comb begin
    hit = 1'b1;
    bad_write = 1'b0;
    range_error = 1'b0;
    busy_error = 1'b0;
    read_value = '0;
    write_select = '0;
    unique case (apb_paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        bad_write = 1'b1;
      end
      ADDR_CTRL: begin
        range_error = apb_pwdata[31:1] != '0;
        busy_error = locked;
        write_select[W_CTRL] = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {29'd0, start_pending & ~start_taken, state_view};
        bad_write = 1'b1;
      end
      ADDR_CHUNK_LEN: begin
        read_value = {19'd0, reg_n};
        range_error = apb_pwdata == '0 || apb_pwdata > 32'(MAX_N);
        busy_error = locked;
        write_select[W_N] = 1'b1;
      end
      ADDR_NUM_VERT: begin
        read_value = {24'd0, reg_nv};
        range_error = apb_pwdata > 32'd128;
        busy_error = locked;
        write_select[W_NV] = 1'b1;
      end
      ADDR_NUM_SLASH: begin
        read_value = {24'd0, reg_ns};
        range_error = apb_pwdata == '0 || apb_pwdata > 32'd128;
        busy_error = locked;
        write_select[W_NS] = 1'b1;
      end
      ADDR_LEAD: begin
        read_value = {24'd0, reg_lead};
        range_error = apb_pwdata == '0 || apb_pwdata > 32'd255;
        busy_error = locked;
        write_select[W_LEAD] = 1'b1;
      end
      ADDR_Q_BASE: begin
        read_value = {reg_q_base, 7'd0};
        busy_error = locked;
        write_select[W_Q] = 1'b1;
      end
      ADDR_K_BASE: begin
        read_value = {reg_k_base, 7'd0};
        busy_error = locked;
        write_select[W_K] = 1'b1;
      end
      ADDR_V_BASE: begin
        read_value = {reg_v_base, 7'd0};
        busy_error = locked;
        write_select[W_V] = 1'b1;
      end
      default: begin
        hit = 1'b0;
      end
    endcase
  end

  // ACCESS PHASE REGISTERS
  assign access_next = apb_psel & (~apb_penable | ~apb_pready);
  assign access_end = apb_psel & apb_penable & apb_pready;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      ctrl_write_q <= 1'b0;
      write_select_q <= '0;
      apb_prdata <= '0;
    end else if (access_next) begin
      ready_q <= 1'b1;
      ctrl_write_q <= apb_pwrite & write_select[W_CTRL];
      if (apb_pwrite) begin
        error_q <= ~hit | bad_write | range_error | busy_error;
        write_select_q <= (hit & ~bad_write & ~range_error & ~busy_error) ? write_select : '0;
        apb_prdata <= '0;
      end else begin
        error_q <= ~hit;
        write_select_q <= '0;
        apb_prdata <= read_value;
      end
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      ctrl_write_q <= 1'b0;
      write_select_q <= '0;
      apb_prdata <= '0;
    end
  end

  // Hold a CTRL write while the core is still in reset. Its checks are made
  // again every waiting cycle, so it completes against the state after reset.
  assign apb_pready = ready_q & apb_rst_n & ~(ctrl_write_q & ~core_rst_n);
  assign apb_pslverr = error_q;

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      reg_n <= 13'(MAX_N);
      reg_nv <= 8'd64;
      reg_ns <= 8'd64;
      reg_lead <= 8'd128;
      reg_q_base <= '0;
      reg_k_base <= '0;
      reg_v_base <= '0;
    end else if (access_end) begin
      if (write_select_q[W_N]) begin
        reg_n <= apb_pwdata[12:0];
      end
      if (write_select_q[W_NV]) begin
        reg_nv <= apb_pwdata[7:0];
      end
      if (write_select_q[W_NS]) begin
        reg_ns <= apb_pwdata[7:0];
      end
      if (write_select_q[W_LEAD]) begin
        reg_lead <= apb_pwdata[7:0];
      end
      if (write_select_q[W_Q]) begin
        reg_q_base <= apb_pwdata[31:7];
      end
      if (write_select_q[W_K]) begin
        reg_k_base <= apb_pwdata[31:7];
      end
      if (write_select_q[W_V]) begin
        reg_v_base <= apb_pwdata[31:7];
      end
    end
  end

  // START HANDSHAKE
  assign start_write = access_end & write_select_q[W_CTRL] & apb_pwdata[0];

  // The pending bit clears when the core is seen busy, whether or not the
  // acknowledge has arrived, so a status read shows pending or busy but never
  // both and never neither.
  assign start_taken = launched & (core_state == STATE_BUSY);

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      start_pending <= 1'b0;
      launched <= 1'b0;
      start_req <= 1'b0;
    end else begin
      if (start_write) begin
        start_pending <= 1'b1;
      end

      if (start_pending & ~launched & ~start_req & ~start_ack) begin
        start_req <= 1'b1;
        launched <= 1'b1;
      end

      if (start_req & start_ack) begin
        start_req <= 1'b0;
      end

      if (start_taken) begin
        start_pending <= 1'b0;
        launched <= 1'b0;
      end
    end
  end

endmodule
