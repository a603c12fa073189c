// Sharpener top

module shp
  import shp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_tvalid,
  input  logic [19:0] s_tdata,
  input  logic        s_tuser,
  input  logic        s_tlast,
  output logic        m_tvalid,
  output logic [19:0] m_tdata,
  output logic        m_tuser,
  output logic        m_tlast,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  logic pixel_reset_n;
  logic ring_reset_n;

  shp_reset_sync u_pixel_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (pixel_reset_n)
  );

  shp_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // Ring to pixel
  config_t staging;
  logic    update_request;

  // Pixel to ring
  logic              update_ready;
  logic              configured;
  logic              update_busy;
  logic              update_acknowledge;
  logic [ERRORS-1:0] error_status;

  // Front end to datapath
  logic                   take_update;
  logic [ERRORS-1:0]      error_event;
  logic                   win_valid;
  logic [WINDOW_BITS-1:0] win_pixels;
  logic                   win_first;
  logic                   win_last;
  logic                   win_frame;
  logic                   win_token;
  logic                   drop_valid;
  logic                   drop_frame;
  logic                   token_done;

  // Stream control, line buffer and window
  shp_front u_front (
    .clk          (clk),
    .rst_n        (pixel_reset_n),
    .scan_en      (scan_en),
    .s_tvalid     (s_tvalid),
    .s_tdata      (s_tdata),
    .s_tuser      (s_tuser),
    .s_tlast      (s_tlast),
    .staging      (staging),
    .update_ready (update_ready),
    .configured   (configured),
    .take_update  (take_update),
    .error_event  (error_event),
    .win_valid    (win_valid),
    .win_pixels   (win_pixels),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_frame    (win_frame),
    .win_token    (win_token),
    .drop_valid   (drop_valid),
    .drop_frame   (drop_frame)
  );

  // Sharpening pipeline
  shp_datapath u_datapath (
    .clk        (clk),
    .rst_n      (pixel_reset_n),
    .scan_en    (scan_en),
    .win_valid  (win_valid),
    .win_pixels (win_pixels),
    .win_first  (win_first),
    .win_last   (win_last),
    .win_frame  (win_frame),
    .win_token  (win_token),
    .drop_valid (drop_valid),
    .drop_frame (drop_frame),
    .staging    (staging),
    .token_done (token_done),
    .m_tvalid   (m_tvalid),
    .m_tdata    (m_tdata),
    .m_tuser    (m_tuser),
    .m_tlast    (m_tlast)
  );

  // Update handshake and status
  shp_update u_update (
    .clk                (clk),
    .rst_n              (pixel_reset_n),
    .update_request     (update_request),
    .take_update        (take_update),
    .token_done         (token_done),
    .error_event        (error_event),
    .update_ready       (update_ready),
    .configured         (configured),
    .update_busy        (update_busy),
    .update_acknowledge (update_acknowledge),
    .error_status       (error_status)
  );

  // Register ring
  shp_ring_node u_ring (
    .ring_clk           (ring_clk),
    .rst_n              (ring_reset_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .update_busy        (update_busy),
    .update_acknowledge (update_acknowledge),
    .configured         (configured),
    .error_status       (error_status),
    .update_request     (update_request),
    .staging            (staging)
  );

  // The flow stitches the scan chains and drives scan_out
  assign scan_out = '0;

endmodule
