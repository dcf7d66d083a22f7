package dfu_pkg;

  // engine size: 9 multipliers take a pixel every two cycles, 6 every three
`ifdef DFU_TRANSFORM_MULTIPLIERS
  localparam int TRANSFORM_MULTIPLIERS = `DFU_TRANSFORM_MULTIPLIERS;
`else
  localparam int TRANSFORM_MULTIPLIERS = 9;
`endif

  localparam int SLOT_CYCLES = (TRANSFORM_MULTIPLIERS == 9) ? 2 : 3;

  localparam int DEPTH_BITS = 16;
  localparam int NORMAL_BITS = 12;
  localparam int PIXEL_BITS = 12;
  localparam int POINT_BITS = 24;
  localparam int COEFFICIENT_BITS = 24;
  localparam int COORDINATE_BITS = 20;
  localparam int TAG_BITS = 8;
  localparam int TILE_WORD_BITS = 34;
  localparam int FILL_BITS = 272;
  localparam int CONFIG_ADDRESS_BITS = 6;
  localparam int CONFIG_DATA_BITS = 24;
  localparam int QUEUE_DEPTH = 40;
  localparam int GATHER_LATENCY = 7;
  localparam int WORLD_POINT_LATENCY = 10;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int FUSION_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 27;

endpackage
