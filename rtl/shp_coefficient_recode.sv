// Filter coefficient recoding

module shp_coefficient_recode
  import shp_datapath_pkg::*;
(
  input  logic [2:0][COEFFICIENT_BITS-1:0]                coefficient,
  output logic [2:0][COEFFICIENT_DIGITS-1:0][2:0]         digit,
  output logic [FILTER_BITS-1:0]                          offset
);

  localparam int PRODUCT_BITS = PAIR_SUM_BITS + 1;

  // Sum the sign offsets of every partial product
  function automatic int sign_constant();
    int total;
    total = 0;
    for (int k = 0; k < COEFFICIENT_DIGITS; k++) begin
      total -= 3 << (PRODUCT_BITS + 2 * k);
    end
    return total;
  endfunction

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

  // Fold the sign offsets and the +1 of every negated partial product into one row
  always_comb begin
    offset = FILTER_BITS'(sign_constant());
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < COEFFICIENT_DIGITS; k++) begin
        offset = offset + (FILTER_BITS'(negate[t][k]) << (2 * k));
      end
    end
  end

endmodule
