// Ericeira-TCE shared sizes and field layouts
package tce_pkg;

  // stripe geometry
  localparam int ROWS = 4;
  localparam int COLUMNS = 5120;
  localparam int BEATS_PER_ROW = COLUMNS / 4;
  localparam int WORDS_PER_ROW = COLUMNS / 8;
  localparam int FRAMES = 15;
  localparam int GRAY_FRAMES = 9;
  localparam int LINE_FRAMES = 4;

  // frame numbers within a stripe
  localparam int FRAME_WHITE = 0;
  localparam int FRAME_BLACK = 1;
  localparam int FRAME_GRAY_FIRST = 2;
  localparam int FRAME_LINE_FIRST = 11;

  // state banks
  localparam int BANKS = 2 * ROWS + 2;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int BANK_DATA_BITS = 128;

  // peak queue
  localparam int QUEUE_WORDS = 2048;
  localparam int QUEUE_ADDR_BITS = 11;
  localparam int ENTRY_BITS = 39;
  localparam int PAIR_BITS = 2 * ENTRY_BITS;

  // ray grid and plane table
  localparam int GRID_NODES = 28;
  localparam int GRID_STEP = 192;
  localparam int GRID_ADDR_BITS = 8;
  localparam int GRID_DATA_BITS = 64;
  localparam int PLANES = 2048;
  localparam int PLANE_ADDR_BITS = 11;
  localparam int PLANE_BITS = 78;

  // registers
  localparam int ROW_BITS = 13;
  localparam int LAST_ROW = GRID_STEP * (GRID_NODES - 1) - 1;
  localparam logic [11:0] MIN_CONTRAST_FLOOR = 12'd64;
  localparam logic [11:0] MIN_CONTRAST_RESET = 12'd256;

  // queue entry fields
  typedef struct packed {
    logic [2:0] spare;
    logic parity;
    logic no_point;
    logic last;
    logic valid;
    logic [1:0] row;
    logic [10:0] line;
    logic [18:0] position;
  } entry_t;

  // one ray grid node, 2^-18 units
  typedef struct packed {
    logic zero;
    logic signed [20:0] dx;
    logic signed [20:0] dy;
    logic signed [20:0] dz;
  } node_t;

  // one plane, normal in 2^-17 units and offset in micrometres
  typedef struct packed {
    logic signed [18:0] nx;
    logic signed [18:0] ny;
    logic signed [18:0] nz;
    logic signed [20:0] w;
  } plane_t;

endpackage
