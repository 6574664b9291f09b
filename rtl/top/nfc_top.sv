module nfc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         req0_valid,
  input  logic [25:0]  req0_addr,
  input  logic [7:0]   req0_slot,
  output logic         req0_ready,
  output logic         ret0_valid,
  output logic         ret0_beat,
  output logic [255:0] ret0_data,
  output logic [63:0]  ret0_mask,

  input  logic         req1_valid,
  input  logic [25:0]  req1_addr,
  input  logic [7:0]   req1_slot,
  output logic         req1_ready,
  output logic         ret1_valid,
  output logic         ret1_beat,
  output logic [255:0] ret1_data,
  output logic [63:0]  ret1_mask,

  input  logic         req2_valid,
  input  logic [25:0]  req2_addr,
  input  logic [7:0]   req2_slot,
  output logic         req2_ready,
  output logic         ret2_valid,
  output logic         ret2_beat,
  output logic [255:0] ret2_data,
  output logic [63:0]  ret2_mask,

  input  logic         req3_valid,
  input  logic [25:0]  req3_addr,
  input  logic [7:0]   req3_slot,
  output logic         req3_ready,
  output logic         ret3_valid,
  output logic         ret3_beat,
  output logic [255:0] ret3_data,
  output logic [63:0]  ret3_mask,

  output logic         miss0_valid,
  output logic [23:0]  miss0_addr,
  output logic [5:0]   miss0_id,
  input  logic         miss0_ready,
  input  logic         fill0_valid,
  input  logic [5:0]   fill0_id,
  input  logic         fill0_beat,
  input  logic [255:0] fill0_data,
  output logic         fill0_credit,

  output logic         miss1_valid,
  output logic [23:0]  miss1_addr,
  output logic [5:0]   miss1_id,
  input  logic         miss1_ready,
  input  logic         fill1_valid,
  input  logic [5:0]   fill1_id,
  input  logic         fill1_beat,
  input  logic [255:0] fill1_data,
  output logic         fill1_credit,

  output logic         miss2_valid,
  output logic [23:0]  miss2_addr,
  output logic [5:0]   miss2_id,
  input  logic         miss2_ready,
  input  logic         fill2_valid,
  input  logic [5:0]   fill2_id,
  input  logic         fill2_beat,
  input  logic [255:0] fill2_data,
  output logic         fill2_credit,

  output logic         miss3_valid,
  output logic [23:0]  miss3_addr,
  output logic [5:0]   miss3_id,
  input  logic         miss3_ready,
  input  logic         fill3_valid,
  input  logic [5:0]   fill3_id,
  input  logic         fill3_beat,
  input  logic [255:0] fill3_data,
  output logic         fill3_credit,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         rt_sleep_req,
  output logic         rt_sleep_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic core_rst_n;

  logic [3:0]        req_valid;
  logic [3:0][25:0]  req_addr;
  logic [3:0][7:0]   req_slot;
  logic [3:0]        req_ready;
  logic [3:0]        ret_valid;
  logic [3:0]        ret_beat;
  logic [3:0][255:0] ret_data;
  logic [3:0][63:0]  ret_mask;

  logic [3:0]        miss_ready;
  logic [3:0]        fill_valid;
  logic [3:0][5:0]   fill_id;
  logic [3:0]        fill_beat;
  logic [3:0][255:0] fill_data;
  logic [3:0]        miss_valid;
  logic [3:0][23:0]  miss_addr;
  logic [3:0][5:0]   miss_id;
  logic [3:0]        fill_credit;

  logic [3:0]        bank_clk;
  logic [3:0]        bank_rst_n;
  logic [3:0][1:0]   raw_lane_ready;
  logic [3:0][3:0]   raw_port_ready;
  logic [3:0]        raw_beat_valid;
  logic [3:0]        raw_beat_index;
  logic [3:0][255:0] raw_beat_data;
  logic [3:0][255:0] raw_beat_mask;
  logic [3:0]        raw_idle;
  logic [3:0]        raw_error;
  logic [3:0]        raw_bist_done;
  logic [3:0]        raw_bist_fail;
  logic [3:0][3:0]   raw_scan_out;
  logic [3:0]        raw_miss_valid;
  logic [3:0][23:0]  raw_miss_addr;
  logic [3:0][5:0]   raw_miss_id;
  logic [3:0]        raw_fill_credit;

  logic [3:0][1:0]   lane_ready;
  logic [3:0][3:0]   port_ready;
  logic [3:0]        beat_valid;
  logic [3:0]        beat_index;
  logic [3:0][255:0] beat_data;
  logic [3:0][255:0] beat_mask;
  logic [3:0]        bank_idle;
  logic [3:0]        bank_error;
  logic [3:0]        bank_bist_done;
  logic [3:0]        bank_bist_fail;
  logic [3:0][3:0]   bank_scan_out;

  logic [3:0][1:0]       lane_valid;
  logic [3:0][1:0][23:0] lane_addr;
  logic [3:0][1:0][7:0]  lane_slot;
  logic [3:0]            grant_valid;
  logic [3:0][1:0]       grant_port;
  logic [3:0][3:0]       served_ports;
  logic [3:0][3:0]       bank_scan_in;

  logic [3:0][1:0]       held_lane_valid;
  logic [3:0][1:0][23:0] held_lane_addr;
  logic [3:0][1:0][7:0]  held_lane_slot;
  logic [3:0]            held_grant_valid;
  logic [3:0][1:0]       held_grant_port;
  logic [3:0][3:0]       held_served_ports;
  logic [3:0]            held_bist_start;
  logic [3:0]            held_scan_en;
  logic [3:0][3:0]       held_scan_in;
  logic [3:0]            held_miss_ready;
  logic [3:0]            held_fill_valid;
  logic [3:0][5:0]       held_fill_id;
  logic [3:0]            held_fill_beat;
  logic [3:0][255:0]     held_fill_data;

  logic       accept_next;
  logic       skid_empty;
  logic       xbar_idle;
  logic [3:0] iso;
  logic [3:0] hold;
  logic [3:0] link_iso;
  logic [3:0] link_hold;
  logic       bank_clock_enable;
  logic       bank_reset_n;
  logic       bist_start;
  logic       bist_begin;
  logic       bist_busy;
  logic       in_bist;
  logic       powered_on;
  logic [2:0] state_code;
  logic       bist_run;

  logic              top_bist_en;
  logic              top_bist_we;
  logic [5:0]        top_bist_addr;
  logic [255:0]      top_bist_wdata;
  logic [1:0][255:0] line_rdata;
  logic              top_bist_done;
  logic              top_bist_fail;

  nfc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // pins
  assign req_valid[0] = req0_valid;
  assign req_addr[0] = req0_addr;
  assign req_slot[0] = req0_slot;
  assign req0_ready = req_ready[0];
  assign ret0_valid = ret_valid[0];
  assign ret0_beat = ret_beat[0];
  assign ret0_data = ret_data[0];
  assign ret0_mask = ret_mask[0];

  assign req_valid[1] = req1_valid;
  assign req_addr[1] = req1_addr;
  assign req_slot[1] = req1_slot;
  assign req1_ready = req_ready[1];
  assign ret1_valid = ret_valid[1];
  assign ret1_beat = ret_beat[1];
  assign ret1_data = ret_data[1];
  assign ret1_mask = ret_mask[1];

  assign req_valid[2] = req2_valid;
  assign req_addr[2] = req2_addr;
  assign req_slot[2] = req2_slot;
  assign req2_ready = req_ready[2];
  assign ret2_valid = ret_valid[2];
  assign ret2_beat = ret_beat[2];
  assign ret2_data = ret_data[2];
  assign ret2_mask = ret_mask[2];

  assign req_valid[3] = req3_valid;
  assign req_addr[3] = req3_addr;
  assign req_slot[3] = req3_slot;
  assign req3_ready = req_ready[3];
  assign ret3_valid = ret_valid[3];
  assign ret3_beat = ret_beat[3];
  assign ret3_data = ret_data[3];
  assign ret3_mask = ret_mask[3];

  assign miss0_valid = miss_valid[0];
  assign miss0_addr = miss_addr[0];
  assign miss0_id = miss_id[0];
  assign miss_ready[0] = miss0_ready;
  assign fill_valid[0] = fill0_valid;
  assign fill_id[0] = fill0_id;
  assign fill_beat[0] = fill0_beat;
  assign fill_data[0] = fill0_data;
  assign fill0_credit = fill_credit[0];

  assign miss1_valid = miss_valid[1];
  assign miss1_addr = miss_addr[1];
  assign miss1_id = miss_id[1];
  assign miss_ready[1] = miss1_ready;
  assign fill_valid[1] = fill1_valid;
  assign fill_id[1] = fill1_id;
  assign fill_beat[1] = fill1_beat;
  assign fill_data[1] = fill1_data;
  assign fill1_credit = fill_credit[1];

  assign miss2_valid = miss_valid[2];
  assign miss2_addr = miss_addr[2];
  assign miss2_id = miss_id[2];
  assign miss_ready[2] = miss2_ready;
  assign fill_valid[2] = fill2_valid;
  assign fill_id[2] = fill2_id;
  assign fill_beat[2] = fill2_beat;
  assign fill_data[2] = fill2_data;
  assign fill2_credit = fill_credit[2];

  assign miss3_valid = miss_valid[3];
  assign miss3_addr = miss_addr[3];
  assign miss3_id = miss_id[3];
  assign miss_ready[3] = miss3_ready;
  assign fill_valid[3] = fill3_valid;
  assign fill_id[3] = fill3_id;
  assign fill_beat[3] = fill3_beat;
  assign fill_data[3] = fill3_data;
  assign fill3_credit = fill_credit[3];

  // scan chains run through banks 0 to 3, top segments are stitched in after placement
  assign bank_scan_in[0] = scan_in[3:0];
  assign bank_scan_in[1] = bank_scan_out[0];
  assign bank_scan_in[2] = bank_scan_out[1];
  assign bank_scan_in[3] = bank_scan_out[2];
  assign scan_out[3:0] = bank_scan_out[3];
  assign scan_out[4] = 1'b0;

  nfc_req_steer u_steer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .accept_next (accept_next),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_slot    (req_slot),
    .req_ready   (req_ready),
    .lane_ready  (lane_ready),
    .lane_valid  (lane_valid),
    .lane_addr   (lane_addr),
    .lane_slot   (lane_slot),
    .skid_empty  (skid_empty)
  );

  nfc_xbar u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .port_ready   (port_ready),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask),
    .served_ports (served_ports),
    .ret_valid    (ret_valid),
    .ret_beat     (ret_beat),
    .ret_data     (ret_data),
    .ret_mask     (ret_mask),
    .bist_en      (top_bist_en),
    .bist_we      (top_bist_we),
    .bist_addr    (top_bist_addr),
    .bist_wdata   (top_bist_wdata),
    .line_rdata   (line_rdata),
    .idle         (xbar_idle)
  );

  nfc_top_bist u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .rdata      (line_rdata),
    .bist_en    (top_bist_en),
    .bist_we    (top_bist_we),
    .bist_addr  (top_bist_addr),
    .bist_wdata (top_bist_wdata),
    .done       (top_bist_done),
    .fail       (top_bist_fail)
  );

  nfc_pwr_seq u_pwr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rt_sleep_req      (rt_sleep_req),
    .rt_sleep_ack      (rt_sleep_ack),
    .bist_run          (bist_run),
    .bank_idle         (bank_idle),
    .bank_bist_done    (bank_bist_done),
    .top_bist_done     (top_bist_done),
    .skid_empty        (skid_empty),
    .xbar_idle         (xbar_idle),
    .accept_next       (accept_next),
    .iso               (iso),
    .hold              (hold),
    .link_iso          (link_iso),
    .link_hold         (link_hold),
    .bank_clock_enable (bank_clock_enable),
    .bank_reset_n      (bank_reset_n),
    .bist_start        (bist_start),
    .bist_begin        (bist_begin),
    .bist_busy         (bist_busy),
    .in_bist           (in_bist),
    .powered_on        (powered_on),
    .state_code        (state_code)
  );

  nfc_apb u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .core_rst_async_n (rst_n),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_run         (bist_run),
    .bist_begin       (bist_begin),
    .in_bist          (in_bist),
    .bist_busy        (bist_busy),
    .powered_on       (powered_on),
    .state_code       (state_code),
    .bank_idle        (bank_idle),
    .bank_error       (bank_error),
    .bank_bist_done   (bank_bist_done),
    .bank_bist_fail   (bank_bist_fail),
    .top_bist_done    (top_bist_done),
    .top_bist_fail    (top_bist_fail)
  );

  nfc_iso u_iso (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .iso               (iso),
    .hold              (hold),
    .link_iso          (link_iso),
    .link_hold         (link_hold),
    .bank_clock_enable (bank_clock_enable),
    .bank_reset_n      (bank_reset_n),
    .bank_clk          (bank_clk),
    .bank_rst_n        (bank_rst_n),
    .raw_lane_ready    (raw_lane_ready),
    .raw_port_ready    (raw_port_ready),
    .raw_beat_valid    (raw_beat_valid),
    .raw_beat_index    (raw_beat_index),
    .raw_beat_data     (raw_beat_data),
    .raw_beat_mask     (raw_beat_mask),
    .raw_idle          (raw_idle),
    .raw_error         (raw_error),
    .raw_bist_done     (raw_bist_done),
    .raw_bist_fail     (raw_bist_fail),
    .raw_scan_out      (raw_scan_out),
    .raw_miss_valid    (raw_miss_valid),
    .raw_miss_addr     (raw_miss_addr),
    .raw_miss_id       (raw_miss_id),
    .raw_fill_credit   (raw_fill_credit),
    .lane_ready        (lane_ready),
    .port_ready        (port_ready),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .beat_mask         (beat_mask),
    .idle              (bank_idle),
    .error             (bank_error),
    .bist_done         (bank_bist_done),
    .bist_fail         (bank_bist_fail),
    .scan_chain_out    (bank_scan_out),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_id           (miss_id),
    .fill_credit       (fill_credit),
    .lane_valid        (lane_valid),
    .lane_addr         (lane_addr),
    .lane_slot         (lane_slot),
    .grant_valid       (grant_valid),
    .grant_port        (grant_port),
    .served_ports      (served_ports),
    .bist_start        (bist_start),
    .scan_en           (scan_en),
    .scan_chain_in     (bank_scan_in),
    .miss_ready        (miss_ready),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .held_lane_valid   (held_lane_valid),
    .held_lane_addr    (held_lane_addr),
    .held_lane_slot    (held_lane_slot),
    .held_grant_valid  (held_grant_valid),
    .held_grant_port   (held_grant_port),
    .held_served_ports (held_served_ports),
    .held_bist_start   (held_bist_start),
    .held_scan_en      (held_scan_en),
    .held_scan_in      (held_scan_in),
    .held_miss_ready   (held_miss_ready),
    .held_fill_valid   (held_fill_valid),
    .held_fill_id      (held_fill_id),
    .held_fill_beat    (held_fill_beat),
    .held_fill_data    (held_fill_data)
  );

  // banks
  // test_mode goes to the banks without a hold, because every hold is open while it is high
  nfc_bank u_bank0 (
    .clk          (bank_clk[0]),
    .rst_n        (bank_rst_n[0]),
    .lane0_valid  (held_lane_valid[0][0]),
    .lane0_addr   (held_lane_addr[0][0]),
    .lane0_slot   (held_lane_slot[0][0]),
    .lane1_valid  (held_lane_valid[0][1]),
    .lane1_addr   (held_lane_addr[0][1]),
    .lane1_slot   (held_lane_slot[0][1]),
    .grant_valid  (held_grant_valid[0]),
    .grant_port   (held_grant_port[0]),
    .served_ports (held_served_ports[0]),
    .bist_start   (held_bist_start[0]),
    .test_mode    (test_mode),
    .scan_en      (held_scan_en[0]),
    .scan_in      (held_scan_in[0]),
    .miss_ready   (held_miss_ready[0]),
    .fill_valid   (held_fill_valid[0]),
    .fill_id      (held_fill_id[0]),
    .fill_beat    (held_fill_beat[0]),
    .fill_data    (held_fill_data[0]),
    .lane_ready   (raw_lane_ready[0]),
    .port_ready   (raw_port_ready[0]),
    .beat_valid   (raw_beat_valid[0]),
    .beat_index   (raw_beat_index[0]),
    .beat_data    (raw_beat_data[0]),
    .beat_mask    (raw_beat_mask[0]),
    .idle         (raw_idle[0]),
    .error        (raw_error[0]),
    .bist_done    (raw_bist_done[0]),
    .bist_fail    (raw_bist_fail[0]),
    .scan_out     (raw_scan_out[0]),
    .miss_valid   (raw_miss_valid[0]),
    .miss_addr    (raw_miss_addr[0]),
    .miss_id      (raw_miss_id[0]),
    .fill_credit  (raw_fill_credit[0])
  );

  nfc_bank u_bank1 (
    .clk          (bank_clk[1]),
    .rst_n        (bank_rst_n[1]),
    .lane0_valid  (held_lane_valid[1][0]),
    .lane0_addr   (held_lane_addr[1][0]),
    .lane0_slot   (held_lane_slot[1][0]),
    .lane1_valid  (held_lane_valid[1][1]),
    .lane1_addr   (held_lane_addr[1][1]),
    .lane1_slot   (held_lane_slot[1][1]),
    .grant_valid  (held_grant_valid[1]),
    .grant_port   (held_grant_port[1]),
    .served_ports (held_served_ports[1]),
    .bist_start   (held_bist_start[1]),
    .test_mode    (test_mode),
    .scan_en      (held_scan_en[1]),
    .scan_in      (held_scan_in[1]),
    .miss_ready   (held_miss_ready[1]),
    .fill_valid   (held_fill_valid[1]),
    .fill_id      (held_fill_id[1]),
    .fill_beat    (held_fill_beat[1]),
    .fill_data    (held_fill_data[1]),
    .lane_ready   (raw_lane_ready[1]),
    .port_ready   (raw_port_ready[1]),
    .beat_valid   (raw_beat_valid[1]),
    .beat_index   (raw_beat_index[1]),
    .beat_data    (raw_beat_data[1]),
    .beat_mask    (raw_beat_mask[1]),
    .idle         (raw_idle[1]),
    .error        (raw_error[1]),
    .bist_done    (raw_bist_done[1]),
    .bist_fail    (raw_bist_fail[1]),
    .scan_out     (raw_scan_out[1]),
    .miss_valid   (raw_miss_valid[1]),
    .miss_addr    (raw_miss_addr[1]),
    .miss_id      (raw_miss_id[1]),
    .fill_credit  (raw_fill_credit[1])
  );

  nfc_bank u_bank2 (
    .clk          (bank_clk[2]),
    .rst_n        (bank_rst_n[2]),
    .lane0_valid  (held_lane_valid[2][0]),
    .lane0_addr   (held_lane_addr[2][0]),
    .lane0_slot   (held_lane_slot[2][0]),
    .lane1_valid  (held_lane_valid[2][1]),
    .lane1_addr   (held_lane_addr[2][1]),
    .lane1_slot   (held_lane_slot[2][1]),
    .grant_valid  (held_grant_valid[2]),
    .grant_port   (held_grant_port[2]),
    .served_ports (held_served_ports[2]),
    .bist_start   (held_bist_start[2]),
    .test_mode    (test_mode),
    .scan_en      (held_scan_en[2]),
    .scan_in      (held_scan_in[2]),
    .miss_ready   (held_miss_ready[2]),
    .fill_valid   (held_fill_valid[2]),
    .fill_id      (held_fill_id[2]),
    .fill_beat    (held_fill_beat[2]),
    .fill_data    (held_fill_data[2]),
    .lane_ready   (raw_lane_ready[2]),
    .port_ready   (raw_port_ready[2]),
    .beat_valid   (raw_beat_valid[2]),
    .beat_index   (raw_beat_index[2]),
    .beat_data    (raw_beat_data[2]),
    .beat_mask    (raw_beat_mask[2]),
    .idle         (raw_idle[2]),
    .error        (raw_error[2]),
    .bist_done    (raw_bist_done[2]),
    .bist_fail    (raw_bist_fail[2]),
    .scan_out     (raw_scan_out[2]),
    .miss_valid   (raw_miss_valid[2]),
    .miss_addr    (raw_miss_addr[2]),
    .miss_id      (raw_miss_id[2]),
    .fill_credit  (raw_fill_credit[2])
  );

  nfc_bank u_bank3 (
    .clk          (bank_clk[3]),
    .rst_n        (bank_rst_n[3]),
    .lane0_valid  (held_lane_valid[3][0]),
    .lane0_addr   (held_lane_addr[3][0]),
    .lane0_slot   (held_lane_slot[3][0]),
    .lane1_valid  (held_lane_valid[3][1]),
    .lane1_addr   (held_lane_addr[3][1]),
    .lane1_slot   (held_lane_slot[3][1]),
    .grant_valid  (held_grant_valid[3]),
    .grant_port   (held_grant_port[3]),
    .served_ports (held_served_ports[3]),
    .bist_start   (held_bist_start[3]),
    .test_mode    (test_mode),
    .scan_en      (held_scan_en[3]),
    .scan_in      (held_scan_in[3]),
    .miss_ready   (held_miss_ready[3]),
    .fill_valid   (held_fill_valid[3]),
    .fill_id      (held_fill_id[3]),
    .fill_beat    (held_fill_beat[3]),
    .fill_data    (held_fill_data[3]),
    .lane_ready   (raw_lane_ready[3]),
    .port_ready   (raw_port_ready[3]),
    .beat_valid   (raw_beat_valid[3]),
    .beat_index   (raw_beat_index[3]),
    .beat_data    (raw_beat_data[3]),
    .beat_mask    (raw_beat_mask[3]),
    .idle         (raw_idle[3]),
    .error        (raw_error[3]),
    .bist_done    (raw_bist_done[3]),
    .bist_fail    (raw_bist_fail[3]),
    .scan_out     (raw_scan_out[3]),
    .miss_valid   (raw_miss_valid[3]),
    .miss_addr    (raw_miss_addr[3]),
    .miss_id      (raw_miss_id[3]),
    .fill_credit  (raw_fill_credit[3])
  );

endmodule
