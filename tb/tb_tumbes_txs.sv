// Self-checking top-level testbench of Tumbes-TXS
module tb_tumbes_txs;
  import txs_tb_pkg::*;

  // command life
  localparam byte ST_NEW = 0;
  localparam byte ST_POSTED = 1;
  localparam byte ST_ACCEPTED = 2;
  localparam byte ST_STAGED = 3;
  localparam byte ST_STARTED = 4;
  localparam byte ST_DONE = 5;
  localparam byte ST_RELEASED = 6;
  localparam byte ST_DROPPED = 7;

  // counters in register order 0x010 to 0x018
  localparam int CNT_CMD = 0;
  localparam int CNT_GRANT = 1;
  localparam int CNT_TX_BEAT = 2;
  localparam int CNT_PAY_BEAT = 3;
  localparam int CNT_PDU = 4;
  localparam int CNT_RESP = 5;
  localparam int CNT_ORDER = 6;
  localparam int CNT_ILLEGAL = 7;
  localparam int CNT_CREDIT = 8;
  localparam int HISTORY = 16;

  // run selection
  string test_name;
  string current_test;
  int seed;
  bit trace;
  bit free_mover;
  real period_ns;
  longint max_cycles;

  // clocks and resets
  logic sched_clk;
  logic fab_clk;
  logic sched_rst_n;
  logic fab_rst_n;

  // design ports
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         sts_valid;
  logic [63:0]  sts_data;
  logic         pay_tvalid;
  logic         pay_tready;
  logic [511:0] pay_tdata;
  logic [63:0]  pay_tkeep;
  logic         pay_tlast;
  logic [10:0]  pay_tuser;
  logic         tx_tvalid;
  logic         tx_tready;
  logic [511:0] tx_tdata;
  logic [63:0]  tx_tkeep;
  logic         tx_tlast;
  logic [7:0]   tx_tuser;
  logic         crd_valid;
  logic [31:0]  crd_data;
  logic [543:0] pt_in;
  logic [543:0] pt_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tumbes_txs dut (
    .sched_clk   (sched_clk),
    .sched_rst_n (sched_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .pay_tvalid  (pay_tvalid),
    .pay_tready  (pay_tready),
    .pay_tdata   (pay_tdata),
    .pay_tkeep   (pay_tkeep),
    .pay_tlast   (pay_tlast),
    .pay_tuser   (pay_tuser),
    .tx_tvalid   (tx_tvalid),
    .tx_tready   (tx_tready),
    .tx_tdata    (tx_tdata),
    .tx_tkeep    (tx_tkeep),
    .tx_tlast    (tx_tlast),
    .tx_tuser    (tx_tuser),
    .crd_valid   (crd_valid),
    .crd_data    (crd_data),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // pass-through, checked in every run
  logic [63:0] pt_seed;
  int pt_errors;
  longint pt_checked;

  txs_passthrough_check u_passthrough_check (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .seed      (pt_seed),
    .pt_out    (pt_out),
    .pt_in     (pt_in),
    .errors    (pt_errors),
    .checked   (pt_checked)
  );

  // bench state
  longint cycle;
  int errors;
  logic [63:0] rng_state;

  // reset tracking
  bit sched_in_reset;
  bit recovering;
  bit block_ready;
  bit cmd_ready_seen;
  bit pay_ready_seen;
  longint sched_low_edge;
  longint sched_high_edge;

  // commands
  int n_commands;
  int n_live;
  int c_queue [MAX_COMMANDS];
  int c_conn [MAX_COMMANDS];
  int c_length [MAX_COMMANDS];
  int c_inc [MAX_COMMANDS];
  int c_slot [MAX_COMMANDS];
  int c_cid [MAX_COMMANDS];
  int c_beats [MAX_COMMANDS];
  int c_tag_index [MAX_COMMANDS];
  bit c_resp [MAX_COMMANDS];
  bit c_latency_check [MAX_COMMANDS];
  logic [31:0] c_offset [MAX_COMMANDS];
  byte c_state [MAX_COMMANDS];
  longint c_t_accept [MAX_COMMANDS];
  longint c_t_staged [MAX_COMMANDS];
  longint c_t_first [MAX_COMMANDS];
  longint c_pay_at [MAX_COMMANDS];
  int c_charge [MAX_COMMANDS];
  bit c_charged [MAX_COMMANDS];
  bit c_rule_free [MAX_COMMANDS];

  bit slot_busy [SLOTS];
  int slots_free;
  int next_cid;
  int queue_list [QUEUES][$];
  int queue_outstanding [QUEUES];
  int queue_sent [QUEUES];
  int queue_conn [QUEUES];
  int by_key [longint];
  bit conn_used [CONNS];

  // command link
  logic [127:0] cmd_fifo [$];
  int cmd_fifo_id [$];
  bit cmd_busy;
  logic [127:0] cmd_current;
  int cmd_current_id;
  int cmd_gap_permille;

  // payload
  int pay_fifo [$];
  int pay_id;
  int pay_beat;
  int pay_gap_permille;

  // credit returns and the transport engine
  logic [31:0] crd_fifo [$];
  int te_owed [CONNS];
  longint te_due [$];
  int te_conn [$];
  int te_beats [$];
  bit te_hold;
  bit te_per_beat;
  int te_latency;
  int te_ready_permille;
  int balance [CONNS];
  int window [CONNS];

  // fetch credit: the data mover's balance, the block's reserve R and the
  // beats U of started commands not yet released
  bit fetch_rule;
  int fetch_balance [CONNS];
  int fetch_reserved [CONNS];
  int fetch_unsent [CONNS];
  int fetch_words [CONNS];
  longint fetch_owed_since [CONNS];
  int conn_unfetched [CONNS][$];
  bit conn_credited [CONNS];
  longint conn_released_at [CONNS];
  longint conn_fetch_at [CONNS];
  longint mover_ahead;
  longint fetch_held_dropped;
  longint returns_before_word;
  localparam int FETCH_WAIT = 300;
  localparam int FETCH_OWED_CYCLES = 500;

  // registers as the bench expects them
  bit control_enable;
  int max_pdu_code;
  longint control_write_cycle;
  longint pdu_write_cycle [$];
  int pdu_write_code [$];
  longint counter [9];
  longint counter_history [HISTORY][9];
  longint staged_total;
  longint conn_tx_beats [CONNS];
  int aft_entries;

  // configuration reads
  int read_tag_fifo [$];
  int read_addr_fifo [$];
  bit read_high_seen;
  logic [31:0] read_high;
  int next_read_tag;
  bit read_done [256];
  bit read_lost [256];
  logic [63:0] read_value [256];
  longint read_low_bound [256];
  longint read_high_bound [256];

  // transmit monitor
  int tx_cmd;
  int tx_pdu_index;
  int tx_pdu_count;
  int tx_pdu_size;
  int tx_beat;
  bit tx_in_response;
  bit tx_skip;
  int release_fifo [$];
  longint grants_started;

  // grant order expected from the model
  bit expect_on;
  bit expect_free;
  int expect_order [$];
  bit expect_set [int];

  // calendar run
  bit bucket_check;
  int bucket_highest;
  int queue_inc [QUEUES];
  longint queue_grants_at_start [QUEUES];
  longint c_grants_at_staged [MAX_COMMANDS];

  // ---------------------------------------------------------------
  // utilities

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return (random32() % 1000) < permille;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    errors += pt_errors;
    $display("run %s seed %0d: %0d cycles, %0d commands, %0d pass-through edges checked, %0d errors",
             test_name, seed, cycle, n_commands, pt_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge sched_clk);
  endtask

  // ---------------------------------------------------------------
  // clocks, watchdog

  initial begin
    period_ns = 0.8695;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    free_mover = $test$plusargs("free_mover");
    sched_clk = 0;
    fab_clk = 0;
    fork
      forever #(period_ns / 2.0) sched_clk = ~sched_clk;
      forever #(0.4) fab_clk = ~fab_clk;
    join_none
  end

  initial begin
    wait (max_cycles > 0);
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, max_cycles));
    $display("  %0d commands outstanding, %0d payloads waiting, %0d grants expected", n_live,
             pay_fifo.size() + (pay_id >= 0), expect_order.size() + expect_set.size());
    report_outstanding();
    finish_run();
  end

  // ---------------------------------------------------------------
  // state at start and after a scheduler reset

  task automatic clear_state();
    for (int i = 0; i < n_commands; i++) begin
      if (c_state[i] < ST_RELEASED) begin
        c_state[i] = ST_DROPPED;
      end
    end
    n_live = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 0;
    end
    slots_free = SLOTS;
    for (int q = 0; q < QUEUES; q++) begin
      queue_list[q].delete();
      queue_outstanding[q] = 0;
      queue_sent[q] = 0;
    end
    by_key.delete();

    fetch_held_dropped += longint'(held_for_fetch());
    cmd_fifo.delete();
    cmd_fifo_id.delete();
    cmd_busy = 0;
    pay_fifo.delete();
    pay_id = -1;
    pay_beat = 0;
    crd_fifo.delete();
    te_due.delete();
    te_conn.delete();
    te_beats.delete();
    for (int c = 0; c < CONNS; c++) begin
      te_owed[c] = 0;
      balance[c] = 0;
      conn_tx_beats[c] = 0;
      fetch_balance[c] = 0;
      fetch_reserved[c] = 0;
      fetch_unsent[c] = 0;
      fetch_owed_since[c] = -1;
      conn_unfetched[c].delete();
      conn_credited[c] = 0;
      conn_released_at[c] = 0;
      conn_fetch_at[c] = 0;
    end
    control_enable = 0;
    max_pdu_code = 0;
    control_write_cycle = 0;
    pdu_write_cycle.delete();
    pdu_write_code.delete();
    pdu_write_cycle.push_back(0);
    pdu_write_code.push_back(0);
    for (int k = 0; k < 9; k++) begin
      counter[k] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        counter_history[h][k] = 0;
      end
    end
    staged_total = 0;
    read_tag_fifo.delete();
    read_addr_fifo.delete();
    read_high_seen = 0;
    for (int t = 0; t < 256; t++) begin
      read_lost[t] = !read_done[t];
      read_done[t] = 1;
    end
    tx_cmd = -1;
    tx_skip = 0;
    release_fifo.delete();
    expect_order.delete();
    expect_set.delete();
    bucket_highest = 0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    max_cycles = 0;
    n_commands = 0;
    next_cid = 1;
    next_read_tag = 0;
    cmd_gap_permille = 0;
    pay_gap_permille = 0;
    te_hold = 0;
    te_per_beat = 0;
    te_latency = 24;
    te_ready_permille = 1000;
    mover_ahead = 0;
    fetch_held_dropped = 0;
    returns_before_word = 0;
    sched_in_reset = 0;
    recovering = 0;
    block_ready = 0;
    grants_started = 0;
    fetch_rule = 0;
    expect_on = 0;
    expect_free = 0;
    bucket_check = 0;
    aft_entries = 0;
    for (int c = 0; c < CONNS; c++) begin
      window[c] = 0;
      conn_used[c] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_inc[q] = 0;
      queue_grants_at_start[q] = 0;
      queue_conn[q] = -1;
    end
    clear_state();
    cmd_valid = 0;
    cmd_data = '0;
    pay_tvalid = 0;
    pay_tdata = '0;
    pay_tkeep = '0;
    pay_tlast = 0;
    pay_tuser = '0;
    tx_tready = 0;
    crd_valid = 0;
    crd_data = '0;
    scan_en = 0;
    scan_in = '0;
    sched_rst_n = 0;
    fab_rst_n = 0;
  end

  // ---------------------------------------------------------------
  // issuing commands and register packets

  task automatic make_command(input int queue, input int conn, input int length, input int inc,
                              input bit resp, output int id);
    while (slots_free == 0 || sched_in_reset) begin
      @(posedge sched_clk);
    end
    make_command_now(queue, conn, length, inc, resp, id);
  endtask

  task automatic make_command_now(input int queue, input int conn, input int length, input int inc,
                                  input bit resp, output int id);
    int slot;

    // a submission queue belongs to one connection
    if (queue_conn[queue] < 0) begin
      queue_conn[queue] = conn;
    end else if (queue_conn[queue] != conn) begin
      fail($sformatf("bench error: queue %0d used on connections %0d and %0d", queue, queue_conn[queue], conn));
    end
    slot = urange(0, SLOTS - 1);
    while (slot_busy[slot]) begin
      slot = (slot + 1) % SLOTS;
    end
    slot_busy[slot] = 1;
    slots_free--;
    id = n_commands++;
    if (n_commands >= MAX_COMMANDS) begin
      fail("bench command table full");
      finish_run();
    end
    c_queue[id] = queue;
    c_conn[id] = conn;
    c_length[id] = length;
    c_inc[id] = inc;
    c_resp[id] = resp;
    c_slot[id] = slot;
    c_cid[id] = next_cid;
    next_cid = (next_cid + 1) % 65536;
    c_offset[id] = random32();
    c_state[id] = ST_NEW;
    c_beats[id] = 0;
    c_latency_check[id] = 0;
    c_tag_index[id] = queue_sent[queue]++;
    c_t_accept[id] = 0;
    c_t_staged[id] = 0;
    c_t_first[id] = 0;
    c_pay_at[id] = 0;
    c_charge[id] = 9 * ceil_div(length, 512) + 1;
    c_charged[id] = 0;
    c_rule_free[id] = 0;
    queue_outstanding[queue]++;
    conn_used[conn] = 1;
    n_live++;
  endtask

  task automatic post_read(int id);
    c_state[id] = ST_POSTED;
    cmd_fifo.push_back(read_packet(c_slot[id], c_queue[id], c_conn[id], c_length[id], c_inc[id],
                                   c_resp[id], c_cid[id], c_offset[id]));
    cmd_fifo_id.push_back(id);
  endtask

  task automatic stage(int id);
    pay_fifo.push_back(id);
  endtask

  task automatic send_command(input int queue, input int conn, input int length, input int inc,
                              input bit resp, output int id);
    make_command(queue, conn, length, inc, resp, id);
    post_read(id);
    stage(id);
  endtask

  task automatic send_packet(logic [127:0] packet);
    cmd_fifo.push_back(packet);
    cmd_fifo_id.push_back(-1);
  endtask

  task automatic cfg_write(int addr, logic [63:0] value);
    send_packet(write_packet(addr, value));
  endtask

  task automatic cfg_write_wait(int addr, logic [63:0] value);
    cfg_write(addr, value);
    wait (cmd_fifo.size() == 0 && !cmd_busy);
    wait_cycles(6);
  endtask

  task automatic cfg_read(input int addr, output logic [63:0] value, output longint low, output longint high);
    int tag;
    longint start;
    tag = next_read_tag;
    next_read_tag = (next_read_tag + 1) % 256;
    read_done[tag] = 0;
    read_lost[tag] = 0;
    send_packet(config_read_packet(addr, tag));
    start = cycle;
    while (!read_done[tag]) begin
      @(posedge sched_clk);
      if (cycle - start > 4000) begin
        fail($sformatf("no answer to the read of register %03x", addr));
        break;
      end
    end
    value = read_value[tag];
    low = read_low_bound[tag];
    high = read_high_bound[tag];

    // a reset in between drops the read, so any value passes
    if (read_lost[tag]) begin
      value = 0;
      low = 0;
      high = 0;
    end
  endtask

  // value must lie between the bench's counts at the read and at its answer
  task automatic cfg_check(int addr);
    logic [63:0] value;
    longint low;
    longint high;
    cfg_read(addr, value, low, high);
    if (longint'(value) < low || longint'(value) > high) begin
      if (low == high) begin
        fail($sformatf("register %03x reads %0d, expected %0d", addr, value, low));
      end else begin
        fail($sformatf("register %03x reads %0d, expected %0d to %0d", addr, value, low, high));
      end
    end
  endtask

  task automatic cfg_check_value(int addr, logic [63:0] mask, logic [63:0] expected);
    logic [63:0] value;
    longint low;
    longint high;
    cfg_read(addr, value, low, high);
    if ((value & mask) != expected && !read_lost[(next_read_tag + 255) % 256]) begin
      fail($sformatf("register %03x reads %016x, expected %016x", addr, value & mask, expected));
    end
  endtask

  // bench's own value of a register now; `lagging` takes counters some cycles back
  function automatic longint register_value(int addr, bit lagging, bit upper);
    int k;
    if (addr == REG_CONTROL) begin
      return longint'(control_enable);
    end
    if (addr == REG_MAX_PDU) begin
      return max_pdu_code;
    end
    if (addr >= REG_CMD_COUNT && addr <= REG_CREDIT_COUNT) begin
      k = addr - REG_CMD_COUNT;
      if (k == CNT_GRANT && upper) begin
        return staged_total;
      end
      if (lagging && k != CNT_CMD && k != CNT_ILLEGAL) begin
        return counter_history[(cycle + 1) % HISTORY][k];
      end
      return counter[k];
    end
    if (addr >= REG_BALANCE && addr < REG_BALANCE + CONNS) begin
      return balance[addr - REG_BALANCE] | ((balance[addr - REG_BALANCE] >= ELIGIBLE_BEATS) ? 32'h1_0000 : 0);
    end
    if (addr >= REG_CONN_TX_BEATS && addr < REG_CONN_TX_BEATS + CONNS) begin
      return conn_tx_beats[addr - REG_CONN_TX_BEATS];
    end
    return 0;
  endfunction

  task automatic credit(int conn, int beats);
    window[conn] += beats;
    conn_used[conn] = 1;
    crd_fifo.push_back({8'h00, beats[15:0], conn[7:0]});
  endtask

  // ---------------------------------------------------------------
  // per-cycle drivers and monitors

  always @(posedge sched_clk) begin
    cycle++;
    track_reset();
    if (block_ready && !sched_in_reset) begin
      monitor_status();
      monitor_transmit();
    end
    drive_command();
    drive_payload();
    drive_credit();
    drive_transport();
    for (int k = 0; k < 9; k++) begin
      counter_history[cycle % HISTORY][k] = counter[k];
    end
  end

  task automatic track_reset();
    if (!sched_rst_n) begin
      if (!sched_in_reset) begin
        sched_in_reset = 1;
        sched_low_edge = cycle;
        recovering = 0;
        block_ready = 0;
        clear_state();
      end
    end else if (sched_in_reset) begin
      sched_in_reset = 0;
      sched_high_edge = cycle;
      recovering = 1;
      cmd_ready_seen = 0;
      pay_ready_seen = 0;
    end

    // outputs held low from the third edge of the reset
    if (sched_in_reset && cycle >= sched_low_edge + 4 && sched_low_edge > 0) begin
      if (cmd_ready || pay_tready || tx_tvalid || sts_valid) begin
        fail($sformatf("ready or valid high in reset (cmd_ready %0d pay_tready %0d tx_tvalid %0d sts_valid %0d)",
                       cmd_ready, pay_tready, tx_tvalid, sts_valid));
      end
    end

    // recovery: no ready while the memories clear, both up by 270 cycles
    if (recovering) begin
      if (tx_tvalid || sts_valid) begin
        fail("tx_tvalid or sts_valid high before the block is ready");
      end
      if (cycle <= sched_high_edge + CLEAR_CYCLES && (cmd_ready || pay_tready)) begin
        fail($sformatf("ready %0d cycles after reset release, while the memories clear", cycle - sched_high_edge));
      end
      cmd_ready_seen |= cmd_ready;
      pay_ready_seen |= pay_tready;
      if (cmd_ready_seen && pay_ready_seen) begin
        recovering = 0;
        block_ready = 1;
        check_mover_cleared();
      end else if (cycle > sched_high_edge + RECOVERY_CYCLES + 1) begin
        fail($sformatf("cmd_ready %0d pay_tready %0d still low %0d cycles after reset release",
                       cmd_ready_seen, pay_ready_seen, cycle - sched_high_edge));
        recovering = 0;
        block_ready = 1;
      end
    end
  endtask

  // After a scheduler reset the data mover holds no fetch balance and no
  // command from before the reset, also none that waited for fetch balance.
  task automatic check_mover_cleared();
    for (int c = 0; c < CONNS; c++) begin
      if (fetch_balance[c] != 0) begin
        fail($sformatf("data mover: fetch balance %0d of connection %0d kept over the scheduler reset", fetch_balance[c],
                       c));
      end
    end
    foreach (pay_fifo[i]) begin
      if (c_state[pay_fifo[i]] == ST_DROPPED || c_t_accept[pay_fifo[i]] > 0 &&
          c_t_accept[pay_fifo[i]] < sched_low_edge) begin
        fail($sformatf("data mover: command %0d of connection %0d kept over the scheduler reset", pay_fifo[i],
                       c_conn[pay_fifo[i]]));
      end
    end
  endtask

  task automatic drive_command();
    if (sched_in_reset) begin
      cmd_valid <= 0;
      return;
    end
    if (cmd_busy && cmd_ready) begin
      cmd_busy = 0;
      on_command_transfer(cmd_current, cmd_current_id);
    end
    if (!cmd_busy && cmd_fifo.size() > 0 && !chance(cmd_gap_permille)) begin
      cmd_current = cmd_fifo.pop_front();
      cmd_current_id = cmd_fifo_id.pop_front();
      cmd_busy = 1;
    end
    cmd_valid <= cmd_busy;
    cmd_data <= cmd_busy ? cmd_current : '0;
  endtask

  task automatic on_command_transfer(logic [127:0] packet, int id);
    int addr;
    logic [63:0] value;
    addr = packet[11:0];
    case (packet[127:126])
      2'd0: begin
        c_state[id] = ST_ACCEPTED;
        c_t_accept[id] = cycle;
        queue_list[c_queue[id]].push_back(id);
        conn_unfetched[c_conn[id]].push_back(id);
        by_key[{c_cid[id][15:0], c_offset[id]}] = id;
        counter[CNT_CMD]++;
        if (trace) begin
          $display("%0d: command %0d queue %0d accepted", cycle, id, c_queue[id]);
        end
      end
      2'd1: begin
        value = packet[75:12];
        if (addr == REG_CONTROL) begin
          control_enable = value[0];
          control_write_cycle = cycle;
        end else if (addr == REG_MAX_PDU) begin
          max_pdu_code = (value[2:0] > 4) ? 4 : value[2:0];
          pdu_write_cycle.push_back(cycle);
          pdu_write_code.push_back(max_pdu_code);
        end
      end
      2'd2: begin
        if (read_tag_fifo.size() > 0) begin
          fail("a second configuration read was accepted before the first was answered");
        end
        read_tag_fifo.push_back(packet[19:12]);
        read_addr_fifo.push_back(addr);
        read_low_bound[packet[19:12]] = register_value(addr, 1, 0);
      end
      default: begin
        counter[CNT_ILLEGAL]++;
      end
    endcase
  endtask

  task automatic drive_payload();
    int id;
    int beats;
    int k;
    if (sched_in_reset) begin
      pay_tvalid <= 0;
      pay_id = -1;
      return;
    end
    if (pay_tvalid && pay_tready && pay_id >= 0) begin
      counter[CNT_PAY_BEAT]++;
      beats = ceil_div(c_length[pay_id], 64);
      if (pay_beat == beats - 1) begin
        on_staged(pay_id);
        pay_id = -1;
      end else begin
        pay_beat++;
      end
      if (chance(pay_gap_permille)) begin
        pay_tvalid <= 0;
        return;
      end
    end else if (pay_tvalid) begin
      // hold the beat until it is taken
      return;
    end
    if (pay_id < 0 && pay_fifo.size() > 0 && fetch_rule) begin
      k = next_fetch();
      if (k >= 0) begin
        pay_id = pay_fifo[k];
        pay_fifo.delete(k);
        pay_beat = 0;
      end
    end else if (pay_id < 0 && pay_fifo.size() > 0) begin
      id = pay_fifo[0];
      if (c_state[id] >= ST_ACCEPTED && c_state[id] != ST_DROPPED && c_t_accept[id] < cycle &&
          c_pay_at[id] <= cycle) begin
        pay_id = pay_fifo.pop_front();
        pay_beat = 0;
      end else if (c_state[id] == ST_DROPPED) begin
        void'(pay_fifo.pop_front());
      end
    end

    // the charge, also when the rule is not kept
    if (pay_id >= 0 && pay_beat == 0 && !c_charged[pay_id]) begin
      packet_start(pay_id);
    end
    if (pay_id >= 0) begin
      beats = ceil_div(c_length[pay_id], 64);
      pay_tvalid <= 1;
      pay_tdata <= payload_beat(c_slot[pay_id], c_cid[pay_id], c_length[pay_id], pay_beat);
      pay_tkeep <= (pay_beat == beats - 1) ? keep_of(c_length[pay_id] - 64 * pay_beat) : '1;
      pay_tlast <= (pay_beat == beats - 1);
      pay_tuser <= c_slot[pay_id][10:0];
    end else begin
      pay_tvalid <= 0;
    end
  endtask

  // A packet starts ahead of an older read command of its connection only
  // where the test lands payload out of order on purpose, and these are
  // counted in mover_ahead.
  task automatic packet_start(int id);
    int conn;
    int k;
    conn = c_conn[id];
    if (c_state[id] == ST_DROPPED || c_t_accept[id] < sched_low_edge) begin
      fail($sformatf("data mover: command %0d, accepted at %0d before the scheduler reset at %0d, starts its payload", id,
                     c_t_accept[id], sched_low_edge));
    end
    k = -1;
    foreach (conn_unfetched[conn][i]) begin
      if (k < 0 && conn_unfetched[conn][i] == id) begin
        k = i;
      end
    end
    if (k > 0) begin
      mover_ahead++;
      if (trace) begin
        $display("%0d: payload of command %0d starts ahead of command %0d of connection %0d", cycle, id,
                 conn_unfetched[conn][0], conn);
      end
    end
    if (k >= 0) begin
      conn_unfetched[conn].delete(k);
    end
    fetch_balance[conn] -= c_charge[id];
    c_charged[id] = 1;
  endtask

  // Accepted commands that the data mover holds for fetch balance: those
  // whose charge does not fit the balance left by the packets ahead of them
  // and those behind such a command on their connection
  function automatic int held_for_fetch();
    int id;
    int count;
    int left [int];
    bit held [int];
    count = 0;
    if (!fetch_rule) begin
      return 0;
    end
    foreach (pay_fifo[i]) begin
      id = pay_fifo[i];
      if (c_t_accept[id] == 0 || c_rule_free[id]) begin
        continue;
      end
      if (!left.exists(c_conn[id])) begin
        left[c_conn[id]] = fetch_balance[c_conn[id]];
      end
      if (!held.exists(c_conn[id]) && left[c_conn[id]] >= c_charge[id]) begin
        left[c_conn[id]] -= c_charge[id];
      end else begin
        held[c_conn[id]] = 1;
        count++;
      end
    end
    return count;
  endfunction

  // The first waiting packet that may start. One without enough fetch credit
  // holds the later packets of its own connection, so the mover spends each
  // connection's balance in the order the test lands payload, which is the
  // order of the read commands unless the test breaks it on purpose. One that
  // is not yet due holds every packet behind it, as without the rule.
  function automatic int next_fetch();
    int id;
    bit held [int];
    for (int i = 0; i < pay_fifo.size(); i++) begin
      id = pay_fifo[i];
      if (c_state[id] == ST_DROPPED) begin
        pay_fifo.delete(i);
        i--;
        continue;
      end
      if (c_state[id] < ST_ACCEPTED || c_t_accept[id] >= cycle || c_pay_at[id] > cycle) begin
        return -1;
      end
      if (held.exists(c_conn[id])) begin
        continue;
      end
      if (c_rule_free[id] || fetch_balance[c_conn[id]] >= c_charge[id]) begin
        return i;
      end
      held[c_conn[id]] = 1;
    end
    return -1;
  endfunction

  task automatic on_staged(int id);
    int queue;
    queue = c_queue[id];
    c_state[id] = ST_STAGED;
    c_t_staged[id] = cycle;
    c_grants_at_staged[id] = grants_started;
    staged_total++;

    // the data mover's ordering rule, counted in ORDER_COUNT
    for (int i = 0; i < queue_list[queue].size(); i++) begin
      if (queue_list[queue][i] == id) begin
        break;
      end
      if (c_state[queue_list[queue][i]] < ST_STAGED) begin
        counter[CNT_ORDER]++;
        if (trace) begin
          $display("%0d: command %0d staged before command %0d of queue %0d", cycle, id, queue_list[queue][i], queue);
        end
        break;
      end
    end
  endtask

  task automatic drive_credit();
    int conn;
    int beats;
    if (crd_valid && block_ready && !sched_in_reset) begin
      conn = crd_data[7:0];
      beats = crd_data[23:8];
      balance[conn] = (balance[conn] + beats > BALANCE_MAX) ? BALANCE_MAX : balance[conn] + beats;
      counter[CNT_CREDIT]++;
      conn_credited[conn] = 1;
      returns_before_word += conn_released_at[conn] > conn_fetch_at[conn];
      check_fetch_owed(conn);
      if (trace) begin
        $display("%0d: credit %0d to connection %0d, bench balance %0d", cycle, beats, conn, balance[conn]);
      end
    end
    if (crd_fifo.size() > 0) begin
      crd_valid <= 1;
      crd_data <= crd_fifo.pop_front();
    end else begin
      crd_valid <= 0;
    end
  endtask

  // The interface gives no bound for an announcement under load, so we fail
  // only a connection that was owed a whole 289 beats of fetch credit, by
  // the bench's figures, at every credit return and release for
  // FETCH_OWED_CYCLES cycles without a kind-4 word.
  task automatic check_fetch_owed(int conn);
    if (!fetch_rule || balance[conn] - fetch_reserved[conn] < 2 * ELIGIBLE_BEATS) begin
      fetch_owed_since[conn] = -1;
    end else if (fetch_owed_since[conn] < 0) begin
      fetch_owed_since[conn] = cycle;
    end else if (cycle - fetch_owed_since[conn] > longint'(FETCH_OWED_CYCLES)) begin
      fail($sformatf("connection %0d: owed %0d beats of fetch credit, no announcement for %0d cycles", conn,
                     balance[conn] - fetch_reserved[conn] - ELIGIBLE_BEATS, cycle - fetch_owed_since[conn]));
      fetch_owed_since[conn] = cycle;
    end
  endtask

  task automatic drive_transport();
    tx_tready <= chance(te_ready_permille);
    while (!te_hold && te_due.size() > 0 && te_due[0] <= cycle) begin
      void'(te_due.pop_front());
      crd_fifo.push_back({8'h00, te_beats[0][15:0], te_conn[0][7:0]});
      void'(te_conn.pop_front());
      void'(te_beats.pop_front());
    end
  endtask

  // ---------------------------------------------------------------
  // status words: releases and read answers

  task automatic monitor_status();
    int id;
    int tag;
    int addr;
    int conn;
    int amount;
    logic [63:0] value;
    if (!sts_valid) begin
      return;
    end
    case (sts_data[63:60])
      4'd1: begin
        if (sts_data[59:11] != 0) begin
          fail($sformatf("release word %016x has unused bits set", sts_data));
        end
        if (release_fifo.size() == 0) begin
          fail($sformatf("release of slot %0d, but no command has left", sts_data[10:0]));
        end else begin
          id = release_fifo.pop_front();
          if (c_slot[id] != sts_data[10:0]) begin
            fail($sformatf("release of slot %0d, expected slot %0d (command %0d)", sts_data[10:0], c_slot[id], id));
          end
          if (trace) begin
            $display("%0d: command %0d slot %0d released", cycle, id, c_slot[id]);
          end
          c_state[id] = ST_RELEASED;
          conn = c_conn[id];
          fetch_reserved[conn] = (fetch_reserved[conn] > c_charge[id]) ? fetch_reserved[conn] - c_charge[id] : 0;
          fetch_unsent[conn] -= c_beats[id];
          conn_released_at[conn] = cycle;
          check_fetch_owed(conn);
          slot_busy[c_slot[id]] = 0;
          slots_free++;
          queue_outstanding[c_queue[id]]--;
          n_live--;
        end
      end
      4'd2, 4'd3: begin
        tag = sts_data[59:52];
        addr = sts_data[51:40];
        if (sts_data[39:32] != 0) begin
          fail($sformatf("read answer %016x has unused bits set", sts_data));
        end
        if (read_tag_fifo.size() == 0) begin
          fail($sformatf("read answer %016x with no read outstanding", sts_data));
        end else if (tag != read_tag_fifo[0] || addr != read_addr_fifo[0]) begin
          fail($sformatf("read answer for tag %0d address %03x, expected tag %0d address %03x",
                         tag, addr, read_tag_fifo[0], read_addr_fifo[0]));
        end else if (sts_data[63:60] == 4'd2) begin
          if (read_high_seen) begin
            fail("two high answer words for one read");
          end
          read_high_seen = 1;
          read_high = sts_data[31:0];
          read_high_bound[tag] = register_value(addr, 0, 1);
        end else begin
          if (!read_high_seen) begin
            fail("low answer word before the high word");
          end
          read_high_seen = 0;
          read_value[tag] = {read_high, sts_data[31:0]};
          if (trace) begin
            $display("%0d: register %03x reads %016x", cycle, addr, read_value[tag]);
          end
          read_done[tag] = 1;
          void'(read_tag_fifo.pop_front());
          void'(read_addr_fifo.pop_front());
        end
      end
      4'd4: begin
        conn = int'(sts_data[7:0]);
        amount = int'(sts_data[23:8]);
        if (sts_data[59:24] != 0 || amount == 0) begin
          fail($sformatf("fetch credit word %016x is malformed", sts_data));
        end
        fetch_balance[conn] += amount;
        fetch_reserved[conn] += amount;
        fetch_words[conn]++;
        fetch_owed_since[conn] = -1;
        conn_fetch_at[conn] = cycle;
        if (!conn_credited[conn]) begin
          fail($sformatf("fetch credit %0d to connection %0d before its first credit return since the scheduler reset",
                         amount, conn));
        end
        if (trace) begin
          $display("%0d: fetch credit %0d to connection %0d, reserve %0d", cycle, amount, conn, fetch_reserved[conn]);
        end

        // what the block may announce: balance - R + U stays at least 289
        if (fetch_rule && balance[conn] - fetch_reserved[conn] + fetch_unsent[conn] < ELIGIBLE_BEATS) begin
          fail($sformatf("fetch credit %0d to connection %0d: balance %0d, reserve %0d, %0d beats of started commands unreleased",
                         amount, conn, balance[conn], fetch_reserved[conn], fetch_unsent[conn]));
        end
      end
      default: begin
        fail($sformatf("status word %016x of unknown kind", sts_data));
      end
    endcase
  endtask

  // ---------------------------------------------------------------
  // transmit stream

  // the MAX_PDU sizes in effect at some moment from staging to first beat
  function automatic bit pdu_allowed(int id, int size);
    int code;
    code = pdu_write_code[0];
    for (int i = 0; i < pdu_write_code.size(); i++) begin
      if (pdu_write_cycle[i] <= c_t_staged[id] - 4) begin
        code = pdu_write_code[i];
      end else if (pdu_write_cycle[i] < cycle && pdu_bytes(pdu_write_code[i]) == size) begin
        return 1;
      end
    end
    return pdu_bytes(code) == size;
  endfunction

  task automatic start_command(int id, int first_length);
    int queue;
    int conn;
    int size;
    int tag;
    queue = c_queue[id];
    conn = c_conn[id];
    if (c_state[id] != ST_STAGED) begin
      fail($sformatf("command %0d (slot %0d) left before its payload was staged", id, c_slot[id]));
    end
    if (queue_list[queue].size() == 0 || queue_list[queue][0] != id) begin
      fail($sformatf("command %0d left out of arrival order on queue %0d", id, queue));
      for (int i = 0; i < queue_list[queue].size(); i++) begin
        if (queue_list[queue][i] == id) begin
          queue_list[queue].delete(i);
          break;
        end
      end
    end else begin
      void'(queue_list[queue].pop_front());
    end
    by_key.delete({c_cid[id][15:0], c_offset[id]});

    // PDU size, one of those in effect between staging and grant
    size = 0;
    if (first_length <= 0 || first_length > c_length[id]) begin
      fail($sformatf("command %0d: first PDU carries %0d of %0d bytes", id, first_length, c_length[id]));
      size = pdu_bytes(max_pdu_code);
    end else if (first_length < c_length[id]) begin
      size = first_length;
      if (!pdu_allowed(id, size)) begin
        fail($sformatf("command %0d: PDU size %0d was not in MAX_PDU from staging to grant", id, size));
      end
    end else begin
      for (int code = 4; code >= 0; code--) begin
        if (size == 0 && pdu_bytes(code) >= c_length[id] && pdu_allowed(id, pdu_bytes(code))) begin
          size = pdu_bytes(code);
        end
      end
      if (size == 0) begin
        fail($sformatf("command %0d: one PDU of %0d bytes, larger than MAX_PDU allowed", id, first_length));
        size = 8192;
      end
    end
    c_beats[id] = command_beats(c_length[id], size, c_resp[id]);

    // credit: the connection was eligible before this grant's debit
    if (balance[conn] < ELIGIBLE_BEATS) begin
      fail($sformatf("command %0d granted on connection %0d with at most %0d beats of credit",
                     id, conn, balance[conn]));
    end
    balance[conn] -= c_beats[id];
    fetch_unsent[conn] += c_beats[id];

    if (!control_enable && c_t_staged[id] > control_write_cycle + 4) begin
      fail($sformatf("command %0d granted while CONTROL disables the scheduler", id));
    end
    if (c_latency_check[id] && cycle - c_t_staged[id] > 24) begin
      fail($sformatf("command %0d: first beat %0d cycles after its last payload beat", id, cycle - c_t_staged[id]));
    end

    // grant order of the model
    if (expect_on) begin
      if (expect_set.size() > 0) begin
        if (!expect_set.exists(id)) begin
          fail($sformatf("command %0d (queue %0d) granted, not among the expected grants", id, queue));
        end else begin
          expect_set.delete(id);
        end
      end else if (expect_order.size() == 0) begin
        fail($sformatf("command %0d (queue %0d) granted, no grant expected", id, queue));
      end else if (expect_order[0] != id) begin
        fail($sformatf("grant order: command %0d (queue %0d) left, model expects %0d (queue %0d)",
                       id, queue, expect_order[0], c_queue[expect_order[0]]));
        void'(expect_order.pop_front());
      end else begin
        void'(expect_order.pop_front());
      end
    end

    // calendar order: never back by a whole bucket
    if (bucket_check) begin
      tag = c_tag_index[id] * queue_inc[queue] / BUCKET_WIDTH;
      if (tag < bucket_highest) begin
        fail($sformatf("queue %0d granted at bucket %0d after bucket %0d (command %0d of the queue, staged at %0d)",
                       queue, tag, bucket_highest, c_tag_index[id], c_t_staged[id]));
      end
      bucket_highest = (tag > bucket_highest) ? tag : bucket_highest;
    end
    fair_grant(id);

    if (trace) begin
      $display("%0d: command %0d queue %0d conn %0d slot %0d starts, %0d beats, PDU %0d", cycle, id, queue, conn,
               c_slot[id], c_beats[id], size);
    end
    c_state[id] = ST_STARTED;
    c_t_first[id] = cycle;
    queue_grants_at_start[queue] = grants_started + 1;
    counter[CNT_GRANT]++;
    grants_started++;
    tx_cmd = id;
    tx_pdu_index = 0;
    tx_pdu_size = size;
    tx_pdu_count = ceil_div(c_length[id], size);
    tx_beat = 0;
    tx_in_response = 0;
  endtask

  task automatic monitor_transmit();
    int id;
    int n;
    int beats;
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
    longint key;
    if (!(tx_tvalid && tx_tready)) begin
      return;
    end
    counter[CNT_TX_BEAT]++;

    // rest of a packet that matched no command
    if (tx_skip) begin
      tx_skip = !tx_tlast;
      return;
    end

    // first beat of a command: find it by CID and data offset
    if (tx_cmd < 0) begin
      key = {tx_tdata[79:64], tx_tdata[127:96]};
      if (tx_tdata[7:0] != 8'h07 || !by_key.exists(key)) begin
        fail($sformatf("tx packet (type %02x, CID %04x, offset %08x) belongs to no staged command",
                       tx_tdata[7:0], tx_tdata[79:64], tx_tdata[127:96]));
        tx_skip = !tx_tlast;
        return;
      end
      start_command(by_key[key], tx_tdata[159:128]);
    end
    id = tx_cmd;
    te_owed[c_conn[id]]++;
    conn_tx_beats[c_conn[id]]++;
    if (te_per_beat) begin
      te_due.push_back(cycle + longint'(te_latency));
      te_conn.push_back(c_conn[id]);
      te_beats.push_back(1);
      te_owed[c_conn[id]] = 0;
    end
    if (tx_tuser != c_conn[id][7:0]) begin
      fail($sformatf("command %0d: tx_tuser %0d, connection %0d", id, tx_tuser, c_conn[id]));
    end

    if (!tx_in_response) begin
      n = c_length[id] - tx_pdu_index * tx_pdu_size;
      n = (n > tx_pdu_size) ? tx_pdu_size : n;
      beats = packet_beats(n);
      last = tx_beat == beats - 1;
      data = data_pdu_beat(c_slot[id], c_cid[id], c_offset[id], tx_pdu_index * tx_pdu_size, n,
                           tx_pdu_index == tx_pdu_count - 1, c_resp[id], tx_beat);
      keep = last ? keep_of(24 + n - 64 * tx_beat) : '1;
    end else begin
      last = 1;
      data = response_beat(c_queue[id], c_cid[id]);
      keep = 64'h0000_0000_00FF_FFFF;
    end
    if (tx_tdata != data || tx_tkeep != keep || tx_tlast != last) begin
      for (int x = 0; x < 64; x++) begin
        if (tx_tdata[8*x +: 8] != data[8*x +: 8]) begin
          fail($sformatf("command %0d %s %0d beat %0d: byte %0d is %02x, expected %02x", id,
                         tx_in_response ? "response" : "PDU", tx_pdu_index, tx_beat, x,
                         tx_tdata[8*x +: 8], data[8*x +: 8]));
          break;
        end
      end
      if (errors <= 3) begin
        $display("  seen     %0128x", tx_tdata);
        $display("  expected %0128x", data);
      end
      if (tx_tkeep != keep || tx_tlast != last) begin
        fail($sformatf("command %0d %s %0d beat %0d: tkeep %016x tlast %0d, expected %016x %0d", id,
                       tx_in_response ? "response" : "PDU", tx_pdu_index, tx_beat, tx_tkeep, tx_tlast, keep, last));
      end
    end

    if (!last) begin
      tx_beat++;
      return;
    end

    // end of a packet
    if (te_owed[c_conn[id]] > 0) begin
      te_due.push_back(cycle + te_latency);
      te_conn.push_back(c_conn[id]);
      te_beats.push_back(te_owed[c_conn[id]]);
      te_owed[c_conn[id]] = 0;
    end
    tx_beat = 0;
    if (tx_in_response) begin
      counter[CNT_RESP]++;
      complete_command(id);
    end else begin
      counter[CNT_PDU]++;
      tx_pdu_index++;
      if (tx_pdu_index == tx_pdu_count) begin
        if (c_resp[id]) begin
          tx_in_response = 1;
        end else begin
          complete_command(id);
        end
      end
    end
  endtask

  task automatic complete_command(int id);
    c_state[id] = ST_DONE;
    release_fifo.push_back(id);
    tx_cmd = -1;
  endtask

  // ---------------------------------------------------------------
  // resets and start-up

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!block_ready) begin
      @(posedge sched_clk);
      if (cycle - start > 2000) begin
        fail("block never became ready");
        finish_run();
      end
    end
  endtask

  // resets change a little after an edge, so every flop sees them at the next one
  task automatic sched_reset(int length);
    @(posedge sched_clk);
    #(0.05) sched_rst_n = 0;
    wait_cycles(length);
    #(0.05) sched_rst_n = 1;
  endtask

  task automatic fab_reset(int length);
    @(posedge fab_clk);
    #(0.05) fab_rst_n = 0;
    repeat (length) @(posedge fab_clk);
    #(0.05) fab_rst_n = 1;
  endtask

  task automatic seed_random(int value);
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15);
  endtask

  task automatic start_up();
    seed_random(seed);
    pt_seed = rng_state ^ 64'h1234_5678;
    sched_rst_n = 0;
    fab_rst_n = 0;
    fork
      begin
        wait_cycles(8);
        #(0.05) sched_rst_n = 1;
      end
      begin
        repeat (8) @(posedge fab_clk);
        #(0.05) fab_rst_n = 1;
      end
    join
    wait_ready();
  endtask

  // the transport engine's initial windows, once the block is ready
  task automatic open_windows(int first, int count, int beats);
    int words [$];
    longint start;
    bit waiting;
    for (int c = first; c < first + count; c++) begin
      words.push_back(fetch_words[c]);
      credit(c, beats);
    end

    // the first fetch credit of every window, so that timed landings start as they did without the rule
    start = cycle;
    waiting = fetch_rule;
    while (waiting) begin
      @(posedge sched_clk);
      waiting = 0;
      for (int c = first; c < first + count; c++) begin
        waiting |= window[c] > ELIGIBLE_BEATS && fetch_words[c] == words[c - first];
      end
      if (waiting && cycle - start > longint'(FETCH_WAIT)) begin
        fail($sformatf("no fetch credit for connections %0d to %0d within %0d cycles of their windows",
                       first, first + count - 1, FETCH_WAIT));
        break;
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (cmd_fifo.size() > 0 || cmd_busy || pay_fifo.size() > 0 || pay_id >= 0 || n_live > 0 ||
           crd_fifo.size() > 0 || (!te_hold && te_due.size() > 0) || read_tag_fifo.size() > 0) begin
      @(posedge sched_clk);
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d commands outstanding", limit, n_live));
        report_outstanding();
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic report_outstanding();
    int shown;
    shown = 0;
    for (int i = 0; i < n_commands && shown < 8; i++) begin
      if (c_state[i] < ST_RELEASED) begin
        $display("  command %0d queue %0d conn %0d length %0d state %0d staged at %0d, fetch balance %0d, charge %0d",
                 i, c_queue[i], c_conn[i], c_length[i], c_state[i], c_t_staged[i], fetch_balance[c_conn[i]],
                 c_charge[i]);
        shown++;
      end
    end
  endtask

  // every counter and the registers of the connections in use
  task automatic check_statistics();
    for (int a = REG_CMD_COUNT; a <= REG_CREDIT_COUNT; a++) begin
      cfg_check(a);
    end
    for (int c = 0; c < CONNS; c++) begin
      if (conn_used[c]) begin
        cfg_check(REG_BALANCE + c);
        cfg_check(REG_CONN_TX_BEATS + c);
        if (balance[c] != window[c]) begin
          fail($sformatf("connection %0d: balance %0d after every return, window %0d", c, balance[c], window[c]));
        end
      end
    end
  endtask

  // Once quiet, the data mover's fetch balance of a connection plus the
  // charges of its unreleased commands is the reserve R, and R holds all of
  // the balance above 289 beats. The last announcements may still be on their
  // way, so they get FETCH_WAIT cycles.
  task automatic check_fetch();
    int unreleased [CONNS];
    int wrong;
    longint start;
    if (!fetch_rule) begin
      return;
    end
    start = cycle;
    do begin
      @(posedge sched_clk);
      wrong = 0;
      for (int c = 0; c < CONNS; c++) begin
        wrong += fetch_reserved[c] != ((balance[c] > ELIGIBLE_BEATS) ? balance[c] - ELIGIBLE_BEATS : 0);
      end
    end while (wrong > 0 && cycle - start < longint'(FETCH_WAIT));
    for (int c = 0; c < CONNS; c++) begin
      unreleased[c] = 0;
    end
    for (int i = 0; i < n_commands; i++) begin
      if (c_charged[i] && c_state[i] < ST_RELEASED) begin
        unreleased[c_conn[i]] += c_charge[i];
      end
    end
    for (int c = 0; c < CONNS; c++) begin
      if (fetch_balance[c] + unreleased[c] != fetch_reserved[c]) begin
        fail($sformatf("connection %0d: fetch balance %0d and %0d beats charged to unreleased commands, reserve %0d",
                       c, fetch_balance[c], unreleased[c], fetch_reserved[c]));
      end
      if (fetch_reserved[c] != ((balance[c] > ELIGIBLE_BEATS) ? balance[c] - ELIGIBLE_BEATS : 0)) begin
        fail($sformatf("connection %0d: fetch credit reserve %0d at the end, balance %0d", c, fetch_reserved[c],
                       balance[c]));
      end
    end
  endtask

  task automatic final_checks();
    string mode;
    te_hold = 0;
    wait_quiet(40000);
    check_statistics();
    check_fetch();
    mode = "sends at acceptance";
    if (fetch_rule) begin
      mode = "keeps the fetch credit rule";
    end
    $display("data mover in %s: %s, %0d payloads started ahead of an older read command of their connection",
             current_test, mode, mover_ahead);
    if (fetch_rule && mover_ahead > 0 && !lands_out_of_order(current_test)) begin
      fail($sformatf("data mover: %0d payloads started ahead of an older read command of their connection",
                     mover_ahead));
    end
  endtask

  // The next test of a list starts from a scheduler reset, with the bench's
  // settings as at power-up and its own seed.
  task automatic next_test(int position);
    max_cycles = cycle + 44000;
    final_checks();
    sched_reset(8);
    wait_ready();
    mover_ahead = 0;
    te_hold = 0;
    te_per_beat = 0;
    te_latency = 24;
    te_ready_permille = 1000;
    pay_gap_permille = 0;
    cmd_gap_permille = 0;
    for (int c = 0; c < CONNS; c++) begin
      window[c] = 0;
      conn_used[c] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_inc[q] = 0;
      queue_grants_at_start[q] = 0;
      queue_conn[q] = -1;
    end
    seed_random(seed + position);
  endtask

  // ---------------------------------------------------------------
  // the bench's packet builder against the model's beats

  logic [63:0] golden [0:8191];

  task automatic check_golden();
    int w;
    int slot;
    int cid;
    int length;
    int code;
    int queue;
    int beats;
    int size;
    int pdus;
    int k;
    int b;
    int n;
    int start;
    bit resp;
    bit in_response;
    logic [31:0] offset;
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
    for (int i = 0; i < 8192; i++) begin
      golden[i] = '1;
    end
    $readmemh("tests/cases/tx_golden.hex", golden);
    w = 0;
    while (golden[w] != '1) begin
      slot = golden[w][10:0];
      cid = golden[w][26:11];
      length = golden[w][41:27];
      resp = golden[w][42];
      code = golden[w][45:43];
      queue = golden[w][55:46];
      offset = golden[w + 1][31:0];
      beats = golden[w + 1][47:32];
      w += 2;
      size = pdu_bytes(code);
      pdus = ceil_div(length, size);
      if (beats != command_beats(length, size, resp)) begin
        fail($sformatf("golden command at slot %0d: %0d beats, bench counts %0d", slot, beats,
                       command_beats(length, size, resp)));
      end
      k = 0;
      b = 0;
      in_response = 0;
      for (int i = 0; i < beats; i++) begin
        for (int x = 0; x < 8; x++) begin
          data[64*x +: 64] = golden[w + x];
        end
        keep = golden[w + 8];
        last = golden[w + 9][0];
        w += 10;
        if (!in_response) begin
          start = k * size;
          n = (length - start > size) ? size : length - start;
          if (data != data_pdu_beat(slot, cid, offset, start, n, k == pdus - 1, resp, b) ||
              keep != ((b == packet_beats(n) - 1) ? keep_of(24 + n - 64 * b) : '1) ||
              last != (b == packet_beats(n) - 1)) begin
            fail($sformatf("bench builds golden slot %0d PDU %0d beat %0d differently", slot, k, b));
          end
          b++;
          if (last) begin
            b = 0;
            k++;
            in_response = k == pdus;
          end
        end else if (data != response_beat(queue, cid) || keep != 64'hFF_FFFF || !last) begin
          fail($sformatf("bench builds golden slot %0d response differently", slot));
        end
      end
    end
    if (w == 0) begin
      fail("tests/cases/tx_golden.hex not read");
    end
  endtask

  // ---------------------------------------------------------------
  // scenario files from the model

  logic [63:0] scenario [0:8191];
  int scenario_id [0:8191];

  task automatic run_scenario(string file);
    int w;
    int count;
    int id;
    int grants;
    logic [63:0] record;
    int phase [$];
    longint start;
    for (int i = 0; i < 8192; i++) begin
      scenario[i] = '1;
    end
    $readmemh(file, scenario);
    if (scenario[0] == '1) begin
      fail($sformatf("%s not read", file));
      return;
    end
    w = 0;
    count = 0;
    expect_on = 1;
    forever begin
      record = scenario[w++];
      case (int'(record[63:60]))
        REC_END: begin
          break;
        end
        REC_COMMAND: begin
          make_command(record[9:0], record[17:10], record[32:18], record[53:33], record[54], id);
          post_read(id);
          scenario_id[count++] = id;
          phase.push_back(id);
        end
        REC_CREDIT: begin
          credit(record[7:0], record[23:8]);
        end
        REC_MAX_PDU: begin
          cfg_write_wait(REG_MAX_PDU, record[2:0]);
        end
        REC_HOLD: begin
          te_hold = record[0];
        end
        REC_BALANCE: begin
          wait_balance_quiet();
          cfg_check_value(REG_BALANCE + record[7:0], 64'h1_FFFF, {record[24], record[23:8]});
          cfg_check(REG_BALANCE + record[7:0]);
        end
        REC_RUN: begin
          grants = record[15:0];
          expect_free = record[16];

          // stage everything with the scheduler disabled
          foreach (phase[i]) begin
            stage(phase[i]);
          end
          start = cycle;
          while (!all_staged(phase)) begin
            @(posedge sched_clk);
            if (cycle - start > 20000) begin
              fail("payload of the phase never staged");
              break;
            end
          end
          phase.delete();
          wait_cycles(100);

          for (int g = 0; g < grants; g++) begin
            record = scenario[w++];
            if (expect_free || record[16]) begin
              expect_set[scenario_id[record[15:0]]] = 1;
            end else begin
              expect_order.push_back(scenario_id[record[15:0]]);
            end
          end
          cfg_write_wait(REG_CONTROL, 1);
          start = cycle;
          while (expect_order.size() > 0 || expect_set.size() > 0 || tx_cmd >= 0 || release_fifo.size() > 0) begin
            @(posedge sched_clk);
            if (cycle - start > 60000) begin
              fail($sformatf("%0d expected grants missing", expect_order.size() + expect_set.size()));
              expect_order.delete();
              expect_set.delete();
              break;
            end
          end
          wait_cycles(60);
          cfg_write_wait(REG_CONTROL, 0);
          wait_cycles(10);
        end
        default: begin
          fail($sformatf("%s: record %0d of unknown kind", file, w - 1));
          break;
        end
      endcase
    end
    expect_on = 0;
  endtask

  function automatic bit all_staged(int ids [$]);
    foreach (ids[i]) begin
      if (c_state[ids[i]] < ST_STAGED) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_balance_quiet();
    longint start;
    start = cycle;
    while (crd_fifo.size() > 0 || (!te_hold && te_due.size() > 0) || tx_cmd >= 0 || release_fifo.size() > 0 ||
           cmd_fifo.size() > 0 || cmd_busy) begin
      @(posedge sched_clk);
      if (cycle - start > 20000) begin
        fail("credit returns never settled");
        break;
      end
    end
    wait_cycles(20);
  endtask

  // ---------------------------------------------------------------
  // sustained traffic

  bit feed_on;
  int feed_queues [$];
  int feed_depth;
  int feed_min_length;
  int feed_max_length;
  int feed_resp_permille;
  int feed_conns;
  int feed_first_conn;

  // keeps `feed_depth` commands outstanding on each queue of feed_queues
  task automatic feeder();
    int queue;
    int pick;
    int id;
    while (feed_on) begin
      @(posedge sched_clk);
      if (!block_ready || sched_in_reset || cmd_fifo.size() > 2 || feed_queues.size() == 0) begin
        continue;
      end
      pick = urange(0, feed_queues.size() - 1);
      for (int i = 0; i < feed_queues.size(); i++) begin
        queue = feed_queues[(pick + i) % feed_queues.size()];
        if (queue_outstanding[queue] < feed_depth) begin
          send_command(queue, feed_first_conn + queue % feed_conns, urange(feed_min_length, feed_max_length),
                       (queue_inc[queue] > 0) ? queue_inc[queue] : urange(1, 1 << 20),
                       chance(feed_resp_permille), id);
          break;
        end
      end
    end
  endtask

  task automatic start_feeder(int queues [$], int depth, int min_length, int max_length, int resp_permille,
                              int first_conn, int conns);
    feed_queues = queues;
    feed_depth = depth;
    feed_min_length = min_length;
    feed_max_length = max_length;
    feed_resp_permille = resp_permille;
    feed_first_conn = first_conn;
    feed_conns = conns;
    feed_on = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeder();
    feed_on = 0;
    wait_cycles(2);
  endtask

  function automatic int rounded_rate(longint count, longint cycles);
    return int'((count * 1000 + cycles / 2) / cycles);
  endfunction

  function automatic longint starts_between(longint first, longint last);
    longint count;
    count = 0;
    for (int i = 0; i < n_commands; i++) begin
      if (c_state[i] >= ST_STARTED && c_state[i] != ST_DROPPED && c_t_first[i] >= first && c_t_first[i] < last) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic pick_queues(output int queues [$], input int count);
    int q;
    bit used [QUEUES];
    queues.delete();
    for (int i = 0; i < QUEUES; i++) begin
      used[i] = 0;
    end
    while (queues.size() < count) begin
      q = urange(0, QUEUES - 1);
      if (!used[q] && queue_conn[q] < 0) begin
        used[q] = 1;
        queues.push_back(q);
      end
    end
  endtask

  // order drawn from the bench's own generator, which every start repeats
  task automatic shuffle_ints(ref int items [$]);
    int k;
    int held;
    for (int i = items.size() - 1; i > 0; i--) begin
      k = urange(0, i);
      held = items[i];
      items[i] = items[k];
      items[k] = held;
    end
  endtask

  // ---------------------------------------------------------------
  // protocol model counterexamples

  // a queue's second payload lands in each cycle around its first grant
  task automatic staged_notice_sweep();
    int first;
    int second;
    int queue;
    for (int delay = 1; delay <= 24; delay++) begin
      wait_quiet(3000);
      queue = urange(0, 1023);
      make_command(queue, queue % 2, urange(1, 40), urange(1, 5000), 1, first);
      post_read(first);
      make_command(queue, queue % 2, urange(1, 40), urange(1, 5000), 1, second);
      post_read(second);
      stage(first);
      wait (c_state[first] >= ST_STAGED);
      c_pay_at[second] = c_t_staged[first] + delay;
      stage(second);
    end
    wait_quiet(3000);
  endtask

  // credit comes back `delay` cycles after the first payload lands, around
  // the grant that parks the queue's second command
  task automatic park_crossing(input int conn, input int length, input int start_window, input int delay,
                               output int latency);
    int first;
    int second;
    credit(conn, start_window);
    wait_cycles(8);
    make_command(300 + conn, conn, length, 1000, 1, first);
    post_read(first);
    make_command(300 + conn, conn, urange(1, 40), 1000, 1, second);
    post_read(second);
    stage(first);
    wait (c_state[first] >= ST_STAGED);
    c_pay_at[second] = cycle + 1;
    stage(second);
    wait_cycles(delay);
    credit(conn, ELIGIBLE_BEATS);
    wait_quiet(4000);
    latency = c_t_first[first] - c_t_staged[first];
  endtask

  task automatic park_crossing_sweep();
    int latency;
    for (int delay = 0; delay < 16; delay++) begin
      park_crossing(100 + delay, 40, ELIGIBLE_BEATS + 1, delay, latency);
    end

    // a 289-beat grant leaves 11 beats; credit just before, at and after the grant
    park_crossing(130, 16384, 300, 40, latency);
    for (int i = 0; i < 3; i++) begin
      park_crossing(131 + i, 16384, 300, latency - 9 + 3 * i, latency);
    end
  endtask

  function automatic int unused_queue(int from);
    for (int q = from; q < from + QUEUES; q++) begin
      if (queue_conn[q % QUEUES] < 0) begin
        return q % QUEUES;
      end
    end
    return from;
  endfunction

  // more single-command queues than entries, all backlogged at once
  task automatic stranded_calendar_head(int extra);
    int id;
    int queue;
    cfg_write_wait(REG_CONTROL, 0);
    for (int i = 0; i < aft_entries + extra; i++) begin
      queue = 400 + i;
      send_command(queue, i % 4, urange(1, 40), 4096, 1, id);
    end
    wait (pay_fifo.size() == 0 && pay_id < 0);
    wait_cycles(100);
    cfg_write(REG_CONTROL, 1);
    wait_quiet(6000);
  endtask

  // a blocked calendar head behind a winner that moves past it
  task automatic blocked_calendar_head();
    int id;
    int blocked;
    cfg_write_wait(REG_CONTROL, 0);
    for (int i = 0; i < aft_entries; i++) begin
      send_command(600 + i, i % 4, urange(1, 40), 4096, 1, id);
    end

    // this payload alone is sent without fetch credit, so that the queue parks
    blocked = unused_queue(590);
    make_command(blocked, 200, 1, 4096, 1, id);
    c_rule_free[id] = 1;
    post_read(id);
    stage(id);
    blocked = id;
    for (int i = 0; i < 6; i++) begin
      send_command(598, 598 % 4, urange(1, 40), 300000, 1, id);
    end
    wait (pay_fifo.size() == 0 && pay_id < 0);
    wait_cycles(100);
    cfg_write(REG_CONTROL, 1);
    while (n_live > 1) begin
      @(posedge sched_clk);
    end
    wait_cycles(100);
    if (c_state[blocked] != ST_STAGED) begin
      fail("queue of a connection without credit was granted");
    end
    credit(200, 400);
    wait_quiet(3000);
  endtask

  // a new queue takes an entry while the winner's refill lands in it
  task automatic reused_entry(int offset);
    int id;
    int late;
    cfg_write_wait(REG_CONTROL, 0);
    for (int i = 0; i < aft_entries - 1; i++) begin
      send_command(700 + i, i % 4, urange(1, 40), 1 << 20, 1, id);
    end
    for (int i = 0; i < 5; i++) begin
      send_command(699, 699 % 4, urange(1, 40), 1 << 20, 1, id);
    end
    make_command(698, 698 % 4, urange(1, 40), 100, 1, late);
    post_read(late);
    wait (pay_fifo.size() == 0 && pay_id < 0);
    wait_cycles(100);
    cfg_write(REG_CONTROL, 1);
    wait (!cmd_busy && cmd_fifo.size() == 0);
    c_pay_at[late] = cycle + offset;
    stage(late);
    wait_quiet(6000);
  endtask

  // ---------------------------------------------------------------
  // runs

  // one-beat data commands with responses on 16 queues and 4 connections
  task automatic test_workload();
    int queues [$];
    longint first;
    longint beats;
    longint grants;
    max_cycles = cycle + 14000;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 4, 1024);
    pick_queues(queues, 16);
    foreach (queues[i]) begin
      queue_inc[queues[i]] = urange(200, 3000);
    end
    start_feeder(queues, 4, 1, 40, 1000, 0, 4);
    wait_cycles(800);
    first = cycle;
    beats = counter[CNT_TX_BEAT];
    wait_cycles(8192);
    beats = counter[CNT_TX_BEAT] - beats;
    grants = starts_between(first, first + 8192);
    $display("FIGURE tx_beats_per_kcycle %0d", rounded_rate(beats, 8192));
    $display("FIGURE grants_per_kcycle %0d", rounded_rate(grants, 8192));
    stop_feeder();
  endtask

  // latency from payload to first beat, then a single queue at full rate
  task automatic test_single_queue();
    int queues [$];
    int lengths [8];
    int id;
    int queue;
    longint first;
    longint grants;
    longint beats;
    max_cycles = cycle + 16000;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 2, 4096);
    lengths = '{1, 40, 64, 100, 512, 1000, 4096, 16384};
    foreach (lengths[i]) begin
      wait_quiet(5000);
      queue = urange(0, 1023);
      make_command(queue, queue % 2, lengths[i], urange(1, 1 << 20), chance(500), id);
      c_latency_check[id] = 1;
      post_read(id);
      stage(id);
    end
    staged_notice_sweep();

    queues.push_back(urange(0, 1023));
    queue_inc[queues[0]] = urange(1, 1 << 20);
    start_feeder(queues, 32, 1, 40, 1000, 0, 1);
    wait_cycles(400);
    first = cycle;
    beats = counter[CNT_TX_BEAT];
    wait_cycles(2048);
    grants = starts_between(first, first + 2048);
    beats = counter[CNT_TX_BEAT] - beats;
    $display("single queue: %0d grants and %0d beats per 1000 cycles", rounded_rate(grants, 2048),
             rounded_rate(beats, 2048));
    if (rounded_rate(grants, 2048) < 500) begin
      fail($sformatf("single queue: %0d grants per 1000 cycles, at least 500 expected", rounded_rate(grants, 2048)));
    end
    stop_feeder();

    // 200 queues of one small command each, measured only
    wait_quiet(5000);
    max_cycles = cycle + 8000;
    pick_queues(queues, 200);
    start_feeder(queues, 1, 1, 40, 1000, 0, 2);
    wait_cycles(800);
    first = cycle;
    beats = counter[CNT_TX_BEAT];
    wait_cycles(2048);
    grants = starts_between(first, first + 2048);
    beats = counter[CNT_TX_BEAT] - beats;
    $display("many queues: %0d grants and %0d beats per 1000 cycles", rounded_rate(grants, 2048),
             rounded_rate(beats, 2048));
    stop_feeder();
  endtask

  task automatic test_exact_order();
    max_cycles = cycle + 16000;
    te_ready_permille = 800;
    run_scenario("tests/cases/exact_order.hex");
  endtask

  task automatic test_stale_tags();
    max_cycles = cycle + 8000;
    run_scenario("tests/cases/stale_tags.hex");
  endtask

  // split reads whose later parts land first, with in-order traffic beside them
  task automatic test_split_reads();
    int queues [$];
    int parts [$];
    int order [$];
    int id;
    int queue;
    int conn;
    int total;
    int part;
    int cid;
    logic [31:0] offset;
    max_cycles = cycle + 14000;
    te_ready_permille = 850;
    pay_gap_permille = 100;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 8, 4096);

    // the 40 KB read: 16 KB, 16 KB and 8 KB, payload in the order C, B, A
    queue = urange(0, 1023);
    offset = random32();
    cid = urange(0, 65535);
    for (int p = 0; p < 3; p++) begin
      make_command(queue, queue % 4, (p < 2) ? 16384 : 8192, 5000, p == 2, id);
      c_cid[id] = cid;
      c_offset[id] = offset + p * 16384;
      post_read(id);
      parts.push_back(id);
    end
    stage(parts[2]);
    stage(parts[1]);
    stage(parts[0]);
    wait_quiet(20000);

    // several split reads at once, parts of up to 8 KB landing in random order
    pick_queues(queues, 6);
    foreach (queues[i]) begin
      queue_inc[queues[i]] = urange(100, 20000);
    end
    feed_queues.push_back(queues[5]);
    start_feeder(feed_queues, 3, 1, 3000, 800, 4, 2);
    for (int r = 0; r < 10; r++) begin
      queue = queues[urange(0, 4)];
      conn = queue % 4;
      cid = urange(0, 65535);
      offset = random32();
      total = 0;
      parts.delete();
      for (int p = urange(2, 4); p > 0; p--) begin
        part = urange(1, 128) * 64;
        part = (p == 1) ? urange(1, 8192) : part;
        make_command(queue, conn, part, urange(100, 9000), p == 1, id);
        c_cid[id] = cid;
        c_offset[id] = offset + total;
        total += part;
        post_read(id);
        parts.push_back(id);
      end
      order = parts;
      order.shuffle();
      if (r % 3 == 0) begin
        order = parts;
        order.reverse();
      end
      foreach (order[i]) begin
        stage(order[i]);
      end
      while (n_live > 12) begin
        @(posedge sched_clk);
      end
    end
    stop_feeder();
  endtask

  // Sixteen queues on two connections that each hold one grant of credit.
  // Every grant parks the rest of its connection while the other one's
  // parked list walks back, so parked-list inserts wait behind the walk.
  task automatic park_pileup();
    int id;
    cfg_write_wait(REG_CONTROL, 0);
    credit(40, ELIGIBLE_BEATS + 1);
    credit(41, ELIGIBLE_BEATS + 1);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 2; j++) begin
        send_command(800 + i, 40 + i % 2, urange(1, 40), urange(100, 2000), 1, id);
      end
    end
    wait (pay_fifo.size() == 0 && pay_id < 0);
    wait_cycles(50);
    cfg_write(REG_CONTROL, 1);
    wait_quiet(10000);
    cfg_write_wait(REG_CONTROL, 0);
  endtask

  // balances at the boundary, then two weights parked on one connection
  task automatic test_credit();
    int a;
    int b;
    int id;
    int granted_a;
    int granted_b;
    int diff;
    max_cycles = cycle + 20000;
    run_scenario("tests/cases/credit_boundary.hex");
    wait_quiet(20000);

    // parking against returning credit, small commands and one of 289 beats
    cfg_write_wait(REG_MAX_PDU, 0);
    cfg_write_wait(REG_CONTROL, 1);
    park_crossing_sweep();
    park_pileup();

    // queues of weights 4 and 1 on a connection with a window of 300 beats
    a = 200;
    b = 201;
    credit(20, 300);
    te_latency = 24;
    wait_cycles(50);
    for (int i = 0; i < 8; i++) begin
      send_command(a, 20, 512, 250, 1, id);
      send_command(b, 20, 512, 1000, 1, id);
    end
    wait_cycles(100);
    cfg_write(REG_CONTROL, 1);
    granted_a = 0;
    granted_b = 0;
    while (granted_a + granted_b < 100) begin
      @(posedge sched_clk);
      granted_a = queue_sent[a] - queue_outstanding[a];
      granted_b = queue_sent[b] - queue_outstanding[b];
      if (queue_outstanding[a] < 8) begin
        send_command(a, 20, 512, 250, 1, id);
      end
      if (queue_outstanding[b] < 8) begin
        send_command(b, 20, 512, 1000, 1, id);
      end
    end
    diff = granted_a - 4 * granted_b;
    $display("parking: weights 4:1 served %0d:%0d", granted_a, granted_b);
    if (diff > 6 || diff < -6) begin
      fail($sformatf("parking: service %0d:%0d is not 4:1", granted_a, granted_b));
    end
  endtask

  // lengths one byte either side of one, two and three PDUs, at every size
  task automatic pdu_edges(int queues [$]);
    int id;
    int size;
    int length;
    int n;
    n = 0;
    te_ready_permille = 1000;
    for (int code = 0; code <= 4; code++) begin
      wait_quiet(20000);
      cfg_write_wait(REG_MAX_PDU, code);
      size = pdu_bytes(code);
      for (int k = 1; k <= 3; k++) begin
        for (int d = -1; d <= 1; d++) begin
          length = k * size + d;
          if (length <= 16384) begin
            send_command(queues[n % queues.size()], queues[n % queues.size()] % 4, length, urange(100, 5000),
                         n % 2, id);
            n++;
          end
        end
      end
    end
    wait_quiet(20000);
  endtask

  // MAX_PDU changes in mid-traffic, then a full staging buffer
  task automatic test_max_pdu();
    int queues [$];
    int id;
    int beats;
    int units;
    int need;
    longint accepted;
    max_cycles = cycle + 20000;
    te_ready_permille = 900;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 4, 3000);
    pick_queues(queues, 8);
    start_feeder(queues, 2, 1, 8000, 600, 0, 4);
    for (int i = 0; i < 10; i++) begin
      wait_cycles(urange(50, 300));
      cfg_write(REG_MAX_PDU, urange(0, 7));
    end
    stop_feeder();
    pdu_edges(queues);
    check_statistics();

    // fill staging with the scheduler disabled
    cfg_write_wait(REG_CONTROL, 0);
    te_ready_permille = 1000;
    pay_gap_permille = 0;
    units = STAGING_UNITS;
    need = 0;
    for (int i = 0; i < 6; i++) begin
      make_command(queues[i % 3], queues[i % 3] % 4, (i == 1) ? 16384 - 100 : 16384, 1000, 1, id);
      post_read(id);
      stage(id);

      beats = ceil_div(c_length[id], 64);
      if (units > 0) begin
        need += (ceil_div(c_length[id], 256) <= units) ? beats : 4 * units;
        units -= (ceil_div(c_length[id], 256) <= units) ? ceil_div(c_length[id], 256) : units;
      end
    end
    accepted = counter[CNT_PAY_BEAT];
    wait_cycles(1400);
    accepted = counter[CNT_PAY_BEAT] - accepted;
    if (accepted != need) begin
      fail($sformatf("full staging: %0d beats taken with the scheduler disabled, room for %0d", accepted, need));
    end
    for (int i = 0; i < 50; i++) begin
      @(posedge sched_clk);
      if (pay_tready) begin
        fail("pay_tready high with the staging buffer full");
        break;
      end
    end
    cfg_write(REG_CONTROL, 1);
  endtask

  // One small command on every connection, each given one grant of credit
  // and a few beats more, so a credit return lost on any row stops its
  // command and every balance ends on its own value. A queue of connection
  // 255, which has no credit, stays parked meanwhile and must hold up no
  // other connection.
  task automatic connection_sweep();
    bit used [CONNS];
    int id;
    longint start;
    used = conn_used;
    send_command(unused_queue(1020), 255, urange(1, 40), 1000, 1, id);
    wait (c_state[id] >= ST_STAGED);
    wait_cycles(20);
    for (int c = 0; c < CONNS - 1; c++) begin
      if (window[c] < BALANCE_MAX) begin
        credit(c, ELIGIBLE_BEATS + c);
        send_command(unused_queue(4 * c), c, urange(1, 40), 1000, 1, id);
      end
    end
    start = cycle;
    while (n_live > 1 || crd_fifo.size() > 0 || cmd_fifo.size() > 0 || cmd_busy) begin
      @(posedge sched_clk);
      if (cycle - start > 6000) begin
        fail($sformatf("%0d commands of the sweep not sent while connection 255 is parked", n_live - 1));
        report_outstanding();
        break;
      end
    end
    credit(255, ELIGIBLE_BEATS);
    wait_quiet(4000);
    for (int c = 0; c < CONNS; c++) begin
      cfg_check(REG_BALANCE + c);
    end
    conn_used = used;
  endtask

  // every register, counters during traffic, one read outstanding
  task automatic test_registers();
    int queues [$];
    logic [63:0] value;
    longint low;
    longint high;
    int id;
    int unmapped [$];
    max_cycles = cycle + 16000;

    // values after reset
    cfg_read(REG_VERSION, value, low, high);
    aft_entries = value[39:32];
    if (value[31:0] != VERSION_ID || aft_entries < 16 || aft_entries > 80) begin
      fail($sformatf("VERSION reads %016x", value));
    end
    cfg_check(REG_CONTROL);
    cfg_check(REG_MAX_PDU);
    for (int c = 0; c < CONNS; c += 51) begin
      cfg_check(REG_BALANCE + c);
      cfg_check(REG_CONN_TX_BEATS + c);
    end
    for (int a = REG_CMD_COUNT; a <= REG_CREDIT_COUNT; a++) begin
      cfg_check(a);
    end
    unmapped = '{12'h003, 12'h004, 12'h00F, 12'h019, 12'h01F, 12'h0FF, 12'h300, 12'h7FF, 12'hFFF};
    foreach (unmapped[i]) begin
      cfg_check_value(unmapped[i], '1, '0);
    end

    // writes: stored bits only, read-only and unmapped addresses ignored
    cfg_write(REG_CONTROL, '1);
    cfg_check_value(REG_CONTROL, '1, 64'h1);
    cfg_write(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
    cfg_check_value(REG_CONTROL, '1, 64'h0);
    for (int code = 0; code < 8; code++) begin
      cfg_write(REG_MAX_PDU, {61'h1FFF_FFFF_FFFF_FFF0, 3'(code)});
      cfg_check_value(REG_MAX_PDU, '1, (code > 4) ? 4 : code);
    end
    cfg_write(REG_VERSION, 64'h0);
    cfg_write(REG_CMD_COUNT, 64'h55);
    cfg_write(REG_BALANCE + 3, 64'h1_0123);
    cfg_write(REG_CONN_TX_BEATS + 3, 64'h99);
    cfg_write(12'h003, 64'h77);
    cfg_check_value(REG_VERSION, 64'hFF_FFFF_FFFF, {8'(aft_entries), VERSION_ID});
    cfg_check(REG_CMD_COUNT);
    cfg_check(REG_BALANCE + 3);
    cfg_check(REG_CONN_TX_BEATS + 3);
    cfg_check_value(12'h003, '1, '0);

    // reserved packets
    for (int i = 0; i < 3; i++) begin
      send_packet({2'd3, 126'(random32()) << 40 | 126'(random32())});
    end
    cfg_check(REG_ILLEGAL_COUNT);

    // balances and saturation
    open_windows(0, 8, 1500);
    credit(250, 40000);
    credit(250, 30000);
    window[250] = BALANCE_MAX;
    wait_cycles(20);
    cfg_check(REG_CREDIT_COUNT);
    cfg_check_value(REG_BALANCE + 250, 64'h1_FFFF, 64'h1_FFFF);
    cfg_check(REG_BALANCE + 0);

    // reads in heavy traffic: releases come every other cycle
    cfg_write(REG_MAX_PDU, 0);
    cfg_write(REG_CONTROL, 1);
    pick_queues(queues, 8);
    start_feeder(queues, 6, 1, 200, 700, 0, 8);
    for (int i = 0; i < 150; i++) begin
      cfg_check(REG_CMD_COUNT + urange(0, 8));
      if (i % 10 == 0) begin
        make_command(queues[0], queues[0] % 8, 64, 100, 1, id);
        post_read(id);
        stage(id);
        cfg_check(REG_CMD_COUNT);
      end
      if (i % 25 == 0) begin
        cfg_write(REG_MAX_PDU, urange(0, 4));
        cfg_check(REG_MAX_PDU);
      end
    end

    // back to back, the second read waits for the first answer
    for (int i = 0; i < 20; i++) begin
      send_packet(config_read_packet(REG_TX_BEAT_COUNT, next_read_tag));
      next_read_tag = (next_read_tag + 1) % 256;
    end
    stop_feeder();
    wait (read_tag_fifo.size() == 0 && cmd_fifo.size() == 0 && !cmd_busy);
    wait_quiet(20000);
    connection_sweep();

    // connections with one address bit set or clear; those in use are read at the end
    for (int b = 0; b < 8; b++) begin
      cfg_check(REG_CONN_TX_BEATS + (1 << b));
      cfg_check(REG_CONN_TX_BEATS + (255 ^ (1 << b)));
    end

    // counters are not cleared by a read
    cfg_check(REG_TX_BEAT_COUNT);
    cfg_check(REG_TX_BEAT_COUNT);
  endtask

  // more backlogged queues than the active-flow table holds
  logic [63:0] calendar_file [0:255];

  task automatic test_calendar();
    logic [63:0] value;
    longint low;
    longint high;
    int queues [$];
    int count;
    int id;
    int queue;
    int head;
    int staged_commands;
    longint first;
    longint grants;
    longint waited;
    longint limit;
    real per_bucket;
    max_cycles = cycle + 16000;
    cfg_read(REG_VERSION, value, low, high);
    aft_entries = value[39:32];
    count = aft_entries + 32;
    count = (count > 128) ? 128 : count;
    for (int i = 0; i < 256; i++) begin
      calendar_file[i] = '1;
    end
    $readmemh("tests/cases/calendar.hex", calendar_file);
    per_bucket = 0;
    for (int i = 0; i < count; i++) begin
      if (calendar_file[i] == '1) begin
        fail("tests/cases/calendar.hex too short");
        return;
      end
      queue = calendar_file[i][41:32];
      queues.push_back(queue);
      queue_inc[queue] = calendar_file[i][20:0];
      per_bucket += real'(BUCKET_WIDTH) / real'(queue_inc[queue]);
    end
    $display("calendar: %0d queues against %0d table entries", count, aft_entries);
    open_windows(0, 4, 2048);

    // all staged before the scheduler starts: tags are known, buckets in order
    staged_commands = 0;
    foreach (queues[i]) begin
      for (int j = 0; j < 3; j++) begin
        if (j < 2 || (queue_inc[queues[i]] == BUCKET_WIDTH && staged_commands < STAGING_UNITS - 8)) begin
          send_command(queues[i], queues[i] % 4, urange(1, 40), queue_inc[queues[i]], 1, id);
          staged_commands++;
        end
      end
    end
    wait (pay_fifo.size() == 0 && pay_id < 0);
    wait_cycles(200);
    bucket_check = 1;
    cfg_write(REG_CONTROL, 1);
    wait_quiet(8000);
    bucket_check = 0;

    // kept busy by refills: rate, and no queue waits beyond its share
    start_feeder(queues, 2, 1, 40, 1000, 0, 4);
    wait_cycles(400);
    first = cycle;
    while (cycle < first + 2048) begin
      @(posedge sched_clk);
      foreach (queues[i]) begin
        queue = queues[i];
        if (queue_list[queue].size() == 0 || queue_inc[queue] > 64 * BUCKET_WIDTH) begin
          continue;
        end
        head = queue_list[queue][0];
        if (c_state[head] != ST_STAGED) begin
          continue;
        end
        waited = grants_started - ((queue_grants_at_start[queue] > c_grants_at_staged[head]) ?
                                   queue_grants_at_start[queue] : c_grants_at_staged[head]);
        limit = longint'((real'(queue_inc[queue]) / BUCKET_WIDTH + 2.0) * per_bucket) + 16;
        if (waited > limit) begin
          fail($sformatf("queue %0d waited %0d grants with a staged command, its share allows %0d", queue, waited, limit));
          queue_grants_at_start[queue] = grants_started;
        end
      end
    end
    grants = starts_between(first, first + 2048);
    $display("calendar: %0d grants per 1000 cycles", rounded_rate(grants, 2048));
    if (rounded_rate(grants, 2048) < 490) begin
      fail($sformatf("calendar: %0d grants per 1000 cycles with more queues than table entries",
                     rounded_rate(grants, 2048)));
    end
    stop_feeder();
    wait_quiet(20000);
    stranded_calendar_head(1);
    blocked_calendar_head();
    for (int offset = 0; offset < 8; offset += 3) begin
      reused_entry(offset);
    end
  endtask

  // each reset alone, both together, at minimum length, in mid-traffic
  task automatic recover_after_reset();
    int id;
    int queue;
    int lost_conn;

    // a command from the first cycle after release, credit dropped in recovery
    lost_conn = 9;
    queue = urange(0, 1023);
    while (queue_conn[queue] >= 0 && queue_conn[queue] != queue % 4) begin
      queue = (queue + 1) % QUEUES;
    end
    wait (sched_in_reset);
    crd_fifo.push_back({8'h00, 16'd500, 8'(lost_conn)});
    make_command_now(queue, queue % 4, urange(1, 3000), 700, 1, id);
    post_read(id);
    stage(id);
    wait (!sched_in_reset);
    wait_cycles(100);
    crd_fifo.push_back({8'h00, 16'd700, 8'(lost_conn)});
    wait_ready();
    if (c_state[id] < ST_ACCEPTED) begin
      wait_cycles(4);
    end
    if (c_state[id] < ST_ACCEPTED || c_t_accept[id] > sched_high_edge + RECOVERY_CYCLES + 2) begin
      fail("command presented from the first cycle after reset not taken by the recovery time");
    end
    for (int c = 0; c < CONNS; c++) begin
      window[c] = 0;
    end
    open_windows(0, 4, 1200);
    open_windows(HELD_CONN, 1, 600);
    conn_used[lost_conn] = 1;
    cfg_write(REG_CONTROL, 1);
    cfg_check(REG_BALANCE + lost_conn);
    cfg_check(REG_CREDIT_COUNT);
    cfg_check(REG_GRANT_COUNT);
  endtask

  // Just before a scheduler reset, connection HELD_CONN (600-beat window, so
  // 311 beats of fetch credit) gets two 16 KB reads on one queue and a
  // one-byte read on another. Once the first has landed, the second waits
  // for fetch balance and holds the one-byte read, and the reset must make
  // the data mover forget both.
  localparam int HELD_CONN = 5;
  int reset_held_queues [$];

  task automatic hold_for_fetch();
    int first;
    int id;
    longint start;
    send_command(reset_held_queues[0], HELD_CONN, 16384, 700, 1, first);
    send_command(reset_held_queues[0], HELD_CONN, 16384, 700, 1, id);
    send_command(reset_held_queues[1], HELD_CONN, 1, 700, 1, id);
    start = cycle;
    while (c_state[first] < ST_STAGED && cycle - start < 3000) begin
      @(posedge sched_clk);
    end
    wait_cycles(urange(1, 20));
  endtask

  task automatic test_resets();
    int queues [$];
    int where;
    longint held_before;
    max_cycles = cycle + 16000;
    te_ready_permille = 900;
    pay_gap_permille = 50;
    held_before = fetch_held_dropped;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 4, 1200);
    open_windows(HELD_CONN, 1, 600);
    pick_queues(queues, 14);
    reset_held_queues.delete();
    reset_held_queues.push_back(queues.pop_back());
    reset_held_queues.push_back(queues.pop_back());
    start_feeder(queues, 3, 1, 2000, 700, 0, 4);
    wait_cycles(urange(200, 500));

    // the scheduler reset alone at its minimum length
    hold_for_fetch();
    fork
      sched_reset(8);
      recover_after_reset();
    join
    wait_cycles(urange(200, 500));

    // the pass-through reset alone, scheduler traffic goes on
    fab_reset(8);
    wait_cycles(urange(100, 300));

    // both together, then the scheduler reset at points inside a packet
    hold_for_fetch();
    fork
      sched_reset(8);
      begin
        repeat (urange(0, 3)) @(posedge fab_clk);
        fab_reset(8);
      end
      recover_after_reset();
    join
    for (int i = 0; i < 3; i++) begin
      wait_cycles(urange(100, 300));
      hold_for_fetch();
      where = urange(1, 6);
      for (int t = 0; t < 3000 && !(tx_cmd >= 0 && tx_beat == where); t++) begin
        @(posedge sched_clk);
      end
      fork
        sched_reset(8 + ((i == 2) ? urange(0, 30) : 0));
        recover_after_reset();
      join
    end
    wait_cycles(urange(100, 300));
    fab_reset(8 + urange(0, 20));
    wait_cycles(200);
    stop_feeder();
    $display("resets: %0d commands held for fetch balance forgotten at scheduler resets",
             fetch_held_dropped - held_before);
    if (fetch_rule && fetch_held_dropped == held_before) begin
      fail("resets: no scheduler reset found a command held for fetch balance");
    end
  endtask

  // random traffic: lengths, responses, sizes, stalls, gaps and reads
  task automatic test_mixed();
    int queues [$];
    max_cycles = cycle + 14000;
    te_ready_permille = urange(600, 1000);
    pay_gap_permille = urange(0, 200);
    cmd_gap_permille = urange(0, 300);
    te_latency = urange(4, 80);
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 6, urange(400, 1500));
    pick_queues(queues, urange(3, 24));
    start_feeder(queues, urange(1, 4), 1, 4000, 500, 0, 6);
    for (int i = 0; i < 9; i++) begin
      wait_cycles(urange(100, 400));
      case (urange(0, 3))
        0: cfg_write(REG_MAX_PDU, urange(0, 7));
        1: cfg_check(REG_CMD_COUNT + urange(0, 8));
        2: te_ready_permille = urange(300, 1000);
        default: begin
          cfg_write_wait(REG_CONTROL, 0);
          wait_cycles(urange(10, 300));
          cfg_write(REG_CONTROL, 1);
        end
      endcase
    end
    stop_feeder();
  endtask

  // ---------------------------------------------------------------
  // parked-list walk, split-read flags, ORDER_COUNT and blocked connections

  // fixed part of the time from a credit return to an eligible BALANCE read
  localparam int WALK_START_DELAY = 16;

  task automatic wait_started(int id, int limit);
    longint start;
    start = cycle;
    while (c_state[id] < ST_STARTED) begin
      @(posedge sched_clk);
      if (cycle - start > limit) begin
        fail($sformatf("command %0d (queue %0d) not sent after %0d cycles", id, c_queue[id], limit));
        return;
      end
    end
  endtask

  // A 16 KB command takes a window of 289 beats and parks n queues, which
  // one credit return brings back. With the scheduler disabled the
  // eligible bit stays up once the walk ends.
  task automatic parked_walk(int conn, int first_queue, int n);
    int ids [$];
    int id;
    int big;
    int credits;
    int limit;
    bit late;
    longint start;
    longint returned;
    longint risen;
    longint taken [256];
    int asked [$];
    int pending;
    int tag;
    int period;
    longint push_at;
    longint last_taken;

    // the first queue's 16 KB command goes first on a tie at V
    cfg_write_wait(REG_CONTROL, 0);
    te_hold = 1;
    credit(conn, ELIGIBLE_BEATS);
    make_command(first_queue, conn, 16384, 1000, 1, big);
    post_read(big);
    ids.push_back(big);
    for (int i = 0; i < n; i++) begin
      make_command(first_queue + i, conn, urange(1, 200), urange(100, 5000), 1, id);
      post_read(id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      stage(ids[i]);
    end
    start = cycle;
    while (!all_staged(ids) && cycle - start < 4000) begin
      @(posedge sched_clk);
    end
    wait_cycles(50);
    cfg_write_wait(REG_CONTROL, 1);
    wait_started(big, 2000);
    while (c_state[big] < ST_DONE && cycle - start < 8000) begin
      @(posedge sched_clk);
    end
    wait_cycles(100);
    cfg_write_wait(REG_CONTROL, 0);
    for (int i = 1; i < ids.size(); i++) begin
      if (c_state[ids[i]] >= ST_STARTED) begin
        fail($sformatf("parked walk: command %0d of queue %0d sent on an empty window", ids[i], c_queue[ids[i]]));
      end
    end

    // One return for the whole list, read back through BALANCE as often as
    // the block takes reads. The return is timed so that a read is taken one
    // cycle after the limit, and each answer is judged by the cycle its
    // read was taken.
    limit = 2 * n + WALK_START_DELAY;
    credits = counter[CNT_CREDIT];
    returned = -1;
    risen = -1;
    late = 0;
    pending = -1;
    push_at = -1;
    last_taken = -1;
    start = cycle;
    while (risen < 0 && cycle - start < limit + 800) begin
      @(posedge sched_clk);
      if (cycle == push_at) begin
        credit(conn, ELIGIBLE_BEATS * (2 * n + 1));
      end
      if (returned < 0 && counter[CNT_CREDIT] != credits) begin
        returned = cycle;
      end
      if (pending >= 0 && cmd_fifo.size() == 0 && !cmd_busy) begin
        taken[pending] = cycle - 1;
        asked.push_back(pending);
        pending = -1;
        if (last_taken >= 0 && push_at < 0) begin
          period = cycle - 1 - last_taken;
          push_at = cycle - 1 + period - limit - 3;
          while (push_at <= cycle) begin
            push_at += period;
          end
        end
        last_taken = cycle - 1;
      end
      if (pending < 0) begin
        pending = next_read_tag;
        next_read_tag = (next_read_tag + 1) % 256;
        read_done[pending] = 0;
        read_lost[pending] = 0;
        send_packet(config_read_packet(REG_BALANCE + conn, pending));
      end
      while (asked.size() > 0 && read_done[asked[0]]) begin
        tag = asked.pop_front();
        if (returned < 0 || taken[tag] < returned) begin
          continue;
        end
        if (trace) begin
          $display("%0d: BALANCE[%0d] read %0d cycles after the return, eligible %0d", cycle, conn,
                   taken[tag] - returned, read_value[tag][16]);
        end
        if (read_value[tag][16]) begin
          risen = cycle - returned;
        end else if (taken[tag] >= returned + limit && !late) begin
          late = 1;
          fail($sformatf("parked walk: connection %0d (%0d parked) not eligible %0d cycles after its credit return, limit %0d",
                         conn, n, taken[tag] - returned, limit));
        end
      end
    end
    wait (cmd_fifo.size() == 0 && !cmd_busy && read_tag_fifo.size() == 0);
    $display("parked walk: %0d queues, eligible in the answer %0d cycles after the return (limit %0d)", n, risen, limit);
    if (risen < 0) begin
      fail($sformatf("parked walk: connection %0d never eligible after its credit return", conn));
    end

    cfg_write_wait(REG_CONTROL, 1);
    te_hold = 0;
    wait_quiet(8000);
  endtask

  task automatic test_parked_walk();
    int counts [5];
    max_cycles = cycle + 14000;
    counts = '{1, 2, 4, 8, 14};
    cfg_write_wait(REG_MAX_PDU, 0);
    foreach (counts[i]) begin
      parked_walk(60 + i, 100 + 20 * i, counts[i]);
    end
  endtask

  // Counter reads and urgent carries between the pops of a walk. On the
  // command link only CONN_TX_BEATS reads take the list engine, since
  // BALANCE is answered from flops.
  localparam int YIELD_ENABLE_CYCLES = 60;
  localparam int YIELD_ELIGIBLE_CYCLES = 200;
  localparam int YIELD_SEND_CYCLES = 600;

  int yield_cases;
  int yield_failed;
  longint yield_longest;

  // A case that went wrong can leave a walk that never ends, and no later
  // walk starts behind it, so the block is reset before the next case.
  task automatic yield_recover(int errors_before, string where);
    yield_cases++;
    if (errors == errors_before) begin
      return;
    end
    yield_failed++;
    $display("walk yield: case failed (%s), the block is reset", where);
    sched_reset(8);
    wait_ready();
    te_hold = 0;
    for (int c = 0; c < CONNS; c++) begin
      window[c] = 0;
      conn_used[c] = 0;
    end
    credit(0, 2000);
    wait_cycles(20);
  endtask

  // fresh queues in ascending order, so the first wins the tie at V
  task automatic walk_queues(output int queues [$], output int lengths [$], input int n);
    pick_queues(queues, n);
    queues.sort();
    lengths.delete();
    foreach (queues[i]) begin
      lengths.push_back(urange(1, 200));
    end
  endtask

  // The first queue's 16 KB read takes the window of 289 beats, so its
  // second read and the other queues' reads park. Lengths are those of
  // the second read of the first queue and then one read a queue.
  task automatic walk_park(input int conn, input int queues [$], input int lengths [$], output int ids [$]);
    int id;
    int big;
    longint start;
    cfg_write_wait(REG_CONTROL, 0);
    te_hold = 1;
    credit(conn, ELIGIBLE_BEATS);
    make_command(queues[0], conn, 16384, 1000, 1, big);
    post_read(big);
    ids.delete();
    ids.push_back(big);
    foreach (queues[i]) begin
      make_command(queues[i], conn, lengths[i], urange(100, 5000), 1, id);
      post_read(id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      stage(ids[i]);
    end
    start = cycle;
    while (!all_staged(ids) && cycle - start < 4000) begin
      @(posedge sched_clk);
    end
    wait_cycles(50);
    cfg_write_wait(REG_CONTROL, 1);
    wait_started(big, 2000);
    while (c_state[big] < ST_DONE && cycle - start < 8000) begin
      @(posedge sched_clk);
    end
    wait_cycles(100);
    for (int i = 1; i < ids.size(); i++) begin
      if (c_state[ids[i]] >= ST_STARTED) begin
        fail($sformatf("walk yield: command %0d of queue %0d sent on an empty window", ids[i], c_queue[ids[i]]));
      end
    end
  endtask

  task automatic walk_sent(int ids [$], string where);
    longint start;
    start = cycle;
    foreach (ids[i]) begin
      while (c_state[ids[i]] < ST_DONE && cycle - start < YIELD_SEND_CYCLES) begin
        @(posedge sched_clk);
      end
      if (c_state[ids[i]] < ST_DONE) begin
        fail($sformatf("walk yield: command %0d of queue %0d not sent %0d cycles after CONTROL was set, %s",
                       ids[i], c_queue[ids[i]], YIELD_SEND_CYCLES, where));
        return;
      end
    end
  endtask

  // With CONTROL at 0, a return of 7 x 289 beats starts the walk, and
  // CONN_TX_BEATS of read_conn is presented `offset` cycles after it. A walk
  // that loses its link pops the queue named by the read connection's list
  // word, which is queue 0 for a connection that never parked. With `own`
  // set, queue 0 holds a staged read and a read whose payload lands only
  // after the scheduler is enabled again.
  task automatic walk_read(int conn, int queues [$], int lengths [$], int offset, int read_conn, bit own);
    int ids [$];
    int first;
    int late;
    int errors_before;
    longint returned;
    longint eligible;
    logic [63:0] value;
    longint low;
    longint high;
    string where;
    errors_before = errors;
    where = $sformatf("%0d queues parked on connection %0d, CONN_TX_BEATS[%0d] read %0d cycles from the return",
                      queues.size(), conn, read_conn, offset);
    walk_park(conn, queues, lengths, ids);
    cfg_write_wait(REG_CONTROL, 0);
    if (own) begin
      make_command(0, 0, urange(1, 200), urange(100, 5000), 1, first);
      post_read(first);
      make_command(0, 0, urange(1, 200), urange(100, 5000), 1, late);
      post_read(late);
      stage(first);
      wait_cycles(40);
      ids.push_back(first);
      ids.push_back(late);
    end

    // the return and the read
    if (offset < 0) begin
      fork
        cfg_check(REG_CONN_TX_BEATS + read_conn);
      join_none
      wait_cycles(-offset);
    end
    credit(conn, 7 * ELIGIBLE_BEATS);
    returned = cycle;
    if (offset >= 0) begin
      wait_cycles(offset);
      fork
        cfg_check(REG_CONN_TX_BEATS + read_conn);
      join_none
    end
    wait_cycles(1);
    while (cmd_fifo.size() > 0 || cmd_busy || read_tag_fifo.size() > 0) begin
      @(posedge sched_clk);
    end

    // eligible once the whole list is back
    eligible = -1;
    while (eligible < 0 && cycle - returned < YIELD_ELIGIBLE_CYCLES) begin
      cfg_read(REG_BALANCE + conn, value, low, high);
      if (value[16]) begin
        eligible = cycle - returned;
      end
    end
    if (eligible < 0) begin
      fail($sformatf("walk yield: connection %0d not eligible %0d cycles after its credit return, %s", conn,
                     YIELD_ELIGIBLE_CYCLES, where));
    end
    yield_longest = (eligible > yield_longest) ? eligible : yield_longest;
    if (trace) begin
      $display("%0d: walk yield: eligible in the answer %0d cycles after the return, %s", cycle, eligible, where);
    end

    while (cycle < returned + YIELD_ENABLE_CYCLES) begin
      @(posedge sched_clk);
    end
    cfg_write(REG_CONTROL, 1);
    te_hold = 0;
    if (own) begin
      c_pay_at[late] = cycle + 150;
      stage(late);
    end
    walk_sent(ids, where);
    if (errors == errors_before) begin
      wait_quiet(3000);
    end
    yield_recover(errors_before, where);
  endtask

  // While the walk of many queues runs, another connection's 16 KB read
  // leaves, and its beat counter wraps `lead` beats after the return. The
  // carry then waits behind the pops until it is urgent, about 64 cycles,
  // and takes the engine between two of them.
  task automatic walk_carry(int conn, int other, int n, int lead);
    int queues [$];
    int lengths [$];
    int ids [$];
    int id;
    int errors_before;
    string where;
    errors_before = errors;
    where = $sformatf("%0d queues parked on connection %0d, a carry of connection %0d due %0d beats after the return",
                      n, conn, other, lead);
    walk_queues(queues, lengths, n);
    walk_park(conn, queues, lengths, ids);
    credit(other, ELIGIBLE_BEATS);
    send_command(unused_queue(queues[0]), other, 16384, 1000, 1, id);
    ids.push_back(id);
    while (c_state[id] < ST_STARTED && c_state[id] != ST_DROPPED) begin
      @(posedge sched_clk);
    end
    while (conn_tx_beats[other] < 256 - lead && c_state[id] < ST_DONE) begin
      @(posedge sched_clk);
    end
    credit(conn, (n + 2) * ELIGIBLE_BEATS);
    te_hold = 0;
    walk_sent(ids, where);
    if (errors == errors_before) begin
      wait_quiet(3000);
    end
    yield_recover(errors_before, where);
  endtask

  task automatic test_walk_yield();
    int queues [$];
    int lengths [$];
    int conn;
    int last;
    int counts [3];
    max_cycles = cycle + 150000;
    yield_cases = 0;
    yield_failed = 0;
    yield_longest = 0;
    cfg_write_wait(REG_MAX_PDU, 0);
    queue_conn[0] = 0;
    credit(0, 2000);

    // as reported: a read in the cycle of the return
    walk_read(20, '{45, 122, 856}, '{151, 11, 93}, 0, 0, 0);

    // reads from two cycles before the return to past the end of the walk;
    // queue 0 with reads of its own, then reads of the walking connection
    conn = 21;
    counts = '{3, 6, 10};
    foreach (counts[k]) begin
      last = (2 * counts[k] + 2 > 12) ? 2 * counts[k] + 2 : 12;
      for (int offset = -2; offset <= last; offset++) begin
        walk_queues(queues, lengths, counts[k]);
        walk_read(conn, queues, lengths, offset, (k == 2) ? conn : 0, k == 1);
        conn++;
      end
    end

    // urgent carries
    for (int lead = 4; lead <= 24; lead += 10) begin
      walk_carry(conn, conn + 1, 48, lead);
      conn += 2;
    end
    $display("walk yield: %0d of %0d cases failed, eligible in the answer at most %0d cycles after a return",
             yield_failed, yield_cases, yield_longest);
  endtask

  // host reads of the split_flags run, by CID
  logic [31:0] host_offset [int];
  int host_length [int];
  int host_last_pdus [int];
  bit flag_watch_on;

  // LAST_PDU only on the PDU where the host read's data ends
  task automatic watch_last_pdu();
    bit in_packet;
    bit last;
    int cid;
    int n;
    logic [31:0] reach;
    in_packet = 0;
    while (flag_watch_on) begin
      @(posedge sched_clk);
      if (!block_ready || sched_in_reset || !(tx_tvalid && tx_tready)) begin
        continue;
      end
      if (!in_packet && tx_tdata[7:0] == 8'h07) begin
        cid = tx_tdata[79:64];
        n = tx_tdata[159:128];
        if (host_length.exists(cid)) begin
          reach = tx_tdata[127:96] - host_offset[cid] + tx_tdata[159:128];
          last = reach == host_length[cid];
          if (last) begin
            host_last_pdus[cid]++;
          end
          if (tx_tdata[15:8] != (last ? 8'h04 : 8'h00)) begin
            fail($sformatf("host read CID %04x: data PDU of bytes %0d to %0d of %0d has flags %02x, expected %02x",
                           cid, reach - n, reach - 1, host_length[cid], tx_tdata[15:8], last ? 8'h04 : 8'h00));
          end
        end
      end
      in_packet = !tx_tlast;
    end
  endtask

  // host reads over 16 KB sent as 16 KB parts, response on the last part
  task automatic test_split_flags();
    int queues [$];
    int id;
    int cid;
    int total;
    int part;
    int queue;
    logic [31:0] offset;
    max_cycles = cycle + 16000;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 2, 4000);
    pick_queues(queues, 2);
    flag_watch_on = 1;
    fork
      watch_last_pdu();
    join_none
    for (int r = 0; r < 6; r++) begin
      total = urange(16385, 65536);
      queue = queues[r % 2];
      offset = random32();
      cfg_write_wait(REG_MAX_PDU, urange(0, 7));
      cid = next_cid;
      host_offset[cid] = offset;
      host_length[cid] = total;
      host_last_pdus[cid] = 0;
      for (int start = 0; start < total; start += 16384) begin
        part = (total - start > 16384) ? 16384 : total - start;
        make_command(queue, queue % 2, part, urange(100, 9000), start + part == total, id);
        c_cid[id] = cid;
        c_offset[id] = offset + start;
        post_read(id);
        stage(id);
      end
    end
    wait_quiet(20000);
    flag_watch_on = 0;
    wait_cycles(2);
    foreach (host_length[c]) begin
      if (host_last_pdus[c] != 1) begin
        fail($sformatf("host read CID %04x of %0d bytes: %0d data PDUs end its data", c, host_length[c],
                       host_last_pdus[c]));
      end
    end
  endtask

  // cycles from a landing to the read of ORDER_COUNT
  localparam int ORDER_READ_DELAY = 12;

  // ORDER_COUNT against the bench's breaches; a difference is reported once
  task automatic check_order_count(string where, inout longint drift);
    logic [63:0] value;
    longint low;
    longint high;
    cfg_read(REG_ORDER_COUNT, value, low, high);
    if (longint'(value) - counter[CNT_ORDER] != drift) begin
      fail($sformatf("ORDER_COUNT reads %0d %s, the bench counts %0d breaches", value, where, counter[CNT_ORDER]));
      drift = longint'(value) - counter[CNT_ORDER];
    end
  endtask

  // random phase of order_count
  localparam int ORDER_SETTLE = 200;

  // Each command takes one staging unit until it leaves, and a command
  // behind an unstaged one cannot leave, so we keep at most 240 commands live
  // to leave units free for the packets that unblock them.
  localparam int ORDER_LIVE_LIMIT = 240;
  localparam int ORDER_FILL_LIMIT = 200;
  localparam int ORDER_MAX_QUEUES = 60;

  int order_queues [$];
  int order_first_conn;
  int order_conns;
  int order_mode [QUEUES];
  int order_waiting [$];
  int order_rank [MAX_COMMANDS];
  int order_unstaged_most;
  int order_appended;
  int order_back_to_back;
  bit order_reader_on;
  bit order_reader_busy;
  longint order_reader_drift;
  int order_reads;

  function automatic int order_unstaged_queues();
    int count;
    count = 0;
    foreach (order_queues[k]) begin
      foreach (queue_list[order_queues[k]][i]) begin
        if (c_state[queue_list[order_queues[k]][i]] < ST_STAGED) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  // a queue whose head has landed and not yet left
  function automatic bit order_grantable();
    foreach (order_queues[k]) begin
      if (queue_list[order_queues[k]].size() > 0 && c_state[queue_list[order_queues[k]][0]] == ST_STAGED) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic order_new_command(input int queue, input int conn, output int id);
    make_command(queue, conn, urange(1, 256), urange(1, 1 << 20), chance(500), id);
    post_read(id);
    order_waiting.push_back(id);
  endtask

  // Each queue gets 2 to 8 commands in an interleaved order. A queue's
  // payload lands in rank order, and the ranks follow its mode: in order,
  // reversed, shuffled, or head first and the rest shuffled.
  task automatic order_fill();
    int depth [ORDER_MAX_QUEUES];
    int total;
    int k;
    int id;
    int picks [$];
    int created [$];
    int ranks [$];
    total = 0;
    foreach (order_queues[q]) begin
      depth[q] = urange(2, 8);
      total += depth[q];
    end
    while (total > ORDER_FILL_LIMIT) begin
      k = urange(0, order_queues.size() - 1);
      if (depth[k] > 2) begin
        depth[k]--;
        total--;
      end
    end

    foreach (order_queues[q]) begin
      for (int j = 0; j < depth[q]; j++) begin
        picks.push_back(q);
      end
    end
    shuffle_ints(picks);
    foreach (picks[i]) begin
      order_new_command(order_queues[picks[i]], order_first_conn + picks[i] % order_conns, id);
      created.push_back(id);
    end

    foreach (order_queues[q]) begin
      ranks.delete();
      for (int j = 0; j < depth[q]; j++) begin
        ranks.push_back(1000 * j);
      end
      k = urange(0, 99);
      order_mode[order_queues[q]] = (k < 20) ? 0 : (k < 35) ? 1 : (k < 65) ? 2 : 3;
      case (order_mode[order_queues[q]])
        1: ranks.reverse();
        2: shuffle_ints(ranks);
        3: begin
          k = ranks.pop_front();
          shuffle_ints(ranks);
          ranks.push_front(k);
        end
        default: ;
      endcase
      foreach (created[i]) begin
        if (c_queue[created[i]] == order_queues[q]) begin
          order_rank[created[i]] = ranks.pop_front();
        end
      end
    end
    wait (cmd_fifo.size() == 0 && !cmd_busy);
    wait_cycles(4);
  endtask

  // Lands `count` waiting packets, each the lowest ranked of a random
  // queue, with gaps of 0 to 40 cycles, and appends commands to queues that
  // still hold unstaged ones.
  task automatic order_land(int count);
    int queue;
    int id;
    int gap;
    int best;
    int unstaged;
    for (int n = 0; n < count && order_waiting.size() > 0; n++) begin

      // append behind unstaged commands
      if (chance(150) && n_live < ORDER_LIVE_LIMIT) begin
        queue = c_queue[order_waiting[urange(0, order_waiting.size() - 1)]];
        order_new_command(queue, queue_conn[queue], id);

        // last in an in-order queue, anywhere in the others
        order_rank[id] = (order_mode[queue] == 0) ? (1 << 30) + id : urange(0, 8000);
        order_appended++;
      end

      queue = c_queue[order_waiting[urange(0, order_waiting.size() - 1)]];
      best = -1;
      foreach (order_waiting[i]) begin
        if (c_queue[order_waiting[i]] == queue &&
            (best < 0 || order_rank[order_waiting[i]] < order_rank[order_waiting[best]])) begin
          best = i;
        end
      end
      id = order_waiting[best];
      order_waiting.delete(best);

      gap = urange(0, 99);
      gap = (gap < 35) ? 0 : (gap < 70) ? urange(1, 4) : urange(5, 40);
      if (gap > 0) begin
        wait (pay_fifo.size() == 0 && pay_id < 0);
        wait_cycles(gap);
      end else if (pay_fifo.size() > 0 || pay_id >= 0) begin
        order_back_to_back++;
      end
      stage(id);
      unstaged = order_unstaged_queues();
      order_unstaged_most = (unstaged > order_unstaged_most) ? unstaged : order_unstaged_most;
    end
  endtask

  // Reads while packets land may lag the breaches, but never lead them.
  task automatic order_reader();
    logic [63:0] value;
    longint low;
    longint high;
    while (order_reader_on) begin
      wait_cycles(urange(60, 200));
      if (!order_reader_on) begin
        break;
      end
      cfg_read(REG_ORDER_COUNT, value, low, high);
      order_reads++;
      if (longint'(value) - order_reader_drift > high) begin
        fail($sformatf("ORDER_COUNT reads %0d while packets land, more than the %0d breaches made by its answer",
                       value, high + order_reader_drift));
      end
    end
    order_reader_busy = 0;
  endtask

  task automatic order_land_reading(int count, longint drift);
    order_reader_drift = drift;
    order_reader_on = 1;
    order_reader_busy = 1;
    fork
      order_reader();
    join_none
    order_land(count);
    order_reader_on = 0;
    wait (!order_reader_busy);
  endtask

  // The interface gives no bound on when a landing counts as staged under
  // load, so every command that can leave goes first, and the staged events
  // then get ORDER_SETTLE cycles on an idle scheduler.
  task automatic order_settle();
    longint start;
    start = cycle;
    wait (pay_fifo.size() == 0 && pay_id < 0 && cmd_fifo.size() == 0 && !cmd_busy);
    while (control_enable && (order_grantable() || tx_cmd >= 0)) begin
      @(posedge sched_clk);
      if (cycle - start > 4000) begin
        fail("random order phase: landed commands still waiting after 4000 cycles");
        report_outstanding();
        break;
      end
    end
    wait_cycles(ORDER_SETTLE);
  endtask

  // Seeded breaches on 30 to 60 queues, far more than the pending table
  // holds, first with the scheduler granting while packets land, then with
  // CONTROL at 0 for three quarters of each round's landings.
  task automatic order_count_random(inout longint drift);
    longint made_before;
    longint counted_before;
    int commands_before;
    max_cycles = cycle + 30000;

    // Reseeded, so that the draw does not depend on how the phases before
    // it ran, one of which shuffles with the simulator's own generator.
    seed_random(seed + 1000);
    pick_queues(order_queues, urange(30, ORDER_MAX_QUEUES));
    order_first_conn = 4;
    order_conns = urange(3, 5);
    open_windows(order_first_conn, order_conns, 3000);
    pay_gap_permille = 0;
    te_ready_permille = 800;
    order_unstaged_most = 0;
    order_appended = 0;
    order_back_to_back = 0;
    order_reads = 0;
    made_before = counter[CNT_ORDER];
    counted_before = counter[CNT_ORDER] + drift;
    commands_before = n_commands;

    // scheduler on
    cfg_write_wait(REG_CONTROL, 1);
    for (int round = 0; round < 2; round++) begin
      order_fill();
      order_land_reading(order_waiting.size() / 2, drift);
      order_settle();
      check_order_count($sformatf("halfway through round %0d with the scheduler on", round), drift);
      order_land_reading(MAX_COMMANDS, drift);
      wait_quiet(8000);
      check_order_count($sformatf("after round %0d with the scheduler on", round), drift);
    end

    // scheduler off for most of the landings
    for (int round = 0; round < 2; round++) begin
      cfg_write_wait(REG_CONTROL, 0);
      order_fill();
      order_land_reading(order_waiting.size() * 3 / 4, drift);
      order_settle();
      check_order_count($sformatf("in round %0d with the scheduler off", round), drift);
      cfg_write(REG_CONTROL, 1);
      order_land_reading(MAX_COMMANDS, drift);
      wait_quiet(8000);
      check_order_count($sformatf("after round %0d with the scheduler off", round), drift);
    end

    $display("order_count random phase: %0d queues on %0d connections, %0d commands (%0d appended), %0d breaches",
             order_queues.size(), order_conns, n_commands - commands_before, order_appended,
             counter[CNT_ORDER] - made_before);
    $display("  ORDER_COUNT up by %0d, at most %0d queues with unstaged commands, %0d back-to-back packets, %0d reads",
             counter[CNT_ORDER] + drift - counted_before, order_unstaged_most, order_back_to_back, order_reads);
  endtask

  // Breaches on more queues than the 16-entry pending table, payload landing
  // one packet at a time, then random traffic that keeps the order rule, then
  // the seeded random phase.
  task automatic test_order_count();
    int ids [24][3];
    int perms [6][3];
    int order [24];
    int queues [$];
    int landing [$];
    int id;
    longint drift;
    max_cycles = cycle + 16000;
    perms = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

    // three one-beat commands on each of 24 queues, payload held
    cfg_write_wait(REG_CONTROL, 0);
    open_windows(0, 4, 2000);
    for (int k = 0; k < 24; k++) begin
      for (int j = 0; j < 3; j++) begin
        make_command(500 + 7 * k, k % 4, urange(1, 64), urange(100, 5000), 1, id);
        post_read(id);
        ids[k][j] = id;
      end
    end
    wait (cmd_fifo.size() == 0 && !cmd_busy);
    wait_cycles(20);

    // Queues past the first 16 are often given head, third, second: the
    // third lands behind a staged head while the second is unstaged.
    for (int k = 0; k < 24; k++) begin
      order[k] = (k >= 16 && k % 2 == 0) ? 1 : urange(0, 5);
    end
    for (int round = 0; round < 3; round++) begin
      queues.delete();
      for (int k = 0; k < 24; k++) begin
        queues.push_back(k);
      end
      queues.shuffle();
      foreach (queues[i]) begin
        landing.push_back(ids[queues[i]][perms[order[queues[i]]][round]]);
      end
    end

    // one landing every 20 cycles, ORDER_COUNT read after each
    drift = 0;
    foreach (landing[i]) begin
      id = landing[i];
      stage(id);
      wait (c_state[id] >= ST_STAGED);
      wait_cycles(ORDER_READ_DELAY);
      check_order_count($sformatf("after command %0d of queue %0d landed", c_tag_index[id], c_queue[id]), drift);
      while (cycle < c_t_staged[id] + 20) begin
        @(posedge sched_clk);
      end
    end
    cfg_write(REG_CONTROL, 1);
    wait_quiet(8000);
    check_order_count("after the landings", drift);

    // payload in each queue's order on many queues: no breach
    pick_queues(queues, 40);
    pay_gap_permille = 300;
    te_ready_permille = 700;
    start_feeder(queues, 3, 1, 1500, 500, 0, 4);
    for (int i = 0; i < 30; i++) begin
      wait_cycles(urange(100, 250));
      check_order_count("in traffic that keeps the order rule", drift);
    end
    stop_feeder();
    wait_quiet(10000);
    check_order_count("after the traffic", drift);

    order_count_random(drift);
  endtask

  localparam int LEAVE_BOUND = 6000;
  localparam int IDLE_BOUND = 2000;
  localparam int BLOCKED_PHASE_CYCLES = 10000;

  bit blocked_feed_on;
  int blocked_watch [$];
  longint blocked_longest;

  // half the commands 16 KB, the rest of random length, all queues of one weight
  task automatic blocked_feeder(int queues [$], int conns [$], int depths [$]);
    int id;
    int pick;
    int k;
    int length;
    while (blocked_feed_on) begin
      @(posedge sched_clk);
      if (cmd_fifo.size() > 2) begin
        continue;
      end
      pick = urange(0, queues.size() - 1);
      for (int i = 0; i < queues.size(); i++) begin
        k = (pick + i) % queues.size();
        if (queue_outstanding[queues[k]] < depths[k]) begin
          length = chance(500) ? 16384 : urange(1, 16384);
          send_command(queues[k], conns[k], length, ceil_div(length, 16), chance(500), id);
          if (conns[k] <= 2) begin
            blocked_watch.push_back(id);
          end
          break;
        end
      end
    end
  endtask

  // Every command of connections 0 to 2 leaves within LEAVE_BOUND cycles of
  // its acceptance, and tx_ never idles IDLE_BOUND cycles while one waits.
  task automatic watch_blocked(longint stop_at);
    longint idle;
    bit waiting;
    int id;
    idle = 0;
    blocked_longest = 0;
    while (cycle < stop_at) begin
      @(posedge sched_clk);
      waiting = 0;
      for (int i = blocked_watch.size() - 1; i >= 0; i--) begin
        id = blocked_watch[i];
        if (c_state[id] >= ST_STARTED || c_state[id] < ST_ACCEPTED) begin
          if (c_state[id] >= ST_STARTED) begin
            blocked_longest = (c_t_first[id] - c_t_accept[id] > blocked_longest) ? c_t_first[id] - c_t_accept[id] :
                              blocked_longest;
            blocked_watch.delete(i);
          end
          continue;
        end
        waiting |= balance[c_conn[id]] >= ELIGIBLE_BEATS;
        if (cycle - c_t_accept[id] == LEAVE_BOUND) begin
          fail($sformatf("blocked connections: command %0d of connection %0d not sent %0d cycles after acceptance",
                         id, c_conn[id], LEAVE_BOUND));
        end
      end
      idle = (tx_tvalid && tx_tready || !waiting) ? 0 : idle + 1;
      if (idle == IDLE_BOUND) begin
        fail($sformatf("blocked connections: nothing on tx_ for %0d cycles while connections 0 to 2 have commands and credit",
                       IDLE_BOUND));
      end
    end
  endtask

  // one phase and its rate
  task automatic blocked_phase(int queues [$], int conns [$], int depths [$], string blocked);
    longint beats;
    longint start;
    beats = conn_tx_beats[0] + conn_tx_beats[1] + conn_tx_beats[2];
    start = cycle;
    blocked_feed_on = 1;
    fork
      blocked_feeder(queues, conns, depths);
      watch_blocked(cycle + longint'(BLOCKED_PHASE_CYCLES));
    join_none
    wait_cycles(BLOCKED_PHASE_CYCLES);
    blocked_feed_on = 0;
    wait_cycles(2);
    beats = conn_tx_beats[0] + conn_tx_beats[1] + conn_tx_beats[2] - beats;
    $display("blocked connections: %s blocked, connections 0 to 2 send %0d beats per 1000 cycles, longest wait of a sent command %0d cycles",
             blocked, rounded_rate(beats, cycle - start), blocked_longest);
  endtask

  // Connections 7 and 9 get no credit until the end, and 11 and 13 join them
  // halfway, while connections 0 to 2 must go on. With the fetch credit rule
  // no payload of a blocked connection is staged, however many there are.
  task automatic test_blocked_connections();
    int queues [$];
    int first [$];
    int second [$];
    int conns [$];
    int depths [$];
    max_cycles = cycle + 40000;
    te_ready_permille = 1000;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 3, 20000);
    pick_queues(queues, 10);

    // the first two queues on connections 7 and 9, the last two on 11 and 13, two each on 0 to 2
    for (int i = 0; i < 8; i++) begin
      first.push_back(queues[i]);
    end
    conns = '{7, 9, 0, 0, 1, 1, 2, 2};
    depths = '{8, 8, 2, 2, 2, 2, 2, 2};
    blocked_phase(first, conns, depths, "connections 7 and 9");

    second = '{queues[0], queues[1], queues[8], queues[9], queues[2], queues[3], queues[4], queues[5], queues[6],
               queues[7]};
    conns = '{7, 9, 11, 13, 0, 0, 1, 1, 2, 2};
    depths = '{8, 8, 8, 8, 2, 2, 2, 2, 2, 2};
    blocked_phase(second, conns, depths, "connections 7, 9, 11 and 13");

    credit(7, 20000);
    credit(9, 20000);
    credit(11, 20000);
    credit(13, 20000);
    wait_quiet(20000);
    stranded_credit();
  endtask

  // A one-byte read and then a 16 KB read on one queue of a connection with
  // a 578-beat window, and credit back one beat at a time. The one-byte
  // read's release leaves about 8 beats to announce, and its beats come back
  // while that word is due, so a return lost in that time would leave the
  // data mover below the 16 KB read's charge of 289 for good.
  localparam int STRANDED_WINDOW = 578;

  task automatic stranded_round(int conns [$], int queues [$]);
    int id;
    foreach (conns[i]) begin
      send_command(queues[i], conns[i], 1, 64, i % 2 == 0, id);
      send_command(queues[i], conns[i], 16384, 64, 1, id);
    end
    wait_quiet(6000);
    check_fetch();
  endtask

  task automatic stranded_credit();
    int queues [$];
    int delays [$];
    int conns [$];
    int together [$];
    int one_conn [$];
    int one_queue [$];
    longint returns_first;
    max_cycles = cycle + 30000;
    returns_first = returns_before_word;
    te_per_beat = 1;
    delays = '{24, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 20};
    pick_queues(queues, delays.size() + 8);

    // one connection at a time, at the bench's transport delay and at 1 to 20 cycles
    foreach (delays[k]) begin
      te_latency = delays[k];
      open_windows(32 + k, 1, STRANDED_WINDOW);
      one_conn = '{32 + k};
      one_queue = '{queues[k]};
      stranded_round(one_conn, one_queue);
    end

    // eight connections together
    for (int c = 0; c < 8; c++) begin
      conns.push_back(64 + c);
      together.push_back(queues[delays.size() + c]);
    end
    open_windows(64, 8, STRANDED_WINDOW);
    foreach (delays[k]) begin
      if (k % 4 == 0) begin
        te_latency = delays[k];
        stranded_round(conns, together);
      end
    end
    te_per_beat = 0;
    te_latency = 24;
    $display("stranded credit: %0d credit returns came after a release and before the connection's next fetch credit word",
             returns_before_word - returns_first);
    if (returns_before_word == returns_first) begin
      fail("stranded credit: no credit return came between a release and the next fetch credit word");
    end
  endtask

  // ---------------------------------------------------------------
  // start-time fair queuing order seen at the ports

  // A waiting queue is judged at a grant only once the last payload beat of
  // its head is SETTLE_CYCLES older than the winner's first beat. The block
  // counts a landed command as staged some cycles after that beat, and the
  // interface gives no bound for it, so this margin is the bench's own.
  localparam int SETTLE_CYCLES = 144;

  bit fair_track;
  bit fair_exact;
  bit fair_bucket;
  longint virtual_time;
  longint finish_tag [QUEUES];
  int fair_queues [$];
  bit fair_member [QUEUES];
  longint fair_grants;
  longint fair_judged;
  longint fair_over;
  longint fair_ties;
  longint fair_passed_longest;
  int fair_most;

  task automatic fair_start();
    logic [63:0] value;
    longint low;
    longint high;
    cfg_read(REG_VERSION, value, low, high);
    aft_entries = value[39:32];
    fair_track = 1;
    virtual_time = 0;
    for (int q = 0; q < QUEUES; q++) begin
      finish_tag[q] = 0;
      fair_member[q] = 0;
    end
    fair_queues.delete();
    fair_grants = 0;
    fair_judged = 0;
    fair_over = 0;
    fair_ties = 0;
    fair_passed_longest = 0;
    fair_most = 0;
  endtask

  task automatic fair_watch(int queue);
    if (!fair_member[queue]) begin
      fair_member[queue] = 1;
      fair_queues.push_back(queue);
    end
  endtask

  function automatic longint fair_tag(int queue);
    return (finish_tag[queue] > virtual_time) ? finish_tag[queue] : virtual_time;
  endfunction

  // Called at the first beat of each command. Every compared tag is
  // max(F, V): a queue that becomes backlogged takes S = max(V, F), one that
  // stays takes S = F, and V only grows. A stale F lies below V, so S = V
  // gives the same. Ties at exactly V may go in any order (listed as
  // tie_at_v), and are counted.
  task automatic fair_grant(int id);
    int winner;
    int queue;
    int head;
    int backlogged;
    int settled;
    int lowest_queue;
    longint tag;
    longint other;
    longint lowest;
    longint age;
    longint waited;
    longint passed;
    if (!fair_track) begin
      return;
    end
    winner = c_queue[id];
    tag = fair_tag(winner);
    backlogged = 1;
    settled = 0;
    lowest = tag;
    lowest_queue = winner;
    waited = 0;
    passed = 0;
    foreach (fair_queues[i]) begin
      queue = fair_queues[i];
      if (queue == winner || queue_list[queue].size() == 0) begin
        continue;
      end
      head = queue_list[queue][0];
      if (c_state[head] != ST_STAGED) begin
        continue;
      end
      backlogged++;
      if (balance[c_conn[head]] < 2 * ELIGIBLE_BEATS) begin
        continue;
      end
      other = fair_tag(queue);
      age = cycle - c_t_staged[head];
      if ((other < tag || other == tag && queue < winner) && !(other == tag && tag == virtual_time)) begin
        passed = (age > passed) ? age : passed;
      end
      if (age < SETTLE_CYCLES) begin
        continue;
      end
      settled++;
      if (other < lowest || (other == lowest && queue < lowest_queue)) begin
        lowest = other;
        lowest_queue = queue;
        waited = age;
      end
    end

    fair_grants++;
    fair_most = (backlogged > fair_most) ? backlogged : fair_most;
    if (backlogged <= aft_entries && fair_exact) begin
      fair_judged += (settled > 0);
      fair_passed_longest = (passed > fair_passed_longest) ? passed : fair_passed_longest;
      if (lowest_queue != winner && lowest == tag && tag == virtual_time) begin
        fair_ties++;
      end else if (lowest_queue != winner) begin
        fail($sformatf("grant order: queue %0d granted at V+%0d while queue %0d waited at V+%0d, its head landed %0d cycles before, %0d queues backlogged",
                       winner, tag - virtual_time, lowest_queue, lowest - virtual_time, waited, backlogged));
      end
    end
    if (backlogged > aft_entries && fair_bucket) begin
      fair_over++;
      if (tag - lowest >= BUCKET_WIDTH) begin
        fail($sformatf("bucket order: queue %0d granted at V+%0d while queue %0d waited at V+%0d, %0d queues backlogged",
                       winner, tag - virtual_time, lowest_queue, lowest - virtual_time, backlogged));
      end
    end
    virtual_time = tag;
    finish_tag[winner] = tag + c_inc[id];
  endtask

  task automatic fair_report(string name);
    $display("%s: %0d grants, %0d judged with a settled queue waiting, %0d over %0d entries, at most %0d queues backlogged",
             name, fair_grants, fair_judged, fair_over, aft_entries, fair_most);
    $display("%s: %0d ties at V in another order, longest a landed head was passed over %0d cycles", name,
             fair_ties, fair_passed_longest);
    fair_track = 0;
    fair_exact = 0;
    fair_bucket = 0;
  endtask

  // Queue 900 at increment 10 is kept twelve deep on connection 0, and
  // queues 3 to 5 of connection 1 at 100,000 hold one or two each.
  task automatic fair_light_heavy(int cycles);
    int id;
    int pick;
    int target [3];
    longint stop;
    fair_watch(900);
    for (int k = 0; k < 3; k++) begin
      fair_watch(3 + k);
      target[k] = urange(1, 2);
    end
    stop = cycle + cycles;
    while (cycle < stop) begin
      @(posedge sched_clk);
      if (cmd_fifo.size() > 1) begin
        continue;
      end
      if (queue_outstanding[900] < 12) begin
        send_command(900, 0, urange(1, 40), 10, 1, id);
      end else begin
        pick = urange(0, 2);
        if (queue_outstanding[3 + pick] < target[pick]) begin
          send_command(3 + pick, 1, urange(1, 40), 100000, 1, id);
          target[pick] = urange(1, 2);
        end
      end
    end
  endtask

  // Random arrivals on as many queues as the table has entries, at a rate
  // and depth that change every 500 cycles. Every other queue takes
  // increments up to 2^20, so it often waits while smaller tags pass it.
  // Commands of one beat with a response keep the transmit unit ahead of the
  // grants, so each first beat follows its grant within a few cycles. The
  // rate stays at 400 per mille or less because at higher rates the block
  // took up to 175 cycles to count a landed head as staged.
  task automatic fair_random(int cycles);
    int queues [$];
    int depth [QUEUES];
    int kind [QUEUES];
    int queue;
    int rate;
    int id;
    longint stop;
    pick_queues(queues, aft_entries);
    foreach (queues[i]) begin
      queue_conn[queues[i]] = 2 + i % 5;
      kind[queues[i]] = (i % 2 == 1) ? 1 : urange(0, 3);
      fair_watch(queues[i]);
    end
    rate = 0;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if ((stop - cycle) % 500 == 0 || rate == 0) begin
        rate = urange(150, 400);
        foreach (queues[i]) begin
          depth[queues[i]] = urange(1, 14);
        end
      end
      @(posedge sched_clk);
      if (cmd_fifo.size() > 1 || n_live > 200 || !chance(rate)) begin
        continue;
      end
      queue = queues[urange(0, queues.size() - 1)];
      if (queue_outstanding[queue] >= depth[queue]) begin
        continue;
      end
      case (kind[queue])
        0: send_command(queue, queue_conn[queue], urange(1, 40), 64, 1, id);
        1: send_command(queue, queue_conn[queue], urange(1, 40), urange(1, 1 << 20), 1, id);
        2: send_command(queue, queue_conn[queue], urange(1, 40), urange(100, 5000), 1, id);
        default: send_command(queue, queue_conn[queue], urange(1, 40), urange(1, 200), 1, id);
      endcase
    end
  endtask

  // exact order while the backlog fits the active-flow table
  task automatic test_fair_order();
    max_cycles = cycle + 12000;
    fair_start();
    fair_exact = 1;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 7, 60000);
    fair_light_heavy(3000);
    wait_quiet(4000);
    fair_random(6000);
    wait_quiet(6000);
    if (fair_judged < 10) begin
      fail($sformatf("fair order: only %0d of %0d grants judged", fair_judged, fair_grants));
    end
    fair_report("fair order");
  endtask

  // A lower bucket that fills while the calendar's prefetch holds a higher
  // one. Queues T fill the table at V+100 onwards with second reads 30
  // buckets up, and four queues H wait in the calendar at V plus 20, 40, 60
  // and 80 buckets, landing in `order` with `gaps` cycles between them. A
  // first read of every queue, granted at V, sets those finish tags.
  int prefetch_failed;

  task automatic prefetch_order(int order [4], int gaps [3]);
    int low [$];
    int high [$];
    int ids [$];
    int landing [4];
    int id;
    int errors_before;
    longint at;
    errors_before = errors;
    pick_queues(low, aft_entries);
    foreach (low[i]) begin
      queue_conn[low[i]] = 0;
      fair_watch(low[i]);
    end
    pick_queues(high, 4);
    foreach (high[i]) begin
      queue_conn[high[i]] = 0;
      fair_watch(high[i]);
    end

    // finish tags
    cfg_write_wait(REG_CONTROL, 1);
    foreach (low[i]) begin
      send_command(low[i], 0, urange(1, 40), 100 + i, 1, id);
    end
    foreach (high[i]) begin
      send_command(high[i], 0, urange(1, 40), 20 * (i + 1) * BUCKET_WIDTH + 5, 1, id);
    end
    wait_quiet(3000);

    // T staged first, then H in the given order
    cfg_write_wait(REG_CONTROL, 0);
    foreach (low[i]) begin
      send_command(low[i], 0, urange(1, 40), 30 * BUCKET_WIDTH, 1, id);
      send_command(low[i], 0, urange(1, 40), 5 * BUCKET_WIDTH, 1, id);
      send_command(low[i], 0, urange(1, 40), 1, 1, id);
    end
    foreach (high[i]) begin
      make_command(high[i], 0, urange(1, 40), 1, 1, id);
      post_read(id);
      ids.push_back(id);
    end
    wait (pay_fifo.size() == 0 && pay_id < 0 && cmd_fifo.size() == 0 && !cmd_busy);
    wait_cycles(100);
    at = cycle + 2;
    for (int k = 0; k < 4; k++) begin
      id = ids[order[k] - 1];
      c_pay_at[id] = at;
      stage(id);
      at += (k < 3) ? gaps[k] : 0;
    end
    wait (pay_fifo.size() == 0 && pay_id < 0);
    for (int k = 0; k < 4; k++) begin
      landing[k] = c_t_staged[ids[order[k] - 1]] - c_t_staged[ids[order[0] - 1]];
    end
    wait_cycles(SETTLE_CYCLES);
    cfg_write(REG_CONTROL, 1);
    wait_quiet(6000);
    if (errors != errors_before) begin
      prefetch_failed++;
      $display("bucket order: failed with H%0d H%0d H%0d H%0d landing at %0d, %0d, %0d and %0d cycles", order[0],
               order[1], order[2], order[3], landing[0], landing[1], landing[2], landing[3]);
    end
  endtask

  // Held traffic in chains of rounds, with the finish tags carried from
  // round to round. Each round reseeds the generator from +seed, its kind
  // and its number, so that a chain can be run alone with +held_kinds,
  // +held_first and +held_rounds.
  localparam int HELD_KINDS = 5;
  localparam int HELD_WINDOW = 30000;

  int held_run [HELD_KINDS];
  int held_failed [HELD_KINDS];

  task automatic held_restart();
    sched_reset(8);
    wait_ready();
    for (int c = 0; c < CONNS; c++) begin
      window[c] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_conn[q] = -1;
      finish_tag[q] = 0;
      fair_member[q] = 0;
    end
    fair_queues.delete();
    virtual_time = 0;
    open_windows(0, 4, HELD_WINDOW);
  endtask

  task automatic held_round(int kind, int round, bit fresh, ref int pool [$]);
    int queues [$];
    int ids [$];
    int landing [$];
    int next_read [$];
    int count;
    int reads;
    int length_max;
    int inc;
    int id;
    int errors_before;

    // a chain starts from a fresh block and bench state
    wait_quiet(6000);
    if (fresh) begin
      held_restart();
    end
    max_cycles = cycle + 20000;
    errors_before = errors;
    seed_random(seed * 4096 + kind * 1024 + round);

    case (kind)
      0, 1: begin
        count = aft_entries + 8;
        reads = 2;
        length_max = 200;
      end
      default: begin
        count = aft_entries + 24;
        reads = (count * 3 <= 200) ? 3 : 2;
        length_max = 128;
      end
    endcase
    if (fresh) begin
      pick_queues(pool, 2 * count);
      foreach (pool[i]) begin
        queue_conn[pool[i]] = i % 4;
        fair_watch(pool[i]);
      end
    end
    queues = pool;
    shuffle_ints(queues);
    queues = queues[0:count - 1];

    // b starts 8 queues one level of 1,000 above V and the rest two
    if (kind == 1) begin
      cfg_write_wait(REG_CONTROL, 1);
      foreach (queues[i]) begin
        send_command(queues[i], queue_conn[queues[i]], urange(1, 40), (i < count - aft_entries) ? 1000 : 2000, 1, id);
      end
      wait_quiet(6000);
    end
    cfg_write_wait(REG_CONTROL, 0);

    // reads, landed at once for a and b
    foreach (queues[i]) begin
      for (int j = 0; j < reads; j++) begin
        case (kind)
          0: inc = urange(1, 1 << 20);
          1: inc = 1000;
          default: inc = urange(1, 100000);
        endcase
        make_command(queues[i], queue_conn[queues[i]], urange(1, length_max), inc, 1, id);
        post_read(id);
        if (kind < 2) begin
          stage(id);
        end
        ids.push_back(id);
      end
    end

    // c lands once every read is taken, each queue in its own order
    if (kind == 2) begin
      wait (cmd_fifo.size() == 0 && !cmd_busy);
      foreach (queues[i]) begin
        next_read.push_back(0);
        for (int j = 0; j < reads; j++) begin
          landing.push_back(i);
        end
      end
      shuffle_ints(landing);
      foreach (landing[k]) begin
        stage(ids[landing[k] * reads + next_read[landing[k]]]);
        next_read[landing[k]]++;
      end
    end

    wait (pay_fifo.size() == 0 && pay_id < 0);
    wait_cycles(SETTLE_CYCLES);
    cfg_write(REG_CONTROL, 1);
    wait_quiet(6000);
    held_run[kind]++;
    if (errors != errors_before) begin
      held_failed[kind]++;
      $display("bucket order: case %s round %0d failed (seed %0d, %0d entries)", (kind == 0) ? "a" : (kind == 1) ? "b" : "c",
               round, seed, aft_entries);
    end
  endtask

  // Directed rounds start from a scheduler reset. A lead-in of one command
  // a queue, all granted at V = 0, leaves each queue's finish tag at its
  // increment, so the commands staged next start at exactly those tags.
  task automatic held_lead_in(int queues [$], int tags [$]);
    int id;
    foreach (queues[i]) begin
      queue_conn[queues[i]] = i % 4;
      fair_watch(queues[i]);
    end
    cfg_write_wait(REG_CONTROL, 1);
    foreach (queues[i]) begin
      send_command(queues[i], queue_conn[queues[i]], 1, tags[i], 1, id);
    end
    wait_quiet(6000);
    cfg_write_wait(REG_CONTROL, 0);
  endtask

  // Each queue's commands are taken and landed together, in the order of
  // the list, with CONTROL at 0, and then the scheduler is let go.
  task automatic held_let_go(int kind, int round, int queues [$], int depths [$], int incs [$], int length_max,
                             int noise, int noise_rate);
    int id;
    int errors_before;
    longint stop;
    errors_before = errors;
    foreach (queues[i]) begin
      for (int j = 0; j < depths[i]; j++) begin
        send_command(queues[i], queue_conn[queues[i]], urange(1, length_max), incs[i], 1, id);
      end
    end
    wait (pay_fifo.size() == 0 && pay_id < 0 && cmd_fifo.size() == 0 && !cmd_busy);
    wait_cycles(SETTLE_CYCLES);
    cfg_write(REG_CONTROL, 1);

    // appends that delay the table's refill reads
    if (noise >= 0) begin
      stop = cycle + 400;
      while (cycle < stop) begin
        @(posedge sched_clk);
        if (cmd_fifo.size() == 0 && chance(noise_rate)) begin
          send_command(noise, queue_conn[noise], urange(1, 40), 1, 1, id);
        end
      end
    end
    wait_quiet(6000);
    held_run[kind]++;
    if (errors != errors_before) begin
      held_failed[kind]++;
      $display("bucket order: case %s round %0d failed (seed %0d, %0d entries)", (kind == 3) ? "d" : "e", round, seed,
               aft_entries);
    end
  endtask

  // Kind d, a queue of the calendar that waits in the table's load
  // register. With B = 3 * 4,096, queues L are three to eight commands
  // deep with small increments below B, and the queues Q that land last
  // start just above B, so they wait in the calendar. In half the rounds
  // queues X of one command start lowest, and once they have gone the
  // backlog fits the table. In the rest the table's other queues start
  // more than a bucket above Q. A queue Q taken from the prefetch may wait
  // in the load register while the table grants and refills, and a larger
  // tag must not be granted meanwhile. Appends on a queue far above the
  // rest delay the refill reads, which moves their landings.
  task automatic held_load_wait(int round);
    int queues [$];
    int tags [$];
    int depths [$];
    int incs [$];
    int deep;
    int late;
    int extra;
    int lows;
    int noise;
    int noise_rate;
    int base;
    int length_max;
    wait_quiet(6000);
    held_restart();
    max_cycles = cycle + 20000;
    seed_random(seed * 4096 + 3 * 1024 + round);
    deep = urange(1, 4);
    late = urange(1, 4);
    extra = urange(8, 16);
    lows = 0;
    base = 3 * BUCKET_WIDTH;
    length_max = 40 << (2 * urange(0, 1));

    // exact order once X has gone
    if (chance(500)) begin
      lows = urange(1, 2);
      deep = urange(2, 6);
      late = 1;
      extra = lows;
    end

    // X, L, the rest of the table, then the calendar's queues
    pick_queues(queues, aft_entries + extra + 1);
    noise = queues.pop_back();
    foreach (queues[i]) begin
      if (i < lows) begin
        tags.push_back(base - urange(0, 400));
        depths.push_back(1);
        incs.push_back(1);
      end else if (i < lows + deep) begin
        tags.push_back(base - urange(100, 3000));
        depths.push_back(urange(3, 8));
        incs.push_back(urange(20, 400));
      end else if (i < aft_entries) begin
        tags.push_back((lows > 0) ? base + urange(300, 2 * BUCKET_WIDTH) : base + BUCKET_WIDTH + urange(600, BUCKET_WIDTH - 1));
        depths.push_back(urange(1, 3));
        incs.push_back(urange(1, BUCKET_WIDTH));
      end else if (i < queues.size() - late) begin
        tags.push_back(base + BUCKET_WIDTH + urange(0, BUCKET_WIDTH - 1));
        depths.push_back(urange(1, 3));
        incs.push_back(urange(1, BUCKET_WIDTH));
      end else begin
        tags.push_back(base + urange(0, 300));
        depths.push_back(urange(1, 2));
        incs.push_back(urange(1, 1000));
      end
    end
    noise_rate = 100 * urange(0, 5);
    if (noise_rate == 0) begin
      noise = -1;
    end else begin
      queues.push_front(noise);
      tags.push_front(base + 3 * BUCKET_WIDTH);
      depths.push_front(0);
      incs.push_front(1);
    end
    held_lead_in(queues, tags);
    held_let_go(3, round, queues, depths, incs, length_max, noise, noise_rate);
  endtask

  // Kind e, a tie with a queue on its way to the calendar. The table holds
  // queue A at tag 8,000 - 500 r in round r, B at 9,000 and AFT_ENTRIES - 2
  // queues from 9,500 up, and C at 150 above A waits in the calendar. A's
  // grant sends it to the calendar with F = 9,000, a bucket above C, and
  // leaves the table room for C. Once C's only command has gone, B must
  // wait for A, which has the lower queue number at the same tag.
  task automatic held_transit(int round);
    int queues [$];
    int tags [$];
    int depths [$];
    int incs [$];
    wait_quiet(6000);
    held_restart();
    max_cycles = cycle + 20000;
    seed_random(seed * 4096 + 4 * 1024 + round);
    queues = '{100, 200};
    tags = '{8000 - 500 * round, 9000};
    depths = '{2, 1};
    incs = '{1000 + 500 * round, 1000};
    for (int i = 0; i < aft_entries - 2; i++) begin
      queues.push_back(400 + i);
      tags.push_back(9500 + 500 * i);
      depths.push_back(1);
      incs.push_back(1000);
    end
    queues.push_back(300);
    tags.push_back(8150 - 500 * round);
    depths.push_back(1);
    incs.push_back(1000);
    held_lead_in(queues, tags);
    held_let_go(4, round, queues, depths, incs, 40, -1, 0);
  endtask

  // Chains that the run takes, as first round and length. A chain starts
  // from a scheduler reset and its rounds carry their finish tags on, which
  // the faults need. Rounds 1293 to 1309 of kind c at 16 entries and 10000
  // to 10046 of kind a at 80 entries held a round that failed on the RTL of
  // 267ce9b at +seed=1. The others found none, and run a few rounds. Kinds
  // d and e start each round from a reset, so they run single rounds. Round
  // 128 of kind d failed on that RTL at 16 entries, and kind d is not run at
  // 80 entries, whose depths would not fit the staging buffer.
  task automatic held_chains(input int kind, output int firsts [$], output int lengths [$]);
    firsts = '{0};
    lengths = '{(aft_entries > 16) ? 3 : 6};
    if (kind == 3) begin
      firsts = '{128};
      lengths = '{(aft_entries == 16) ? 1 : 0};
    end
    if (kind == 4) begin
      lengths = '{3};
    end
    if (kind == 2 && aft_entries == 16) begin
      firsts = '{1293};
      lengths = '{17};
    end
    if (kind == 0 && aft_entries == 80) begin
      firsts = '{10000};
      lengths = '{47};
    end
  endtask

  task automatic held_rounds();
    int firsts [$];
    int lengths [$];
    int first;
    int count;
    int pool [$];
    string kinds;
    kinds = "abcde";
    void'($value$plusargs("held_kinds=%s", kinds));
    for (int k = 0; k < HELD_KINDS; k++) begin
      held_run[k] = 0;
      held_failed[k] = 0;
    end
    for (int n = 0; n < kinds.len(); n++) begin
      int kind;
      kind = int'(kinds[n]) - int'("a");
      if (kind < 0 || kind >= HELD_KINDS) begin
        continue;
      end

      // one chain from the plusargs, else the build's own list
      if ($value$plusargs("held_rounds=%d", count)) begin
        first = 0;
        void'($value$plusargs("held_first=%d", first));
        firsts = '{first};
        lengths = '{count};
      end else begin
        held_chains(kind, firsts, lengths);
      end
      foreach (firsts[c]) begin
        for (int r = 0; r < lengths[c]; r++) begin
          case (kind)
            3: held_load_wait(firsts[c] + r);
            4: held_transit(firsts[c] + r);
            default: held_round(kind, firsts[c] + r, r == 0, pool);
          endcase
        end
      end
    end
    $display("bucket order: held rounds failed: a %0d of %0d, b %0d of %0d, c %0d of %0d, d %0d of %0d, e %0d of %0d",
             held_failed[0], held_run[0], held_failed[1], held_run[1], held_failed[2], held_run[2], held_failed[3],
             held_run[3], held_failed[4], held_run[4]);
  endtask

  // More backlogged queues than entries, two commands each, all staged
  // while the scheduler is disabled. Each round draws its queues from a
  // pool twice that size, so they start from different finish tags.
  task automatic test_bucket_order();
    int pool [$];
    int chosen [$];
    int count;
    int rounds;
    int id;
    max_cycles = cycle + 24000;
    fair_start();
    fair_exact = 1;
    fair_bucket = 1;
    count = aft_entries + 8;
    rounds = (384 / count < 4) ? 4 : 384 / count;
    pick_queues(pool, 2 * count);
    foreach (pool[i]) begin
      queue_conn[pool[i]] = i % 4;
      fair_watch(pool[i]);
    end
    open_windows(0, 4, 30000);
    for (int r = 0; r < rounds; r++) begin
      cfg_write_wait(REG_CONTROL, 0);
      chosen = pool;
      shuffle_ints(chosen);
      for (int i = 0; i < count; i++) begin
        for (int j = 0; j < 2; j++) begin
          send_command(chosen[i], queue_conn[chosen[i]], urange(1, 40), urange(1, 1 << 20), 1, id);
        end
      end
      wait (pay_fifo.size() == 0 && pay_id < 0);
      wait_cycles(SETTLE_CYCLES);
      cfg_write(REG_CONTROL, 1);
      wait_quiet(6000);
    end

    // the prefetch against a lower bucket, as reported and in other orders
    prefetch_failed = 0;
    prefetch_order('{3, 1, 2, 4}, '{4, 2, 2});
    prefetch_order('{4, 3, 2, 1}, '{1, 1, 1});
    prefetch_order('{2, 4, 1, 3}, '{6, 3, 1});
    prefetch_order('{3, 4, 1, 2}, '{2, 5, 6});
    prefetch_order('{4, 1, 3, 2}, '{3, 6, 2});
    prefetch_order('{2, 3, 4, 1}, '{5, 1, 4});
    prefetch_order('{1, 2, 3, 4}, '{1, 4, 6});
    $display("bucket order: %0d of 7 prefetch cases failed", prefetch_failed);

    held_rounds();
    fair_report("bucket order");
  endtask

  // queues with payload held, and the depth of the untracked ones
  localparam int HELD_TRACKED = 16;
  localparam int HELD_UNTRACKED = 8;
  localparam int UNTRACKED_DEPTH = 4;

  // One round: queue 900 is staged deep at increment 10 beside queues 3 to
  // 5 at 100,000, and is let go while the pending table is full. Landings
  // of the untracked queues then arrive one every few cycles, so most of
  // 900's grants find one on its way to the queue word.
  task automatic untracked_round(int held_queues [$], int depth, int gap_low, int gap_high);
    int tracked_ids [$];
    int landing [$];
    int order [$];
    int untracked_ids [HELD_UNTRACKED][UNTRACKED_DEPTH];
    int queue;
    int id;

    // deep queue and large increments, landed with the scheduler off
    cfg_write_wait(REG_CONTROL, 0);
    for (int i = 0; i < depth; i++) begin
      send_command(900, 0, urange(1, 40), 10, 1, id);
    end
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 2; j++) begin
        send_command(3 + k, 1, urange(1, 40), 100000, 1, id);
      end
    end
    wait (cmd_fifo.size() == 0 && !cmd_busy && pay_fifo.size() == 0 && pay_id < 0);
    wait_cycles(20);

    // Payload held. The first 16 queues take every pending entry, so the
    // rest are untracked and their landings go through the queue words.
    for (int i = 0; i < HELD_TRACKED; i++) begin
      queue = held_queues[i];
      make_command(queue, queue_conn[queue], urange(1, 40), urange(1, 1 << 20), 1, id);
      post_read(id);
      tracked_ids.push_back(id);
    end
    for (int i = 0; i < HELD_UNTRACKED; i++) begin
      queue = held_queues[HELD_TRACKED + i];
      for (int j = 0; j < UNTRACKED_DEPTH; j++) begin
        make_command(queue, queue_conn[queue], urange(1, 40), urange(50000, 200000), 1, untracked_ids[i][j]);
        post_read(untracked_ids[i][j]);
      end
    end
    wait (cmd_fifo.size() == 0 && !cmd_busy);
    wait_cycles(SETTLE_CYCLES);

    // each queue's payload in order, the queues interleaved
    for (int j = 0; j < UNTRACKED_DEPTH; j++) begin
      order.delete();
      for (int i = 0; i < HELD_UNTRACKED; i++) begin
        order.push_back(i);
      end
      shuffle_ints(order);
      foreach (order[i]) begin
        landing.push_back(untracked_ids[order[i]][j]);
      end
    end

    // untracked landings while queue 900 is granted
    cfg_write(REG_CONTROL, 1);
    wait (control_enable);
    wait_cycles(urange(4, 12));
    foreach (landing[i]) begin
      stage(landing[i]);
      wait_cycles(urange(gap_low, gap_high));
    end

    // The tracked queues land only once queue 900 has left, so that the
    // backlog fits the table while its grants are judged.
    while (queue_list[900].size() > 0) begin
      @(posedge sched_clk);
    end
    foreach (tracked_ids[i]) begin
      stage(tracked_ids[i]);
    end
    wait_quiet(6000);
  endtask

  // A round with a landing every four cycles, then three with random gaps
  // and depths, each with its own untracked queues.
  task automatic test_untracked_order();
    int held_queues [$];
    int gap;
    max_cycles = cycle + 12000;
    fair_start();
    fair_exact = 1;
    queue_conn[900] = 0;
    fair_watch(900);
    for (int k = 0; k < 3; k++) begin
      queue_conn[3 + k] = 1;
      fair_watch(3 + k);
    end
    pick_queues(held_queues, HELD_TRACKED + HELD_UNTRACKED);
    foreach (held_queues[i]) begin
      queue_conn[held_queues[i]] = 2 + i % 4;
      fair_watch(held_queues[i]);
    end
    open_windows(0, 6, 60000);

    untracked_round(held_queues, 96, 4, 4);
    for (int r = 0; r < 3; r++) begin
      shuffle_ints(held_queues);
      gap = urange(2, 5);
      untracked_round(held_queues, urange(64, 112), gap, gap + urange(0, 3));
    end
    if (fair_judged < 100) begin
      fail($sformatf("untracked order: only %0d of %0d grants judged", fair_judged, fair_grants));
    end
    fair_report("untracked order");
  endtask

  // Payload order breach on one queue: L (1,700 bytes), A and B accepted in
  // three cycles, L lands from the fourth, then B and A land at the offsets
  // given from L's acceptance, and C is accepted and lands after them.
  task automatic breach_pattern(int queue, int conn, int b_at, int a_at, int c_at);
    int long_id;
    int a;
    int b;
    int late;
    longint start;
    make_command(queue, conn, 1700, urange(1, 5000), 1, long_id);
    post_read(long_id);
    make_command(queue, conn, 64, urange(1, 5000), 1, a);
    post_read(a);
    make_command(queue, conn, 64, urange(1, 5000), 1, b);
    post_read(b);
    make_command(queue, conn, 64, urange(1, 5000), 1, late);
    wait (c_state[long_id] >= ST_ACCEPTED);
    start = c_t_accept[long_id];
    c_pay_at[long_id] = start + 3;
    c_pay_at[a] = start + a_at - 1;
    c_pay_at[b] = start + b_at - 1;
    stage(long_id);
    if (b_at < a_at) begin
      stage(b);
      stage(a);
    end else begin
      stage(a);
      stage(b);
    end
    while (cycle < start + c_at - 1) begin
      @(posedge sched_clk);
    end
    post_read(late);
    stage(late);
    while (c_state[late] < ST_RELEASED) begin
      @(posedge sched_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("breach on queue %0d (B at %0d, A at %0d): its commands not sent after 3000 cycles",
                       queue, b_at, a_at));
        report_outstanding();
        break;
      end
    end
    if (trace) begin
      $display("%0d: breach on queue %0d: L staged %0d, started %0d, B staged %0d, A staged %0d", cycle, queue,
               c_t_staged[long_id] - start, c_t_first[long_id] - start, c_t_staged[b] - start,
               c_t_staged[a] - start);
    end
  endtask

  task automatic test_order_breach();
    int queues [$];
    int queue;
    int b_at;
    int a_at;
    max_cycles = cycle + 16000;
    cfg_write(REG_CONTROL, 1);
    open_windows(0, 4, 30000);

    // the pattern as given, then B and A moved across L's grant
    breach_pattern(221, 0, 52, 53, 55);
    wait_quiet(3000);
    cfg_check(REG_ORDER_COUNT);
    for (int k = 0; k <= 20; k++) begin
      queue = unused_queue(240 + 8 * k);
      breach_pattern(queue, 0, 32 + 2 * k, 33 + 2 * k + k % 3, 36 + 2 * k + k % 3);
      wait_quiet(3000);
      cfg_check(REG_ORDER_COUNT);
    end

    // with in-order traffic on other queues and connections
    pick_queues(queues, 6);
    start_feeder(queues, 3, 1, 3000, 700, 1, 3);
    for (int k = 0; k < 16; k++) begin
      queue = unused_queue(500 + 8 * k);
      b_at = urange(30, 72);
      a_at = b_at + urange(-2, 6);
      a_at = (a_at == b_at) ? b_at + 1 : a_at;
      breach_pattern(queue, 0, b_at, a_at, ((a_at > b_at) ? a_at : b_at) + urange(1, 4));
    end
    stop_feeder();
    wait_quiet(6000);
    cfg_check(REG_ORDER_COUNT);
  endtask

  // Tests whose payload lands out of the order of the read commands of a
  // connection on purpose
  function automatic bit lands_out_of_order(string name);
    case (name)
      "split_reads", "order_breach", "order_count", "bucket_order", "untracked_order": return 1;
      default: return 0;
    endcase
  endfunction

  // Tests that must park queues send each payload once its command is
  // accepted, because a data mover that keeps the fetch credit rule never
  // lets a queue park.
  function automatic bit keeps_fetch_rule(string name);
    case (name)
      "stale_tags", "credit", "registers", "parked_walk", "walk_yield": return 0;
      default: return 1;
    endcase
  endfunction

  // ---------------------------------------------------------------

  initial begin
    string tests [$];
    int from;
    wait (period_ns > 0.0);
    #0.01;
    start_up();
    check_golden();

    // a comma-separated list of tests, run one after another
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (tests[i]) begin
      if (i > 0) begin
        next_test(i);
      end
      fetch_rule = !free_mover && keeps_fetch_rule(tests[i]);
      current_test = tests[i];
      case (tests[i])
        "workload": test_workload();
        "single_queue": test_single_queue();
        "exact_order": test_exact_order();
        "stale_tags": test_stale_tags();
        "split_reads": test_split_reads();
        "credit": test_credit();
        "max_pdu": test_max_pdu();
        "registers": test_registers();
        "calendar": test_calendar();
        "resets": test_resets();
        "mixed": test_mixed();
        "parked_walk": test_parked_walk();
        "walk_yield": test_walk_yield();
        "split_flags": test_split_flags();
        "order_count": test_order_count();
        "blocked_connections": test_blocked_connections();
        "fair_order": test_fair_order();
        "bucket_order": test_bucket_order();
        "untracked_order": test_untracked_order();
        "order_breach": test_order_breach();
        default: fail($sformatf("no run named %s", tests[i]));
      endcase
    end
    final_checks();
    finish_run();
  end

endmodule
