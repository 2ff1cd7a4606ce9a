// Sizes, field positions and register defaults shared by every level.
package zpe_pkg;

  // SIZING
  localparam int SAMPLES = 6;                          // samples per tile
  localparam int TILE_ROWS = 2;
  localparam int TILE_COLS = 8;
  localparam int SLOTS = TILE_ROWS * TILE_COLS;

  // FORMATS
  localparam int Z0_W = 40;
  localparam int GRAD_W = 32;
  localparam int POS_W = 8;
  localparam int Z_W = 42;                             // exact three-operand sum
  localparam int RANGE_W = 32;
  localparam int DEPTH_W = 32;

  localparam logic [1:0] FMT_D16 = 2'd0;
  localparam logic [1:0] FMT_D24 = 2'd1;
  localparam logic [1:0] FMT_D32 = 2'd2;

  // PRIMITIVE RECORD
  localparam int PRIM_W = 128;
  localparam int PRIM_DZDX_LSB = 0;
  localparam int PRIM_DZDY_LSB = 32;
  localparam int PRIM_Z0_LSB = 64;
  localparam int PRIM_END_BIT = 104;
  localparam int PRIM_MARKER_BIT = 105;
  localparam int PRIM_BIAS_BIT = 106;
  localparam int PRIM_ATTR_LSB = 107;
  localparam int PRIM_ZEXP_LSB = 123;
  localparam int ATTR_W = 16;
  localparam int ZEXP_W = 5;

  // STORED WORD
  localparam int WORD_ATTR_LSB = 104;

  // QUAD REQUEST
  localparam int SLOT_W = 2 * POS_W + SAMPLES;
  localparam int QUAD_INDEX_LSB = 0;
  localparam int QUAD_LAST_BIT = 9;
  localparam int QUAD_MODE_BIT = 10;
  localparam int QUAD_TAG_LSB = 11;
  localparam int QUAD_SLOT_LSB = 19;
  localparam int QUAD_W = QUAD_SLOT_LSB + SLOTS * SLOT_W;
  localparam int TAG_W = 8;

  // CHAIN
  localparam int CHAIN_SLOTS = TILE_COLS;
  localparam int CH_RESET = 0;
  localparam int CH_VALID = 1;
  localparam int CH_CONFIG = 2;
  localparam int CH_MODE = 3;
  localparam int CH_DZDX_LSB = 4;
  localparam int CH_DZDY_LSB = 36;
  localparam int CH_Z0_LSB = 68;
  localparam int CH_SLOT_LSB = 108;
  localparam int CHAIN_W = CH_SLOT_LSB + CHAIN_SLOTS * SLOT_W;

  // CONFIGURATION BEAT, chain bit positions
  localparam int CB_FORMAT_LSB = 4;
  localparam int CB_ZMIN_LSB = 6;
  localparam int CB_ZMAX_LSB = 38;
  localparam int CB_PIXEL_LSB = 70;
  localparam int CB_QUAD_LSB = CB_PIXEL_LSB + 8 * SAMPLES;
  localparam int CB_END = CB_QUAD_LSB + 10 * SAMPLES;

  // TILE RESULT
  // Bits 31:30 of a depth value are zero in every format, so the tiles carry 30 bits of each.
  localparam int RESULT_W = DEPTH_W - 2;
  localparam int TILE_DEPTH_W = SAMPLES * RESULT_W;
  localparam int RES_DEPTH_W = SLOTS * SAMPLES * DEPTH_W;

  // TIMING
  localparam int LATENCY = 17;                         // accept edge to res_valid edge
  localparam int CREDITS = 32;

  // REGISTER DEFAULTS
  localparam logic [31:0] ZMIN_RESET = 32'h0000_0000;
  localparam logic [31:0] ZMAX_RESET = 32'h8000_0000;
  localparam logic [31:0] ID_VALUE = 32'h5A50_0000 | SAMPLES;

  function automatic logic [3:0] pixel_x_reset(int s);
    case (s)
      0: return 4'd6;
      1: return 4'd14;
      2: return 4'd2;
      3: return 4'd10;
      4: return 4'd4;
      default: return 4'd12;
    endcase
  endfunction

  function automatic logic [3:0] pixel_y_reset(int s);
    case (s)
      0: return 4'd2;
      1: return 4'd6;
      2: return 4'd10;
      3: return 4'd14;
      4: return 4'd5;
      default: return 4'd11;
    endcase
  endfunction

  function automatic logic [4:0] quad_x_reset(int s);
    case (s)
      0: return 5'd8;
      1: return 5'd24;
      2: return 5'd8;
      3: return 5'd24;
      default: return 5'd16;
    endcase
  endfunction

  function automatic logic [4:0] quad_y_reset(int s);
    case (s)
      0: return 5'd8;
      1: return 5'd8;
      2: return 5'd24;
      3: return 5'd24;
      4: return 5'd8;
      default: return 5'd24;
    endcase
  endfunction

endpackage
