`timescale 1ns/1ps

module top_scan_tb;

  `include "top_ports.svh"

  // clk and pclk shift together at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end

  always @(clk)
    pclk = clk;

  initial begin
    inputs_idle();
    rst_n = 1'b1;
    presetn = 1'b1;
    rt_sleep_req = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  scan_shift #(
    .CHAINS (5)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
