// Scan shift testbench

`timescale 1ns/1ps

module shp_scan_tb;

  // Chain table written by write_netlist.tcl: CHAINS, CHAIN_LENGTHS (32 bits
  // a chain), CHAIN_INVERTED and CHAIN_ON_RING (one bit a chain)
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 2.5;
  localparam int  MARGIN = 128;
  localparam int  MAX_CYCLES = 4096;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        m_tvalid;
  logic [19:0] m_tdata;
  logic        m_tuser;
  logic        m_tlast;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic pixel_running;
  logic ring_running;

  logic [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  logic [MAX_CYCLES-1:0] received [0:CHAINS-1];
  int                    error_count;

  shp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_tvalid       (1'b0),
    .s_tdata        (20'b0),
    .s_tuser        (1'b0),
    .s_tlast        (1'b0),
    .m_tvalid       (m_tvalid),
    .m_tdata        (m_tdata),
    .m_tuser        (m_tuser),
    .m_tlast        (m_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pixel clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = pixel_running ? ~clk : 1'b0;
  end

  // Ring clock
  // Its edges fall between those of clk, so a chain that strays into the
  // other domain cannot pass on a coincident edge.
  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(PERIOD_NS / 2) ring_clk = ring_running ? ~ring_clk : 1'b0;
  end

  function automatic int chain_length(input int chain);
    return CHAIN_LENGTHS[32 * chain +: 32];
  endfunction

  function automatic int longest(input bit ring_side);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_RING[chain] == ring_side && chain_length(chain) > length) begin
        length = chain_length(chain);
      end
    end
    return length;
  endfunction

  // Fill the patterns
  task automatic make_patterns(input int seed);
    int state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        sent[chain][cycle] = $random(state);
      end
      received[chain] = {MAX_CYCLES{1'bx}};
    end
  endtask

  // Shift the chains of one clock
  // Each bit is driven at a falling edge and taken by the next rising edge.
  // The output is sampled at the falling edge before the next bit goes in,
  // so bit k leaves a chain of length L in sample k + L - 1.
  task automatic shift(input bit ring_side, input int cycles);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (ring_side) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_RING[chain] == ring_side) begin
          if (cycle > 0) begin
            received[chain][cycle - 1] = scan_out[chain];
          end
          if (cycle < cycles) begin
            scan_in[chain] = sent[chain][cycle];
          end
        end
      end
    end
  endtask

  // Find the delay and inversion at which the output follows the input
  task automatic measure(input int chain, input int cycles, output int length, output logic inverted);
    logic parity;
    logic matched;
    length = 0;
    inverted = 1'bx;
    for (int delay = 1; length == 0 && delay <= cycles - MARGIN; delay++) begin
      parity = received[chain][delay - 1] ^ sent[chain][0];
      matched = (parity === 1'b0 || parity === 1'b1);
      for (int cycle = delay; matched && cycle < cycles; cycle++) begin
        matched = ((received[chain][cycle] ^ sent[chain][cycle - delay + 1]) === parity);
      end
      if (matched) begin
        length = delay;
        inverted = parity;
      end
    end
  endtask

  // Judge the chains of one clock
  task automatic judge(input bit ring_side, input int cycles, input string phase);
    int   length;
    int   mismatches;
    int   unknowns;
    int   found;
    logic expected;
    logic found_inverted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_RING[chain] != ring_side) begin
        continue;
      end
      length = chain_length(chain);
      mismatches = 0;
      unknowns = 0;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        expected = sent[chain][cycle - length + 1] ^ CHAIN_INVERTED[chain];
        if (received[chain][cycle] !== 1'b0 && received[chain][cycle] !== 1'b1) begin
          unknowns++;
        end else if (received[chain][cycle] !== expected) begin
          mismatches++;
        end
      end
      if (mismatches == 0 && unknowns == 0) begin
        $display("scan: %0s: chain %0d on %0s, length %0d, %0s: pass (%0d bits compared)", phase, chain,
                 ring_side ? "ring_clk" : "clk", length, CHAIN_INVERTED[chain] ? "inverting" : "not inverting",
                 cycles - length + 1);
      end else begin
        measure(chain, cycles, found, found_inverted);
        $display("scan: %0s: chain %0d on %0s: FAIL, %0d mismatches and %0d unknowns against length %0d, %0s",
                 phase, chain, ring_side ? "ring_clk" : "clk", mismatches, unknowns, length,
                 CHAIN_INVERTED[chain] ? "inverting" : "not inverting");
        if (found > 0) begin
          $display("scan: %0s: chain %0d shifts as a chain of length %0d, %0s", phase, chain, found,
                   found_inverted ? "inverting" : "not inverting");
        end else begin
          $display("scan: %0s: chain %0d matches its input at no delay from 1 to %0d", phase, chain,
                   cycles - MARGIN);
        end
        error_count++;
      end
    end
  endtask

  // Time-out
  initial begin
    #(PERIOD_NS * 6 * MAX_CYCLES);
    $display("scan: FAIL, time-out at %0.1f ns", $realtime);
    $display("SCAN FAIL (time-out)");
    $finish;
  end

  initial begin
    int pixel_cycles;
    int ring_cycles;

    error_count = 0;
    pixel_running = 1'b0;
    ring_running = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    pixel_cycles = longest(1'b0) + MARGIN;
    ring_cycles = longest(1'b1) + MARGIN;
    if (pixel_cycles > MAX_CYCLES || ring_cycles > MAX_CYCLES) begin
      $display("scan: FAIL, a chain is longer than the testbench holds (%0d bits)", MAX_CYCLES - MARGIN);
      $display("SCAN FAIL");
      $finish;
    end

    // Pulse both resets with the clocks stopped
    // The reset synchronizers are the only flops off the chains, and
    // the asynchronous pulse gives them a known state.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(PERIOD_NS * 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(PERIOD_NS * 2);

    // Shift on clk alone
    $display("scan: shifting %0d cycles on clk with ring_clk stopped", pixel_cycles);
    make_patterns(1);
    pixel_running = 1'b1;
    shift(1'b0, pixel_cycles);
    pixel_running = 1'b0;
    judge(1'b0, pixel_cycles, "clk alone");
    #(PERIOD_NS * 2);

    // Shift on ring_clk alone
    $display("scan: shifting %0d cycles on ring_clk with clk stopped", ring_cycles);
    make_patterns(2);
    ring_running = 1'b1;
    shift(1'b1, ring_cycles);
    ring_running = 1'b0;
    judge(1'b1, ring_cycles, "ring_clk alone");
    #(PERIOD_NS * 2);

    // Shift on both clocks together
    $display("scan: shifting on both clocks together");
    make_patterns(3);
    pixel_running = 1'b1;
    ring_running = 1'b1;
    fork
      shift(1'b0, pixel_cycles);
      shift(1'b1, ring_cycles);
    join
    pixel_running = 1'b0;
    ring_running = 1'b0;
    judge(1'b0, pixel_cycles, "both clocks");
    judge(1'b1, ring_cycles, "both clocks");

    if (error_count == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d chain checks failed)", error_count);
    end
    $finish;
  end

endmodule
