package agg_pkg;

  // Sizing
  localparam int LANES = 32;
  localparam int DENSE_CYCLES = 2048 / LANES;
  localparam int SLICES = 8;
  localparam int SLICE_FEATURES = 16;
  localparam int FEATURES = SLICES * SLICE_FEATURES;
  localparam int ROWS = 512;
  localparam int ROW_BITS = 9;
  localparam int TILE_NODES = 128;
  localparam int MAX_DEGREE = 4096;

  // Queues
  localparam int VQ_DEPTH = 4;
  localparam int WB_DEPTH = 2;
  localparam int PACKER_DEPTH = 2;

  // Fixed latencies, in clock edges after the source register
  localparam int SPINE_STAGES = 2;
  localparam int BCAST_TO_PORT = SPINE_STAGES + 1;
  localparam int ADDR_LATENCY = 6;
  localparam int GATHER_LATENCY = 5;

  // Slice latencies, counted from the slice port register
  localparam int AGG_SPACING = 4;
  localparam int AGG_LAT = 7 + AGG_SPACING;
  localparam int DENSE_LAT = DENSE_CYCLES + 16;

  // Least layer-2 spacing for full rate, in layer-1 items. A released layer-2
  // item of degree d starts its dense update P + L2_START + c + d cycles after
  // its last input's, c being its place (from 0) in that input's consumer list.
  localparam int L2_START = DENSE_LAT - DENSE_CYCLES + AGG_LAT + 13;
  localparam int S_MIN = 1 + (L2_START + TILE_NODES - 1 + DENSE_CYCLES - 1) / DENSE_CYCLES;

  // Error codes
  localparam logic [3:0] ERR_DEGREE = 4'd1;
  localparam logic [3:0] ERR_NOT_DONE = 4'd2;
  localparam logic [3:0] ERR_STUCK = 4'd3;
  localparam logic [3:0] ERR_UNDERFLOW = 4'd4;
  localparam logic [3:0] ERR_FORMAT = 4'd5;
  localparam logic [3:0] ERR_HEADER = 4'd6;

  // Descriptor beat types
  localparam logic [3:0] DESC_HEADER = 4'd1;
  localparam logic [3:0] DESC_COUNTS = 4'd2;
  localparam logic [3:0] DESC_L1 = 4'd3;
  localparam logic [3:0] DESC_L2 = 4'd4;
  localparam logic [3:0] DESC_NBR = 4'd5;
  localparam logic [3:0] DESC_CONS = 4'd6;

  // Slice load targets
  localparam logic [1:0] LOAD_FEATURE = 2'd1;
  localparam logic [1:0] LOAD_WEIGHT_LO = 2'd2;
  localparam logic [1:0] LOAD_WEIGHT_HI = 2'd3;

endpackage
