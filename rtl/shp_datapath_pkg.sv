// Datapath widths and recoding

package shp_datapath_pkg;

  import shp_pkg::*;
  import shp_tables_pkg::*;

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

  // Filter offset row
  localparam int NEGATE_COUNT_BITS = 2 * COEFFICIENT_DIGITS;

  // Sum the sign offsets of every partial product
  function automatic logic [FILTER_BITS-1:0] sign_offset();
    int total;
    total = 0;
    for (int k = 0; k < COEFFICIENT_DIGITS; k++) begin
      total -= 3 << (PAIR_SUM_BITS + 1 + 2 * k);
    end
    return FILTER_BITS'(total);
  endfunction

  localparam logic [FILTER_BITS-1:0] SIGN_OFFSET = sign_offset();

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

  // Count the rows left after a number of 3:2 levels
  function automatic int tree_rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // Count the levels down to two rows
  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (tree_rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Count the rows of one kernel
  function automatic int kernel_rows(int index);
    int count;
    count = 0;
    for (int j = 0; j < POSITIONS; j++) begin
      count += weight_rows(kernel_weight(ORIENTATIONS, index, j));
    end
    return count;
  endfunction

  // Find the row of one digit of one weight
  function automatic int kernel_row(int index, int position, int digit_position);
    int count;
    count = 0;
    for (int j = 0; j < POSITIONS; j++) begin
      for (int b = 0; b < WEIGHT_DIGITS; b++) begin
        if (j == position && b == digit_position) begin
          return count;
        end
        if (weight_digit(kernel_weight(ORIENTATIONS, index, j), b) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Sum the offsets that the rows leave out
  function automatic int kernel_constant(int index);
    int total;
    int digit;
    total = 0;
    for (int j = 0; j < POSITIONS; j++) begin
      for (int b = 0; b < WEIGHT_DIGITS; b++) begin
        digit = weight_digit(kernel_weight(ORIENTATIONS, index, j), b);
        if (digit > 0) begin
          total -= (1 << PIXEL_BITS) << b;
        end
        if (digit < 0) begin
          total -= ((1 << PIXEL_BITS) - 1) << b;
        end
      end
    end
    return total;
  endfunction

  // Fixed bits of a carry-save result
  localparam int TREE_ROWS = POSITIONS * WEIGHT_DIGITS + 1;
  localparam int TREE_BITS = FILTER_BITS;

  typedef logic [TREE_ROWS-1:0][TREE_BITS-1:0] tree_rows_t;

  typedef struct packed {
    logic [TREE_BITS-1:0] sum_fixed;
    logic [TREE_BITS-1:0] sum_value;
    logic [TREE_BITS-1:0] carry_fixed;
    logic [TREE_BITS-1:0] carry_value;
  } tree_fixed_t;

  // Follow the bits of known value through the 3:2 levels of shp_carry_save
  function automatic tree_fixed_t tree_fixed(int rows, int width, tree_rows_t fixed, tree_rows_t value);
    tree_rows_t next_fixed;
    tree_rows_t next_value;
    tree_fixed_t result;
    int inputs;
    int groups;
    int zeros;
    int ones;
    for (int l = 0; l < tree_levels(rows); l++) begin
      inputs = tree_rows_after(rows, l);
      groups = inputs / 3;
      next_fixed = '0;
      next_value = '0;
      for (int g = 0; g < groups; g++) begin
        for (int b = 0; b < width; b++) begin
          zeros = 0;
          ones = 0;
          for (int r = 3 * g; r < 3 * g + 3; r++) begin
            if (fixed[r][b]) begin
              if (value[r][b]) begin
                ones++;
              end else begin
                zeros++;
              end
            end
          end

          // Take the sum bit when all three are known
          if (zeros + ones == 3) begin
            next_fixed[2*g][b] = 1'b1;
            next_value[2*g][b] = ones % 2;
          end

          // Take the majority when two agree
          if (b < width - 1 && (zeros >= 2 || ones >= 2)) begin
            next_fixed[2*g+1][b+1] = 1'b1;
            next_value[2*g+1][b+1] = ones >= 2;
          end
        end
        next_fixed[2*g+1][0] = 1'b1;
        next_value[2*g+1][0] = 1'b0;
      end
      for (int r = 3 * groups; r < inputs; r++) begin
        next_fixed[r-groups] = fixed[r];
        next_value[r-groups] = value[r];
      end
      fixed = next_fixed;
      value = next_value;
    end
    result.sum_fixed = fixed[0];
    result.sum_value = value[0];
    result.carry_fixed = (rows > 1) ? fixed[1] : '1;
    result.carry_value = (rows > 1) ? value[1] : '0;
    return result;
  endfunction

  // Find the fixed bits of one gradient kernel
  function automatic tree_fixed_t response_fixed(int index);
    tree_rows_t fixed;
    tree_rows_t value;
    int row;
    fixed = '1;
    value = '0;
    for (int j = 0; j < POSITIONS; j++) begin
      for (int b = 0; b < WEIGHT_DIGITS; b++) begin
        if (weight_digit(kernel_weight(ORIENTATIONS, index, j), b) != 0) begin
          row = kernel_row(index, j, b);
          for (int k = b; k < b + PAIR_SUM_BITS && k < RESPONSE_BITS; k++) begin
            fixed[row][k] = 1'b0;
          end
        end
      end
    end
    row = kernel_rows(index);
    value[row] = TREE_BITS'(RESPONSE_BITS'(kernel_constant(index)));
    return tree_fixed(row + 1, RESPONSE_BITS, fixed, value);
  endfunction

  // Find the fixed bits of one band-pass filter
  function automatic tree_fixed_t filter_fixed();
    tree_rows_t fixed;
    tree_rows_t value;
    int row;
    fixed = '1;
    value = '0;
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < COEFFICIENT_DIGITS; k++) begin
        row = t * COEFFICIENT_DIGITS + k;
        for (int b = 2 * k; b <= 2 * k + PAIR_SUM_BITS + 1 && b < FILTER_BITS; b++) begin
          fixed[row][b] = 1'b0;
        end
      end
    end
    row = 3 * COEFFICIENT_DIGITS;
    fixed[row] = ~TREE_BITS'((1 << NEGATE_COUNT_BITS) - 1);
    value[row] = TREE_BITS'(SIGN_OFFSET);
    return tree_fixed(row + 1, FILTER_BITS, fixed, value);
  endfunction

endpackage
