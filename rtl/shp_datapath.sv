// Sharpener datapath

module shp_datapath
  import shp_pkg::*;
  import shp_datapath_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   win_valid,
  input  logic [WINDOW_BITS-1:0] win_pixels,
  input  logic                   win_first,
  input  logic                   win_last,
  input  logic                   win_frame,
  input  logic                   win_token,
  input  logic                   drop_valid,
  input  logic                   drop_frame,
  input  config_t                staging,
  output logic                   token_done,
  output logic                   m_tvalid,
  output logic [BEAT_BITS-1:0]   m_tdata,
  output logic                   m_tuser,
  output logic                   m_tlast
);

  typedef logic [PAIR_PIXELS-1:0][PIXEL_BITS-1:0] pixel_pair_t;
  typedef logic [PAIR_PIXELS-1:0][POSITIONS-1:0][PAIR_SUM_BITS-1:0] pair_sums_t;
  typedef logic [PAIR_PIXELS-1:0][ORIENTATIONS-1:0][RESPONSE_BITS-1:0] responses_t;

  // Beat control
  logic st03_valid;
  logic st04_valid;
  logic st05_valid;
  logic st06_valid;
  logic st07_valid;
  logic st08_valid;
  logic st09_valid;
  logic st10_valid;
  logic st11_valid;
  logic st03_first;
  logic st04_first;
  logic st05_first;
  logic st06_first;
  logic st07_first;
  logic st08_first;
  logic st09_first;
  logic st10_first;
  logic st11_first;
  logic st03_last;
  logic st04_last;
  logic st05_last;
  logic st06_last;
  logic st07_last;
  logic st08_last;
  logic st09_last;
  logic st10_last;
  logic st11_last;
  logic st03_frame;
  logic st04_frame;
  logic st05_frame;
  logic st06_frame;
  logic st07_frame;
  logic st08_frame;
  logic st09_frame;
  logic st10_frame;

  // Load token
  logic st03_token;
  logic st04_token;
  logic st05_token;
  logic st06_token;
  logic st07_token;
  logic st08_token;
  logic st09_token;
  logic st10_token;
  logic st11_token;

  // Flag beats of the frame being dropped
  logic st02_dropped;
  logic st03_dropped;
  logic st04_dropped;
  logic st05_dropped;
  logic st06_dropped;
  logic st07_dropped;
  logic st08_dropped;
  logic st09_dropped;
  logic st10_dropped;

  assign st02_dropped = drop_valid && (win_frame == drop_frame);
  assign st03_dropped = drop_valid && (st03_frame == drop_frame);
  assign st04_dropped = drop_valid && (st04_frame == drop_frame);
  assign st05_dropped = drop_valid && (st05_frame == drop_frame);
  assign st06_dropped = drop_valid && (st06_frame == drop_frame);
  assign st07_dropped = drop_valid && (st07_frame == drop_frame);
  assign st08_dropped = drop_valid && (st08_frame == drop_frame);
  assign st09_dropped = drop_valid && (st09_frame == drop_frame);
  assign st10_dropped = drop_valid && (st10_frame == drop_frame);

  // Advance valid bits and the token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st03_valid <= 1'b0;
      st04_valid <= 1'b0;
      st05_valid <= 1'b0;
      st06_valid <= 1'b0;
      st07_valid <= 1'b0;
      st08_valid <= 1'b0;
      st09_valid <= 1'b0;
      st10_valid <= 1'b0;
      st03_token <= 1'b0;
      st04_token <= 1'b0;
      st05_token <= 1'b0;
      st06_token <= 1'b0;
      st07_token <= 1'b0;
      st08_token <= 1'b0;
      st09_token <= 1'b0;
      st10_token <= 1'b0;
      st11_token <= 1'b0;
    end else begin
      st03_valid <= win_valid && !st02_dropped;
      st04_valid <= st03_valid && !st03_dropped;
      st05_valid <= st04_valid && !st04_dropped;
      st06_valid <= st05_valid && !st05_dropped;
      st07_valid <= st06_valid && !st06_dropped;
      st08_valid <= st07_valid && !st07_dropped;
      st09_valid <= st08_valid && !st08_dropped;
      st10_valid <= st09_valid && !st09_dropped;
      st03_token <= win_token;
      st04_token <= st03_token;
      st05_token <= st04_token;
      st06_token <= st05_token;
      st07_token <= st06_token;
      st08_token <= st07_token;
      st09_token <= st08_token;
      st10_token <= st09_token;
      st11_token <= st10_token;
    end
  end

  assign token_done = st11_token;

  // Stage clock gates
  logic clock_st03;
  logic clock_st04;
  logic clock_st05;
  logic clock_st06;
  logic clock_st07;
  logic clock_st08;
  logic clock_st09;
  logic clock_st10;
  logic clock_st11;
  logic output_enable;

  // Keep the output register clocked in reset and while it must clear to zero
  assign output_enable = st10_valid || st11_valid || !rst_n;

  shp_clock_gate u_gate_st03 (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gclk        (clock_st03)
  );

  shp_clock_gate u_gate_st04 (
    .clk         (clk),
    .enable      (st03_valid),
    .test_enable (scan_en),
    .gclk        (clock_st04)
  );

  shp_clock_gate u_gate_st05 (
    .clk         (clk),
    .enable      (st04_valid),
    .test_enable (scan_en),
    .gclk        (clock_st05)
  );

  shp_clock_gate u_gate_st06 (
    .clk         (clk),
    .enable      (st05_valid),
    .test_enable (scan_en),
    .gclk        (clock_st06)
  );

  shp_clock_gate u_gate_st07 (
    .clk         (clk),
    .enable      (st06_valid),
    .test_enable (scan_en),
    .gclk        (clock_st07)
  );

  shp_clock_gate u_gate_st08 (
    .clk         (clk),
    .enable      (st07_valid),
    .test_enable (scan_en),
    .gclk        (clock_st08)
  );

  shp_clock_gate u_gate_st09 (
    .clk         (clk),
    .enable      (st08_valid),
    .test_enable (scan_en),
    .gclk        (clock_st09)
  );

  shp_clock_gate u_gate_st10 (
    .clk         (clk),
    .enable      (st09_valid),
    .test_enable (scan_en),
    .gclk        (clock_st10)
  );

  shp_clock_gate u_gate_st11 (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gclk        (clock_st11)
  );

  // Shadow registers and their gates
  logic clock_early_coefficient;
  logic clock_coefficient_shadow;
  logic clock_gain_shadow;
  logic clock_early_shadow;
  logic clock_detail_shadow;

  // A shadow used between stage registers S-1 and S loads as the token enters S-1.
  // Decoded shadows load from early copies taken one stage before, which keeps logic
  // off the staging crossing.
  logic [2:0][COEFFICIENT_BITS-1:0] early_along;
  logic [2:0][COEFFICIENT_BITS-1:0] early_across;

  shp_clock_gate u_gate_early_coefficient (
    .clk         (clk),
    .enable      (st04_token),
    .test_enable (scan_en),
    .gclk        (clock_early_coefficient)
  );

  always_ff @(posedge clock_early_coefficient) begin
    early_along <= staging.along;
    early_across <= staging.across;
  end

  // Recode the coefficients for stage 7
  logic [2:0][COEFFICIENT_DIGITS-1:0][2:0] along_digit;
  logic [2:0][COEFFICIENT_DIGITS-1:0][2:0] across_digit;
  logic [FILTER_BITS-1:0]                  along_offset;
  logic [FILTER_BITS-1:0]                  across_offset;

  shp_coefficient_recode u_along_recode (
    .coefficient (early_along),
    .digit       (along_digit),
    .offset      (along_offset)
  );

  shp_coefficient_recode u_across_recode (
    .coefficient (early_across),
    .digit       (across_digit),
    .offset      (across_offset)
  );

  logic [2:0][COEFFICIENT_DIGITS-1:0][2:0] shadow_along_digit;
  logic [2:0][COEFFICIENT_DIGITS-1:0][2:0] shadow_across_digit;
  logic [FILTER_BITS-1:0]                  shadow_along_offset;
  logic [FILTER_BITS-1:0]                  shadow_across_offset;

  shp_clock_gate u_gate_coefficient_shadow (
    .clk         (clk),
    .enable      (st05_token),
    .test_enable (scan_en),
    .gclk        (clock_coefficient_shadow)
  );

  always_ff @(posedge clock_coefficient_shadow) begin
    shadow_along_digit <= along_digit;
    shadow_across_digit <= across_digit;
    shadow_along_offset[NEGATE_COUNT_BITS-1:0] <= along_offset[NEGATE_COUNT_BITS-1:0];
    shadow_across_offset[NEGATE_COUNT_BITS-1:0] <= across_offset[NEGATE_COUNT_BITS-1:0];
  end

  // Tie the constant offset bits instead of shadowing them
  // Synthesis removes flops with a constant input, and their RTL copies would start
  // from any value when the netlist is compared with the RTL.
  assign shadow_along_offset[FILTER_BITS-1:NEGATE_COUNT_BITS] = SIGN_OFFSET[FILTER_BITS-1:NEGATE_COUNT_BITS];
  assign shadow_across_offset[FILTER_BITS-1:NEGATE_COUNT_BITS] = SIGN_OFFSET[FILTER_BITS-1:NEGATE_COUNT_BITS];

  // Gain tables for stage 8
  logic [GAIN_ENTRIES-1:0][GAIN_BITS-1:0] shadow_gain_along;
  logic [GAIN_ENTRIES-1:0][GAIN_BITS-1:0] shadow_gain_across;

  shp_clock_gate u_gate_gain_shadow (
    .clk         (clk),
    .enable      (st06_token),
    .test_enable (scan_en),
    .gclk        (clock_gain_shadow)
  );

  always_ff @(posedge clock_gain_shadow) begin
    shadow_gain_along <= staging.gain_along;
    shadow_gain_across <= staging.gain_across;
  end

  // Copy the coring and output controls early for the derived shadows of stages 10 and 11
  logic [CORING_BITS-1:0] early_coring;
  logic [PIXEL_BITS-1:0]  early_overshoot;
  logic [SHIFT_BITS-1:0]  early_shift;

  shp_clock_gate u_gate_early_shadow (
    .clk         (clk),
    .enable      (st07_token),
    .test_enable (scan_en),
    .gclk        (clock_early_shadow)
  );

  always_ff @(posedge clock_early_shadow) begin
    early_coring <= staging.coring;
    early_overshoot <= staging.overshoot;
    early_shift <= staging.shift;
  end

  // Derive the coring threshold and rounding offsets for stage 10
  logic [THRESHOLD_BITS-1:0] early_threshold;
  logic [DETAIL_BITS-1:0]    early_half;

  assign early_threshold = {early_coring, CORING_SCALE_BITS'(0)};
  assign early_half = (early_shift == '0) ? '0 : DETAIL_BITS'(1) << (early_shift - 1'b1);

  logic [THRESHOLD_BITS-1:0] shadow_threshold;
  logic [DETAIL_BITS-1:0]    shadow_above_offset;
  logic [DETAIL_BITS-1:0]    shadow_below_offset;
  logic [DETAIL_BITS-1:0]    shadow_half;
  logic [PIXEL_BITS-1:0]     shadow_overshoot;

  shp_clock_gate u_gate_detail_shadow (
    .clk         (clk),
    .enable      (st08_token),
    .test_enable (scan_en),
    .gclk        (clock_detail_shadow)
  );

  always_ff @(posedge clock_detail_shadow) begin
    shadow_threshold <= early_threshold;
    shadow_above_offset <= early_half - DETAIL_BITS'(early_threshold);
    shadow_below_offset <= early_half + DETAIL_BITS'(early_threshold);
    shadow_half <= early_half;
    shadow_overshoot <= early_overshoot;
  end

  // Load the final shift for stage 11 by enable, since eight flops do not pay for a gate.
  // Each pixel has its own copy to halve the fanout into the shifters.
  logic [PAIR_PIXELS-1:0][SHIFT_BITS-1:0] shadow_shift;

  always_ff @(posedge clk) begin
    if (st09_token) begin
      shadow_shift <= {PAIR_PIXELS{early_shift}};
    end
  end

  // Stage 3: kernel trees, mirror-pair sums and the 3x3 extremes
  logic [PAIR_PIXELS-1:0][4:0][4:0][PIXEL_BITS-1:0] window;
  responses_t                                       kernel_sum;
  responses_t                                       kernel_carry;
  pair_sums_t                                       pair_sum;
  pixel_pair_t                                      centre;
  pixel_pair_t                                      minimum;
  pixel_pair_t                                      maximum;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st03
    for (genvar r = 0; r < 5; r++) begin : gen_row
      for (genvar c = 0; c < 5; c++) begin : gen_column
        assign window[p][r][c] = win_pixels[((r * WINDOW_COLUMNS) + c + p) * PIXEL_BITS +: PIXEL_BITS];
      end
    end

    assign centre[p] = window[p][2][2];

    shp_gradient_bank u_gradient_bank (
      .window         (window[p]),
      .response_sum   (kernel_sum[p]),
      .response_carry (kernel_carry[p]),
      .pair_sum       (pair_sum[p])
    );
  end

  shp_min_max u_min_max (
    .window  (win_pixels),
    .minimum (minimum),
    .maximum (maximum)
  );

  responses_t  st03_kernel_sum;
  responses_t  st03_kernel_carry;
  pair_sums_t  st03_pair_sum;
  pixel_pair_t st03_centre;
  pixel_pair_t st03_minimum;
  pixel_pair_t st03_maximum;

  always_ff @(posedge clock_st03) begin
    st03_first <= win_first;
    st03_last <= win_last;
    st03_frame <= win_frame;
    st03_pair_sum <= pair_sum;
    st03_centre <= centre;
    st03_minimum <= minimum;
    st03_maximum <= maximum;
  end

  // Register only the response bits that the kernel leaves free
  // A bit of fixed value gets no flop, because synthesis removes it and a flop
  // kept here would start from any value when the netlist is compared with the RTL.
  for (genvar i = 0; i < ORIENTATIONS; i++) begin : gen_st03_response
    localparam tree_fixed_t FIXED = response_fixed(i);

    for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_pixel
      for (genvar b = 0; b < RESPONSE_BITS; b++) begin : gen_bit
        if (FIXED.sum_fixed[b]) begin : gen_sum_fixed
          assign st03_kernel_sum[p][i][b] = FIXED.sum_value[b];
        end else begin : gen_sum_register
          always_ff @(posedge clock_st03) begin
            st03_kernel_sum[p][i][b] <= kernel_sum[p][i][b];
          end
        end

        if (FIXED.carry_fixed[b]) begin : gen_carry_fixed
          assign st03_kernel_carry[p][i][b] = FIXED.carry_value[b];
        end else begin : gen_carry_register
          always_ff @(posedge clock_st03) begin
            st03_kernel_carry[p][i][b] <= kernel_carry[p][i][b];
          end
        end
      end
    end
  end

  // Stage 4: response magnitudes
  logic [PAIR_PIXELS-1:0][ORIENTATIONS-1:0][MAGNITUDE_BITS-1:0] magnitude;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st04
    for (genvar i = 0; i < ORIENTATIONS; i++) begin : gen_orientation
      logic [RESPONSE_BITS-1:0] response;
      logic [RESPONSE_BITS-1:0] negated;

      // Form the response and its negative side by side, and pick by the sign
      assign response = st03_kernel_sum[p][i] + st03_kernel_carry[p][i];
      assign negated = ~st03_kernel_sum[p][i] + ~st03_kernel_carry[p][i] + RESPONSE_BITS'(2);
      assign magnitude[p][i] = response[RESPONSE_BITS-1] ? negated[MAGNITUDE_BITS-1:0] : response[MAGNITUDE_BITS-1:0];
    end
  end

  logic [PAIR_PIXELS-1:0][ORIENTATIONS-1:0][MAGNITUDE_BITS-1:0] st04_magnitude;
  pair_sums_t                                                   st04_pair_sum;
  pixel_pair_t                                                  st04_centre;
  pixel_pair_t                                                  st04_minimum;
  pixel_pair_t                                                  st04_maximum;

  always_ff @(posedge clock_st04) begin
    st04_first <= st03_first;
    st04_last <= st03_last;
    st04_frame <= st03_frame;
    st04_magnitude <= magnitude;
    st04_pair_sum <= st03_pair_sum;
    st04_centre <= st03_centre;
    st04_minimum <= st03_minimum;
    st04_maximum <= st03_maximum;
  end

  // Stage 5: direction and the orthogonal response
  logic [PAIR_PIXELS-1:0][DIRECTION_BITS-1:0] direction;
  logic [PAIR_PIXELS-1:0][MAGNITUDE_BITS-1:0] strongest;
  logic [PAIR_PIXELS-1:0][MAGNITUDE_BITS-1:0] orthogonal;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st05
    shp_direction u_direction (
      .magnitude  (st04_magnitude[p]),
      .direction  (direction[p]),
      .strongest  (strongest[p]),
      .orthogonal (orthogonal[p])
    );
  end

  // The flow clones st05_direction after placement, so it stays a plain register
  logic [PAIR_PIXELS-1:0][DIRECTION_BITS-1:0] st05_direction;
  logic [PAIR_PIXELS-1:0][MAGNITUDE_BITS-1:0] st05_strongest;
  logic [PAIR_PIXELS-1:0][MAGNITUDE_BITS-1:0] st05_orthogonal;
  pair_sums_t                                 st05_pair_sum;
  pixel_pair_t                                st05_centre;
  pixel_pair_t                                st05_minimum;
  pixel_pair_t                                st05_maximum;

  always_ff @(posedge clock_st05) begin
    st05_first <= st04_first;
    st05_last <= st04_last;
    st05_frame <= st04_frame;
    st05_direction <= direction;
    st05_strongest <= strongest;
    st05_orthogonal <= orthogonal;
    st05_pair_sum <= st04_pair_sum;
    st05_centre <= st04_centre;
    st05_minimum <= st04_minimum;
    st05_maximum <= st04_maximum;
  end

  // Stage 6: coherence and steered taps
  logic [PAIR_PIXELS-1:0][GAIN_ENTRIES-1:0]   coherence;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  along_inner;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  along_outer;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  across_inner;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  across_outer;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st06
    shp_coherence u_coherence (
      .strongest  (st05_strongest[p]),
      .orthogonal (st05_orthogonal[p]),
      .coherence  (coherence[p])
    );

    shp_tap_select u_tap_select (
      .direction    (st05_direction[p]),
      .pair_sum     (st05_pair_sum[p]),
      .along_inner  (along_inner[p]),
      .along_outer  (along_outer[p]),
      .across_inner (across_inner[p]),
      .across_outer (across_outer[p])
    );
  end

  logic [PAIR_PIXELS-1:0][GAIN_ENTRIES-1:0]   st06_coherence;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  st06_along_inner;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  st06_along_outer;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  st06_across_inner;
  logic [PAIR_PIXELS-1:0][PAIR_SUM_BITS-1:0]  st06_across_outer;
  pixel_pair_t                                st06_centre;
  pixel_pair_t                                st06_minimum;
  pixel_pair_t                                st06_maximum;

  always_ff @(posedge clock_st06) begin
    st06_first <= st05_first;
    st06_last <= st05_last;
    st06_frame <= st05_frame;
    st06_coherence <= coherence;
    st06_along_inner <= along_inner;
    st06_along_outer <= along_outer;
    st06_across_inner <= across_inner;
    st06_across_outer <= across_outer;
    st06_centre <= st05_centre;
    st06_minimum <= st05_minimum;
    st06_maximum <= st05_maximum;
  end

  // Stage 7: filter partial products
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0] along_sum;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0] along_carry;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0] across_sum;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0] across_carry;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st07
    shp_bandpass u_along (
      .digit        (shadow_along_digit),
      .offset       (shadow_along_offset),
      .centre       (st06_centre[p]),
      .inner        (st06_along_inner[p]),
      .outer        (st06_along_outer[p]),
      .filter_sum   (along_sum[p]),
      .filter_carry (along_carry[p])
    );

    shp_bandpass u_across (
      .digit        (shadow_across_digit),
      .offset       (shadow_across_offset),
      .centre       (st06_centre[p]),
      .inner        (st06_across_inner[p]),
      .outer        (st06_across_outer[p]),
      .filter_sum   (across_sum[p]),
      .filter_carry (across_carry[p])
    );
  end

  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]    st07_along_sum;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]    st07_along_carry;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]    st07_across_sum;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]    st07_across_carry;
  logic [PAIR_PIXELS-1:0][GAIN_ENTRIES-1:0]   st07_coherence;
  pixel_pair_t                                st07_centre;
  pixel_pair_t                                st07_minimum;
  pixel_pair_t                                st07_maximum;

  always_ff @(posedge clock_st07) begin
    st07_first <= st06_first;
    st07_last <= st06_last;
    st07_frame <= st06_frame;
    st07_coherence <= st06_coherence;
    st07_centre <= st06_centre;
    st07_minimum <= st06_minimum;
    st07_maximum <= st06_maximum;
  end

  // Register only the filter bits that the coefficients leave free
  localparam tree_fixed_t FILTER_FIXED = filter_fixed();

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st07_filter
    for (genvar b = 0; b < FILTER_BITS; b++) begin : gen_bit
      if (FILTER_FIXED.sum_fixed[b]) begin : gen_sum_fixed
        assign st07_along_sum[p][b] = FILTER_FIXED.sum_value[b];
        assign st07_across_sum[p][b] = FILTER_FIXED.sum_value[b];
      end else begin : gen_sum_register
        always_ff @(posedge clock_st07) begin
          st07_along_sum[p][b] <= along_sum[p][b];
          st07_across_sum[p][b] <= across_sum[p][b];
        end
      end

      if (FILTER_FIXED.carry_fixed[b]) begin : gen_carry_fixed
        assign st07_along_carry[p][b] = FILTER_FIXED.carry_value[b];
        assign st07_across_carry[p][b] = FILTER_FIXED.carry_value[b];
      end else begin : gen_carry_register
        always_ff @(posedge clock_st07) begin
          st07_along_carry[p][b] <= along_carry[p][b];
          st07_across_carry[p][b] <= across_carry[p][b];
        end
      end
    end
  end

  // Stage 8: filter sums and gain lookup
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]      along_filter;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]      across_filter;
  logic [PAIR_PIXELS-1:0][GAIN_DIGITS-1:0][2:0] along_gain_digit;
  logic [PAIR_PIXELS-1:0][GAIN_DIGITS-1:0][2:0] across_gain_digit;

  // Look up and recode the gains while the filter sums resolve
  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st08
    assign along_filter[p] = st07_along_sum[p] + st07_along_carry[p];
    assign across_filter[p] = st07_across_sum[p] + st07_across_carry[p];
    assign along_gain_digit[p] = gain_digits(gain_entry(shadow_gain_along, st07_coherence[p]));
    assign across_gain_digit[p] = gain_digits(gain_entry(shadow_gain_across, st07_coherence[p]));
  end

  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]      st08_along_filter;
  logic [PAIR_PIXELS-1:0][FILTER_BITS-1:0]      st08_across_filter;
  logic [PAIR_PIXELS-1:0][GAIN_DIGITS-1:0][2:0] st08_along_gain_digit;
  logic [PAIR_PIXELS-1:0][GAIN_DIGITS-1:0][2:0] st08_across_gain_digit;
  pixel_pair_t                                  st08_centre;
  pixel_pair_t                                  st08_minimum;
  pixel_pair_t                                  st08_maximum;

  always_ff @(posedge clock_st08) begin
    st08_first <= st07_first;
    st08_last <= st07_last;
    st08_frame <= st07_frame;
    st08_along_filter <= along_filter;
    st08_across_filter <= across_filter;
    st08_along_gain_digit <= along_gain_digit;
    st08_across_gain_digit <= across_gain_digit;
    st08_centre <= st07_centre;
    st08_minimum <= st07_minimum;
    st08_maximum <= st07_maximum;
  end

  // Stage 9: gain partial products
  logic [PAIR_PIXELS-1:0][DETAIL_BITS-1:0] detail_sum;
  logic [PAIR_PIXELS-1:0][DETAIL_BITS-1:0] detail_carry;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st09
    shp_gain u_gain (
      .along_digit   (st08_along_gain_digit[p]),
      .across_digit  (st08_across_gain_digit[p]),
      .along_filter  (st08_along_filter[p]),
      .across_filter (st08_across_filter[p]),
      .detail_sum    (detail_sum[p]),
      .detail_carry  (detail_carry[p])
    );
  end

  logic [PAIR_PIXELS-1:0][DETAIL_BITS-1:0] st09_detail_sum;
  logic [PAIR_PIXELS-1:0][DETAIL_BITS-1:0] st09_detail_carry;
  pixel_pair_t                             st09_centre;
  pixel_pair_t                             st09_minimum;
  pixel_pair_t                             st09_maximum;

  always_ff @(posedge clock_st09) begin
    st09_first <= st08_first;
    st09_last <= st08_last;
    st09_frame <= st08_frame;
    st09_detail_sum <= detail_sum;
    st09_detail_carry <= detail_carry;
    st09_centre <= st08_centre;
    st09_minimum <= st08_minimum;
    st09_maximum <= st08_maximum;
  end

  // Stage 10: coring and rounding, clamp bounds
  logic [PAIR_PIXELS-1:0][DETAIL_BITS-1:0] rounded;
  pixel_pair_t                             lower;
  pixel_pair_t                             upper;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st10
    logic [PIXEL_BITS:0] upper_sum;

    shp_coring u_coring (
      .detail_sum   (st09_detail_sum[p]),
      .detail_carry (st09_detail_carry[p]),
      .threshold    (shadow_threshold),
      .above_offset (shadow_above_offset),
      .below_offset (shadow_below_offset),
      .half         (shadow_half),
      .rounded      (rounded[p])
    );

    // Widen the neighbourhood by the overshoot, within the pixel range
    assign lower[p] = (st09_minimum[p] > shadow_overshoot) ? st09_minimum[p] - shadow_overshoot : '0;
    assign upper_sum = {1'b0, st09_maximum[p]} + {1'b0, shadow_overshoot};
    assign upper[p] = upper_sum[PIXEL_BITS] ? '1 : upper_sum[PIXEL_BITS-1:0];
  end

  logic [PAIR_PIXELS-1:0][DETAIL_BITS-1:0] st10_rounded;
  pixel_pair_t                             st10_centre;
  pixel_pair_t                             st10_lower;
  pixel_pair_t                             st10_upper;

  always_ff @(posedge clock_st10) begin
    st10_first <= st09_first;
    st10_last <= st09_last;
    st10_frame <= st09_frame;
    st10_rounded <= rounded;
    st10_centre <= st09_centre;
    st10_lower <= lower;
    st10_upper <= upper;
  end

  // Stage 11: sharpened pixels
  pixel_pair_t sharpened;

  for (genvar p = 0; p < PAIR_PIXELS; p++) begin : gen_st11
    shp_output_stage u_output_stage (
      .rounded (st10_rounded[p]),
      .centre  (st10_centre[p]),
      .lower   (st10_lower[p]),
      .upper   (st10_upper[p]),
      .shift   (shadow_shift[p]),
      .pixel   (sharpened[p])
    );
  end

  pixel_pair_t st11_pixels;

  // Load zeros whenever no beat leaves, so the stream reads zero between beats
  always_ff @(posedge clock_st11) begin
    if (!rst_n || !st10_valid || st10_dropped) begin
      st11_valid <= 1'b0;
      st11_first <= 1'b0;
      st11_last <= 1'b0;
      st11_pixels <= '0;
    end else begin
      st11_valid <= 1'b1;
      st11_first <= st10_first;
      st11_last <= st10_last;
      st11_pixels <= sharpened;
    end
  end

  assign m_tvalid = st11_valid;
  assign m_tdata = st11_pixels;
  assign m_tuser = st11_first;
  assign m_tlast = st11_last;

  // Check the neighbours
  logic token_loading;

  assign token_loading = st03_token || st04_token || st05_token || st06_token || st07_token || st08_token || st09_token;

  assert property (@(posedge clk) disable iff (!rst_n) m_tvalid || (m_tdata == '0 && !m_tuser && !m_tlast));
  assert property (@(posedge clk) disable iff (!rst_n) !(win_token && token_loading));

endmodule
