// Active-flow table: exact start-time fair order among the queues with the
// smallest start tags, the two-cycle grant loop and the virtual time V. An
// order matrix, kept as its upper triangle and rewritten whenever an entry's
// key (tag, queue) changes, makes the search one AND-reduction per row. The
// cycle after a search is the update step, in which the grant leaves, V
// moves and the winner either takes its next command or leaves the table.
module txs_active_flow_table
  import txs_pkg::*;
#(
  parameter int AFT_ENTRIES = 64
) (
  input  logic                  sched_clk,
  input  logic                  sched_rst_q,
  input  logic                  scan_en,
  input  logic                  cfg_enable,

  // grant
  output logic                  gnt_valid,
  output logic [10:0]           gnt_slot,
  output logic [7:0]            gnt_unit,
  output logic [7:0]            gnt_conn,
  output logic [9:0]            gnt_queue,
  output logic [2:0]            gnt_pdu,
  output logic [8:0]            gnt_beats,
  input  logic                  gnt_space,
  output logic                  cnt_grant,
  output logic [23:0]           vtime,

  // connection eligibility
  input  logic                  elig_hold,
  input  logic [255:0]          conn_eligible,
  input  logic [255:0]          conn_returning,
  input  logic [2:0]            elig_upd_valid,
  input  logic [23:0]           elig_upd_conn,
  input  logic [2:0]            elig_upd_eligible,
  input  logic [2:0]            elig_upd_returning,

  // context reads for entries: refills and successor probes
  output logic                  rfq_valid,
  output logic                  rfq_bg,
  output logic                  rfq_probe,
  output logic [6:0]            rfq_entry,
  output logic [10:0]           rfq_slot,
  output logic                  rfq_chain,
  input  logic                  rf_soon,
  input  logic                  rf_valid,
  input  logic                  rf_probe,
  input  logic [6:0]            rf_entry,
  input  logic                  rf_staged,
  input  logic [SCMD_BITS-1:0]  rf_cmd,
  input  logic                  rf_link_valid,
  input  logic [10:0]           rf_link,

  // loads from the queue state, into entries it has reserved
  input  logic                  ld_valid,
  output logic                  ld_ready,
  input  logic [ENTRY_BITS-1:0] ld_entry,
  input  logic                  ld_resumed,
  input  logic                  ld_reserve,
  output logic                  aft_room,

  // a command appended behind a queue's tail
  input  logic                  note_valid,
  input  logic [9:0]            note_queue,
  input  logic [10:0]           note_tail,
  input  logic [10:0]           note_slot,

  // queues leaving the table
  output logic                  lv_valid,
  output logic [1:0]            lv_kind,
  output logic [9:0]            lv_queue,
  output logic [7:0]            lv_conn,
  output logic [23:0]           lv_tag,
  output logic [10:0]           lv_slot,
  output logic                  lv_link_valid,
  output logic [10:0]           lv_link,
  output logic [6:0]            lv_entry,
  input  logic                  lv_space,

  // answer to an entry that left with no known successor
  input  logic                  rt_valid,
  input  logic                  rt_keep,
  input  logic [6:0]            rt_entry,

  // calendar prefetch
  input  logic                  pf_valid,
  input  logic [ENTRY_BITS-1:0] pf_entry,
  output logic                  pf_pop,
  input  logic                  cal_low_valid,
  input  logic [8:0]            cal_low_bucket,
  input  logic                  sent_low_valid,
  input  logic [8:0]            sent_low_bucket,
  input  logic                  transit_low_valid,
  input  logic [8:0]            transit_low_bucket,
  input  logic [10:0]           cal_count
);

  localparam int N = AFT_ENTRIES;
  localparam int IW = 7;
  localparam int CW = $clog2(N + 1);

  // entry state
  logic [N-1:0]         valid_q;
  logic [N-1:0]         elig_q;
  logic [N-1:0]         retn_q;
  logic [N-1:0]         pend_q;
  logic [N-1:0]         c1v_q;
  logic [N-1:0]         c2v_q;
  logic [N-1:0]         linkv_q;
  logic [N-1:0]         blocked_q;
  logic [N-1:0]         passed_q;
  logic [N-1:0]         above_q;
  logic [N-1:0]         wait_cal_q;
  logic [N-1:0]         sent_hold_q;
  logic [1:0]           retire_cnt_q [N];
  logic [N-1:0]         retiring;
  logic [1:0]           ghost_cnt_q [N];
  logic [N-1:0]         ghost_q;
  logic [N-1:0][9:0] queue_q;
  logic [N-1:0][7:0] conn_q;
  logic [N-1:0][23:0] tag_q;
  logic [N-1:0][23:0] ftag_q;
  logic [N-1:0][SCMD_BITS-1:0] c1_q;
  logic [N-1:0][SCMD_BITS-1:0] c2_q;
  logic [N-1:0][10:0] link_q;

  // upper triangle: tri_q[i][j], i < j, is set when j is ahead of i
  logic [N-1:0][N-1:0] tri_q;
  logic [N-1:0]         ahead   [N];

  logic [23:0]          vtime_q;

  // the debited connection's eligibility is known only a cycle later
  logic                 hold_q;

  // winner captured by the search, used in the update step
  logic                 upd_q;
  logic [N-1:0]         w_onehot_q;
  logic [IW-1:0]        w_idx_q;
  logic [9:0]           w_queue_q;
  logic [7:0]           w_conn_q;
  logic [23:0]          w_tag_q;
  logic [23:0]          w_ftag_q;
  logic                 w_passed_q;
  logic                 w_above_q;
  logic                 w_behind_q;
  logic [SCMD_BITS-1:0] w_c1_q;
  logic                 w_c2v_q;
  logic [10:0]          w_c2_slot_q;
  logic                 w_linkv_q;
  logic [10:0]          w_link_q;
  logic [10:0]          w_read_q;
  logic                 w_blocked_q;

  logic [IW-1:0]        reserved_q;
  logic                 room_q;
  logic                 room_two_q;
  logic                 pf_seen_q;

  // port kept for a chained read when a refill lands
  logic                 chain_q;

  // background refill picked in the previous cycle
  logic                 bg_q;
  logic [IW-1:0]        bg_idx_q;
  logic [N-1:0]         bg_onehot_q;
  logic [10:0]          bg_slot_q;

  // park or retire picked in the previous cycle
  logic                 out_q;
  logic                 out_park_q;
  logic [N-1:0]         out_onehot_q;

  // leave output register
  logic                 lv_valid_q;
  logic [1:0]           lv_kind_q;
  logic [9:0]           lv_queue_q;
  logic [7:0]           lv_conn_q;
  logic [23:0]          lv_tag_q;
  logic [10:0]          lv_slot_q;
  logic                 lv_link_valid_q;
  logic [10:0]          lv_link_q;
  logic [6:0]           lv_entry_q;

  function automatic logic key_less(
    input logic [23:0] tag_a,
    input logic [9:0]  queue_a,
    input logic [23:0] tag_b,
    input logic [9:0]  queue_b
  );
    logic [23:0] diff;
    diff = tag_a - tag_b;
    return diff[23] | ((diff == 24'd0) & (queue_a < queue_b));
  endfunction

  function automatic logic [8:0] bucket_rank(
    input logic [8:0]  bucket,
    input logic [23:0] now
  );
    // buckets up to 255 behind V's bucket come first
    return bucket - now[20:12] + 9'd255;
  endfunction

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          ahead[i][j] = tri_q[i][j];
        end else if (i > j) begin
          ahead[i][j] = ~tri_q[j][i];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // search: an entry waiting for its next command holds back those after it

  logic [N-1:0] cand;
  logic [N-1:0] holding;
  logic [N-1:0] win;
  logic         search_en;
  logic         found;

  assign holding = valid_q & elig_q & (c1v_q | pend_q | (linkv_q & ~blocked_q));
  assign cand = valid_q & elig_q & c1v_q & ~ghost_q & ~wait_cal_q & ~(sent_hold_q & ~above_q);
  assign search_en = cfg_enable & gnt_space & lv_space & ~upd_q & ~hold_q;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      win[i] = cand[i] & ~|(ahead[i] & holding);
    end
  end

  assign found = search_en & |win;

  // read results
  logic [N-1:0] rf_hit;
  logic         land;

  assign land = rf_valid;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      rf_hit[i] = rf_valid & (rf_entry == IW'(i)) & pend_q[i];
    end
  end

  // winner fields
  logic [IW-1:0]        s_idx;
  logic [9:0]           s_queue;
  logic [7:0]           s_conn;
  logic [23:0]          s_tag;
  logic [23:0]          s_ftag;
  logic                 s_passed;
  logic                 s_above;
  logic [SCMD_BITS-1:0] s_c1;
  logic                 s_c2v;
  logic [10:0]          s_c2_slot;
  logic                 s_linkv;
  logic [10:0]          s_link;
  logic                 s_blocked;
  logic                 s_rf_hit;
  logic                 s_fill;

  always_comb begin
    s_idx = '0;
    s_queue = '0;
    s_conn = '0;
    s_tag = '0;
    s_ftag = '0;
    s_passed = 1'b0;
    s_above = 1'b0;
    s_c1 = '0;
    s_c2v = 1'b0;
    s_c2_slot = '0;
    s_linkv = 1'b0;
    s_link = '0;
    s_blocked = 1'b0;
    s_rf_hit = 1'b0;
    for (int i = 0; i < N; i++) begin
      s_idx = s_idx | ({IW{win[i]}} & IW'(i));
      s_queue = s_queue | ({10{win[i]}} & queue_q[i]);
      s_conn = s_conn | ({8{win[i]}} & conn_q[i]);
      s_tag = s_tag | ({24{win[i]}} & tag_q[i]);
      s_ftag = s_ftag | ({24{win[i]}} & ftag_q[i]);
      s_passed = s_passed | (win[i] & passed_q[i]);
      s_above = s_above | (win[i] & above_q[i]);
      s_c1 = s_c1 | ({SCMD_BITS{win[i]}} & c1_q[i]);
      s_c2v = s_c2v | (win[i] & c2v_q[i]);
      s_c2_slot = s_c2_slot | ({11{win[i]}} & c2_q[i][SCMD_SLOT_LSB +: SLOT_BITS]);
      s_linkv = s_linkv | (win[i] & linkv_q[i]);
      s_link = s_link | ({11{win[i]}} & link_q[i]);
      s_blocked = s_blocked | (win[i] & blocked_q[i]);
      s_rf_hit = s_rf_hit | (win[i] & rf_hit[i]);
    end
  end

  // a refill that lands on the winner in the search cycle fills its second place
  assign s_fill = s_rf_hit & ~rf_probe;

  // The update step reads the head itself when the winner has neither a
  // second command nor a link, and the link otherwise. The slot is chosen
  // here and registered, because a winner with a read pending reads nothing
  // in its update step.
  logic [10:0] s_read;

  always_comb begin
    s_read = s_link;
    if (s_fill & rf_staged) begin
      s_read = rf_link;
    end
    if (!(s_c2v | (s_fill & rf_staged)) && !((s_fill & rf_staged) ? rf_link_valid : s_linkv)) begin
      s_read = s_c1[SCMD_SLOT_LSB +: SLOT_BITS];
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      upd_q <= 1'b0;
      hold_q <= 1'b0;
      w_onehot_q <= '0;
    end else begin
      upd_q <= found;
      hold_q <= elig_hold;
      w_onehot_q <= found ? win : '0;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (found) begin
      w_idx_q <= s_idx;
      w_queue_q <= s_queue;
      w_conn_q <= s_conn;
      w_tag_q <= s_tag;
      w_ftag_q <= s_ftag;
      w_passed_q <= s_passed;
      w_above_q <= s_above;
      w_c1_q <= s_c1;
      w_c2v_q <= s_c2v | (s_fill & rf_staged);
      w_c2_slot_q <= (s_fill & rf_staged) ? rf_cmd[SCMD_SLOT_LSB +: SLOT_BITS] : s_c2_slot;
      w_linkv_q <= (s_fill & rf_staged) ? rf_link_valid : s_linkv;
      w_link_q <= (s_fill & rf_staged) ? rf_link : s_link;
      w_blocked_q <= s_fill ? ~rf_staged : s_blocked;
      w_read_q <= s_read;
    end
  end

  // ------------------------------------------------------------------
  // update step

  // A winner that V has passed is not granted in this step. It takes V as
  // its tag instead and wins again at the next search, with F = V + inc.
  // A winner whose tag lies above the calendar's lowest bucket is not
  // granted either, and goes to the calendar with its own tag and head to
  // free an entry for the calendar's queues. A winner behind the queue in
  // the load register is left as it is, and the next search sees that
  // queue in the table.
  logic        grant;
  logic        evict;
  logic        skip;
  logic [23:0] f_tag;
  logic        bypass;
  logic        w_pend;
  logic        have_next;
  logic        next_linkv;
  logic [10:0] next_link;
  logic        next_blocked;
  logic [10:0] next_slot;
  logic [20:0] next_inc;
  logic [20:0] w_c2_inc;
  logic        beyond;
  logic        stay;
  logic        leave_cal;
  logic        leave_link;
  logic        wait_read;
  logic        probe;
  logic        fill;

  assign grant = upd_q & ~w_passed_q & ~w_above_q & ~w_behind_q;
  assign evict = upd_q & ~w_passed_q & w_above_q;
  assign skip = upd_q & ~w_passed_q & ~w_above_q & w_behind_q;
  assign f_tag = w_ftag_q;

  always_comb begin
    w_c2_inc = '0;
    for (int i = 0; i < N; i++) begin
      w_c2_inc = w_c2_inc | ({INC_BITS{w_onehot_q[i]}} & c2_q[i][SCMD_INC_LSB +: INC_BITS]);
    end
  end

  assign bypass = rf_valid & (rf_entry == 7'(w_idx_q)) & |(w_onehot_q & pend_q);
  assign w_pend = |(w_onehot_q & pend_q) & ~bypass;
  assign have_next = w_c2v_q | (bypass & rf_staged);
  assign next_linkv = (w_c2v_q | ~bypass | ~rf_staged) ? w_linkv_q : rf_link_valid;
  assign next_link = (w_c2v_q | ~bypass | ~rf_staged) ? w_link_q : rf_link;
  assign next_blocked = w_c2v_q ? w_blocked_q : bypass ? ~rf_staged : w_blocked_q;
  assign next_slot = w_c2v_q ? w_c2_slot_q : rf_cmd[SCMD_SLOT_LSB +: SLOT_BITS];
  assign next_inc = w_c2v_q ? w_c2_inc : rf_cmd[SCMD_INC_LSB +: INC_BITS];

  // With free entries for every queue in the calendar, a winner stays
  // rather than swap, and the calendar drains into the table.
  logic roomy_q;
  logic roomy_next;

  // F lies within 2^20 of the winner's tag but can lie further from the old
  // V, so the bucket compare is made against the tag that V takes.
  assign beyond = cal_low_valid & ~roomy_q & (bucket_rank(f_tag[20:12], w_tag_q) > bucket_rank(cal_low_bucket, w_tag_q));
  assign stay = grant & have_next & ~beyond;
  assign leave_cal = grant & have_next & beyond;
  // A winner whose known successor was read as unstaged leaves when F lies
  // beyond the calendar, because waiting in the table with that tag would
  // keep calendar queues out. The queue state starts it again once the
  // successor has landed.
  assign leave_link = grant & ~have_next & ~w_pend & next_linkv & ~bypass & beyond;
  assign wait_read = grant & ~have_next & ~leave_link;
  assign probe = grant & ~have_next & ~w_pend & ~next_linkv & ~bypass;
  assign fill = grant & ~have_next & ~w_pend & next_linkv & ~bypass;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      vtime_q <= '0;
    end else if (grant) begin
      vtime_q <= w_tag_q;
    end
  end

  // ------------------------------------------------------------------
  // context reads: the winner's in the update step; otherwise a chained
  // read from a landing refill, or a background refill

  logic         upd_read;
  logic [10:0]  upd_slot;
  logic         bg_now;
  logic         chain_now;
  logic [N-1:0] chain_hit;

  // A refill that lands in an empty first place reads the next command
  // straight from the returned link, so a queue that won back to back is
  // two commands deep again by its next grant. The port and the address
  // select are given to the chain from flops alone, and the background read
  // yields in that cycle, so only the link itself runs from the read data to
  // the context address. A chained read whose link turns out invalid or
  // unstaged is not marked pending, and its result is dropped.
  assign chain_hit = rf_hit & ~c1v_q;
  assign chain_now = chain_q & |chain_hit & ~rf_probe & rf_staged & rf_link_valid;

  // The winner's read goes out without waiting for the calendar compare.
  // When its own refill lands in the update step the returned link is read
  // whether or not that command has landed, and an unstaged one leaves the
  // entry blocked with no read pending. A result for an entry that has left
  // is dropped.
  assign upd_read = (grant & have_next & next_linkv & ~next_blocked) | probe | fill;
  assign upd_slot = w_read_q;
  assign bg_now = bg_q & ~chain_q & |(bg_onehot_q & valid_q & linkv_q & ~blocked_q & ~pend_q & ~(c1v_q & c2v_q));
  assign rfq_valid = upd_q ? upd_read : (chain_now | bg_now);
  assign rfq_bg = bg_q | chain_q;
  assign rfq_probe = probe;
  assign rfq_entry = upd_q ? 7'(w_idx_q) : chain_q ? rf_entry : 7'(bg_idx_q);
  assign rfq_chain = chain_q | (upd_q & bypass);
  assign rfq_slot = upd_q ? upd_slot : bg_slot_q;

  logic [N-1:0] bg_need;
  logic [N-1:0] bg_pick;

  assign bg_need = valid_q & linkv_q & ~blocked_q & ~pend_q & ~(c1v_q & c2v_q) & ~bg_onehot_q;

  always_comb begin
    bg_pick = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (bg_need[i]) begin
        bg_pick = '0;
        bg_pick[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      bg_q <= 1'b0;
      bg_onehot_q <= '0;
      chain_q <= 1'b0;
    end else begin
      chain_q <= rf_soon & ~found;
      bg_q <= |bg_need & ~found;
      bg_onehot_q <= (|bg_need & ~found) ? bg_pick : '0;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int i = 0; i < N; i++) begin
      if (bg_pick[i]) begin
        bg_idx_q <= IW'(i);
        bg_slot_q <= link_q[i];
      end
    end
  end

  // ------------------------------------------------------------------
  // park and retire, picked a cycle ahead, leave through the leave bus

  logic [N-1:0] parkable;
  logic [N-1:0] dead;
  logic [N-1:0] out_want;
  logic [N-1:0] out_pick;
  logic         out_now;

  assign parkable = valid_q & c1v_q & ~elig_q & ~retn_q & ~ghost_q;

  assign dead = valid_q & ~c1v_q & ~pend_q & (~linkv_q | blocked_q) & ~retiring;
  assign out_want = (parkable | dead) & ~out_onehot_q;

  always_comb begin
    out_pick = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (out_want[i]) begin
        out_pick = '0;
        out_pick[i] = 1'b1;
      end
    end
  end

  assign out_now = out_q & ~upd_q & lv_space & |(out_onehot_q & (out_park_q ? parkable : dead));

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      out_q <= 1'b0;
      out_onehot_q <= '0;
      out_park_q <= 1'b0;
    end else begin
      out_q <= |out_want & ~found;
      out_onehot_q <= (|out_want & ~found) ? out_pick : '0;
      out_park_q <= |(out_pick & parkable);
    end
  end

  // ------------------------------------------------------------------
  // loads: an entry from the queue state or the calendar first goes into a
  // load register, and from there into a free entry in a cycle without an
  // update step or a landing refill

  logic [N-1:0]  free_pick;
  logic          free_any;
  logic [CW-1:0] free_count;
  logic          ls_valid_q;
  logic [ENTRY_BITS-1:0] ls_entry_q;
  logic          ls_ordered_q;
  logic          load_now;
  logic          ls_open;
  logic          ld_take;
  logic          pf_take;
  logic [ENTRY_BITS-1:0] load_entry;
  logic [23:0]   load_raw;
  logic [23:0]   load_diff;
  logic [23:0]   load_tag;
  logic [9:0]    load_queue;
  logic [7:0]    load_conn;
  logic          load_elig;
  logic          load_retn;
  logic [CW+1:0] spare;

  always_comb begin
    free_pick = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid_q[i] && !retiring[i]) begin
        free_pick = '0;
        free_pick[i] = 1'b1;
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int i = 0; i < N; i++) begin
      free_count = free_count + CW'({~valid_q[i] & ~retiring[i]});
    end
  end

  assign free_any = ~&(valid_q | retiring);
  assign load_now = ls_valid_q & ~upd_q & ~land;
  assign ls_open = ~ls_valid_q | load_now;

  // entries that are free and not yet promised to the queue state or the
  // load register
  assign spare = (CW + 2)'(free_count) - (CW + 2)'(reserved_q) - (CW + 2)'(ld_reserve) - (CW + 2)'(ls_valid_q);

  // The queue state loads only into entries it has reserved. A prefetched
  // entry is taken once it has been seen for a cycle, because the room
  // offered to the queue state already left it one entry.
  assign ld_take = ld_valid & ls_open;
  assign ld_ready = ld_take;
  assign pf_take = pf_valid & pf_seen_q & ls_open & ~ld_valid & ~spare[CW+1] & (spare != '0);
  assign pf_pop = pf_take;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      ls_valid_q <= 1'b0;
    end else begin
      ls_valid_q <= ld_take | pf_take | (ls_valid_q & ~load_now);
    end
  end

  always_ff @(posedge sched_clk) begin
    if (ld_take) begin
      ls_entry_q <= ld_entry;
      ls_ordered_q <= ld_resumed;
    end else if (pf_take) begin
      ls_entry_q <= pf_entry;
      ls_ordered_q <= 1'b1;
    end
  end

  assign load_entry = ls_entry_q;
  assign load_queue = load_entry[ENTRY_QUEUE_LSB +: QUEUE_BITS];
  assign load_conn = load_entry[ENTRY_CONN_LSB +: CONN_BITS];
  assign load_raw = load_entry[ENTRY_TAG_LSB +: TAG_BITS];
  assign load_diff = load_raw - vtime_q;

  // A tag that V has already passed is ranked as it is and marked, and the
  // entry takes V when it wins.
  assign load_tag = load_raw;

  // connection state of a new entry, with this cycle's changes
  always_comb begin
    load_elig = conn_eligible[load_conn];
    load_retn = conn_returning[load_conn];
    for (int u = 0; u < 3; u++) begin
      if (elig_upd_valid[u] && elig_upd_conn[u*8 +: 8] == load_conn) begin
        load_elig = elig_upd_eligible[u];
        load_retn = elig_upd_returning[u];
      end
    end
  end

  // ------------------------------------------------------------------
  // order matrix: one new key a cycle, the winner's in the update step
  // (rewritten also when it leaves) and a loaded entry's otherwise

  logic [23:0]  key_tag;
  logic [9:0]   key_queue;
  logic [N-1:0] key_row;
  logic [N-1:0] key_lt;

  assign key_tag = upd_q ? (w_passed_q ? vtime_q : f_tag) : load_tag;
  assign key_queue = upd_q ? w_queue_q : load_queue;
  assign key_row = upd_q ? ((evict | skip) ? '0 : w_onehot_q) : load_now ? free_pick : '0;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      key_lt[j] = key_less(tag_q[j], queue_q[j], key_tag, key_queue);
    end
  end

  // A queue in the load register that has already joined the grant order,
  // from the calendar or resuming after a leave, is not yet in the matrix,
  // so a search compares its winner with that queue's key, which is the key
  // written in every search cycle. A queue that starts from idle joins the
  // order only with its entry and holds nothing back.
  logic s_behind;

  assign s_behind = ls_valid_q & ls_ordered_q & |(win & ~key_lt);

  always_ff @(posedge sched_clk) begin
    if (found) begin
      w_behind_q <= s_behind;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (key_row[i]) begin
          tri_q[i][j] <= key_lt[j];
        end else if (key_row[j]) begin
          tri_q[i][j] <= ~key_lt[i];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // entry control state

  // An appended command becomes the known successor of an entry whose last
  // command is the old tail. The winner misses notes in its search and
  // update cycles, but its own read in the update step sees the new link.
  logic [N-1:0] note_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      note_hit[i] = note_valid & valid_q[i] & ~linkv_q[i] & (queue_q[i] == note_queue) & ((c2v_q[i] ? c2_q[i][SCMD_SLOT_LSB +: SLOT_BITS] : c1_q[i][SCMD_SLOT_LSB +: SLOT_BITS]) == note_tail) & ~w_onehot_q[i] & ~(found & win[i]) & ~ghost_q[i];
    end
  end

  logic [N-1:0] rd_issue;

  assign rd_issue = upd_q ? '0 : chain_now ? chain_hit : bg_now ? bg_onehot_q : '0;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      valid_q <= '0;
      pend_q <= '0;
      c1v_q <= '0;
      c2v_q <= '0;
      linkv_q <= '0;
      blocked_q <= '0;
      passed_q <= '0;
      elig_q <= '0;
      retn_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin

        // eligibility events
        for (int u = 0; u < 3; u++) begin
          if (elig_upd_valid[u] && elig_upd_conn[u*8 +: 8] == conn_q[i]) begin
            elig_q[i] <= elig_upd_eligible[u];
            retn_q[i] <= elig_upd_returning[u];
          end
        end

        // V passes every entry that is ahead of the winner
        if (grant && valid_q[i] && !w_onehot_q[i] && !(|(w_onehot_q & ahead[i]))) begin
          passed_q[i] <= 1'b1;
        end

        // read results
        if (rf_hit[i]) begin
          pend_q[i] <= 1'b0;
          if (rf_probe) begin
            linkv_q[i] <= rf_link_valid | linkv_q[i] | note_hit[i];
            blocked_q[i] <= 1'b0;
          end else if (rf_staged) begin
            if (c1v_q[i]) begin
              c2v_q[i] <= 1'b1;
            end else begin
              c1v_q[i] <= 1'b1;
            end
            linkv_q[i] <= rf_link_valid;
            blocked_q[i] <= 1'b0;
          end else begin
            blocked_q[i] <= 1'b1;
          end
        end

        if (rd_issue[i]) begin
          pend_q[i] <= 1'b1;
        end

        if (note_hit[i] && !rf_hit[i]) begin
          linkv_q[i] <= 1'b1;
          blocked_q[i] <= 1'b0;
        end

        // the queue state's answer to a retiring entry; only the last one
        // can free it
        if (rt_valid && rt_entry == IW'(i) && !rt_keep) begin
          valid_q[i] <= 1'b0;
        end

        if (upd_q && w_onehot_q[i]) begin
          passed_q[i] <= 1'b0;
          if (stay) begin
            c2v_q[i] <= 1'b0;
            linkv_q[i] <= next_linkv;
            blocked_q[i] <= next_blocked;
            pend_q[i] <= next_linkv & ~next_blocked;
          end else if (wait_read) begin
            c1v_q[i] <= 1'b0;
            c2v_q[i] <= 1'b0;
            linkv_q[i] <= next_linkv;
            blocked_q[i] <= next_blocked;
            pend_q[i] <= w_pend | probe | fill;
          end else if (leave_cal || evict) begin
            pend_q[i] <= 1'b0;
            c2v_q[i] <= 1'b0;
            linkv_q[i] <= 1'b0;
            blocked_q[i] <= 1'b0;
          end else if (grant) begin
            valid_q[i] <= 1'b0;
            pend_q[i] <= 1'b0;
          end
        end else if (ghost_cnt_q[i] == 2'd1) begin
          valid_q[i] <= 1'b0;
        end else if (out_now && out_onehot_q[i]) begin
          if (out_park_q || linkv_q[i]) begin
            valid_q[i] <= 1'b0;
            pend_q[i] <= 1'b0;
          end
        end else if (load_now && free_pick[i]) begin
          valid_q[i] <= 1'b1;
          pend_q[i] <= 1'b0;
          passed_q[i] <= load_diff[23];
          c1v_q[i] <= 1'b1;
          c2v_q[i] <= load_entry[ENTRY_C2_VALID_BIT];
          linkv_q[i] <= load_entry[ENTRY_LINK_VALID_BIT];
          blocked_q[i] <= ~load_entry[ENTRY_C2_VALID_BIT] & load_entry[ENTRY_LINK_VALID_BIT];
          elig_q[i] <= load_elig;
          retn_q[i] <= load_retn;
        end
      end
    end
  end

  // Answers still owed for leaves without a known successor. An entry that
  // is freed while one is owed is not reused until it has come. A flag
  // beside each count says whether any is owed.
  logic [1:0] retire_next [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      retire_next[i] = retire_cnt_q[i] + 2'({(upd_q & w_onehot_q[i] & probe) | (out_now & out_onehot_q[i] & ~out_park_q & ~linkv_q[i])}) - 2'({rt_valid && rt_entry == IW'(i)});
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int i = 0; i < N; i++) begin
      if (!sched_rst_q) begin
        retire_cnt_q[i] <= '0;
        retiring[i] <= 1'b0;
      end else begin
        retire_cnt_q[i] <= retire_next[i];
        retiring[i] <= retire_next[i] != 2'd0;
      end
    end
  end

  // A winner that goes to the calendar stays in its entry for three cycles
  // with its leaving tag as key, holding back every larger tag, because
  // the calendar's lowest bucket shows it only from then on. It keeps its
  // first-command flag for the hold, so the search sees no new term, and
  // is kept out of the candidates, the parked and the appends.
  logic [1:0] ghost_next [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ghost_next[i] = (upd_q & w_onehot_q[i] & (leave_cal | evict)) ? 2'd3 : (ghost_cnt_q[i] == 2'd0) ? 2'd0 : ghost_cnt_q[i] - 2'd1;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int i = 0; i < N; i++) begin
      if (!sched_rst_q) begin
        ghost_cnt_q[i] <= '0;
        ghost_q[i] <= 1'b0;
      end else begin
        ghost_cnt_q[i] <= ghost_next[i];
        ghost_q[i] <= ghost_next[i] != 2'd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // entry data: the winner's second command moves up in place, everything
  // else comes over the shared write bus

  logic [SCMD_BITS-1:0] bus_c1;
  logic [SCMD_BITS-1:0] bus_c2;
  logic [10:0]          bus_link;
  logic [23:0]          bus_ftag;
  logic [23:0]          land_ftag;
  logic [23:0]          land_tag;
  logic [N-1:0]         wr_c1;
  logic [N-1:0]         wr_c2;
  logic [N-1:0]         wr_link;
  logic [N-1:0]         wr_ftag;
  logic [N-1:0]         land_c1;
  logic [N-1:0]         shift;

  assign bus_c1 = land ? rf_cmd : load_entry[ENTRY_C1_LSB +: SCMD_BITS];
  assign bus_c2 = land ? rf_cmd : load_entry[ENTRY_C2_LSB +: SCMD_BITS];
  assign bus_link = land ? rf_link : load_entry[ENTRY_LINK_LSB +: SLOT_BITS];
  assign shift = (stay & w_c2v_q) ? w_onehot_q : '0;

  // finish tag of the first command: the winner's or a loaded entry's, and
  // separately that of an entry whose first command has just landed
  always_comb begin
    if (upd_q) begin
      bus_ftag = (w_passed_q ? vtime_q + 24'(w_c1_q[SCMD_INC_LSB +: INC_BITS]) : f_tag + 24'(next_inc));
    end else begin
      bus_ftag = load_tag + 24'(load_entry[ENTRY_C1_LSB + SCMD_INC_LSB +: INC_BITS]);
    end
    land_tag = '0;
    for (int i = 0; i < N; i++) begin
      land_tag = land_tag | ({24{rf_hit[i]}} & tag_q[i]);
    end
  end

  assign land_ftag = land_tag + 24'(rf_cmd[SCMD_INC_LSB +: INC_BITS]);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      land_c1[i] = rf_hit[i] & ~rf_probe & rf_staged & ~c1v_q[i] & ~(grant & w_onehot_q[i]);
      wr_c1[i] = (rf_hit[i] & ~rf_probe & rf_staged & (~c1v_q[i] | (grant & w_onehot_q[i]))) | (load_now & free_pick[i]);
      wr_c2[i] = (rf_hit[i] & ~rf_probe & rf_staged & c1v_q[i] & ~(grant & w_onehot_q[i])) | (load_now & free_pick[i]);
      wr_link[i] = (rf_hit[i] & (rf_probe | rf_staged)) | (load_now & free_pick[i]);
      wr_ftag[i] = (upd_q & w_onehot_q[i] & (stay | w_passed_q)) | (load_now & free_pick[i]);
    end
  end

  // Each entry's fields are clocked only when written.
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic c1_clk;
    logic c2_clk;
    logic link_clk;
    logic tag_clk;
    logic ftag_clk;
    logic id_clk;
    logic link_en;

    assign link_en = (wr_link[i] & ~(rf_hit[i] & rf_probe & ~rf_link_valid)) | note_hit[i];

    txs_clock_gate u_c1_gate (
      .clk         (sched_clk),
      .enable      (shift[i] | wr_c1[i]),
      .test_enable (scan_en),
      .gated_clk   (c1_clk)
    );

    txs_clock_gate u_c2_gate (
      .clk         (sched_clk),
      .enable      (wr_c2[i]),
      .test_enable (scan_en),
      .gated_clk   (c2_clk)
    );

    txs_clock_gate u_link_gate (
      .clk         (sched_clk),
      .enable      (link_en),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    txs_clock_gate u_tag_gate (
      .clk         (sched_clk),
      .enable      (key_row[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    txs_clock_gate u_ftag_gate (
      .clk         (sched_clk),
      .enable      (wr_ftag[i] | land_c1[i]),
      .test_enable (scan_en),
      .gated_clk   (ftag_clk)
    );

    txs_clock_gate u_id_gate (
      .clk         (sched_clk),
      .enable      (load_now & free_pick[i]),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge c1_clk) begin
      c1_q[i] <= shift[i] ? c2_q[i] : bus_c1;
    end

    always_ff @(posedge c2_clk) begin
      c2_q[i] <= bus_c2;
    end

    always_ff @(posedge link_clk) begin
      link_q[i] <= (wr_link[i] & ~(rf_hit[i] & rf_probe & ~rf_link_valid)) ? bus_link : note_slot;
    end

    always_ff @(posedge tag_clk) begin
      tag_q[i] <= key_tag;
    end

    always_ff @(posedge ftag_clk) begin
      ftag_q[i] <= wr_ftag[i] ? bus_ftag : land_ftag;
    end

    always_ff @(posedge id_clk) begin
      queue_q[i] <= load_queue;
      conn_q[i] <= load_conn;
    end
  end

  // ------------------------------------------------------------------
  // reservations held by the queue state

  logic          freed;
  logic [CW+1:0] room_free;
  logic [CW+1:0] room_taken;

  // An entry that moves to the calendar is counted free a cycle late, which
  // keeps the bucket compare off the room flag.
  assign freed = (out_now & (out_park_q | |(out_onehot_q & linkv_q))) | (rt_valid & ~rt_keep);
  assign room_free = (CW + 2)'(free_count) + (CW + 2)'(freed) - (CW + 2)'(load_now);
  assign room_taken = (CW + 2)'(reserved_q) + (CW + 2)'(ld_reserve) - (CW + 2)'(ld_take) + (CW + 2)'({ld_take | pf_take | (ls_valid_q & ~load_now)}) + (CW + 2)'({pf_valid & ~pf_take});

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      reserved_q <= '0;
      room_q <= 1'b0;
      room_two_q <= 1'b0;
      pf_seen_q <= 1'b0;
    end else begin
      reserved_q <= reserved_q + IW'(ld_reserve) - IW'(ld_take);
      pf_seen_q <= pf_valid & ~pf_take;
      room_q <= room_free > room_taken;
      room_two_q <= room_free > room_taken + (CW + 2)'(1);
    end
  end

  // The room flags are a cycle old, so they miss a reservation made in the
  // cycle before. Behind such a reservation the queue state is offered the
  // flag that leaves one entry more.
  assign aft_room = ld_reserve ? room_two_q : room_q;

  // ------------------------------------------------------------------
  // leaving queues

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lv_valid_q <= 1'b0;
    end else begin
      lv_valid_q <= leave_cal | evict | leave_link | probe | out_now;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (probe || leave_link) begin
      lv_kind_q <= LEAVE_IDLE;
      lv_queue_q <= w_queue_q;
      lv_conn_q <= w_conn_q;
      lv_tag_q <= f_tag;
      lv_slot_q <= w_c1_q[SCMD_SLOT_LSB +: SLOT_BITS];
      lv_link_valid_q <= next_linkv;
      lv_link_q <= next_link;
      lv_entry_q <= w_idx_q;
    end else if (leave_cal || evict) begin
      lv_kind_q <= LEAVE_CALENDAR;
      lv_queue_q <= w_queue_q;
      lv_conn_q <= w_conn_q;
      lv_tag_q <= evict ? w_tag_q : f_tag;
      lv_slot_q <= evict ? w_c1_q[SCMD_SLOT_LSB +: SLOT_BITS] : next_slot;
      lv_link_valid_q <= 1'b0;
      lv_link_q <= '0;
    end else if (out_now) begin
      lv_kind_q <= out_park_q ? LEAVE_PARK : LEAVE_IDLE;
      for (int i = 0; i < N; i++) begin
        if (out_onehot_q[i]) begin
          lv_entry_q <= IW'(i);
          lv_queue_q <= queue_q[i];
          lv_conn_q <= conn_q[i];
          lv_tag_q <= tag_q[i];
          lv_slot_q <= c1_q[i][SCMD_SLOT_LSB +: SLOT_BITS];
          lv_link_valid_q <= linkv_q[i];
          lv_link_q <= link_q[i];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // outputs

  assign gnt_valid = grant;
  assign gnt_slot = w_c1_q[SCMD_SLOT_LSB +: SLOT_BITS];
  assign gnt_unit = w_c1_q[SCMD_UNIT_LSB +: UNIT_BITS];
  assign gnt_conn = w_conn_q;
  assign gnt_queue = w_queue_q;
  assign gnt_pdu = w_c1_q[SCMD_PDU_LSB +: 3];
  assign gnt_beats = w_c1_q[SCMD_BEATS_LSB +: BEAT_COUNT_BITS];
  assign cnt_grant = grant;
  assign vtime = vtime_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      roomy_q <= 1'b0;
    end else begin
      roomy_q <= roomy_next;
    end
  end

  // Each entry's place against the calendar's lowest bucket, kept in flops
  // for the search and taken from the new key when one is written. Tags
  // that V has passed count as V. An entry above that bucket is not
  // granted. A second lowest bucket counts the calendar's queues and those
  // on their way to the calendar or resuming after a leave, which covers
  // every backlogged queue outside the entries but the one in the load
  // register. An entry above that bucket waits, but is not sent to the
  // calendar, because those queues are about to show in the calendar's own
  // lowest bucket. While the table has room for every calendar queue, an
  // entry in that bucket waits as well, so those queues come in before any
  // larger tag is granted.
  //
  // The ranks are taken against the V of the next cycle, because a winner's
  // new tag can lie more than 2^20 beyond the V it replaces and would wrap
  // to a rank behind V. Entries without a first command, and those on
  // their way to the calendar, count as room, because they hold no
  // backlogged queue and will be freed or refilled.
  logic [23:0]   rank_time;
  logic [8:0]    low_rank;
  logic [8:0]    cal_rank;
  logic [8:0]    sent_rank;
  logic [8:0]    sent_cal_rank;
  logic [8:0]    transit_rank;
  logic [8:0]    transit_cal_rank;
  logic [8:0]    entry_rank [N];
  logic [CW-1:0] open_count;
  logic [CW+1:0] open_spare;

  always_comb begin
    open_count = '0;
    for (int i = 0; i < N; i++) begin
      open_count = open_count + CW'({~valid_q[i] | ~c1v_q[i] | ghost_q[i]});
    end
  end

  // A winner granted without a known second command gives up its entry's
  // first command in this update. It counts as room at once, so that the
  // next search already holds larger tags back when the backlog has just
  // come to fit the table.
  logic granted_out;

  assign granted_out = grant & ~w_c2v_q;
  assign open_spare = (CW + 2)'(open_count) + (CW + 2)'(granted_out) - (CW + 2)'(reserved_q) - (CW + 2)'(ld_reserve) - (CW + 2)'(ls_valid_q);
  assign roomy_next = ~open_spare[CW+1] & (11'(open_spare) >= cal_count);
  assign rank_time = grant ? w_tag_q : vtime_q;
  assign low_rank = bucket_rank(cal_low_bucket, rank_time);
  assign cal_rank = (low_rank < 9'd255) ? 9'd255 : low_rank;
  assign sent_rank = bucket_rank(sent_low_bucket, rank_time);
  assign sent_cal_rank = (sent_rank < 9'd255) ? 9'd255 : sent_rank;
  assign transit_rank = bucket_rank(transit_low_bucket, rank_time);
  assign transit_cal_rank = (transit_rank < 9'd255) ? 9'd255 : transit_rank;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_rank[i] = bucket_rank(key_row[i] ? key_tag[20:12] : tag_q[i][20:12], rank_time);
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      above_q <= '0;
      wait_cal_q <= '0;
      sent_hold_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        above_q[i] <= cal_low_valid & (entry_rank[i] > cal_rank);
        wait_cal_q[i] <= transit_low_valid & roomy_next & (entry_rank[i] >= transit_cal_rank);
        sent_hold_q[i] <= sent_low_valid & (entry_rank[i] > sent_cal_rank);
      end
    end
  end

  assign lv_valid = lv_valid_q;
  assign lv_kind = lv_kind_q;
  assign lv_queue = lv_queue_q;
  assign lv_conn = lv_conn_q;
  assign lv_tag = lv_tag_q;
  assign lv_slot = lv_slot_q;
  assign lv_link_valid = lv_link_valid_q;
  assign lv_link = lv_link_q;
  assign lv_entry = 7'(lv_entry_q);

  // ------------------------------------------------------------------
  // checks

  logic [23:0] v_step;

  assign v_step = w_tag_q - vtime_q;

  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!(upd_q && found))
        else $error("two grants in consecutive cycles");
      if (grant) begin
        assert (!v_step[23])
          else $error("virtual time decreased");
      end
      assert (!(|(rf_hit & c1v_q & c2v_q & ~w_onehot_q)))
        else $error("refill landed on a full entry");
      assert (!(|(rd_issue & pend_q & ~rf_hit)))
        else $error("second read for one entry");
      assert (!(load_now && !free_any))
        else $error("load without a free entry");
      assert (!(rt_valid && !rt_keep && (|((linkv_q | c1v_q | pend_q) & (N)'(1 << rt_entry)))))
        else $error("entry freed with a successor");
      assert (!(load_now && |(free_pick & retiring)))
        else $error("load into an entry that is owed an answer");
      assert (!(upd_read && !bypass && upd_slot != ((~w_c2v_q & ~w_linkv_q) ? w_c1_q[SCMD_SLOT_LSB +: SLOT_BITS] : w_link_q)))
        else $error("update read of the wrong slot");
    end
  end

endmodule
