--- a/tb/nfc_tb.sv
+++ b/tb/nfc_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] REG_BIST = 12'h00C;
   localparam logic [11:0] REG_ERROR = 12'h010;
   localparam logic [11:0] REG_SCRATCH = 12'h014;
+  localparam logic [11:0] REG_ERRCOUNT = 12'h018;
   localparam logic [25:0] STRAY_LINE = 26'h3FF_FFFF;
 
   // clocks, resets, power manager
@@ -894,7 +895,7 @@
 
   // apb access length limits
   function automatic int apb_limit(logic [11:0] address, bit expect_error);
-    if (address == REG_ID || (expect_error && !rst_n && address >= REG_CTRL && address <= REG_SCRATCH && address[1:0] == 2'b00))
+    if (address == REG_ID || (expect_error && !rst_n && address >= REG_CTRL && address <= REG_ERRCOUNT && address[1:0] == 2'b00))
       return 2;
     return 12;
   endfunction
@@ -937,6 +938,45 @@
       fail($sformatf("read of %h gave pslverr", address));
   endtask
 
+  // stray fill counts
+  // ERRCOUNT is read ahead of ERROR, so that a read of ERROR that disturbs a count is seen.
+  task automatic read_errors(output logic [31:0] flags, output logic [31:0] counts, input string what);
+    apb_read(REG_ERRCOUNT, counts);
+    apb_read(REG_ERROR, flags);
+    if (flags[31:4] != '0)
+      fail($sformatf("%s: ERROR reads %h, bits above 3 set", what, flags));
+    for (int b = 0; b < BANKS; b++)
+      if ((counts[8 * b +: 8] != 8'd0) != flags[b])
+        fail($sformatf("%s: ERRCOUNT %h disagrees with ERROR %h on bank %0d", what, counts, flags, b));
+  endtask
+
+  task automatic check_counts(input logic [31:0] expected, input string what);
+    logic [31:0] flags;
+    logic [31:0] counts;
+    read_errors(flags, counts, what);
+    if (counts !== expected)
+      fail($sformatf("%s: ERRCOUNT reads %h, expected %h", what, counts, expected));
+  endtask
+
+  // APB leaves pwdata free during a read, so the slave must ignore it
+  task automatic read_with_wdata(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    bit error;
+    int length;
+    apb_access(1'b0, address, 32'hFFFF_FFFF, data, error, length);
+    if (error || data !== expected)
+      fail($sformatf("%s: read of %h gave pslverr %0d and %h, expected %h", what, address, error, data, expected));
+  endtask
+
+  task automatic check_errors(input logic [3:0] expected_flags, input logic [31:0] expected_counts, input string what);
+    logic [31:0] flags;
+    logic [31:0] counts;
+    read_errors(flags, counts, what);
+    if (flags !== {28'd0, expected_flags} || counts !== expected_counts)
+      fail($sformatf("%s: ERROR %h and ERRCOUNT %h, expected %h and %h", what, flags, counts, expected_flags,
+                     expected_counts));
+  endtask
+
   // time helpers
   task automatic idle_cycles(int count);
     repeat (count) @(negedge clk);
@@ -1069,6 +1109,7 @@
     if (rt_sleep_ack === 1'b0)
       check_credits("end of run");
     apb_check(REG_ERROR, 32'd0, 32'h0000_000F, 1'b0, "stray fill flags at the end of the run");
+    check_counts(32'd0, "stray fill counts at the end of the run");
     $display("requests %0d, beats %0d, misses %0d, fills %0d, cycles %0d, beats apart from their pair %0d",
              accepted_total, beats_total, misses_total, fills_total, cycle, split_beats);
     if (errors == 0) begin
@@ -1408,6 +1449,7 @@
     drain(10000, "traffic after the core reset");
     check_credits("after a core reset");
     apb_check(REG_ERROR, 32'd0, 32'h0000_000F, 1'b0, "fill during core reset");
+    check_counts(32'd0, "count of a fill during core reset");
     apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b0, "scratch after a core reset");
 
     // stray fills
@@ -1415,12 +1457,16 @@
     stray_request[3] = 41;
     idle_cycles(40);
     apb_check(REG_ERROR, 32'h0000_0009, 32'h0000_000F, 1'b0, "stray fills on banks 0 and 3");
+    check_counts(32'h0100_0001, "counts of stray fills on banks 0 and 3");
     apb_write(REG_ERROR, 32'h0000_0002, 1'b0, "error clear of a clean bank");
     apb_check(REG_ERROR, 32'h0000_0009, 32'h0000_000F, 1'b0, "error after clearing a clean bank");
+    check_counts(32'h0100_0001, "counts after clearing a clean bank");
     apb_write(REG_ERROR, 32'h0000_0001, 1'b0, "error clear of bank 0");
     apb_check(REG_ERROR, 32'h0000_0008, 32'h0000_000F, 1'b0, "error after clearing bank 0");
+    check_counts(32'h0100_0000, "counts after clearing bank 0");
     apb_write(REG_ERROR, 32'h0000_0008, 1'b0, "error clear of bank 3");
     apb_check(REG_ERROR, 32'h0000_0000, 32'h0000_000F, 1'b0, "error after clearing bank 3");
+    check_counts(32'd0, "counts after clearing bank 3");
     check_credits("after stray fills");
 
     // core reset during an apb access
@@ -1551,6 +1597,7 @@
     if (rt_sleep_ack !== 1'b1)
       fail("core reset with rt_sleep_req high: rt_sleep_ack is not high");
     apb_check(REG_STATUS, 32'd0, 32'h0000_073F, 1'b0, "STATUS with the banks off");
+    apb_check(REG_ERRCOUNT, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERRCOUNT with the banks off");
     apb_write(REG_CTRL, 32'h1, 1'b0, "BIST_RUN with the banks off");
     sleep_exit("first power-up");
     wait_accepting(5000, "first power-up");
@@ -1743,6 +1790,7 @@
       polls++;
     end while (data[10:8] != 3'd3 && polls < 200);
     apb_check(REG_ERROR, 32'd0, 32'h0000_000F, 1'b0, "stray fills during BIST");
+    check_counts(32'd0, "counts of stray fills during BIST");
     core_reset_begin();
     idle_cycles(20);
     core_reset_end();
@@ -2266,9 +2314,13 @@
     apb_check(REG_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, "CTRL");
     apb_check(REG_STATUS, 32'h0000_031F, 32'h0000_073F, 1'b0, "STATUS when idle");
     apb_check(REG_ERROR, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERROR");
+    check_counts(32'd0, "ERRCOUNT after reset");
+    apb_write(REG_ERRCOUNT, 32'hFFFF_FFFF, 1'b0, "write to ERRCOUNT");
+    check_errors(4'h0, 32'd0, "ERROR and ERRCOUNT after a write to ERRCOUNT");
 
     // unmapped offsets
-    apb_check(12'h018, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped 018");
+    apb_check(12'h01C, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped 01C");
+    apb_write(12'h01C, 32'h1234_5678, 1'b1, "unmapped 01C");
     apb_check(12'h100, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped 100");
     apb_check(12'hFFC, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped FFC");
     apb_write(12'h020, 32'h1234_5678, 1'b1, "unmapped 020");
@@ -2280,20 +2332,40 @@
     stray_request[2] = 17;
     idle_cycles(40);
     apb_check(REG_ERROR, 32'h0000_0004, 32'hFFFF_FFFF, 1'b0, "ERROR after a stray fill on bank 2");
+    check_counts(32'h0001_0000, "ERRCOUNT after a stray fill on bank 2");
     apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear");
     apb_check(REG_ERROR, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERROR after clear");
+    check_counts(32'd0, "ERRCOUNT after clear");
+
+    stray_counts();
+    clear_against_stray();
+    counts_across_sleep();
 
     // core domain in reset
+    for (int b = 0; b < BANKS; b++)
+      stray_request[b] = 20 + b;
+    idle_cycles(40);
+    check_errors(4'hF, 32'h0101_0101, "stray fills before the core reset");
     core_reset_begin();
     #100;
     apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b1, "SCRATCH with the core in reset");
     apb_write(REG_SCRATCH, 32'h1111_2222, 1'b1, "SCRATCH write with the core in reset");
     apb_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, 1'b1, "STATUS with the core in reset");
     apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID with the core in reset");
-    apb_check(12'h018, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped with the core in reset");
+    apb_check(12'h01C, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped with the core in reset");
+    apb_check(REG_ERRCOUNT, 32'd0, 32'hFFFF_FFFF, 1'b1, "ERRCOUNT with the core in reset");
+    apb_write(REG_ERRCOUNT, 32'h0000_0000, 1'b1, "ERRCOUNT write with the core in reset");
     core_reset_end();
+    first_count_read();
     wait_accepting(5000, "power-up after the APB checks");
     apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b0, "SCRATCH after the core reset");
+    check_errors(4'h0, 32'd0, "ERROR and ERRCOUNT after the core reset");
+    for (int b = 0; b < BANKS; b++)
+      stray_request[b] = 24 + b;
+    idle_cycles(40);
+    check_errors(4'hF, 32'h0101_0101, "first stray fills after the core reset");
+    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after the core reset");
+    check_errors(4'h0, 32'd0, "ERROR and ERRCOUNT cleared after the core reset");
     fork
       random_stream(400, 'hF, 32, 'h140, 4, 20, 10);
     join_none
@@ -2302,6 +2374,144 @@
     stray_readback();
   endtask
 
+  // stray fills on one bank, one line each, sent as credits allow
+  task automatic stray_fills(int bank, int count);
+    for (int i = 0; i < count; i++) begin
+      while (stray_request[bank] >= 0)
+        @(negedge clk);
+      stray_request[bank] = (13 * i + 5 * bank) % ENTRIES;
+    end
+    while (stray_request[bank] >= 0)
+      @(negedge clk);
+    idle_cycles(30);
+  endtask
+
+  task automatic timed_stray(int bank, int delay);
+    repeat (delay) @(negedge clk);
+    stray_request[bank] = 40 + bank;
+  endtask
+
+  task automatic stray_fills_all(int count0, int count1, int count2, int count3);
+    fork
+      stray_fills(0, count0);
+      stray_fills(1, count1);
+      stray_fills(2, count2);
+      stray_fills(3, count3);
+    join
+  endtask
+
+  task automatic stray_counts();
+    // one field per bank
+    stray_fills_all(3, 1, 4, 2);
+    check_errors(4'hF, 32'h0204_0103, "stray fills on every bank");
+    read_with_wdata(REG_ERROR, 32'h0000_000F, "ERROR read with ones on pwdata");
+    read_with_wdata(REG_ERRCOUNT, 32'h0204_0103, "ERRCOUNT read with ones on pwdata");
+    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after reads with ones on pwdata");
+    apb_write(REG_ERRCOUNT, 32'hFFFF_FFFF, 1'b0, "write of ones to ERRCOUNT");
+    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after a write of ones");
+    apb_write(REG_ERRCOUNT, 32'h0000_0000, 1'b0, "write of zeros to ERRCOUNT");
+    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after a write of zeros");
+    apb_write(REG_SCRATCH, 32'h0000_000F, 1'b0, "SCRATCH beside the counts");
+    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after a SCRATCH write");
+    apb_write(REG_ERROR, 32'h0000_0000, 1'b0, "ERROR write of zeros");
+    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after an ERROR write of zeros");
+    apb_write(REG_ERROR, 32'h0000_000A, 1'b0, "ERROR clear of banks 1 and 3");
+    check_errors(4'h5, 32'h0004_0003, "ERRCOUNT after clearing banks 1 and 3");
+    stray_fills_all(0, 2, 0, 1);
+    check_errors(4'hF, 32'h0104_0203, "stray fills after clearing banks 1 and 3");
+    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear of every bank");
+    check_errors(4'h0, 32'd0, "ERRCOUNT after clearing every bank");
+
+    // saturation at 255
+    stray_fills_all(254, 253, 254, 252);
+    check_errors(4'hF, 32'hFCFE_FDFE, "ERRCOUNT below saturation");
+    stray_fills_all(1, 2, 1, 3);
+    check_errors(4'hF, 32'hFFFF_FFFF, "ERRCOUNT at saturation");
+    stray_fills_all(40, 3, 1, 20);
+    check_errors(4'hF, 32'hFFFF_FFFF, "ERRCOUNT beyond saturation");
+    check_errors(4'hF, 32'hFFFF_FFFF, "saturated ERRCOUNT read again");
+    apb_write(REG_ERRCOUNT, 32'h0000_0000, 1'b0, "write of zeros to a saturated ERRCOUNT");
+    check_errors(4'hF, 32'hFFFF_FFFF, "saturated ERRCOUNT after a write of zeros");
+    apb_write(REG_ERROR, 32'h0000_0005, 1'b0, "ERROR clear of saturated banks 0 and 2");
+    check_errors(4'hA, 32'hFF00_FF00, "ERRCOUNT after clearing saturated banks 0 and 2");
+    stray_fills_all(3, 1, 1, 0);
+    check_errors(4'hF, 32'hFF01_FF03, "stray fills after clearing saturated banks");
+    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after saturation");
+    check_errors(4'h0, 32'd0, "ERRCOUNT cleared after saturation");
+  endtask
+
+  // Each trial writes 1 to every ERROR bit while each bank gets one stray fill, that of bank b sent
+  // b cycles after the trial's offset. The offsets run from well before the clearing cycle to well
+  // after it, so some trial meets it. Each count is 2 or 3 before a trial, so that a lost clear or
+  // a lost pulse reads apart from the 1 that is expected.
+  task automatic clear_against_stray();
+    logic [31:0] flags;
+    logic [31:0] counts;
+    bit seen_clear [BANKS];
+    bit seen_set [BANKS];
+    for (int b = 0; b < BANKS; b++) begin
+      seen_clear[b] = 0;
+      seen_set[b] = 0;
+    end
+
+    for (int offset = 0; offset < 28; offset++) begin
+      stray_fills_all(2, 2, 2, 2);
+      @(negedge pclk);
+      fork
+        apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear against stray fills");
+        timed_stray(0, offset);
+        timed_stray(1, offset + 1);
+        timed_stray(2, offset + 2);
+        timed_stray(3, offset + 3);
+      join
+      idle_cycles(40);
+      read_errors(flags, counts, $sformatf("clear against stray fills at offset %0d", offset));
+      for (int b = 0; b < BANKS; b++) begin
+        if (counts[8 * b +: 8] != {7'd0, flags[b]})
+          fail($sformatf("offset %0d: bank %0d count %0d with ERROR bit %0d, expected %0d", offset, b,
+                         counts[8 * b +: 8], flags[b], flags[b]));
+        if (flags[b])
+          seen_set[b] = 1;
+        else
+          seen_clear[b] = 1;
+      end
+    end
+
+    for (int b = 0; b < BANKS; b++)
+      if (!seen_clear[b] || !seen_set[b])
+        fail($sformatf("bank %0d: clears against stray fills gave cleared %0d and set %0d, both expected", b,
+                       seen_clear[b], seen_set[b]));
+    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after the trials");
+    check_errors(4'h0, 32'd0, "ERRCOUNT after the trials");
+  endtask
+
+  // the counts sit in the core domain and are kept while the banks are off
+  task automatic counts_across_sleep();
+    stray_fills_all(1, 2, 0, 3);
+    check_errors(4'hB, 32'h0300_0201, "stray fills before a sleep");
+    sleep_enter("sleep with stray fills counted");
+    check_errors(4'hB, 32'h0300_0201, "ERRCOUNT with the banks off");
+    sleep_exit("wake-up with stray fills counted");
+    wait_accepting(5000, "wake-up with stray fills counted");
+    check_errors(4'hB, 32'h0300_0201, "ERRCOUNT after a wake-up");
+    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after a wake-up");
+    check_errors(4'h0, 32'd0, "ERRCOUNT cleared after a wake-up");
+  endtask
+
+  // The access starts in the first pclk cycle after the core reset ends, so it may still see the
+  // reset and end with pslverr.
+  task automatic first_count_read();
+    logic [31:0] data;
+    bit error;
+    int length;
+    apb_access(1'b0, REG_ERRCOUNT, 32'd0, data, error, length);
+    if (!error && data !== 32'd0)
+      fail($sformatf("ERRCOUNT in the first cycle after the core reset reads %h", data));
+    if (length > apb_limit(REG_ERRCOUNT, 1'b0))
+      fail($sformatf("ERRCOUNT in the first cycle after the core reset took %0d pclk cycles", length));
+    $display("ERRCOUNT in the first cycle after the core reset: pslverr %0d, data %h", error, data);
+  endtask
+
   // A dropped fill must leave the data array alone. Each stray fill names an entry whose last line
   // is still resident, or an entry whose own fill has just been taken, and that line is read back.
   task automatic stray_readback();
@@ -2330,6 +2540,7 @@
       stray_request[2] = entry;
       idle_cycles(30);
       apb_check(REG_ERROR, 32'h0000_0004, 32'h0000_000F, 1'b0, $sformatf("stray fill on free entry %0d", entry));
+      check_counts(32'h0001_0000, $sformatf("count of a stray fill on free entry %0d", entry));
       apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear after a stray fill on a free entry");
     end
     for (int k = 0; k < 4; k++) begin
@@ -2347,6 +2558,7 @@
       if (repeat_fills[2] != 0)
         fail($sformatf("line %h: no fill was repeated", line));
       apb_check(REG_ERROR, 32'h0000_0004, 32'h0000_000F, 1'b0, $sformatf("repeated fill of line %h", line));
+      check_counts(32'h0001_0000, $sformatf("count of a repeated fill of line %h", line));
       apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear after a repeated fill");
       send((k + 1) % PORTS, (k + 2) % PORTS, line);
       drain(3000, "line read back after a repeated fill");
@@ -2363,6 +2575,7 @@
     drain(20000, "lines with repeated fills on every entry");
     repeat_fills[2] = 0;
     apb_check(REG_ERROR, 32'h0000_0004, 32'h0000_000F, 1'b0, "repeated fills on every entry");
+    check_counts(32'h0040_0000, "count of repeated fills on every entry");
     apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear after repeated fills on every entry");
     for (int i = 0; i < ENTRIES; i++)
       send((i + 2) % PORTS, (i + 3) % PORTS, make_line(2, i % 32, 'h152 + i / 32));
