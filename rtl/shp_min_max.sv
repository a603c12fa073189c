// Neighbourhood minimum and maximum

module shp_min_max
  import shp_pkg::*;
  import shp_datapath_pkg::*;
(
  input  logic [WINDOW_BITS-1:0]                   window,
  output logic [PAIR_PIXELS-1:0][PIXEL_BITS-1:0]   minimum,
  output logic [PAIR_PIXELS-1:0][PIXEL_BITS-1:0]   maximum
);

  // Compare the three pairs at once and select, one compare deep
  function automatic logic [PIXEL_BITS-1:0] smallest(logic [PIXEL_BITS-1:0] a, logic [PIXEL_BITS-1:0] b, logic [PIXEL_BITS-1:0] c);
    logic b_below_a;
    logic c_below_a;
    logic c_below_b;
    b_below_a = b < a;
    c_below_a = c < a;
    c_below_b = c < b;
    if (!b_below_a && !c_below_a) begin
      return a;
    end
    if (b_below_a && !c_below_b) begin
      return b;
    end
    return c;
  endfunction

  function automatic logic [PIXEL_BITS-1:0] largest(logic [PIXEL_BITS-1:0] a, logic [PIXEL_BITS-1:0] b, logic [PIXEL_BITS-1:0] c);
    logic b_above_a;
    logic c_above_a;
    logic c_above_b;
    b_above_a = b > a;
    c_above_a = c > a;
    c_above_b = c > b;
    if (!b_above_a && !c_above_a) begin
      return a;
    end
    if (b_above_a && !c_above_b) begin
      return b;
    end
    return c;
  endfunction

  // Columns 1 to 3 belong to pixel 2k and columns 2 to 4 to pixel 2k+1
  logic [4:1][PIXEL_BITS-1:0] column_minimum;
  logic [4:1][PIXEL_BITS-1:0] column_maximum;

  // Reduce rows 1 to 3 of each column
  for (genvar c = 1; c <= 4; c++) begin : gen_column
    logic [3:1][PIXEL_BITS-1:0] pixel;

    for (genvar r = 1; r <= 3; r++) begin : gen_row
      assign pixel[r] = window[((r * WINDOW_COLUMNS) + c) * PIXEL_BITS +: PIXEL_BITS];
    end

    assign column_minimum[c] = smallest(pixel[1], pixel[2], pixel[3]);
    assign column_maximum[c] = largest(pixel[1], pixel[2], pixel[3]);
  end

  // Reduce the columns of each pixel
  assign minimum[0] = smallest(column_minimum[1], column_minimum[2], column_minimum[3]);
  assign minimum[1] = smallest(column_minimum[2], column_minimum[3], column_minimum[4]);
  assign maximum[0] = largest(column_maximum[1], column_maximum[2], column_maximum[3]);
  assign maximum[1] = largest(column_maximum[2], column_maximum[3], column_maximum[4]);

endmodule
