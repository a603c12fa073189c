// Filter coefficient recoding

module shp_coefficient_recode
  import shp_datapath_pkg::*;
(
  input  logic [2:0][COEFFICIENT_BITS-1:0]                coefficient,
  output logic [2:0][COEFFICIENT_DIGITS-1:0][2:0]         digit,
  output logic [FILTER_BITS-1:0]                          offset
);

  // Recode each coefficient in radix 4
  logic [2:0][COEFFICIENT_DIGITS-1:0] negate;

  for (genvar t = 0; t < 3; t++) begin : gen_term
    logic [COEFFICIENT_BITS:0] recoded;

    assign recoded = {coefficient[t], 1'b0};

    for (genvar k = 0; k < COEFFICIENT_DIGITS; k++) begin : gen_digit
      booth_digit_t decoded;

      assign decoded = booth_digit(recoded[2*k+2 -: 3]);
      assign digit[t][k] = decoded;
      assign negate[t][k] = decoded.negate;
    end
  end

  // Count the negated partial products
  logic [NEGATE_COUNT_BITS-1:0] negate_count;

  always_comb begin
    negate_count = '0;
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < COEFFICIENT_DIGITS; k++) begin
        negate_count = negate_count + (NEGATE_COUNT_BITS'(negate[t][k]) << (2 * k));
      end
    end
  end

  // The count stays below 256 and the sign offsets start at bit 12,
  // so the offset row is the two side by side and its upper bits are constant.
  assign offset = SIGN_OFFSET | FILTER_BITS'(negate_count);

endmodule
