module nfc_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_async_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        bist_run,
  input  logic        bist_begin,
  input  logic        in_bist,
  input  logic        bist_busy,
  input  logic        powered_on,
  input  logic [2:0]  state_code,
  input  logic [3:0]  bank_idle,
  input  logic [3:0]  bank_error,
  input  logic [3:0]  bank_bist_done,
  input  logic [3:0]  bank_bist_fail,
  input  logic        top_bist_done,
  input  logic        top_bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4E46_4301;
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_BIST = 3'd3;
  localparam logic [2:0] REG_ERROR = 3'd4;
  localparam logic [2:0] REG_SCRATCH = 3'd5;
  localparam logic [2:0] REG_ERRCOUNT = 3'd6;

  logic        apb_reset_n;
  logic        core_up;
  logic        core_ready;
  logic        core_ready_previous;
  logic [2:0]  view_settle;
  logic        start;
  logic        in_transfer;
  logic        mapped;
  logic [2:0]  register_index;
  logic        pending;
  logic        wait_for_idle;
  logic        request;
  logic        acknowledge_sync;
  logic        hold_write;
  logic [2:0]  hold_index;
  logic [31:0] hold_wdata;

  logic        request_sync;
  logic        ready_view;
  logic        reset_noticed;
  logic        serving;
  logic        acknowledge;
  logic [31:0] core_rdata;
  logic [31:0] scratch;
  logic [3:0]  error_flags;
  logic [3:0]  error_clear;
  logic [3:0][7:0] error_count;
  logic [4:0]  result_done;
  logic [4:0]  result_fail;
  logic [31:0] read_value;
  logic        core_access;

  // apb side resets
  nfc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_reset_n)
  );

  nfc_reset_sync u_core_reset_seen (
    .clk       (pclk),
    .rst_in_n  (core_rst_async_n),
    .rst_out_n (core_up)
  );

  // core_up falls at any time in a pclk cycle, so the apb side reads it only through a synchronizer.
  // The view reads low in an apb reset, so that the core side also sees a low when an apb reset
  // covers a core reset, and no transfer is taken up until the view has filled again.
  nfc_sync #(
    .RESET_VALUE (0)
  ) u_core_up_sync (
    .clk      (pclk),
    .rst_n    (apb_reset_n),
    .data_in  (core_up),
    .data_out (core_ready)
  );

  // A rise of core_ready that lasts one cycle can be a release sampled just before another short core
  // reset, so a new access is taken up only once core_ready has been high for two cycles.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      core_ready_previous <= 1'b0;
      view_settle <= '0;
    end else begin
      core_ready_previous <= core_ready;
      view_settle <= {view_settle[1:0], 1'b1};
    end
  end

  // handshake synchronizers
  // after an apb reset the acknowledge reads high until its real level has come through, so no
  // request is raised while the core side still holds the previous one.
  nfc_sync #(
    .RESET_VALUE (1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // The request synchronizer is not reset by the core reset, so the read data of an access that the apb
  // side may still complete is kept through the reset until the request falls.
  nfc_sync #(
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  nfc_sync #(
    .RESET_VALUE (1)
  ) u_ready_view_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (ready_view)
  );

  // apb side
  // a transfer is taken up on psel alone, so one whose setup phase fell into the reset release
  // is still answered, with wait states.
  assign start = psel && !in_transfer && view_settle[2];
  assign register_index = paddr[4:2];
  assign mapped = paddr[11:5] == 7'd0 && paddr[1:0] == 2'd0 && register_index <= REG_ERRCOUNT;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      in_transfer <= 1'b0;
      pending <= 1'b0;
      wait_for_idle <= 1'b0;
      request <= 1'b0;
      hold_write <= 1'b0;
      hold_index <= '0;
      hold_wdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;

      if (pready && penable) begin
        in_transfer <= 1'b0;
      end

      if (start) begin
        in_transfer <= 1'b1;
        if (mapped && register_index == REG_ID) begin
          pready <= 1'b1;
          prdata <= pwrite ? 32'd0 : ID_VALUE;
        end else if (!mapped || !core_ready || !core_ready_previous) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else begin
          pending <= 1'b1;
          hold_write <= pwrite;
          hold_index <= register_index;
          hold_wdata <= pwdata;
          request <= !acknowledge_sync;
          wait_for_idle <= acknowledge_sync;
        end
      end

      if (pending) begin
        if (!core_ready) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          pending <= 1'b0;
          wait_for_idle <= 1'b0;
          request <= 1'b0;
        end else if (wait_for_idle) begin
          if (!acknowledge_sync) begin
            wait_for_idle <= 1'b0;
            request <= 1'b1;
          end
        end else if (acknowledge_sync) begin
          pready <= 1'b1;
          prdata <= hold_write ? 32'd0 : core_rdata;
          pending <= 1'b0;
          request <= 1'b0;
        end
      end
    end
  end

  // core side
  // The apb side raises requests from a view of the core reset that is two pclk edges old, so one
  // raised just after a short core reset would end with pslverr. After its reset the core side
  // therefore serves requests only once that view has shown the reset and then the release, by
  // which time every request of before has been ended.
  assign core_access = request_sync && !acknowledge && serving;

  // read data
  // It is held through a core reset while the request stays high, since the apb side may still complete
  // an acknowledged access then, and it is cleared once the request is low.
  always_ff @(posedge clk) begin
    if (rst_n && core_access) begin
      core_rdata <= read_value;
    end else if (!request_sync) begin
      core_rdata <= '0;
    end
  end

  always_comb begin
    case (hold_index)
      REG_STATUS: read_value = {21'd0, state_code, 2'd0, bist_busy, powered_on, bank_idle};
      REG_BIST: read_value = {19'd0, result_fail, 3'd0, result_done};
      REG_ERROR: read_value = {28'd0, error_flags};
      REG_SCRATCH: read_value = scratch;
      REG_ERRCOUNT: read_value = error_count;
      default: read_value = '0;
    endcase
  end

  assign error_clear = (core_access && hold_write && hold_index == REG_ERROR) ? hold_wdata[3:0] : 4'd0;

  // stray fill counts
  // a pulse in the cycle of a clearing write counts as the first after the clear, as the flag
  // stays set then; a count at 255 stays there
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        error_count[bank] <= '0;
      end else if (error_clear[bank]) begin
        error_count[bank] <= {7'd0, bank_error[bank]};
      end else if (bank_error[bank] && error_count[bank] != 8'd255) begin
        error_count[bank] <= error_count[bank] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      reset_noticed <= 1'b0;
      serving <= 1'b0;
      scratch <= '0;
      error_flags <= '0;
      result_done <= '0;
      result_fail <= '0;
      bist_run <= 1'b0;
    end else begin
      bist_run <= 1'b0;

      if (!ready_view) begin
        reset_noticed <= 1'b1;
      end

      if (reset_noticed && ready_view) begin
        serving <= 1'b1;
      end

      if (core_access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end

      if (core_access && hold_write && hold_index == REG_CTRL) begin
        bist_run <= hold_wdata[0];
      end

      if (core_access && hold_write && hold_index == REG_SCRATCH) begin
        scratch <= hold_wdata;
      end

      // a new error wins over a clear in the same cycle
      if (core_access && hold_write && hold_index == REG_ERROR) begin
        error_flags <= (error_flags & ~hold_wdata[3:0]) | bank_error;
      end else begin
        error_flags <= error_flags | bank_error;
      end

      if (bist_begin) begin
        result_done <= '0;
        result_fail <= '0;
      end else if (in_bist) begin
        result_done <= result_done | {top_bist_done, bank_bist_done};
        result_fail <= result_fail | ({top_bist_done, bank_bist_done} & {top_bist_fail, bank_bist_fail});
      end
    end
  end

endmodule
