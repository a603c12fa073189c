// Line-buffer SRAM model for four-state simulation

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];
  integer     i;

  always @(posedge clk) begin
    // Drive read data only in the cycle after a read
    rd_out <= 128'bx;
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= (^addr_in === 1'bx) ? 128'bx : memory[addr_in];
    end

    // Overwrite on a write, and corrupt whatever an unknown write could have reached
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
        memory[addr_in] <= wd_in;
      end else if (^addr_in === 1'bx) begin
        for (i = 0; i < 256; i = i + 1) begin
          memory[i] <= 128'bx;
        end
      end else begin
        memory[addr_in] <= 128'bx;
      end
    end
  end

endmodule
