// Calendar: 512 buckets of 2^12 tag units, each a list of queues in the
// order they entered it, with head and tail in two 256x32 banks (bucket b in
// bank b[0], row b[8:1]) and the links in the queue words. A 512-bit
// occupancy map finds the lowest bucket, counted from 255 buckets behind
// V's bucket so that queues V has passed come first. The head of the lowest
// bucket is popped into a store of four complete entries, which offers the
// table the entry in the lowest bucket.
module txs_calendar
  import txs_pkg::*;
(
  input  logic                  sched_clk,
  input  logic                  sched_rst_q,
  input  logic                  scan_en,
  input  logic [23:0]           vtime,

  // inserts
  input  logic                  cal_ins_valid,
  output logic                  cal_ins_ready,
  input  logic [9:0]            cal_ins_queue,
  input  logic [23:0]           cal_ins_tag,
  input  logic                  cal_ins_leave,

  // queues on their way to an insert: leaves of the table and activations
  input  logic                  leave_valid,
  input  logic [8:0]            leave_bucket,
  input  logic                  act_valid,
  input  logic [8:0]            act_bucket,

  // queues resuming after a leave with a successor
  input  logic                  resume_valid,
  input  logic [8:0]            resume_bucket,

  // queue-word service
  output logic                  cal_qsv_valid,
  input  logic                  cal_qsv_ready,
  output logic                  cal_qsv_pop,
  output logic [9:0]            cal_qsv_queue,
  output logic [9:0]            cal_qsv_link,
  input  logic                  cal_qsv_rvalid,
  input  logic [9:0]            cal_qsv_rlink,

  // complete entries
  input  logic                  cal_pf_valid,
  output logic                  cal_pf_ready,
  input  logic [ENTRY_BITS-1:0] cal_pf_entry,

  // prefetch head for the table
  output logic                  pf_valid,
  output logic [ENTRY_BITS-1:0] pf_entry,
  input  logic                  pf_pop,
  output logic                  cal_low_valid,
  output logic [8:0]            cal_low_bucket,
  output logic                  sent_low_valid,
  output logic [8:0]            sent_low_bucket,
  output logic                  transit_low_valid,
  output logic [8:0]            transit_low_bucket,
  output logic [10:0]           cal_count
);

  localparam int PF_DEPTH = 4;

  function automatic logic [8:0] bucket_rank(
    input logic [8:0]  bucket,
    input logic [23:0] now
  );
    return bucket - now[20:12] + 9'd255;
  endfunction

  // Occupancy map and lowest bucket, searched in 32 groups of 16 buckets
  // from the base bucket, 255 behind V's, with a wrap. The search takes two
  // cycles. The first picks the group from a registered summary of the
  // groups, either the first occupied group after the base group or, with
  // none, the first occupied group of all, and registers it with the base.
  // The second finds the lowest bucket in that group and, searched side by
  // side, in the base group at or after the base. The summary lags the map
  // by a cycle and the group pick by another, so a bucket that has just
  // emptied is not popped, and one that has just filled is found two
  // cycles later.
  logic [511:0] occ_q;
  logic [31:0]  group_any_q;
  logic [8:0]   base;
  logic [4:0]   base_group;
  logic [31:0]  group_after;
  logic         after_any;
  logic [4:0]   after_group;
  logic         wrap_any;
  logic [4:0]   wrap_group;
  logic         pick_any_q;
  logic [4:0]   pick_group_q;
  logic [4:0]   base_group_q;
  logic [15:0]  base_from_q;
  logic [15:0]  base_bits;
  logic         base_any;
  logic [3:0]   base_bit;
  logic [15:0]  pick_bits;
  logic [3:0]   pick_bit;
  logic [8:0]   map_low_q;
  logic         map_any_q;

  function automatic logic [3:0] lowest_bit(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  always_ff @(posedge sched_clk) begin
    for (int g = 0; g < 32; g++) begin
      group_any_q[g] <= |occ_q[g*16 +: 16];
    end
  end

  // first step: the group
  assign base = vtime[20:12] - 9'd255;
  assign base_group = base[8:4];
  assign group_after = ~((32'd2 << base_group) - 32'd1);

  txs_first_set #(
    .WIDTH (32)
  ) u_after_pick (
    .bits  (group_any_q & group_after),
    .any   (after_any),
    .index (after_group)
  );

  txs_first_set #(
    .WIDTH (32)
  ) u_wrap_pick (
    .bits  (group_any_q),
    .any   (wrap_any),
    .index (wrap_group)
  );

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      pick_any_q <= 1'b0;
    end else begin
      pick_any_q <= wrap_any;
    end
  end

  always_ff @(posedge sched_clk) begin
    pick_group_q <= after_any ? after_group : wrap_group;
    base_group_q <= base_group;
    base_from_q <= ~((16'd1 << base[3:0]) - 16'd1);
  end

  // second step: the bucket
  assign base_bits = occ_q[base_group_q*16 +: 16] & base_from_q;
  assign base_any = |base_bits;
  assign base_bit = lowest_bit(base_bits);
  assign pick_bits = occ_q[pick_group_q*16 +: 16];
  assign pick_bit = lowest_bit(pick_bits);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      map_any_q <= 1'b0;
      map_low_q <= '0;
    end else begin
      map_any_q <= base_any | (pick_any_q & (pick_bits != '0));
      map_low_q <= base_any ? {base_group_q, base_bit} : {pick_group_q, pick_bit};
    end
  end

  // Prefetch store. Pops can arrive out of bucket order, because a pop takes
  // the map's lowest bucket as the map shows it and a lower bucket can fill
  // after an earlier pop. So the table is offered the entry in the lowest
  // bucket, the oldest among equals, and not the oldest entry. The choice is
  // made a cycle ahead for the store as it will be, once for each value of
  // the table's late pop.
  logic [2:0]             pf_count;
  logic [2:0]             pops_q;
  logic [PF_DEPTH-1:0]    pf_live_q;
  logic [PF_DEPTH-1:0]    pf_older_q [PF_DEPTH];
  logic [ENTRY_BITS-1:0]  pf_out [PF_DEPTH];
  logic [1:0]             pf_pick_q;
  logic                   pf_any_q;
  logic [2:0]             pf_count_q;
  logic [PF_DEPTH-1:0]    pf_free_first;
  logic [PF_DEPTH-1:0]    pf_push_at;
  logic [PF_DEPTH-1:0]    pf_pop_at;
  logic [PF_DEPTH-1:0]    pf_kept;
  logic [PF_DEPTH-1:0]    pf_taken;
  logic [8:0]             pf_next_rank [PF_DEPTH];
  logic [PF_DEPTH-1:0]    pf_beats [PF_DEPTH];
  logic [1:0]             pf_pick_kept;
  logic [1:0]             pf_pick_taken;

  // free slot for a push
  always_comb begin
    pf_free_first = '0;
    for (int k = PF_DEPTH - 1; k >= 0; k--) begin
      if (!pf_live_q[k]) begin
        pf_free_first = PF_DEPTH'(1) << k;
      end
    end
  end

  assign pf_push_at = cal_pf_valid ? pf_free_first : '0;
  assign pf_pop_at = PF_DEPTH'(1) << pf_pick_q;
  assign pf_kept = pf_live_q | pf_push_at;
  assign pf_taken = (pf_live_q & ~pf_pop_at) | pf_push_at;

  for (genvar e = 0; e < PF_DEPTH; e++) begin : g_pf
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] data_q;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (pf_push_at[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= cal_pf_entry;
    end

    assign pf_out[e] = (pf_pick_q == 2'(e)) ? data_q : '0;
    assign pf_next_rank[e] = bucket_rank(pf_push_at[e] ? cal_pf_entry[ENTRY_TAG_LSB + 12 +: 9]
                                                        : data_q[ENTRY_TAG_LSB + 12 +: 9], vtime);
  end

  // entry i goes ahead of entry j in the store as it will be
  always_comb begin
    for (int i = 0; i < PF_DEPTH; i++) begin
      for (int j = 0; j < PF_DEPTH; j++) begin
        pf_beats[i][j] = (pf_next_rank[i] < pf_next_rank[j])
                       | ((pf_next_rank[i] == pf_next_rank[j])
                          & (pf_push_at[j] | (~pf_push_at[i] & pf_older_q[i][j])));
      end
    end
  end

  // lowest live entry, with and without the one the table takes now
  always_comb begin
    pf_pick_kept = '0;
    pf_pick_taken = '0;
    for (int i = PF_DEPTH - 1; i >= 0; i--) begin
      logic wins_kept;
      logic wins_taken;
      wins_kept = pf_kept[i];
      wins_taken = pf_taken[i];
      for (int j = 0; j < PF_DEPTH; j++) begin
        if (j != i && !pf_beats[i][j]) begin
          wins_kept = wins_kept & ~pf_kept[j];
          wins_taken = wins_taken & ~pf_taken[j];
        end
      end
      if (wins_kept) begin
        pf_pick_kept = 2'(i);
      end
      if (wins_taken) begin
        pf_pick_taken = 2'(i);
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      pf_live_q <= '0;
      pf_any_q <= 1'b0;
      pf_count_q <= '0;
      pf_pick_q <= '0;
    end else begin
      pf_live_q <= pf_pop ? pf_taken : pf_kept;
      pf_any_q <= pf_pop ? (pf_taken != '0) : (pf_kept != '0);
      pf_count_q <= pf_count_q + 3'(cal_pf_valid) - 3'(pf_pop);
      pf_pick_q <= pf_pop ? pf_pick_taken : pf_pick_kept;
    end
  end

  // a pushed entry is the youngest
  always_ff @(posedge sched_clk) begin
    for (int i = 0; i < PF_DEPTH; i++) begin
      for (int j = 0; j < PF_DEPTH; j++) begin
        if (pf_push_at[i]) begin
          pf_older_q[i][j] <= 1'b0;
        end else if (pf_push_at[j]) begin
          pf_older_q[i][j] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    pf_entry = '0;
    for (int e = 0; e < PF_DEPTH; e++) begin
      pf_entry = pf_entry | pf_out[e];
    end
  end

  assign pf_valid = pf_any_q;
  assign pf_count = pf_count_q;

  // space was reserved when the pop was asked for
  assign cal_pf_ready = 1'b1;

  // Inserts and pops run side by side. An insert into an empty bucket is a
  // single write. One into an occupied bucket reads the bucket, writes the
  // new tail two cycles later and leaves the old tail's link for the queue
  // state in a small FIFO, so a new insert can start every cycle. The pop
  // engine reads the lowest bucket's head and tail, reads the head's queue
  // word for its link, and keeps popping that bucket from the links while
  // it stays the lowest. Neither side starts on a bucket that the other
  // holds.
  localparam int LINK_DEPTH = 4;

  localparam logic [2:0] P_IDLE = 3'd0;
  localparam logic [2:0] P_WAIT = 3'd1;
  localparam logic [2:0] P_DATA = 3'd2;
  localparam logic [2:0] P_POP = 3'd3;
  localparam logic [2:0] P_REPLY = 3'd4;
  localparam logic [2:0] P_FLUSH = 3'd5;

  logic        s1_valid_q;
  logic [8:0]  s1_bucket_q;
  logic [9:0]  s1_queue_q;
  logic        s2_valid_q;
  logic [8:0]  s2_bucket_q;
  logic [9:0]  s2_queue_q;
  logic [2:0]  pop_state_q;
  logic [8:0]  pop_bucket_q;
  logic [9:0]  head_q;
  logic [9:0]  tail_q;
  logic        pop_last_q;
  logic        head_dirty_q;
  logic        prefer_pop_q;

  logic [31:0] bucket_rdata [2];
  logic [31:0] s2_word;
  logic [31:0] pop_word;
  logic [8:0]  ins_bucket;
  logic        pop_busy;
  logic        pop_write;
  logic        pop_ok;
  logic        ins_ok;
  logic        start_ins;
  logic        start_pop;
  logic        start_clash;
  logic        pop_grant;
  logic        ins_holds_low;
  logic        ins_holds_new;

  assign ins_bucket = cal_ins_tag[20:12];
  assign s2_word = bucket_rdata[s2_bucket_q[0]];
  assign pop_word = bucket_rdata[pop_bucket_q[0]];
  assign pop_busy = pop_state_q != P_IDLE;

  // links for the queue state
  logic       link_valid;
  logic [19:0] link_head;
  logic [2:0] link_count;
  logic       link_pop;

  txs_sched_fifo #(
    .WIDTH (20),
    .DEPTH (LINK_DEPTH)
  ) u_links (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (s2_valid_q),
    .push_data ({s2_word[19:10], s2_queue_q}),
    .pop       (link_pop),
    .not_empty (link_valid),
    .head      (link_head),
    .count     (link_count)
  );

  // The insert's tail write has a fixed cycle and goes first. The pop's
  // head write waits for a free bank.
  assign pop_write = head_dirty_q & ~(s2_valid_q & (s2_bucket_q[0] == pop_bucket_q[0]));

  logic [1:0] bank_taken;

  always_comb begin
    bank_taken = '0;
    if (s2_valid_q) begin
      bank_taken[s2_bucket_q[0]] = 1'b1;
    end
    if (pop_write) begin
      bank_taken[pop_bucket_q[0]] = 1'b1;
    end
  end

  // A bucket that an insert has just filled reaches the map's lowest
  // bucket three cycles later, and it can lie below the bucket that the
  // map still shows, so no pop starts until the map has caught up.
  logic [1:0] fresh_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      fresh_q <= '0;
    end else if (start_ins && !occ_q[ins_bucket]) begin
      fresh_q <= 2'd3;
    end else if (fresh_q != '0) begin
      fresh_q <= fresh_q - 2'd1;
    end
  end

  // then the starts, each on a bank that no write takes and a bucket that
  // the other side does not hold
  assign ins_holds_low = (s1_valid_q & (s1_bucket_q == map_low_q)) | (s2_valid_q & (s2_bucket_q == map_low_q));
  assign ins_holds_new = (s1_valid_q & (s1_bucket_q == ins_bucket)) | (s2_valid_q & (s2_bucket_q == ins_bucket));
  assign pop_ok = ~pop_busy & (fresh_q == '0) & map_any_q & occ_q[map_low_q] & ((pf_count + pops_q) < 3'(PF_DEPTH))
                  & ~bank_taken[map_low_q[0]] & ~ins_holds_low;
  assign ins_ok = cal_ins_valid & ~bank_taken[ins_bucket[0]] & ~(pop_busy & (pop_bucket_q == ins_bucket)) & ~ins_holds_new
                  & ((link_count + 3'(s1_valid_q) + 3'(s2_valid_q)) < 3'(LINK_DEPTH));
  assign start_clash = pop_ok & ins_ok & (ins_bucket[0] == map_low_q[0]);
  assign start_pop = pop_ok & ~(start_clash & ~prefer_pop_q);
  assign start_ins = ins_ok & ~(start_clash & prefer_pop_q);
  assign cal_ins_ready = start_ins;

  // bank access
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_wdata [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bank_ce[m] = 1'b0;
      bank_we[m] = 1'b0;
      bank_addr[m] = ins_bucket[8:1];
      bank_wdata[m] = {12'd0, cal_ins_queue, cal_ins_queue};
      if (s2_valid_q && s2_bucket_q[0] == 1'(m)) begin
        bank_ce[m] = 1'b1;
        bank_we[m] = 1'b1;
        bank_addr[m] = s2_bucket_q[8:1];
        bank_wdata[m] = {12'd0, s2_queue_q, s2_word[9:0]};
      end else if (pop_write && pop_bucket_q[0] == 1'(m)) begin
        bank_ce[m] = 1'b1;
        bank_we[m] = 1'b1;
        bank_addr[m] = pop_bucket_q[8:1];
        bank_wdata[m] = {12'd0, tail_q, head_q};
      end else if (start_pop && map_low_q[0] == 1'(m)) begin
        bank_ce[m] = 1'b1;
        bank_addr[m] = map_low_q[8:1];
      end else if (start_ins && ins_bucket[0] == 1'(m)) begin
        bank_ce[m] = 1'b1;
        bank_we[m] = ~occ_q[ins_bucket];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_bank
    txs_sram_256x32 u_ram (
      .clk   (sched_clk),
      .scan_en (scan_en),
      .ce    (bank_ce[m]),
      .we    (bank_we[m]),
      .addr  (bank_addr[m]),
      .wdata (bank_wdata[m]),
      .rdata (bucket_rdata[m])
    );
  end

  // While its bucket stays the lowest, the pop engine asks for the next
  // queue word in the cycle in which the link comes back, without reading
  // the bucket again, and it lets go of the bucket when an insert waits for
  // it. Most of that test is registered a cycle early, which is safe
  // because the FIFO room can only grow while a reply is awaited.
  logic chain_ok_q;
  logic chain_arm;
  logic chain_now;
  logic chain_go;
  logic pop_ask;
  logic ask_pop;
  logic ask_chain;

  always_ff @(posedge sched_clk) begin
    chain_ok_q <= map_any_q & (map_low_q == pop_bucket_q) & ((pf_count + pops_q) < 3'(PF_DEPTH))
                  & ~(cal_ins_valid & (ins_bucket == pop_bucket_q));
  end

  assign chain_arm = (pop_state_q == P_REPLY) & ~pop_last_q & chain_ok_q & (fresh_q == '0);
  assign chain_now = chain_arm & cal_qsv_rvalid;

  // Links that were waiting when the engine took its bucket may belong to
  // it, so they go to the queue state before its first pop, and a pop never
  // reads a link that is still to come. Later links cannot belong to it,
  // because no insert enters a bucket that the engine holds.
  logic [2:0] links_ahead_q;

  always_ff @(posedge sched_clk) begin
    if (start_pop) begin
      links_ahead_q <= link_count - 3'(link_pop);
    end else if (link_pop && links_ahead_q != '0) begin
      links_ahead_q <= links_ahead_q - 3'd1;
    end
  end

  // The asks toward the queue state are decoded from flops alone, and the
  // returning link only enables the chained one.
  assign ask_pop = (pop_state_q == P_POP) & (links_ahead_q == '0);
  assign ask_chain = chain_arm & (links_ahead_q == '0);
  assign chain_go = ask_chain & cal_qsv_rvalid;
  assign pop_ask = ask_pop | chain_go;
  assign pop_grant = pop_ask & cal_qsv_ready;

  // states and occupancy
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      pop_state_q <= P_IDLE;
      head_dirty_q <= 1'b0;
      prefer_pop_q <= 1'b0;
      pops_q <= '0;
      occ_q <= '0;
    end else begin
      s1_valid_q <= start_ins & occ_q[ins_bucket];
      s2_valid_q <= s1_valid_q;
      pops_q <= pops_q + 3'(pop_grant) - 3'(cal_pf_valid);
      if (start_ins) begin
        prefer_pop_q <= 1'b1;
      end else if (start_pop) begin
        prefer_pop_q <= 1'b0;
      end

      case (pop_state_q)
        P_IDLE: begin
          if (start_pop) begin
            pop_state_q <= P_WAIT;
          end
        end
        P_WAIT: begin
          pop_state_q <= P_DATA;
        end
        P_DATA: begin
          pop_state_q <= P_POP;
        end
        P_POP: begin
          if (pop_grant) begin
            pop_state_q <= P_REPLY;
          end
        end
        P_REPLY: begin
          if (chain_now) begin
            pop_state_q <= pop_grant ? P_REPLY : P_POP;
          end else if (cal_qsv_rvalid) begin
            pop_state_q <= pop_last_q ? P_IDLE : P_FLUSH;
          end
        end
        P_FLUSH: begin
          if (pop_write) begin
            pop_state_q <= P_IDLE;
          end
        end
        default: begin
          pop_state_q <= P_IDLE;
        end
      endcase

      if (pop_state_q == P_REPLY && cal_qsv_rvalid) begin
        head_dirty_q <= ~pop_last_q;
      end else if (pop_write) begin
        head_dirty_q <= 1'b0;
      end

      if (start_ins && !occ_q[ins_bucket]) begin
        occ_q[ins_bucket] <= 1'b1;
      end
      if (pop_state_q == P_REPLY && cal_qsv_rvalid && pop_last_q) begin
        occ_q[pop_bucket_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    s1_bucket_q <= ins_bucket;
    s1_queue_q <= cal_ins_queue;
    s2_bucket_q <= s1_bucket_q;
    s2_queue_q <= s1_queue_q;
    if (start_pop) begin
      pop_bucket_q <= map_low_q;
    end
    // The last-queue flag is kept beside head and tail, so that the asks do
    // not wait for their compare.
    if (pop_state_q == P_DATA) begin
      head_q <= pop_word[9:0];
      tail_q <= pop_word[19:10];
      pop_last_q <= pop_word[9:0] == pop_word[19:10];
    end else if (pop_state_q == P_REPLY && cal_qsv_rvalid) begin
      head_q <= cal_qsv_rlink;
      pop_last_q <= cal_qsv_rlink == tail_q;
    end
  end

  // a pop goes ahead of the links once none of its bucket's is waiting
  assign link_pop = link_valid & ~pop_ask & cal_qsv_ready;
  assign cal_qsv_valid = link_valid | pop_ask;
  assign cal_qsv_pop = pop_ask;
  assign cal_qsv_queue = chain_go ? cal_qsv_rlink : ask_pop ? head_q : link_head[19:10];
  assign cal_qsv_link = link_head[9:0];

  // A popped queue is out of the map and not yet in the store while its
  // entry is built, so the pops under way count as well, every one of them.
  // A younger pop can come from a bucket that filled below an older one.
  // Their lowest bucket is registered. A pop is not in it for two cycles
  // after its ask, but the pop engine still holds that bucket then.
  logic       flight_valid;
  logic [8:0] flight_bucket_q [PF_DEPTH];
  logic [1:0] flight_write_q;
  logic [1:0] flight_read_q;
  logic [8:0] flight_low;
  logic [8:0] flight_low_rank;
  logic       flight_any_q;
  logic [8:0] flight_low_q;
  logic [8:0] flight_rank;

  // lowest pop under way
  always_comb begin
    flight_low = flight_bucket_q[flight_read_q];
    flight_low_rank = bucket_rank(flight_low, vtime);
    for (int k = 1; k < PF_DEPTH; k++) begin
      if (3'(k) < pops_q && bucket_rank(flight_bucket_q[2'(flight_read_q + 2'(k))], vtime) < flight_low_rank) begin
        flight_low = flight_bucket_q[2'(flight_read_q + 2'(k))];
        flight_low_rank = bucket_rank(flight_low, vtime);
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      flight_any_q <= 1'b0;
    end else begin
      flight_any_q <= pops_q != '0;
    end
    flight_low_q <= flight_low;
  end

  assign flight_valid = flight_any_q;
  assign flight_rank = bucket_rank(flight_low_q, vtime);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      flight_write_q <= '0;
      flight_read_q <= '0;
    end else begin
      flight_write_q <= flight_write_q + 2'(pop_grant);
      flight_read_q <= flight_read_q + 2'(cal_pf_valid);
    end
  end

  always_ff @(posedge sched_clk) begin
    if (pop_grant) begin
      flight_bucket_q[flight_write_q] <= pop_bucket_q;
    end
  end

  // Queues sent here are not in the map from the leave or activation until
  // the map shows their insert, and the table would grant larger tags in
  // the meantime. They are counted from the table's leave, or from the
  // cycle after an activation, until four cycles after the insert, when the
  // map has caught up, and the lowest bucket among them counts as well.
  // Leaves and activations each reach the inserts in the order they were
  // sent, so the queues under way are kept in two batches. The older batch
  // takes the first arrivals of each kind, and once it is empty the newer
  // one takes its place. The lowest bucket is thus dropped at most one
  // batch after its queue has arrived.
  logic       sent_act_q;
  logic [8:0] sent_act_bucket_q;
  logic [3:0] arrive_leave_q;
  logic [3:0] arrive_act_q;
  logic [4:0] old_leaves_q;
  logic [4:0] old_acts_q;
  logic [4:0] new_leaves_q;
  logic [4:0] new_acts_q;
  logic [4:0] old_leaves;
  logic [4:0] old_acts;
  logic [4:0] new_leaves;
  logic [4:0] new_acts;
  logic       turn;
  logic       old_left;
  logic       new_left;
  logic       transit_q;
  logic [8:0] transit_bucket_q;
  logic [8:0] newer_bucket_q;
  logic [8:0] transit_rank;
  logic [8:0] newer_rank;
  logic [8:0] leave_rank;
  logic [8:0] act_rank;
  logic [8:0] sent_bucket;
  logic [8:0] sent_rank;
  logic       sent_any;

  // The table's leave comes from flops. The activation comes late in the
  // queue state's last stage and is registered first.
  always_ff @(posedge sched_clk) begin
    sent_act_bucket_q <= act_bucket;
  end

  assign old_leaves = old_leaves_q - 5'(arrive_leave_q[3] & (old_leaves_q != '0));
  assign old_acts = old_acts_q - 5'(arrive_act_q[3] & (old_acts_q != '0));
  assign new_leaves = new_leaves_q - 5'(arrive_leave_q[3] & (old_leaves_q == '0));
  assign new_acts = new_acts_q - 5'(arrive_act_q[3] & (old_acts_q == '0));
  assign turn = (old_leaves == '0) & (old_acts == '0);
  assign old_left = ~turn | (new_leaves != '0) | (new_acts != '0);
  assign new_left = ~turn & ((new_leaves != '0) | (new_acts != '0));

  // lowest of this cycle's sends
  assign leave_rank = bucket_rank(leave_bucket, vtime);
  assign act_rank = bucket_rank(sent_act_bucket_q, vtime);
  assign sent_any = leave_valid | sent_act_q;
  assign sent_bucket = (leave_valid & (~sent_act_q | (leave_rank <= act_rank))) ? leave_bucket : sent_act_bucket_q;
  assign sent_rank = bucket_rank(sent_bucket, vtime);
  assign transit_rank = bucket_rank(transit_bucket_q, vtime);
  assign newer_rank = bucket_rank(newer_bucket_q, vtime);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      sent_act_q <= 1'b0;
      arrive_leave_q <= '0;
      arrive_act_q <= '0;
      old_leaves_q <= '0;
      old_acts_q <= '0;
      new_leaves_q <= '0;
      new_acts_q <= '0;
      transit_q <= 1'b0;
    end else begin
      sent_act_q <= act_valid;
      arrive_leave_q <= {arrive_leave_q[2:0], start_ins & cal_ins_leave};
      arrive_act_q <= {arrive_act_q[2:0], start_ins & ~cal_ins_leave};
      if (turn) begin
        old_leaves_q <= new_leaves;
        old_acts_q <= new_acts;
        new_leaves_q <= 5'(leave_valid);
        new_acts_q <= 5'(sent_act_q);
      end else begin
        old_leaves_q <= old_leaves;
        old_acts_q <= old_acts;
        new_leaves_q <= new_leaves + 5'(leave_valid);
        new_acts_q <= new_acts + 5'(sent_act_q);
      end
      transit_q <= old_left | sent_any;
    end
  end

  // lowest bucket of all the queues under way, and of the newer batch
  always_ff @(posedge sched_clk) begin
    if (sent_any && !(old_left && ((turn ? newer_rank : transit_rank) <= sent_rank))) begin
      transit_bucket_q <= sent_bucket;
    end else if (turn) begin
      transit_bucket_q <= newer_bucket_q;
    end
    if (sent_any && !(new_left && newer_rank <= sent_rank)) begin
      newer_bucket_q <= sent_bucket;
    end
  end

  // lowest bucket over the map, the pop engine, the pops being built and
  // the store, and for the table also over the queues on their way here
  // and those resuming after a leave
  logic       low_valid_q;
  logic [8:0] low_bucket_q;
  logic       cand_map;
  logic       cand_pop;
  logic       cand_pf;
  logic [8:0] pf_bucket;
  logic [8:0] hold_bucket;
  logic [8:0] best;
  logic       best_valid;
  logic       sent_low_valid_q;
  logic [8:0] sent_low_bucket_q;
  logic       transit_low_valid_q;
  logic [8:0] transit_low_bucket_q;

  assign pf_bucket = pf_entry[ENTRY_TAG_LSB + 12 +: 9];
  assign cand_map = map_any_q;
  assign cand_pop = pop_busy | flight_valid;
  assign cand_pf = pf_valid;

  // the rank compares run side by side and only select
  logic [8:0] map_rank;
  logic [8:0] engine_rank;
  logic [8:0] pop_rank;
  logic [8:0] pf_rank;
  logic       engine_first;
  logic       pop_first;
  logic       pf_first;

  assign map_rank = bucket_rank(map_low_q, vtime);
  assign engine_rank = bucket_rank(pop_bucket_q, vtime);
  assign pf_rank = bucket_rank(pf_bucket, vtime);
  assign engine_first = pop_busy & (~flight_valid | (engine_rank < flight_rank));
  assign hold_bucket = engine_first ? pop_bucket_q : flight_low_q;
  assign pop_rank = engine_first ? engine_rank : flight_rank;
  assign pop_first = cand_pop & (~cand_map | (pop_rank < map_rank));
  assign pf_first = cand_pf & (~(cand_map | cand_pop) | (pop_first ? (pf_rank < pop_rank) : (pf_rank < map_rank)));
  // lowest of the queues outside the calendar, from flops alone
  logic [8:0] resume_rank;
  logic       near_valid;
  logic       transit_near;
  logic [8:0] near_bucket;
  logic [8:0] near_rank;
  logic       near_first;

  assign resume_rank = bucket_rank(resume_bucket, vtime);

  assign near_valid = transit_q | resume_valid;
  assign transit_near = transit_q & (~resume_valid | (transit_rank <= resume_rank));
  assign near_bucket = transit_near ? transit_bucket_q : resume_bucket;
  assign near_rank = transit_near ? transit_rank : resume_rank;
  assign near_first = near_valid & (~cand_map | (near_rank < map_rank)) & (~cand_pop | (near_rank < pop_rank))
                      & (~cand_pf | (near_rank < pf_rank));

  // the same without the resuming queues
  logic transit_first;

  assign transit_first = transit_q & (~cand_map | (transit_rank < map_rank)) & (~cand_pop | (transit_rank < pop_rank))
                         & (~cand_pf | (transit_rank < pf_rank));

  always_comb begin
    best_valid = cand_map | cand_pop | cand_pf;
    best = map_low_q;
    if (pop_first) begin
      best = hold_bucket;
    end
    if (pf_first) begin
      best = pf_bucket;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      low_valid_q <= 1'b0;
      low_bucket_q <= '0;
      sent_low_valid_q <= 1'b0;
      transit_low_valid_q <= 1'b0;
    end else begin
      low_valid_q <= best_valid;
      low_bucket_q <= best;
      sent_low_valid_q <= best_valid | near_valid;
      sent_low_bucket_q <= near_first ? near_bucket : best;
      transit_low_valid_q <= best_valid | transit_q;
      transit_low_bucket_q <= transit_first ? transit_bucket_q : best;
    end
  end

  // queues held here, from the insert to the table's load
  logic [10:0] count_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 11'(start_ins) - 11'(pf_pop);
    end
  end

  assign cal_count = count_q;
  assign cal_low_valid = low_valid_q;
  assign cal_low_bucket = low_bucket_q;
  assign sent_low_valid = sent_low_valid_q;
  assign sent_low_bucket = sent_low_bucket_q;
  assign transit_low_valid = transit_low_valid_q;
  assign transit_low_bucket = transit_low_bucket_q;

  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!(pf_any_q && !pf_live_q[pf_pick_q]))
        else $error("calendar prefetch offers an empty slot");
      assert (!(cal_pf_valid && pf_live_q == '1))
        else $error("calendar prefetch overflow");
      assert (!(pop_busy && ((s1_valid_q && s1_bucket_q == pop_bucket_q) || (s2_valid_q && s2_bucket_q == pop_bucket_q))))
        else $error("calendar bucket held by an insert and the pop engine");
      assert (!((new_leaves_q == '1 && leave_valid) || (new_acts_q == '1 && sent_act_q)))
        else $error("calendar count of queues under way overflows");
      assert (!((arrive_leave_q[3] && old_leaves_q == '0 && new_leaves_q == '0) || (arrive_act_q[3] && old_acts_q == '0 && new_acts_q == '0)))
        else $error("calendar insert of a queue that was not counted as under way");
      assert (!(s2_valid_q && link_count == 3'(LINK_DEPTH) && !link_pop))
        else $error("calendar link FIFO overflow");
      assert (!((pop_state_q == P_POP || pop_state_q == P_REPLY || pop_state_q == P_FLUSH) && pop_last_q != (head_q == tail_q)))
        else $error("calendar last-queue flag differs from the head and tail");
    end
  end

endmodule
