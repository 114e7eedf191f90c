// Command contexts, one 128-bit word for each of 2,048 slots in eight banks.
// Two update ports change a slot's word by read-modify-write: the link port
// writes its next link, sets its first-unstaged mark, or both, and the unit
// port writes its first staging unit. Each update keeps its slot and value in
// a hold entry until its word is written, and a read that meets a held link
// or unit gets that field patched on its way out.
// The modified word goes back as the read data returns. When a read takes
// the bank in that cycle, the update is done again from its hold entry by a
// retry lane. Each cycle every bank serves one access, by priority: refill
// read, returning update, transmit read, intake write, retry read, unit
// read, link read, except that a unit read that can be taken goes ahead of
// the retry. A chained refill reads the slot named by the link in the
// refill word returning in the same cycle.
module txs_context_store
  import txs_pkg::*;
(
  input  logic         sched_clk,
  input  logic         scan_en,
  input  logic         sched_rst_q,

  // intake write
  input  logic         ctx_wr_valid,
  output logic         ctx_wr_ready,
  input  logic [10:0]  ctx_wr_slot,
  input  logic [127:0] ctx_wr_data,
  input  logic         ctx_wr_link_wait,

  // refill and queue-state reads
  input  logic         ctx_rf_valid,
  output logic         ctx_rf_ready,
  input  logic [10:0]  ctx_rf_slot,
  input  logic         ctx_rf_chain,
  input  logic         ctx_rf_fwd_valid,
  input  logic [10:0]  ctx_rf_fwd_next,
  output logic         ctx_rf_rvalid,
  output logic [127:0] ctx_rf_rdata,

  // transmit reads
  input  logic         ctx_tx_valid,
  output logic         ctx_tx_ready,
  input  logic [10:0]  ctx_tx_slot,
  output logic         ctx_tx_rvalid,
  output logic [127:0] ctx_tx_rdata,

  // next-link updates
  input  logic         ctx_link_valid,
  output logic         ctx_link_ready,
  input  logic [10:0]  ctx_link_slot,
  input  logic [10:0]  ctx_link_next,
  input  logic         ctx_link_mark,
  input  logic         ctx_link_mark_only,

  // first-unit updates, answered with the word as it was
  input  logic         ctx_unit_valid,
  output logic         ctx_unit_ready,
  input  logic [10:0]  ctx_unit_slot,
  input  logic [7:0]   ctx_unit_value,
  output logic         ctx_unit_rvalid,
  output logic [127:0] ctx_unit_rdata
);

  localparam int BANKS = 8;
  localparam int PER_LANE = 4;
  localparam int HOLDS = 2 * PER_LANE;
  localparam int HW = $clog2(HOLDS);
  localparam int LANES = 3;
  localparam int LINK = 0;
  localparam int UNIT = 1;
  localparam int RETRY = 2;
  localparam int NEXT_BITS = SLOT_BITS + 1;

  // new requests, link first
  logic [1:0]  req_valid;
  logic [10:0] req_slot [2];
  logic [10:0] req_value [2];
  logic [2:0]  req_bank [2];
  logic [1:0]  req_free;
  logic [1:0]  req_ready;
  logic [1:0]  req_accept;
  logic [1:0]  req_read;

  assign req_valid = {ctx_unit_valid, ctx_link_valid};
  assign req_slot[LINK] = ctx_link_slot;
  assign req_slot[UNIT] = ctx_unit_slot;
  assign req_value[LINK] = ctx_link_next;
  assign req_value[UNIT] = {3'b000, ctx_unit_value};
  assign req_bank[LINK] = ctx_link_slot[2:0];
  assign req_bank[UNIT] = ctx_unit_slot[2:0];

  // hold entries, link lane in 0 to 3 and unit lane in 4 to 7
  logic [HOLDS-1:0] hold_busy_q;
  logic [HOLDS-1:0] hold_retry_q;
  logic [10:0]      hold_slot_q [HOLDS];
  logic [10:0]      hold_value_q [HOLDS];
  logic [PER_LANE-1:0] hold_mark_q;
  logic [PER_LANE-1:0] hold_mark_only_q;
  logic [HOLDS-1:0] hold_done;
  logic [HOLDS-1:0] hold_again;
  logic [HOLDS-1:0] tx_match;
  logic [HOLDS-1:0] wr_match;
  logic [HOLDS-1:0] rf_match;
  logic [HOLDS-1:0] req_match [2];
  logic [HW-1:0]    hold_alloc [2];
  logic [1:0]       hold_any_free;

  // retry candidate
  logic             retry_valid_q;
  logic [HW-1:0]    retry_entry_q;
  logic [2:0]       retry_bank_q;
  logic [7:0]       retry_addr_q;
  logic [HOLDS-1:0] retry_pool;
  logic [HW-1:0]    retry_pick;
  logic [10:0]      retry_pick_slot;
  logic             retry_load;

  // requests by bank
  logic [10:0]      rf_slot;
  logic [10:0]      rf_next;
  logic             wr_ok;
  logic [BANKS-1:0] rf_at;
  logic [BANKS-1:0] ret_q;
  logic [BANKS-1:0] tx_at;
  logic [BANKS-1:0] wr_at;
  logic [BANKS-1:0] retry_q;
  logic [BANKS-1:0] unit_at;
  logic [BANKS-1:0] link_at;
  logic [BANKS-1:0] high_taken;
  logic [BANKS-1:0] tx_sel;
  logic [BANKS-1:0] wr_sel;
  logic [BANKS-1:0] own_sel;
  logic [BANKS-1:0] retry_sel;
  logic [BANKS-1:0] unit_pre;
  logic [BANKS-1:0] unit_sel;
  logic [BANKS-1:0] link_sel;
  logic [7:0]       ret_addr_q [BANKS];
  logic [7:0]       own_addr [BANKS];
  logic [7:0]       other_addr [BANKS];
  logic [10:0]      ret_value [BANKS];
  logic [BANKS-1:0] ret_link;
  logic [BANKS-1:0] ret_mark;
  logic [BANKS-1:0] ret_unit;

  // macro ports
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [127:0]     bank_wdata [BANKS];
  logic [127:0]     bank_rdata [BANKS];

  // update lanes, one read-modify-write each in flight per stage
  logic [LANES-1:0] lane_go;
  logic [LANES-1:0] upd_valid_q1;
  logic [LANES-1:0] upd_valid_q2;
  logic [2:0]       upd_bank_q1 [LANES];
  logic [2:0]       upd_bank_q2 [LANES];
  logic [HW-1:0]    upd_entry_q1 [LANES];
  logic [HW-1:0]    upd_entry_q2 [LANES];
  logic [LANES-1:0] ret_go;

  // read pipelines
  logic                   rf_valid_q1;
  logic                   rf_valid_q2;
  logic [2:0]             rf_bank_q1;
  logic [10:0]            rf_slot_q1;
  logic [HOLDS-1:0]       busy_prev_q;
  logic [BANKS-1:0]       rf_pick_q2;
  logic [BANKS-1:0]       rf_next_pick_q2;
  logic                   rf_link_q2;
  logic                   rf_unit_q2;
  logic [10:0]            rf_next_q2;
  logic [UNIT_BITS-1:0]   rf_unit_value_q2;
  logic                   tx_valid_q1;
  logic                   tx_valid_q2;
  logic [2:0]             tx_bank_q1;
  logic [HOLDS-1:0]       tx_match_q1;
  logic [BANKS-1:0]       tx_pick_q2;
  logic                   tx_link_q2;
  logic                   tx_unit_q2;
  logic [10:0]            tx_value_q2;

  // A chained refill reads the slot that the link in its own returning read
  // data names. Every select on that link is a flop, so the link passes one
  // AND-OR and one select before the bank decode.
  assign rf_slot = ctx_rf_chain ? rf_next : ctx_rf_slot;

  // slot matches against the hold entries
  always_comb begin
    for (int e = 0; e < HOLDS; e++) begin
      tx_match[e] = hold_busy_q[e] & (hold_slot_q[e] == ctx_tx_slot);
      wr_match[e] = hold_busy_q[e] & (hold_slot_q[e] == ctx_wr_slot);
      for (int l = 0; l < 2; l++) begin
        req_match[l][e] = hold_busy_q[e] & (hold_slot_q[e] == req_slot[l]);
      end
    end
  end

  // free entry of each lane, from flops alone
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      hold_alloc[l] = HW'(l * PER_LANE);
      hold_any_free[l] = 1'b0;
      for (int e = PER_LANE - 1; e >= 0; e--) begin
        if (!hold_busy_q[l * PER_LANE + e]) begin
          hold_alloc[l] = HW'(l * PER_LANE + e);
          hold_any_free[l] = 1'b1;
        end
      end
      req_free[l] = hold_any_free[l] & (req_match[l] == '0);
    end
  end

  // The intake write waits while a link of the slot's last command is held
  // here or still queued in the queue state, so that link never lands in
  // the new word.
  assign wr_ok = ctx_wr_valid & (wr_match == '0) & !ctx_wr_link_wait;

  // Each request is decoded to its bank first. The write-back of a returning
  // update and the retry come from flops that were loaded a cycle ahead.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rf_at[b] = ctx_rf_valid & (rf_slot[2:0] == 3'(b));
      tx_at[b] = ctx_tx_valid & (ctx_tx_slot[2:0] == 3'(b));
      wr_at[b] = wr_ok & (ctx_wr_slot[2:0] == 3'(b));
      unit_at[b] = ctx_unit_valid & (ctx_unit_slot[2:0] == 3'(b));
      link_at[b] = ctx_link_valid & (ctx_link_slot[2:0] == 3'(b));
    end
  end

  // Grants below the refill, one-hot in each bank. A unit read that cannot
  // be taken leaves the bank to the retry, because the retry may be what
  // frees the unit's entry. A unit or link read that its port does not take
  // still reads the macro, which is harmless because nothing uses the data.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      high_taken[b] = ret_q[b] | tx_at[b] | wr_at[b];
      tx_sel[b] = tx_at[b] & !ret_q[b];
      wr_sel[b] = wr_at[b] & !ret_q[b] & !tx_at[b];
      retry_sel[b] = retry_q[b] & !high_taken[b] & !(unit_at[b] & req_free[UNIT]);
      own_sel[b] = ret_q[b] | retry_sel[b];
      unit_pre[b] = (ctx_unit_slot[2:0] == 3'(b)) & !high_taken[b] & !(retry_q[b] & !req_free[UNIT]);
      unit_sel[b] = ctx_unit_valid & unit_pre[b];
      link_sel[b] = !high_taken[b] & !retry_q[b] & !unit_at[b];
    end
  end

  // The address is picked by a chain in priority order, so each level tests
  // only its own request. The unit port's valid arrives late, so the unit is
  // picked last, just inside the refill, with every request that can beat
  // it folded into unit_pre.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      own_addr[b] = ret_q[b] ? ret_addr_q[b] : retry_addr_q;
      if (tx_sel[b]) begin
        other_addr[b] = ctx_tx_slot[10:3];
      end else if (wr_at[b] && !ret_q[b]) begin
        other_addr[b] = ctx_wr_slot[10:3];
      end else if (ret_q[b] || retry_q[b]) begin
        other_addr[b] = own_addr[b];
      end else begin
        other_addr[b] = ctx_link_slot[10:3];
      end
    end
  end

  // port readies
  always_comb begin
    req_ready[UNIT] = 1'b0;
    req_ready[LINK] = 1'b0;
    ctx_wr_ready = 1'b0;
    ctx_tx_ready = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (req_bank[UNIT] == 3'(b)) begin
        req_ready[UNIT] = !high_taken[b] & !rf_at[b];
      end
      if (req_bank[LINK] == 3'(b)) begin
        req_ready[LINK] = !high_taken[b] & !retry_q[b] & !unit_at[b];
      end
      if (ctx_wr_slot[2:0] == 3'(b)) begin
        ctx_wr_ready = wr_at[b] & !ret_q[b] & !tx_at[b] & !rf_at[b];
      end
      if (ctx_tx_slot[2:0] == 3'(b)) begin
        ctx_tx_ready = !ret_q[b] & !rf_at[b];
      end
    end
    req_ready[UNIT] = req_ready[UNIT] & req_free[UNIT];
    req_ready[LINK] = req_ready[LINK] & req_free[LINK] & !(ctx_unit_valid & (ctx_unit_slot == ctx_link_slot));
    // A transmit read of the slot that the refill reads in the same cycle
    // shares the refill's macro read, which happens at every grant of a queue.
    ctx_tx_ready = ctx_tx_ready | (ctx_rf_valid & (rf_slot == ctx_tx_slot));
    for (int l = 0; l < 2; l++) begin
      req_accept[l] = req_valid[l] & req_ready[l];
      req_read[l] = req_accept[l] & !rf_at[req_bank[l]];
    end
  end

  assign ctx_link_ready = req_ready[LINK];
  assign ctx_unit_ready = req_ready[UNIT];
  assign ctx_rf_ready = 1'b1;

  // An update's word goes back in the cycle its read data returns, on the
  // bank it read, which no other update read can hold then.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ret_link[b] = 1'b0;
      ret_mark[b] = 1'b0;
      ret_unit[b] = 1'b0;
      ret_value[b] = hold_value_q[upd_entry_q2[RETRY]];
      for (int l = 0; l < LANES; l++) begin
        if (upd_valid_q2[l] && upd_bank_q2[l] == 3'(b)) begin
          ret_value[b] = hold_value_q[upd_entry_q2[l]];
          if (upd_entry_q2[l] < HW'(PER_LANE)) begin
            ret_link[b] = ~hold_mark_only_q[upd_entry_q2[l][HW-2:0]];
            ret_mark[b] = hold_mark_q[upd_entry_q2[l][HW-2:0]];
          end else begin
            ret_unit[b] = 1'b1;
          end
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      ret_go[l] = upd_valid_q2[l] & !rf_at[upd_bank_q2[l]];
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      ret_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        ret_q[b] <= 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (upd_valid_q1[l] && upd_bank_q1[l] == 3'(b)) begin
            ret_q[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (upd_valid_q1[l] && upd_bank_q1[l] == 3'(b)) begin
          ret_addr_q[b] <= hold_slot_q[upd_entry_q1[l]][10:3];
        end
      end
    end
  end

  // Macro inputs. A returning update writes back the word it read, which is
  // still in the bank's read register, with its one field replaced.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = rf_at[b] | ret_q[b] | tx_at[b] | wr_at[b] | retry_q[b] | unit_at[b] | link_at[b];
      bank_we[b] = !rf_at[b] & (ret_q[b] | wr_sel[b]);
      bank_addr[b] = rf_at[b] ? rf_slot[10:3] : ctx_unit_valid ? (unit_pre[b] ? ctx_unit_slot[10:3] : other_addr[b]) : other_addr[b];
      bank_wdata[b] = ret_q[b] ? bank_rdata[b] : ctx_wr_data;
      if (ret_link[b]) begin
        bank_wdata[b][CTX_NEXT_LSB +: NEXT_BITS] = {1'b1, ret_value[b]};
      end
      if (ret_mark[b]) begin
        bank_wdata[b][CTX_MARK_BIT] = 1'b1;
      end
      if (ret_unit[b]) begin
        bank_wdata[b][CTX_UNIT_LSB +: UNIT_BITS] = ret_value[b][UNIT_BITS-1:0];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    txs_sram_256x128 u_ram (
      .clk   (sched_clk),
      .scan_en (scan_en),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // update lanes
  assign lane_go[LINK] = req_read[LINK];
  assign lane_go[UNIT] = req_read[UNIT];
  assign lane_go[RETRY] = |(retry_sel & ~rf_at);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      upd_valid_q1 <= '0;
      upd_valid_q2 <= '0;
    end else begin
      upd_valid_q1 <= lane_go;
      upd_valid_q2 <= upd_valid_q1;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int l = 0; l < 2; l++) begin
      upd_bank_q1[l] <= req_bank[l];
      upd_entry_q1[l] <= hold_alloc[l];
    end
    upd_bank_q1[RETRY] <= retry_bank_q;
    upd_entry_q1[RETRY] <= retry_entry_q;
    for (int l = 0; l < LANES; l++) begin
      upd_bank_q2[l] <= upd_bank_q1[l];
      upd_entry_q2[l] <= upd_entry_q1[l];
    end
  end

  // The retry candidate is the lowest entry that waits for a retry, and it
  // is found a cycle before it can go, so its bank and address reach the
  // macros from flops. Next cycle's lowest is the candidate itself unless
  // it goes now, in which case it is the lowest of the others, and an
  // update that loses its bank to the refill now joins them. Every index
  // compare is made from flops, and the late go and loss signals only pick
  // among three candidates. At most one update loses a bank in a cycle,
  // because the refill takes one bank.
  localparam int SOURCES = LANES + 1;

  logic [SOURCES-1:0] lose;
  logic [HW-1:0]      lose_index [SOURCES];
  logic [10:0]        lose_slots [SOURCES];
  logic [SOURCES-1:0] lose_below_kept;
  logic [SOURCES-1:0] lose_below_rest;
  logic               lose_any;
  logic [HW-1:0]      lose_entry;
  logic [10:0]        lose_slot;
  logic               lose_first;
  logic               rest_any;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lose[l] = upd_valid_q2[l] & !ret_go[l];
      lose_index[l] = upd_entry_q2[l];
      lose_slots[l] = hold_slot_q[upd_entry_q2[l]];
    end
    lose[LANES] = req_accept[LINK] & !req_read[LINK];
    lose_index[LANES] = hold_alloc[LINK];
    lose_slots[LANES] = ctx_link_slot;
    for (int s = 0; s < SOURCES; s++) begin
      lose_below_kept[s] = !retry_valid_q | (lose_index[s] < retry_entry_q);
      lose_below_rest[s] = !rest_any | (lose_index[s] < retry_pick);
    end
    lose_any = lose != '0;
    lose_entry = '0;
    lose_slot = '0;
    lose_first = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (lose[s]) begin
        lose_entry = lose_index[s];
        lose_slot = lose_slots[s];
        lose_first = lane_go[RETRY] ? lose_below_rest[s] : lose_below_kept[s];
      end
    end
  end

  always_comb begin
    retry_pool = hold_retry_q;
    if (retry_valid_q) begin
      retry_pool[retry_entry_q] = 1'b0;
    end
    rest_any = retry_pool != '0;
    retry_pick = '0;
    for (int e = HOLDS - 1; e >= 0; e--) begin
      if (retry_pool[e]) begin
        retry_pick = HW'(e);
      end
    end
    retry_pick_slot = hold_slot_q[retry_pick];
  end

  assign retry_load = lane_go[RETRY] | lose_any;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      retry_valid_q <= 1'b0;
      retry_q <= '0;
    end else if (retry_load) begin
      if (lose_any && lose_first) begin
        retry_valid_q <= 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          retry_q[b] <= lose_slot[2:0] == 3'(b);
        end
      end else if (lane_go[RETRY]) begin
        retry_valid_q <= rest_any;
        for (int b = 0; b < BANKS; b++) begin
          retry_q[b] <= rest_any & (retry_pick_slot[2:0] == 3'(b));
        end
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (lose_any && lose_first) begin
      retry_entry_q <= lose_entry;
      retry_bank_q <= lose_slot[2:0];
      retry_addr_q <= lose_slot[10:3];
    end else if (lane_go[RETRY]) begin
      retry_entry_q <= retry_pick;
      retry_bank_q <= retry_pick_slot[2:0];
      retry_addr_q <= retry_pick_slot[10:3];
    end
  end

  // hold entries
  always_comb begin
    hold_done = '0;
    hold_again = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < HOLDS; e++) begin
        if (upd_valid_q2[l] && upd_entry_q2[l] == HW'(e)) begin
          hold_done[e] = hold_done[e] | ret_go[l];
          hold_again[e] = hold_again[e] | !ret_go[l];
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (req_accept[l] && !req_read[l]) begin
        hold_again[hold_alloc[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      hold_busy_q <= '0;
      hold_retry_q <= '0;
    end else begin
      for (int e = 0; e < HOLDS; e++) begin
        if (hold_done[e]) begin
          hold_busy_q[e] <= 1'b0;
        end
        for (int l = 0; l < 2; l++) begin
          if (req_accept[l] && hold_alloc[l] == HW'(e)) begin
            hold_busy_q[e] <= 1'b1;
          end
        end
        if (hold_again[e]) begin
          hold_retry_q[e] <= 1'b1;
        end else if (lane_go[RETRY] && retry_entry_q == HW'(e)) begin
          hold_retry_q[e] <= 1'b0;
        end
      end
    end
  end

  // The free entry takes every offered update, which keeps the late
  // acceptance off these enables. It is not read until it is busy.
  always_ff @(posedge sched_clk) begin
    for (int e = 0; e < PER_LANE; e++) begin
      if (ctx_link_valid & hold_any_free[LINK] & (hold_alloc[LINK] == HW'(e))) begin
        hold_mark_q[e] <= ctx_link_mark;
        hold_mark_only_q[e] <= ctx_link_mark_only;
      end
    end
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < PER_LANE; e++) begin
        if (req_valid[l] & hold_any_free[l] & (hold_alloc[l] == HW'(l * PER_LANE + e))) begin
          hold_slot_q[l * PER_LANE + e] <= req_slot[l];
          hold_value_q[l * PER_LANE + e] <= req_value[l];
        end
      end
    end
  end

  // read pipelines
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      rf_valid_q1 <= 1'b0;
      rf_valid_q2 <= 1'b0;
      tx_valid_q1 <= 1'b0;
      tx_valid_q2 <= 1'b0;
      busy_prev_q <= '0;
    end else begin
      rf_valid_q1 <= ctx_rf_valid;
      rf_valid_q2 <= rf_valid_q1;
      tx_valid_q1 <= ctx_tx_valid & ctx_tx_ready;
      tx_valid_q2 <= tx_valid_q1;
      busy_prev_q <= hold_busy_q;
    end
  end

  always_ff @(posedge sched_clk) begin
    rf_bank_q1 <= rf_slot[2:0];
    rf_slot_q1 <= rf_slot;
    tx_bank_q1 <= ctx_tx_slot[2:0];
    tx_match_q1 <= tx_match;
  end

  // The late refill slot is compared with the hold entries a cycle after its
  // read, against the entries that were busy in the read's cycle. Their slots
  // and values cannot change in between, because only a free entry is
  // written.
  always_comb begin
    for (int e = 0; e < HOLDS; e++) begin
      rf_match[e] = busy_prev_q[e] & (hold_slot_q[e] == rf_slot_q1);
    end
  end

  logic [10:0] rf_value;
  logic [10:0] tx_value;
  logic        rf_link;
  logic [PER_LANE-1:0] rf_link_held;
  logic [PER_LANE-1:0] tx_link_held;

  // The refill and transmit reads do not use the mark, so a held mark alone
  // patches nothing.
  assign rf_link_held = rf_match[PER_LANE-1:0] & ~hold_mark_only_q;
  assign tx_link_held = tx_match_q1[PER_LANE-1:0] & ~hold_mark_only_q;

  always_comb begin
    rf_value = '0;
    tx_value = '0;
    for (int e = 0; e < HOLDS; e++) begin
      rf_value = rf_value | ({11{rf_match[e]}} & hold_value_q[e]);
      tx_value = tx_value | ({11{tx_match_q1[e]}} & hold_value_q[e]);
    end
  end

  // A link still on its way to the link port is given for the refill read
  // of its slot a cycle after the read, and it is put in ahead of a held one.
  assign rf_link = ctx_rf_fwd_valid | (|rf_link_held);

  // A read of a held slot takes the bank's word with the held field put in.
  // The bank and the patch of each read are decoded a cycle ahead, so the
  // read data passes one AND-OR and, in the patched field, one select.
  always_ff @(posedge sched_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      rf_pick_q2[b] <= rf_bank_q1 == 3'(b);
      rf_next_pick_q2[b] <= (rf_bank_q1 == 3'(b)) & !rf_link;
      tx_pick_q2[b] <= tx_bank_q1 == 3'(b);
    end
    rf_link_q2 <= rf_link;
    rf_unit_q2 <= |rf_match[HOLDS-1:PER_LANE];
    tx_link_q2 <= |tx_link_held;
    tx_unit_q2 <= |tx_match_q1[HOLDS-1:PER_LANE];
    rf_next_q2 <= ctx_rf_fwd_valid ? ctx_rf_fwd_next : rf_value;
    rf_unit_value_q2 <= rf_value[UNIT_BITS-1:0];
    tx_value_q2 <= tx_value;
  end

  // the link field of the refill word takes its patch inside the AND-OR
  always_comb begin
    rf_next = rf_next_q2 & {11{rf_link_q2}};
    for (int b = 0; b < BANKS; b++) begin
      rf_next = rf_next | (bank_rdata[b][CTX_NEXT_LSB +: SLOT_BITS] & {11{rf_next_pick_q2[b]}});
    end
  end

  always_comb begin
    ctx_rf_rdata = '0;
    ctx_tx_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      ctx_rf_rdata = ctx_rf_rdata | (bank_rdata[b] & {128{rf_pick_q2[b]}});
      ctx_tx_rdata = ctx_tx_rdata | (bank_rdata[b] & {128{tx_pick_q2[b]}});
    end
    ctx_rf_rdata[CTX_NEXT_LSB +: SLOT_BITS] = rf_next;
    if (rf_link_q2) begin
      ctx_rf_rdata[CTX_NEXT_VALID_BIT] = 1'b1;
    end
    if (rf_unit_q2) begin
      ctx_rf_rdata[CTX_UNIT_LSB +: UNIT_BITS] = rf_unit_value_q2;
    end
    if (tx_link_q2) begin
      ctx_tx_rdata[CTX_NEXT_LSB +: NEXT_BITS] = {1'b1, tx_value_q2};
    end
    if (tx_unit_q2) begin
      ctx_tx_rdata[CTX_UNIT_LSB +: UNIT_BITS] = tx_value_q2[UNIT_BITS-1:0];
    end
  end

  assign ctx_rf_rvalid = rf_valid_q2;
  assign ctx_tx_rvalid = tx_valid_q2;

  // the unit port's answer is the word as read, before its own change
  assign ctx_unit_rvalid = upd_valid_q2[UNIT];
  assign ctx_unit_rdata = bank_rdata[upd_bank_q2[UNIT]];

  // checks
  logic [4:0] bank_grants [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_grants[b] = {tx_sel[b], wr_sel[b], own_sel[b], unit_sel[b], link_sel[b]};
    end
  end

  // Both lanes patch through one value bus, so two busy entries on one slot
  // would mix their values even when they belong to different lanes. The
  // read checks wait for their read's valid, because an idle port's slot
  // may be unknown.
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      for (int e = 0; e < HOLDS; e++) begin
        for (int f = e + 1; f < HOLDS; f++) begin
          assert (!(hold_busy_q[e] & hold_busy_q[f] & (hold_slot_q[e] == hold_slot_q[f])));
        end
      end
      for (int l = 0; l < 2; l++) begin
        assert (!(req_accept[l] & (req_match[l] != '0)));
      end
      assert (!(&req_accept & (ctx_link_slot == ctx_unit_slot)));
      assert (!(rf_valid_q1 & ((rf_match & (rf_match - 1'b1)) != '0)));
      assert (!(ctx_tx_valid & ctx_tx_ready & ((tx_match & (tx_match - 1'b1)) != '0)));
      assert ((hold_retry_q & ~hold_busy_q) == '0);
      assert (!(retry_valid_q & !hold_retry_q[retry_entry_q]));
      assert ((lose & (lose - 1'b1)) == '0);
      assert (!(retry_valid_q & (hold_retry_q & ((HOLDS'(1) << retry_entry_q) - 1'b1)) != '0));
      assert (!(!retry_valid_q & (hold_retry_q != '0)));
      for (int b = 0; b < BANKS; b++) begin
        assert ((bank_grants[b] & (bank_grants[b] - 1'b1)) == '0);
      end
      assert (!(lane_go[UNIT] & !unit_sel[req_bank[UNIT]]));
      assert (!(lane_go[LINK] & !link_sel[req_bank[LINK]]));
      assert (!(ctx_wr_valid & ctx_wr_ready & !wr_sel[ctx_wr_slot[2:0]]));
    end
  end

endmodule
