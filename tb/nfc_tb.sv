`timescale 1ns/1ps

module nfc_tb;

  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 256;
  localparam int ENTRIES = 64;
  localparam int WALK_CYCLES = 40;
  localparam int PEAK_SETS = 13;
  localparam int FREE = 0;
  localparam int QUEUED = 1;
  localparam int WAITING = 2;
  localparam logic [31:0] ID_VALUE = 32'h4E46_4301;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_SCRATCH = 12'h014;
  localparam logic [11:0] REG_ERRCOUNT = 12'h018;
  localparam logic [25:0] STRAY_LINE = 26'h3FF_FFFF;
  localparam real PCLK_NS = 10.0;
  localparam int CUT_READY_EDGES = 2;
  localparam int RELEASE_CYCLES = 6;
  localparam real CUT_FIRST_NS = -1.375;
  localparam int CUT_SCRATCH_WRITE = 0;
  localparam int CUT_STATUS_READ = 1;
  localparam int CUT_CTRL_WRITE = 2;
  localparam int VIEW_EDGES = 4;
  localparam int LONG_RESET_CYCLES = 40;
  localparam int IDLE_ACCESS_CYCLES = 8;
  localparam int FOLLOWING_ACCESS_CYCLES = 12;
  localparam int APB_RESET_ACCESS_CYCLES = 9;
  localparam int APB_RESET_SETUP_CYCLES = 5;
  localparam int APB_RESET_WAIT_STATES = 5;
  localparam int VIEW_FALL_EDGES = 2;

  // clocks, resets, power manager
  real  period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic rt_sleep_req;
  wire  rt_sleep_ack;

  // traversal unit side
  logic        req_valid [PORTS];
  logic [25:0] req_addr [PORTS];
  logic [7:0]  req_slot [PORTS];
  wire         req_ready [PORTS];
  wire         ret_valid [PORTS];
  wire         ret_beat [PORTS];
  wire [255:0] ret_data [PORTS];
  wire [63:0]  ret_mask [PORTS];

  // l1 side
  wire         miss_valid [BANKS];
  wire [23:0]  miss_addr [BANKS];
  wire [5:0]   miss_id [BANKS];
  logic        miss_ready [BANKS];
  logic        fill_valid [BANKS];
  logic [5:0]  fill_id [BANKS];
  logic        fill_beat [BANKS];
  logic [255:0] fill_data [BANKS];
  wire         fill_credit [BANKS];

  // apb and test pins
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [4:0]  scan_in;
  wire  [4:0]  scan_out;

  nfc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req0_valid(req_valid[0]),
    .req0_addr(req_addr[0]),
    .req0_slot(req_slot[0]),
    .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_addr(req_addr[1]),
    .req1_slot(req_slot[1]),
    .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_addr(req_addr[2]),
    .req2_slot(req_slot[2]),
    .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_addr(req_addr[3]),
    .req3_slot(req_slot[3]),
    .req3_ready(req_ready[3]),
    .ret0_valid(ret_valid[0]),
    .ret0_beat(ret_beat[0]),
    .ret0_data(ret_data[0]),
    .ret0_mask(ret_mask[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_beat(ret_beat[1]),
    .ret1_data(ret_data[1]),
    .ret1_mask(ret_mask[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_beat(ret_beat[2]),
    .ret2_data(ret_data[2]),
    .ret2_mask(ret_mask[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_beat(ret_beat[3]),
    .ret3_data(ret_data[3]),
    .ret3_mask(ret_mask[3]),
    .miss0_valid(miss_valid[0]),
    .miss0_addr(miss_addr[0]),
    .miss0_id(miss_id[0]),
    .miss0_ready(miss_ready[0]),
    .miss1_valid(miss_valid[1]),
    .miss1_addr(miss_addr[1]),
    .miss1_id(miss_id[1]),
    .miss1_ready(miss_ready[1]),
    .miss2_valid(miss_valid[2]),
    .miss2_addr(miss_addr[2]),
    .miss2_id(miss_id[2]),
    .miss2_ready(miss_ready[2]),
    .miss3_valid(miss_valid[3]),
    .miss3_addr(miss_addr[3]),
    .miss3_id(miss_id[3]),
    .miss3_ready(miss_ready[3]),
    .fill0_valid(fill_valid[0]),
    .fill0_id(fill_id[0]),
    .fill0_beat(fill_beat[0]),
    .fill0_data(fill_data[0]),
    .fill0_credit(fill_credit[0]),
    .fill1_valid(fill_valid[1]),
    .fill1_id(fill_id[1]),
    .fill1_beat(fill_beat[1]),
    .fill1_data(fill_data[1]),
    .fill1_credit(fill_credit[1]),
    .fill2_valid(fill_valid[2]),
    .fill2_id(fill_id[2]),
    .fill2_beat(fill_beat[2]),
    .fill2_data(fill_data[2]),
    .fill2_credit(fill_credit[2]),
    .fill3_valid(fill_valid[3]),
    .fill3_id(fill_id[3]),
    .fill3_beat(fill_beat[3]),
    .fill3_data(fill_data[3]),
    .fill3_credit(fill_credit[3]),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .rt_sleep_req(rt_sleep_req),
    .rt_sleep_ack(rt_sleep_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  logic [31:0] random_state;

  // scoreboard
  int          slot_state [SLOTS];
  logic [25:0] slot_line [SLOTS];
  logic [1:0]  slot_beats [SLOTS];
  longint      slot_accepted [SLOTS];
  int          slot_epoch [SLOTS];
  bit          slot_late [SLOTS];
  int          slot_next [PORTS];
  int          waiting_count;
  int          slot_timeout;
  int          epoch;
  bit          missed_line [logic [25:0]];
  logic [25:0] resident_line [BANKS][32][4];
  bit          resident_sure [BANKS][32][4];
  int          resident_ways [BANKS][32];
  bit          core_up;
  bit          monitor_on;
  int          first_reset_edges;
  bit          reset_prev;
  bit          ack_prev;
  bit          reset_expected;
  int          low_run;
  int          pclk_edges;

  // return ports
  bit          last_valid [PORTS];
  bit          last_beat [PORTS];
  logic [63:0] last_mask [PORTS];
  longint      latency_last;

  // request driver
  logic [33:0] port_queue [PORTS][$];
  logic        next_req_valid [PORTS];
  logic [25:0] next_req_addr [PORTS];
  logic [7:0]  next_req_slot [PORTS];

  // l1 model
  bit          pending_valid [BANKS][ENTRIES];
  logic [25:0] pending_line [BANKS][ENTRIES];
  longint      pending_due [BANKS][ENTRIES];
  int          pending_count [BANKS];
  int          credits [BANKS];
  int          fill_phase [BANKS];
  logic [5:0]  fill_entry [BANKS];
  logic [25:0] fill_line [BANKS];
  bit          hold_fills [BANKS];
  int          stray_request [BANKS];
  bit          force_fill [BANKS];
  int          repeat_fills [BANKS];
  logic [25:0] entry_line [BANKS][ENTRIES];
  bit          entry_seen [BANKS][ENTRIES];
  bit          miss_wait [BANKS];
  logic [29:0] miss_wait_payload [BANKS];
  int          miss_ready_pct;
  int          fill_latency_min;
  int          fill_latency_span;
  logic        next_miss_ready [BANKS];
  logic        next_fill_valid [BANKS];
  logic [5:0]  next_fill_id [BANKS];
  logic        next_fill_beat [BANKS];
  logic [255:0] next_fill_data [BANKS];

  // l1 answer order of the peak window
  bit          way_order;
  int          pending_way [BANKS][ENTRIES];
  int          pending_port [BANKS][ENTRIES];
  int          last_port [BANKS][4];
  longint      write_start [BANKS];
  longint      filled_start [BANKS][ENTRIES];
  bit          filled_open [BANKS][ENTRIES];
  int          seen_port [BANKS][64];
  longint      seen_grant [BANKS][64];

  // statistics
  longint accepted_total;
  longint beats_total;
  longint misses_total;
  longint fills_total;
  longint split_beats;
  bit     trips_on;
  longint credit_spent [BANKS][$];
  longint trip_sum;
  longint trip_count;
  bit     strict_pairs;

  // stimulus streams
  bit     stream_stop;
  int     stream_busy;
  logic [33:0] stimulus [0:4095];

  // apb transfers
  bit          transfer_open;
  logic [11:0] transfer_address;
  bit          transfer_write;
  bit          transfer_core;
  real         transfer_setup_end_ns;
  int          transfer_cycles;
  int          transfer_bound;
  bit          transfer_refused;
  bit          transfer_error_free;
  string       transfer_case;
  int          transfers_judged;
  real         apb_release_ns = -1.0e9;
  real         core_fall_ns = 0.0;
  real         core_rise_ns = -1.0;
  real         core_done_ns = -1.0e9;
  int          case_count [string];
  int          case_longest [string];

  function automatic logic [25:0] make_line(int bank, int set, int tag);
    logic [25:0] line;
    line = {tag[18:0], set[4:0], bank[1:0]};
    return line;
  endfunction

  function automatic logic [255:0] line_data(logic [25:0] line, logic beat);
    logic [255:0] data;
    logic [31:0]  word;
    // the product's low bits follow k alone, so the high half is folded in to make every bit vary
    for (int k = 0; k < 8; k++) begin
      word = {2'b00, line, beat, k[2:0]};
      word = word * 32'h9E37_79B1;
      data[32*k +: 32] = word ^ (word >> 16) ^ 32'hA5A5_5A5A;
    end
    return data;
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic int take_slot(int port);
    int slot;
    for (int k = 0; k < 64; k++) begin
      slot = 64 * port + ((slot_next[port] + k) % 64);
      if (slot_state[slot] == FREE) begin
        slot_state[slot] = QUEUED;
        slot_next[port] = (slot % 64 + 1) % 64;
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int take_slot_in(int port, int first, int count);
    int slot;
    for (int k = 0; k < count; k++) begin
      slot = 64 * port + first + (slot_next[port] + k) % count;
      if (slot_state[slot] == FREE) begin
        slot_state[slot] = QUEUED;
        slot_next[port] = (slot % 64 + 1) % 64;
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic bit take_exact(int slot);
    if (slot_state[slot] != FREE)
      return 0;
    slot_state[slot] = QUEUED;
    return 1;
  endfunction

  function automatic int free_slots(int port);
    int count;
    count = 0;
    for (int k = 0; k < 64; k++)
      if (slot_state[64 * port + k] == FREE)
        count++;
    return count;
  endfunction

  function automatic void push_request(int port, int slot, logic [25:0] line);
    slot_line[slot] = line;
    port_queue[port].push_back({slot[7:0], line});
  endfunction

  function automatic bit queues_empty();
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit queues_below(int depth);
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() >= depth)
        return 0;
    return 1;
  endfunction

  function automatic bit l1_idle();
    for (int b = 0; b < BANKS; b++)
      if (pending_count[b] != 0 || fill_phase[b] != 0 || stray_request[b] >= 0)
        return 0;
    return 1;
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int b = 0; b < BANKS; b++)
      total += pending_count[b];
    return total;
  endfunction

  function automatic void clear_residency();
    missed_line.delete();
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 32; s++) begin
        resident_ways[b][s] = 0;
        for (int w = 0; w < 4; w++)
          resident_sure[b][s][w] = 0;
      end
  endfunction

  // port of each bank's grant, from the first beat of its line three cycles later
  function automatic void note_port(int port, logic [63:0] mask);
    int     slot;
    int     bank;
    longint grant;
    for (int i = 63; i >= 0; i--)
      if (mask[i])
        slot = 64 * port + i;
    if (mask != 64'd0 && slot_state[slot] == WAITING) begin
      bank = slot_line[slot][1:0];
      grant = cycle - 3;
      seen_port[bank][grant % 64] = port;
      seen_grant[bank][grant % 64] = grant;
      for (int e = 0; e < ENTRIES; e++)
        if (filled_open[bank][e] && entry_line[bank][e] == slot_line[slot])
          filled_open[bank][e] = 0;
    end
  endfunction

  // port of a bank in a line slot, as last seen a multiple of four slots before
  function automatic int port_seen(int bank, longint grant);
    for (longint back = grant - 8; back > grant - 64; back -= 8)
      if (seen_grant[bank][back % 64] == back)
        return seen_port[bank][back % 64];
    return -1;
  endfunction

  // In the peak window the lines of way 2 wait on even ports and those of way 3 on odd ones. With lines for
  // every port in every bank, the allocator grants each bank its ports in a cycle of four line slots, so a
  // bank reads a filled line only in a slot whose port is of that line's way. For each of the two write
  // cycles of the next line, the L1 model finds the filled lines that the bank may read then, and the way
  // that the bank's port in that slot reads. It sends a line of a way that is safe in both cycles. A free
  // choice goes to the way with the most lines to spare for the slots that follow, and within a way the
  // ports alternate. Each line is written from two cycles after the line before it, or from the cycle
  // after its credit if that is later.
  function automatic int way_pick(int bank, int start);
    longint first;
    longint grant;
    int     entry;
    int     port;
    int     lines;
    int     spare [4];
    int     chosen;
    bit     [3:0] busy;
    bit     [3:0] readable;
    busy = '0;
    first = ((write_start[bank] > cycle) ? write_start[bank] : cycle) + 2;
    for (longint write = first; write < first + 2; write++) begin
      grant = (write % 2 == grant_parity()) ? write : write - 1;
      readable = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (filled_open[bank][e] && filled_start[bank][e] + 4 <= grant)
          readable[pending_way[bank][e]] = 1'b1;
      port = port_seen(bank, grant);
      for (int way = 2; way < 4; way++)
        if (readable[way] && (port < 0 || 2 + port % 2 == way))
          busy[way] = 1'b1;
    end

    if (busy[3:2] == 2'b00) begin
      spare = '{default: 0};
      lines = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (pending_valid[bank][e] && pending_way[bank][e] >= 2) begin
          spare[pending_way[bank][e]]++;
          lines++;
        end
      grant = (first % 2 == grant_parity()) ? first : first - 1;
      for (int k = 1; k < lines; k++) begin
        port = port_seen(bank, grant + 2 * k);
        if (port >= 0)
          spare[3 - port % 2]--;
      end
      if (spare[2] != spare[3])
        busy[(spare[2] > spare[3]) ? 3 : 2] = 1'b1;
    end

    chosen = -1;
    for (int k = 0; k < ENTRIES; k++) begin
      entry = (start + k) % ENTRIES;
      if (pending_valid[bank][entry] && pending_due[bank][entry] <= cycle && pending_way[bank][entry] >= 2 &&
          !busy[pending_way[bank][entry]] &&
          (chosen < 0 || pending_port[bank][chosen] == last_port[bank][pending_way[bank][chosen]]))
        chosen = entry;
    end
    if (chosen >= 0)
      last_port[bank][pending_way[bank][chosen]] = pending_port[bank][chosen];
    return chosen;
  endfunction

  function automatic int line_port(logic [25:0] line);
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == WAITING && slot_line[s] == line)
        return s / 64;
    return -1;
  endfunction

  function automatic int grant_parity();
    longint latest;
    latest = 0;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 64; i++)
        if (seen_grant[b][i] > latest)
          latest = seen_grant[b][i];
    return int'(latest % 2);
  endfunction

  function automatic void take_beat(int port, logic beat, logic [255:0] data, logic [63:0] mask);
    int slot;
    int first;
    logic [255:0] expected;
    first = -1;
    if (mask == 64'd0)
      fail($sformatf("port %0d beat %0d carries an empty mask", port, beat));
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        slot = 64 * port + i;
        if (slot_state[slot] != WAITING) begin
          fail($sformatf("port %0d beat %0d: mask bit of slot %0d, which waits for nothing", port, beat, slot));
        end else if (slot_beats[slot][beat]) begin
          fail($sformatf("port %0d: slot %0d receives beat %0d of line %h a second time", port, slot, beat, slot_line[slot]));
        end else begin
          if (first < 0) begin
            first = slot;
            expected = line_data(slot_line[slot], beat);
            if (data !== expected)
              fail($sformatf("port %0d beat %0d: data for slot %0d is not line %h", port, beat, slot, slot_line[slot]));
          end else if (slot_line[slot] != slot_line[first]) begin
            fail($sformatf("port %0d beat %0d: slots %0d and %0d wait for different lines %h and %h", port, beat, first, slot, slot_line[first], slot_line[slot]));
          end
          if (slot_epoch[slot] == epoch && !missed_line.exists(slot_line[slot]))
            fail($sformatf("slot %0d: line %h returned without a miss since the last tag walk", slot, slot_line[slot]));
          if (slot_beats[slot] == 2'b00) begin
            latency_last = cycle - slot_accepted[slot];
          end
          slot_beats[slot][beat] = 1'b1;
          if (slot_beats[slot] == 2'b11) begin
            slot_state[slot] = FREE;
            waiting_count--;
          end
        end
      end
    end
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk at 10 ns, unrelated phase
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // pclk edge count, read only between edges
  always @(posedge pclk)
    pclk_edges++;

  // prdata zero outside read completion
  always @(negedge pclk) begin
    if (presetn && monitor_on && !(psel && penable && !pwrite && pready === 1'b1 && pslverr === 1'b0) && prdata !== 32'd0)
      fail($sformatf("prdata %h outside the completing cycle of a read", prdata));
  end

  // reset edges seen by the apb bounds
  always @(posedge presetn)
    apb_release_ns = $realtime;

  always @(negedge rst_n)
    core_fall_ns = $realtime;

  always @(posedge rst_n)
    core_rise_ns = $realtime;

  // apb transfer bounds
  // A transfer's access cycles are counted from the pclk edge that ends its setup cycle to the edge
  // at which pready is seen, so an access that completes in its first access cycle has one.
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      transfer_open = 0;
    end else if (transfer_open && psel && penable) begin
      transfer_cycles++;
      if (pready === 1'b1) begin
        transfer_open = 0;
        judge_transfer();
      end
    end else if (transfer_open && !psel) begin
      transfer_open = 0;
    end else if (!transfer_open && psel && !penable) begin
      open_transfer();
    end
  end

  // Setup cycle k after an APB reset is the one that ends at the k-th pclk edge after presetn
  // rises. The slave's view shows a core reset from the second pclk edge after rst_n falls, so only
  // a setup cycle that begins at that edge or later, and ends before the release, is held to it.
  // An access whose setup cycle ends within four pclk cycles of the completion of a core-domain
  // access follows it. Its wait for the acknowledge to return to 0 is at most 12 - 8 = 4 cycles
  // even when its setup cycle begins at the completing edge, so from the fifth edge on the
  // crossing is idle. A pclk edge at the same time as a reset edge is taken to come before it.
  function automatic void open_transfer();
    real now_ns;
    int  apb_cycle;
    bit  mapped;
    bit  core_in_reset;

    now_ns = $realtime;
    mapped = paddr[1:0] == 2'b00 && paddr <= REG_ERRCOUNT;
    apb_cycle = int'($floor((now_ns - apb_release_ns - 0.0005) / PCLK_NS)) + 1;
    core_in_reset = core_fall_ns > core_rise_ns && now_ns - core_fall_ns > VIEW_FALL_EDGES * PCLK_NS + 0.0005;
    transfer_open = 1;
    transfer_address = paddr;
    transfer_write = pwrite;
    transfer_core = mapped && paddr != REG_ID;
    transfer_setup_end_ns = now_ns;
    transfer_cycles = 0;
    transfer_refused = 0;
    transfer_error_free = 0;

    if (apb_cycle >= 1 && apb_cycle <= APB_RESET_SETUP_CYCLES) begin
      if (transfer_core && !core_in_reset) begin
        transfer_case = "core-domain access in the first five cycles after an APB reset";
        transfer_bound = APB_RESET_ACCESS_CYCLES;
      end else begin
        transfer_case = "access answered at once, in the first five cycles after an APB reset";
        transfer_bound = APB_RESET_WAIT_STATES + 1;
        transfer_refused = paddr != REG_ID;
        transfer_error_free = paddr == REG_ID;
      end
    end else if (paddr == REG_ID) begin
      transfer_case = "ID access";
      transfer_bound = 1;
      transfer_error_free = 1;
    end else if (!mapped) begin
      transfer_case = "unmapped or unaligned access";
      transfer_bound = 1;
      transfer_refused = 1;
    end else if (core_in_reset) begin
      transfer_case = "core-domain access while the slave's view shows the core reset";
      transfer_bound = 1;
      transfer_refused = 1;
    end else if (now_ns - core_done_ns < (FOLLOWING_ACCESS_CYCLES - IDLE_ACCESS_CYCLES + 1) * PCLK_NS - 0.0005) begin
      transfer_case = "core-domain access following another";
      transfer_bound = FOLLOWING_ACCESS_CYCLES;
    end else begin
      transfer_case = "core-domain access with the crossing idle";
      transfer_bound = IDLE_ACCESS_CYCLES;
    end
  endfunction

  function automatic void judge_transfer();
    string kind;
    string what;
    if (transfer_write)
      kind = "write";
    else
      kind = "read";
    what = $sformatf("APB %s of %h with its setup cycle ending at %0.1f ns, %s", kind, transfer_address,
                     transfer_setup_end_ns, transfer_case);
    if (transfer_cycles > transfer_bound)
      fail($sformatf("%s: %0d access cycles, bound %0d", what, transfer_cycles, transfer_bound));
    if (transfer_refused && pslverr !== 1'b1)
      fail($sformatf("%s: completed without pslverr", what));
    if (transfer_error_free && pslverr !== 1'b0)
      fail($sformatf("%s: completed with pslverr %b", what, pslverr));
    if (transfer_core)
      core_done_ns = $realtime;
    if (!case_count.exists(transfer_case)) begin
      case_count[transfer_case] = 0;
      case_longest[transfer_case] = 0;
    end
    case_count[transfer_case]++;
    if (transfer_cycles > case_longest[transfer_case])
      case_longest[transfer_case] = transfer_cycles;
    transfers_judged++;
  endfunction

  // sample, check and plan the next cycle
  always @(posedge clk) begin
    int slot;
    int set;
    int count;
    int start;
    int chosen;
    logic [25:0] line;
    logic [5:0] entry;
    bit all_low;

    cycle++;

    // returns
    for (int p = 0; p < PORTS; p++) begin
      if (!monitor_on) begin
        last_valid[p] = 0;
      end else if (reset_prev) begin
        if (ret_valid[p] === 1'b1) begin
          if (ret_beat[p] === 1'b0)
            note_port(p, ret_mask[p]);
          take_beat(p, ret_beat[p], ret_data[p], ret_mask[p]);
          beats_total++;
        end else if (ret_valid[p] !== 1'b0) begin
          fail($sformatf("ret%0d_valid is %b", p, ret_valid[p]));
        end else if (ret_beat[p] !== 1'b0 || ret_data[p] !== '0 || ret_mask[p] !== '0) begin
          fail($sformatf("port %0d: beat, data or mask not 0 without ret%0d_valid", p, p));
        end

        // split lines are legal, so they are counted
        if ((last_valid[p] && !last_beat[p] &&
             !(ret_valid[p] === 1'b1 && ret_beat[p] === 1'b1 && ret_mask[p] === last_mask[p])) ||
            (ret_valid[p] === 1'b1 && ret_beat[p] === 1'b1 && !(last_valid[p] && !last_beat[p]))) begin
          split_beats++;
          if (strict_pairs)
            fail($sformatf("port %0d: the beats of a line are not back to back", p));
        end
        last_valid[p] = ret_valid[p] === 1'b1;
        last_beat[p] = ret_beat[p];
        last_mask[p] = ret_mask[p];
      end else begin
        last_valid[p] = 0;
        if (ret_valid[p] !== 1'b0 || ret_beat[p] !== 1'b0 || ret_data[p] !== '0 || ret_mask[p] !== '0 ||
            req_ready[p] !== 1'b0)
          fail($sformatf("port %0d with the core in reset: ret valid %b beat %b mask %h data %0s, req ready %b", p,
                         ret_valid[p], ret_beat[p], ret_mask[p], ret_data[p] === '0 ? "0" : "not 0", req_ready[p]));
      end
    end
    for (int b = 0; b < BANKS; b++)
      if (monitor_on && !reset_prev && (miss_valid[b] !== 1'b0 || miss_addr[b] !== '0 || miss_id[b] !== '0 ||
                                        fill_credit[b] !== 1'b0))
        fail($sformatf("bank %0d: miss valid or fill credit is not low with the core in reset", b));

    // core reset
    if (monitor_on && !rst_n)
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] !== 1'b0)
          fail($sformatf("req%0d_ready is not low with rst_n low", p));
    if (!rst_n) begin
      if (core_up) begin
        for (int s = 0; s < SLOTS; s++)
          if (slot_state[s] == WAITING)
            slot_state[s] = FREE;
        waiting_count = 0;
        epoch++;
        clear_residency();
        core_up = 0;
      end
    end else begin
      core_up = 1;
    end

    // requests stay blocked through each tag walk
    if (rst_n) begin
      all_low = 1;
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] !== 1'b0)
          all_low = 0;
      if (all_low) begin
        low_run++;
      end else begin
        if (reset_expected) begin
          if (low_run < WALK_CYCLES)
            fail($sformatf("requests accepted %0d cycles after a bank reset, before the tag walk can have ended", low_run));
          epoch++;
          clear_residency();
          reset_expected = 0;
        end
        low_run = 0;
      end
    end

    // power handshake
    if (monitor_on && reset_prev && rst_n) begin
      if (rt_sleep_ack === 1'b1 && !ack_prev) begin
        if (waiting_count != 0)
          fail($sformatf("rt_sleep_ack rose with %0d accepted requests unanswered", waiting_count));
        if (!l1_idle())
          fail($sformatf("rt_sleep_ack rose with %0d misses unfilled", pending_total()));
      end
      if (rt_sleep_ack === 1'b1 && rt_sleep_req === 1'b1) begin
        for (int p = 0; p < PORTS; p++)
          if (req_ready[p] !== 1'b0 || ret_valid[p] !== 1'b0)
            fail($sformatf("port %0d active with the banks off", p));
        for (int b = 0; b < BANKS; b++)
          if (miss_valid[b] !== 1'b0 || fill_credit[b] !== 1'b0)
            fail($sformatf("bank %0d: miss or credit with the banks off", b));
      end
    end
    ack_prev = rt_sleep_ack === 1'b1;

    // request ports
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && req_valid[p] && req_ready[p] === 1'b1) begin
        {slot, line} = {24'd0, port_queue[p].pop_front()};
        if (slot_state[slot] != QUEUED || slot != req_slot[p] || line != req_addr[p])
          fail($sformatf("driver lost track of port %0d", p));
        slot_state[slot] = WAITING;
        slot_beats[slot] = 2'b00;
        slot_accepted[slot] = cycle;
        slot_epoch[slot] = epoch;
        slot_late[slot] = 0;
        waiting_count++;
        accepted_total++;
      end else if (monitor_on && reset_prev && req_ready[p] !== 1'b0 && req_ready[p] !== 1'b1) begin
        fail($sformatf("req%0d_ready is %b", p, req_ready[p]));
      end
      if (port_queue[p].size() > 0) begin
        next_req_valid[p] = 1'b1;
        {next_req_slot[p], next_req_addr[p]} = port_queue[p][0];
      end else begin
        next_req_valid[p] = 1'b0;
      end
    end

    // l1 model per bank
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        for (int e = 0; e < ENTRIES; e++)
          pending_valid[b][e] = 0;
        pending_count[b] = 0;
        credits[b] = 0;
        credit_spent[b].delete();
        fill_phase[b] = 0;
        stray_request[b] = -1;
        repeat_fills[b] = 0;
        miss_wait[b] = 0;
        next_miss_ready[b] = 1'b0;
        if (force_fill[b] && fill_valid[b] && !fill_beat[b]) begin
          next_fill_beat[b] = 1'b1;
          next_fill_data[b] = line_data(STRAY_LINE, 1'b1);
          force_fill[b] = 0;
        end else if (force_fill[b]) begin
          next_fill_valid[b] = 1'b1;
          next_fill_id[b] = 6'd0;
          next_fill_beat[b] = 1'b0;
          next_fill_data[b] = line_data(STRAY_LINE, 1'b0);
        end else begin
          next_fill_valid[b] = 1'b0;
        end
        continue;
      end

      // miss port
      if (miss_wait[b] && (miss_valid[b] !== 1'b1 || {miss_addr[b], miss_id[b]} !== miss_wait_payload[b]))
        fail($sformatf("bank %0d: miss withdrawn or changed before it was taken", b));
      if (miss_valid[b] === 1'b1 && miss_ready[b]) begin
        line = {miss_addr[b], 2'(b)};
        entry = miss_id[b];
        set = int'(line[6:2]);
        if (pending_valid[b][entry])
          fail($sformatf("bank %0d: second miss on entry %0d before its fill", b, entry));
        for (int w = 0; w < 4; w++)
          if (resident_sure[b][set][w] && resident_line[b][set][w] == line)
            fail($sformatf("bank %0d: miss for line %h, which is resident or in flight", b, line));

        // while a way is invalid the miss takes it, otherwise any line of the set but its own may go
        pending_way[b][entry] = resident_ways[b][set] < 4 ? resident_ways[b][set] : -1;
        pending_port[b][entry] = line_port(line);
        if (resident_ways[b][set] < 4) begin
          resident_line[b][set][resident_ways[b][set]] = line;
          resident_sure[b][set][resident_ways[b][set]] = 1;
          resident_ways[b][set]++;
        end else begin
          for (int w = 0; w < 4; w++)
            resident_sure[b][set][w] = 0;
          resident_line[b][set][0] = line;
          resident_sure[b][set][0] = 1;
        end
        missed_line[line] = 1;
        count = 1;
        for (int e = 0; e < ENTRIES; e++)
          if (pending_valid[b][e] && pending_line[b][e][6:2] == line[6:2])
            count++;
        if (count > 4)
          fail($sformatf("bank %0d: %0d misses outstanding in set %0d, more than its ways", b, count, set));
        pending_valid[b][entry] = 1;
        pending_line[b][entry] = line;
        pending_due[b][entry] = cycle + fill_latency_min + random_below(fill_latency_span + 1);
        pending_count[b]++;
        misses_total++;
        entry_line[b][entry] = line;
        entry_seen[b][entry] = 1;
      end else if (miss_valid[b] !== 1'b0 && miss_valid[b] !== 1'b1) begin
        fail($sformatf("miss%0d_valid is %b", b, miss_valid[b]));
      end
      miss_wait[b] = miss_valid[b] === 1'b1 && !miss_ready[b];
      miss_wait_payload[b] = {miss_addr[b], miss_id[b]};
      next_miss_ready[b] = random_below(100) < miss_ready_pct;

      // credits
      if (reset_prev && fill_credit[b] === 1'b1) begin
        credits[b]++;
        if (credits[b] > 2)
          fail($sformatf("bank %0d: credit for a third line, beyond the two-line fill buffer", b));

        // credits return in any order, but the mean round trip does not depend on how they are paired
        if (credit_spent[b].size() > 0) begin
          if (cycle - credit_spent[b][0] < 4)
            fail($sformatf("bank %0d: credit back %0d cycles after it was spent", b, cycle - credit_spent[b][0]));
          trip_sum += cycle - credit_spent[b].pop_front();
          trip_count++;
        end
      end

      // fill port
      if (fill_phase[b] == 1) begin
        next_fill_valid[b] = 1'b1;
        next_fill_id[b] = fill_entry[b];
        next_fill_beat[b] = 1'b1;
        next_fill_data[b] = line_data(fill_line[b], 1'b1);
        fill_phase[b] = 0;
      end else if (stray_request[b] >= 0 && credits[b] > 0) begin
        fill_entry[b] = 6'(stray_request[b]);
        fill_line[b] = STRAY_LINE;
        stray_request[b] = -1;
        credits[b]--;
        fill_phase[b] = 1;
        next_fill_valid[b] = 1'b1;
        next_fill_id[b] = fill_entry[b];
        next_fill_beat[b] = 1'b0;
        next_fill_data[b] = line_data(STRAY_LINE, 1'b0);
      end else begin
        chosen = -1;
        if (!hold_fills[b] && credits[b] > 0) begin
          start = random_below(ENTRIES);
          if (way_order)
            chosen = way_pick(b, start);
          for (int k = 0; k < ENTRIES; k++) begin
            if (chosen < 0 && pending_valid[b][(start + k) % ENTRIES] && pending_due[b][(start + k) % ENTRIES] <= cycle)
              chosen = (start + k) % ENTRIES;
          end
        end
        if (chosen >= 0) begin
          fill_entry[b] = 6'(chosen);
          fill_line[b] = pending_line[b][chosen];
          pending_valid[b][chosen] = 0;
          pending_count[b]--;
          credits[b]--;
          fill_phase[b] = 1;
          fills_total++;
          if (trips_on)
            credit_spent[b].push_back(cycle);
          write_start[b] = ((write_start[b] > cycle) ? write_start[b] : cycle) + 2;
          filled_start[b][chosen] = write_start[b];
          filled_open[b][chosen] = way_order && pending_way[b][chosen] >= 2;
          if (repeat_fills[b] > 0) begin
            stray_request[b] = chosen;
            repeat_fills[b]--;
          end
          next_fill_valid[b] = 1'b1;
          next_fill_id[b] = fill_entry[b];
          next_fill_beat[b] = 1'b0;
          next_fill_data[b] = line_data(fill_line[b], 1'b0);
        end else begin
          next_fill_valid[b] = 1'b0;
        end
      end
    end

    // slot watchdog
    if (cycle % 32 == 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[s] == WAITING && !slot_late[s] && cycle - slot_accepted[s] > slot_timeout) begin
          slot_late[s] = 1;
          fail($sformatf("slot %0d (port %0d) waits for line %h since cycle %0d, %0d beats received",
                         s, s / 64, slot_line[s], slot_accepted[s], slot_beats[s]));
        end
      end
    end

    // From an unknown start the first reset can take two edges to pass the reset synchronizer,
    // so outputs are judged from the third edge on.
    reset_prev = rst_n;
    if (!rst_n && first_reset_edges < 3)
      first_reset_edges++;
    if (first_reset_edges >= 3)
      monitor_on = 1;
  end

  // Inputs change on the falling edge. A process resumed at the rising edge would be seen by the
  // design's flops at that same edge in Verilator.
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = next_req_valid[p];
      req_addr[p] = next_req_addr[p];
      req_slot[p] = next_req_slot[p];
    end
    for (int b = 0; b < BANKS; b++) begin
      miss_ready[b] = next_miss_ready[b];
      fill_valid[b] = next_fill_valid[b];
      fill_id[b] = next_fill_id[b];
      fill_beat[b] = next_fill_beat[b];
      fill_data[b] = next_fill_data[b];
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int length);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    apb_complete(address, rdata, error, length);
  endtask

  task automatic apb_complete(input logic [11:0] address, output logic [31:0] rdata, output bit error,
                              output int length);
    int judged;
    bit ready;
    judged = transfers_judged;
    @(negedge pclk);
    penable = 1'b1;
    length = 1;
    do begin
      @(posedge pclk);
      length++;
    end while (pready !== 1'b1 && length < 400);
    ready = pready === 1'b1;
    if (!ready)
      fail($sformatf("APB access to %h got no pready in 400 pclk cycles", address));
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      fail($sformatf("APB access to %h: pslverr is %b", address, pslverr));
    rdata = prdata;
    error = pslverr === 1'b1;
    if ((pwrite || error) && rdata !== 32'd0)
      fail($sformatf("APB %s of %h completes with prdata %h", pwrite ? "write" : "failed read", address, rdata));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    if (ready && transfers_judged != judged + 1)
      fail($sformatf("APB access to %h: the transfer monitor judged %0d transfers", address, transfers_judged - judged));
  endtask

  // apb access length limits, counted with the setup cycle
  function automatic int apb_limit(logic [11:0] address, bit expect_error);
    if (address == REG_ID || (expect_error && !rst_n && address >= REG_CTRL && address <= REG_ERRCOUNT && address[1:0] == 2'b00))
      return 2;
    return 13;
  endfunction

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care,
                           input bit expect_error, input string what);
    logic [31:0] data;
    bit error;
    int length;
    int limit;
    limit = apb_limit(address, expect_error);
    apb_access(1'b0, address, 32'd0, data, error, length);
    if (error != expect_error)
      fail($sformatf("%s: read of %h gave pslverr %0d", what, address, error));
    else if (((data ^ expected) & care) != 32'd0)
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, expected, care));
    if (length > limit)
      fail($sformatf("%s: read of %h took %0d pclk cycles, limit %0d", what, address, length, limit));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error,
                           input string what);
    logic [31:0] data;
    bit error;
    int length;
    int limit;
    limit = apb_limit(address, expect_error);
    apb_access(1'b1, address, wdata, data, error, length);
    if (error != expect_error)
      fail($sformatf("%s: write of %h to %h gave pslverr %0d", what, wdata, address, error));
    if (length > limit)
      fail($sformatf("%s: write to %h took %0d pclk cycles, limit %0d", what, address, length, limit));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int length;
    apb_access(1'b0, address, 32'd0, data, error, length);
    if (error)
      fail($sformatf("read of %h gave pslverr", address));
  endtask

  // stray fill counts
  // ERRCOUNT is read ahead of ERROR, so that a read of ERROR that disturbs a count is seen.
  task automatic read_errors(output logic [31:0] flags, output logic [31:0] counts, input string what);
    apb_read(REG_ERRCOUNT, counts);
    apb_read(REG_ERROR, flags);
    if (flags[31:4] != '0)
      fail($sformatf("%s: ERROR reads %h, bits above 3 set", what, flags));
    for (int b = 0; b < BANKS; b++)
      if ((counts[8 * b +: 8] != 8'd0) != flags[b])
        fail($sformatf("%s: ERRCOUNT %h disagrees with ERROR %h on bank %0d", what, counts, flags, b));
  endtask

  task automatic check_counts(input logic [31:0] expected, input string what);
    logic [31:0] flags;
    logic [31:0] counts;
    read_errors(flags, counts, what);
    if (counts !== expected)
      fail($sformatf("%s: ERRCOUNT reads %h, expected %h", what, counts, expected));
  endtask

  // APB leaves pwdata free during a read, so the slave must ignore it
  task automatic read_with_wdata(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    int length;
    apb_access(1'b0, address, 32'hFFFF_FFFF, data, error, length);
    if (error || data !== expected)
      fail($sformatf("%s: read of %h gave pslverr %0d and %h, expected %h", what, address, error, data, expected));
  endtask

  task automatic check_errors(input logic [3:0] expected_flags, input logic [31:0] expected_counts, input string what);
    logic [31:0] flags;
    logic [31:0] counts;
    read_errors(flags, counts, what);
    if (flags !== {28'd0, expected_flags} || counts !== expected_counts)
      fail($sformatf("%s: ERROR %h and ERRCOUNT %h, expected %h and %h", what, flags, counts, expected_flags,
                     expected_counts));
  endtask

  // time helpers
  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic off_edge();
    #(period_ns * (0.05 + 0.4 * random_below(100) / 100.0));
  endtask

  task automatic wait_accepting(int limit, string what);
    int waited;
    bit ready;
    waited = 0;
    ready = 0;
    while (!ready && waited < limit) begin
      @(negedge clk);
      waited++;
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] === 1'b1)
          ready = 1;
    end
    if (!ready)
      fail($sformatf("%s: no request port ready after %0d cycles", what, limit));
  endtask

  task automatic drain(int limit, string what);
    int waited;
    int queued;
    waited = 0;
    while (!(waiting_count == 0 && queues_empty() && l1_idle()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      queued = 0;
      for (int p = 0; p < PORTS; p++)
        queued += port_queue[p].size();
      fail($sformatf("%s: not drained after %0d cycles, %0d requests unanswered, %0d not taken, %0d misses unfilled",
                     what, limit, waiting_count, queued, pending_total()));
    end
    idle_cycles(8);
  endtask

  task automatic stop_streams();
    @(negedge clk);
    stream_stop = 1;
    wait (stream_busy == 0);
    stream_stop = 0;
  endtask

  task automatic release_fills();
    for (int b = 0; b < BANKS; b++)
      hold_fills[b] = 0;
  endtask

  task automatic check_credits(string what);
    idle_cycles(30);
    for (int b = 0; b < BANKS; b++)
      if (credits[b] != 2)
        fail($sformatf("%s: L1 holds %0d credits of bank %0d at idle, expected 2", what, credits[b], b));
  endtask

  task automatic send(int port, int ret_port, logic [25:0] line);
    int slot;
    slot = take_slot(ret_port);
    while (slot < 0) begin
      @(negedge clk);
      slot = take_slot(ret_port);
    end
    push_request(port, slot, line);
  endtask

  task automatic send_tracked(int port, int ret_port, logic [25:0] line, output int slot);
    slot = take_slot(ret_port);
    while (slot < 0) begin
      @(negedge clk);
      slot = take_slot(ret_port);
    end
    push_request(port, slot, line);
  endtask

  // resets and power manager
  task automatic power_on(bit sleeping);
    rst_n = 1'b0;
    presetn = 1'b0;
    rt_sleep_req = sleeping;
    idle_cycles(12);
    off_edge();
    presetn = 1'b1;
    off_edge();
    rst_n = 1'b1;
    low_run = 0;
    reset_expected = !sleeping;
    if (!sleeping)
      wait_accepting(5000, "power-up after core reset");
  endtask

  task automatic sleep_enter(string what);
    int waited;
    off_edge();
    rt_sleep_req = 1'b1;
    waited = 0;
    while (rt_sleep_ack !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (rt_sleep_ack !== 1'b1)
      fail($sformatf("%s: rt_sleep_ack did not rise within 20000 cycles", what));
  endtask

  task automatic sleep_exit(string what);
    int waited;
    off_edge();
    rt_sleep_req = 1'b0;
    low_run = 0;
    reset_expected = 1;
    waited = 0;
    while (rt_sleep_ack !== 1'b0 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (rt_sleep_ack !== 1'b0)
      fail($sformatf("%s: rt_sleep_ack did not fall within 5000 cycles", what));
  endtask

  task automatic finish_run();
    stop_streams();
    release_fills();
    drain(30000, "end of run");
    if (rt_sleep_ack === 1'b0)
      check_credits("end of run");
    apb_check(REG_ERROR, 32'd0, 32'h0000_000F, 1'b0, "stray fill flags at the end of the run");
    check_counts(32'd0, "stray fill counts at the end of the run");
    $display("requests %0d, beats %0d, misses %0d, fills %0d, cycles %0d, beats apart from their pair %0d",
             accepted_total, beats_total, misses_total, fills_total, cycle, split_beats);
    foreach (case_count[name])
      $display("APB %s: %0d transfers, longest %0d access cycles", name, case_count[name], case_longest[name]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endtask

  // stimulus streams
  task automatic random_stream(int count, int bank_mask, int sets, int tag_base, int tags, int multicast_pct,
                               int idle_pct);
    int sent;
    int port;
    int other;
    int bank;
    int slot;
    logic [25:0] line;
    stream_busy++;
    sent = 0;
    while (sent < count && !stream_stop) begin
      @(negedge clk);
      for (int t = 0; t < PORTS && sent < count; t++) begin
        if (random_below(100) < idle_pct)
          continue;
        port = random_below(PORTS);
        if (port_queue[port].size() >= 2)
          continue;
        bank = random_below(BANKS);
        while (!bank_mask[bank])
          bank = random_below(BANKS);
        line = make_line(bank, random_below(sets), tag_base + random_below(tags));
        slot = take_slot(random_below(PORTS));
        if (slot < 0)
          continue;
        push_request(port, slot, line);
        sent++;
        if (random_below(100) < multicast_pct) begin
          other = (port + 1 + random_below(PORTS - 1)) % PORTS;
          if (port_queue[other].size() < 2) begin
            slot = take_slot(random_below(PORTS));
            if (slot >= 0) begin
              push_request(other, slot, line);
              sent++;
            end
          end
        end
      end
    end
    stream_busy--;
  endtask

  // workload steps
  logic [25:0] working_set [BANKS][64];

  task automatic workload_stream(int steps, bit multicast);
    int step;
    int base;
    int bank;
    int ret_port [2][2];
    int slot;
    int next_line [BANKS];
    bit room;
    stream_busy++;
    step = 0;
    for (int b = 0; b < BANKS; b++)
      next_line[b] = 0;
    while (step < steps && !stream_stop) begin
      @(negedge clk);
      if (!queues_below(2))
        continue;
      room = 1;
      for (int i = 0; i < 2; i++) begin
        bank = 2 * (step % 2) + i;
        ret_port[i][0] = (bank + next_line[bank]) % PORTS;
        ret_port[i][1] = multicast ? (ret_port[i][0] + 1 + (step / 2) % 3) % PORTS : ret_port[i][0];
      end
      for (int p = 0; p < PORTS; p++) begin
        int need;
        need = 0;
        for (int i = 0; i < 2; i++)
          for (int j = 0; j < 2; j++)
            if (ret_port[i][j] == p)
              need++;
        if (free_slots(p) < need)
          room = 0;
      end
      if (!room)
        continue;
      base = (step / 2) % PORTS;
      for (int i = 0; i < 2; i++) begin
        bank = 2 * (step % 2) + i;
        for (int j = 0; j < 2; j++) begin
          slot = take_slot(ret_port[i][j]);
          push_request((base + 2 * i + j) % PORTS, slot, working_set[bank][next_line[bank] % 64]);
        end
        next_line[bank]++;
      end
      step++;
    end
    stream_busy--;
  endtask

  task automatic flood_stream();
    int  step;
    int  next_line [BANKS];
    bit  room;
    stream_busy++;
    step = 0;
    for (int b = 0; b < BANKS; b++)
      next_line[b] = 0;
    while (!stream_stop) begin
      @(negedge clk);
      room = queues_below(2);
      for (int p = 0; p < PORTS; p++)
        if (free_slots(p) == 0)
          room = 0;
      if (!room)
        continue;
      for (int b = 0; b < BANKS; b++) begin
        push_request((b + step) % PORTS, take_slot((b + next_line[b]) % PORTS), working_set[b][next_line[b] % 64]);
        next_line[b]++;
      end
      step++;
    end
    stream_busy--;
  endtask

  // tests
  task automatic test_workload();
    longint accepted_start;
    longint beats_start;
    longint cycle_start;
    longint misses_start;
    longint fills_start;
    longint span;
    longint worst;
    real    power_from;
    int     waited;

    power_on(1'b0);
    miss_ready_pct = 100;
    fill_latency_min = 8;
    fill_latency_span = 8;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 64; i++)
        working_set[b][i] = make_line(b, i % 32, 'h100 + i / 32);

    // warm-up, two passes
    for (int pass = 0; pass < 2; pass++) begin
      misses_start = misses_total;
      for (int i = 0; i < 256; i++)
        send(i % PORTS, (i / 4) % PORTS, working_set[i % BANKS][i / 4]);
      drain(20000, "workload warm-up");
      $display("warm-up pass %0d: %0d misses", pass, misses_total - misses_start);
    end

    // steady window
    fork
      workload_stream(1_000_000, 1'b0);
    join_none
    idle_cycles(300);
    accepted_start = accepted_total;
    beats_start = beats_total;
    cycle_start = cycle;
    misses_start = misses_total;
    idle_cycles(2000);
    span = cycle - cycle_start;
    $display("FIGURE requests_per_cycle %0.3f", real'(accepted_total - accepted_start) / real'(span));
    $display("FIGURE beats_per_port_cycle %0.3f", real'(beats_total - beats_start) / real'(PORTS * span));
    $display("steady window: %0d cycles, %0d misses", span, misses_total - misses_start);
    stop_streams();
    drain(5000, "workload steady window");

    // uncontended hits
    worst = 0;
    for (int j = 0; j < 8; j++) begin
      idle_cycles(40 + j % 2);
      send(j % PORTS, (j + 1) % PORTS, working_set[j % BANKS][3 + j]);
      drain(2000, "hit latency probe");
      $display("hit on port %0d, bank %0d: first beat after %0d cycles", (j + 1) % PORTS, j % BANKS, latency_last);
      if (latency_last > worst)
        worst = latency_last;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // peak window
    for (int b = 0; b < BANKS; b++)
      hold_fills[b] = 1;
    fill_latency_min = 0;
    fill_latency_span = 0;

    // Ways 2 and 3 are still invalid in every set. The misses of way 2 are allocated before those of way 3, so
    // that each takes the way that its port was chosen for. They hold 26 of the 32 entries of each bank, and
    // the other six are left to the hits.
    for (int way = 2; way < 4; way++) begin
      for (int i = 0; i < PEAK_SETS; i++)
        for (int b = 0; b < BANKS; b++)
          send((i + b) % PORTS, 2 * ((i + b) % 2) + way % 2, make_line(b, i, 'h200 + way));
      waited = 0;
      while (pending_total() < BANKS * PEAK_SETS * (way - 1) && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
    end
    $display("peak window: %0d misses held before the window", pending_total());

    // Hits of one waiter each fill every bank's ready lists for all four ports, and merging hits follow.
    fork
      flood_stream();
    join_none
    idle_cycles(100);
    stop_streams();
    fork
      workload_stream(1_000_000, 1'b0);
    join_none

    // the first line is written in a cycle that starts a return
    while ((cycle + 1) % 2 != grant_parity())
      @(negedge clk);
    way_order = 1;
    power_from = $realtime;
    fills_start = fills_total;
    cycle_start = cycle;
    beats_start = beats_total;
    trip_sum = 0;
    trip_count = 0;
    trips_on = 1;
    release_fills();
    waited = 0;
    while (!l1_idle() && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    span = cycle - cycle_start;
    trips_on = 0;
    way_order = 0;
    $display("FIGURE power_from_ns %0.1f", power_from);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    $display("FIGURE peak_fill_lines_per_bank_cycle %0.3f", real'(fills_total - fills_start) / real'(BANKS * span));
    $display("FIGURE peak_beats_per_port_cycle %0.3f", real'(beats_total - beats_start) / real'(PORTS * span));
    $display("peak window: %0d cycles, %0d fill lines", span, fills_total - fills_start);

    // the last credits of the window come back after it
    waited = 0;
    while (trip_count < fills_total - fills_start && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (trip_count != fills_total - fills_start)
      fail($sformatf("peak window: %0d of %0d credits came back", trip_count, fills_total - fills_start));
    else
      $display("FIGURE peak_credit_round_trip_cycles %0.2f", real'(trip_sum) / real'(trip_count));
    stop_streams();
  endtask

  task automatic test_random_ports();
    int index;
    int gap;
    int slot;
    longint accepted_start;
    longint beats_start;
    longint cycle_start;
    logic [33:0] entry;

    for (int i = 0; i < 4096; i++)
      stimulus[i] = '1;
    $readmemh("tests/cases/random_ports.hex", stimulus);
    if (stimulus[0] === '1 || $isunknown(stimulus[0]))
      fail("tests/cases/random_ports.hex is missing or empty");
    power_on(1'b0);
    miss_ready_pct = 75;
    fill_latency_min = 4;
    fill_latency_span = 36;
    accepted_start = accepted_total;
    beats_start = beats_total;
    cycle_start = cycle;
    index = 0;
    gap = 0;
    while (index < 4096 && stimulus[index] !== '1 && !$isunknown(stimulus[index])) begin
      @(negedge clk);
      if (gap > 0) begin
        gap--;
        continue;
      end
      for (int t = 0; t < PORTS; t++) begin
        if (index >= 4096 || stimulus[index] === '1 || $isunknown(stimulus[index]))
          break;
        entry = stimulus[index];
        if (port_queue[entry[29:28]].size() >= 2)
          break;
        slot = take_slot(int'(entry[27:26]));
        if (slot < 0)
          break;
        push_request(int'(entry[29:28]), slot, entry[25:0]);
        index++;
        gap = int'(entry[33:30]);
        if (gap > 0)
          break;
      end
    end
    drain(20000, "random ports");
    $display("random ports: %0d requests", index);
    $display("FIGURE random_requests_per_cycle %0.3f", real'(accepted_total - accepted_start) / real'(cycle - cycle_start));
    $display("FIGURE random_beats_per_port_cycle %0.3f",
             real'(beats_total - beats_start) / real'(PORTS * (cycle - cycle_start)));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int length;

    power_on(1'b0);
    miss_ready_pct = 80;
    fill_latency_min = 2;
    fill_latency_span = 30;
    apb_write(REG_SCRATCH, 32'h1357_9BDF, 1'b0, "scratch before the core reset");

    // core reset alone in mid-traffic
    fork
      random_stream(1_000_000, 'hF, 32, 'h40, 8, 20, 10);
    join_none
    idle_cycles(400);
    core_reset_begin();
    idle_cycles(3);
    force_fill[1] = 1;
    idle_cycles(20);
    if (port_queue[0].size() == 0)
      send(0, 0, make_line(0, 3, 'h40));
    core_reset_end();
    wait_accepting(5000, "power-up after a core reset alone");
    idle_cycles(600);
    stop_streams();
    drain(10000, "traffic after the core reset");
    check_credits("after a core reset");
    apb_check(REG_ERROR, 32'd0, 32'h0000_000F, 1'b0, "fill during core reset");
    check_counts(32'd0, "count of a fill during core reset");
    apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b0, "scratch after a core reset");

    // stray fills
    stray_request[0] = 9;
    stray_request[3] = 41;
    idle_cycles(40);
    apb_check(REG_ERROR, 32'h0000_0009, 32'h0000_000F, 1'b0, "stray fills on banks 0 and 3");
    check_counts(32'h0100_0001, "counts of stray fills on banks 0 and 3");
    apb_write(REG_ERROR, 32'h0000_0002, 1'b0, "error clear of a clean bank");
    apb_check(REG_ERROR, 32'h0000_0009, 32'h0000_000F, 1'b0, "error after clearing a clean bank");
    check_counts(32'h0100_0001, "counts after clearing a clean bank");
    apb_write(REG_ERROR, 32'h0000_0001, 1'b0, "error clear of bank 0");
    apb_check(REG_ERROR, 32'h0000_0008, 32'h0000_000F, 1'b0, "error after clearing bank 0");
    check_counts(32'h0100_0000, "counts after clearing bank 0");
    apb_write(REG_ERROR, 32'h0000_0008, 1'b0, "error clear of bank 3");
    apb_check(REG_ERROR, 32'h0000_0000, 32'h0000_000F, 1'b0, "error after clearing bank 3");
    check_counts(32'd0, "counts after clearing bank 3");
    check_credits("after stray fills");

    // core reset during an apb access
    fork
      apb_access(1'b0, REG_SCRATCH, 32'd0, data, error, length);
      begin
        @(negedge pclk);
        #1.0;
        rst_n = 1'b0;
      end
    join
    if (!error)
      fail($sformatf("core reset during a pending SCRATCH read: no pslverr, data %h", data));
    idle_cycles(20);
    core_reset_end();
    wait_accepting(5000, "power-up after a core reset during an APB access");

    // The reset falls one pclk edge after the access was taken up, while its request crosses to
    // the core, so it must end the pending access rather than refuse a new one.
    apb_write(REG_SCRATCH, 32'h8C4E_21B7, 1'b0, "scratch before the pending access");
    fork
      apb_access(1'b0, REG_SCRATCH, 32'd0, data, error, length);
      begin
        @(negedge pclk);
        @(posedge pclk);
        #1.0;
        rst_n = 1'b0;
      end
    join
    if (!error)
      fail($sformatf("core reset after a SCRATCH read was taken up: no pslverr, data %h", data));
    if (length > apb_limit(REG_SCRATCH, 1'b0))
      fail($sformatf("core reset after a SCRATCH read was taken up: the read took %0d pclk cycles", length));
    idle_cycles(20);
    core_reset_end();
    wait_accepting(5000, "power-up after a core reset that ended a pending access");
    apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b0, "scratch after a core reset that ended a pending access");

    // core-domain accesses cut by short core resets
    apb_cut_sweeps();
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    int length;

    power_on(1'b0);
    miss_ready_pct = 80;
    fill_latency_min = 2;
    fill_latency_span = 30;

    // apb reset alone in mid-traffic
    apb_write(REG_SCRATCH, 32'h2468_ACE0, 1'b0, "scratch before the APB reset");
    fork
      random_stream(1_000_000, 'hF, 32, 'h40, 8, 20, 10);
    join_none
    idle_cycles(200);
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = REG_SCRATCH;
    apb_complete(REG_SCRATCH, data, error, length);
    if (error || data !== 32'h2468_ACE0)
      fail($sformatf("first access after the APB reset: pslverr %0d, data %h, expected 2468ace0", error, data));
    $display("SCRATCH read in the first cycle after an APB reset: %0d access cycles", length - 1);
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID after the APB reset");

    // apb reset during a core access
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = REG_SCRATCH;
    pwdata = 32'h0F0F_1234;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    apb_read(REG_SCRATCH, data);
    if (data !== 32'h2468_ACE0 && data !== 32'h0F0F_1234)
      fail($sformatf("scratch after an APB reset during its write reads %h", data));

    // ID in the first cycle after an apb reset
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = REG_ID;
    apb_complete(REG_ID, data, error, length);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read after the APB reset: pslverr %0d, data %h", error, data));
    $display("ID read in the first cycle after an APB reset: %0d access cycles", length - 1);

    // transfers with no idle cycle between them
    repeat (10) @(negedge pclk);
    apb_back_to_back();

    // reads against the end of an apb reset
    apb_write(REG_SCRATCH, 32'h7B3D_91C5, 1'b0, "scratch ahead of the APB reset sweeps");
    apb_reset_sweep(REG_ID, ID_VALUE);
    apb_reset_sweep(REG_SCRATCH, 32'h7B3D_91C5);
    idle_cycles(300);
    stop_streams();
    drain(10000, "traffic after the APB reset");
  endtask

  // Each setup cycle begins at the edge that completes the transfer before it, so every core-domain
  // access after the first finds the acknowledge of the one before still high and must wait for it.
  task automatic apb_back_to_back();
    logic [11:0] address [9];
    bit          write [9];
    logic [31:0] value [9];
    logic [31:0] expected;
    bit          error;
    int          length;

    address = '{REG_SCRATCH, REG_SCRATCH, REG_SCRATCH, REG_ID, REG_SCRATCH, REG_SCRATCH, REG_SCRATCH, REG_SCRATCH, REG_STATUS};
    write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
    value = '{32'h1357_9BDF, 32'd0, 32'h0246_8ACE, 32'd0, 32'd0, 32'h5A5A_A5A5, 32'hC3C3_3C3C, 32'd0, 32'd0};
    expected = 32'd0;
    @(negedge pclk);
    for (int i = 0; i < 9; i++) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write[i];
      paddr = address[i];
      pwdata = value[i];
      @(negedge pclk);
      penable = 1'b1;
      length = 0;
      do begin
        @(posedge pclk);
        length++;
      end while (pready !== 1'b1 && length < 400);
      error = pslverr === 1'b1;
      if (pready !== 1'b1)
        fail($sformatf("back-to-back transfer %0d to %h got no pready in 400 pclk cycles", i, address[i]));
      else if (error)
        fail($sformatf("back-to-back transfer %0d to %h ended with pslverr", i, address[i]));
      else if (write[i] && address[i] == REG_SCRATCH)
        expected = value[i];
      else if (address[i] == REG_SCRATCH && prdata !== expected)
        fail($sformatf("back-to-back read %0d of SCRATCH gave %h, expected %h", i, prdata, expected));
      else if (address[i] == REG_ID && prdata !== ID_VALUE)
        fail($sformatf("back-to-back read %0d of ID gave %h", i, prdata));
      else if (address[i] == REG_STATUS && (prdata & 32'h0000_0730) !== 32'h0000_0310)
        fail($sformatf("back-to-back read %0d of STATUS gave %h, expected the ON state", i, prdata));
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Each APB reset spans four rising pclk edges and ends on a falling one, and the read has its
  // setup cycle end at the k-th rising edge after that.
  task automatic apb_reset_sweep(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    int length;
    string lengths;

    lengths = "";
    for (int k = 1; k <= APB_RESET_SETUP_CYCLES + 2; k++) begin
      @(posedge pclk);
      #2.1;
      presetn = 1'b0;
      repeat (5) @(negedge pclk);
      presetn = 1'b1;
      repeat (k - 1) @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = address;
      apb_complete(address, data, error, length);
      if (error || data !== expected)
        fail($sformatf("read of %h in setup cycle %0d after an APB reset: pslverr %0d, data %h, expected %h", address, k,
                       error, data, expected));
      lengths = {lengths, $sformatf(" %0d", length - 1)};
    end
    $display("reads of %h in setup cycles 1 to %0d after an APB reset took%s access cycles", address,
             APB_RESET_SETUP_CYCLES + 2, lengths);
  endtask

  task automatic core_reset_begin();
    off_edge();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    off_edge();
    rst_n = 1'b1;
    low_run = 0;
    reset_expected = rt_sleep_req == 1'b0;
  endtask

  task automatic test_core_reset_apb();
    power_on(1'b0);
    apb_cut_sweeps();
  endtask

  // Each trial cuts one core-domain access with a core reset of two or three clk cycles, brings
  // the core up again and reads a register back. The fall of the reset is swept from the end of
  // the setup cycle to just past the edge at which an undisturbed access completes, in the finest
  // steps for the shortest reset.
  task automatic apb_cut_sweeps();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int write_length;
    int read_length;
    int ctrl_length;
    real latest_refused;
    real earliest_normal;
    real write_last;
    real read_last;
    real ctrl_last;

    // undisturbed lengths
    apb_access(1'b1, REG_SCRATCH, 32'h0F1E_2D3C, data, error, write_length);
    apb_access(1'b0, REG_STATUS, 32'd0, status, error, read_length);
    if (error || (status & 32'h0000_0730) !== 32'h0000_0310)
      fail($sformatf("STATUS ahead of the cut accesses: pslverr %0d, data %h", error, status));
    apb_access(1'b1, REG_CTRL, 32'd0, data, error, ctrl_length);
    $display("undisturbed lengths: SCRATCH write %0d, STATUS read %0d, CTRL write %0d pclk cycles", write_length,
             read_length, ctrl_length);
    write_last = (write_length - 1) * PCLK_NS + 0.5;
    read_last = (read_length - 1) * PCLK_NS + 0.5;
    ctrl_last = (ctrl_length - 1) * PCLK_NS + 0.5;

    cut_sweep(CUT_SCRATCH_WRITE, 2, 0.25, write_last, 32'd0);
    cut_sweep(CUT_SCRATCH_WRITE, 3, 0.5, write_last, 32'd0);
    cut_sweep(CUT_STATUS_READ, 2, 1.0, read_last, status);
    cut_sweep(CUT_STATUS_READ, 3, 1.0, read_last, status);
    cut_sweep(CUT_CTRL_WRITE, 2, 2.0, ctrl_last, 32'd0);
    cut_sweep(CUT_CTRL_WRITE, 3, 2.0, ctrl_last, 32'd0);

    // accesses against the release
    latest_refused = -1000.0;
    earliest_normal = 1000.0;
    for (int position = 0; position < 5; position++)
      for (int shift = 0; shift < 4; shift++) begin
        release_train(0.25 + 2.0 * position, shift, latest_refused, earliest_normal);
        wait_accepting(5000, "power-up after accesses against the release");
      end
    $display("accesses against the release of a core reset: the latest with pslverr had its setup cycle begin %0.2f pclk cycles after the release, the earliest without %0.2f",
             latest_refused, earliest_normal);

    // two core resets in a row against a write
    double_reset_sweep(2);
    double_reset_sweep(3);
    double_reset_sweep(LONG_RESET_CYCLES);
  endtask

  // A second reset of two clk cycles falls shortly after the third pclk edge after the release of
  // the first, and a SCRATCH write has its setup cycle end at one of the pclk edges 3 to 7 after
  // that release. The APB side's view can then read high for a single cycle between the two
  // resets. It reads high again only after the fourth pclk edge after the second release, so a
  // write taken up earlier must end with pslverr and leave SCRATCH at 0.
  task automatic double_reset_sweep(int first_cycles);
    int trials;
    int refused;
    int normal;
    bit error;

    trials = 0;
    refused = 0;
    normal = 0;
    for (int step = 0; step <= 16; step++)
      for (int setup_edge = 3; setup_edge <= 7; setup_edge++) begin
        double_reset(first_cycles, 0.5 * step, setup_edge, {8'hDB, first_cycles[7:0], step[7:0], setup_edge[7:0]},
                     error);
        trials++;
        if (error)
          refused++;
        else
          normal++;
      end
    apb_write(REG_SCRATCH, 32'h6A3C_0F59, 1'b0, "scratch after two core resets in a row");
    apb_check(REG_SCRATCH, 32'h6A3C_0F59, 32'hFFFF_FFFF, 1'b0, "scratch read after two core resets in a row");
    $display("two core resets in a row, the first of %0d clk cycles, against a SCRATCH write: %0d trials, %0d with pslverr, %0d normal",
             first_cycles, trials, refused, normal);
  endtask

  task automatic double_reset(input int first_cycles, input real offset_ns, input int setup_edge,
                              input logic [31:0] value, output bit error);
    string what;
    logic [31:0] data;
    int length;
    int release_edges;
    int second_release_edges;

    what = $sformatf("SCRATCH write with its setup cycle ending at pclk edge %0d after a core reset of %0d clk cycles, with a second reset %0.1f ns after edge 3",
                     setup_edge, first_cycles, offset_ns);

    // first reset, released mid-cycle
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (first_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    low_run = 0;
    reset_expected = rt_sleep_req == 1'b0;
    release_edges = pclk_edges;

    fork
      begin
        repeat (3) @(posedge pclk);
        #(offset_ns);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        low_run = 0;
        reset_expected = rt_sleep_req == 1'b0;
        second_release_edges = pclk_edges;
      end
      begin
        repeat (setup_edge - 1) @(posedge pclk);
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b1;
        paddr = REG_SCRATCH;
        pwdata = value;
        apb_complete(REG_SCRATCH, data, error, length);
      end
    join

    if (length > apb_limit(REG_SCRATCH, 1'b0))
      fail($sformatf("%s: took %0d pclk cycles", what, length));
    if (!error && release_edges + setup_edge - second_release_edges <= VIEW_EDGES)
      fail($sformatf("%s: completed without pslverr, taken up at pclk edge %0d after the second release",
                     what, release_edges + setup_edge - second_release_edges));
    wait_accepting(5000, what);
    apb_check(REG_SCRATCH, error ? 32'd0 : value, 32'hFFFF_FFFF, 1'b0, {what, ", SCRATCH after the bring-up"});
  endtask

  task automatic cut_sweep(int kind, int cycles, real step_ns, real last_ns, logic [31:0] expected);
    string name;
    string what;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int length;
    int completion_edge;
    int count;
    real offset_ns;
    int refused;
    int normal_after;
    int latest_normal;
    int latest_refused;
    int ahead;

    case (kind)
      CUT_SCRATCH_WRITE: name = "SCRATCH write";
      CUT_STATUS_READ: name = "STATUS read";
      default: name = "CTRL write";
    endcase
    refused = 0;
    normal_after = 0;
    latest_normal = 0;
    latest_refused = 0;
    ahead = 0;
    count = int'((last_ns - CUT_FIRST_NS) / step_ns - 0.5) + 1;

    for (int step = 0; step < count; step++) begin
      offset_ns = CUT_FIRST_NS + step * step_ns;
      what = $sformatf("%s cut %0.3f ns into its access phase by a reset of %0d clk cycles", name, offset_ns, cycles);
      value = {16'h5A5A, step[15:0]};
      case (kind)
        CUT_SCRATCH_WRITE:
          cut_access(1'b1, REG_SCRATCH, value, offset_ns, cycles, data, error, length, completion_edge);
        CUT_STATUS_READ:
          cut_access(1'b0, REG_STATUS, 32'd0, offset_ns, cycles, data, error, length, completion_edge);
        default:
          cut_access(1'b1, REG_CTRL, 32'h1, offset_ns, cycles, data, error, length, completion_edge);
      endcase
      judge_cut(what, kind != CUT_STATUS_READ, offset_ns, expected, data, error, length, completion_edge);

      if (completion_edge <= 0) begin
        ahead++;
      end else if (error) begin
        refused++;
        if (completion_edge > latest_refused)
          latest_refused = completion_edge;
      end else begin
        normal_after++;
        if (completion_edge > latest_normal)
          latest_normal = completion_edge;
      end

      // the crossing after the bring-up
      wait_accepting(5000, what);
      if (kind == CUT_SCRATCH_WRITE)
        apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b0, {what, ", SCRATCH after the bring-up"});
      else
        apb_check(REG_STATUS, 32'h0000_0310, 32'h0000_0730, 1'b0, {what, ", STATUS after the bring-up"});
    end

    $display("%s cut by a reset of %0d clk cycles: %0d trials, %0d with pslverr (latest at pclk edge %0d after the fall), %0d normal after the fall (latest at edge %0d), %0d completed ahead of it",
             name, cycles, count, refused, latest_refused, normal_after, latest_normal, ahead);
  endtask

  // The reset falls offset_ns after the edge that takes up the transfer, or before it in the
  // setup cycle, stays low for reset_cycles rising clk edges and rises on a falling clk edge.
  // completion_edge counts the pclk edges from the fall to the edge at which pready is seen,
  // and is 0 or less for an access that completed first.
  task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input real offset_ns,
                            input int reset_cycles, output logic [31:0] rdata, output bit error, output int length,
                            output int completion_edge);
    int fall_count;
    int done_count;
    @(posedge pclk);
    fork
      begin
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = wdata;
        apb_complete(address, rdata, error, length);
        done_count = pclk_edges;
      end
      begin
        #(PCLK_NS + offset_ns);
        rst_n = 1'b0;
        fall_count = pclk_edges;
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        low_run = 0;
        reset_expected = rt_sleep_req == 1'b0;
      end
    join
    completion_edge = done_count - fall_count;
  endtask

  // A reset that falls in the setup cycle is still low at the edge that takes up the transfer,
  // so no write can have been made before it and the access must end with pslverr. pready is
  // seen at the edge after the one at which it rises.
  task automatic judge_cut(input string what, input bit write, input real offset_ns, input logic [31:0] expected,
                           input logic [31:0] rdata, input bit error, input int length, input int completion_edge);
    if (length > apb_limit(REG_SCRATCH, 1'b0))
      fail($sformatf("%s: took %0d pclk cycles", what, length));
    if (completion_edge <= 0) begin
      if (error || (!write && rdata !== expected))
        fail($sformatf("%s: completed ahead of the reset with pslverr %0d and data %h", what, error, rdata));
    end else if (offset_ns < 0.0) begin
      if (!error)
        fail($sformatf("%s: completed without pslverr at pclk edge %0d after the fall", what, completion_edge));
    end else if (!error) begin
      if (completion_edge - 1 > CUT_READY_EDGES)
        fail($sformatf("%s: completed without pslverr at pclk edge %0d after the fall", what, completion_edge));
      if (!write && rdata !== expected)
        fail($sformatf("%s: completed without pslverr with data %h, expected %h", what, rdata, expected));
    end
  endtask

  // Back-to-back SCRATCH writes and reads, in turn, run from inside a long core reset through its
  // release, which comes position_ns after a pclk edge. shift delays the train by whole pclk
  // cycles, so that the trains together start each kind of access at every edge. A read must
  // return the last value written without error since the reset.
  task automatic release_train(input real position_ns, input int shift, inout real latest_refused,
                               inout real earliest_normal);
    real release_time;
    real setup_begin;
    real after_release;
    int normal_count;
    int index;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] data;
    bit ready;
    bit error;
    int length;
    int judged;
    string what;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    release_time = $realtime + 4.0 * PCLK_NS + position_ns;
    fork
      begin
        #(4.0 * PCLK_NS + position_ns);
        rst_n = 1'b1;
        low_run = 0;
        reset_expected = rt_sleep_req == 1'b0;
      end
      begin
        repeat (shift) @(posedge pclk);
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        normal_count = 0;
        index = 0;
        written = 32'd0;
        while (normal_count < 3) begin
          value = {16'hC35A, index[15:0]};
          pwrite = index % 2 == 0;
          paddr = REG_SCRATCH;
          pwdata = pwrite ? value : 32'd0;
          @(negedge pclk);
          setup_begin = $realtime - 1.5 * PCLK_NS;
          after_release = (setup_begin - release_time) / PCLK_NS;
          penable = 1'b1;
          length = 1;
          judged = transfers_judged;
          do begin
            @(posedge pclk);
            length++;
          end while (pready !== 1'b1 && length < 400);
          ready = pready === 1'b1;
          error = pslverr === 1'b1;
          data = prdata;
          @(negedge pclk);
          penable = 1'b0;
          if (ready && transfers_judged != judged + 1)
            fail($sformatf("release train: the transfer monitor judged %0d transfers", transfers_judged - judged));

          what = $sformatf("SCRATCH %s with its setup cycle %0.2f pclk cycles after a core reset release %0.2f ns after an edge",
                           pwrite ? "write" : "read", after_release, position_ns);
          if (!ready) begin
            fail($sformatf("%s: no pready in 400 pclk cycles", what));
            break;
          end
          if (length > apb_limit(REG_SCRATCH, 1'b0))
            fail($sformatf("%s: took %0d pclk cycles", what, length));
          if ((error || pwrite) && data !== 32'd0)
            fail($sformatf("%s: completed with pslverr %0d and data %h", what, error, data));
          if (!error && !pwrite && data !== written)
            fail($sformatf("%s: data %h, expected %h", what, data, written));
          if (setup_begin + PCLK_NS < release_time && (!error || length > 2))
            fail($sformatf("%s: pslverr %0d after %0d pclk cycles with the core in reset", what, error, length));
          if (after_release >= RELEASE_CYCLES && error)
            fail($sformatf("%s: pslverr", what));
          if (error && normal_count > 0)
            fail($sformatf("%s: pslverr after an access that completed normally", what));

          if (error && after_release > latest_refused)
            latest_refused = after_release;
          if (!error && after_release < earliest_normal)
            earliest_normal = after_release;
          if (!error && pwrite)
            written = value;
          if (!error)
            normal_count++;
          index++;
        end
        psel = 1'b0;
        pwrite = 1'b0;
      end
    join
  endtask

  task automatic test_sleep();
    logic [31:0] data;

    // core reset while asleep
    power_on(1'b1);
    idle_cycles(200);
    if (rt_sleep_ack !== 1'b1)
      fail("core reset with rt_sleep_req high: rt_sleep_ack is not high");
    apb_check(REG_STATUS, 32'd0, 32'h0000_073F, 1'b0, "STATUS with the banks off");
    apb_check(REG_ERRCOUNT, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERRCOUNT with the banks off");
    apb_write(REG_CTRL, 32'h1, 1'b0, "BIST_RUN with the banks off");
    sleep_exit("first power-up");
    wait_accepting(5000, "first power-up");
    idle_cycles(100);
    apb_read(REG_STATUS, data);
    if (data[10:8] != 3'd3 || !data[4] || data[5])
      fail($sformatf("STATUS %h after power-up, expected state 3, bit 4 high and no BIST", data));
    check_credits("after power-up from a core reset");

    // power-down and power-up in mid-traffic
    miss_ready_pct = 80;
    fill_latency_min = 2;
    fill_latency_span = 40;
    fork
      random_stream(1_000_000, 'hF, 32, 'h50, 8, 20, 5);
    join_none
    for (int round = 0; round < 3; round++) begin
      idle_cycles(200 + random_below(200));
      sleep_enter($sformatf("sleep %0d in mid-traffic", round));
      #(300.0 + random_below(300));
      apb_read(REG_STATUS, data);
      if (data[10:8] != 3'd0)
        fail($sformatf("STATUS %h while asleep, expected state 0", data));
      sleep_exit($sformatf("wake-up %0d in mid-traffic", round));
    end
    idle_cycles(300);
    stop_streams();
    drain(10000, "traffic around sleep");
    check_credits("after sleeps");

    // late request before a sleep
    for (int offset = 0; offset < 8; offset++) begin
      drain(2000, "before a late request");
      send(offset % PORTS, (offset + 2) % PORTS, make_line(offset % BANKS, offset, offset % 2 == 0 ? 'h50 : 'h60 + offset));
      idle_cycles(offset);
      sleep_enter($sformatf("sleep %0d cycles after a request", offset));
      idle_cycles(50);
      sleep_exit($sformatf("wake-up after late request %0d", offset));
    end
    drain(5000, "late requests");
    check_credits("after the late-request sleeps");
  endtask

  task automatic run_bist(string what, logic [4:0] expected_fail);
    logic [31:0] data;
    int polls;
    bit cleared;
    apb_write(REG_CTRL, 32'h1, 1'b0, what);
    reset_expected = 1;
    cleared = 0;
    polls = 0;
    do begin
      #200;
      apb_read(REG_BIST, data);
      if (data[4:0] != 5'h1F && !cleared) begin
        cleared = 1;
        if (data[12:8] != 5'h00)
          fail($sformatf("%s: BIST fail bits %b while the test runs, before any macro is done", what, data[12:8]));
      end
      polls++;
    end while ((data[4:0] != 5'h1F || !cleared) && polls < 500);
    if (!cleared)
      fail($sformatf("%s: BIST done bits were never seen cleared", what));
    if (data[4:0] != 5'h1F)
      fail($sformatf("%s: BIST done bits %b after %0d polls", what, data[4:0], polls));
    if (data[12:8] != expected_fail)
      fail($sformatf("%s: BIST fail bits %b, expected %b", what, data[12:8], expected_fail));
    polls = 0;
    do begin
      #100;
      apb_read(REG_STATUS, data);
      polls++;
    end while (data[10:8] != 3'd3 && polls < 200);
    if (data[10:8] != 3'd3 || data[5])
      fail($sformatf("%s: STATUS %h after BIST, expected state 3 and bit 5 low", what, data));
  endtask

  // fail bit of each macro named in a +macro_fault list: the bank in its path, else the top
  function automatic logic [4:0] fault_owners(string list);
    logic [4:0] owners;
    int first;
    bit in_bank;
    owners = '0;
    first = 0;
    in_bank = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first && !in_bank)
          owners[4] = 1'b1;
        first = i + 1;
        in_bank = 0;
      end else if (i + 7 <= list.len() && list.substr(i, i + 5) == "u_bank" && list[i + 6] >= "0" && list[i + 6] <= "3") begin
        owners[list[i + 6] - 8'h30] = 1'b1;
        in_bank = 1;
      end
    end
    return owners;
  endfunction

  task automatic test_bist();
    logic [31:0] data;
    int polls;
    string fault_list;
    real fault_until_ns;
    logic [4:0] fault_fail;
    power_on(1'b0);
    miss_ready_pct = 90;
    fill_latency_min = 2;
    fill_latency_span = 20;

    // The macros that +macro_fault names read one bit as 0 until +macro_fault_until_ns. BIST must flag
    // them, and the next BIST, after the fault is gone, must start with the flags cleared and pass.
    if ($value$plusargs("macro_fault=%s", fault_list) && $value$plusargs("macro_fault_until_ns=%f", fault_until_ns)) begin
      fault_fail = fault_owners(fault_list);
      $display("stuck bit in %s until %0.1f ns, fail bits %b expected", fault_list, fault_until_ns, fault_fail);
      run_bist("BIST with a stuck bit", fault_fail);
      $display("BIST with a stuck bit ended at %0.1f ns", $realtime);
      if ($realtime >= fault_until_ns)
        fail($sformatf("BIST with a stuck bit ended at %0.1f ns, after the fault was removed", $realtime));
      #(fault_until_ns - $realtime);
      wait_accepting(5000, "after BIST with a stuck bit");
    end else begin
      $display("no macro fault planted");
    end

    // from idle
    run_bist("BIST from idle", 5'h00);
    wait_accepting(5000, "after BIST from idle");
    check_credits("after BIST from idle");
    fork
      random_stream(600, 'hF, 32, 'h70, 8, 20, 10);
    join_none
    stop_when_done();
    drain(10000, "traffic after BIST");

    // with misses outstanding
    fill_latency_min = 150;
    fill_latency_span = 100;
    fork
      random_stream(1_000_000, 'hF, 32, 'h80, 16, 20, 10);
    join_none
    idle_cycles(120);
    if (pending_total() == 0)
      fail("no misses outstanding when BIST is started");
    $display("BIST started with %0d misses outstanding", pending_total());
    fill_latency_min = 2;
    fill_latency_span = 20;
    run_bist("BIST with misses outstanding", 5'h00);
    idle_cycles(500);
    stop_streams();
    drain(10000, "traffic after BIST with misses outstanding");
    check_credits("after BIST with misses outstanding");

    // second BIST_RUN and sleep during BIST
    apb_write(REG_CTRL, 32'h1, 1'b0, "BIST_RUN");
    reset_expected = 1;
    apb_write(REG_CTRL, 32'h1, 1'b0, "BIST_RUN during BIST");
    sleep_enter("sleep during BIST");
    apb_check(REG_BIST, 32'h0000_001F, 32'h0000_1F1F, 1'b0, "BIST after a sleep request during BIST");
    apb_check(REG_STATUS, 32'h0000_0000, 32'h0000_0730, 1'b0, "STATUS asleep after BIST");
    sleep_exit("wake-up after BIST");
    wait_accepting(5000, "after the wake-up that followed BIST");
    idle_cycles(2000);
    apb_check(REG_STATUS, 32'h0000_0310, 32'h0000_0730, 1'b0, "STATUS after BIST and sleep, no second BIST");
    fork
      random_stream(400, 'hF, 32, 'h90, 8, 20, 10);
    join_none
    stop_when_done();
    drain(10000, "traffic after BIST and sleep");
    check_credits("after BIST and sleep");

    // The banks ignore fills during BIST, so these stray fills raise no error and their credits
    // stay lost until the core reset.
    apb_write(REG_CTRL, 32'h1, 1'b0, "BIST_RUN for fills during BIST");
    reset_expected = 1;
    polls = 0;
    do begin
      #50;
      apb_read(REG_STATUS, data);
      polls++;
    end while (data[10:8] != 3'd6 && polls < 100);
    if (data[10:8] != 3'd6)
      fail($sformatf("STATUS %h, BIST state not seen", data));
    for (int b = 0; b < BANKS; b++)
      stray_request[b] = 11 + b;
    polls = 0;
    do begin
      #100;
      apb_read(REG_STATUS, data);
      polls++;
    end while (data[10:8] != 3'd3 && polls < 200);
    apb_check(REG_ERROR, 32'd0, 32'h0000_000F, 1'b0, "stray fills during BIST");
    check_counts(32'd0, "counts of stray fills during BIST");
    core_reset_begin();
    idle_cycles(20);
    core_reset_end();
    wait_accepting(5000, "power-up after fills during BIST");
  endtask

  task automatic stop_when_done();
    @(negedge clk);
    wait (stream_busy == 0);
  endtask

  task automatic test_multicast_full();
    int group;
    int waiters;
    int port;
    logic [25:0] line;
    power_on(1'b0);
    miss_ready_pct = 90;
    fill_latency_min = 2;
    fill_latency_span = 20;
    for (int phase = 0; phase < 2; phase++) begin
      group = 0;
      while (group < 700) begin
        @(negedge clk);
        if (!queues_below(1))
          continue;
        line = make_line(random_below(BANKS), random_below(32), 'h90 + random_below(3));
        waiters = 2 + random_below(5);
        port = random_below(PORTS);
        for (int w = 0; w < waiters; w++) begin
          send((port + w) % PORTS, random_below(PORTS), line);
          if (w == PORTS - 1)
            @(negedge clk);
        end
        group++;
      end
      drain(20000, "multicast groups");
      fill_latency_min = 100;
      fill_latency_span = 150;
    end

    // random multicast groups
    fill_latency_min = 2;
    fill_latency_span = 10;
    for (int b = 0; b < BANKS; b++)
      for (int set = 0; set < 16; set++)
        send((b + set) % PORTS, set % PORTS, make_line(b, set, 'hA8));
    drain(5000, "lines for the buffer flood");
    multicast_flood(1500, -1);
    drain(20000, "buffer flood");

    // lines owed to busy ports
    for (int port = 0; port < PORTS; port++)
      owed_stream(500, port, -1);
    owed_stream(400, 0, 2);
    owed_stream(400, 1, 3);
    drain(10000, "lines owed to busy ports");

    // every bank with lines for one port only
    for (int port = 0; port < PORTS; port++) begin
      multicast_flood(300, port);
      drain(5000, $sformatf("all lines for port %0d", port));
    end

    // lines owed to three busy ports
    for (int round = 0; round < 8; round++) begin
      owed_group_stream(400, 4'b1101 << (round % 4) | 4'b1101 >> (4 - round % 4));
      drain(10000, "lines owed to three busy ports");
    end
  endtask

  task automatic multicast_flood(int cycles, int hot_port);
    int request_port;
    int count;
    int half;
    int slot;
    logic [25:0] line;
    request_port = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (!queues_below(2))
        continue;
      line = make_line(random_below(BANKS), random_below(16), 'hA8);
      for (int q = 0; q < PORTS; q++) begin
        if (hot_port >= 0)
          count = q == hot_port ? 1 + random_below(2) : 0;
        else
          count = random_below(4);
        half = random_below(3);
        for (int w = 0; w < count; w++) begin
          slot = half == 2 ? take_slot(q) : take_slot_in(q, 32 * half, 32);
          if (slot < 0)
            continue;
          push_request(request_port, slot, line);
          request_port = (request_port + 1) % PORTS;
        end
      end
    end
  endtask

  // Each line has one waiter on a port of its own and one on each hot port, which the banks keep
  // busy, so a line stored in the buffer is replayed only when a hot port picks the buffer. The
  // buffer fills up, and later lines stay owed in their banks.
  task automatic owed_stream(int cycles, int hot_port, int second_hot);
    int request_port;
    int other;
    int hot_slot;
    int second_slot;
    int other_slot;
    logic [25:0] line;
    request_port = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (!queues_below(2))
        continue;
      hot_slot = take_slot(hot_port);
      if (hot_slot < 0)
        continue;
      second_slot = -1;
      if (second_hot >= 0) begin
        second_slot = take_slot(second_hot);
        if (second_slot < 0) begin
          slot_state[hot_slot] = FREE;
          continue;
        end
      end
      other = (hot_port + 1 + random_below(PORTS - 1)) % PORTS;
      while (other == second_hot)
        other = (hot_port + 1 + random_below(PORTS - 1)) % PORTS;
      other_slot = take_slot(other);
      if (other_slot < 0) begin
        slot_state[hot_slot] = FREE;
        if (second_slot >= 0)
          slot_state[second_slot] = FREE;
        continue;
      end
      line = make_line(random_below(BANKS), random_below(16), 'hA8);
      push_request(request_port, other_slot, line);
      push_request((request_port + 1) % PORTS, hot_slot, line);
      if (second_slot >= 0)
        push_request((request_port + 2) % PORTS, second_slot, line);
      request_port = (request_port + 2) % PORTS;
    end
  endtask

  // Each line has a waiter on the one port outside hot_mask and on every hot port. The line is
  // stored with up to three owed ports, and a replay to one of them is taken in the same slot by
  // any other owed port that is free then. One round reaches only some buffer lines, because
  // the line index follows the order of allocation, so the rounds rotate the hot ports.
  task automatic owed_group_stream(int cycles, logic [3:0] hot_mask);
    int request_port;
    int other;
    int slots [PORTS];
    bit taken;
    logic [25:0] line;
    request_port = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (!queues_below(2))
        continue;
      other = random_below(PORTS);
      while (hot_mask[other])
        other = random_below(PORTS);
      taken = 1;
      for (int p = 0; p < PORTS; p++) begin
        slots[p] = -1;
        if (hot_mask[p] || p == other) begin
          slots[p] = take_slot(p);
          if (slots[p] < 0)
            taken = 0;
        end
      end
      if (!taken) begin
        for (int p = 0; p < PORTS; p++)
          if (slots[p] >= 0)
            slot_state[slots[p]] = FREE;
        continue;
      end
      line = make_line(random_below(BANKS), random_below(16), 'hA8);
      push_request(request_port, slots[other], line);
      for (int p = 0; p < PORTS; p++)
        if (hot_mask[p]) begin
          request_port = (request_port + 1) % PORTS;
          push_request(request_port, slots[p], line);
        end
      request_port = (request_port + 1) % PORTS;
    end
  endtask

  // Slot s of quarter q merges in the cycle after two merges of that quarter into the lines x and
  // y, so it meets the delayed mask write of one of them. Two banks run side by side on ports 0, 1
  // and 2, 3, and each slot is taken once into each line.
  task automatic mask_merge_sweep();
    int phase;
    int count;
    int bank [2];
    int quarter [2];
    int target [2][21];
    int helper [2][2][21];
    logic [25:0] line_x [2];
    logic [25:0] line_y [2];
    miss_ready_pct = 100;
    fill_latency_min = 2;
    fill_latency_span = 4;
    phase = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int pair = 0; pair < 2; pair++)
        for (int part = 0; part < 4; part++)
          for (int turn = 0; turn < 4; turn++) begin
            count = part == 3 ? 1 : 21;
            while (!queues_empty())
              @(negedge clk);
            @(negedge clk);

            // misses that stay open while their fills are held
            for (int i = 0; i < 2; i++) begin
              bank[i] = 2 * pair + i;
              quarter[i] = (turn + 2 * i) % PORTS;
              line_x[i] = make_line(bank[i], phase % 32, 'h300 + phase);
              line_y[i] = make_line(bank[i], (phase + 16) % 32, 'h300 + phase);
              hold_fills[bank[i]] = 1;
              push_request(2 * i, take_slot((quarter[i] + 1) % PORTS), line_x[i]);
              push_request(2 * i + 1, take_slot((quarter[i] + 3) % PORTS), line_y[i]);
            end
            phase++;

            for (int i = 0; i < 2; i++)
              for (int k = 0; k < count; k++) begin
                target[i][k] = 64 * quarter[i] + 21 * part + k;
                if (!take_exact(target[i][k]))
                  target[i][k] = take_slot(quarter[i]);
              end
            for (int i = 0; i < 2; i++)
              for (int k = 0; k < count; k++) begin
                helper[i][0][k] = take_slot(quarter[i]);
                helper[i][1][k] = take_slot(quarter[i]);
              end
            idle_cycles(8);

            // pair, then the probe one cycle later
            for (int k = 0; k < count; k++) begin
              while (!queues_empty())
                @(negedge clk);
              for (int i = 0; i < 2; i++) begin
                push_request(2 * i, helper[i][0][k], line_x[i]);
                push_request(2 * i + 1, helper[i][1][k], line_y[i]);
              end
              @(negedge clk);
              push_request(2, target[0][k], variant == 0 ? line_y[0] : line_x[0]);
              push_request(0, target[1][k], variant == 0 ? line_y[1] : line_x[1]);
            end
            idle_cycles(4);
            release_fills();
            drain(3000, $sformatf("mask merges, banks %0d and %0d, quarters %0d and %0d", bank[0], bank[1],
                                  quarter[0], quarter[1]));
          end
  endtask

  task automatic test_closing_merge();
    int slot;
    int ret_port;
    int bank;
    int waited;
    logic [25:0] line;
    logic [25:0] other;
    power_on(1'b0);
    miss_ready_pct = 100;
    for (int variant = 0; variant < 3; variant++) begin
      for (int delay = 0; delay < 14; delay++) begin
        bank = (delay + variant) % BANKS;
        ret_port = (delay + 2 * variant) % PORTS;
        fill_latency_min = 1 + delay % 5;
        fill_latency_span = 0;
        if (variant == 1)
          line = make_line(bank, delay, 'hA0 + delay);
        else
          line = make_line(bank, delay, 'hA0);
        if (variant == 0 && delay == 0) begin
          for (int b = 0; b < BANKS; b++)
            for (int s = 0; s < 14; s++)
              send(b, s % PORTS, make_line(b, s, 'hA0));
          drain(2000, "closing preload");
        end
        if (variant == 2) begin
          other = make_line(bank, 20 + delay % 8, 'hB0 + delay);
          hold_fills[bank] = 1;
          send(3, ret_port, other);
        end
        @(negedge clk);
        send_tracked(0, ret_port, line, slot);
        waited = 0;
        while (slot_state[slot] == QUEUED && waited < 100) begin
          @(negedge clk);
          waited++;
        end
        idle_cycles(delay);
        send(1, ret_port, line);
        send(2, ret_port, variant == 2 ? other : line);
        if (variant == 2) begin
          idle_cycles(30);
          hold_fills[bank] = 0;
        end
        drain(2000, $sformatf("closing variant %0d delay %0d", variant, delay));
      end
    end
    mask_merge_sweep();
  endtask

  task automatic test_set_full();
    int waited;
    int table_size;
    power_on(1'b0);
    miss_ready_pct = 100;
    fill_latency_min = 2;
    fill_latency_span = 10;

    // every way of a set held
    hold_fills[1] = 1;
    for (int i = 0; i < 6; i++)
      send(i % PORTS, (i + 1) % PORTS, make_line(1, 7, 'hC0 + i));
    idle_cycles(200);
    if (pending_count[1] != 4)
      fail($sformatf("six misses to one set with fills held: %0d misses issued, expected 4", pending_count[1]));
    hold_fills[1] = 0;
    drain(5000, "every way of a set held");

    // full in-flight table
    hold_fills[2] = 1;
    for (int i = 0; i < 80; i++)
      send(i % PORTS, i % PORTS, make_line(2, i % 32, 'hD0 + i / 32));
    idle_cycles(400);
    $display("in-flight table of bank 2 full at %0d entries", pending_count[2]);
    if (pending_count[2] < 32 || pending_count[2] > ENTRIES)
      fail($sformatf("bank 2 holds %0d misses with fills held, outside 32 to 64", pending_count[2]));
    table_size = pending_count[2];
    hold_fills[2] = 0;
    drain(10000, "full in-flight table");

    // two lines of one set per cycle
    for (int set = 0; set < 32; set++) begin
      @(negedge clk);
      send(0, 0, make_line(3, set, 'hE0));
      send(1, 1, make_line(3, set, 'hE1));
      send(2, 2, make_line(1, set, 'hE0));
      send(3, 3, make_line(1, set, 'hE1));
    end
    drain(5000, "two lines of one set in one cycle");
    for (int set = 0; set < 32; set++) begin
      @(negedge clk);
      send(0, 1, make_line(3, set, 'hE0));
      send(1, 2, make_line(3, set, 'hE2));
      send(2, 3, make_line(1, set, 'hE3));
      send(3, 0, make_line(1, set, 'hE1));
    end
    drain(5000, "a hit and a miss of one set in one cycle");
    for (int round = 0; round < 2; round++)
      for (int set = 0; set < 32; set++)
        for (int tag = 0; tag < 4; tag++) begin
          send(tag, (set + tag) % PORTS, make_line(3, set, 'hE0 + tag));
          send((tag + 1) % PORTS, (set + tag + 1) % PORTS, make_line(1, set, 'hE0 + tag));
        end
    drain(10000, "lines of shared sets read back");
    for (int round = 0; round < 2; round++)
      for (int set = 0; set < 32; set++)
        for (int tag = 0; tag < 4; tag++) begin
          send((tag + 2) % PORTS, (set + tag) % PORTS, make_line(0, set, 'hE4 + tag));
          send((tag + 3) % PORTS, (set + tag + 2) % PORTS, make_line(2, set, 'hE4 + tag));
        end
    drain(10000, "four lines of every set in banks 0 and 2 read back");

    // set pressure
    miss_ready_pct = 60;
    fill_latency_min = 0;
    fill_latency_span = 80;
    fork
      random_stream(2500, 'h1, 3, 'hF0, 9, 25, 0);
    join_none
    stop_when_done();
    drain(20000, "set pressure");
    last_entry(table_size);
  endtask

  // One entry is left free while every other entry waits for its fill, and a merge and a new line
  // reach the bank in one cycle. The new line takes the last entry on either lane, so its miss
  // leaves while the fills are still held. Both port orders are run, so the new line meets lane 1
  // in one of them whatever the round robin's position.
  task automatic last_entry(int table_size);
    int waited;
    logic [25:0] open_line;
    logic [25:0] new_line;
    miss_ready_pct = 100;
    fill_latency_min = 2;
    fill_latency_span = 4;
    for (int order = 0; order < 2; order++) begin
      hold_fills[0] = 1;
      for (int i = 0; i < table_size - 1; i++)
        send(i % PORTS, i % PORTS, make_line(0, i % 31, 'h160 + 4 * order + i / 31));
      waited = 0;
      while (pending_count[0] < table_size - 1 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (pending_count[0] != table_size - 1)
        fail($sformatf("bank 0 holds %0d misses, expected %0d before the last entry", pending_count[0], table_size - 1));
      while (!queues_empty())
        @(negedge clk);
      idle_cycles(10);

      open_line = make_line(0, 0, 'h160 + 4 * order);
      new_line = make_line(0, 31, 'h163 + 4 * order);
      send(order == 0 ? 1 : 2, 1, open_line);
      send(order == 0 ? 2 : 1, 2, new_line);
      waited = 0;
      while (pending_count[0] < table_size && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (pending_count[0] != table_size)
        fail($sformatf("order %0d: line %h did not take the last entry with a merge beside it, %0d misses held",
                       order, new_line, pending_count[0]));
      hold_fills[0] = 0;
      drain(10000, "last entry beside a merge");
    end
  endtask

  task automatic test_miss_burst();
    int tag;
    power_on(1'b0);
    miss_ready_pct = 100;
    fill_latency_min = 1;
    fill_latency_span = 3;
    slot_timeout = 8000;

    // new lines on both lanes
    tag = 'h1000;
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      while (!queues_below(2))
        @(negedge clk);
      send((2 * i) % PORTS, random_below(PORTS), make_line(0, random_below(32), tag));
      tag++;
      send((2 * i + 1) % PORTS, random_below(PORTS), make_line(0, random_below(32), tag));
      tag++;
    end
    drain(20000, "burst of misses on both lanes");

    // new lines on two sets
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      while (!queues_below(2))
        @(negedge clk);
      send((2 * i) % PORTS, random_below(PORTS), make_line(0, random_below(2), tag));
      tag++;
      send((2 * i + 1) % PORTS, random_below(PORTS), make_line(0, random_below(2), tag));
      tag++;
    end
    drain(20000, "burst of misses on two sets");
  endtask

  task automatic test_fill_contention();
    int miss_slot [$];
    int worst;
    int tag;
    int slot;
    int age;
    power_on(1'b0);
    miss_ready_pct = 100;
    fill_latency_min = 0;
    fill_latency_span = 2;
    strict_pairs = 1;
    for (int set = 1; set < 32; set++)
      send(set % PORTS, set % PORTS, make_line(0, set, 'h120));
    drain(5000, "hit lines of bank 0");

    // hit stream with fills
    worst = 0;
    tag = 'h130;
    for (int i = 0; i < 2500; i++) begin
      @(negedge clk);
      if (queues_below(2)) begin
        send(i % PORTS, random_below(PORTS), make_line(0, 1 + random_below(31), 'h120));
        send((i + 1) % PORTS, random_below(PORTS), make_line(0, 1 + random_below(31), 'h120));
      end
      if (i % 40 == 20) begin
        send_tracked((i + 2) % PORTS, random_below(PORTS), make_line(0, (i / 40) % 2 == 0 ? 0 : 1 + random_below(31), tag), slot);
        tag++;
        miss_slot.push_back(slot);
      end
      for (int k = miss_slot.size() - 1; k >= 0; k--) begin
        slot = miss_slot[k];
        if (slot_state[slot] == WAITING) begin
          age = int'(cycle - slot_accepted[slot]);
          if (age > worst)
            worst = age;
        end else if (slot_state[slot] == FREE) begin
          miss_slot.delete(k);
        end
      end
    end
    drain(10000, "fills against hit reads");
    $display("longest wait of a filled line behind hit reads: %0d cycles", worst);
    if (worst > 600)
      fail($sformatf("a filled line waited %0d cycles behind hit reads", worst));
  endtask

  task automatic test_errors();
    logic [31:0] data;
    bit error;
    power_on(1'b0);
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
    apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b0, "SCRATCH after reset");
    apb_write(REG_SCRATCH, 32'hA5C3_0F96, 1'b0, "SCRATCH");
    apb_check(REG_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF, 1'b0, "SCRATCH");
    apb_write(REG_SCRATCH, 32'h5A3C_F069, 1'b0, "SCRATCH");
    apb_check(REG_SCRATCH, 32'h5A3C_F069, 32'hFFFF_FFFF, 1'b0, "SCRATCH");
    apb_write(REG_ID, 32'hFFFF_FFFF, 1'b0, "write to ID");
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID after a write");
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b0, "write to STATUS");
    apb_write(REG_BIST, 32'hFFFF_FFFF, 1'b0, "write to BIST");
    apb_check(REG_BIST, 32'd0, 32'hFFFF_FFFF, 1'b0, "BIST after a write");
    apb_check(REG_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, "CTRL");
    apb_check(REG_STATUS, 32'h0000_031F, 32'h0000_073F, 1'b0, "STATUS when idle");
    apb_check(REG_ERROR, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERROR");
    check_counts(32'd0, "ERRCOUNT after reset");
    apb_write(REG_ERRCOUNT, 32'hFFFF_FFFF, 1'b0, "write to ERRCOUNT");
    check_errors(4'h0, 32'd0, "ERROR and ERRCOUNT after a write to ERRCOUNT");

    // unmapped offsets
    apb_check(12'h01C, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped 01C");
    apb_write(12'h01C, 32'h1234_5678, 1'b1, "unmapped 01C");
    apb_check(12'h100, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped 100");
    apb_check(12'hFFC, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped FFC");
    apb_write(12'h020, 32'h1234_5678, 1'b1, "unmapped 020");
    apb_check(12'h016, 32'd0, 32'hFFFF_FFFF, 1'b1, "unaligned 016");
    apb_write(12'h015, 32'h1234_5678, 1'b1, "unaligned 015");
    apb_check(REG_SCRATCH, 32'h5A3C_F069, 32'hFFFF_FFFF, 1'b0, "SCRATCH after unmapped writes");

    // error flag
    stray_request[2] = 17;
    idle_cycles(40);
    apb_check(REG_ERROR, 32'h0000_0004, 32'hFFFF_FFFF, 1'b0, "ERROR after a stray fill on bank 2");
    check_counts(32'h0001_0000, "ERRCOUNT after a stray fill on bank 2");
    apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear");
    apb_check(REG_ERROR, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERROR after clear");
    check_counts(32'd0, "ERRCOUNT after clear");

    stray_counts();
    clear_against_stray();
    counts_across_sleep();

    // core domain in reset
    for (int b = 0; b < BANKS; b++)
      stray_request[b] = 20 + b;
    idle_cycles(40);
    check_errors(4'hF, 32'h0101_0101, "stray fills before the core reset");
    core_reset_begin();
    #100;
    apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b1, "SCRATCH with the core in reset");
    apb_write(REG_SCRATCH, 32'h1111_2222, 1'b1, "SCRATCH write with the core in reset");
    apb_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, 1'b1, "STATUS with the core in reset");
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID with the core in reset");
    apb_check(12'h01C, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped with the core in reset");
    apb_check(REG_ERRCOUNT, 32'd0, 32'hFFFF_FFFF, 1'b1, "ERRCOUNT with the core in reset");
    apb_write(REG_ERRCOUNT, 32'h0000_0000, 1'b1, "ERRCOUNT write with the core in reset");
    core_reset_end();
    first_count_read();
    wait_accepting(5000, "power-up after the APB checks");
    apb_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, 1'b0, "SCRATCH after the core reset");
    check_errors(4'h0, 32'd0, "ERROR and ERRCOUNT after the core reset");
    for (int b = 0; b < BANKS; b++)
      stray_request[b] = 24 + b;
    idle_cycles(40);
    check_errors(4'hF, 32'h0101_0101, "first stray fills after the core reset");
    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after the core reset");
    check_errors(4'h0, 32'd0, "ERROR and ERRCOUNT cleared after the core reset");
    fork
      random_stream(400, 'hF, 32, 'h140, 4, 20, 10);
    join_none
    stop_when_done();
    drain(10000, "traffic after the APB checks");
    stray_readback();
  endtask

  // stray fills on one bank, one line each, sent as credits allow
  task automatic stray_fills(int bank, int count);
    for (int i = 0; i < count; i++) begin
      while (stray_request[bank] >= 0)
        @(negedge clk);
      stray_request[bank] = (13 * i + 5 * bank) % ENTRIES;
    end
    while (stray_request[bank] >= 0)
      @(negedge clk);
    idle_cycles(30);
  endtask

  task automatic timed_stray(int bank, int delay);
    repeat (delay) @(negedge clk);
    stray_request[bank] = 40 + bank;
  endtask

  task automatic stray_fills_all(int count0, int count1, int count2, int count3);
    fork
      stray_fills(0, count0);
      stray_fills(1, count1);
      stray_fills(2, count2);
      stray_fills(3, count3);
    join
  endtask

  task automatic stray_counts();
    // one field per bank
    stray_fills_all(3, 1, 4, 2);
    check_errors(4'hF, 32'h0204_0103, "stray fills on every bank");
    read_with_wdata(REG_ERROR, 32'h0000_000F, "ERROR read with ones on pwdata");
    read_with_wdata(REG_ERRCOUNT, 32'h0204_0103, "ERRCOUNT read with ones on pwdata");
    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after reads with ones on pwdata");
    apb_write(REG_ERRCOUNT, 32'hFFFF_FFFF, 1'b0, "write of ones to ERRCOUNT");
    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after a write of ones");
    apb_write(REG_ERRCOUNT, 32'h0000_0000, 1'b0, "write of zeros to ERRCOUNT");
    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after a write of zeros");
    apb_write(REG_SCRATCH, 32'h0000_000F, 1'b0, "SCRATCH beside the counts");
    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after a SCRATCH write");
    apb_write(REG_ERROR, 32'h0000_0000, 1'b0, "ERROR write of zeros");
    check_errors(4'hF, 32'h0204_0103, "ERRCOUNT after an ERROR write of zeros");
    apb_write(REG_ERROR, 32'h0000_000A, 1'b0, "ERROR clear of banks 1 and 3");
    check_errors(4'h5, 32'h0004_0003, "ERRCOUNT after clearing banks 1 and 3");
    stray_fills_all(0, 2, 0, 1);
    check_errors(4'hF, 32'h0104_0203, "stray fills after clearing banks 1 and 3");
    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear of every bank");
    check_errors(4'h0, 32'd0, "ERRCOUNT after clearing every bank");

    // saturation at 255
    stray_fills_all(254, 253, 254, 252);
    check_errors(4'hF, 32'hFCFE_FDFE, "ERRCOUNT below saturation");
    stray_fills_all(1, 2, 1, 3);
    check_errors(4'hF, 32'hFFFF_FFFF, "ERRCOUNT at saturation");
    stray_fills_all(40, 3, 1, 20);
    check_errors(4'hF, 32'hFFFF_FFFF, "ERRCOUNT beyond saturation");
    check_errors(4'hF, 32'hFFFF_FFFF, "saturated ERRCOUNT read again");
    apb_write(REG_ERRCOUNT, 32'h0000_0000, 1'b0, "write of zeros to a saturated ERRCOUNT");
    check_errors(4'hF, 32'hFFFF_FFFF, "saturated ERRCOUNT after a write of zeros");
    apb_write(REG_ERROR, 32'h0000_0005, 1'b0, "ERROR clear of saturated banks 0 and 2");
    check_errors(4'hA, 32'hFF00_FF00, "ERRCOUNT after clearing saturated banks 0 and 2");
    stray_fills_all(3, 1, 1, 0);
    check_errors(4'hF, 32'hFF01_FF03, "stray fills after clearing saturated banks");
    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after saturation");
    check_errors(4'h0, 32'd0, "ERRCOUNT cleared after saturation");
  endtask

  // Each trial writes 1 to every ERROR bit while each bank gets one stray fill, that of bank b sent
  // b cycles after the trial's offset. The offsets run from well before the clearing cycle to well
  // after it, so some trial meets it. Each count is 2 or 3 before a trial, so that a lost clear or
  // a lost pulse reads apart from the 1 that is expected.
  task automatic clear_against_stray();
    logic [31:0] flags;
    logic [31:0] counts;
    bit seen_clear [BANKS];
    bit seen_set [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      seen_clear[b] = 0;
      seen_set[b] = 0;
    end

    for (int offset = 0; offset < 28; offset++) begin
      stray_fills_all(2, 2, 2, 2);
      @(negedge pclk);
      fork
        apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear against stray fills");
        timed_stray(0, offset);
        timed_stray(1, offset + 1);
        timed_stray(2, offset + 2);
        timed_stray(3, offset + 3);
      join
      idle_cycles(40);
      read_errors(flags, counts, $sformatf("clear against stray fills at offset %0d", offset));
      for (int b = 0; b < BANKS; b++) begin
        if (counts[8 * b +: 8] != {7'd0, flags[b]})
          fail($sformatf("offset %0d: bank %0d count %0d with ERROR bit %0d, expected %0d", offset, b,
                         counts[8 * b +: 8], flags[b], flags[b]));
        if (flags[b])
          seen_set[b] = 1;
        else
          seen_clear[b] = 1;
      end
    end

    for (int b = 0; b < BANKS; b++)
      if (!seen_clear[b] || !seen_set[b])
        fail($sformatf("bank %0d: clears against stray fills gave cleared %0d and set %0d, both expected", b,
                       seen_clear[b], seen_set[b]));
    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after the trials");
    check_errors(4'h0, 32'd0, "ERRCOUNT after the trials");
  endtask

  // the counts sit in the core domain and are kept while the banks are off
  task automatic counts_across_sleep();
    stray_fills_all(1, 2, 0, 3);
    check_errors(4'hB, 32'h0300_0201, "stray fills before a sleep");
    sleep_enter("sleep with stray fills counted");
    check_errors(4'hB, 32'h0300_0201, "ERRCOUNT with the banks off");
    sleep_exit("wake-up with stray fills counted");
    wait_accepting(5000, "wake-up with stray fills counted");
    check_errors(4'hB, 32'h0300_0201, "ERRCOUNT after a wake-up");
    apb_write(REG_ERROR, 32'h0000_000F, 1'b0, "ERROR clear after a wake-up");
    check_errors(4'h0, 32'd0, "ERRCOUNT cleared after a wake-up");
  endtask

  // The access starts in the first pclk cycle after the core reset ends, so it may still see the
  // reset and end with pslverr.
  task automatic first_count_read();
    logic [31:0] data;
    bit error;
    int length;
    apb_access(1'b0, REG_ERRCOUNT, 32'd0, data, error, length);
    if (!error && data !== 32'd0)
      fail($sformatf("ERRCOUNT in the first cycle after the core reset reads %h", data));
    if (length > apb_limit(REG_ERRCOUNT, 1'b0))
      fail($sformatf("ERRCOUNT in the first cycle after the core reset took %0d pclk cycles", length));
    $display("ERRCOUNT in the first cycle after the core reset: pslverr %0d, data %h", error, data);
  endtask

  // A dropped fill must leave the data array alone. Each stray fill names an entry whose last line
  // is still resident, or an entry whose own fill has just been taken, and that line is read back.
  task automatic stray_readback();
    logic [25:0] lines [4];
    logic [25:0] line;
    int entry;
    miss_ready_pct = 100;
    fill_latency_min = 2;
    fill_latency_span = 4;

    // stray fills on free entries
    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(2, 9 + k, 'h150);
      send(k, k, lines[k]);
    end
    drain(3000, "lines for the stray fills");
    for (int k = 0; k < 4; k++) begin
      entry = -1;
      for (int e = 0; e < ENTRIES; e++)
        if (entry_seen[2][e] && entry_line[2][e] == lines[k])
          entry = e;
      if (entry < 0) begin
        fail($sformatf("no miss of bank 2 was seen for line %h", lines[k]));
        continue;
      end
      stray_request[2] = entry;
      idle_cycles(30);
      apb_check(REG_ERROR, 32'h0000_0004, 32'h0000_000F, 1'b0, $sformatf("stray fill on free entry %0d", entry));
      check_counts(32'h0001_0000, $sformatf("count of a stray fill on free entry %0d", entry));
      apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear after a stray fill on a free entry");
    end
    for (int k = 0; k < 4; k++) begin
      send(k, (k + 1) % PORTS, lines[k]);
      send((k + 2) % PORTS, (k + 3) % PORTS, lines[k]);
    end
    drain(3000, "lines read back after stray fills on their entries");

    // a second fill of an entry right after its own
    for (int k = 0; k < 3; k++) begin
      line = make_line(2, 20 + k, 'h151);
      repeat_fills[2] = 1;
      send(k, k, line);
      drain(3000, "line with a repeated fill");
      if (repeat_fills[2] != 0)
        fail($sformatf("line %h: no fill was repeated", line));
      apb_check(REG_ERROR, 32'h0000_0004, 32'h0000_000F, 1'b0, $sformatf("repeated fill of line %h", line));
      check_counts(32'h0001_0000, $sformatf("count of a repeated fill of line %h", line));
      apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear after a repeated fill");
      send((k + 1) % PORTS, (k + 2) % PORTS, line);
      drain(3000, "line read back after a repeated fill");
    end

    // Every entry is allocated while the fills are held, and each fill is then repeated at once,
    // so each entry number meets a repeated fill while its line is still to be returned.
    hold_fills[2] = 1;
    for (int i = 0; i < ENTRIES; i++)
      send(i % PORTS, (i + 1) % PORTS, make_line(2, i % 32, 'h152 + i / 32));
    idle_cycles(300);
    repeat_fills[2] = ENTRIES;
    hold_fills[2] = 0;
    drain(20000, "lines with repeated fills on every entry");
    repeat_fills[2] = 0;
    apb_check(REG_ERROR, 32'h0000_0004, 32'h0000_000F, 1'b0, "repeated fills on every entry");
    check_counts(32'h0040_0000, "count of repeated fills on every entry");
    apb_write(REG_ERROR, 32'h0000_0004, 1'b0, "ERROR clear after repeated fills on every entry");
    for (int i = 0; i < ENTRIES; i++)
      send((i + 2) % PORTS, (i + 3) % PORTS, make_line(2, i % 32, 'h152 + i / 32));
    drain(5000, "lines read back after repeated fills on every entry");
    check_credits("after stray fills that were read back");
  endtask

  // run selection
  initial begin
    errors = 0;
    cycle = 0;
    epoch = 0;
    waiting_count = 0;
    slot_timeout = 3000;
    core_up = 0;
    monitor_on = 0;
    first_reset_edges = 0;
    reset_prev = 0;
    ack_prev = 0;
    reset_expected = 0;
    low_run = 0;
    latency_last = 0;
    accepted_total = 0;
    beats_total = 0;
    misses_total = 0;
    fills_total = 0;
    split_beats = 0;
    strict_pairs = 0;
    way_order = 0;
    stream_stop = 0;
    stream_busy = 0;
    miss_ready_pct = 100;
    fill_latency_min = 4;
    fill_latency_span = 16;
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s] = FREE;
      slot_line[s] = '0;
      slot_beats[s] = 2'b00;
      slot_accepted[s] = 0;
      slot_epoch[s] = 0;
      slot_late[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      slot_next[p] = 0;
      last_valid[p] = 0;
      last_beat[p] = 0;
      last_mask[p] = '0;
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_slot[p] = '0;
      next_req_valid[p] = 1'b0;
      next_req_addr[p] = '0;
      next_req_slot[p] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pending_valid[b][e] = 0;
        pending_line[b][e] = '0;
        pending_due[b][e] = 0;
        entry_line[b][e] = '0;
        entry_seen[b][e] = 0;
        pending_way[b][e] = -1;
        pending_port[b][e] = -1;
        filled_start[b][e] = 0;
        filled_open[b][e] = 0;
      end
      write_start[b] = 0;
      for (int w = 0; w < 4; w++)
        last_port[b][w] = -1;
      for (int i = 0; i < 64; i++) begin
        seen_port[b][i] = 0;
        seen_grant[b][i] = -1;
      end
      for (int s = 0; s < 32; s++) begin
        resident_ways[b][s] = 0;
        for (int w = 0; w < 4; w++) begin
          resident_line[b][s][w] = '0;
          resident_sure[b][s][w] = 0;
        end
      end
      pending_count[b] = 0;
      credits[b] = 0;
      fill_phase[b] = 0;
      fill_entry[b] = '0;
      fill_line[b] = '0;
      hold_fills[b] = 0;
      stray_request[b] = -1;
      force_fill[b] = 0;
      repeat_fills[b] = 0;
      miss_wait[b] = 0;
      miss_wait_payload[b] = '0;
      miss_ready[b] = 1'b0;
      fill_valid[b] = 1'b0;
      fill_id[b] = '0;
      fill_beat[b] = 1'b0;
      fill_data[b] = '0;
      next_miss_ready[b] = 1'b0;
      next_fill_valid[b] = 1'b0;
      next_fill_id[b] = '0;
      next_fill_beat[b] = 1'b0;
      next_fill_data[b] = '0;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    rt_sleep_req = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h0019_660D);
    if (random_state == 0)
      random_state = 32'h1;
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "random_ports": test_random_ports();
      "core_reset": test_core_reset();
      "core_reset_apb": test_core_reset_apb();
      "apb_reset": test_apb_reset();
      "sleep": test_sleep();
      "bist": test_bist();
      "multicast_full": test_multicast_full();
      "closing_merge": test_closing_merge();
      "set_full": test_set_full();
      "fill_contention": test_fill_contention();
      "miss_burst": test_miss_burst();
      "errors": test_errors();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    string name;
    real limit_ns;
    limit_ns = 60_000.0;
    if ($value$plusargs("test=%s", name) && (name == "core_reset" || name == "core_reset_apb"))
      limit_ns = 150_000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run exceeded %0.0f us of simulated time", limit_ns / 1000.0));
    $fatal(1, "bench failed");
  end

endmodule
