module nfc_return #(
  parameter int IN_FLIGHT = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [1:0]                      alloc_valid,
  input  logic [1:0][IN_FLIGHT-1:0]       alloc_onehot,
  input  logic [1:0]                      alloc_hit,
  input  logic [1:0]                      alloc_offer,
  input  logic [1:0][1:0]                 alloc_port,
  input  logic [1:0]                      merge_valid,
  input  logic [1:0][IN_FLIGHT-1:0]       merge_onehot,
  input  logic [1:0][1:0]                 merge_port,
  input  logic [1:0][5:0]                 merge_id,
  input  logic                            fill_done,
  input  logic [IN_FLIGHT-1:0]            fill_done_onehot,
  input  logic [IN_FLIGHT-1:0]            entry_active,
  input  logic [IN_FLIGHT-1:0][23:0]      entry_addr,
  input  logic [IN_FLIGHT-1:0][1:0]       entry_way,
  input  logic                            block_valid,
  input  logic [1:0]                      block_way,

  input  logic                            grant_valid,
  input  logic [1:0]                      grant_port,
  input  logic [3:0]                      served_ports,
  output logic [IN_FLIGHT-1:0]            close_onehot,
  output logic [IN_FLIGHT-1:0]            free_onehot,
  output logic [3:0]                      port_ready,
  output logic                            busy,

  output logic                            read_valid,
  output logic [1:0]                      read_way,
  output logic [5:0]                      read_addr,
  output logic [1:0]                      pair_select,
  input  logic [1:0][255:0]               pair_data,
  output logic                            mask_read_valid,
  output logic [5:0]                      mask_read_row,
  input  logic [255:0]                    read_mask,

  output logic                            beat_valid,
  output logic                            beat_index,
  output logic [255:0]                    beat_data,
  output logic [255:0]                    beat_mask
);

  logic [IN_FLIGHT-1:0]      ready;
  logic [IN_FLIGHT-1:0][3:0] owed;
  logic [IN_FLIGHT-1:0]      in_return;

  // return stages after the grant
  logic                      r1_valid;
  logic [5:0]                r1_id;
  logic [1:0]                r1_way;
  logic [4:0]                r1_set;
  logic                      r2_valid;
  logic [5:0]                r2_id;
  logic                      r3_valid;
  logic [5:0]                r3_id;
  logic                      r4_valid;
  logic [5:0]                r4_id;
  logic [IN_FLIGHT-1:0]      r4_onehot;

  // candidates and registered picks per port
  logic [3:0][IN_FLIGHT-1:0] candidate;
  logic [3:0][IN_FLIGHT-1:0] pick_next;
  logic [3:0]                pick_any;
  logic [3:0]                pick_valid;
  logic [3:0][5:0]           pick_id;
  logic [3:0][5:0]           pick_id_next;
  logic [3:0][1:0]           pick_way;
  logic [3:0][1:0]           pick_way_next;
  logic [3:0][4:0]           pick_set;
  logic [3:0][4:0]           pick_set_next;
  logic [IN_FLIGHT-1:0]      blocked;
  logic                      start;
  logic [IN_FLIGHT-1:0]      start_onehot;
  logic [5:0]                start_id;

  for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_blocked
    assign blocked[e] = block_valid && (entry_way[e] == block_way);
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_entry
      assign candidate[p][e] = entry_active[e] && ready[e] && owed[e][p] && !in_return[e] && !blocked[e];
    end

    nfc_round_robin #(
      .WIDTH (IN_FLIGHT)
    ) u_pick (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (candidate[p]),
      .grant          (pick_next[p]),
      .any            (pick_any[p]),
      .advance        (start && (grant_port == 2'(p))),
      .advance_index  (pick_id[p])
    );

    nfc_onehot_encode #(
      .WIDTH (IN_FLIGHT)
    ) u_pick_id (
      .onehot (pick_next[p]),
      .index  (pick_id_next[p])
    );

    always_comb begin
      pick_way_next[p] = '0;
      pick_set_next[p] = '0;
      for (int e = 0; e < IN_FLIGHT; e++) begin
        pick_way_next[p] = pick_way_next[p] | (pick_next[p][e] ? entry_way[e] : 2'd0);
        pick_set_next[p] = pick_set_next[p] | (pick_next[p][e] ? entry_addr[e][4:0] : 5'd0);
      end
    end
  end

  // Each port's pick, with its way and set, is registered a cycle ahead, so that the late grant only selects among four.
  // Grants come at least two cycles apart, which keeps a started entry from being picked twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    pick_id <= pick_id_next;
    pick_way <= pick_way_next;
    pick_set <= pick_set_next;
  end

  // grant
  assign start = grant_valid && pick_valid[grant_port];
  assign start_id = pick_id[grant_port];

  for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_start
    assign start_onehot[e] = start && (start_id == 6'(e));
  end

  assign close_onehot = start_onehot;
  assign mask_read_valid = start;
  assign mask_read_row = start_id;

  logic [1:0] start_way;
  logic [4:0] start_set;

  assign start_way = pick_way[grant_port];
  assign start_set = pick_set[grant_port];

  assign read_valid = start || r1_valid;
  assign read_way = r1_valid ? r1_way : start_way;
  assign read_addr = r1_valid ? {r1_set, 1'b1} : {start_set, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r1_valid <= start;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      r1_id <= start_id;
      r1_way <= start_way;
      r1_set <= start_set;
    end
    r2_id <= r1_id;
    r3_id <= r2_id;
    r4_id <= r3_id;
  end

  for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_served
    assign r4_onehot[e] = r4_id == 6'(e);
  end

  // ids reach 63 whatever the table size, so owed sets are read through a copy padded to 64 entries
  logic [63:0][3:0] owed_padded;

  always_comb begin
    owed_padded = '0;
    owed_padded[IN_FLIGHT-1:0] = owed;
  end

  // ports already served see a zero slice
  logic [3:0]   r1_owed;
  logic [255:0] owed_mask;

  assign r1_owed = owed_padded[r1_id];

  for (genvar p = 0; p < 4; p++) begin : g_owed_mask
    assign owed_mask[64*p +: 64] = {64{r1_owed[p]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= 1'b0;
    end else begin
      beat_valid <= r1_valid || r2_valid;
      beat_index <= r2_valid;
    end
  end

  // pair and way of the beat read in the next cycle, with a select flop of its own for each pair
  logic       beat_pair;
  logic [1:0] pair_way;

  always_ff @(posedge clk) begin
    beat_pair <= start ? start_way[1] : r1_way[1];
    pair_way <= {2{start ? start_way[0] : r1_way[0]}};
  end

  assign pair_select = pair_way;

  // the data half of the beat register is a module of its own, which synthesis keeps whole so that it is
  // placed with the first read pair
  nfc_beat_data u_beat_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (r1_valid || r2_valid),
    .pair      (beat_pair),
    .pair_data (pair_data),
    .beat_data (beat_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_mask <= '0;
    end else if (r1_valid) begin
      beat_mask <= read_mask & owed_mask;
    end
  end

  // served ports are taken off the entry four cycles after the grant
  logic [IN_FLIGHT-1:0]      ready_next;
  logic [IN_FLIGHT-1:0][3:0] owed_next;
  logic [IN_FLIGHT-1:0]      in_return_next;
  logic                      served;

  assign served = r4_valid;

  // entries that are not active are written whenever a lane is offered them, and every use is gated by active
  for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_entry
    logic       offered_low;
    logic       offered_high;
    logic [3:0] offered_port;
    logic       offered_hit;
    logic [3:0] merged;
    logic [3:0] remaining;

    // lane 0 wins when both lanes are offered the last free entry
    assign offered_low = alloc_offer[0] && alloc_onehot[0][e];
    assign offered_high = alloc_offer[1] && alloc_onehot[1][e];
    assign offered_port = offered_low ? (4'd1 << alloc_port[0]) : (offered_high ? (4'd1 << alloc_port[1]) : 4'd0);
    assign offered_hit = offered_low ? alloc_hit[0] : (offered_high && alloc_hit[1]);

    always_comb begin
      merged = '0;
      for (int l = 0; l < 2; l++) begin
        if (merge_valid[l] && merge_onehot[l][e]) begin
          merged[merge_port[l]] = 1'b1;
        end
      end
    end

    assign remaining = owed[e] & ~served_ports;
    assign free_onehot[e] = served && r4_onehot[e] && (remaining == 4'd0);

    always_comb begin
      ready_next[e] = ready[e];
      owed_next[e] = owed[e] | merged;
      in_return_next[e] = in_return[e];
      if (!entry_active[e]) begin
        ready_next[e] = offered_hit;
        owed_next[e] = offered_port | merged;
        in_return_next[e] = 1'b0;
      end else if (served && r4_onehot[e]) begin
        owed_next[e] = remaining;
        in_return_next[e] = 1'b0;
      end else begin
        if (fill_done && fill_done_onehot[e]) begin
          ready_next[e] = 1'b1;
        end
        if (start_onehot[e]) begin
          in_return_next[e] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[e] <= 1'b0;
        owed[e] <= '0;
        in_return[e] <= 1'b0;
      end else begin
        ready[e] <= ready_next[e];
        owed[e] <= owed_next[e];
        in_return[e] <= in_return_next[e];
      end
    end
  end

  // port_ready covers the candidates that outlive this cycle's grant and the ones this cycle adds
  logic [3:0][IN_FLIGHT-1:0] live;
  logic [3:0]                any_live;
  logic [3:0][3:0]           others;
  logic [3:0][IN_FLIGHT-1:0] pick_decode;
  logic [1:0]                merge_live;
  logic [1:0]                merge_started;
  logic [1:0]                merge_filled;
  logic                      into_new_hit;
  logic [3:0]                fill_owed;
  logic [3:0]                served_owed;
  logic                      served_ready;

  for (genvar k = 0; k < 4; k++) begin : g_pick_decode
    for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_entry
      assign pick_decode[k][e] = pick_id[k] == 6'(e);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_live
    for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_entry
      assign live[p][e] = entry_active[e] && ready[e] && owed[e][p] && !in_return[e];
    end

    assign any_live[p] = |live[p];

    for (genvar k = 0; k < 4; k++) begin : g_others
      assign others[k][p] = |(live[p] & ~pick_decode[k]);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_merge_live
    assign merge_live[l] = |(merge_onehot[l] & entry_active & ready & ~in_return);
    assign merge_started[l] = start && (merge_id[l] == start_id);
    assign merge_filled[l] = |(merge_onehot[l] & fill_done_onehot);
  end

  // lane 1 may merge into the entry that lane 0 allocates in the same cycle
  assign into_new_hit = alloc_valid[0] && alloc_hit[0] && (|(merge_onehot[1] & alloc_onehot[0]));

  always_comb begin
    fill_owed = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      fill_owed = fill_owed | (fill_done_onehot[e] ? owed[e] : 4'd0);
    end
  end

  assign served_owed = owed_padded[r4_id] & ~served_ports;
  assign served_ready = |(ready & r4_onehot);

  for (genvar p = 0; p < 4; p++) begin : g_ready
    logic kept;
    logic added;

    assign kept = start ? others[grant_port][p] : any_live[p];

    always_comb begin
      added = served && served_ready && served_owed[p];
      if (fill_done && fill_owed[p]) begin
        added = 1'b1;
      end
      for (int l = 0; l < 2; l++) begin
        if (alloc_valid[l] && alloc_hit[l] && (alloc_port[l] == 2'(p))) begin
          added = 1'b1;
        end
        if (merge_valid[l] && (merge_port[l] == 2'(p))) begin
          if (merge_live[l] && !merge_started[l]) begin
            added = 1'b1;
          end
          if (fill_done && merge_filled[l]) begin
            added = 1'b1;
          end
        end
      end
      if (merge_valid[1] && (merge_port[1] == 2'(p)) && into_new_hit) begin
        added = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ready[p] <= 1'b0;
      end else begin
        port_ready[p] <= kept || added;
      end
    end
  end

  assign busy = r1_valid || r2_valid || r3_valid || r4_valid;

endmodule
