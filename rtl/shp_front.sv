// Front end

module shp_front
  import shp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   s_tvalid,
  input  logic [BEAT_BITS-1:0]   s_tdata,
  input  logic                   s_tuser,
  input  logic                   s_tlast,

  // Only the frame size is read here, and the datapath reads the other fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                staging,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   update_ready,
  input  logic                   configured,
  output logic                   take_update,
  output logic [ERRORS-1:0]      error_event,

  output logic                   win_valid,
  output logic [WINDOW_BITS-1:0] win_pixels,
  output logic                   win_first,
  output logic                   win_last,
  output logic                   win_frame,
  output logic                   win_token,
  output logic                   drop_valid,
  output logic                   drop_frame
);

  logic                                  store_valid;
  logic [BEAT_BITS-1:0]                  store_data;
  logic [2:0]                            store_position;
  logic [8:0]                            store_word;
  logic                                  store_word_end;
  logic                                  store_line_end;
  logic [1:0]                            store_slot;
  logic                                  line_push;
  logic                                  line_frame;
  logic [WIDTH_BITS-2:0]                 line_beats;
  logic [8:0]                            line_last_word;
  logic [1:0]                            line_slot;
  logic [1:0]                            line_mode;
  logic                                  line_replica;
  logic                                  line_waits;
  logic                                  take;
  logic                                  window_start;
  logic                                  window_complete;
  logic                                  window_pair_zero;
  logic                                  window_replica;
  logic                                  window_replica_form;
  logic                                  window_live;
  logic                                  window_first;
  logic                                  window_frame;
  logic                                  window_token;
  logic [BEAT_BITS-1:0]                  live_pixels;
  logic [WINDOW_ROWS-2:0][BEAT_BITS-1:0] row_pixels;

  shp_stream_control u_stream_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s_tvalid             (s_tvalid),
    .s_tdata              (s_tdata),
    .s_tuser              (s_tuser),
    .s_tlast              (s_tlast),
    .staging_line_beats   (staging.line_width[WIDTH_BITS-1:1]),
    .staging_frame_height (staging.frame_height),
    .update_ready         (update_ready),
    .configured           (configured),
    .take_update          (take_update),
    .error_event          (error_event),
    .drop_valid           (drop_valid),
    .drop_frame           (drop_frame),
    .store_valid          (store_valid),
    .store_data           (store_data),
    .store_position       (store_position),
    .store_word           (store_word),
    .store_word_end       (store_word_end),
    .store_line_end       (store_line_end),
    .store_slot           (store_slot),
    .line_push            (line_push),
    .line_frame           (line_frame),
    .line_beats           (line_beats),
    .line_last_word       (line_last_word),
    .line_slot            (line_slot),
    .line_mode            (line_mode),
    .line_replica         (line_replica),
    .line_waits           (line_waits),
    .take                 (take),
    .window_start         (window_start),
    .window_complete      (window_complete),
    .window_pair_zero     (window_pair_zero),
    .window_replica       (window_replica),
    .window_replica_form  (window_replica_form),
    .window_live          (window_live),
    .window_first         (window_first),
    .window_frame         (window_frame),
    .window_token         (window_token),
    .live_pixels          (live_pixels)
  );

  shp_line_buffer u_line_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .store_valid    (store_valid),
    .store_data     (store_data),
    .store_position (store_position),
    .store_word     (store_word),
    .store_word_end (store_word_end),
    .store_line_end (store_line_end),
    .store_slot     (store_slot),
    .line_push      (line_push),
    .line_frame     (line_frame),
    .line_beats     (line_beats),
    .line_last_word (line_last_word),
    .line_slot      (line_slot),
    .line_mode      (line_mode),
    .line_replica   (line_replica),
    .line_waits     (line_waits),
    .take           (take),
    .drop_valid     (drop_valid),
    .drop_frame     (drop_frame),
    .row_pixels     (row_pixels)
  );

  shp_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .window_start     (window_start),
    .window_complete  (window_complete),
    .window_pair_zero (window_pair_zero),
    .window_replica      (window_replica),
    .window_replica_form (window_replica_form),
    .window_live      (window_live),
    .window_first     (window_first),
    .window_frame     (window_frame),
    .window_token     (window_token),
    .live_pixels      (live_pixels),
    .row_pixels       (row_pixels),
    .win_valid        (win_valid),
    .win_pixels       (win_pixels),
    .win_first        (win_first),
    .win_last         (win_last),
    .win_frame        (win_frame),
    .win_token        (win_token)
  );

endmodule
