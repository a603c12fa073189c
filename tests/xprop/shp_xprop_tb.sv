// Four-state reset testbench

`timescale 1ns/1ps

module shp_xprop_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 0.37;
  localparam real RELEASE_NS = 80.3;
  localparam real PIXEL_LAG_NS = 25.4;
  localparam real IDLE_NS = 600.0;

  logic        clk;
  logic        rst_n;
  logic        s_tvalid;
  logic [19:0] s_tdata;
  logic        s_tuser;
  logic        s_tlast;
  logic        m_tvalid;
  logic [19:0] m_tdata;
  logic        m_tuser;
  logic        m_tlast;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  shp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_tvalid       (s_tvalid),
    .s_tdata        (s_tdata),
    .s_tuser        (s_tuser),
    .s_tlast        (s_tlast),
    .m_tvalid       (m_tvalid),
    .m_tdata        (m_tdata),
    .m_tuser        (m_tuser),
    .m_tlast        (m_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string order;
  string idle_data;
  int    error_count;
  int    pixel_edges;
  int    ring_edges;
  int    pixel_checked;
  int    ring_checked;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Resets and idle inputs
  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    if (!$value$plusargs("idle_data=%s", idle_data)) begin
      idle_data = "zero";
    end
    if (order != "together" && order != "ring_first") begin
      $display("ERROR unknown +order=%s (together or ring_first)", order);
      $display("XPROP FAIL");
      $finish;
    end
    if (idle_data != "zero" && idle_data != "unknown") begin
      $display("ERROR unknown +idle_data=%s (zero or unknown)", idle_data);
      $display("XPROP FAIL");
      $finish;
    end
    error_count = 0;

    // Hold the valids low, and the rest at zero or unknown as asked
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    if (idle_data == "zero") begin
      s_tdata = '0;
      s_tuser = 1'b0;
      s_tlast = 1'b0;
      ring_in_data = '0;
      scan_in = '0;
    end else begin
      s_tdata = 'x;
      s_tuser = 1'bx;
      s_tlast = 1'bx;
      ring_in_data = 'x;
      scan_in = 'x;
    end
    $display("xprop: order %s, idle data %s, both resets asserted at 0 ns", order, idle_data);

    // Release the ring reset, then the pixel reset with it or after it
    #(RELEASE_NS);
    ring_rst_n = 1'b1;
    if (order == "together") begin
      rst_n = 1'b1;
      $display("xprop: both resets released at %0.1f ns", $realtime);
    end else begin
      $display("xprop: ring reset released at %0.1f ns", $realtime);
      #(PIXEL_LAG_NS);
      rst_n = 1'b1;
      $display("xprop: pixel reset released at %0.1f ns", $realtime);
    end

    #(IDLE_NS);
    $display("xprop: %0d clk edges and %0d ring_clk edges checked", pixel_checked, ring_checked);
    if (error_count == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // Check the pixel outputs from the second clk edge in reset on
  initial begin
    pixel_edges = 0;
    pixel_checked = 0;
  end

  always @(posedge clk) begin
    pixel_edges++;
    if (pixel_edges >= 2) begin
      pixel_checked++;
      if ((^m_tvalid) === 1'bx) fail("m_tvalid unknown");
      if ((^m_tuser) === 1'bx) fail("m_tuser unknown");
      if ((^m_tlast) === 1'bx) fail("m_tlast unknown");
      if ((^scan_out) === 1'bx) fail($sformatf("scan_out unknown (%b)", scan_out));
      if (m_tvalid === 1'b1) fail("output beat while the stream is idle");
      if (m_tvalid === 1'b0 && m_tdata !== '0) fail($sformatf("m_tdata %h while m_tvalid is low", m_tdata));
      if (m_tvalid === 1'b0 && (m_tuser !== 1'b0 || m_tlast !== 1'b0))
        fail($sformatf("m_tuser %b, m_tlast %b while m_tvalid is low", m_tuser, m_tlast));
    end
  end

  // Check the ring outputs from the second ring_clk edge in reset on
  initial begin
    ring_edges = 0;
    ring_checked = 0;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= 2) begin
      ring_checked++;
      if ((^ring_out_valid) === 1'bx) fail("ring_out_valid unknown");
      if ((^scan_out) === 1'bx) fail($sformatf("scan_out unknown (%b)", scan_out));
      if (ring_out_valid === 1'b1) fail("ring word while the ring is idle");
      if (ring_out_valid === 1'b0 && ring_out_data !== '0)
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
    end
  end

endmodule
