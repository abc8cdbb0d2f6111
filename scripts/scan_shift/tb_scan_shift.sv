// Scan shift testbench

`timescale 1ns/1ps

module tb_scan_shift;

  `include "dut_ports.svh"

  localparam int MAX_CYCLES = 16384;

  logic [15:0] pattern [MAX_CYCLES];
  int cycles;
  int out_file;
  string pattern_path;
  string output_path;

  tigress_pb dut (.*);

  // Run the line and APB clocks
  // They keep running through the shift, because test_mode must keep them away
  // from every scan flop. An edge that leaked through would break the chains.
  initial begin
    clk_line_hi = 1'b0;
    forever #0.4706 clk_line_hi = ~clk_line_hi;
  end

  initial begin
    clk_line_lo = 1'b0;
    forever #0.7758 clk_line_lo = ~clk_line_lo;
  end

  initial begin
    apb_pclk = 1'b0;
    #1.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // Shift the pattern
  // Each cycle samples scan_out with scan_clk low, 7.5 ns after the last rising
  // edge, then drives scan_in 2.5 ns ahead of the next one.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("out=%s", output_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: missing +pattern, +out or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles is over the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    out_file = $fopen(output_path, "w");

    // Enter shift mode
    scan_clk = 1'b0;
    scan_in = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    #20;

    // Clock the chains
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(out_file, "%b", scan_out);
      scan_in = pattern[cycle];
      #2.5;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #2.5;
      if (cycle % 250 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
        // Flush standard output, which the simulator holds back when piped
        $fflush(32'h8000_0001);
      end
    end
    $fclose(out_file);
    $display("scan_shift: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
