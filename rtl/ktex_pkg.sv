// ============================================================================
// ktex_pkg.sv : widths, formats and sizing of the sampler
// ============================================================================

package ktex_pkg;

  // Sizing
  localparam int PIXELS_PER_PIPE   = 2;
  localparam int PIPES             = 6;
  localparam int PIXELS_PER_REQ    = 12;

  // Top-level interfaces
  localparam int REQ_WIDTH         = 444;
  localparam int QUAD_WIDTH        = 148;
  localparam int RES_WIDTH         = 600;
  localparam int FILL_WIDTH        = 256;
  localparam int MISS_WIDTH        = 48;
  localparam int SCAN_CHAINS       = 8;
  localparam int PIPE_SCAN_CHAINS  = 4;

  // Request word
  localparam int REQ_KIND_BIT      = 443;
  localparam int COORD_WIDTH       = 16;
  localparam int VIEW_WIDTH        = 3;
  localparam int CONTEXT_WIDTH     = 2;
  localparam int QUAD_TAG_WIDTH    = 8;

  // Quad slot fields, from bit 0 of the slot
  localparam int QUAD_VIEW_LSB     = 128;
  localparam int QUAD_CONTEXT_LSB  = 131;
  localparam int QUAD_TAG_LSB      = 133;

  // Configuration packet fields
  localparam int CFG_OP_LSB        = 440;
  localparam int CFG_CONTEXT_LSB   = 438;
  localparam int CFG_VIEW_LSB      = 435;

  typedef enum logic [1:0] {
    CFG_VIEW_ENTRY   = 2'd0,
    CFG_MATRIX       = 2'd1,
    CFG_IMAGE_BASE   = 2'd2,
    CFG_RESERVED     = 2'd3
  } cfg_op_t;

  // Result word
  localparam int PIXEL_WIDTH       = 48;
  localparam int RES_TAG_LSB       = 576;

  // Pipe token
  localparam int TOKEN_WIDTH       = 72;
  localparam int TOKEN_VIEW_LSB    = 64;
  localparam int TOKEN_CONTEXT_LSB = 67;
  localparam int TOKEN_OP_LSB      = 69;

  typedef enum logic [2:0] {
    TOKEN_SAMPLE     = 3'd0,
    TOKEN_VIEW_ENTRY = 3'd1,
    TOKEN_MATRIX_R   = 3'd2,
    TOKEN_MATRIX_G   = 3'd3,
    TOKEN_MATRIX_B   = 3'd4,
    TOKEN_LUMA_BASE  = 3'd5,
    TOKEN_CHROMA_BASE= 3'd6,
    TOKEN_UNUSED     = 3'd7
  } token_op_t;

  // Pipe result
  localparam int PRES_WIDTH        = 2 * PIXEL_WIDTH;

  // Pipe credit window
  localparam int PIPE_FIFO_DEPTH   = 8;

  // Frame and view geometry
  localparam int POS_WIDTH         = 13;
  localparam int LINE_ADDR_WIDTH   = 47;
  localparam int PITCH_LOG2_WIDTH  = 5;
  localparam int SUBTEXEL_BITS     = 8;
  localparam int SAMPLE_BITS       = 10;

  // View descriptor, as written by a view-entry packet
  typedef struct packed {
    logic                  siting_y;
    logic                  siting_x;
    logic [POS_WIDTH-1:0]  height;
    logic [POS_WIDTH-1:0]  width;
    logic [POS_WIDTH-1:0]  origin_y;
    logic [POS_WIDTH-1:0]  origin_x;
  } view_entry_t;

  // Line store
  localparam int SLOTS             = 64;
  localparam int SLOT_WIDTH        = 6;
  localparam int BANKS             = 4;
  localparam int BANK_WORDS        = 128;
  localparam int BANK_ADDR_WIDTH   = 7;
  localparam int BANK_DATA_WIDTH   = 64;
  localparam int VIEW_RAM_WORDS    = 32;
  localparam int VIEW_RAM_ADDR     = 5;
  localparam int VIEW_RAM_WIDTH    = 46;

  // Footprint of one pixel in one plane, in frame coordinates
  typedef struct packed {
    logic [POS_WIDTH-1:0]      xa;
    logic [POS_WIDTH-1:0]      xb;
    logic [POS_WIDTH-1:0]      ya;
    logic [POS_WIDTH-1:0]      yb;
    logic [SUBTEXEL_BITS-1:0]  fx;
    logic [SUBTEXEL_BITS-1:0]  fy;
  } footprint_t;

  // Four codes of one channel and their weights
  typedef struct packed {
    logic [SAMPLE_BITS-1:0]    t00;
    logic [SAMPLE_BITS-1:0]    t10;
    logic [SAMPLE_BITS-1:0]    t01;
    logic [SAMPLE_BITS-1:0]    t11;
    logic [SUBTEXEL_BITS-1:0]  fx;
    logic [SUBTEXEL_BITS-1:0]  fy;
  } texels_t;

  // Colour conversion
  localparam int COEF_WIDTH        = 16;
  localparam int COEF_FRACTION     = 12;
  localparam int OFFSET_FRACTION   = 4;

endpackage
