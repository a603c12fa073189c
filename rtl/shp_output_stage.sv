// Shift, clamp and saturate

module shp_output_stage
  import shp_pkg::*;
  import shp_datapath_pkg::*;
(
  input  logic [DETAIL_BITS-1:0] rounded,
  input  logic [PIXEL_BITS-1:0]  centre,
  input  logic [PIXEL_BITS-1:0]  lower,
  input  logic [PIXEL_BITS-1:0]  upper,
  input  logic [SHIFT_BITS-1:0]  shift,
  output logic [PIXEL_BITS-1:0]  pixel
);

  // The detail is shifted on its own and compared with the bounds less the centre.
  // Both bounds are multiples of 2^SHIFT at the scale of the detail and the rounding
  // is monotonic, so this equals clamping at that scale before the shift.
  logic signed [DETAIL_BITS-1:0] scaled;
  logic signed [DETAIL_BITS-1:0] low_limit;
  logic signed [DETAIL_BITS-1:0] high_limit;
  logic [PIXEL_BITS-1:0]         sum;

  assign scaled = $signed(rounded) >>> shift;
  assign low_limit = DETAIL_BITS'(lower) - DETAIL_BITS'(centre);
  assign high_limit = DETAIL_BITS'(upper) - DETAIL_BITS'(centre);
  assign sum = centre + scaled[PIXEL_BITS-1:0];

  // Clamp
  always_comb begin
    pixel = sum;
    if (scaled < low_limit) begin
      pixel = lower;
    end
    if (scaled > high_limit) begin
      pixel = upper;
    end
  end

endmodule
