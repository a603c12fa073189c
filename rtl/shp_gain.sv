// Gain products

module shp_gain
  import shp_datapath_pkg::*;
(
  input  logic [GAIN_DIGITS-1:0][2:0] along_digit,
  input  logic [GAIN_DIGITS-1:0][2:0] across_digit,
  input  logic [FILTER_BITS-1:0]      along_filter,
  input  logic [FILTER_BITS-1:0]      across_filter,
  output logic [DETAIL_BITS-1:0]      detail_sum,
  output logic [DETAIL_BITS-1:0]      detail_carry
);

  localparam int PRODUCT_BITS = FILTER_BITS + 1;
  localparam int ROWS = 2 * GAIN_DIGITS + 1;

  // Sum the sign offsets of every partial product
  function automatic longint sign_constant();
    longint total;
    total = 0;
    for (int k = 0; k < GAIN_DIGITS; k++) begin
      total -= longint'(2) << (PRODUCT_BITS - 1 + 2 * k);
    end
    return total;
  endfunction

  logic [1:0][GAIN_DIGITS-1:0][2:0] digit;
  logic [1:0][FILTER_BITS-1:0]      filter;
  logic [ROWS-1:0][DETAIL_BITS-1:0] rows;

  assign digit[0] = along_digit;
  assign digit[1] = across_digit;
  assign filter[0] = along_filter;
  assign filter[1] = across_filter;

  // Select each partial product by its recoded digit
  for (genvar t = 0; t < 2; t++) begin : gen_term
    for (genvar k = 0; k < GAIN_DIGITS; k++) begin : gen_digit
      booth_digit_t            control;
      logic [PRODUCT_BITS-1:0] magnitude;
      logic [PRODUCT_BITS-1:0] selected;
      logic [DETAIL_BITS-1:0]  row;

      assign control = digit[t][k];
      assign magnitude = control.single ? {filter[t][FILTER_BITS-1], filter[t]} : (control.twice ? {filter[t], 1'b0} : '0);
      assign selected = magnitude ^ {PRODUCT_BITS{control.negate}};

      // Flip the sign bit into offset form, with the offset in the constant row
      assign row = DETAIL_BITS'({~selected[PRODUCT_BITS-1], selected[PRODUCT_BITS-2:0]}) << (2 * k);

      // Add one for the negated digit below, in the free low bits of this row.
      // The top digit of an unsigned gain is never negated.
      if (k == 0) begin : gen_first
        assign rows[t*GAIN_DIGITS+k] = row;
      end else begin : gen_next
        booth_digit_t below;

        assign below = digit[t][k-1];
        assign rows[t*GAIN_DIGITS+k] = row | (DETAIL_BITS'(below.negate) << (2 * k - 2));
      end
    end
  end

  assign rows[ROWS-1] = DETAIL_BITS'(sign_constant());

  shp_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (DETAIL_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (detail_sum),
    .carry (detail_carry)
  );

endmodule
