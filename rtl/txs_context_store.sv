// Command contexts, one 128-bit word for each of 2,048 slots in eight banks.
// Two update ports change one field each by read-modify-write: the link port
// writes a slot's next link and the unit port its first staging unit. The
// modified word is written back as soon as the read data returns, and only
// when a read takes the bank in that cycle does it wait in one of the port's
// four hold entries for a write-back lane of its own. A read that hits a
// held slot returns the held word. Each cycle every bank serves one access,
// by priority: refill read, transmit read, returning update, intake write,
// waiting write-backs, unit read, link read.
module txs_context_store
  import txs_pkg::*;
(
  input  logic         sched_clk,
  input  logic         sched_rst_q,

  // intake write
  input  logic         ctx_wr_valid,
  output logic         ctx_wr_ready,
  input  logic [10:0]  ctx_wr_slot,
  input  logic [127:0] ctx_wr_data,

  // refill and queue-state reads
  input  logic         ctx_rf_valid,
  output logic         ctx_rf_ready,
  input  logic [10:0]  ctx_rf_slot,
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

  // first-unit updates, answered with the word as it was
  input  logic         ctx_unit_valid,
  output logic         ctx_unit_ready,
  input  logic [10:0]  ctx_unit_slot,
  input  logic [7:0]   ctx_unit_value,
  output logic         ctx_unit_rvalid,
  output logic [127:0] ctx_unit_rdata
);

  localparam int BANKS = 8;
  localparam int LANES = 2;
  localparam int PER_LANE = 4;
  localparam int HOLDS = LANES * PER_LANE;
  localparam int LINK = 0;
  localparam int UNIT = 1;

  // lane requests, link first
  logic [LANES-1:0] req_valid;
  logic [10:0]      req_slot [LANES];
  logic [10:0]      req_value [LANES];
  logic [2:0]       req_bank [LANES];
  logic [LANES-1:0] req_base;
  logic [LANES-1:0] req_ready;
  logic [LANES-1:0] req_accept;

  assign req_valid = {ctx_unit_valid, ctx_link_valid};
  assign req_slot[LINK] = ctx_link_slot;
  assign req_slot[UNIT] = ctx_unit_slot;
  assign req_value[LINK] = ctx_link_next;
  assign req_value[UNIT] = {3'b000, ctx_unit_value};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      req_bank[l] = req_slot[l][2:0];
    end
  end

  // hold entries, PER_LANE for each lane
  logic [HOLDS-1:0] hold_busy_q;
  logic [HOLDS-1:0] hold_ready_q;
  logic [10:0]      hold_slot_q [HOLDS];
  logic [10:0]      hold_value_q [HOLDS];
  logic [127:0]     hold_word_q [HOLDS];
  logic [HOLDS-1:0] hold_release;
  logic [HOLDS-1:0] rf_match;
  logic [HOLDS-1:0] tx_match;
  logic [HOLDS-1:0] wr_match;
  logic [HOLDS-1:0] req_match [LANES];
  logic [1:0]       hold_alloc [LANES];
  logic [LANES-1:0] hold_any_free;

  // write-back lanes
  logic [LANES-1:0] wb_any;
  logic [1:0]       wb_sel [LANES];
  logic [2:0]       wb_bank [LANES];
  logic [10:0]      wb_slot [LANES];
  logic [127:0]     wb_word [LANES];
  logic [LANES-1:0] wb_go;

  // bank requests
  logic [2:0]       rf_bank;
  logic [2:0]       tx_bank;
  logic [2:0]       wr_bank;
  logic [BANKS-1:0] rf_hit;
  logic [BANKS-1:0] tx_hit;
  logic [BANKS-1:0] wb_hit [LANES];
  logic [BANKS-1:0] upd_hit [LANES];
  logic [BANKS-1:0] other_wr;
  logic             wr_claim;
  logic [BANKS-1:0] wb_next;
  logic [BANKS-1:0] ret_claim;
  logic [BANKS-1:0] ret_hit;
  logic [LANES-1:0] ret_go;
  logic [10:0]      ret_slot [LANES];
  logic             wr_base;
  logic [BANKS-1:0] other_ce;
  logic [BANKS-1:0] other_we;
  logic [7:0]       other_addr [BANKS];

  // macro ports
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [127:0]     bank_wdata [BANKS];
  logic [127:0]     bank_rdata [BANKS];

  // read pipelines
  logic                   rf_valid_q1;
  logic                   rf_valid_q2;
  logic [2:0]             rf_bank_q1;
  logic [10:0]            rf_slot_q1;
  logic [HOLDS-1:0]       busy_prev_q;
  logic [BANKS+HOLDS-1:0] rf_pick_q2;
  logic                   tx_valid_q1;
  logic                   tx_valid_q2;
  logic [2:0]             tx_bank_q1;
  logic [HOLDS-1:0]       tx_match_q1;
  logic [BANKS+HOLDS-1:0] tx_pick_q2;
  logic [LANES-1:0]       upd_valid_q1;
  logic [LANES-1:0]       upd_valid_q2;
  logic [2:0]             upd_bank_q1 [LANES];
  logic [2:0]             upd_bank_q2 [LANES];
  logic [1:0]             upd_entry_q1 [LANES];
  logic [1:0]             upd_entry_q2 [LANES];
  logic [127:0]           upd_old [LANES];
  logic [127:0]           upd_new [LANES];

  assign rf_bank = ctx_rf_slot[2:0];
  assign tx_bank = ctx_tx_slot[2:0];
  assign wr_bank = ctx_wr_slot[2:0];

  // slot matches against the hold entries
  always_comb begin
    for (int e = 0; e < HOLDS; e++) begin
      tx_match[e] = hold_busy_q[e] & (hold_slot_q[e] == ctx_tx_slot);
      wr_match[e] = hold_busy_q[e] & (hold_slot_q[e] == ctx_wr_slot);
      for (int l = 0; l < LANES; l++) begin
        req_match[l][e] = hold_busy_q[e] & (hold_slot_q[e] == req_slot[l]);
      end
    end
  end

  // free entry and write-back choice of each lane, from flops alone
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hold_alloc[l] = 2'd0;
      hold_any_free[l] = 1'b0;
      wb_sel[l] = 2'd0;
      wb_any[l] = 1'b0;
      for (int e = PER_LANE - 1; e >= 0; e--) begin
        if (!hold_busy_q[l * PER_LANE + e]) begin
          hold_alloc[l] = 2'(e);
          hold_any_free[l] = 1'b1;
        end
        if (hold_ready_q[l * PER_LANE + e]) begin
          wb_sel[l] = 2'(e);
          wb_any[l] = 1'b1;
        end
      end
      wb_slot[l] = hold_slot_q[l * PER_LANE + 32'(wb_sel[l])];
      wb_bank[l] = wb_slot[l][2:0];
      wb_word[l] = hold_word_q[l * PER_LANE + 32'(wb_sel[l])];
    end
  end

  // Bank arbitration. The refill read comes late and always wins its bank,
  // so every other choice is made first as if the refill were elsewhere, and
  // the refill's bank only masks it at the end.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rf_hit[b] = ctx_rf_valid & (rf_bank == 3'(b));
      tx_hit[b] = ctx_tx_valid & (tx_bank == 3'(b));
    end
  end

  // The intake write goes ahead of the updates, because a command whose
  // write waits holds back its payload's staged event and, behind it, the
  // payload port. Its claim on a bank leaves out the transmit read, so that
  // the write data select depends on flops and the intake alone.
  assign wr_claim = ctx_wr_valid & (wr_match == '0) & !ret_claim[wr_bank];
  assign wr_base = wr_claim & !(ctx_tx_valid & (tx_bank == wr_bank));

  // A link that meets the unit update on its bank or its slot waits, so the
  // two lanes never hold one slot at a time.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      req_base[l] = !(ctx_tx_valid & (tx_bank == req_bank[l]))
                  & !ret_claim[req_bank[l]]
                  & !(wr_base & (wr_bank == req_bank[l]))
                  & !wb_next[req_bank[l]]
                  & hold_any_free[l]
                  & (req_match[l] == '0);
    end
    req_base[LINK] = req_base[LINK]
                   & !(ctx_unit_valid & (req_bank[UNIT] == req_bank[LINK]))
                   & !(ctx_unit_valid & (ctx_unit_slot == ctx_link_slot));
    for (int l = 0; l < LANES; l++) begin
      req_ready[l] = req_base[l] & !(ctx_rf_valid & (rf_bank == req_bank[l]));
      req_accept[l] = req_valid[l] & req_ready[l];
    end
  end

  assign ctx_link_ready = req_ready[LINK];
  assign ctx_unit_ready = req_ready[UNIT];

  // An update's word goes back in the cycle its read data returns, on the
  // bank it read, which no other update read can hold then. Waiting
  // write-backs go ahead of the update reads, whose banks they mark from
  // flops.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ret_slot[l] = hold_slot_q[l * PER_LANE + 32'(upd_entry_q2[l])];
    end
    for (int b = 0; b < BANKS; b++) begin
      ret_claim[b] = (upd_valid_q2[LINK] & (upd_bank_q2[LINK] == 3'(b))) | (upd_valid_q2[UNIT] & (upd_bank_q2[UNIT] == 3'(b)));
      ret_hit[b] = ret_claim[b] & !tx_hit[b];
      wb_next[b] = (wb_any[LINK] & (wb_bank[LINK] == 3'(b))) | (wb_any[UNIT] & (wb_bank[UNIT] == 3'(b)));
      for (int l = 0; l < LANES; l++) begin
        upd_hit[l][b] = req_valid[l] & req_base[l] & (req_bank[l] == 3'(b));
      end
      wb_hit[LINK][b] = wb_any[LINK] & (wb_bank[LINK] == 3'(b)) & !tx_hit[b] & !ret_claim[b]
                      & !(wr_claim & (wr_bank == 3'(b)));
      wb_hit[UNIT][b] = wb_any[UNIT] & (wb_bank[UNIT] == 3'(b)) & !tx_hit[b] & !ret_claim[b]
                      & !(wr_claim & (wr_bank == 3'(b)))
                      & !(wb_any[LINK] & (wb_bank[LINK] == 3'(b)));
    end
    for (int l = 0; l < LANES; l++) begin
      ret_go[l] = upd_valid_q2[l] & !tx_hit[upd_bank_q2[l]] & !rf_hit[upd_bank_q2[l]];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      other_wr[b] = wr_base & (wr_bank == 3'(b));
      other_ce[b] = tx_hit[b] | ret_hit[b] | wb_hit[LINK][b] | wb_hit[UNIT][b] | upd_hit[LINK][b] | upd_hit[UNIT][b] | other_wr[b];
      other_we[b] = ret_hit[b] | wb_hit[LINK][b] | wb_hit[UNIT][b] | other_wr[b];
      if (tx_hit[b]) begin
        other_addr[b] = ctx_tx_slot[10:3];
      end else if (ret_hit[b]) begin
        other_addr[b] = (upd_valid_q2[LINK] & (upd_bank_q2[LINK] == 3'(b))) ? ret_slot[LINK][10:3] : ret_slot[UNIT][10:3];
      end else if (other_wr[b]) begin
        other_addr[b] = ctx_wr_slot[10:3];
      end else if (wb_hit[LINK][b]) begin
        other_addr[b] = wb_slot[LINK][10:3];
      end else if (wb_hit[UNIT][b]) begin
        other_addr[b] = wb_slot[UNIT][10:3];
      end else if (upd_hit[UNIT][b]) begin
        other_addr[b] = ctx_unit_slot[10:3];
      end else begin
        other_addr[b] = ctx_link_slot[10:3];
      end
    end
  end

  assign ctx_rf_ready = 1'b1;
  // A transmit read of the slot that the refill reads in the same cycle shares
  // the refill's macro read, which happens at every grant of a queue.
  assign ctx_tx_ready = !(ctx_rf_valid & (rf_bank == tx_bank)) | (ctx_rf_slot == ctx_tx_slot);
  assign ctx_wr_ready = wr_base & !(ctx_rf_valid & (rf_bank == wr_bank));

  // macro inputs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = rf_hit[b] | other_ce[b];
      bank_we[b] = !rf_hit[b] & other_we[b];
      bank_addr[b] = rf_hit[b] ? ctx_rf_slot[10:3] : other_addr[b];
      if (upd_valid_q2[LINK] & (upd_bank_q2[LINK] == 3'(b))) begin
        bank_wdata[b] = upd_new[LINK];
      end else if (upd_valid_q2[UNIT] & (upd_bank_q2[UNIT] == 3'(b))) begin
        bank_wdata[b] = upd_new[UNIT];
      end else if (wr_claim & (wr_bank == 3'(b))) begin
        bank_wdata[b] = ctx_wr_data;
      end else if (wb_any[LINK] & (wb_bank[LINK] == 3'(b))) begin
        bank_wdata[b] = wb_word[LINK];
      end else begin
        bank_wdata[b] = wb_word[UNIT];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    txs_sram_256x128 u_ram (
      .clk   (sched_clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // hold entries
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wb_go[l] = |(wb_hit[l] & ~rf_hit);
      for (int e = 0; e < PER_LANE; e++) begin
        hold_release[l * PER_LANE + e] = (wb_go[l] & (wb_sel[l] == 2'(e)))
                                       | (ret_go[l] & (upd_entry_q2[l] == 2'(e)));
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      hold_busy_q <= '0;
      hold_ready_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int e = 0; e < PER_LANE; e++) begin
          if (req_accept[l] & (hold_alloc[l] == 2'(e))) begin
            hold_busy_q[l * PER_LANE + e] <= 1'b1;
          end else if (hold_release[l * PER_LANE + e]) begin
            hold_busy_q[l * PER_LANE + e] <= 1'b0;
          end
          if (upd_valid_q2[l] & !ret_go[l] & (upd_entry_q2[l] == 2'(e))) begin
            hold_ready_q[l * PER_LANE + e] <= 1'b1;
          end else if (hold_release[l * PER_LANE + e]) begin
            hold_ready_q[l * PER_LANE + e] <= 1'b0;
          end
        end
      end
    end
  end

  // The free entry takes every offered update, which keeps the late
  // acceptance off these enables. It is not read until it is busy.
  always_ff @(posedge sched_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < PER_LANE; e++) begin
        if (req_valid[l] & hold_any_free[l] & (hold_alloc[l] == 2'(e))) begin
          hold_slot_q[l * PER_LANE + e] <= req_slot[l];
          hold_value_q[l * PER_LANE + e] <= req_value[l];
        end
        if (upd_valid_q2[l] & (upd_entry_q2[l] == 2'(e))) begin
          hold_word_q[l * PER_LANE + e] <= upd_new[l];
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
      upd_valid_q1 <= '0;
      upd_valid_q2 <= '0;
      busy_prev_q <= '0;
    end else begin
      rf_valid_q1 <= ctx_rf_valid;
      rf_valid_q2 <= rf_valid_q1;
      tx_valid_q1 <= ctx_tx_valid & ctx_tx_ready;
      tx_valid_q2 <= tx_valid_q1;
      upd_valid_q1 <= req_accept;
      upd_valid_q2 <= upd_valid_q1;
      busy_prev_q <= hold_busy_q;
    end
  end

  always_ff @(posedge sched_clk) begin
    rf_bank_q1 <= rf_bank;
    rf_slot_q1 <= ctx_rf_slot;
    tx_bank_q1 <= tx_bank;
    tx_match_q1 <= tx_match;
    for (int l = 0; l < LANES; l++) begin
      upd_bank_q1[l] <= req_bank[l];
      upd_bank_q2[l] <= upd_bank_q1[l];
      upd_entry_q1[l] <= hold_alloc[l];
      upd_entry_q2[l] <= upd_entry_q1[l];
    end
  end

  // The late refill slot is compared with the hold entries a cycle after its
  // read, against the entries that were busy in the read's cycle. Their slots
  // cannot change in between, because only a free entry is written.
  always_comb begin
    for (int e = 0; e < HOLDS; e++) begin
      rf_match[e] = busy_prev_q[e] & (hold_slot_q[e] == rf_slot_q1);
    end
  end

  // A read that found its slot held takes the held word, which is complete
  // by the time the read data returns. The source of each read's data is
  // decoded a cycle ahead into one select for each bank and hold entry, so
  // the read data passes a single AND-OR.
  always_ff @(posedge sched_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      rf_pick_q2[b] <= (rf_match == '0) & (rf_bank_q1 == 3'(b));
      tx_pick_q2[b] <= (tx_match_q1 == '0) & (tx_bank_q1 == 3'(b));
    end
    for (int e = 0; e < HOLDS; e++) begin
      rf_pick_q2[BANKS + e] <= rf_match[e];
      tx_pick_q2[BANKS + e] <= tx_match_q1[e];
    end
  end

  always_comb begin
    ctx_rf_rdata = '0;
    ctx_tx_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      ctx_rf_rdata = ctx_rf_rdata | (bank_rdata[b] & {128{rf_pick_q2[b]}});
      ctx_tx_rdata = ctx_tx_rdata | (bank_rdata[b] & {128{tx_pick_q2[b]}});
    end
    for (int e = 0; e < HOLDS; e++) begin
      ctx_rf_rdata = ctx_rf_rdata | (hold_word_q[e] & {128{rf_pick_q2[BANKS + e]}});
      ctx_tx_rdata = ctx_tx_rdata | (hold_word_q[e] & {128{tx_pick_q2[BANKS + e]}});
    end
  end

  assign ctx_rf_rvalid = rf_valid_q2;
  assign ctx_tx_rvalid = tx_valid_q2;

  // read-modify-write of one field
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      upd_old[l] = bank_rdata[upd_bank_q2[l]];
      upd_new[l] = upd_old[l];
    end
    upd_new[LINK][CTX_NEXT_LSB +: SLOT_BITS] = hold_value_q[LINK * PER_LANE + 32'(upd_entry_q2[LINK])];
    upd_new[LINK][CTX_NEXT_VALID_BIT] = 1'b1;
    upd_new[UNIT][CTX_UNIT_LSB +: UNIT_BITS] = hold_value_q[UNIT * PER_LANE + 32'(upd_entry_q2[UNIT])][UNIT_BITS-1:0];
  end

  assign ctx_unit_rvalid = upd_valid_q2[UNIT];
  assign ctx_unit_rdata = upd_old[UNIT];

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      for (int l = 0; l < LANES; l++) begin
        assert ((req_match[l] & (req_match[l] - 1'b1)) == '0);
        assert (!(req_accept[l] & (req_match[l] != '0)));
      end
      assert (!(&req_accept & (ctx_link_slot == ctx_unit_slot)));
      assert ((rf_match & (rf_match - 1'b1)) == '0);
      assert ((tx_match & (tx_match - 1'b1)) == '0);
    end
  end

endmodule
