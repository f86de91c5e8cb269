package compounder_pkg;

  // fetch side widths
  localparam int BANKS = 8;
  localparam int COORD_WIDTH = 28;
  localparam int DELTA_WIDTH = 21;
  localparam int FRAC_WIDTH = 10;
  localparam int BASE_WIDTH = COORD_WIDTH - 14;
  localparam int FOOTPRINT_WIDTH = 15;

  // tile shape in voxels
  localparam int TILE_I = 16;
  localparam int TILE_J = 8;
  localparam int TILE_K = 8;

endpackage
