`timescale 1ns/1ps

module off_check;

  localparam int ACK_LIMIT = 200;
  localparam int OFF_CYCLES = 300;
  localparam int UP_LIMIT = 2000;

  `include "off_lists.svh"

  string mode;
  int failures;
  int unknown_cycles;
  int windows;
  longint off_cycles;
  bit checking;
  bit forced;
  bit watching;
  longint on_cycles;
  int control_faults;
  string first_report;

  function automatic string unknown_controls();
    string text;
    text = "";
    if ($isunknown({nfc_tb.dut.req0_ready, nfc_tb.dut.req1_ready, nfc_tb.dut.req2_ready, nfc_tb.dut.req3_ready}))
      text = {text, " reqP_ready"};
    if ($isunknown({nfc_tb.dut.ret0_valid, nfc_tb.dut.ret1_valid, nfc_tb.dut.ret2_valid, nfc_tb.dut.ret3_valid,
                    nfc_tb.dut.ret0_beat, nfc_tb.dut.ret1_beat, nfc_tb.dut.ret2_beat, nfc_tb.dut.ret3_beat}))
      text = {text, " retP_valid or retP_beat"};
    if ($isunknown({nfc_tb.dut.miss0_valid, nfc_tb.dut.miss1_valid, nfc_tb.dut.miss2_valid, nfc_tb.dut.miss3_valid,
                    nfc_tb.dut.miss0_addr, nfc_tb.dut.miss1_addr, nfc_tb.dut.miss2_addr, nfc_tb.dut.miss3_addr,
                    nfc_tb.dut.miss0_id, nfc_tb.dut.miss1_id, nfc_tb.dut.miss2_id, nfc_tb.dut.miss3_id}))
      text = {text, " missB"};
    if ($isunknown({nfc_tb.dut.fill0_credit, nfc_tb.dut.fill1_credit, nfc_tb.dut.fill2_credit, nfc_tb.dut.fill3_credit}))
      text = {text, " fillB_credit"};
    if ($isunknown({nfc_tb.dut.pready, nfc_tb.dut.pslverr, nfc_tb.dut.rt_sleep_ack}))
      text = {text, " pready, pslverr or rt_sleep_ack"};
    return text;
  endfunction

  function automatic string unknown_outputs();
    string text;
    text = unknown_controls();
    if ($isunknown({nfc_tb.dut.ret0_data, nfc_tb.dut.ret1_data, nfc_tb.dut.ret2_data, nfc_tb.dut.ret3_data}))
      text = {text, " retP_data"};
    if ($isunknown({nfc_tb.dut.ret0_mask, nfc_tb.dut.ret1_mask, nfc_tb.dut.ret2_mask, nfc_tb.dut.ret3_mask}))
      text = {text, " retP_mask"};
    if ($isunknown(nfc_tb.dut.prdata))
      text = {text, " prdata"};
    if ($isunknown(nfc_tb.dut.scan_out))
      text = {text, $sformatf(" scan_out %b", nfc_tb.dut.scan_out)};
    return text;
  endfunction

  function automatic string unknown_state();
    string text;
    int count;
    count = 0;
    text = "";
    for (int i = 0; i < STATE_BITS; i++) begin
      if ($isunknown(top_state[i])) begin
        if (count < 8)
          text = {text, " ", state_names[i], ";"};
        count++;
      end
    end
    if (count > 8)
      text = {text, $sformatf(" and %0d more", count - 8)};
    return text;
  endfunction

  // outputs and state of the top in every cycle of the off window
  always @(negedge nfc_tb.clk) begin
    string text;
    if (checking && nfc_tb.rst_n === 1'b1) begin
      off_cycles++;
      text = unknown_outputs();
      if ($isunknown(top_state))
        text = {text, " state:", unknown_state()};
      if (text != "") begin
        if (unknown_cycles == 0) begin
          first_report = $sformatf("cycle %0d of the off window:%0s", off_cycles, text);
          if (mode == "follow") begin
            $display("off: unknown values in %0s", first_report);
            $error("unknown value with the banks off");
          end
        end
        unknown_cycles++;
      end
    end
  end

  // with the banks on, the controls stay known for the rest of the run
  always @(negedge nfc_tb.clk) begin
    string text;
    if (watching && !checking && nfc_tb.rst_n === 1'b1) begin
      on_cycles++;
      text = unknown_controls();
      if (text != "") begin
        if (control_faults == 0) begin
          $display("off: unknown controls with the banks on, %0d cycles into the run:%0s", on_cycles, text);
          $error("unknown control output");
        end
        control_faults++;
      end
    end
  end

  // in follow mode the banks are off from each rising ack to the next falling request
  always @(negedge nfc_tb.clk) begin
    if (mode == "follow") begin
      if (!forced && nfc_tb.rt_sleep_req === 1'b1 && nfc_tb.dut.rt_sleep_ack === 1'b1) begin
        banks_unknown();
        forced = 1;
        checking = 1;
        windows++;
      end else if (forced && nfc_tb.rt_sleep_req === 1'b0) begin
        banks_released();
        forced = 0;
        checking = 0;
      end
    end
  end

  final begin
    $display("off: controls known in %0d of %0d cycles with the banks on", on_cycles - control_faults, on_cycles);
    if (control_faults != 0) begin
      $display("NETSIM FAIL: unknown controls with the banks on");
    end else if (mode == "follow") begin
      if (windows == 0 || unknown_cycles != 0)
        $display("NETSIM FAIL: %0d off windows, unknown values in %0d of %0d cycles", windows, unknown_cycles,
                 off_cycles);
      else
        $display("NETSIM PASS: %0d off windows, top outputs and %0d state bits known in all %0d cycles", windows,
                 STATE_BITS, off_cycles);
    end
  end

  // apb read while the banks are off
  // The bench's own master signals are driven, so that its prdata monitor sees a proper transfer.
  task automatic apb_read(input logic [11:0] address, input bit expect_error, output logic [31:0] data);
    logic error;
    logic ready;
    int length;
    @(negedge nfc_tb.pclk);
    nfc_tb.psel = 1'b1;
    nfc_tb.penable = 1'b0;
    nfc_tb.pwrite = 1'b0;
    nfc_tb.paddr = address;
    @(negedge nfc_tb.pclk);
    nfc_tb.penable = 1'b1;
    length = 1;
    do begin
      @(posedge nfc_tb.pclk);
      length++;
      ready = nfc_tb.pready;
    end while (ready !== 1'b1 && length < 40);
    data = nfc_tb.prdata;
    error = nfc_tb.pslverr;
    @(negedge nfc_tb.pclk);
    nfc_tb.psel = 1'b0;
    nfc_tb.penable = 1'b0;
    $display("off: read of %h gave %h, pslverr %b, pready %b, in %0d pclk cycles", address, data, error, ready, length);
    if ($isunknown({data, error, ready}) || ready !== 1'b1 || error !== expect_error) begin
      $display("off: read of %h failed", address);
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    unknown_cycles = 0;
    windows = 0;
    off_cycles = 0;
    checking = 0;
    forced = 0;
    watching = 0;
    on_cycles = 0;
    control_faults = 0;
    if (!$value$plusargs("off_mode=%s", mode))
      mode = "start";
    if (mode == "start")
      off_from_reset();
    else if (mode == "follow")
      watching = 1;
    else
      $fatal(1, "off_mode is start or follow");
  end

  // in start mode the power manager holds the banks off from the core reset on
  task automatic off_from_reset();
    int waited;
    logic [31:0] data;
    force nfc_tb.dut.rt_sleep_req = 1'b1;
    banks_unknown();
    wait (nfc_tb.rst_n === 1'b1);
    waited = 0;
    while (nfc_tb.dut.rt_sleep_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge nfc_tb.clk);
      waited++;
    end
    if (nfc_tb.dut.rt_sleep_ack !== 1'b1) begin
      $display("off: rt_sleep_ack is %b %0d cycles after reset", nfc_tb.dut.rt_sleep_ack, waited);
      failures++;
    end
    $display("off: rt_sleep_ack high %0d cycles after reset, %0d bank output bits unknown, %0d top state bits watched",
             waited, FORCED_BITS, STATE_BITS);

    // off window
    checking = 1;
    apb_read(12'h000, 1'b0, data);
    apb_read(12'h004, 1'b0, data);
    apb_read(12'h008, 1'b0, data);
    if (data[10:8] !== 3'd0) begin
      $display("off: STATUS %h, the sequencer is not in OFF", data);
      failures++;
    end
    apb_read(12'h00C, 1'b0, data);
    apb_read(12'h010, 1'b0, data);
    apb_read(12'h014, 1'b0, data);
    apb_read(12'h018, 1'b0, data);
    apb_read(12'h01C, 1'b1, data);
    while (off_cycles < OFF_CYCLES)
      @(negedge nfc_tb.clk);
    checking = 0;
    if (unknown_cycles != 0) begin
      $display("off: unknown values in %0d of %0d cycles, first in %0s", unknown_cycles, off_cycles, first_report);
      failures++;
    end else begin
      $display("off: top outputs and %0d state bits known in all %0d cycles", STATE_BITS, off_cycles);
    end

    // VDD_RT is good, then the request falls
    @(negedge nfc_tb.clk);
    banks_released();
    repeat (4) @(negedge nfc_tb.clk);
    release nfc_tb.dut.rt_sleep_req;
    waited = 0;
    while (nfc_tb.dut.rt_sleep_ack !== 1'b0 && waited < UP_LIMIT) begin
      @(negedge nfc_tb.clk);
      waited++;
    end
    if (nfc_tb.dut.rt_sleep_ack !== 1'b0) begin
      $display("off: rt_sleep_ack still %b %0d cycles after rt_sleep_req fell", nfc_tb.dut.rt_sleep_ack, waited);
      failures++;
    end else begin
      $display("off: rt_sleep_ack low %0d cycles after rt_sleep_req fell", waited);
    end
    watching = 1;

    if (failures == 0) begin
      $display("NETSIM PASS: banks off and power-up");
    end else begin
      $display("NETSIM FAIL: banks off and power-up, %0d faults", failures);
      $error("banks off check failed");
      $finish;
    end
  endtask

endmodule
