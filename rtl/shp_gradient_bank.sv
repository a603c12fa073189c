// Oriented gradient bank

module shp_gradient_bank
  import shp_pkg::*;
  import shp_tables_pkg::*;
  import shp_datapath_pkg::*;
(
  input  logic [4:0][4:0][PIXEL_BITS-1:0]                window,
  output logic [ORIENTATIONS-1:0][RESPONSE_BITS-1:0]     response_sum,
  output logic [ORIENTATIONS-1:0][RESPONSE_BITS-1:0]     response_carry,
  output logic [POSITIONS-1:0][PAIR_SUM_BITS-1:0]        pair_sum
);

  // Each difference enters the trees in offset binary (difference + 1024), so every
  // row is unsigned and the offsets of all rows fold into one constant row.
  logic [POSITIONS-1:0][PAIR_SUM_BITS-1:0] offset_difference;
  logic [POSITIONS-1:0][PAIR_SUM_BITS-1:0] inverted_difference;

  // Form the mirror-pair differences and sums
  for (genvar j = 0; j < POSITIONS; j++) begin : gen_pair
    localparam int DX = position_dx(j);
    localparam int DY = position_dy(j);

    logic [PIXEL_BITS-1:0]    pixel;
    logic [PIXEL_BITS-1:0]    mirror;
    logic [PAIR_SUM_BITS-1:0] difference;

    assign pixel = window[2+DY][2+DX];
    assign mirror = window[2-DY][2-DX];
    assign difference = {1'b0, pixel} - {1'b0, mirror};
    assign offset_difference[j] = {~difference[PIXEL_BITS], difference[PIXEL_BITS-1:0]};
    assign inverted_difference[j] = ~offset_difference[j];
    assign pair_sum[j] = {1'b0, pixel} + {1'b0, mirror};
  end

  // Reduce each kernel to carry-save form
  for (genvar i = 0; i < ORIENTATIONS; i++) begin : gen_kernel
    localparam int ROWS = kernel_rows(i) + 1;
    localparam logic [RESPONSE_BITS-1:0] CONSTANT = RESPONSE_BITS'(kernel_constant(i));

    logic [ROWS-1:0][RESPONSE_BITS-1:0] rows;

    for (genvar j = 0; j < POSITIONS; j++) begin : gen_position
      for (genvar b = 0; b < WEIGHT_DIGITS; b++) begin : gen_digit
        localparam int DIGIT = weight_digit(kernel_weight(ORIENTATIONS, i, j), b);
        localparam int ROW = kernel_row(i, j, b);

        if (DIGIT > 0) begin : gen_add
          assign rows[ROW] = RESPONSE_BITS'(offset_difference[j]) << b;
        end else if (DIGIT < 0) begin : gen_subtract
          assign rows[ROW] = RESPONSE_BITS'(inverted_difference[j]) << b;
        end
      end
    end

    assign rows[ROWS-1] = CONSTANT;

    shp_carry_save #(
      .ROWS  (ROWS),
      .WIDTH (RESPONSE_BITS)
    ) u_tree (
      .rows  (rows),
      .sum   (response_sum[i]),
      .carry (response_carry[i])
    );
  end

endmodule
