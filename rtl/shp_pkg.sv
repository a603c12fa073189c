// Sharpener parameters and types

package shp_pkg;

  // Size
  localparam int ORIENTATIONS = 8;

  // Pixel and stream widths
  localparam int PIXEL_BITS = 10;
  localparam int BEAT_BITS = 2 * PIXEL_BITS;
  localparam int WINDOW_ROWS = 5;
  localparam int WINDOW_COLUMNS = 6;
  localparam int WINDOW_BITS = WINDOW_ROWS * WINDOW_COLUMNS * PIXEL_BITS;

  // Frame size registers
  localparam int WIDTH_BITS = 13;
  localparam int HEIGHT_BITS = 13;
  localparam int MIN_LINE_WIDTH = 32;
  localparam int MAX_LINE_WIDTH = 4096;
  localparam int MIN_FRAME_HEIGHT = 4;
  localparam int MAX_FRAME_HEIGHT = 4096;

  // Line buffer
  localparam int SLOTS = 4;
  localparam int MACROS = 2 * SLOTS;
  localparam int WORD_PIXELS = 12;
  localparam int WORD_BEATS = WORD_PIXELS / 2;
  localparam int RAM_ADDRESS_BITS = 8;
  localparam int RAM_DATA_BITS = 128;

  // Errors, in STATUS bit order
  localparam int ERROR_EARLY_TLAST = 0;
  localparam int ERROR_MISSING_TLAST = 1;
  localparam int ERROR_EARLY_TUSER = 2;
  localparam int ERROR_EXTRA_LINE = 3;
  localparam int ERROR_EARLY_FRAME = 4;
  localparam int ERRORS = 5;

  // Ring word fields
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_WRITE = 2;
  localparam int RESULT_DONE = 0;
  localparam int RESULT_UNKNOWN = 1;
  localparam int RESULT_RANGE = 2;
  localparam int RESULT_REFUSED = 3;

  // Register addresses
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_LINE_WIDTH = 8'h02;
  localparam logic [7:0] ADDRESS_FRAME_HEIGHT = 8'h03;
  localparam logic [7:0] ADDRESS_ALONG0 = 8'h04;
  localparam logic [7:0] ADDRESS_ACROSS0 = 8'h07;
  localparam logic [7:0] ADDRESS_CORING = 8'h0a;
  localparam logic [7:0] ADDRESS_OVERSHOOT = 8'h0b;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h0c;
  localparam logic [7:0] ADDRESS_GAIN_ALONG = 8'h10;
  localparam logic [7:0] ADDRESS_GAIN_ACROSS = 8'h20;

  // Staging registers as the pixel domain sees them
  typedef struct packed {
    logic [WIDTH_BITS-1:0] line_width;
    logic [HEIGHT_BITS-1:0] frame_height;
    logic signed [2:0][7:0] along;
    logic signed [2:0][7:0] across;
    logic [15:0] coring;
    logic [9:0] overshoot;
    logic [3:0] shift;
    logic [15:0][7:0] gain_along;
    logic [15:0][7:0] gain_across;
  } config_t;

endpackage
