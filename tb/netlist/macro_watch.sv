`timescale 1ns/1ps

module macro_watch #(
  parameter int ROWS = 64,
  parameter int WIDTH = 256
) (
  input  logic                     write_clk,
  input  logic                     read_clk,
  input  logic                     write_enable,
  input  logic                     read_enable,
  input  logic [$clog2(ROWS)-1:0]  write_address,
  input  logic [$clog2(ROWS)-1:0]  read_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [WIDTH-1:0]         write_mask
);

  bit         written [ROWS];
  bit         read [ROWS];
  logic [WIDTH-1:0] ones;
  logic [WIDTH-1:0] zeros;
  int         unknown_controls;

  initial begin
    ones = '0;
    zeros = '0;
    unknown_controls = 0;
  end

  // accesses inside the test window
  always @(posedge write_clk) begin
    if (bist_tb.window) begin
      if ($isunknown(write_enable) || (write_enable === 1'b1 && $isunknown({write_address, write_mask})))
        unknown_controls++;
      else if (write_enable) begin
        written[write_address] = 1;
        ones |= write_data & write_mask;
        zeros |= ~write_data & write_mask;
      end
    end
  end

  always @(posedge read_clk) begin
    if (bist_tb.window) begin
      if ($isunknown(read_enable) || (read_enable === 1'b1 && $isunknown(read_address)))
        unknown_controls++;
      else if (read_enable)
        read[read_address] = 1;
    end
  end

  // every row written and read, every bit written both ways, no unknown control
  always @(bist_tb.report) begin
    int rows_written;
    int rows_read;
    rows_written = 0;
    rows_read = 0;
    for (int row = 0; row < ROWS; row++) begin
      rows_written += written[row];
      rows_read += read[row];
    end
    bist_tb.macros_seen++;
    if (rows_written != ROWS || rows_read != ROWS || ones !== '1 || zeros !== '1 || unknown_controls != 0) begin
      $display("%m: %0d of %0d rows written, %0d read, %0d bits never written 1, %0d never written 0, %0d unknown controls",
               rows_written, ROWS, rows_read, WIDTH - $countones(ones), WIDTH - $countones(zeros), unknown_controls);
      bist_tb.macros_short++;
    end
  end

endmodule
