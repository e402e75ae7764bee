// APB registers with the configuration and status crossing to the core clock.
module vsa_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        core_rst_n,
  output logic        job_start,
  output logic [12:0] cfg_n,
  output logic [7:0]  cfg_nv,
  output logic [7:0]  cfg_ns,
  output logic [7:0]  cfg_lead,
  output logic [24:0] cfg_q_base,
  output logic [24:0] cfg_k_base,
  output logic [24:0] cfg_v_base,
  input  logic [1:0]  core_state
);

  logic        p_apb_rst_n;
  logic        p_core_rst_n;
  logic        c_apb_rst_n;

  logic        start_req;
  logic        start_req_sync;
  logic        start_ack;
  logic        start_ack_sync;
  logic [1:0]  state_gray;
  logic [1:0]  state_sync;

  logic [12:0] reg_n;
  logic [7:0]  reg_nv;
  logic [7:0]  reg_ns;
  logic [7:0]  reg_lead;
  logic [24:0] reg_q_base;
  logic [24:0] reg_k_base;
  logic [24:0] reg_v_base;

  // RESET SYNCHRONIZERS
  vsa_reset_sync u_presetn_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (p_apb_rst_n)
  );

  vsa_reset_sync u_rst_n_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (p_core_rst_n)
  );

  vsa_reset_sync u_rst_n_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  vsa_reset_sync u_presetn_clk (
    .clk       (clk),
    .rst_n_in  (presetn),
    .rst_n_out (c_apb_rst_n)
  );

  // PCLK HALF
  vsa_apb_regs u_regs (
    .pclk        (pclk),
    .apb_rst_n   (p_apb_rst_n),
    .core_rst_n  (p_core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .start_req   (start_req),
    .start_ack   (start_ack_sync),
    .core_state  (state_sync),
    .reg_n       (reg_n),
    .reg_nv      (reg_nv),
    .reg_ns      (reg_ns),
    .reg_lead    (reg_lead),
    .reg_q_base  (reg_q_base),
    .reg_k_base  (reg_k_base),
    .reg_v_base  (reg_v_base)
  );

  vsa_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (p_apb_rst_n),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  // The state keeps its synchronizer through a presetn reset, so that the
  // first read after that reset already shows a running job.
  vsa_sync #(.WIDTH(2)) u_state_sync (
    .clk   (pclk),
    .rst_n (p_core_rst_n),
    .d     (state_gray),
    .q     (state_sync)
  );

  // CLK HALF
  vsa_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (start_req),
    .q     (start_req_sync)
  );

  vsa_config_cdc u_cdc (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (c_apb_rst_n),
    .scan_en    (scan_en),
    .start_req  (start_req_sync),
    .start_ack  (start_ack),
    .reg_n      (reg_n),
    .reg_nv     (reg_nv),
    .reg_ns     (reg_ns),
    .reg_lead   (reg_lead),
    .reg_q_base (reg_q_base),
    .reg_k_base (reg_k_base),
    .reg_v_base (reg_v_base),
    .job_start  (job_start),
    .cfg_n      (cfg_n),
    .cfg_nv     (cfg_nv),
    .cfg_ns     (cfg_ns),
    .cfg_lead   (cfg_lead),
    .cfg_q_base (cfg_q_base),
    .cfg_k_base (cfg_k_base),
    .cfg_v_base (cfg_v_base),
    .core_state (core_state),
    .state_gray (state_gray)
  );

endmodule
