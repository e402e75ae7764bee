// Sizes shared by the tile and the top of the attention engine.
package vsa_pkg;

  localparam int LANES = 16;          // head-dimension lanes per tile, 8 or 16
  localparam int STEPS = 16 / LANES;  // cycles per key
  localparam int TILES = 8;
  localparam int DIMS = 16;           // dimensions per tile

  localparam int CHAIN_W = 44;
  localparam int LOCAL_W = 41;
  localparam int ACC_W = 36;
  localparam int SUM_W = 18;

  // Tile latency from the stream operand at the port to chain_out
  localparam int TILE_D = 4 + STEPS;

  // Longest wait from pv_last and norm_valid to the first out beat
  localparam int DIV_CYCLES = 240;

  localparam int MAX_N = 4096;
  localparam int LIST_MAX = 256;

endpackage
