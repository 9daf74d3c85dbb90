// Dungun-AIC shared constants

package aic_pkg;

  // Tile sizing
  localparam int LANES = 4;
  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int TILES = 12;

  // Cycles from bc_last at a tile's inputs until that slot's term is held for the chain
  localparam int TERM_LATENCY = 12;

  // Arithmetic widths
  localparam int PIXEL_WIDTH = 16;
  localparam int COEF_WIDTH = 16;
  localparam int FIELD_WIDTH = 23;
  localparam int ROUNDED_WIDTH = 16;
  localparam int POWER_WIDTH = 29;
  localparam int WEIGHT_WIDTH = 16;
  localparam int TERM_WIDTH = 45;
  localparam int SUM_WIDTH = 49;
  localparam int INTENSITY_WIDTH = 16;

  // Load bus
  localparam int LOAD_ADDR_WIDTH = 7;
  localparam int WEIGHT_ENTRY = 64;

  // Scan chains at the top
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = TILE_CHAINS * TILES + TOP_CHAINS;

endpackage
