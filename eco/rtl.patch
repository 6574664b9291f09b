--- a/rtl/top/nfc_apb.sv
+++ b/rtl/top/nfc_apb.sv
@@ -34,6 +34,7 @@
   localparam logic [2:0] REG_BIST = 3'd3;
   localparam logic [2:0] REG_ERROR = 3'd4;
   localparam logic [2:0] REG_SCRATCH = 3'd5;
+  localparam logic [2:0] REG_ERRCOUNT = 3'd6;
 
   logic        apb_reset_n;
   logic        core_up;
@@ -54,6 +55,8 @@
   logic [31:0] core_rdata;
   logic [31:0] scratch;
   logic [3:0]  error_flags;
+  logic [3:0]  error_clear;
+  logic [3:0][7:0] error_count;
   logic [4:0]  result_done;
   logic [4:0]  result_fail;
   logic [31:0] read_value;
@@ -98,7 +101,7 @@
   // is still answered, with wait states.
   assign start = psel && !in_transfer;
   assign register_index = paddr[4:2];
-  assign mapped = paddr[11:5] == 7'd0 && paddr[1:0] == 2'd0 && register_index <= REG_SCRATCH;
+  assign mapped = paddr[11:5] == 7'd0 && paddr[1:0] == 2'd0 && register_index <= REG_ERRCOUNT;
 
   always_ff @(posedge pclk) begin
     if (!apb_reset_n) begin
@@ -170,10 +173,28 @@
       REG_BIST: read_value = {19'd0, result_fail, 3'd0, result_done};
       REG_ERROR: read_value = {28'd0, error_flags};
       REG_SCRATCH: read_value = scratch;
+      REG_ERRCOUNT: read_value = error_count;
       default: read_value = '0;
     endcase
   end
 
+  assign error_clear = (core_access && hold_write && hold_index == REG_ERROR) ? hold_wdata[3:0] : 4'd0;
+
+  // stray fill counts
+  // a pulse in the cycle of a clearing write counts as the first after the clear, as the flag
+  // stays set then; a count at 255 stays there
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      if (!rst_n) begin
+        error_count[bank] <= '0;
+      end else if (error_clear[bank]) begin
+        error_count[bank] <= {7'd0, bank_error[bank]};
+      end else if (bank_error[bank] && error_count[bank] != 8'd255) begin
+        error_count[bank] <= error_count[bank] + 8'd1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acknowledge <= 1'b0;
