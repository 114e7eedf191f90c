// Command contexts, one 128-bit word for each of 2,048 slots in eight banks.
// Each cycle every bank serves one access, by priority: refill read, transmit
// read, the write half of an update, the read half of an update, intake
// write. An update holds its slot in one of four hold entries from the cycle
// it is accepted until its modified word is written back, and a read that
// hits a held slot returns the held word instead of the macro's. Held words
// go back one a cycle. Only one update of a slot is held at a time, and an
// intake write of a held slot waits until the held word is written back.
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

  // field updates
  input  logic         ctx_upd_valid,
  output logic         ctx_upd_ready,
  input  logic [10:0]  ctx_upd_slot,
  input  logic         ctx_upd_field,
  input  logic [10:0]  ctx_upd_value,
  output logic         ctx_upd_rvalid,
  output logic [127:0] ctx_upd_rdata
);

  localparam int BANKS = 8;
  localparam int HOLDS = 4;

  // hold entries
  logic [HOLDS-1:0] hold_busy_q;
  logic [HOLDS-1:0] hold_ready_q;
  logic [10:0]      hold_slot_q [HOLDS];
  logic             hold_field_q [HOLDS];
  logic [10:0]      hold_value_q [HOLDS];
  logic [127:0]     hold_word_q [HOLDS];
  logic [HOLDS-1:0] hold_free_sel;
  logic [1:0]       hold_alloc;
  logic             hold_any_free;
  logic [HOLDS-1:0] hold_release;
  logic [HOLDS-1:0] upd_match;
  logic [HOLDS-1:0] rf_match;
  logic [HOLDS-1:0] tx_match;
  logic [HOLDS-1:0] wr_match;

  // bank requests
  logic [2:0] rf_bank;
  logic [2:0] tx_bank;
  logic [2:0] upd_bank;
  logic [2:0] wr_bank;
  logic [BANKS-1:0] rf_hit;
  logic [BANKS-1:0] tx_hit;
  logic [BANKS-1:0] upd_hit;
  logic [BANKS-1:0] wr_hit;
  logic [BANKS-1:0] wb_pending;
  logic             wb_any;
  logic [1:0]       wb_sel;
  logic [2:0]       wb_bank;
  logic [127:0]     wb_word;
  logic [BANKS-1:0] other_wb;
  logic [BANKS-1:0] other_upd;
  logic [BANKS-1:0] other_wr;
  logic [BANKS-1:0] other_ce;
  logic [BANKS-1:0] other_we;
  logic [7:0]       other_addr [BANKS];
  logic             upd_ready_base;
  logic             wr_ready_base;
  logic             wb_lane_go;
  logic             upd_accept;

  // macro ports
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [127:0]     bank_wdata [BANKS];
  logic [127:0]     bank_rdata [BANKS];

  // read pipelines
  logic       rf_valid_q1;
  logic       rf_valid_q2;
  logic [2:0] rf_bank_q1;
  logic [10:0] rf_slot_q1;
  logic [HOLDS-1:0] busy_prev_q;
  logic [BANKS+HOLDS-1:0] rf_pick_q2;
  logic       tx_valid_q1;
  logic       tx_valid_q2;
  logic [2:0] tx_bank_q1;
  logic       tx_fwd_q1;
  logic [1:0] tx_fwd_entry_q1;
  logic [BANKS+HOLDS-1:0] tx_pick_q2;
  logic       upd_valid_q1;
  logic       upd_valid_q2;
  logic [2:0] upd_bank_q1;
  logic [2:0] upd_bank_q2;
  logic [1:0] upd_entry_q1;
  logic [1:0] upd_entry_q2;
  logic [127:0] upd_old;
  logic [127:0] upd_new;

  assign rf_bank = ctx_rf_slot[2:0];
  assign tx_bank = ctx_tx_slot[2:0];
  assign upd_bank = ctx_upd_slot[2:0];
  assign wr_bank = ctx_wr_slot[2:0];

  // slot matches against the hold entries
  always_comb begin
    for (int e = 0; e < HOLDS; e++) begin
      upd_match[e] = hold_busy_q[e] & (hold_slot_q[e] == ctx_upd_slot);
      tx_match[e] = hold_busy_q[e] & (hold_slot_q[e] == ctx_tx_slot);
      wr_match[e] = hold_busy_q[e] & (hold_slot_q[e] == ctx_wr_slot);
    end
  end

  // free hold entry
  assign hold_free_sel = ~hold_busy_q & (hold_busy_q + 4'd1);
  assign hold_any_free = hold_free_sel != '0;

  always_comb begin
    hold_alloc = 2'd0;
    for (int e = HOLDS - 1; e >= 0; e--) begin
      if (hold_free_sel[e]) begin
        hold_alloc = 2'(e);
      end
    end
  end

  // Write-backs share one lane, the lowest ready entry, chosen from flops
  // alone so that the lane's data select stays off the read request paths. A
  // bank with any ready entry still counts as busy for updates and intake
  // writes.
  always_comb begin
    wb_sel = 2'd0;
    for (int e = HOLDS - 1; e >= 0; e--) begin
      if (hold_ready_q[e]) begin
        wb_sel = 2'(e);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      wb_pending[b] = 1'b0;
      for (int e = 0; e < HOLDS; e++) begin
        if (hold_ready_q[e] & (hold_slot_q[e][2:0] == 3'(b))) begin
          wb_pending[b] = 1'b1;
        end
      end
    end
  end

  assign wb_any = hold_ready_q != '0;
  assign wb_bank = hold_slot_q[wb_sel][2:0];
  assign wb_word = hold_word_q[wb_sel];

  // Bank arbitration. The refill read comes late and always wins its bank,
  // so every other choice is made first as if the refill were elsewhere, and
  // the refill's bank only masks it at the end.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rf_hit[b] = ctx_rf_valid & (rf_bank == 3'(b));
      tx_hit[b] = ctx_tx_valid & (tx_bank == 3'(b));
      upd_hit[b] = ctx_upd_valid & (upd_bank == 3'(b));
      wr_hit[b] = ctx_wr_valid & (wr_bank == 3'(b));
    end
  end

  assign upd_ready_base = !(ctx_tx_valid & (tx_bank == upd_bank))
                        & !wb_pending[upd_bank]
                        & hold_any_free
                        & (upd_match == '0);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      other_wb[b] = wb_any & (wb_bank == 3'(b)) & !tx_hit[b];
      other_upd[b] = upd_hit[b] & upd_ready_base;
      other_wr[b] = wr_hit[b] & !tx_hit[b] & !wb_pending[b] & !other_upd[b] & (wr_match == '0);
      other_ce[b] = tx_hit[b] | other_wb[b] | other_upd[b] | other_wr[b];
      other_we[b] = other_wb[b] | other_wr[b];
      if (tx_hit[b]) begin
        other_addr[b] = ctx_tx_slot[10:3];
      end else if (other_wb[b]) begin
        other_addr[b] = hold_slot_q[wb_sel][10:3];
      end else if (other_upd[b]) begin
        other_addr[b] = ctx_upd_slot[10:3];
      end else begin
        other_addr[b] = ctx_wr_slot[10:3];
      end
    end
  end

  assign wr_ready_base = ctx_wr_valid
                       & !(ctx_tx_valid & (tx_bank == wr_bank))
                       & !wb_pending[wr_bank]
                       & !(ctx_upd_valid & (upd_bank == wr_bank) & upd_ready_base)
                       & (wr_match == '0);

  assign ctx_rf_ready = 1'b1;
  // A transmit read of the slot that the refill reads in the same cycle shares
  // the refill's macro read, which happens at every grant of a queue.
  assign ctx_tx_ready = !(ctx_rf_valid & (rf_bank == tx_bank)) | (ctx_rf_slot == ctx_tx_slot);
  assign ctx_upd_ready = upd_ready_base & !(ctx_rf_valid & (rf_bank == upd_bank));
  assign ctx_wr_ready = wr_ready_base & !(ctx_rf_valid & (rf_bank == wr_bank));
  assign upd_accept = ctx_upd_valid & ctx_upd_ready;

  // macro inputs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = rf_hit[b] | other_ce[b];
      bank_we[b] = !rf_hit[b] & other_we[b];
      bank_addr[b] = rf_hit[b] ? ctx_rf_slot[10:3] : other_addr[b];
      bank_wdata[b] = (wb_any & (wb_bank == 3'(b))) ? wb_word : ctx_wr_data;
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
  assign wb_lane_go = wb_any & !(ctx_tx_valid & (tx_bank == wb_bank)) & !(ctx_rf_valid & (rf_bank == wb_bank));

  always_comb begin
    for (int e = 0; e < HOLDS; e++) begin
      hold_release[e] = wb_lane_go & (wb_sel == 2'(e)) & hold_ready_q[e];
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      hold_busy_q <= '0;
      hold_ready_q <= '0;
    end else begin
      for (int e = 0; e < HOLDS; e++) begin
        if (upd_accept & (hold_alloc == 2'(e))) begin
          hold_busy_q[e] <= 1'b1;
        end else if (hold_release[e]) begin
          hold_busy_q[e] <= 1'b0;
        end
        if (upd_valid_q2 & (upd_entry_q2 == 2'(e))) begin
          hold_ready_q[e] <= 1'b1;
        end else if (hold_release[e]) begin
          hold_ready_q[e] <= 1'b0;
        end
      end
    end
  end

  // The free entry takes every offered update, which keeps the late
  // acceptance off these enables. It is not read until it is busy.
  always_ff @(posedge sched_clk) begin
    for (int e = 0; e < HOLDS; e++) begin
      if (ctx_upd_valid & hold_any_free & (hold_alloc == 2'(e))) begin
        hold_slot_q[e] <= ctx_upd_slot;
        hold_field_q[e] <= ctx_upd_field;
        hold_value_q[e] <= ctx_upd_value;
      end
      if (upd_valid_q2 & (upd_entry_q2 == 2'(e))) begin
        hold_word_q[e] <= upd_new;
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
      upd_valid_q1 <= 1'b0;
      upd_valid_q2 <= 1'b0;
      busy_prev_q <= '0;
    end else begin
      rf_valid_q1 <= ctx_rf_valid;
      rf_valid_q2 <= rf_valid_q1;
      tx_valid_q1 <= ctx_tx_valid & ctx_tx_ready;
      tx_valid_q2 <= tx_valid_q1;
      upd_valid_q1 <= upd_accept;
      upd_valid_q2 <= upd_valid_q1;
      busy_prev_q <= hold_busy_q;
    end
  end

  always_ff @(posedge sched_clk) begin
    rf_bank_q1 <= rf_bank;
    rf_slot_q1 <= ctx_rf_slot;
    tx_bank_q1 <= tx_bank;
    tx_fwd_q1 <= tx_match != '0;
    tx_fwd_entry_q1 <= tx_match[1] ? 2'd1 : tx_match[2] ? 2'd2 : tx_match[3] ? 2'd3 : 2'd0;
    upd_bank_q1 <= upd_bank;
    upd_bank_q2 <= upd_bank_q1;
    upd_entry_q1 <= hold_alloc;
    upd_entry_q2 <= upd_entry_q1;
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
      tx_pick_q2[b] <= !tx_fwd_q1 & (tx_bank_q1 == 3'(b));
    end
    for (int e = 0; e < HOLDS; e++) begin
      rf_pick_q2[BANKS + e] <= rf_match[e];
      tx_pick_q2[BANKS + e] <= tx_fwd_q1 & (tx_fwd_entry_q1 == 2'(e));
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
  assign upd_old = bank_rdata[upd_bank_q2];

  always_comb begin
    upd_new = upd_old;
    if (hold_field_q[upd_entry_q2] == CTX_FIELD_NEXT) begin
      upd_new[CTX_NEXT_LSB +: SLOT_BITS] = hold_value_q[upd_entry_q2];
      upd_new[CTX_NEXT_VALID_BIT] = 1'b1;
    end else begin
      upd_new[CTX_UNIT_LSB +: UNIT_BITS] = hold_value_q[upd_entry_q2][UNIT_BITS-1:0];
    end
  end

  assign ctx_upd_rvalid = upd_valid_q2;
  assign ctx_upd_rdata = upd_old;

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert ((upd_match & (upd_match - 1'b1)) == '0);
      assert ((rf_match & (rf_match - 1'b1)) == '0);
      assert ((tx_match & (tx_match - 1'b1)) == '0);
      assert (!(upd_accept & (upd_match != '0)));
    end
  end

endmodule
