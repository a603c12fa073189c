// Line buffer

module shp_line_buffer
  import shp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  store_valid,
  input  logic [BEAT_BITS-1:0]                  store_data,
  input  logic [2:0]                            store_position,
  input  logic [8:0]                            store_word,
  input  logic                                  store_word_end,
  input  logic                                  store_line_end,
  input  logic [1:0]                            store_slot,

  input  logic                                  line_push,
  input  logic                                  line_frame,
  input  logic [WIDTH_BITS-2:0]                 line_beats,
  input  logic [8:0]                            line_last_word,
  input  logic [1:0]                            line_slot,
  input  logic [1:0]                            line_mode,
  input  logic                                  line_replica,
  input  logic                                  line_waits,

  input  logic                                  take,
  input  logic                                  drop_valid,
  input  logic                                  drop_frame,

  output logic [WINDOW_ROWS-2:0][BEAT_BITS-1:0] row_pixels
);

  localparam int WORD_BITS = WORD_PIXELS * PIXEL_BITS;
  localparam int WORD_INDEX_BITS = 9;
  localparam int LINE_BEAT_BITS = WIDTH_BITS - 1;
  localparam int SIDES = 2;

  // Buffered line modes, as in shp_stream_control
  localparam logic [1:0] MODE_FULL = 2'd0;
  localparam logic [1:0] MODE_ROW_TWO = 2'd1;
  localparam logic [1:0] MODE_ROW_THREE = 2'd2;
  localparam logic [1:0] MODE_LAST = 2'd3;

  typedef struct packed {
    logic                       frame;
    logic [LINE_BEAT_BITS-1:0]  beats;
    logic [WORD_INDEX_BITS-1:0] last_word;
    logic [1:0]                 slot;
    logic [1:0]                 mode;
    logic [SLOTS-1:0]           mask;
    logic                       replica;
    logic                       waits;
  } line_t;

  // Look up the row age of each window row, 0 for the newest
  function automatic logic [1:0] row_age(input logic [1:0] mode, input int window_row);
    logic [3:0][1:0] ages;
    case (mode)
      MODE_ROW_TWO: ages = {2'd0, 2'd1, 2'd1, 2'd1};
      MODE_ROW_THREE: ages = {2'd0, 2'd1, 2'd2, 2'd2};
      MODE_LAST: ages = {2'd0, 2'd0, 2'd1, 2'd2};
      MODE_FULL: ages = {2'd0, 2'd1, 2'd2, 2'd3};
    endcase
    return ages[window_row];
  endfunction

  // Mark the slots that a line reads
  function automatic logic [SLOTS-1:0] read_mask(input logic [1:0] mode, input logic [1:0] newest);
    logic [SLOTS-1:0] ages;
    logic [SLOTS-1:0] mask;
    logic [1:0] slot;
    case (mode)
      MODE_ROW_TWO: ages = 4'b0011;
      MODE_ROW_THREE: ages = 4'b0111;
      MODE_LAST: ages = 4'b0111;
      MODE_FULL: ages = 4'b1111;
    endcase
    for (int age = 0; age < SLOTS; age++) begin
      slot = newest - 2'(age);
      mask[slot] = ages[age];
    end
    return mask;
  endfunction

  // Line queue and consumer
  logic                                   active_valid;
  line_t                                  active_line;
  logic                                   queued_valid;
  line_t                                  queued_line;
  logic [WINDOW_ROWS-2:0][1:0]            active_select;
  logic [2:0]                             take_position;
  logic [LINE_BEAT_BITS-1:0]              take_left;
  logic                                   take_last;
  logic                                   take_near_last;

  // Next two words to read, by queue position (0 active, 1 queued, 2 not yet queued)
  logic [1:0]                             read_now_line;
  logic [WORD_INDEX_BITS-1:0]             read_now_word;
  logic [1:0]                             read_after_line;
  logic [WORD_INDEX_BITS-1:0]             read_after_word;

  // Read pipeline
  logic                                   pin_read;
  logic                                   pin_conditional;
  logic                                   pin_frame;
  logic [SLOTS-1:0]                       pin_mask;
  logic                                   pin_side;
  logic                                   land_valid;
  logic                                   land_frame;
  logic [SLOTS-1:0]                       land_mask;
  logic                                   land_side;
  logic                                   unpack_valid;
  logic                                   unpack_frame;
  logic [WORD_BITS-1:0]                   unpack_word [SLOTS];
  logic                                   capture_valid;
  logic                                   capture_frame;
  logic [SLOTS-1:0]                       capture_mask;

  // Write pipeline
  logic [WORD_BEATS-2:0][BEAT_BITS-1:0]   packing;
  logic [WORD_INDEX_BITS-1:0]             packed_words;
  logic [SIDES-1:0]                       hold_valid;
  logic [SIDES-1:0][1:0]                  hold_slot;
  logic [SIDES-1:0][RAM_ADDRESS_BITS-1:0] hold_address;
  logic [WORD_BITS-1:0]                   hold_word [SIDES];
  logic [SIDES-1:0]                       pin_write;

  // Macro pins
  logic [MACROS-1:0]                      ram_read;
  logic [MACROS-1:0]                      ram_read_if_take;
  logic [MACROS-1:0]                      ram_write;
  logic [RAM_ADDRESS_BITS-1:0]           pin_address;
  logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0] ram_address;
  logic [MACROS-1:0]                      ram_enable;
  logic [MACROS-1:0][RAM_DATA_BITS-1:0]   ram_rdata;

  // Clocks
  logic                                   packing_clock;
  logic [SIDES-1:0]                       hold_clock;
  logic [SLOTS-1:0]                       capture_clock;
  logic [SLOTS-1:0]                       unpack_clock;

  // Drop applied one cycle late
  logic                                   dropping;
  logic                                   dropping_frame;

  // Next-state values
  logic                                   active_dropped;
  logic                                   queued_dropped;
  logic                                   active_live;
  logic                                   queued_live;
  logic                                   pin_dropped;
  logic                                   word_end;
  logic                                   pop;
  logic                                   line_done;
  logic                                   advance;
  logic                                   access;
  logic                                   performed;
  logic                                   landing;
  logic                                   unpack_live;
  logic                                   capture_live;
  logic                                   unpack_keep;
  logic                                   unpack_from_capture;
  logic                                   unpack_from_landing;
  logic                                   capture_keep;
  logic                                   capture_from_landing;
  logic                                   unpack_valid_next;
  logic                                   capture_valid_next;
  logic [SLOTS-1:0][WORD_BITS-1:0]        landing_word;
  line_t                                  pushed_line;
  logic                                   kept_active_valid;
  line_t                                  kept_active_line;
  logic                                   kept_queued_valid;
  line_t                                  kept_queued_line;
  logic                                   push_active;
  logic                                   push_queued;
  logic                                   active_loaded;
  logic                                   active_valid_next;
  line_t                                  active_line_next;
  logic                                   queued_valid_next;
  line_t                                  queued_line_next;
  logic [2:0]                             take_position_next;
  logic [LINE_BEAT_BITS-1:0]              take_left_next;
  logic                                   take_last_next;
  logic                                   take_near_last_next;
  logic                                   after_last;
  logic [1:0]                             following_line;
  logic [WORD_INDEX_BITS-1:0]             following_word;
  logic [1:0]                             read_now_line_next;
  logic [WORD_INDEX_BITS-1:0]             read_now_word_next;
  logic [1:0]                             read_after_line_next;
  logic [WORD_INDEX_BITS-1:0]             read_after_word_next;
  logic                                   row_start;
  logic [WORD_INDEX_BITS-1:0]             packed_words_next;
  logic [SIDES-1:0]                       hold_load;
  logic [SIDES-1:0]                       hold_ready;
  logic [SIDES-1:0]                       hold_valid_next;
  logic [SIDES-1:0][1:0]                  hold_slot_next;
  logic [SIDES-1:0][RAM_ADDRESS_BITS-1:0] hold_address_next;
  logic [WORD_BEATS-1:0][BEAT_BITS-1:0]   stored_word;
  logic [1:0]                             candidate_line [2];
  logic [WORD_INDEX_BITS-1:0]             candidate_word [2];
  logic [1:0]                             candidate_exists;
  logic [1:0]                             candidate_ready;
  line_t                                  candidate_desc [2];
  logic                                   target_ready;
  logic                                   target_frame;
  logic [SLOTS-1:0]                       target_mask;
  logic [WORD_INDEX_BITS-1:0]             target_word;
  logic                                   pin_sure;
  logic                                   pin_live;
  logic                                   head_pops;
  logic [2:0]                             stored_count;
  logic [2:0]                             committed_idle;
  logic [2:0]                             committed_take;
  logic                                   pops_idle;
  logic                                   pops_take;
  logic                                   certain_idle;
  logic                                   certain_take;
  logic                                   conditional_idle;
  logic                                   conditional_take;
  logic                                   read_certain;
  logic                                   read_conditional;
  logic                                   read_next;
  logic [SIDES-1:0]                       write_next;
  logic [MACROS-1:0]                      ram_read_next;
  logic [MACROS-1:0]                      ram_read_if_take_next;
  logic [MACROS-1:0]                      ram_write_next;
  logic [SLOTS-1:0][BEAT_BITS-1:0]        slot_pixels;

  // Apply drops one cycle late
  // A broken frame makes no take after its break, and no line with its tag can be queued
  // within 16 cycles, so the delay is safe and keeps the stage-1 decode off the reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      dropping_frame <= 1'b0;
    end else begin
      dropping <= drop_valid;
      dropping_frame <= drop_frame;
    end
  end

  assign active_dropped = dropping & active_valid & (active_line.frame == dropping_frame);
  assign queued_dropped = dropping & queued_valid & (queued_line.frame == dropping_frame);
  assign active_live = active_valid & !active_dropped;
  assign queued_live = queued_valid & !queued_dropped;
  assign pin_dropped = dropping & (pin_frame == dropping_frame);
  assign landing = land_valid & !(dropping & (land_frame == dropping_frame));
  assign unpack_live = unpack_valid & !(dropping & (unpack_frame == dropping_frame));
  assign capture_live = capture_valid & !(dropping & (capture_frame == dropping_frame));

  // Decode consumer events
  assign word_end = (take_position == 3'd5) | take_last;
  assign pop = take & word_end;
  assign line_done = take & take_last;
  assign advance = line_done & active_live;

  // Resolve the read in flight
  // A conditional read goes ahead only with a take in its own cycle, which is then a pop, so
  // it never lands in a full buffer.
  assign access = pin_read & (!pin_conditional | take);
  assign performed = access & !pin_dropped;

  // Capture and unpack words
  assign unpack_keep = unpack_live & !pop;
  assign unpack_from_capture = !unpack_keep & capture_live;
  assign unpack_from_landing = !unpack_keep & !capture_live & landing;
  assign capture_keep = unpack_keep & capture_live;
  assign capture_from_landing = landing & (unpack_keep | capture_live);
  assign unpack_valid_next = unpack_keep | capture_live | landing;
  assign capture_valid_next = capture_keep | capture_from_landing;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      landing_word[slot] = land_side
                         ? ram_rdata[2*slot+1][WORD_BITS-1:0]
                         : ram_rdata[2*slot][WORD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      unpack_valid <= unpack_valid_next;
      capture_valid <= capture_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (unpack_from_capture) begin
      unpack_frame <= capture_frame;
    end else if (unpack_from_landing) begin
      unpack_frame <= land_frame;
    end
    if (capture_from_landing) begin
      capture_frame <= land_frame;
      capture_mask <= land_mask;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [WORD_BITS-1:0] capture_register;
    logic [WORD_BITS-1:0] unpack_register;

    shp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_from_landing & land_mask[slot]),
      .test_enable (scan_en),
      .gclk        (capture_clock[slot])
    );

    shp_clock_gate u_unpack_gate (
      .clk         (clk),
      .enable      ((unpack_from_capture & capture_mask[slot])
                    | (unpack_from_landing & land_mask[slot])),
      .test_enable (scan_en),
      .gclk        (unpack_clock[slot])
    );

    always_ff @(posedge capture_clock[slot]) begin
      capture_register <= landing_word[slot];
    end

    // Steer by the registered capture_valid, which matches the load decision because a drop
    // only ever removes the newest words. This keeps a thousand-load select on a flop.
    always_ff @(posedge unpack_clock[slot]) begin
      unpack_register <= capture_valid ? capture_register : landing_word[slot];
    end

    assign unpack_word[slot] = unpack_register;
  end

  // Queue the lines
  assign pushed_line.frame = line_frame;
  assign pushed_line.beats = line_beats;
  assign pushed_line.last_word = line_last_word;
  assign pushed_line.slot = line_slot;
  assign pushed_line.mode = line_mode;
  assign pushed_line.mask = read_mask(line_mode, line_slot);
  assign pushed_line.replica = line_replica;
  assign pushed_line.waits = line_waits;

  assign kept_active_valid = advance ? queued_live : active_live;
  assign kept_active_line = advance ? queued_line : active_line;
  assign kept_queued_valid = !advance & queued_live;
  assign kept_queued_line = queued_line;
  assign push_active = line_push & !kept_active_valid;
  assign push_queued = line_push & kept_active_valid;
  assign active_loaded = push_active | (advance & queued_live);

  always_comb begin
    active_valid_next = kept_active_valid | push_active;
    active_line_next = push_active ? pushed_line : kept_active_line;
    queued_valid_next = kept_queued_valid | push_queued;
    queued_line_next = push_queued ? pushed_line : kept_queued_line;
    if (store_line_end) begin
      active_line_next.waits = 1'b0;
      queued_line_next.waits = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else begin
      active_valid <= active_valid_next;
      queued_valid <= queued_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    active_line <= active_line_next;
    queued_line <= queued_line_next;
  end

  // Follow the consumer through the active line
  always_comb begin
    take_position_next = take_position;
    take_left_next = take_left;
    take_last_next = take_last;
    take_near_last_next = take_near_last;
    if (take) begin
      take_position_next = (take_position == 3'd5) ? 3'd0 : take_position + 3'd1;
      take_left_next = take_left - 1'b1;
      take_last_next = take_near_last;
      take_near_last_next = take_left == LINE_BEAT_BITS'(2);
    end
    if (active_loaded) begin
      take_position_next = '0;
      take_left_next = active_line_next.beats - 1'b1;
      take_last_next = 1'b0;
      take_near_last_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_position <= '0;
      take_left <= '0;
      take_last <= 1'b0;
      take_near_last <= 1'b0;
    end else begin
      take_position <= take_position_next;
      take_left <= take_left_next;
      take_last <= take_last_next;
      take_near_last <= take_near_last_next;
    end
  end

  // Select rows for the active line
  always_ff @(posedge clk) begin
    if (active_loaded) begin
      for (int window_row = 0; window_row < WINDOW_ROWS - 1; window_row++) begin
        active_select[window_row] <= active_line_next.slot
                                     - row_age(active_line_next.mode, window_row);
      end
    end
  end

  // Move the read pointer
  // The pointer holds the next two words to read, so a read made in this cycle only selects
  // the second. Queue positions shift down when the active line is used up.
  assign after_last = (read_after_line == 2'd0)
                    ? (active_valid & (read_after_word == active_line.last_word))
                    : ((read_after_line == 2'd1) & queued_valid & (read_after_word == queued_line.last_word));
  assign following_line = after_last ? read_after_line + 2'd1 : read_after_line;
  assign following_word = after_last ? '0 : read_after_word + 1'b1;

  always_comb begin
    read_now_line_next = read_now_line;
    read_now_word_next = read_now_word;
    read_after_line_next = read_after_line;
    read_after_word_next = read_after_word;
    if (performed) begin
      read_now_line_next = read_after_line;
      read_now_word_next = read_after_word;
      read_after_line_next = following_line;
      read_after_word_next = following_word;
    end
    if (active_dropped) begin
      read_now_line_next = 2'd0;
      read_now_word_next = '0;
      read_after_line_next = 2'd0;
      read_after_word_next = WORD_INDEX_BITS'(1);
    end else if (queued_dropped) begin
      if (read_now_line_next != 2'd0) begin
        read_now_line_next = 2'd1;
        read_now_word_next = '0;
        read_after_line_next = 2'd1;
        read_after_word_next = WORD_INDEX_BITS'(1);
      end else if (read_after_line_next != 2'd0) begin
        read_after_line_next = 2'd1;
        read_after_word_next = '0;
      end
    end
    if (advance) begin
      read_now_line_next = read_now_line_next - 2'd1;
      read_after_line_next = read_after_line_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_now_line <= 2'd0;
      read_now_word <= '0;
      read_after_line <= 2'd0;
      read_after_word <= WORD_INDEX_BITS'(1);
    end else begin
      read_now_line <= read_now_line_next;
      read_now_word <= read_now_word_next;
      read_after_line <= read_after_line_next;
      read_after_word <= read_after_word_next;
    end
  end

  // Pack the stored row
  assign row_start = store_valid & (store_word == '0) & (store_position == '0);
  assign packed_words_next = row_start ? '0 : packed_words + WORD_INDEX_BITS'(store_word_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_words <= '0;
    end else begin
      packed_words <= packed_words_next;
    end
  end

  shp_clock_gate u_packing_gate (
    .clk         (clk),
    .enable      (store_valid & !store_word_end),
    .test_enable (scan_en),
    .gclk        (packing_clock)
  );

  always_ff @(posedge packing_clock) begin
    for (int beat = 0; beat < WORD_BEATS - 1; beat++) begin
      if (store_position == 3'(beat)) begin
        packing[beat] <= store_data;
      end
    end
  end

  always_comb begin
    for (int beat = 0; beat < WORD_BEATS - 1; beat++) begin
      stored_word[beat] = (store_position == 3'(beat)) ? store_data : packing[beat];
    end
    stored_word[WORD_BEATS-1] = store_data;
  end

  // Hold each word until its macro is free
  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      hold_load[side] = store_word_end & (store_word[0] == 1'(side));
      hold_valid_next[side] = hold_load[side] | (hold_valid[side] & !pin_write[side]);
      hold_slot_next[side] = hold_load[side] ? store_slot : hold_slot[side];
      hold_address_next[side] = hold_load[side] ? store_word[WORD_INDEX_BITS-1:1] : hold_address[side];
    end
  end

  assign hold_ready = hold_valid & ~pin_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    hold_slot <= hold_slot_next;
    hold_address <= hold_address_next;
  end

  for (genvar side = 0; side < SIDES; side++) begin : gen_side
    logic [WORD_BITS-1:0] hold_register;

    shp_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[side]),
      .test_enable (scan_en),
      .gclk        (hold_clock[side])
    );

    always_ff @(posedge hold_clock[side]) begin
      hold_register <= stored_word;
    end

    assign hold_word[side] = hold_register;
  end

  // Check both read candidates
  // A line queued at the start of the row it reads as its newest row waits for each word to
  // complete, and any line waits while the word sits in a holding register. All of this is
  // registered state, so a word completing in this cycle is still caught by the count.
  assign candidate_line[0] = read_now_line;
  assign candidate_word[0] = read_now_word;
  assign candidate_line[1] = read_after_line;
  assign candidate_word[1] = read_after_word;

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      candidate_desc[candidate] = (candidate_line[candidate] == 2'd0) ? active_line : queued_line;
      candidate_exists[candidate] = (candidate_line[candidate] == 2'd0)
                                    ? active_live
                                    : ((candidate_line[candidate] == 2'd1) & queued_live);
      candidate_ready[candidate] = candidate_exists[candidate];
      if (candidate_desc[candidate].waits & (candidate_word[candidate] == packed_words)) begin
        candidate_ready[candidate] = 1'b0;
      end
      for (int side = 0; side < SIDES; side++) begin
        if (hold_ready[side]
            & (hold_slot[side] == candidate_desc[candidate].slot)
            & (hold_address[side] == candidate_word[candidate][WORD_INDEX_BITS-1:1])
            & (candidate_word[candidate][0] == 1'(side))) begin
          candidate_ready[candidate] = 1'b0;
        end
      end
    end
  end

  assign target_ready = performed ? candidate_ready[1] : candidate_ready[0];
  assign target_frame = performed ? candidate_desc[1].frame : candidate_desc[0].frame;
  assign target_mask = performed ? candidate_desc[1].mask : candidate_desc[0].mask;
  assign target_word = performed ? candidate_word[1] : candidate_word[0];

  // Keep at most two words ahead of the consumer
  // With two words committed, a read may go out only when the consumer's next beat ends a
  // word. For a replica line that beat is certain, and for a live line the read is
  // conditional.
  // Both outcomes of this cycle's take are worked out from registers and chosen last.
  assign pin_live = pin_read & !pin_dropped;
  assign pin_sure = pin_live & !pin_conditional;
  assign head_pops = word_end & unpack_live;
  assign stored_count = 3'(unpack_live) + 3'(capture_live) + 3'(landing);
  assign committed_idle = stored_count + 3'(pin_sure);
  assign committed_take = stored_count - 3'(head_pops) + 3'(pin_live);
  assign pops_idle = active_live & word_end;
  assign pops_take = active_live & !take_last & ((take_position == 3'd4) | take_near_last);
  assign certain_idle = (committed_idle <= 3'd1)
                      | ((committed_idle == 3'd2) & pops_idle & active_line.replica);
  assign certain_take = (committed_take <= 3'd1)
                      | ((committed_take == 3'd2) & pops_take & active_line.replica);
  assign conditional_idle = (committed_idle == 3'd2) & pops_idle & !active_line.replica;
  assign conditional_take = (committed_take == 3'd2) & pops_take & !active_line.replica;
  assign read_certain = take ? certain_take : certain_idle;
  assign read_conditional = take ? conditional_take : conditional_idle;
  assign read_next = target_ready & (read_certain | read_conditional);

  // Give reads priority and let writes slip
  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      write_next[side] = hold_ready[side]
                       & !(read_next & (target_word[0] == 1'(side)) & target_mask[hold_slot[side]]);
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      ram_read_next[macro] = read_next & read_certain
                           & (target_word[0] == 1'(macro % 2)) & target_mask[macro / 2];
      ram_read_if_take_next[macro] = read_next & !read_certain
                                   & (target_word[0] == 1'(macro % 2)) & target_mask[macro / 2];
      ram_write_next[macro] = write_next[macro % 2] & (hold_slot[macro % 2] == 2'(macro / 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_read <= 1'b0;
      pin_conditional <= 1'b0;
      pin_write <= '0;
      land_valid <= 1'b0;
      ram_read <= '0;
      ram_read_if_take <= '0;
      ram_write <= '0;
    end else begin
      pin_read <= read_next;
      pin_conditional <= !read_certain;
      pin_write <= write_next;
      land_valid <= performed;
      ram_read <= ram_read_next;
      ram_read_if_take <= ram_read_if_take_next;
      ram_write <= ram_write_next;
    end
  end

  always_ff @(posedge clk) begin
    pin_frame <= target_frame;
    pin_mask <= target_mask;
    pin_side <= target_word[0];
    land_frame <= pin_frame;
    land_mask <= pin_mask;
    land_side <= pin_side;
    pin_address <= target_word[WORD_INDEX_BITS-1:1];
  end

  // Connect the macros
  // The address is picked at the pin by the registered write enable, because a holding
  // register keeps its address until the end of its write cycle.
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    assign ram_enable[macro] = ram_write[macro] | ram_read[macro] | (ram_read_if_take[macro] & take);
    assign ram_address[macro] = ram_write[macro] ? hold_address[macro % 2] : pin_address;

    shp_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ram_enable[macro]),
      .we    (ram_write[macro]),
      .addr  (ram_address[macro]),
      .wdata ({{(RAM_DATA_BITS - WORD_BITS){1'b0}}, hold_word[macro % 2]}),
      .rdata (ram_rdata[macro])
    );
  end

  // Pick the column pair of every buffered row
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_pixels[slot] = '0;
      for (int beat = 0; beat < WORD_BEATS; beat++) begin
        if (take_position == 3'(beat)) begin
          slot_pixels[slot] = unpack_word[slot][beat*BEAT_BITS +: BEAT_BITS];
        end
      end
    end
    for (int window_row = 0; window_row < WINDOW_ROWS - 1; window_row++) begin
      row_pixels[window_row] = slot_pixels[active_select[window_row]];
    end
  end

  // Check invariants
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(ram_write[macro] & (ram_read[macro] | ram_read_if_take[macro])));
  end

  for (genvar side = 0; side < SIDES; side++) begin : gen_hold_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(hold_load[side] & hold_valid[side] & !pin_write[side]));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(take & active_live & !unpack_live));
  assert property (@(posedge clk) disable iff (!rst_n) !(capture_keep & landing));
  assert property (@(posedge clk) disable iff (!rst_n) !(push_queued & kept_queued_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(take & !active_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(active_dropped & queued_live));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(advance & ((read_now_line == 2'd0) | (read_after_line == 2'd0))));
  assert property (@(posedge clk) disable iff (!rst_n) !(performed & (read_after_line == 2'd2) & after_last));

endmodule
