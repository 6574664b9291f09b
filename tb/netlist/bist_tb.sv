`timescale 1ns/1ps

module bist_tb;

  `include "top_ports.svh"

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST = 12'h00C;
  localparam int POLL_LIMIT = 400;

  bit window;
  event report;
  int macros_seen;
  int macros_short;
  int macros_expected;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle++;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int length;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    length = 1;
    do begin
      @(posedge pclk);
      length++;
    end while (pready !== 1'b1 && length < 40);
    rdata = prdata;
    error = pslverr;
    if (pready !== 1'b1)
      error = 1'bx;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] data, output int polls, input logic [2:0] state);
    logic error;
    polls = 0;
    do begin
      apb_access(1'b0, REG_STATUS, 32'd0, data, error);
      polls++;
    end while (data[10:8] !== state && polls < POLL_LIMIT);
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    int polls;
    int failures;
    longint started;

    failures = 0;
    macros_seen = 0;
    macros_short = 0;
    window = 0;
    cycle = 0;
    if (!$value$plusargs("macros=%d", macros_expected))
      macros_expected = -1;
    inputs_idle();
    scan_in = '0;
    rt_sleep_req = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(negedge clk);
    #0.2;
    presetn = 1'b1;
    #0.3;
    rst_n = 1'b1;

    // banks on
    read_status(data, polls, 3'd3);
    $display("STATUS %h after power-up, cycle %0d", data, cycle);
    if (data[10:8] !== 3'd3) begin
      $display("sequencer not in ON after power-up");
      failures++;
    end

    // bist over apb
    window = 1;
    started = cycle;
    apb_access(1'b1, REG_CTRL, 32'h1, data, error);
    if (error !== 1'b0) begin
      $display("write of BIST_RUN gave pslverr %b", error);
      failures++;
    end
    polls = 0;
    do begin
      apb_access(1'b0, REG_BIST, 32'd0, data, error);
      polls++;
    end while (data[4:0] !== 5'h1F && polls < POLL_LIMIT);
    window = 0;
    $display("BIST %h after %0d cycles, pslverr %b", data, cycle - started, error);
    if ($isunknown({data, error}) || error !== 1'b0 || data[4:0] !== 5'h1F) begin
      $display("BIST done bits %b, not all five set", data[4:0]);
      failures++;
    end
    if (data[12:8] !== 5'h00) begin
      $display("BIST fail bits %b (banks 0 to 3, then the top, from bit 0)", data[12:8]);
      failures++;
    end
    read_status(data, polls, 3'd3);
    $display("STATUS %h after BIST, cycle %0d", data, cycle);
    if (data[10:8] !== 3'd3 || data[5] !== 1'b0) begin
      $display("sequencer did not return to ON after BIST");
      failures++;
    end

    // every macro took part
    ->report;
    #1;
    $display("%0d macros watched, %0d expected, %0d short of a full test", macros_seen, macros_expected, macros_short);
    if (macros_seen != macros_expected || macros_short != 0)
      failures++;
    if (failures == 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL: %0d faults", failures);
      $error("memory BIST failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200_000;
    $display("NETSIM FAIL: watchdog at 200 us");
    $error("memory BIST did not finish");
    $finish;
  end

  bind fakeram7_64x256 macro_watch #(
    .ROWS  (64),
    .WIDTH (256)
  ) u_watch (
    .write_clk     (clk),
    .read_clk      (clk),
    .write_enable  (ce_in & we_in),
    .read_enable   (ce_in & ~we_in),
    .write_address (addr_in),
    .read_address  (addr_in),
    .write_data    (wd_in),
    .write_mask    ({256{1'b1}})
  );

  bind fakeram_32x46 macro_watch #(
    .ROWS  (32),
    .WIDTH (46)
  ) u_watch (
    .write_clk     (clk),
    .read_clk      (clk),
    .write_enable  (ce_in & we_in),
    .read_enable   (ce_in & ~we_in),
    .write_address (addr_in),
    .read_address  (addr_in),
    .write_data    (wd_in),
    .write_mask    ({46{1'b1}})
  );

  bind fakeregfile_64x64 macro_watch #(
    .ROWS  (64),
    .WIDTH (64)
  ) u_watch (
    .write_clk     (wclk),
    .read_clk      (rclk),
    .write_enable  (wen_in),
    .read_enable   (ren_in),
    .write_address (waddr_in),
    .read_address  (raddr_in),
    .write_data    (wdata_in),
    .write_mask    (wmask_in)
  );

endmodule
