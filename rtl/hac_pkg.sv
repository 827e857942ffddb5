package hac_pkg;

  // Lights per pixel, the sizing parameter (2 to 5)
  localparam int LIGHTS = 5;

  // Raster beats of a quad, one for each group of four lights
  localparam int GROUPS = (LIGHTS + 3) / 4;

  // Tile and slice geometry
  localparam int TILE_SIZE = 32;
  localparam int SLICES = 8;
  localparam int SAMPLES = 8;
  localparam int WORDS = 128;
  localparam int ADDR_BITS = 7;
  localparam int TAG_BITS = 6;

  // Result fields
  localparam int RES_BITS = 40;
  localparam int RES_X = 0;
  localparam int RES_Y = 5;
  localparam int RES_LIGHT = 10;
  localparam int RES_SAMPLE = 13;
  localparam int RES_HIT = 16;
  localparam int RES_DIST = 17;
  localparam int RES_TAG = 33;

  // Raster beat fields
  localparam int RAST_BITS = 144;
  localparam int RAST_QX = 0;
  localparam int RAST_QY = 4;
  localparam int RAST_TAG = 8;
  localparam int RAST_LAST = 14;
  localparam int RAST_GROUP = 15;
  localparam int RAST_MASK = 16;

  // Marks a beat on the declaration bus that only ends its tile: group 1
  // with bit 0 of pixel 0, slot 1, which no light reads on a group 1 beat
  localparam int RAST_END_ONLY = RAST_MASK + 8;

  // Record word in a tile RAM
  localparam int REC_BITS = 64;
  localparam int REC_EXPECTED = 0;
  localparam int REC_RECEIVED = 8;
  localparam int REC_HIT = 16;
  localparam int REC_MIN = 24;
  localparam int REC_SUM = 40;

  // Return and flush beats
  localparam int RET_BITS = 24;
  localparam int FLUSH_BITS = 256;
  localparam int FLUSH_ADDR_BITS = 15;

  // Queue depths
  localparam int LANE_QUEUE_DEPTH = 8;
  localparam int DECL_QUEUE_DEPTH = 4;
  localparam int RETURN_QUEUE_DEPTH = 2 * LIGHTS;

  localparam logic [15:0] FP16_INFINITY = 16'h7C00;
  localparam logic [12:0] FIXED_CEILING = 13'd8191;

endpackage
