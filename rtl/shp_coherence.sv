// Coherence from the response ratio

module shp_coherence
  import shp_datapath_pkg::*;
(
  input  logic [MAGNITUDE_BITS-1:0] strongest,
  input  logic [MAGNITUDE_BITS-1:0] orthogonal,
  output logic [GAIN_ENTRIES-1:0]   coherence
);

  localparam int STEPS = (1 << COHERENCE_BITS) - 1;
  localparam int TEST_BITS = MAGNITUDE_BITS + COHERENCE_BITS + 1;
  localparam int ONES = (1 << MAGNITUDE_BITS) - 1;

  // Sum the offsets that the inverted rows leave out
  function automatic int test_constant(int multiple);
    int total;
    total = -(ONES << COHERENCE_BITS);
    for (int b = 0; b < WEIGHT_DIGITS; b++) begin
      if (weight_digit(multiple, b) < 0) begin
        total -= ONES << b;
      end
    end
    return total;
  endfunction

  // Find the row of one digit of the multiple
  function automatic int test_row(int multiple, int digit_position);
    int count;
    count = 0;
    for (int b = 0; b < digit_position; b++) begin
      if (weight_digit(multiple, b) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  logic [MAGNITUDE_BITS-1:0] inverted_strongest;
  logic [MAGNITUDE_BITS-1:0] inverted_orthogonal;

  assign inverted_strongest = ~strongest;
  assign inverted_orthogonal = ~orthogonal;

  // Test k * A_d <= 16 * (A_d - A_o) as the sign of (16 - k) * A_d - 16 * A_o
  logic [STEPS+1:1] at_least;

  for (genvar k = 1; k <= STEPS; k++) begin : gen_step
    localparam int MULTIPLE = (1 << COHERENCE_BITS) - k;
    localparam int ROWS = weight_rows(MULTIPLE) + 2;
    localparam logic [TEST_BITS-1:0] CONSTANT = TEST_BITS'(test_constant(MULTIPLE));

    logic [ROWS-1:0][TEST_BITS-1:0] rows;
    logic [TEST_BITS-1:0]           test_sum;
    logic [TEST_BITS-1:0]           test_carry;
    logic [TEST_BITS-1:0]           total;

    for (genvar b = 0; b < WEIGHT_DIGITS; b++) begin : gen_digit
      localparam int DIGIT = weight_digit(MULTIPLE, b);

      if (DIGIT > 0) begin : gen_add
        assign rows[test_row(MULTIPLE, b)] = TEST_BITS'(strongest) << b;
      end else if (DIGIT < 0) begin : gen_subtract
        assign rows[test_row(MULTIPLE, b)] = TEST_BITS'(inverted_strongest) << b;
      end
    end

    assign rows[ROWS-2] = TEST_BITS'(inverted_orthogonal) << COHERENCE_BITS;
    assign rows[ROWS-1] = CONSTANT;

    shp_carry_save #(
      .ROWS  (ROWS),
      .WIDTH (TEST_BITS)
    ) u_tree (
      .rows  (rows),
      .sum   (test_sum),
      .carry (test_carry)
    );

    assign total = test_sum + test_carry;
    assign at_least[k] = !total[TEST_BITS-1];
  end

  assign at_least[STEPS+1] = 1'b0;

  // Keep the coherence one-hot, because it selects a gain entry and a one-hot code
  // falls straight out of the thermometer code. A_d = 0 selects entry 0.
  always_comb begin
    coherence = '0;
    coherence[0] = !at_least[1];
    for (int k = 1; k <= STEPS; k++) begin
      coherence[k] = at_least[k] && !at_least[k+1];
    end
    if (strongest == '0) begin
      coherence = GAIN_ENTRIES'(1);
    end
  end

endmodule
