`timescale 1ns/1ps

module bank_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end

  scan_shift #(
    .CHAINS (4)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  nfc_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .lane0_valid  (1'b0),
    .lane0_addr   (24'd0),
    .lane0_slot   (8'd0),
    .lane1_valid  (1'b0),
    .lane1_addr   (24'd0),
    .lane1_slot   (8'd0),
    .grant_valid  (1'b0),
    .grant_port   (2'd0),
    .served_ports (4'd0),
    .bist_start   (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .miss_ready   (1'b0),
    .fill_valid   (1'b0),
    .fill_id      (6'd0),
    .fill_beat    (1'b0),
    .fill_data    (256'd0),
    .lane_ready   (),
    .port_ready   (),
    .beat_valid   (),
    .beat_index   (),
    .beat_data    (),
    .beat_mask    (),
    .idle         (),
    .error        (),
    .bist_done    (),
    .bist_fail    (),
    .scan_out     (scan_out),
    .miss_valid   (),
    .miss_addr    (),
    .miss_id      (),
    .fill_credit  ()
  );

endmodule
