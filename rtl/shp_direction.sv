// Strongest orientation

module shp_direction
  import shp_pkg::*;
  import shp_datapath_pkg::*;
(
  input  logic [ORIENTATIONS-1:0][MAGNITUDE_BITS-1:0] magnitude,
  output logic [DIRECTION_BITS-1:0]                   direction,
  output logic [MAGNITUDE_BITS-1:0]                   strongest,
  output logic [MAGNITUDE_BITS-1:0]                   orthogonal
);

  // Compare every pair at once, because a tree of compares and muxes is too deep
  logic [ORIENTATIONS-1:0][ORIENTATIONS-1:0] beats;

  for (genvar i = 0; i < ORIENTATIONS; i++) begin : gen_row
    for (genvar j = 0; j < ORIENTATIONS; j++) begin : gen_column
      if (i < j) begin : gen_compare
        assign beats[j][i] = magnitude[j] > magnitude[i];
        assign beats[i][j] = !beats[j][i];
      end else if (i == j) begin : gen_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // Beat a lower index only when strictly larger, so a tie keeps the lowest index
  logic [ORIENTATIONS-1:0] winner;

  for (genvar i = 0; i < ORIENTATIONS; i++) begin : gen_winner
    assign winner[i] = &beats[i];
  end

  // Select with the one-hot winner
  always_comb begin
    direction = '0;
    strongest = '0;
    orthogonal = '0;
    for (int i = 0; i < ORIENTATIONS; i++) begin
      if (winner[i]) begin
        direction = direction | DIRECTION_BITS'(i);
        strongest = strongest | magnitude[i];
        orthogonal = orthogonal | magnitude[(i + ORIENTATIONS / 2) % ORIENTATIONS];
      end
    end
  end

endmodule
