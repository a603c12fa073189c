// Steered tap select

module shp_tap_select
  import shp_pkg::*;
  import shp_tables_pkg::*;
  import shp_datapath_pkg::*;
(
  input  logic [DIRECTION_BITS-1:0]                direction,
  input  logic [POSITIONS-1:0][PAIR_SUM_BITS-1:0]  pair_sum,
  output logic [PAIR_SUM_BITS-1:0]                 along_inner,
  output logic [PAIR_SUM_BITS-1:0]                 along_outer,
  output logic [PAIR_SUM_BITS-1:0]                 across_inner,
  output logic [PAIR_SUM_BITS-1:0]                 across_outer
);

  // Find the mirror pair that holds a tap and its negative
  function automatic int pair_of(int dx, int dy);
    for (int j = 0; j < POSITIONS; j++) begin
      if (position_dx(j) == dx && position_dy(j) == dy) begin
        return j;
      end
      if (position_dx(j) == -dx && position_dy(j) == -dy) begin
        return j;
      end
    end
    return 0;
  endfunction

  logic [ORIENTATIONS-1:0][PAIR_SUM_BITS-1:0] along_inner_choice;
  logic [ORIENTATIONS-1:0][PAIR_SUM_BITS-1:0] along_outer_choice;
  logic [ORIENTATIONS-1:0][PAIR_SUM_BITS-1:0] across_inner_choice;
  logic [ORIENTATIONS-1:0][PAIR_SUM_BITS-1:0] across_outer_choice;

  // List the pair sums of every direction
  for (genvar d = 0; d < ORIENTATIONS; d++) begin : gen_direction
    localparam int ALONG_INNER = pair_of(along_tap(ORIENTATIONS, d, 0), along_tap(ORIENTATIONS, d, 1));
    localparam int ALONG_OUTER = pair_of(along_tap(ORIENTATIONS, d, 2), along_tap(ORIENTATIONS, d, 3));
    localparam int ACROSS_INNER = pair_of(across_tap(ORIENTATIONS, d, 0), across_tap(ORIENTATIONS, d, 1));
    localparam int ACROSS_OUTER = pair_of(across_tap(ORIENTATIONS, d, 2), across_tap(ORIENTATIONS, d, 3));

    assign along_inner_choice[d] = pair_sum[ALONG_INNER];
    assign along_outer_choice[d] = pair_sum[ALONG_OUTER];
    assign across_inner_choice[d] = pair_sum[ACROSS_INNER];
    assign across_outer_choice[d] = pair_sum[ACROSS_OUTER];
  end

  // Steer by the registered direction
  assign along_inner = along_inner_choice[direction];
  assign along_outer = along_outer_choice[direction];
  assign across_inner = across_inner_choice[direction];
  assign across_outer = across_outer_choice[direction];

endmodule
