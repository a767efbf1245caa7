package imd_pkg;

  // sizes
  localparam int LANES_MIN = 6;
  localparam int LANES_MAX = 12;
  localparam int NUM_MODES = 33;
  localparam int NUM_PU = 9;
  localparam int LINE_WORDS = 240;
  localparam int CU_SIZE = 16;
  localparam int CU_SLOTS = 4;
  localparam int AWAKE_CYCLES = 8;
  localparam int VERSION = 1;

  // modes
  localparam logic [5:0] MODE_DC = 6'd0;
  localparam logic [5:0] MODE_PLANE = 6'd1;
  localparam logic [5:0] MODE_BILINEAR = 6'd2;

  // prediction units and partitions
  localparam logic [3:0] PU_SQUARE = 4'd0;
  localparam logic [3:0] PU_HOR0 = 4'd1;
  localparam logic [3:0] PU_VER0 = 4'd5;
  localparam logic [1:0] PART_SQUARE = 2'd0;
  localparam logic [1:0] PART_HOR = 2'd1;
  localparam logic [1:0] PART_VER = 2'd2;

  // descriptor fields
  localparam int DESC_COL_LSB = 0;
  localparam int DESC_QP_LSB = 8;
  localparam int DESC_LEFT = 14;
  localparam int DESC_ABOVE = 15;
  localparam int DESC_ABOVE_RIGHT = 16;
  localparam int DESC_BELOW_LEFT = 17;
  localparam int DESC_LAMBDA_LSB = 18;

  // ec_side beat types
  localparam logic [1:0] EC_HEADER = 2'd1;
  localparam logic [1:0] EC_LEVELS = 2'd2;

  // register word addresses (byte address bits 11:2)
  localparam logic [9:0] REG_CTRL = 10'd0;
  localparam logic [9:0] REG_STATUS = 10'd1;
  localparam logic [9:0] REG_CAPABILITY = 10'd2;
  localparam logic [9:0] REG_CU_COUNT = 10'd3;
  localparam logic [9:0] REG_TURNAROUND_MAX = 10'd4;
  localparam logic [9:0] REG_CU_PERIOD = 10'd5;
  localparam logic [9:0] REG_SCRATCH = 10'd6;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
