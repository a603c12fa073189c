// Reset synchronizer

module shp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage_qn;

  // Clear the first stage (QN high) while the reset is asserted
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_stage_qn)
  );

  // Set the second stage (QN low) while the reset is asserted
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (first_stage_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (rst_n_out)
  );

endmodule
