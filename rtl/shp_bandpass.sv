// Symmetric band-pass filter

module shp_bandpass
  import shp_pkg::*;
  import shp_datapath_pkg::*;
(
  input  logic [2:0][COEFFICIENT_DIGITS-1:0][2:0] digit,
  input  logic [FILTER_BITS-1:0]                  offset,
  input  logic [PIXEL_BITS-1:0]                   centre,
  input  logic [PAIR_SUM_BITS-1:0]                inner,
  input  logic [PAIR_SUM_BITS-1:0]                outer,
  output logic [FILTER_BITS-1:0]                  filter_sum,
  output logic [FILTER_BITS-1:0]                  filter_carry
);

  localparam int PRODUCT_BITS = PAIR_SUM_BITS + 1;
  localparam int ROWS = 3 * COEFFICIENT_DIGITS + 1;

  logic [2:0][PAIR_SUM_BITS-1:0] multiplicand;
  logic [ROWS-1:0][FILTER_BITS-1:0] rows;

  assign multiplicand[0] = PAIR_SUM_BITS'(centre);
  assign multiplicand[1] = inner;
  assign multiplicand[2] = outer;

  // Select each partial product by its recoded digit
  for (genvar t = 0; t < 3; t++) begin : gen_term
    for (genvar k = 0; k < COEFFICIENT_DIGITS; k++) begin : gen_digit
      booth_digit_t              control;
      logic [PRODUCT_BITS-1:0]   magnitude;
      logic [PRODUCT_BITS-1:0]   selected;

      assign control = digit[t][k];
      assign magnitude = control.single ? {1'b0, multiplicand[t]} : (control.twice ? {multiplicand[t], 1'b0} : '0);
      assign selected = magnitude ^ {PRODUCT_BITS{control.negate}};

      // Flip the sign bit into offset form, with the offset in the last row
      assign rows[t*COEFFICIENT_DIGITS+k] = FILTER_BITS'({~control.negate, selected}) << (2 * k);
    end
  end

  assign rows[ROWS-1] = offset;

  shp_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (FILTER_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (filter_sum),
    .carry (filter_carry)
  );

endmodule
