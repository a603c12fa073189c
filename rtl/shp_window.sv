// Window assembly

module shp_window
  import shp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  window_start,
  input  logic                                  window_complete,
  input  logic                                  window_pair_zero,
  input  logic                                  window_replica,
  input  logic                                  window_replica_form,
  input  logic                                  window_live,
  input  logic                                  window_first,
  input  logic                                  window_frame,
  input  logic                                  window_token,
  input  logic [BEAT_BITS-1:0]                  live_pixels,
  input  logic [WINDOW_ROWS-2:0][BEAT_BITS-1:0] row_pixels,

  output logic                                  win_valid,
  output logic [WINDOW_BITS-1:0]                win_pixels,
  output logic                                  win_first,
  output logic                                  win_last,
  output logic                                  win_frame,
  output logic                                  win_token
);

  typedef logic [1:0][PIXEL_BITS-1:0] pair_t;

  logic [WINDOW_ROWS-1:0][1:0][PIXEL_BITS-1:0]              column;
  logic [WINDOW_ROWS-1:0][1:0][PIXEL_BITS-1:0]              st02_left;
  logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][PIXEL_BITS-1:0] st02_window;
  logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][PIXEL_BITS-1:0] window_next;
  logic                                                     left_clock;
  logic                                                     window_clock;
  logic                                                     st02_valid;
  logic                                                     st02_first;
  logic                                                     st02_last;
  logic                                                     st02_frame;
  logic                                                     st02_token;

  // Form the column pair of this beat
  // A replica line has no live row, so its bottom row repeats the newest buffered row.
  always_comb begin
    for (int row = 0; row < WINDOW_ROWS - 1; row++) begin
      column[row] = pair_t'(row_pixels[row]);
    end
    column[WINDOW_ROWS-1] = pair_t'(window_live ? live_pixels : row_pixels[WINDOW_ROWS-2]);
  end

  // Hold the left edge column
  shp_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (scan_en),
    .gclk        (left_clock)
  );

  always_ff @(posedge left_clock) begin
    st02_left <= column;
  end

  // Shift the window
  // Pair 0 takes its two left columns from the first pixel of the line, and a replica beat
  // repeats the last pixel of the line for the two right columns.
  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int col = 0; col < WINDOW_COLUMNS - 2; col++) begin
        window_next[row][col] = st02_window[row][col+2];
      end
      window_next[row][WINDOW_COLUMNS-2] = column[row][0];
      window_next[row][WINDOW_COLUMNS-1] = column[row][1];
      if (window_pair_zero) begin
        window_next[row][0] = st02_left[row][0];
        window_next[row][1] = st02_left[row][0];
        window_next[row][2] = st02_left[row][0];
        window_next[row][3] = st02_left[row][1];
      end
      if (window_replica_form) begin
        for (int col = 0; col < WINDOW_COLUMNS - 2; col++) begin
          window_next[row][col] = st02_window[row][col+2];
        end
        window_next[row][WINDOW_COLUMNS-2] = st02_window[row][WINDOW_COLUMNS-1];
        window_next[row][WINDOW_COLUMNS-1] = st02_window[row][WINDOW_COLUMNS-1];
      end
    end
  end

  shp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_complete | window_replica),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock) begin
    st02_window <= window_next;
  end

  // Register the window flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st02_valid <= 1'b0;
      st02_first <= 1'b0;
      st02_last <= 1'b0;
      st02_frame <= 1'b0;
      st02_token <= 1'b0;
    end else begin
      st02_valid <= window_complete | window_replica;
      st02_first <= window_complete & window_first;
      st02_last <= window_replica;
      st02_frame <= window_frame;
      st02_token <= window_token;
    end
  end

  assign win_valid = st02_valid;
  assign win_pixels = st02_window;
  assign win_first = st02_first;
  assign win_last = st02_last;
  assign win_frame = st02_frame;
  assign win_token = st02_token;

endmodule
