// Update handshake, pixel side

module shp_update
  import shp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              update_request,
  input  logic              take_update,
  input  logic              token_done,
  input  logic [ERRORS-1:0] error_event,
  output logic              update_ready,
  output logic              configured,
  output logic              update_busy,
  output logic              update_acknowledge,
  output logic [ERRORS-1:0] error_status
);

  // Ring request
  logic request_sync;

  shp_sync #(.STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (update_request),
    .q   (request_sync)
  );

  assign update_ready = request_sync & !update_busy & !update_acknowledge;

  // Copy in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
    end else if (take_update) begin
      update_busy <= 1'b1;
    end else if (token_done) begin
      update_busy <= 1'b0;
    end
  end

  // Raise the acknowledge only while the request is still seen, so that a copy
  // whose request was cleared by a ring reset ends without one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_acknowledge <= 1'b0;
    end else begin
      update_acknowledge <= request_sync & (update_acknowledge | token_done);
    end
  end

  // Configured since the last reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (take_update) begin
      configured <= 1'b1;
    end
  end

  // Sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
    end else begin
      error_status <= error_event | (error_status & {ERRORS{!take_update}});
    end
  end

  // Check the neighbours
  assert property (@(posedge clk) disable iff (!rst_n) !take_update || update_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !token_done || update_busy);

endmodule
