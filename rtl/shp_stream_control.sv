// Stream control

module shp_stream_control
  import shp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      s_tvalid,
  input  logic [BEAT_BITS-1:0]      s_tdata,
  input  logic                      s_tuser,
  input  logic                      s_tlast,

  input  logic [WIDTH_BITS-2:0]     staging_line_beats,
  input  logic [HEIGHT_BITS-1:0]    staging_frame_height,
  input  logic                      update_ready,
  input  logic                      configured,
  output logic                      take_update,
  output logic [ERRORS-1:0]         error_event,
  output logic                      drop_valid,
  output logic                      drop_frame,

  output logic                      store_valid,
  output logic [BEAT_BITS-1:0]      store_data,
  output logic [2:0]                store_position,
  output logic [8:0]                store_word,
  output logic                      store_word_end,
  output logic                      store_line_end,
  output logic [1:0]                store_slot,

  output logic                      line_push,
  output logic                      line_frame,
  output logic [WIDTH_BITS-2:0]     line_beats,
  output logic [8:0]                line_last_word,
  output logic [1:0]                line_slot,
  output logic [1:0]                line_mode,
  output logic                      line_replica,
  output logic                      line_waits,
  output logic                      take,

  output logic                      window_start,
  output logic                      window_complete,
  output logic                      window_pair_zero,
  output logic                      window_replica,
  output logic                      window_replica_form,
  output logic                      window_live,
  output logic                      window_first,
  output logic                      window_frame,
  output logic                      window_token,
  output logic [BEAT_BITS-1:0]      live_pixels
);

  localparam int BEAT_INDEX_BITS = WIDTH_BITS - 1;
  localparam int ROW_INDEX_BITS = HEIGHT_BITS - 1;
  localparam int WORD_INDEX_BITS = 9;

  // Buffered line modes, as in shp_line_buffer
  localparam logic [1:0] MODE_FULL = 2'd0;
  localparam logic [1:0] MODE_ROW_TWO = 2'd1;
  localparam logic [1:0] MODE_ROW_THREE = 2'd2;
  localparam logic [1:0] MODE_LAST = 2'd3;

  typedef enum logic [1:0] {
    WAITING,
    IN_FRAME,
    AFTER_FRAME
  } frame_state_t;

  typedef enum logic [1:0] {
    REPLICA_IDLE,
    REPLICA_FIRST,
    REPLICA_SECOND,
    REPLICA_TAIL
  } replica_state_t;

  logic                       st01_valid;
  logic [BEAT_BITS-1:0]       st01_data;
  logic                       st01_user;
  logic                       st01_last;

  frame_state_t               frame_state;
  logic [ROW_INDEX_BITS-1:0]  row;
  logic                       row_zero;
  logic                       row_one;
  logic                       row_two;
  logic                       row_window;
  logic                       row_final;
  logic [BEAT_INDEX_BITS-1:0] beat;
  logic                       beat_zero;
  logic                       beat_one;
  logic                       beat_final;
  logic [2:0]                 position;
  logic [WORD_INDEX_BITS-1:0] word;
  logic [1:0]                 write_slot;
  logic                       frame_tag;
  logic [WORD_INDEX_BITS-1:0] frame_last_word;

  logic                       shadow_clock;
  logic [BEAT_INDEX_BITS-1:0] frame_beats;
  logic [HEIGHT_BITS-1:0]     frame_rows;

  replica_state_t             replica_state;
  logic [BEAT_INDEX_BITS-1:0] replica_beat;
  logic                       replica_beat_zero;
  logic                       replica_beat_one;
  logic                       replica_beat_final;
  logic [BEAT_INDEX_BITS-1:0] replica_beats;
  logic [WIDTH_BITS-1:0]      replica_remaining;
  logic                       replica_tag;
  logic                       live_replica;
  logic                       token_pending;

  logic                       in_frame;
  logic                       starting;
  logic                       allowed;
  logic                       too_early;
  logic                       too_early_staged;
  logic                       too_early_shadow;
  logic [WIDTH_BITS-1:0]      replica_remaining_next;
  logic [BEAT_INDEX_BITS-1:0] frame_beats_next;
  logic                       running_beat;
  logic                       running_broken;
  logic                       accepted;
  logic                       frame_beat;
  logic                       beat_zero_here;
  logic                       beat_final_here;
  logic                       row_zero_here;
  logic                       row_one_here;
  logic                       row_two_here;
  logic                       row_final_here;
  logic [2:0]                 position_here;
  logic [WORD_INDEX_BITS-1:0] word_here;
  logic                       early_tlast;
  logic                       missing_tlast;
  logic                       early_tuser;
  logic                       extra_line;
  logic                       early_frame;
  logic                       line_broken;
  logic                       good_beat;
  logic                       line_end;
  logic                       frame_end;
  logic                       row_push;
  logic [BEAT_INDEX_BITS-1:0] beat_next;
  logic [2:0]                 position_next;
  logic [WORD_INDEX_BITS-1:0] word_next;
  logic [ROW_INDEX_BITS-1:0]  row_next;
  logic                       live_take;
  logic                       replica_take;
  logic                       live_window;
  logic                       live_replica_now;
  logic                       replica_line_end;
  logic [BEAT_INDEX_BITS-1:0] replica_limit;
  logic [BEAT_INDEX_BITS-1:0] replica_beat_next;
  logic                       token_request;

  // Register the input
  // Leave the input register ungated so that every stream input lands directly on a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st01_valid <= 1'b0;
    end else begin
      st01_valid <= s_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    st01_data <= s_tdata;
    st01_user <= s_tuser;
    st01_last <= s_tlast;
  end

  // Start a frame and take the update
  assign in_frame = frame_state == IN_FRAME;
  assign starting = st01_valid & st01_user;
  assign take_update = starting & update_ready;
  assign allowed = configured | take_update;
  assign too_early = take_update ? too_early_staged : too_early_shadow;
  assign accepted = starting
                  & (update_ready ? !too_early_staged : (configured & !too_early_shadow));

  // Place the beat in its frame
  // An accepted TUSER beat is beat 0 of row 0 whatever the counters hold.
  assign frame_beat = st01_valid & (accepted | (in_frame & !st01_user));
  assign beat_zero_here = accepted | beat_zero;
  assign beat_final_here = !accepted & beat_final;
  assign row_zero_here = accepted | row_zero;
  assign row_one_here = !accepted & row_one;
  assign row_two_here = !accepted & row_two;
  assign row_final_here = !accepted & row_final;
  assign position_here = accepted ? '0 : position;
  assign word_here = accepted ? '0 : word;

  // Detect errors
  assign early_tlast = frame_beat & st01_last & !beat_final_here;
  assign missing_tlast = frame_beat & !st01_last & beat_final_here;
  assign early_tuser = starting & in_frame;
  assign extra_line = st01_valid & !st01_user & (frame_state == AFTER_FRAME);
  assign early_frame = starting & allowed & too_early;
  assign line_broken = early_tlast | missing_tlast;

  always_comb begin
    error_event = '0;
    error_event[ERROR_EARLY_TLAST] = early_tlast;
    error_event[ERROR_MISSING_TLAST] = missing_tlast;
    error_event[ERROR_EARLY_TUSER] = early_tuser;
    error_event[ERROR_EXTRA_LINE] = extra_line;
    error_event[ERROR_EARLY_FRAME] = early_frame;
  end

  // Break the running frame
  // A frame that breaks on its own TUSER beat has nothing downstream, so it raises no drop.
  assign running_beat = st01_valid & in_frame & !st01_user;
  assign running_broken = running_beat & (st01_last != beat_final);
  assign drop_valid = early_tuser | running_broken;
  assign drop_frame = frame_tag;

  // Mark good beats and line ends
  assign good_beat = frame_beat & !line_broken;
  assign line_end = good_beat & st01_last;
  assign frame_end = line_end & row_final_here;

  // Count to the next beat
  // The ring refuses widths under 32 pixels and heights under 4 lines, so the beat after an
  // accepted TUSER beat is never the last of its line or frame.
  always_comb begin
    beat_next = beat + 1'b1;
    position_next = (position == 3'd5) ? 3'd0 : position + 3'd1;
    word_next = (position == 3'd5) ? word + 1'b1 : word;
    row_next = row;
    if (st01_last) begin
      beat_next = '0;
      position_next = '0;
      word_next = '0;
      row_next = row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      beat_zero <= 1'b1;
      beat_one <= 1'b0;
      beat_final <= 1'b0;
      position <= '0;
      word <= '0;
      row <= '0;
      row_zero <= 1'b1;
      row_one <= 1'b0;
      row_two <= 1'b0;
      row_window <= 1'b0;
      row_final <= 1'b0;
    end else if (accepted) begin
      beat <= BEAT_INDEX_BITS'(1);
      beat_zero <= 1'b0;
      beat_one <= 1'b1;
      beat_final <= 1'b0;
      position <= 3'd1;
      word <= '0;
      row <= '0;
      row_zero <= 1'b1;
      row_one <= 1'b0;
      row_two <= 1'b0;
      row_window <= 1'b0;
      row_final <= 1'b0;
    end else if (good_beat) begin
      beat <= beat_next;
      beat_zero <= beat_next == '0;
      beat_one <= beat_next == BEAT_INDEX_BITS'(1);
      beat_final <= beat_next == frame_beats - 1'b1;
      position <= position_next;
      word <= word_next;
      row <= row_next;
      row_zero <= row_next == '0;
      row_one <= row_next == ROW_INDEX_BITS'(1);
      row_two <= row_next == ROW_INDEX_BITS'(2);
      row_window <= row_next >= ROW_INDEX_BITS'(2);
      row_final <= {1'b0, row_next} == frame_rows - 1'b1;
    end
  end

  // Track the frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= WAITING;
    end else if (accepted & !early_tlast) begin
      frame_state <= IN_FRAME;
    end else if (starting | line_broken | extra_line) begin
      frame_state <= WAITING;
    end else if (frame_end) begin
      frame_state <= AFTER_FRAME;
    end
  end

  // Slot rotation and frame tag
  // A new frame takes the complement of the last completed frame's tag, so a drop can never
  // reach the replica lines of that frame, even after frames that broke in their first rows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      frame_tag <= 1'b0;
    end else begin
      if (line_end) begin
        write_slot <= write_slot + 1'b1;
      end
      if (accepted) begin
        frame_tag <= !replica_tag;
      end
    end
  end

  // Learn the last word index from row 0
  always_ff @(posedge clk) begin
    if (line_end & row_zero_here) begin
      frame_last_word <= word_here;
    end
  end

  // Load the size shadows
  shp_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (take_update),
    .test_enable (scan_en),
    .gclk        (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    frame_beats <= staging_line_beats;
    frame_rows <= staging_frame_height;
  end

  // Drive the store port
  assign store_valid = good_beat;
  assign store_data = st01_data;
  assign store_position = position_here;
  assign store_word = word_here;
  assign store_word_end = good_beat & (st01_last | (position_here == 3'd5));
  assign store_line_end = line_end;
  assign store_slot = write_slot;

  // Queue the buffered lines
  // Row i+1 is queued at the first beat of row i, the first replica line at the first beat
  // of the last row and the second at the last TLAST.
  assign row_push = good_beat & beat_zero_here & !row_zero_here;
  assign line_push = row_push | frame_end;
  assign line_frame = frame_tag;
  assign line_beats = frame_beats;
  assign line_last_word = frame_last_word;
  assign line_slot = write_slot;
  assign line_replica = frame_end | row_final_here;
  assign line_waits = !frame_end;

  always_comb begin
    if (frame_end) begin
      line_mode = MODE_LAST;
    end else if (row_final_here) begin
      line_mode = MODE_FULL;
    end else if (row_one_here) begin
      line_mode = MODE_ROW_TWO;
    end else if (row_two_here) begin
      line_mode = MODE_ROW_THREE;
    end else begin
      line_mode = MODE_FULL;
    end
  end

  // Consume buffered words
  // Raise a live take on every stage-1 beat of rows 2 and later, error beats included,
  // because the line buffer drops the broken frame's lines anyway.
  assign live_take = st01_valid & in_frame & row_window;
  assign replica_take = (replica_state == REPLICA_FIRST) | (replica_state == REPLICA_SECOND);
  assign take = live_take | replica_take;

  // Decode window events
  assign live_window = running_beat & !running_broken & row_window;
  assign live_replica_now = live_replica & !drop_valid;
  assign replica_line_end = ((replica_state == REPLICA_SECOND) & replica_beat_zero)
                          | (replica_state == REPLICA_TAIL);
  assign window_start = (live_window & beat_zero)
                      | (replica_take & replica_beat_zero);
  assign window_complete = (live_window & !beat_zero)
                         | (replica_take & !replica_beat_zero);
  assign window_replica = live_replica_now | replica_line_end;

  // Steer the window data from registered flags only
  // Whenever the window register loads, these agree with the decoded events above, so the
  // stage-1 decode reaches only the gate enables and the valid flags.
  assign window_pair_zero = replica_take ? replica_beat_one : beat_one;
  assign window_replica_form = live_replica | replica_line_end;
  assign window_live = !replica_take;
  assign window_first = live_window & row_two & beat_one;
  assign window_frame = window_replica
                      ? (live_replica_now ? frame_tag : replica_tag)
                      : (live_window ? frame_tag : replica_tag);
  assign live_pixels = st01_data;

  // Flag the replica beat of a live line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_replica <= 1'b0;
    end else begin
      live_replica <= line_end & row_window & !accepted;
    end
  end

  // Run the replica lines
  assign replica_limit = frame_end ? frame_beats : replica_beats;
  assign replica_beat_next = (frame_end | replica_beat_final) ? '0 : replica_beat + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replica_state <= REPLICA_IDLE;
      replica_beat <= '0;
      replica_beat_zero <= 1'b1;
      replica_beat_one <= 1'b0;
      replica_beat_final <= 1'b0;
      replica_remaining <= '0;
      replica_tag <= 1'b0;
    end else begin
      replica_remaining <= replica_remaining_next;
      if (frame_end) begin
        replica_state <= REPLICA_FIRST;
        replica_tag <= frame_tag;
      end else begin
        case (replica_state)
          REPLICA_FIRST: begin
            if (replica_beat_final) begin
              replica_state <= REPLICA_SECOND;
            end
          end
          REPLICA_SECOND: begin
            if (replica_beat_final) begin
              replica_state <= REPLICA_TAIL;
            end
          end
          REPLICA_TAIL: begin
            replica_state <= REPLICA_IDLE;
          end
          default: begin
            replica_state <= REPLICA_IDLE;
          end
        endcase
      end
      if (frame_end | replica_take) begin
        replica_beat <= replica_beat_next;
        replica_beat_zero <= replica_beat_next == '0;
        replica_beat_one <= replica_beat_next == BEAT_INDEX_BITS'(1);
        replica_beat_final <= replica_beat_next == replica_limit - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      replica_beats <= frame_beats;
    end
  end

  // Compare the replica cycles left with twice a width, one cycle ahead
  // Staging is stable for at least two cycles before update_ready can rise, so comparing it a
  // cycle early is exact and keeps the ring crossing off the frame decode.
  assign replica_remaining_next = frame_end
                                ? {frame_beats, 1'b0}
                                : replica_remaining - WIDTH_BITS'(replica_remaining != '0);
  assign frame_beats_next = take_update ? staging_line_beats : frame_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      too_early_staged <= 1'b0;
      too_early_shadow <= 1'b0;
    end else begin
      too_early_staged <= replica_remaining_next > {staging_line_beats, 1'b0};
      too_early_shadow <= replica_remaining_next > {frame_beats_next, 1'b0};
    end
  end

  // Load token
  // The token waits until no replica beat of an earlier frame is left, so it enters the
  // window register one cycle after that frame's last window.
  assign token_request = token_pending | take_update;
  assign window_token = token_request & (replica_state == REPLICA_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
    end else begin
      token_pending <= token_request & !window_token;
    end
  end

  // Check invariants
  assert property (@(posedge clk) disable iff (!rst_n) !frame_end | (replica_state == REPLICA_IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) !(live_take & replica_take));

endmodule
