module nfc_mask_array #(
  parameter int IN_FLIGHT = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 request_valid,
  input  logic [1:0][5:0]            request_row,
  input  logic [1:0][7:0]            request_slot,
  input  logic [IN_FLIGHT-1:0]       entry_free,
  output logic [3:0]                 busy_next,
  output logic                       pending,

  input  logic                       read_valid,
  input  logic [5:0]                 read_row,
  output logic [255:0]               read_mask,

  input  logic                       bist_en,
  input  logic                       bist_we,
  input  logic [5:0]                 bist_addr,
  input  logic                       bist_pattern,
  output logic [3:0][63:0]           bist_rdata
);

  // requests decided last cycle
  logic [1:0]            w_valid;
  logic [1:0][5:0]       w_row;
  logic [1:0][1:0]       w_quarter;
  logic [1:0][5:0]       w_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
    end else begin
      w_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      w_row[l] <= request_row[l];
      w_quarter[l] <= request_slot[l][7:6];
      w_bit[l] <= request_slot[l][5:0];
    end
  end

  // a row quarter is written whole on its first write after allocation
  logic [IN_FLIGHT-1:0][3:0] quarter_valid;
  logic [63:0][3:0]          quarter_padded;
  logic [1:0][3:0]           w_quarter_valid;
  logic [1:0][63:0]          w_data;

  // rows reach 63 whatever the table size, so the flags are read through a copy padded to 64 entries
  always_comb begin
    quarter_padded = '0;
    quarter_padded[IN_FLIGHT-1:0] = quarter_valid;
  end

  for (genvar l = 0; l < 2; l++) begin : g_request
    assign w_quarter_valid[l] = quarter_padded[w_row[l]];
    assign w_data[l] = 64'd1 << w_bit[l];
  end

  for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quarter_valid[e] <= '0;
      end else if (entry_free[e]) begin
        quarter_valid[e] <= '0;
      end else begin
        for (int l = 0; l < 2; l++) begin
          if (w_valid[l] && (w_row[l] == 6'(e))) begin
            quarter_valid[e][w_quarter[l]] <= 1'b1;
          end
        end
      end
    end
  end

  logic       read_valid_r;
  logic [5:0] read_row_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_r <= 1'b0;
    end else begin
      read_valid_r <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_row_r <= read_row;
    end
  end

  logic [3:0] delayed_valid_any;
  logic [3:0] read_quarter_valid;

  assign read_quarter_valid = quarter_padded[read_row_r];

  for (genvar q = 0; q < 4; q++) begin : g_macro
    // one delayed write per macro, always written ahead of new ones
    logic        delayed_valid;
    logic [5:0]  delayed_row;
    logic [63:0] delayed_data;
    logic        delayed_whole;
    logic        last_valid;
    logic [5:0]  last_row;
    logic [63:0] last_data;
    logic        last_whole;

    logic [1:0]  take;
    logic [1:0]  whole;
    logic        same_rows;
    logic        write_valid;
    logic [5:0]  write_row;
    logic [63:0] write_data;
    logic        write_whole;
    logic        left_valid;
    logic [5:0]  left_row;
    logic [63:0] left_data;
    logic        left_whole;
    logic [63:0] write_mask;
    logic [63:0] macro_rdata;

    for (genvar l = 0; l < 2; l++) begin : g_take
      assign take[l] = w_valid[l] && (w_quarter[l] == 2'(q));
      assign whole[l] = !w_quarter_valid[l][q];
    end

    assign same_rows = w_row[0] == w_row[1];

    always_comb begin
      write_valid = 1'b0;
      write_row = delayed_row;
      write_data = '0;
      write_whole = 1'b0;
      left_valid = 1'b0;
      left_row = w_row[0];
      left_data = '0;
      left_whole = 1'b0;
      if (delayed_valid) begin
        write_valid = 1'b1;
        write_row = delayed_row;
        write_data = delayed_data;
        write_whole = delayed_whole;
        for (int l = 0; l < 2; l++) begin
          if (take[l] && (w_row[l] == delayed_row)) begin
            write_data = write_data | w_data[l];
            write_whole = write_whole | whole[l];
          end else if (take[l]) begin
            left_valid = 1'b1;
            left_row = w_row[l];
            left_data = left_data | w_data[l];
            left_whole = left_whole | whole[l];
          end
        end
      end else if (take[0]) begin
        write_valid = 1'b1;
        write_row = w_row[0];
        write_data = w_data[0];
        write_whole = whole[0];
        if (take[1] && same_rows) begin
          write_data = write_data | w_data[1];
          write_whole = write_whole | whole[1];
        end else if (take[1]) begin
          left_valid = 1'b1;
          left_row = w_row[1];
          left_data = w_data[1];
          left_whole = whole[1];
        end
      end else if (take[1]) begin
        write_valid = 1'b1;
        write_row = w_row[1];
        write_data = w_data[1];
        write_whole = whole[1];
      end
    end

    assign write_mask = write_whole ? {64{1'b1}} : write_data;
    assign busy_next[q] = left_valid;
    assign delayed_valid_any[q] = delayed_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delayed_valid <= 1'b0;
        last_valid <= 1'b0;
      end else begin
        delayed_valid <= left_valid;
        last_valid <= write_valid;
      end
    end

    always_ff @(posedge clk) begin
      delayed_row <= left_row;
      delayed_data <= left_data;
      delayed_whole <= left_whole;
      last_row <= write_row;
      last_data <= write_data;
      last_whole <= write_whole;
    end

    nfc_rf_64x64 u_mask (
      .clk        (clk),
      .wen        (write_valid),
      .waddr      (write_row),
      .wdata      (write_data),
      .wmask      (write_mask),
      .ren        (read_valid),
      .raddr      (read_row),
      .rdata      (macro_rdata),
      .bist_en    (bist_en),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata ({64{bist_pattern}})
    );

    assign bist_rdata[q] = macro_rdata;

    // every write to the row that was not in the array at the closing read edge is forwarded
    logic [63:0] forward;
    logic        fresh;

    always_comb begin
      forward = '0;
      fresh = 1'b0;
      if (last_valid && (last_row == read_row_r)) begin
        forward = forward | last_data;
        fresh = fresh | last_whole;
      end
      if (delayed_valid && (delayed_row == read_row_r)) begin
        forward = forward | delayed_data;
        fresh = fresh | delayed_whole;
      end
      for (int l = 0; l < 2; l++) begin
        if (take[l] && (w_row[l] == read_row_r)) begin
          forward = forward | w_data[l];
          fresh = fresh | whole[l];
        end
      end
    end

    assign read_mask[64*q +: 64] = ((read_valid_r && read_quarter_valid[q] && !fresh) ? macro_rdata : 64'd0) | forward;
  end

  assign pending = (w_valid != 2'b00) || (delayed_valid_any != 4'b0000);

endmodule
