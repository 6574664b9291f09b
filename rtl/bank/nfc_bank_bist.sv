module nfc_bank_bist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic                  bist_fail,

  output logic                  bist_en,
  output logic                  bist_tag_en,
  output logic                  bist_we,
  output logic [5:0]            bist_addr,
  output logic                  bist_pattern,

  input  logic [1:0][1:0][45:0] tag_rdata,
  input  logic [3:0][63:0]      mask_rdata,
  input  logic [3:0][255:0]     data_rdata
);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       running;
  logic [2:0] element;
  logic [5:0] addr;
  logic       second;
  logic       two_ops;
  logic       last_op;
  logic       last_addr;
  logic       down;
  logic       is_write;
  logic       value;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_op = !two_ops || second;
  assign last_addr = down ? (addr == 6'd0) : (addr == 6'd63);
  assign is_write = (element == 3'd0) || (two_ops && second);

  always_comb begin
    case (element)
      3'd1: value = second;
      3'd2: value = !second;
      3'd3: value = second;
      3'd4: value = !second;
      default: value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      addr <= '0;
      second <= 1'b0;
    end else if (bist_start && !running) begin
      running <= 1'b1;
      element <= '0;
      addr <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (!last_op) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_addr) begin
          addr <= down ? addr - 6'd1 : addr + 6'd1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          addr <= (element == 3'd2) || (element == 3'd3) ? 6'd63 : 6'd0;
        end
      end
    end
  end

  assign bist_en = running;
  assign bist_tag_en = running && !addr[5];
  assign bist_we = is_write;
  assign bist_addr = addr;
  assign bist_pattern = value;

  // compare the cycle after each read
  logic compare_valid;
  logic compare_tag;
  logic expected;
  logic finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_tag <= 1'b0;
      expected <= 1'b0;
      finishing <= 1'b0;
    end else begin
      compare_valid <= running && !is_write;
      compare_tag <= running && !is_write && !addr[5];
      expected <= value;
      finishing <= running && last_op && last_addr && (element == 3'd5);
    end
  end

  // one comparator per macro, kept whole by synthesis so that each is placed at its own macro
  logic [11:0] mismatch;

  for (genvar m = 0; m < 4; m++) begin : g_compare
    nfc_bist_compare #(
      .WIDTH (46)
    ) u_tag_compare (
      .enable    (compare_tag),
      .read_data (tag_rdata[m/2][m%2]),
      .expected  (expected),
      .mismatch  (mismatch[m])
    );

    nfc_bist_compare #(
      .WIDTH (64)
    ) u_mask_compare (
      .enable    (compare_valid),
      .read_data (mask_rdata[m]),
      .expected  (expected),
      .mismatch  (mismatch[4+m])
    );

    nfc_bist_compare #(
      .WIDTH (256)
    ) u_data_compare (
      .enable    (compare_valid),
      .read_data (data_rdata[m]),
      .expected  (expected),
      .mismatch  (mismatch[8+m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (bist_start && !running) begin
        bist_fail <= 1'b0;
      end else if (mismatch != 12'd0) begin
        bist_fail <= 1'b1;
      end
      if (finishing) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
