// Datapath widths and recoding

package shp_datapath_pkg;

  import shp_pkg::*;

  // Pixel pair and mirror pairs
  localparam int PAIR_PIXELS = 2;
  localparam int POSITIONS = 12;
  localparam int PAIR_SUM_BITS = PIXEL_BITS + 1;

  // Gradient responses
  localparam int RESPONSE_BITS = 17;
  localparam int MAGNITUDE_BITS = 16;
  localparam int DIRECTION_BITS = $clog2(ORIENTATIONS);
  localparam int COHERENCE_BITS = 4;

  // Filters, gain and detail
  localparam int COEFFICIENT_BITS = 8;
  localparam int GAIN_BITS = 8;
  localparam int GAIN_ENTRIES = 1 << COHERENCE_BITS;
  localparam int FILTER_BITS = 22;
  localparam int DETAIL_BITS = 31;
  localparam int CORING_BITS = 16;
  localparam int CORING_SCALE_BITS = 6;
  localparam int THRESHOLD_BITS = CORING_BITS + CORING_SCALE_BITS;
  localparam int SHIFT_BITS = 4;

  // Constant multipliers
  localparam int WEIGHT_DIGITS = 6;

  // Radix-4 recoding of coefficients and gains
  localparam int COEFFICIENT_DIGITS = COEFFICIENT_BITS / 2;
  localparam int GAIN_DIGITS = GAIN_BITS / 2 + 1;

  typedef struct packed {
    logic negate;
    logic twice;
    logic single;
  } booth_digit_t;

  // Decode one digit from bits 2k+1, 2k and 2k-1
  function automatic booth_digit_t booth_digit(logic [2:0] triplet);
    booth_digit_t digit;
    digit.single = triplet[1] ^ triplet[0];
    digit.twice = (triplet == 3'b100) || (triplet == 3'b011);
    digit.negate = triplet[2] && !(triplet[1] && triplet[0]);
    return digit;
  endfunction

  // Select a gain table entry with a one-hot code
  function automatic logic [GAIN_BITS-1:0] gain_entry(logic [GAIN_ENTRIES-1:0][GAIN_BITS-1:0] table_entries, logic [GAIN_ENTRIES-1:0] select);
    gain_entry = '0;
    for (int k = 0; k < GAIN_ENTRIES; k++) begin
      gain_entry = gain_entry | (table_entries[k] & {GAIN_BITS{select[k]}});
    end
  endfunction

  // Recode an unsigned gain, whose top digit is 0 or 1
  function automatic logic [GAIN_DIGITS-1:0][2:0] gain_digits(logic [GAIN_BITS-1:0] gain);
    logic [2*GAIN_DIGITS:0] recoded;
    recoded = {2'b00, gain, 1'b0};
    for (int k = 0; k < GAIN_DIGITS; k++) begin
      gain_digits[k] = booth_digit(recoded[2*k+2 -: 3]);
    end
  endfunction

  // Return one digit of the non-adjacent form of a constant
  function automatic int canonical_digit(int value, int position);
    int remaining;
    int digit;
    remaining = value;
    digit = 0;
    for (int b = 0; b <= position; b++) begin
      digit = (remaining % 2 == 0) ? 0 : 2 - (((remaining % 4) + 4) % 4);
      remaining = (remaining - digit) / 2;
    end
    return digit;
  endfunction

  // Return one digit of the plain binary form, signed as the constant
  function automatic int binary_digit(int value, int position);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    if (((magnitude >> position) & 1) == 0) begin
      return 0;
    end
    return (value < 0) ? -1 : 1;
  endfunction

  // Count the nonzero digits of either form
  function automatic int digit_count(int value, bit canonical);
    int count;
    count = 0;
    for (int b = 0; b < WEIGHT_DIGITS; b++) begin
      if ((canonical ? canonical_digit(value, b) : binary_digit(value, b)) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Use signed digits only where they save a row, because plain rows are narrower
  function automatic int weight_digit(int value, int position);
    if (digit_count(value, 1'b1) < digit_count(value, 1'b0)) begin
      return canonical_digit(value, position);
    end
    return binary_digit(value, position);
  endfunction

  // Count the rows of a constant multiplier
  function automatic int weight_rows(int value);
    int count;
    count = 0;
    for (int b = 0; b < WEIGHT_DIGITS; b++) begin
      if (weight_digit(value, b) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
