// Detail coring

module shp_coring
  import shp_datapath_pkg::*;
(
  input  logic [DETAIL_BITS-1:0]    detail_sum,
  input  logic [DETAIL_BITS-1:0]    detail_carry,
  input  logic [THRESHOLD_BITS-1:0] threshold,
  input  logic [DETAIL_BITS-1:0]    above_offset,
  input  logic [DETAIL_BITS-1:0]    below_offset,
  input  logic [DETAIL_BITS-1:0]    half,
  output logic [DETAIL_BITS-1:0]    rounded
);

  // Resolve the two tests and both cored values from carry-save form in parallel.
  // The offsets already hold the rounding half, so the result is E + half.
  logic [3:0][DETAIL_BITS-1:0] third;
  logic [3:0][DETAIL_BITS-1:0] total;

  assign third[0] = ~DETAIL_BITS'(threshold);
  assign third[1] = DETAIL_BITS'(threshold);
  assign third[2] = above_offset;
  assign third[3] = below_offset;

  for (genvar n = 0; n < 4; n++) begin : gen_sum
    logic [DETAIL_BITS-1:0] sum;
    logic [DETAIL_BITS-1:0] carry;

    shp_carry_save #(
      .ROWS  (3),
      .WIDTH (DETAIL_BITS)
    ) u_level (
      .rows  ({third[n], detail_carry, detail_sum}),
      .sum   (sum),
      .carry (carry)
    );

    assign total[n] = sum + carry;
  end

  // D > T when D - T - 1 is not negative, and D < -T when D + T is negative
  logic above;
  logic below;

  assign above = !total[0][DETAIL_BITS-1];
  assign below = total[1][DETAIL_BITS-1];

  always_comb begin
    rounded = half;
    if (above) begin
      rounded = total[2];
    end
    if (below) begin
      rounded = total[3];
    end
  end

endmodule
