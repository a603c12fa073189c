// Register ring node

module shp_ring_node
  import shp_pkg::*;
(
  input  logic              ring_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [31:0]       ring_out_data,
  input  logic              update_busy,
  input  logic              update_acknowledge,
  input  logic              configured,
  input  logic [ERRORS-1:0] error_status,
  output logic              update_request,
  output config_t           staging
);

  // Pixel-domain levels
  logic              busy_sync;
  logic              acknowledge_sync;
  logic              configured_sync;
  logic [ERRORS-1:0] error_sync;

  shp_sync #(.STAGES(2)) u_busy_sync (
    .clk (ring_clk),
    .d   (update_busy),
    .q   (busy_sync)
  );

  shp_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (update_acknowledge),
    .q   (acknowledge_sync)
  );

  shp_sync #(.STAGES(2)) u_configured_sync (
    .clk (ring_clk),
    .d   (configured),
    .q   (configured_sync)
  );

  for (genvar i = 0; i < ERRORS; i++) begin : gen_error_sync
    shp_sync #(.STAGES(2)) u_sync (
      .clk (ring_clk),
      .d   (error_status[i]),
      .q   (error_sync[i])
    );
  end

  // Input register
  logic        input_valid;
  logic [31:0] input_word;
  logic        input_clk;

  shp_clock_gate u_input_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_word <= ring_in_data;
  end

  // Word fields
  logic [1:0]  command;
  logic [1:0]  hop;
  logic        done;
  logic [7:0]  address;
  logic [15:0] data;

  assign command = input_word[31:30];
  assign hop = input_word[29:28];
  assign done = input_word[27];
  assign address = input_word[23:16];
  assign data = input_word[15:0];

  // Address decode
  logic        select_ctrl;
  logic        select_status;
  logic        select_line_width;
  logic        select_frame_height;
  logic [2:0]  select_along;
  logic [2:0]  select_across;
  logic        select_coring;
  logic        select_overshoot;
  logic        select_shift;
  logic [15:0] select_gain_along;
  logic [15:0] select_gain_across;

  assign select_ctrl = address == ADDRESS_CTRL;
  assign select_status = address == ADDRESS_STATUS;
  assign select_line_width = address == ADDRESS_LINE_WIDTH;
  assign select_frame_height = address == ADDRESS_FRAME_HEIGHT;
  assign select_coring = address == ADDRESS_CORING;
  assign select_overshoot = address == ADDRESS_OVERSHOOT;
  assign select_shift = address == ADDRESS_SHIFT;

  for (genvar i = 0; i < 3; i++) begin : gen_coefficient_select
    assign select_along[i] = address == ADDRESS_ALONG0 + 8'(i);
    assign select_across[i] = address == ADDRESS_ACROSS0 + 8'(i);
  end

  for (genvar i = 0; i < 16; i++) begin : gen_gain_select
    assign select_gain_along[i] = address == ADDRESS_GAIN_ALONG + 8'(i);
    assign select_gain_across[i] = address == ADDRESS_GAIN_ACROSS + 8'(i);
  end

  logic select_staging;
  logic select_known;

  assign select_staging = select_line_width
                        | select_frame_height
                        | (|select_along)
                        | (|select_across)
                        | select_coring
                        | select_overshoot
                        | select_shift
                        | (|select_gain_along)
                        | (|select_gain_across);
  assign select_known = select_ctrl | select_status | select_staging;

  // Range checks
  logic ctrl_in_range;
  logic width_in_range;
  logic height_in_range;
  logic coefficient_in_range;
  logic overshoot_in_range;
  logic shift_in_range;
  logic gain_in_range;
  logic out_of_range;

  assign ctrl_in_range = data[15:1] == '0;
  assign width_in_range = !data[0] && data >= 16'(MIN_LINE_WIDTH) && data <= 16'(MAX_LINE_WIDTH);
  assign height_in_range = data >= 16'(MIN_FRAME_HEIGHT) && data <= 16'(MAX_FRAME_HEIGHT);
  assign coefficient_in_range = data[15:8] == {8{data[7]}};
  assign overshoot_in_range = data[15:10] == '0;
  assign shift_in_range = data[15:4] == '0;
  assign gain_in_range = data[15:8] == '0;

  assign out_of_range = (select_ctrl & !ctrl_in_range)
                      | (select_line_width & !width_in_range)
                      | (select_frame_height & !height_in_range)
                      | ((|select_along | |select_across) & !coefficient_in_range)
                      | (select_overshoot & !overshoot_in_range)
                      | (select_shift & !shift_in_range)
                      | ((|select_gain_along | |select_gain_across) & !gain_in_range);

  // Pending update
  logic       pending;
  logic [2:0] request_history;

  assign pending = update_request | (|request_history) | busy_sync | acknowledge_sync;

  // Result, in order of precedence
  logic       act;
  logic       is_read;
  logic       is_write;
  logic       unknown;
  logic       refused;
  logic [1:0] result;
  logic       write_accepted;
  logic       update_write;

  // Qualify with the reset, which asserts between edges, so that a word caught
  // in the input register by a ring reset changes nothing.
  assign act = rst_n & input_valid & !done & (hop == 2'd0);
  assign is_read = command == 2'(COMMAND_READ);
  assign is_write = command == 2'(COMMAND_WRITE);
  assign unknown = !(is_read | is_write) | !select_known | (is_write & select_status);
  assign refused = pending & (select_staging | (select_ctrl & data[0]));

  always_comb begin
    if (unknown) begin
      result = 2'(RESULT_UNKNOWN);
    end else if (is_write & out_of_range) begin
      result = 2'(RESULT_RANGE);
    end else if (is_write & refused) begin
      result = 2'(RESULT_REFUSED);
    end else begin
      result = 2'(RESULT_DONE);
    end
  end

  assign write_accepted = act & is_write & !unknown & !out_of_range & !refused;
  assign update_write = write_accepted & select_ctrl & data[0];

  // Update request
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      update_request <= 1'b0;
    end else if (update_write) begin
      update_request <= 1'b1;
    end else if (acknowledge_sync) begin
      update_request <= 1'b0;
    end
  end

  // Keep the update pending for three cycles after the request falls. A pixel
  // reset can clear the acknowledge and let a frame take the request again
  // before its fall has crossed, and that busy level needs two cycles to return.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      request_history <= '0;
    end else begin
      request_history <= {request_history[1:0], update_request};
    end
  end

  // Give every staging register its own gate and no hold mux. Written this
  // rarely, a gate per register costs less than a mux on every flop.
  logic [WIDTH_BITS-1:0]  line_width;
  logic [HEIGHT_BITS-1:0] frame_height;
  wire  [2:0][7:0]        along;
  wire  [2:0][7:0]        across;
  logic [15:0]            coring;
  logic [9:0]             overshoot;
  logic [3:0]             shift;
  wire  [15:0][7:0]       gain_along;
  wire  [15:0][7:0]       gain_across;

  logic line_width_clk;
  logic frame_height_clk;
  logic coring_clk;
  logic overshoot_clk;
  logic shift_clk;

  shp_clock_gate u_line_width_gate (
    .clk         (ring_clk),
    .enable      (write_accepted & select_line_width),
    .test_enable (scan_en),
    .gclk        (line_width_clk)
  );

  always_ff @(posedge line_width_clk) begin
    line_width <= data[WIDTH_BITS-1:0];
  end

  shp_clock_gate u_frame_height_gate (
    .clk         (ring_clk),
    .enable      (write_accepted & select_frame_height),
    .test_enable (scan_en),
    .gclk        (frame_height_clk)
  );

  always_ff @(posedge frame_height_clk) begin
    frame_height <= data[HEIGHT_BITS-1:0];
  end

  for (genvar i = 0; i < 3; i++) begin : gen_coefficient
    logic       along_clk;
    logic       across_clk;
    logic [7:0] along_value;
    logic [7:0] across_value;

    shp_clock_gate u_along_gate (
      .clk         (ring_clk),
      .enable      (write_accepted & select_along[i]),
      .test_enable (scan_en),
      .gclk        (along_clk)
    );

    always_ff @(posedge along_clk) begin
      along_value <= data[7:0];
    end

    assign along[i] = along_value;

    shp_clock_gate u_across_gate (
      .clk         (ring_clk),
      .enable      (write_accepted & select_across[i]),
      .test_enable (scan_en),
      .gclk        (across_clk)
    );

    always_ff @(posedge across_clk) begin
      across_value <= data[7:0];
    end

    assign across[i] = across_value;
  end

  shp_clock_gate u_coring_gate (
    .clk         (ring_clk),
    .enable      (write_accepted & select_coring),
    .test_enable (scan_en),
    .gclk        (coring_clk)
  );

  always_ff @(posedge coring_clk) begin
    coring <= data;
  end

  shp_clock_gate u_overshoot_gate (
    .clk         (ring_clk),
    .enable      (write_accepted & select_overshoot),
    .test_enable (scan_en),
    .gclk        (overshoot_clk)
  );

  always_ff @(posedge overshoot_clk) begin
    overshoot <= data[9:0];
  end

  shp_clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (write_accepted & select_shift),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= data[3:0];
  end

  for (genvar i = 0; i < 16; i++) begin : gen_gain
    logic       along_clk;
    logic       across_clk;
    logic [7:0] along_value;
    logic [7:0] across_value;

    shp_clock_gate u_along_gate (
      .clk         (ring_clk),
      .enable      (write_accepted & select_gain_along[i]),
      .test_enable (scan_en),
      .gclk        (along_clk)
    );

    always_ff @(posedge along_clk) begin
      along_value <= data[7:0];
    end

    assign gain_along[i] = along_value;

    shp_clock_gate u_across_gate (
      .clk         (ring_clk),
      .enable      (write_accepted & select_gain_across[i]),
      .test_enable (scan_en),
      .gclk        (across_clk)
    );

    always_ff @(posedge across_clk) begin
      across_value <= data[7:0];
    end

    assign gain_across[i] = across_value;
  end

  // Drive the pixel domain
  always_comb begin
    staging.line_width = line_width;
    staging.frame_height = frame_height;
    staging.coring = coring;
    staging.overshoot = overshoot;
    staging.shift = shift;
    staging.along = along;
    staging.across = across;
    staging.gain_along = gain_along;
    staging.gain_across = gain_across;
  end

  // Read data
  logic [15:0] status_word;
  logic [7:0]  coefficient;
  logic [15:0] read_data;

  assign status_word = {6'd0, configured_sync, pending, 3'd0, error_sync};

  always_comb begin
    coefficient = '0;

    for (int i = 0; i < 3; i++) begin
      if (select_along[i]) begin
        coefficient = along[i];
      end

      if (select_across[i]) begin
        coefficient = across[i];
      end
    end
  end

  always_comb begin
    read_data = '0;

    if (select_status) begin
      read_data = status_word;
    end

    if (select_line_width) begin
      read_data = 16'(line_width);
    end

    if (select_frame_height) begin
      read_data = 16'(frame_height);
    end

    if (|select_along | |select_across) begin
      read_data = {{8{coefficient[7]}}, coefficient};
    end

    if (select_coring) begin
      read_data = coring;
    end

    if (select_overshoot) begin
      read_data = 16'(overshoot);
    end

    if (select_shift) begin
      read_data = 16'(shift);
    end

    for (int i = 0; i < 16; i++) begin
      if (select_gain_along[i]) begin
        read_data = 16'(gain_along[i]);
      end

      if (select_gain_across[i]) begin
        read_data = 16'(gain_across[i]);
      end
    end
  end

  // Outgoing word
  logic [31:0] next_word;

  always_comb begin
    next_word = input_word;

    if (!done && hop != 2'd0) begin
      next_word[29:28] = hop - 2'd1;
    end

    if (!done && hop == 2'd0) begin
      next_word[27] = 1'b1;
      next_word[26:25] = result;

      if (is_read && !unknown) begin
        next_word[15:0] = read_data;
      end
    end
  end

  // Output register
  logic output_clk;

  shp_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (input_valid | ring_out_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= input_valid;
      ring_out_data <= input_valid ? next_word : '0;
    end
  end

endmodule
