// Carry-save reduction tree

module shp_carry_save
  import shp_datapath_pkg::*;
#(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int LEVELS = tree_levels(ROWS);

  // Every row is taken modulo 2^WIDTH, so carries out of the top bit are dropped
  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int INPUTS = tree_rows_after(ROWS, l);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = tree_rows_after(ROWS, l + 1);

    // Compress groups of three rows
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = level_rows[l][3*g];
      assign b = level_rows[l][3*g+1];
      assign c = level_rows[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_rows[l+1][2*g] = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    // Pass the leftover rows
    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : gen_pass
      assign level_rows[l+1][r-GROUPS] = level_rows[l][r];
    end

    for (genvar r = OUTPUTS; r < ROWS; r++) begin : gen_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];

  if (ROWS > 1) begin : gen_carry
    assign carry = level_rows[LEVELS][1];
  end else begin : gen_no_carry
    assign carry = '0;
  end

endmodule
