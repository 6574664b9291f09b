module nfc_iso (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [3:0]            iso,
  input  logic [3:0]            hold,
  input  logic [3:0]            link_iso,
  input  logic [3:0]            link_hold,
  input  logic                  bank_clock_enable,
  input  logic                  bank_reset_n,

  output logic [3:0]            bank_clk,
  output logic [3:0]            bank_rst_n,

  input  logic [3:0][1:0]       raw_lane_ready,
  input  logic [3:0][3:0]       raw_port_ready,
  input  logic [3:0]            raw_beat_valid,
  input  logic [3:0]            raw_beat_index,
  input  logic [3:0][255:0]     raw_beat_data,
  input  logic [3:0][255:0]     raw_beat_mask,
  input  logic [3:0]            raw_idle,
  input  logic [3:0]            raw_error,
  input  logic [3:0]            raw_bist_done,
  input  logic [3:0]            raw_bist_fail,
  input  logic [3:0][3:0]       raw_scan_out,
  input  logic [3:0]            raw_miss_valid,
  input  logic [3:0][23:0]      raw_miss_addr,
  input  logic [3:0][5:0]       raw_miss_id,
  input  logic [3:0]            raw_fill_credit,

  output logic [3:0][1:0]       lane_ready,
  output logic [3:0][3:0]       port_ready,
  output logic [3:0]            beat_valid,
  output logic [3:0]            beat_index,
  output logic [3:0][255:0]     beat_data,
  output logic [3:0][255:0]     beat_mask,
  output logic [3:0]            idle,
  output logic [3:0]            error,
  output logic [3:0]            bist_done,
  output logic [3:0]            bist_fail,
  output logic [3:0][3:0]       scan_chain_out,
  output logic [3:0]            miss_valid,
  output logic [3:0][23:0]      miss_addr,
  output logic [3:0][5:0]       miss_id,
  output logic [3:0]            fill_credit,

  input  logic [3:0][1:0]       lane_valid,
  input  logic [3:0][1:0][23:0] lane_addr,
  input  logic [3:0][1:0][7:0]  lane_slot,
  input  logic [3:0]            grant_valid,
  input  logic [3:0][1:0]       grant_port,
  input  logic [3:0][3:0]       served_ports,
  input  logic                  bist_start,
  input  logic                  scan_en,
  input  logic [3:0][3:0]       scan_chain_in,
  input  logic [3:0]            miss_ready,
  input  logic [3:0]            fill_valid,
  input  logic [3:0][5:0]       fill_id,
  input  logic [3:0]            fill_beat,
  input  logic [3:0][255:0]     fill_data,

  output logic [3:0][1:0]       held_lane_valid,
  output logic [3:0][1:0][23:0] held_lane_addr,
  output logic [3:0][1:0][7:0]  held_lane_slot,
  output logic [3:0]            held_grant_valid,
  output logic [3:0][1:0]       held_grant_port,
  output logic [3:0][3:0]       held_served_ports,
  output logic [3:0]            held_bist_start,
  output logic [3:0]            held_scan_en,
  output logic [3:0][3:0]       held_scan_in,
  output logic [3:0]            held_miss_ready,
  output logic [3:0]            held_fill_valid,
  output logic [3:0][5:0]       held_fill_id,
  output logic [3:0]            held_fill_beat,
  output logic [3:0][255:0]     held_fill_data
);

  logic [3:0] clamp_pass;
  logic [3:0] hold_pass;
  logic [3:0] link_clamp_pass;
  logic [3:0] link_hold_pass;
  logic [3:0] credits_given;
  logic [3:0] initial_done;
  logic [3:0] initial_seen;
  logic [3:0] initial_credit;
  logic [3:0] clamped_credit;

  // test_mode opens every clamp and hold so that the scan chains pass, and the links of the chains
  // between top and banks pass only in test mode
  assign clamp_pass = ~iso | {4{test_mode}};
  assign hold_pass = ~hold | {4{test_mode}};
  assign link_clamp_pass = ~link_iso | {4{test_mode}};
  assign link_hold_pass = ~link_hold | {4{test_mode}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    nfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_clock_enable),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[bank])
    );

    assign bank_rst_n[bank] = bank_reset_n || test_mode;
  end

  // output clamps
  for (genvar bank = 0; bank < 4; bank++) begin : g_clamp
    nfc_clamp #(
      .WIDTH (2)
    ) u_clamp_lane_ready (
      .data_in  (raw_lane_ready[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (lane_ready[bank])
    );

    nfc_clamp #(
      .WIDTH (4)
    ) u_clamp_port_ready (
      .data_in  (raw_port_ready[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (port_ready[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_beat_valid (
      .data_in  (raw_beat_valid[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (beat_valid[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_beat_index (
      .data_in  (raw_beat_index[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (beat_index[bank])
    );

    nfc_clamp #(
      .WIDTH (256)
    ) u_clamp_beat_data (
      .data_in  (raw_beat_data[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (beat_data[bank])
    );

    nfc_clamp #(
      .WIDTH (256)
    ) u_clamp_beat_mask (
      .data_in  (raw_beat_mask[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (beat_mask[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_idle (
      .data_in  (raw_idle[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (idle[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_error (
      .data_in  (raw_error[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (error[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_bist_done (
      .data_in  (raw_bist_done[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (bist_done[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_bist_fail (
      .data_in  (raw_bist_fail[bank]),
      .pass     (clamp_pass[bank]),
      .data_out (bist_fail[bank])
    );

    nfc_clamp #(
      .WIDTH (4)
    ) u_clamp_scan_chain_out (
      .data_in  (raw_scan_out[bank]),
      .pass     (test_mode),
      .data_out (scan_chain_out[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_miss_valid (
      .data_in  (raw_miss_valid[bank]),
      .pass     (link_clamp_pass[bank]),
      .data_out (miss_valid[bank])
    );

    nfc_clamp #(
      .WIDTH (24)
    ) u_clamp_miss_addr (
      .data_in  (raw_miss_addr[bank]),
      .pass     (link_clamp_pass[bank]),
      .data_out (miss_addr[bank])
    );

    nfc_clamp #(
      .WIDTH (6)
    ) u_clamp_miss_id (
      .data_in  (raw_miss_id[bank]),
      .pass     (link_clamp_pass[bank]),
      .data_out (miss_id[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_clamp_fill_credit (
      .data_in  (raw_fill_credit[bank]),
      .pass     (link_clamp_pass[bank]),
      .data_out (clamped_credit[bank])
    );

    assign fill_credit[bank] = clamped_credit[bank] & (initial_done[bank] || !credits_given[bank]);
  end

  // input holds
  for (genvar bank = 0; bank < 4; bank++) begin : g_hold
    nfc_clamp #(
      .WIDTH (2)
    ) u_hold_lane_valid (
      .data_in  (lane_valid[bank]),
      .pass     (hold_pass[bank]),
      .data_out (held_lane_valid[bank])
    );

    nfc_clamp #(
      .WIDTH (48)
    ) u_hold_lane_addr (
      .data_in  (lane_addr[bank]),
      .pass     (hold_pass[bank]),
      .data_out (held_lane_addr[bank])
    );

    nfc_clamp #(
      .WIDTH (16)
    ) u_hold_lane_slot (
      .data_in  (lane_slot[bank]),
      .pass     (hold_pass[bank]),
      .data_out (held_lane_slot[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_hold_grant_valid (
      .data_in  (grant_valid[bank]),
      .pass     (hold_pass[bank]),
      .data_out (held_grant_valid[bank])
    );

    nfc_clamp #(
      .WIDTH (2)
    ) u_hold_grant_port (
      .data_in  (grant_port[bank]),
      .pass     (hold_pass[bank]),
      .data_out (held_grant_port[bank])
    );

    nfc_clamp #(
      .WIDTH (4)
    ) u_hold_served_ports (
      .data_in  (served_ports[bank]),
      .pass     (hold_pass[bank]),
      .data_out (held_served_ports[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_hold_bist_start (
      .data_in  (bist_start),
      .pass     (hold_pass[bank]),
      .data_out (held_bist_start[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_hold_scan_en (
      .data_in  (scan_en),
      .pass     (hold_pass[bank]),
      .data_out (held_scan_en[bank])
    );

    nfc_clamp #(
      .WIDTH (4)
    ) u_hold_scan_in (
      .data_in  (scan_chain_in[bank]),
      .pass     (test_mode),
      .data_out (held_scan_in[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_hold_miss_ready (
      .data_in  (miss_ready[bank]),
      .pass     (link_hold_pass[bank]),
      .data_out (held_miss_ready[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_hold_fill_valid (
      .data_in  (fill_valid[bank]),
      .pass     (link_hold_pass[bank]),
      .data_out (held_fill_valid[bank])
    );

    nfc_clamp #(
      .WIDTH (6)
    ) u_hold_fill_id (
      .data_in  (fill_id[bank]),
      .pass     (link_hold_pass[bank]),
      .data_out (held_fill_id[bank])
    );

    nfc_clamp #(
      .WIDTH (1)
    ) u_hold_fill_beat (
      .data_in  (fill_beat[bank]),
      .pass     (link_hold_pass[bank]),
      .data_out (held_fill_beat[bank])
    );

    nfc_clamp #(
      .WIDTH (256)
    ) u_hold_fill_data (
      .data_in  (fill_data[bank]),
      .pass     (link_hold_pass[bank]),
      .data_out (held_fill_data[bank])
    );
  end

  // initial fill credits
  // a bank grants two credits after every bank reset, but the l1 link is reset only with the
  // core, so the pair is passed on once per core reset and dropped after sleep or bist.
  assign initial_credit = clamped_credit & ~initial_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_given <= '0;
      initial_seen <= '0;
      initial_done <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!bank_reset_n) begin
          initial_seen[bank] <= 1'b0;
          initial_done[bank] <= 1'b0;
        end else if (initial_credit[bank]) begin
          initial_seen[bank] <= 1'b1;
          initial_done[bank] <= initial_seen[bank];
        end

        if (initial_credit[bank] && initial_seen[bank]) begin
          credits_given[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
