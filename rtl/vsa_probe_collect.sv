// Collects 16 sum codes into one 256-bit RAM word.
module vsa_probe_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [3:0]   in_lane,
  input  logic [15:0]  in_code,
  input  logic         in_flush,  // write the word after this code
  input  logic         in_last,
  input  logic [7:0]   in_word,
  input  logic [15:0]  in_keep,   // lanes that hold a sum of the chunk

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,
  output logic         final_write
);

  // LANES

  logic [15:0] lane [16];

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic lane_clk;

    vsa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid & (in_lane == 4'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [15:0] entry;

    always_ff @(posedge lane_clk) begin
      entry <= in_code;
    end

    assign lane[i] = entry;
  end

  // WORD WRITE

  logic        write_pending;
  logic        write_last;
  logic [15:0] write_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_pending <= in_valid & in_flush;
      write_last <= in_valid & in_flush & in_last;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= in_word;
    write_keep <= in_keep;
  end

  // Lanes outside the chunk are written as code 0 because they were never filled.
  for (genvar i = 0; i < 16; i++) begin : g_data
    assign ram_wdata[16*i +: 16] = write_keep[i] ? lane[i] : 16'd0;
  end

  assign ram_ce = write_pending;
  assign ram_we = write_pending;
  assign final_write = write_last;

endmodule
