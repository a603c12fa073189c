// Sharpener top-level testbench

module shp_tb;

  // Memory layout written by model/gen_cases.py
  localparam int STIMULUS_WORDS = 'h20000;
  localparam int STIMULUS_RING_BASE = 'h18000;
  localparam int EXPECT_WORDS = 'h40000;
  localparam int EXPECT_RING_BASE = 'h30000;
  localparam int NO_STOP = 'h0FFFFFFF;

  // The ring clock runs 0.3% slow so that its edges walk across the pixel cycle
  // and the crossings are met in every phase.
  localparam real RING_PERIOD_NS = 10.03;
  localparam real RING_OFFSET_NS = 3.37;

  localparam int MAX_LATENCY = 21;
  localparam int POLL_LIMIT = 200;

  // STATUS reaches the ring through two ring_clk synchronizer stages, so a read
  // must come this many pixel cycles after the bits settle. A request is given
  // this many pixel cycles past its response to cross into the pixel domain.
  localparam int STATUS_SETTLE = 50;
  localparam int UPDATE_SETTLE = 4;
  localparam int DRAIN_CYCLES = 20000;
  localparam int WATCHDOG_CYCLES = 1000000;

  logic clk;
  logic rst_n;
  logic s_tvalid;
  logic [19:0] s_tdata;
  logic s_tuser;
  logic s_tlast;
  logic m_tvalid;
  logic [19:0] m_tdata;
  logic m_tuser;
  logic m_tlast;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  shp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_tvalid(s_tvalid),
    .s_tdata(s_tdata),
    .s_tuser(s_tuser),
    .s_tlast(s_tlast),
    .m_tvalid(m_tvalid),
    .m_tdata(m_tdata),
    .m_tuser(m_tuser),
    .m_tlast(m_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  real period_ns;
  logic [31:0] stimulus [0:STIMULUS_WORDS-1];
  logic [31:0] expected [0:EXPECT_WORDS-1];
  bit loaded;
  int error_count;
  int error_limit;
  int cycle;
  int ring_cycle;
  bit pixel_done;
  bit ring_done;
  int pixel_end_cycle;

  // Update bookkeeping, by update tag
  bit update_sent [0:255];
  int update_send_cycle [0:255];
  bit update_answered [0:255];
  int update_answer_cycle [0:255];
  bit poll_finished [0:255];
  int poll_finish_cycle [0:255];
  int last_tuser_cycle;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
    if (error_count == error_limit)
      $display("ERROR further errors are counted but not printed");
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Load the case
  initial begin
    int stimulus_file;
    int expected_file;
    error_count = 0;
    cycle = -1;
    ring_cycle = -1;
    loaded = 1'b0;
    pixel_done = 1'b0;
    ring_done = 1'b0;
    pixel_end_cycle = 0;
    last_tuser_cycle = -1;
    for (int i = 0; i < 256; i++) begin
      update_sent[i] = 1'b0;
      update_answered[i] = 1'b0;
      poll_finished[i] = 1'b0;
      update_send_cycle[i] = 0;
      update_answer_cycle[i] = 0;
      poll_finish_cycle[i] = 0;
    end
    for (int i = 0; i < STIMULUS_WORDS; i++)
      stimulus[i] = 32'hF000_0000;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expected[i] = 32'hF000_0000;

    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 30;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    stimulus_file = $fopen({"tests/cases/", test_name, ".stim"}, "r");
    expected_file = $fopen({"tests/cases/", test_name, ".exp"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("ERROR case files for %s not found in tests/cases", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(stimulus_file);
    $fclose(expected_file);
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
    #0;
    $display("run %s: clk period %0.3f ns, ring_clk period %0.3f ns", test_name, period_ns, RING_PERIOD_NS);
    loaded = 1'b1;
  end

  // Generated lines, the same function as synthetic_pixel in the model
  function automatic logic [9:0] synthetic_pixel(input int x, input int y, input logic [31:0] seed);
    logic [31:0] h;
    int noise;
    int level;
    int phase;
    int glyph;
    int stroke;
    int angle;
    int step_x [8] = '{-7, -5, -3, 0, 3, 5, 7, 8};
    int step_y [8] = '{5, 7, 8, 8, 7, 5, 3, 0};
    h = seed ^ (32'(x) * 32'h9E37_79B1) ^ (32'(y) * 32'h85EB_CA77);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    noise = int'(h & 32'd63) - 32;
    case (((x >> 9) + int'(seed & 32'd7)) & 3)
      0: begin
        angle = int'((seed >> 3) & 32'd7);
        phase = x * step_x[angle] + y * step_y[angle];
        level = ((phase >>> 5) & 1) != 0 ? 780 : 230;
      end
      1: level = (((x * 3 + y * 5) & 1023) >> 1) | 256;
      2: begin
        glyph = ((x >> 3) * 31 + (y >> 3) * 17 + int'(seed >> 6)) & 255;
        stroke = ((x >> 1) ^ (y >> 1) ^ glyph) & 3;
        level = ((glyph & 5) != 0 && stroke == 0) ? 120 : 900;
      end
      default: level = ((((x ^ y) >> 1) & 1) != 0 ? 700 : 300) + (x & 127);
    endcase
    level = level + noise;
    if (level < 0)
      level = 0;
    if (level > 1023)
      level = 1023;
    return 10'(level);
  endfunction

  // Pixel stream driver, one stimulus cycle per clk cycle
  logic [31:0] junk;

  function automatic logic [31:0] next_junk(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic check_request_marker(input int tag);
    if (!update_sent[tag])
      fail($sformatf("stimulus timing: update %0d marked before it was sent", tag));
    else if (!update_answered[tag] || update_answer_cycle[tag] > cycle - UPDATE_SETTLE)
      fail($sformatf("stimulus timing: update %0d sent in cycle %0d is not answered %0d cycles before cycle %0d",
                     tag, update_send_cycle[tag], UPDATE_SETTLE, cycle));
    else if (last_tuser_cycle >= update_send_cycle[tag])
      fail($sformatf("stimulus timing: TUSER in cycle %0d while update %0d was crossing", last_tuser_cycle, tag));
  endtask

  task automatic check_withdraw_marker(input int tag);
    if (!poll_finished[tag] || poll_finish_cycle[tag] > cycle)
      fail($sformatf("stimulus timing: update %0d not finished by cycle %0d", tag, cycle));
  endtask

  initial begin
    logic [31:0] operation;
    int pointer;
    int remaining;
    int kind;
    bit hold_reset;
    int line_row;
    int line_beat;
    int line_beats;
    logic [1:0] line_flags;
    logic [31:0] line_seed;

    rst_n = 1'b0;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tuser = 1'b0;
    s_tlast = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    junk = 32'h1234_5678;
    pointer = 0;
    remaining = 0;
    kind = 0;
    hold_reset = 1'b0;
    line_row = 0;
    line_beat = 0;
    line_beats = 0;
    line_flags = '0;
    line_seed = '0;
    wait (loaded);

    forever begin
      @(negedge clk);
      cycle++;
      junk = next_junk(junk);

      // Fetch markers and the next operation
      while (remaining == 0 && !pixel_done) begin
        operation = stimulus[pointer];
        pointer++;
        case (operation[31:28])
          4'h0: begin
            kind = 0;
            remaining = 1;
          end
          4'h1: begin
            kind = 1;
            remaining = int'(operation[23:0]);
            hold_reset = operation[24];
          end
          4'h2: begin
            kind = 2;
            remaining = int'(operation[11:0]);
            line_beats = remaining;
            line_row = int'(operation[23:12]);
            line_flags = operation[27:26];
            line_beat = 0;
            line_seed = stimulus[pointer];
            pointer++;
          end
          4'h4: check_request_marker(int'(operation[7:0]));
          4'h5: check_withdraw_marker(int'(operation[7:0]));
          4'h6: ;  // model-only marker
          4'hF: begin
            pixel_done = 1'b1;
            pixel_end_cycle = cycle;
            $display("cycle %0d: pixel stimulus finished", cycle);
          end
          default: begin
            fail($sformatf("unknown pixel operation %h at word %0d", operation, pointer - 1));
            pixel_done = 1'b1;
          end
        endcase
      end

      // Drive the cycle
      s_tvalid = 1'b0;
      s_tdata = junk[19:0];
      s_tuser = junk[20];
      s_tlast = junk[21];
      rst_n = 1'b1;
      if (!pixel_done) begin
        case (kind)
          0: begin
            s_tvalid = 1'b1;
            s_tdata = operation[19:0];
            s_tuser = operation[20];
            s_tlast = operation[21];
            rst_n = !operation[22];
          end
          1: rst_n = !hold_reset;
          default: begin
            s_tvalid = 1'b1;
            s_tdata = {synthetic_pixel(2 * line_beat + 1, line_row, line_seed),
                       synthetic_pixel(2 * line_beat, line_row, line_seed)};
            s_tuser = line_flags[0] && line_beat == 0;
            s_tlast = line_flags[1] && line_beat == line_beats - 1;
            line_beat++;
          end
        endcase
        remaining--;
      end
      if (s_tvalid && s_tuser && rst_n)
        last_tuser_cycle = cycle;
      if (cycle % 10000 == 0 && cycle > 0)
        $display("cycle %0d: running, %0d errors so far", cycle, error_count);
    end
  end

  // Expected output beats
  typedef struct {
    int completing;
    logic [21:0] beat;
    int stop;
    int slack;
    int frame;
    int choice;
    int alternative;
  } entry_t;

  int expect_pointer;
  int expect_cursor;
  int expect_stop;
  int expect_slack;
  int expect_frame;
  int expect_choice;
  int expect_alternative;
  bit expect_finished;
  bit have_entry;
  entry_t next_entry;

  // Fetch the next expected beat, following the attribute operations before it
  task automatic fetch_entry();
    logic [31:0] word;
    have_entry = 1'b0;
    while (!expect_finished && !have_entry) begin
      word = expected[expect_pointer];
      expect_pointer++;
      case (word[31:28])
        4'h0: begin
          next_entry.completing = expect_cursor;
          next_entry.beat = word[21:0];
          next_entry.stop = expect_stop;
          next_entry.slack = expect_slack;
          next_entry.frame = expect_frame;
          next_entry.choice = expect_choice;
          next_entry.alternative = expect_alternative;
          expect_cursor++;
          have_entry = 1'b1;
        end
        4'h1: expect_cursor = int'(word[27:0]);
        4'h2: expect_stop = int'(word[27:0]);
        4'h3: begin
          expect_slack = int'(word[27:24]);
          expect_frame = int'(word[23:16]);
          expect_choice = int'(word[15:8]);
          expect_alternative = int'(word[7:0]);
        end
        4'hF: expect_finished = 1'b1;
        default: begin
          fail($sformatf("unknown expected-file operation %h", word));
          expect_finished = 1'b1;
        end
      endcase
    end
  endtask

  // Output checks
  int latency;
  bit latency_known;
  int beats_checked;
  int optional_seen;
  int optional_missing;
  bit frame_closed [0:255];
  logic [1:0] alive [0:255];
  bit choice_used [0:255];
  int line_first;
  bit line_open;
  int line_cycles_max;
  int line_count;
  realtime first_output_time;
  realtime last_output_time;
  bit output_seen;

  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int FORBIDDEN = 2;

  function automatic int classify(input entry_t entry, input int due);
    if (entry.stop == NO_STOP || due <= entry.stop)
      return REQUIRED;
    if (due <= entry.stop + entry.slack)
      return OPTIONAL;
    return FORBIDDEN;
  endfunction

  function automatic string beat_text(input logic [21:0] beat);
    return $sformatf("(%0d %0d, tuser %0d, tlast %0d)", beat[9:0], beat[19:10], beat[20], beat[21]);
  endfunction

  initial begin
    expect_pointer = 0;
    expect_cursor = 0;
    expect_stop = NO_STOP;
    expect_slack = 0;
    expect_frame = 0;
    expect_choice = 0;
    expect_alternative = 0;
    expect_finished = 1'b0;
    have_entry = 1'b0;
    latency = 0;
    latency_known = 1'b0;
    beats_checked = 0;
    optional_seen = 0;
    optional_missing = 0;
    line_first = 0;
    line_open = 1'b0;
    line_cycles_max = 0;
    line_count = 0;
    output_seen = 1'b0;
    first_output_time = 0;
    last_output_time = 0;
    for (int i = 0; i < 256; i++) begin
      frame_closed[i] = 1'b0;
      alive[i] = 2'b11;
      choice_used[i] = 1'b0;
    end
    wait (loaded);
    fetch_entry();
    if (have_entry && (next_entry.stop != NO_STOP || next_entry.choice != 0))
      fail("the first expected beat must be unconditional");
  end

  logic [21:0] seen_beat;
  assign seen_beat = {m_tlast, m_tuser, m_tdata};

  always @(posedge clk) begin
    entry_t due_entries [$];
    entry_t entry;
    int state;
    int choice;
    bit predicted_valid;
    logic [21:0] predicted_beat;
    logic [1:0] still_alive;

    due_entries.delete();
    if (loaded && cycle >= 1) begin
      if (!m_tvalid && (m_tdata != '0 || m_tuser || m_tlast))
        fail("m_tdata, m_tuser or m_tlast set while m_tvalid is low");

      // Learn the latency from the first beat
      if (!latency_known && have_entry) begin
        if (m_tvalid) begin
          latency = cycle - next_entry.completing;
          latency_known = 1'b1;
          $display("cycle %0d: first output beat, latency %0d cycles", cycle, latency);
          if (latency < 1 || latency > MAX_LATENCY)
            fail($sformatf("latency %0d outside 1 to %0d", latency, MAX_LATENCY));
        end else if (cycle > next_entry.completing + MAX_LATENCY) begin
          fail($sformatf("no output within %0d cycles of the first completing beat (cycle %0d)",
                         MAX_LATENCY, next_entry.completing));
          latency = MAX_LATENCY;
          latency_known = 1'b1;
        end
      end

      if (!latency_known) begin
        if (m_tvalid)
          fail($sformatf("unexpected output beat %s", beat_text(seen_beat)));
      end else begin
        // Collect the beats due in this cycle
        while (have_entry && next_entry.completing + latency <= cycle) begin
          if (next_entry.completing + latency < cycle)
            fail($sformatf("expected beat of cycle %0d skipped", next_entry.completing));
          else
            due_entries.push_back(next_entry);
          fetch_entry();
        end

        choice = 0;
        foreach (due_entries[i])
          if (due_entries[i].choice != 0)
            choice = due_entries[i].choice;

        if (choice == 0 && due_entries.size() > 1)
          fail("two unconditional beats due in one cycle");

        if (choice == 0 && due_entries.size() == 1) begin
          entry = due_entries[0];
          state = classify(entry, cycle);
          if (state == OPTIONAL && frame_closed[entry.frame])
            state = FORBIDDEN;
          if (state == REQUIRED) begin
            if (!m_tvalid)
              fail($sformatf("missing beat %s completed in cycle %0d", beat_text(entry.beat), entry.completing));
            else if (seen_beat != entry.beat)
              fail($sformatf("beat completed in cycle %0d: expected %s, seen %s",
                             entry.completing, beat_text(entry.beat), beat_text(seen_beat)));
            else
              beats_checked++;
          end else if (state == OPTIONAL) begin
            if (!m_tvalid) begin
              frame_closed[entry.frame] = 1'b1;
              optional_missing++;
            end else if (seen_beat != entry.beat) begin
              fail($sformatf("beat of a broken frame completed in cycle %0d: expected %s, seen %s",
                             entry.completing, beat_text(entry.beat), beat_text(seen_beat)));
            end else begin
              optional_seen++;
              beats_checked++;
            end
          end else if (m_tvalid) begin
            fail($sformatf("beat %s of a dropped frame delivered (completed in cycle %0d, stop %0d)",
                           beat_text(seen_beat), entry.completing, entry.stop));
          end
        end else if (choice != 0) begin
          // Keep the alternatives that agree with what is seen
          choice_used[choice] = 1'b1;
          still_alive = '0;
          for (int alternative = 0; alternative < 2; alternative++) begin
            predicted_valid = 1'b0;
            predicted_beat = '0;
            foreach (due_entries[i])
              if (due_entries[i].alternative == alternative && classify(due_entries[i], cycle) == REQUIRED) begin
                predicted_valid = 1'b1;
                predicted_beat = due_entries[i].beat;
              end
            if (alive[choice][alternative] && predicted_valid == m_tvalid && (!m_tvalid || predicted_beat == seen_beat))
              still_alive[alternative] = 1'b1;
          end
          if (still_alive == '0 && alive[choice] != '0)
            fail($sformatf("choice %0d: output %s matches no allowed outcome (alive %b)",
                           choice, m_tvalid ? beat_text(seen_beat) : "none", alive[choice]));
          else if (m_tvalid)
            beats_checked++;
          alive[choice] = still_alive;
        end else if (m_tvalid) begin
          fail($sformatf("unexpected output beat %s", beat_text(seen_beat)));
        end
      end

      // Measure output lines
      if (m_tvalid) begin
        if (!output_seen)
          first_output_time = $realtime;
        output_seen = 1'b1;
        last_output_time = $realtime;
        if (!line_open) begin
          line_first = cycle;
          line_open = 1'b1;
        end
        if (m_tlast) begin
          line_open = 1'b0;
          line_count++;
          if (cycle - line_first + 1 > line_cycles_max)
            line_cycles_max = cycle - line_first + 1;
        end
      end
    end
  end

  // Ring driver, one ring word or idle cycle per ring_clk cycle
  typedef struct {
    int due;
    logic [31:0] word;
    logic [31:0] mask;
    bit window;
    int window_start;
    int window_end;
    int kind;
    int tag;
    bit poll;
    bit status;
  } response_t;

  response_t responses [$];
  int ring_reset_remaining;
  bit poll_seen;
  logic [31:0] poll_data;
  int ring_words_checked;
  int status_reads;
  bit pending_clear_seen;
  int pending_clear_cycle;
  logic [31:0] ring_junk;

  localparam logic [31:0] STATUS_READ = {2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 8'h01, 16'h0000};
  localparam logic [31:0] STATUS_REPLY = {2'd1, 2'd0, 1'b1, 2'd0, 1'b0, 8'h01, 16'h0000};
  localparam logic [31:0] STATUS_MASK = 32'hFFFF_FCE0;

  task automatic ring_step(input bit valid, input logic [31:0] word);
    @(negedge ring_clk);
    ring_cycle++;
    ring_junk = next_junk(ring_junk);
    ring_rst_n = ring_reset_remaining == 0;
    if (ring_reset_remaining > 0) begin
      ring_reset_remaining--;
      pending_clear_seen = 1'b0;
    end
    ring_in_valid = valid;
    ring_in_data = valid ? word : ring_junk;
  endtask

  task automatic poll_update(input int tag);
    response_t response;
    for (int round = 0; round < POLL_LIMIT; round++) begin
      poll_seen = 1'b0;
      ring_step(1'b1, STATUS_READ);
      response.due = ring_cycle + 2;
      response.word = STATUS_REPLY;
      response.mask = STATUS_MASK;
      response.window = 1'b0;
      response.window_start = 0;
      response.window_end = 0;
      response.kind = 0;
      response.tag = tag;
      response.poll = 1'b1;
      response.status = 1'b1;
      responses.push_back(response);
      while (!poll_seen)
        ring_step(1'b0, '0);
      if (!poll_data[8]) begin
        poll_finished[tag] = 1'b1;
        poll_finish_cycle[tag] = cycle;
        return;
      end
    end
    fail($sformatf("update still pending after %0d STATUS reads", POLL_LIMIT));
  endtask

  // Read STATUS in every ring cycle, so that no cycle of PENDING goes unseen
  task automatic watch_status(input int count);
    response_t response;
    for (int i = 0; i < count; i++) begin
      ring_step(1'b1, STATUS_READ);
      response.due = ring_cycle + 2;
      response.word = STATUS_REPLY;
      response.mask = STATUS_MASK;
      response.window = 1'b0;
      response.window_start = 0;
      response.window_end = 0;
      response.kind = 0;
      response.tag = 0;
      response.poll = 1'b0;
      response.status = 1'b1;
      responses.push_back(response);
    end
  endtask

  initial begin
    logic [31:0] operation;
    logic [31:0] word;
    logic [31:0] flags;
    int pointer;
    int record;
    response_t response;

    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_reset_remaining = 0;
    ring_words_checked = 0;
    status_reads = 0;
    pending_clear_seen = 1'b0;
    pending_clear_cycle = 0;
    ring_junk = 32'h8765_4321;
    poll_seen = 1'b0;
    poll_data = '0;
    pointer = STIMULUS_RING_BASE;
    record = EXPECT_RING_BASE;
    wait (loaded);

    while (!ring_done) begin
      operation = stimulus[pointer];
      pointer++;
      case (operation[31:28])
        4'h1: begin
          while (cycle < int'(operation[27:0]) || responses.size() != 0)
            ring_step(1'b0, '0);
        end
        4'h2: repeat (int'(operation[15:0])) ring_step(1'b0, '0);
        4'h3: begin
          word = stimulus[pointer];
          pointer++;
          ring_step(1'b1, word);
          if (operation[27:24] == 4'd1) begin
            update_sent[operation[15:8]] = 1'b1;
            update_send_cycle[operation[15:8]] = cycle;
          end
          flags = expected[record];
          record++;
          if (flags[0]) begin
            response.due = ring_cycle + 2;
            response.word = expected[record];
            record++;
            response.mask = 32'hFFFF_FFFF;
            if (flags[2]) begin
              response.mask = expected[record];
              record++;
            end
            response.window = flags[1];
            response.window_start = 0;
            response.window_end = 0;
            if (flags[1]) begin
              response.window_start = int'(expected[record]);
              response.window_end = int'(expected[record + 1]);
              record += 2;
            end
            response.kind = int'(operation[27:24]);
            response.tag = int'(operation[15:8]);
            response.poll = 1'b0;
            response.status = operation[27:24] == 4'd2;
            responses.push_back(response);
          end
        end
        4'h4: ring_reset_remaining = int'(operation[15:0]);
        4'h5: poll_update(int'(operation[7:0]));
        4'h6: watch_status(int'(operation[15:0]));
        4'hF: begin
          ring_done = 1'b1;
          $display("cycle %0d: ring stimulus finished", cycle);
        end
        default: begin
          fail($sformatf("unknown ring operation %h", operation));
          ring_done = 1'b1;
        end
      endcase
    end
    forever ring_step(1'b0, '0);
  end

  // Ring response checks
  always @(posedge ring_clk) begin
    response_t response;
    if (loaded && ring_cycle >= 1) begin
      if (!ring_out_valid && ring_out_data != '0)
        fail("ring_out_data not zero while ring_out_valid is low");
      if (responses.size() != 0 && responses[0].due < ring_cycle) begin
        fail("ring response queue out of step");
        void'(responses.pop_front());
      end
      if (responses.size() != 0 && responses[0].due == ring_cycle) begin
        response = responses.pop_front();
        if (!ring_out_valid) begin
          fail($sformatf("no ring word returned, expected %h", response.word));
        end else begin
          ring_words_checked++;
          if (((ring_out_data ^ response.word) & response.mask) != '0)
            fail($sformatf("ring word %h returned, expected %h under mask %h",
                           ring_out_data, response.word, response.mask));
          if (response.window && (cycle < response.window_start + STATUS_SETTLE || cycle > response.window_end))
            fail($sformatf("stimulus timing: STATUS read in cycle %0d outside cycles %0d to %0d",
                           cycle, response.window_start + STATUS_SETTLE, response.window_end));
          if (response.kind == 1) begin
            update_answered[response.tag] = 1'b1;
            update_answer_cycle[response.tag] = cycle;
            pending_clear_seen = 1'b0;
          end

          // Check that PENDING sets again only after an update request or a ring reset
          if (response.status) begin
            status_reads++;
            if (ring_out_data[8] && pending_clear_seen)
              fail($sformatf("STATUS PENDING set again, clear since ring cycle %0d with no update requested",
                             pending_clear_cycle));
            if (!ring_out_data[8] && !pending_clear_seen) begin
              pending_clear_seen = 1'b1;
              pending_clear_cycle = ring_cycle;
            end
          end
          if (response.poll) begin
            poll_data = ring_out_data;
            poll_seen = 1'b1;
          end
        end
      end else if (ring_out_valid) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end
    end
  end

  // End of run and watchdog
  initial begin
    wait (loaded);
    forever begin
      @(posedge clk);
      if (pixel_done && ring_done && expect_finished && !have_entry && responses.size() == 0
          && cycle > pixel_end_cycle + MAX_LATENCY) begin
        finish_run();
      end
      if (cycle > WATCHDOG_CYCLES || (pixel_done && cycle > pixel_end_cycle + DRAIN_CYCLES)) begin
        fail($sformatf("watchdog: run not finished (ring done %0d, expected beats left %0d, ring words outstanding %0d)",
                       ring_done, have_entry, responses.size()));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int first_only;
    int second_only;
    int both;
    first_only = 0;
    second_only = 0;
    both = 0;
    for (int i = 1; i < 256; i++) begin
      if (!choice_used[i])
        continue;
      if (alive[i] == 2'b01)
        first_only++;
      if (alive[i] == 2'b10)
        second_only++;
      if (alive[i] == 2'b11)
        both++;
    end
    if (test_name == "ring_reset" || test_name == "pixel_reset" || first_only + second_only > 0)
      $display("run %s: choices resolved to the first outcome %0d, to the second %0d, still open %0d",
               test_name, first_only, second_only, both);
    $display("run %s: %0d output beats checked (%0d optional seen, %0d optional dropped), %0d ring words checked, %0d cycles",
             test_name, beats_checked, optional_seen, optional_missing, ring_words_checked, cycle);
    $display("run %s: %0d STATUS reads checked for a PENDING that sets again", test_name, status_reads);
    if (latency_known)
      $display("FIGURE latency_cycles %0d", latency);
    if (test_name == "workload") begin
      $display("run %s: %0d output lines, the longest %0d cycles from first to last beat",
               test_name, line_count, line_cycles_max);
      $display("FIGURE line_cycles %0d", line_cycles_max);
      $display("FIGURE output_first_ns %0d", int'(first_output_time));
      $display("FIGURE output_last_ns %0d", int'(last_output_time));
    end
    if (!latency_known && beats_checked == 0)
      $display("note: no output beat was expected in this run");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

endmodule
