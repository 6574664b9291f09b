`timescale 1ns/1ps

module reset_tb;

  `include "top_ports.svh"

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 600;

  int unknown_cycles;
  int first_unknown;
  longint cycle;
  string first_report;
  bit ready_seen;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  function automatic string unknown_controls();
    string text;
    text = "";
    if ($isunknown({req0_ready, req1_ready, req2_ready, req3_ready}))
      text = {text, $sformatf(" ready %b%b%b%b", req3_ready, req2_ready, req1_ready, req0_ready)};
    if ($isunknown({ret0_valid, ret1_valid, ret2_valid, ret3_valid}))
      text = {text, $sformatf(" ret valid %b%b%b%b", ret3_valid, ret2_valid, ret1_valid, ret0_valid)};
    if ($isunknown({ret0_beat, ret1_beat, ret2_beat, ret3_beat}))
      text = {text, $sformatf(" ret beat %b%b%b%b", ret3_beat, ret2_beat, ret1_beat, ret0_beat)};
    if ($isunknown({miss0_valid, miss1_valid, miss2_valid, miss3_valid}))
      text = {text, $sformatf(" miss valid %b%b%b%b", miss3_valid, miss2_valid, miss1_valid, miss0_valid)};
    if ($isunknown({miss0_addr, miss1_addr, miss2_addr, miss3_addr}))
      text = {text, " miss addr"};
    if ($isunknown({miss0_id, miss1_id, miss2_id, miss3_id}))
      text = {text, " miss id"};
    if ($isunknown({fill0_credit, fill1_credit, fill2_credit, fill3_credit}))
      text = {text, $sformatf(" credit %b%b%b%b", fill3_credit, fill2_credit, fill1_credit, fill0_credit)};
    if ($isunknown(rt_sleep_ack))
      text = {text, " rt_sleep_ack"};
    if ($isunknown({pready, pslverr}))
      text = {text, $sformatf(" pready %b pslverr %b", pready, pslverr)};
    return text;
  endfunction

  function automatic int unknown_bits(logic [1023:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 1024; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  // apb read, as a master that waits for pready
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1 && pready !== 1'bx);
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // controls are sampled in every cycle after the reset ends
  always @(negedge clk) begin
    string text;
    if (rst_n === 1'b1) begin
      cycle++;
      text = unknown_controls();
      if (text != "") begin
        if (unknown_cycles == 0) begin
          first_unknown = cycle;
          first_report = text;
        end
        unknown_cycles++;
      end
      if ({req0_ready, req1_ready, req2_ready, req3_ready} === 4'hF)
        ready_seen = 1;
    end
  end

  initial begin
    logic [31:0] data;
    logic error;
    int failures;

    inputs_idle();
    scan_in = '0;
    rt_sleep_req = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 0;
    unknown_cycles = 0;
    ready_seen = 0;
    failures = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    #0.2;
    presetn = 1'b1;
    #0.3;
    rst_n = 1'b1;

    // id and status over apb while the banks come up
    apb_read(12'h000, data, error);
    $display("ID %h pslverr %b", data, error);
    apb_read(12'h008, data, error);
    $display("STATUS %h pslverr %b", data, error);
    while (cycle < RUN_CYCLES)
      @(negedge clk);
    apb_read(12'h008, data, error);
    $display("STATUS %h pslverr %b after %0d cycles", data, error, cycle);

    $display("unknown bits at the end, not judged: ret data %0d, ret mask %0d, prdata %0d, scan_out %b",
             unknown_bits({ret0_data, ret1_data, ret2_data, ret3_data}),
             unknown_bits({ret0_mask, ret1_mask, ret2_mask, ret3_mask}), unknown_bits(prdata), scan_out);
    if (unknown_cycles != 0) begin
      $display("control outputs unknown in %0d of %0d cycles after reset, first in cycle %0d:%0s",
               unknown_cycles, cycle, first_unknown, first_report);
      failures++;
    end else begin
      $display("control outputs known in all %0d cycles after reset", cycle);
    end
    if (!ready_seen) begin
      $display("no cycle with every request port ready: the banks did not come up");
      failures++;
    end
    if (failures == 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
