// Queue state: per-queue words in four 256x64 banks (queue q in bank q[1:0],
// row q[9:2]), the command lists, backlog detection, tag ages and every
// context read of the scheduler. Changes to queue words go through one
// in-order read-modify-write pipeline with forwarding. Staged events do not
// use it: a small table of the queues that have unstaged commands holds each
// one's first unstaged command, so a landing payload is checked for order and
// starts a queue only when it is the head of an idle one. Queues beyond the
// table mark that command in its context word and are judged in the word
// pipeline.
// Complete table entries are built from context reads in cycles that the
// table's own reads leave free.
module txs_queue_state
  import txs_pkg::*;
(
  input  logic                  sched_clk,
  input  logic                  sched_rst_q,
  input  logic                  scan_en,
  output logic                  sched_ready,
  input  logic                  credit_clear_done,
  input  logic [2:0]            cfg_max_pdu,
  input  logic [23:0]           vtime,

  // append from intake
  input  logic                  app_valid,
  output logic                  app_ready,
  input  logic [10:0]           app_slot,
  input  logic [9:0]            app_queue,
  input  logic [7:0]            app_conn,
  input  logic [20:0]           app_inc,
  input  logic [14:0]           app_length,
  input  logic                  app_resp,

  // context store, refill and queue-state read port
  output logic                  ctx_rf_valid,
  input  logic                  ctx_rf_ready,
  output logic [10:0]           ctx_rf_slot,
  output logic                  ctx_rf_chain,
  output logic                  ctx_rf_fwd_valid,
  output logic [10:0]           ctx_rf_fwd_next,
  input  logic                  ctx_rf_rvalid,
  input  logic [127:0]          ctx_rf_rdata,

  // context store, next-link and first-unit update ports
  output logic                  ctx_link_valid,
  input  logic                  ctx_link_ready,
  output logic [10:0]           ctx_link_slot,
  output logic [10:0]           ctx_link_next,
  output logic                  ctx_link_mark,
  output logic                  ctx_link_mark_only,
  output logic                  ctx_unit_valid,
  input  logic                  ctx_unit_ready,
  output logic [10:0]           ctx_unit_slot,
  output logic [7:0]            ctx_unit_value,
  input  logic                  ctx_unit_rvalid,
  input  logic [127:0]          ctx_unit_rdata,

  // intake write to the context store, held while its slot has a link
  input  logic                  ctx_wr_valid,
  input  logic                  ctx_wr_ready,
  input  logic [10:0]           ctx_wr_slot,
  output logic                  ctx_wr_link_wait,

  // staging
  input  logic                  stg_done_valid,
  output logic                  stg_done_ready,
  input  logic [10:0]           stg_done_slot,
  input  logic [7:0]            stg_done_unit,
  output logic [10:0]           stg_query_slot,
  input  logic                  stg_query_staged,
  input  logic                  stg_clear_valid,

  output logic                  cnt_order,

  // refill, which owns the context read port in every update step
  input  logic                  gnt_valid,
  input  logic                  rfq_valid,
  input  logic                  rfq_bg,
  input  logic                  rfq_probe,
  input  logic [6:0]            rfq_entry,
  input  logic [10:0]           rfq_slot,
  input  logic                  rfq_chain,
  output logic                  rf_soon,
  output logic                  rf_valid,
  output logic                  rf_probe,
  output logic [6:0]            rf_entry,
  output logic                  rf_staged,
  output logic [SCMD_BITS-1:0]  rf_cmd,
  output logic                  rf_link_valid,
  output logic [10:0]           rf_link,

  // complete entries for the table
  output logic                  ld_valid,
  input  logic                  ld_ready,
  output logic [ENTRY_BITS-1:0] ld_entry,
  output logic                  ld_resumed,
  output logic                  ld_reserve,
  input  logic                  aft_room,

  // a command appended behind the tail of a queue that is in the scheduler
  output logic                  note_valid,
  output logic [9:0]            note_queue,
  output logic [10:0]           note_tail,
  output logic [10:0]           note_slot,

  // queues leaving the table
  input  logic                  lv_valid,
  input  logic [1:0]            lv_kind,
  input  logic [9:0]            lv_queue,
  input  logic [7:0]            lv_conn,
  input  logic [23:0]           lv_tag,
  input  logic [10:0]           lv_slot,
  input  logic                  lv_link_valid,
  input  logic [10:0]           lv_link,
  input  logic [6:0]            lv_entry,
  output logic                  lv_space,

  // answer to an entry that left with no known successor
  output logic                  rt_valid,
  output logic                  rt_keep,
  output logic [6:0]            rt_entry,

  // calendar
  input  logic                  cal_low_valid,
  input  logic [8:0]            cal_low_bucket,
  output logic                  cal_ins_valid,
  input  logic                  cal_ins_ready,
  output logic [9:0]            cal_ins_queue,
  output logic [23:0]           cal_ins_tag,
  output logic                  cal_ins_leave,
  output logic                  cal_act_valid,
  output logic [8:0]            cal_act_bucket,
  output logic                  resume_low_valid,
  output logic [8:0]            resume_low_bucket,
  input  logic                  cal_qsv_valid,
  output logic                  cal_qsv_ready,
  input  logic                  cal_qsv_pop,
  input  logic [9:0]            cal_qsv_queue,
  input  logic [9:0]            cal_qsv_link,
  output logic                  cal_qsv_rvalid,
  output logic [9:0]            cal_qsv_rlink,
  output logic                  cal_pf_valid,
  input  logic                  cal_pf_ready,
  output logic [ENTRY_BITS-1:0] cal_pf_entry,

  // parked lists
  output logic                  park_ins_valid,
  input  logic                  park_ins_ready,
  output logic [9:0]            park_ins_queue,
  output logic [7:0]            park_ins_conn,
  input  logic                  park_qsv_valid,
  output logic                  park_qsv_ready,
  input  logic                  park_qsv_pop,
  input  logic [9:0]            park_qsv_queue,
  input  logic [9:0]            park_qsv_link,
  output logic                  park_qsv_rvalid,
  output logic [9:0]            park_qsv_rlink,
  output logic                  return_pending
);

  // queue word
  localparam int QW_TAG_LSB = 0;
  localparam int QW_HEAD_LSB = 24;
  localparam int QW_TAIL_LSB = 35;
  localparam int QW_NONEMPTY_BIT = 46;
  localparam int QW_HELD_BIT = 47;
  localparam int QW_LINK_LSB = 48;
  localparam int QW_UNTRACKED_BIT = 58;
  localparam int QW_UNSTAGED_BIT = 59;
  localparam int QW_EARLY_BIT = 60;
  localparam int QW_TAIL_LEADS_BIT = 61;

  // word operations
  localparam logic [3:0] OP_APPEND = 4'd0;
  localparam logic [3:0] OP_ACT = 4'd1;
  localparam logic [3:0] OP_LV_IDLE = 4'd2;
  localparam logic [3:0] OP_LV_CAL = 4'd3;
  localparam logic [3:0] OP_LV_PARK = 4'd4;
  localparam logic [3:0] OP_CAL_LINK = 4'd5;
  localparam logic [3:0] OP_PARK_LINK = 4'd6;
  localparam logic [3:0] OP_CAL_POP = 4'd7;
  localparam logic [3:0] OP_PARK_POP = 4'd8;
  localparam logic [3:0] OP_STAGED = 4'd9;
  localparam logic [3:0] OP_WALKED = 4'd10;

  // queues with unstaged commands
  localparam int PENDING = 16;
  localparam int PW = $clog2(PENDING);
  localparam int EARLY_BITS = 5;

  typedef struct packed {
    logic [3:0]    kind;
    logic [9:0]    queue;
    logic [10:0]   slot;
    logic          linkv;
    logic [10:0]   link;
    logic [23:0]   tag;
    logic [7:0]    conn;
    logic [9:0]    qlink;
    logic [6:0]    entry;
    logic          intake;
    logic          mark;
    logic          backlogged;
  } qop_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  queue;
    logic [10:0] slot;
    logic        linkv;
    logic [10:0] link;
    logic [23:0] tag;
    logic [7:0]  conn;
    logic [6:0]  entry;
    logic        backlogged;
  } leave_t;

  localparam int LEAVE_BITS = $bits(leave_t);

  // context reads in flight
  localparam logic [1:0] RD_REFILL = 2'd0;
  localparam logic [1:0] RD_HEAD = 2'd1;
  localparam logic [1:0] RD_SECOND = 2'd2;
  localparam logic [1:0] RD_WALK = 2'd3;

  // build requests
  typedef struct packed {
    logic [9:0]  queue;
    logic [23:0] tag;
    logic [10:0] head;
    logic        to_cal;
    logic        returning;
    logic        resumed;
  } build_t;

  localparam int BUILD_BITS = $bits(build_t);
  localparam int SLOTS = 4;
  localparam int BW = $clog2(SLOTS);

  function automatic logic [8:0] beat_count(
    input logic [14:0] length,
    input logic        resp,
    input logic [2:0]  code
  );
    logic [14:0] full;
    logic [14:0] mask;
    logic [14:0] rem;
    logic [14:0] body;
    logic [14:0] tail;
    full = length >> (4'd9 + 4'(code));
    mask = (15'd512 << code) - 15'd1;
    rem = length & mask;
    body = (full << (4'd3 + 4'(code))) + full;
    tail = (rem == 15'd0) ? 15'd0 : ((rem + 15'd87) >> 6);
    return 9'(body + tail + 15'(resp));
  endfunction

  function automatic logic [8:0] bucket_rank(
    input logic [8:0]  bucket,
    input logic [23:0] now
  );
    return bucket - now[20:12] + 9'd255;
  endfunction

  // ------------------------------------------------------------------
  // clear after reset

  logic       clearing_q;
  logic [7:0] clear_row_q;
  logic       ready_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      clearing_q <= 1'b1;
      clear_row_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (clearing_q) begin
        clear_row_q <= clear_row_q + 1'b1;
        if (clear_row_q == 8'hff) begin
          clearing_q <= 1'b0;
        end
      end
      ready_q <= ~clearing_q & credit_clear_done;
    end
  end

  assign sched_ready = ready_q;

  // ------------------------------------------------------------------
  // request queues

  logic       lv_fifo_valid;
  leave_t     lv_fifo_head;
  logic [3:0] lv_fifo_count;
  logic       lv_fifo_pop;
  leave_t     lv_in;
  logic       lv_space_q;
  logic       resume_send;

  assign lv_in.kind = lv_kind;
  assign lv_in.queue = lv_queue;
  assign lv_in.slot = lv_slot;
  assign lv_in.linkv = lv_link_valid;
  assign lv_in.link = lv_link;
  assign lv_in.tag = lv_tag;
  assign lv_in.conn = lv_conn;
  assign lv_in.entry = lv_entry;
  assign lv_in.backlogged = resume_send;

  txs_sched_fifo #(
    .WIDTH    (LEAVE_BITS),
    .DEPTH    (8),
    .REG_HEAD (1'b1)
  ) u_leave_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (lv_valid),
    .push_data (lv_in),
    .pop       (lv_fifo_pop),
    .not_empty (lv_fifo_valid),
    .head      (lv_fifo_head),
    .count     (lv_fifo_count)
  );

  // The table checks this before each decision that can leave a queue,
  // and two such decisions can be on their way when it falls.
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lv_space_q <= 1'b0;
    end else begin
      lv_space_q <= (lv_fifo_count + 4'(lv_valid) - 4'(lv_fifo_pop)) <= 4'd5;
    end
  end

  assign lv_space = lv_space_q;

  // A leave without a known successor compares the granted slot with the
  // tail. Appends wait while one is queued, because a slot that has been
  // released can come back as a new tail.
  logic [3:0] probe_leaves_q;
  logic       probe_leave_in;
  logic       probe_leave_out;

  assign probe_leave_in = lv_valid & (lv_kind == LEAVE_IDLE) & ~lv_link_valid;
  assign probe_leave_out = lv_fifo_pop & (lv_fifo_head.kind == LEAVE_IDLE) & ~lv_fifo_head.linkv;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      probe_leaves_q <= '0;
    end else begin
      probe_leaves_q <= probe_leaves_q + 4'(probe_leave_in) - 4'(probe_leave_out);
    end
  end

  // activations decided by the pending table
  logic        act_fifo_valid;
  logic [20:0] act_fifo_head;
  logic [2:0]  act_fifo_count;
  logic        act_fifo_pop;
  logic        act_fifo_push;
  logic [20:0] act_fifo_in;

  txs_sched_fifo #(
    .WIDTH (21),
    .DEPTH (4)
  ) u_act_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (act_fifo_push),
    .push_data (act_fifo_in),
    .pop       (act_fifo_pop),
    .not_empty (act_fifo_valid),
    .head      (act_fifo_head),
    .count     (act_fifo_count)
  );

  // Landings in queues without a pending entry, for the word lane. Their
  // slots, queues and marks are kept apart from the FIFO, where each can be
  // compared or patched.
  logic [3:0]  lane_valid_q;
  logic [10:0] lane_slot_q  [4];
  logic [9:0]  lane_queue_q [4];
  logic [3:0]  lane_mark_q;
  logic [1:0]  lane_in_q;
  logic [1:0]  lane_out_q;
  logic        stg_fifo_valid;
  logic [12:0] stg_fifo_head;
  logic [2:0]  stg_fifo_count;
  logic        stg_fifo_pop;
  logic        stg_fifo_push;
  logic [12:0] stg_fifo_in;

  txs_sched_fifo #(
    .WIDTH (13),
    .DEPTH (4)
  ) u_staged_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (stg_fifo_push),
    .push_data (stg_fifo_in),
    .pop       (stg_fifo_pop),
    .not_empty (stg_fifo_valid),
    .head      (stg_fifo_head),
    .count     (stg_fifo_count)
  );

  // build requests
  logic       build_fifo_valid;
  build_t     build_fifo_head;
  logic [3:0] build_fifo_count;
  logic       build_fifo_pop;
  logic       build_fifo_push;
  build_t     build_in;

  txs_sched_fifo #(
    .WIDTH (BUILD_BITS),
    .DEPTH (8)
  ) u_build_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (build_fifo_push),
    .push_data (build_in),
    .pop       (build_fifo_pop),
    .not_empty (build_fifo_valid),
    .head      (build_fifo_head),
    .count     (build_fifo_count)
  );

  // calendar inserts
  logic        calins_fifo_valid;
  logic [34:0] calins_fifo_head;
  logic [2:0]  calins_fifo_count;
  logic        calins_fifo_push;
  logic [34:0] calins_in;

  txs_sched_fifo #(
    .WIDTH (35),
    .DEPTH (6)
  ) u_calins_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (calins_fifo_push),
    .push_data (calins_in),
    .pop       (cal_ins_valid & cal_ins_ready),
    .not_empty (calins_fifo_valid),
    .head      (calins_fifo_head),
    .count     (calins_fifo_count)
  );

  assign cal_ins_valid = calins_fifo_valid;
  assign cal_ins_leave = calins_fifo_head[34];
  assign cal_ins_queue = calins_fifo_head[33:24];
  assign cal_ins_tag = calins_fifo_head[23:0];

  // parked-list inserts
  logic        parkins_fifo_valid;
  logic [17:0] parkins_fifo_head;
  logic [2:0]  parkins_fifo_count;
  logic        parkins_fifo_push;
  logic [17:0] parkins_in;

  txs_sched_fifo #(
    .WIDTH (18),
    .DEPTH (4)
  ) u_parkins_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (parkins_fifo_push),
    .push_data (parkins_in),
    .pop       (park_ins_valid & park_ins_ready),
    .not_empty (parkins_fifo_valid),
    .head      (parkins_fifo_head),
    .count     (parkins_fifo_count)
  );

  assign park_ins_valid = parkins_fifo_valid;
  assign park_ins_queue = parkins_fifo_head[17:8];
  assign park_ins_conn = parkins_fifo_head[7:0];

  // List links wait here for the context update port. Reads and staged
  // events compare their slot against these entries, so a link that is not
  // yet written is seen.
  localparam int LINKS = 11;
  localparam int LW = $clog2(LINKS);

  logic [LINKS-1:0] lk_valid_q;
  logic [10:0]      lk_slot_q  [LINKS];
  logic [10:0]      lk_value_q [LINKS];
  logic [LINKS-1:0] lk_mark_q;
  logic [LINKS-1:0] lk_mark_only_q;
  logic             lk_push;
  logic [10:0]      lk_push_slot;
  logic [10:0]      lk_push_value;
  logic             lk_push_mark;
  logic             lk_push_mark_only;
  logic             lk_push_link;
  logic             mark_push;
  logic             lk_pop;
  logic [LW-1:0]    lk_pop_at;
  logic [LW:0]      lk_count;
  logic [LW-1:0]    lk_push_at;

  always_comb begin
    lk_count = '0;
    for (int k = 0; k < LINKS; k++) begin
      lk_count = lk_count + (LW+1)'(lk_valid_q[k]);
    end
  end

  // Links may be written in any order. An entry stays in place until its
  // link is written, and a new link takes the lowest free entry, so only
  // the valid bits see the update port's answer.
  always_comb begin
    lk_push_at = '0;
    for (int k = LINKS - 1; k >= 0; k--) begin
      if (!lk_valid_q[k]) begin
        lk_push_at = LW'(k);
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lk_valid_q <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++) begin
        if (lk_push && lk_push_at == LW'(k)) begin
          lk_valid_q[k] <= 1'b1;
        end else if (lk_pop && lk_pop_at == LW'(k)) begin
          lk_valid_q[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (lk_push && lk_push_at == LW'(k)) begin
        lk_slot_q[k] <= lk_push_slot;
        lk_value_q[k] <= lk_push_value;
        lk_mark_q[k] <= lk_push_mark;
        lk_mark_only_q[k] <= lk_push_mark_only;
      end
    end
  end

  // A slot is written for its next command only once the link of its last
  // command has left this buffer, and the store holds the write while the
  // link waits in a hold entry. Every waiting link therefore belongs to its
  // slot's current command, however long it waits for the update port, and
  // no landing or read of a new command can take an old link.
  always_comb begin
    ctx_wr_link_wait = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      ctx_wr_link_wait = ctx_wr_link_wait | (lk_valid_q[k] & (lk_slot_q[k] == ctx_wr_slot));
    end
  end

  // ------------------------------------------------------------------
  // pending table: one entry for each queue with an unstaged command in its
  // list, holding the first such command, the count of later commands that
  // landed early, and whether the queue is idle (its head is that command)

  logic [PENDING-1:0]  pnd_valid_q;
  logic [9:0]          pnd_queue_q [PENDING];
  logic [10:0]         pnd_first_q [PENDING];
  logic [PENDING-1:0]  pnd_fv_q;
  logic [EARLY_BITS-1:0] pnd_early_q [PENDING];
  logic [PENDING-1:0]  pnd_idle_q;

  // Slots whose payload landed before their append. Only the command at the
  // head of the intake's append queue is put here, so a few entries do.
  logic [3:0]  ps_valid_q;
  logic [10:0] ps_slot_q  [4];

  function automatic logic [PW:0] pnd_find(
    input logic [PENDING-1:0] valid,
    input logic [9:0]         queues [PENDING],
    input logic [9:0]         queue
  );
    logic [PW:0] found;
    found = '0;
    for (int e = 0; e < PENDING; e++) begin
      if (valid[e] && queues[e] == queue) begin
        found = {1'b1, PW'(e)};
      end
    end
    return found;
  endfunction

  function automatic logic [PENDING-1:0] pnd_match(
    input logic [PENDING-1:0] valid,
    input logic [9:0]         queues [PENDING],
    input logic [9:0]         queue
  );
    logic [PENDING-1:0] found;
    for (int e = 0; e < PENDING; e++) begin
      found[e] = valid[e] & (queues[e] == queue);
    end
    return found;
  endfunction

  logic          pnd_free_any;
  logic [PW-1:0] pnd_free_idx;

  always_comb begin
    pnd_free_any = 1'b0;
    pnd_free_idx = '0;
    for (int e = PENDING - 1; e >= 0; e--) begin
      if (!pnd_valid_q[e]) begin
        pnd_free_any = 1'b1;
        pnd_free_idx = PW'(e);
      end
    end
  end

  // ------------------------------------------------------------------
  // queue-word pipeline: P0 selects and reads, P2 modifies, P3 writes

  logic        p1_valid_q;
  qop_t        p1_op_q;
  logic        p2_valid_q;
  qop_t        p2_op_q;
  logic        p3_valid_q;
  logic        p3_write_q;
  logic [9:0]  p3_queue_q;
  logic [63:0] p3_word_q;
  logic        h1_valid_q;
  logic [9:0]  h1_queue_q;
  logic [63:0] h1_word_q;
  logic        h2_valid_q;
  logic [9:0]  h2_queue_q;
  logic [63:0] h2_word_q;

  // sources, highest priority first
  localparam int NSRC = 6;

  qop_t            src_op [NSRC];
  logic [NSRC-1:0] src_valid;
  logic [NSRC-1:0] src_ok;
  logic [NSRC-1:0] src_pick;
  logic [NSRC-1:0] src_fwd;
  logic [NSRC-1:0] src_conflict;
  logic            issue;
  qop_t            issue_op;
  logic            walk_busy_q;
  logic [10:0]     walk_slot_q;
  logic [9:0]      walk_queue_q;
  logic            walk_result_q;
  logic            walk_found_q;
  logic            lv_query;
  logic            query_free;
  logic            walk_ask_q;
  logic            any2;

  always_comb begin
    src_op[0] = '0;
    src_op[0].kind = cal_qsv_pop ? OP_CAL_POP : OP_CAL_LINK;
    src_op[0].queue = cal_qsv_queue;
    src_op[0].qlink = cal_qsv_link;
    src_op[1] = '0;
    src_op[1].kind = park_qsv_pop ? OP_PARK_POP : OP_PARK_LINK;
    src_op[1].queue = park_qsv_queue;
    src_op[1].qlink = park_qsv_link;
    src_op[2] = '0;
    src_op[2].kind = (lv_fifo_head.kind == LEAVE_CALENDAR) ? OP_LV_CAL : (lv_fifo_head.kind == LEAVE_PARK) ? OP_LV_PARK : OP_LV_IDLE;
    src_op[2].queue = lv_fifo_head.queue;
    src_op[2].slot = lv_fifo_head.slot;
    src_op[2].linkv = lv_fifo_head.linkv;
    src_op[2].link = lv_fifo_head.link;
    src_op[2].tag = lv_fifo_head.tag;
    src_op[2].entry = lv_fifo_head.entry;
    src_op[2].conn = lv_fifo_head.conn;
    src_op[2].backlogged = lv_fifo_head.backlogged;
    src_op[3] = '0;
    if (walk_result_q) begin
      src_op[3].kind = OP_WALKED;
      src_op[3].queue = walk_queue_q;
      src_op[3].linkv = walk_found_q;
      src_op[3].link = walk_slot_q;
    end else begin
      src_op[3].kind = OP_STAGED;
      src_op[3].queue = lane_queue_q[lane_out_q];
      src_op[3].slot = lane_slot_q[lane_out_q];
      src_op[3].intake = stg_fifo_head[12];
      src_op[3].linkv = stg_fifo_head[11];
      src_op[3].link = stg_fifo_head[10:0];
      src_op[3].mark = lane_mark_q[lane_out_q];
    end
    src_op[4] = '0;
    src_op[4].kind = OP_ACT;
    src_op[4].queue = act_fifo_head[20:11];
    src_op[4].slot = act_fifo_head[10:0];
    src_op[5] = '0;
    src_op[5].kind = OP_APPEND;
    src_op[5].queue = app_queue;
    src_op[5].slot = app_slot;
  end

  // A leave with a known successor decides by the pending table, so it
  // waits until every landing taken before it reached the head of the leave
  // queue has been through the table. It also asks for the successor's
  // staged flag, for an untracked queue, in a cycle in which no context read
  // needs the staged flags.
  logic       lv_sync;
  logic       lv_synced;
  logic [2:0] ev_count;
  logic       ev_any;

  assign lv_sync = lv_fifo_valid & (lv_fifo_head.kind == LEAVE_IDLE) & lv_fifo_head.linkv;
  logic       lv_armed_q;
  logic [3:0] lv_wait_q;
  logic [3:0] lv_wait_next;
  logic       ev_take;

  always_comb begin
    if (lv_armed_q) begin
      lv_wait_next = lv_wait_q - 4'(ev_take & (lv_wait_q != '0));
    end else begin
      lv_wait_next = 4'(ev_count) + 4'(un_valid_q[0]) + 4'(un_valid_q[1]) - 4'(ev_take);
    end
  end

  // the count is read only while armed, so it needs no reset
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lv_armed_q <= 1'b0;
    end else begin
      lv_armed_q <= lv_sync & ~lv_fifo_pop;
    end
  end

  always_ff @(posedge sched_clk) begin
    lv_wait_q <= lv_wait_next;
  end

  assign lv_synced = lv_armed_q & (lv_wait_q == '0);
  assign query_free = ~rd_valid_q[0];
  assign lv_query = src_pick[2] & (lv_fifo_head.kind == LEAVE_IDLE) & lv_fifo_head.linkv;

  assign src_valid[0] = cal_qsv_valid;
  assign src_valid[1] = park_qsv_valid;
  assign src_valid[2] = lv_fifo_valid & ~walk_busy_q & (~lv_sync | (query_free & lv_synced));
  // A landing without a pending entry waits while an op of its queue is in
  // P1 or P2, so that a mark set by that op reaches it in the lane. A marked
  // landing also waits while another one is in P1 or P2, because either may
  // start a walk. A walk's result takes the lane's place.
  logic staged_queue_ahead;
  logic staged_walker_ahead;
  logic lane_walker;

  assign staged_queue_ahead = (p1_valid_q & (p1_op_q.queue == lane_queue_q[lane_out_q]))
                            | (p2_valid_q & (p2_op_q.queue == lane_queue_q[lane_out_q]));
  assign staged_walker_ahead = (p1_valid_q & (p1_op_q.kind == OP_STAGED) & p1_op_q.mark)
                             | (p2_valid_q & (p2_op_q.kind == OP_STAGED) & p2_op_q.mark);
  assign lane_walker = lane_mark_q[lane_out_q];
  assign src_valid[3] = walk_result_q
                      | (stg_fifo_valid & ~walk_busy_q & ~staged_queue_ahead & ~(lane_walker & staged_walker_ahead));
  assign src_valid[4] = act_fifo_valid;
  // An append waits while a landing of its queue waits for the word lane,
  // so that the landing reaches P2 ahead of it.
  logic lane_app_queue;

  always_comb begin
    lane_app_queue = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lane_app_queue = lane_app_queue | (lane_valid_q[k] & (lane_queue_q[k] == app_queue));
    end
  end

  assign src_valid[5] = app_valid & ~walk_busy_q & ~lane_app_queue & (probe_leaves_q == '0) & ~probe_leave_in;

  // room downstream for everything that the operations ahead may push
  logic build_room;
  logic calins_room;
  logic parkins_room;
  logic link_room;

  assign build_room = build_fifo_count <= 4'd4;
  assign calins_room = calins_fifo_count <= 3'd3;
  assign parkins_room = parkins_fifo_count <= 3'd1;
  assign link_room = lk_count <= (LW+1)'(LINKS - 3);

  always_comb begin
    for (int s = 0; s < NSRC; s++) begin
      src_fwd[s] = (p1_valid_q & (p1_op_q.queue == src_op[s].queue)) | (p2_valid_q & (p2_op_q.queue == src_op[s].queue)) | (p3_valid_q & (p3_queue_q == src_op[s].queue));
      src_conflict[s] = ~src_fwd[s] & p3_valid_q & p3_write_q & (p3_queue_q[1:0] == src_op[s].queue[1:0]);
      src_ok[s] = src_valid[s] & ~src_conflict[s] & ~clearing_q;
    end
    if (!build_room) begin
      src_ok[0] = src_ok[0] & ~cal_qsv_pop;
    end
    if (!build_room || !calins_room) begin
      src_ok[1] = src_ok[1] & ~park_qsv_pop;
      src_ok[2] = src_ok[2] & ~(lv_fifo_head.kind == LEAVE_IDLE);
      src_ok[3] = src_ok[3] & walk_result_q;
      src_ok[4] = 1'b0;
      src_ok[5] = 1'b0;
    end
    if (!calins_room) begin
      src_ok[2] = src_ok[2] & ~(lv_fifo_head.kind == LEAVE_CALENDAR);
    end
    if (!parkins_room) begin
      src_ok[2] = src_ok[2] & ~(lv_fifo_head.kind == LEAVE_PARK);
    end
    if (!link_room) begin
      src_ok[3] = 1'b0;
      src_ok[5] = 1'b0;
    end
  end

  // The lists' services go first, then appends, because landings wait
  // while an append does, then leaves, activations and landings without a
  // pending entry.
  always_comb begin
    src_pick = '0;
    if (src_ok[0]) begin
      src_pick[0] = 1'b1;
    end else if (src_ok[1]) begin
      src_pick[1] = 1'b1;
    end else if (src_ok[5]) begin
      src_pick[5] = 1'b1;
    end else if (src_ok[2]) begin
      src_pick[2] = 1'b1;
    end else if (src_ok[4]) begin
      src_pick[4] = 1'b1;
    end else if (src_ok[3]) begin
      src_pick[3] = 1'b1;
    end
  end

  assign issue = |src_pick;

  always_comb begin
    issue_op = '0;
    for (int s = 0; s < NSRC; s++) begin
      if (src_pick[s]) begin
        issue_op = src_op[s];
      end
    end
  end

  logic app_take;

  assign cal_qsv_ready = src_pick[0];
  assign park_qsv_ready = src_pick[1];
  assign lv_fifo_pop = src_pick[2];
  assign stg_fifo_pop = src_pick[3] & ~walk_result_q;
  assign act_fifo_pop = src_pick[4];
  assign app_take = src_pick[5];
  assign app_ready = app_take;

  logic issue_read;

  assign issue_read = issue & ~(|(src_pick & src_fwd));

  // queue-state banks
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [4];

  always_comb begin
    bank_wdata = clearing_q ? 64'd0 : p3_word_q;
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = issue_op.queue[9:2];
      if (clearing_q) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = clear_row_q;
      end else if (p3_valid_q && p3_write_q && p3_queue_q[1:0] == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = p3_queue_q[9:2];
      end else if (issue_read && issue_op.queue[1:0] == 2'(b)) begin
        bank_ce[b] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    txs_sram_256x64 u_ram (
      .clk   (sched_clk),
      .scan_en (scan_en),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // P1 and P2 registers
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= issue;
      p2_valid_q <= p1_valid_q;
    end
  end

  logic p1_query_q;
  logic p2_staged_q;
  logic lv_link_unwritten;

  always_ff @(posedge sched_clk) begin
    p1_op_q <= issue_op;
    p2_op_q <= p1_op_q;
    p1_query_q <= lv_query & ~lv_link_unwritten;
    p2_staged_q <= p1_query_q & stg_query_staged;
  end

  // P2: current word, youngest write first. The source is chosen in P1
  // against the words that will be in P3 and history when the op reaches
  // P2, so the word passes one AND-OR.
  logic       p1_in_p3;
  logic       p1_in_h1;
  logic       p1_in_h2;
  logic [6:0] word_pick_q;
  logic [63:0] word;

  assign p1_in_p3 = p2_valid_q & (p2_op_q.queue == p1_op_q.queue);
  assign p1_in_h1 = p3_valid_q & (p3_queue_q == p1_op_q.queue);
  assign p1_in_h2 = h1_valid_q & (h1_queue_q == p1_op_q.queue);

  always_ff @(posedge sched_clk) begin
    word_pick_q[0] <= p1_in_p3;
    word_pick_q[1] <= ~p1_in_p3 & p1_in_h1;
    word_pick_q[2] <= ~p1_in_p3 & ~p1_in_h1 & p1_in_h2;
    for (int b = 0; b < 4; b++) begin
      word_pick_q[3 + b] <= ~p1_in_p3 & ~p1_in_h1 & ~p1_in_h2 & (p1_op_q.queue[1:0] == 2'(b));
    end
  end

  always_comb begin
    word = (p3_word_q & {64{word_pick_q[0]}}) | (h1_word_q & {64{word_pick_q[1]}}) | (h2_word_q & {64{word_pick_q[2]}});
    for (int b = 0; b < 4; b++) begin
      word = word | (bank_rdata[b] & {64{word_pick_q[3 + b]}});
    end
  end

  // The tail feeds the link push and the staged events' compares, so it is
  // picked by a copy of the select that drives nothing else.
  logic [6:0]  tail_pick_q;
  logic [10:0] word_tail;

  always_ff @(posedge sched_clk) begin
    tail_pick_q[0] <= p1_in_p3;
    tail_pick_q[1] <= ~p1_in_p3 & p1_in_h1;
    tail_pick_q[2] <= ~p1_in_p3 & ~p1_in_h1 & p1_in_h2;
    for (int b = 0; b < 4; b++) begin
      tail_pick_q[3 + b] <= ~p1_in_p3 & ~p1_in_h1 & ~p1_in_h2 & (p1_op_q.queue[1:0] == 2'(b));
    end
  end

  always_comb begin
    word_tail = (p3_word_q[QW_TAIL_LSB +: SLOT_BITS] & {SLOT_BITS{tail_pick_q[0]}})
              | (h1_word_q[QW_TAIL_LSB +: SLOT_BITS] & {SLOT_BITS{tail_pick_q[1]}})
              | (h2_word_q[QW_TAIL_LSB +: SLOT_BITS] & {SLOT_BITS{tail_pick_q[2]}});
    for (int b = 0; b < 4; b++) begin
      word_tail = word_tail | (bank_rdata[b][QW_TAIL_LSB +: SLOT_BITS] & {SLOT_BITS{tail_pick_q[3 + b]}});
    end
  end

  // Tag ages, with one shared advance and one decoded clear. Bit 0 is set
  // once V has crossed a multiple of 2^21 since the tag was stored and bit 1
  // once it has crossed two, which makes the tag stale. Every age is held
  // at zero while the queue words are cleared after reset, when V cannot
  // move. A store clears its queue's age a cycle later, from registers, and
  // a crossing in that cycle still counts.
  logic [1023:0][1:0] age_q;
  logic          v_bit21_q;
  logic          age_tick;
  logic          p2_stale;
  logic          age_clear;
  logic          age_clear_q;
  logic [9:0]    age_queue_q;
  logic [1023:0] age_keep;

  assign age_tick = vtime[21] ^ v_bit21_q;

  // The age of the queue in P1 is looked up a cycle early, as it will stand
  // when the op is in P2, so the 1,024-way select stays off the P2 logic.
  // A clear by the op ahead lands in that cycle and is applied in P2, where
  // it shows as a write to the same queue.
  logic p1_age_keep;
  logic p2_stale_q;

  assign p1_age_keep = ~clearing_q & ~(age_clear_q & (age_queue_q == p1_op_q.queue));

  always_ff @(posedge sched_clk) begin
    p2_stale_q <= p1_age_keep & (age_q[p1_op_q.queue][1] | (age_q[p1_op_q.queue][0] & age_tick));
  end

  assign p2_stale = p2_stale_q & ~(age_clear_q & word_pick_q[0]);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      age_clear_q <= 1'b0;
    end else begin
      age_clear_q <= age_clear;
    end
  end

  always_ff @(posedge sched_clk) begin
    age_queue_q <= p2_op_q.queue;
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      v_bit21_q <= 1'b0;
    end else begin
      v_bit21_q <= vtime[21];
    end
  end

  always_comb begin
    for (int q = 0; q < 1024; q++) begin
      age_keep[q] = ~clearing_q;
    end
    if (age_clear_q) begin
      age_keep[age_queue_q] = 1'b0;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int q = 0; q < 1024; q++) begin
      age_q[q][0] <= (age_keep[q] & age_q[q][0]) | age_tick;
      age_q[q][1] <= age_keep[q] & (age_q[q][1] | (age_q[q][0] & age_tick));
    end
  end

  // P2 fields
  logic [23:0] w_tag;
  logic [10:0] w_head;
  logic [10:0] w_tail;
  logic        w_nonempty;
  logic        w_held;
  logic [9:0]  w_link;

  assign w_tag = word[QW_TAG_LSB +: TAG_BITS];
  assign w_head = word[QW_HEAD_LSB +: SLOT_BITS];
  assign w_tail = word_tail;
  assign w_nonempty = word[QW_NONEMPTY_BIT];
  assign w_held = word[QW_HELD_BIT];
  assign w_link = word[QW_LINK_LSB +: QUEUE_BITS];

  logic        w_untracked;
  logic        w_unstaged;
  logic        w_early;
  logic        w_tail_leads;

  assign w_untracked = word[QW_UNTRACKED_BIT];
  assign w_unstaged = word[QW_UNSTAGED_BIT];
  assign w_early = word[QW_EARLY_BIT];
  assign w_tail_leads = word[QW_TAIL_LEADS_BIT];

  // the pending entry of the queue in P2, and a pre-staged slot
  logic [PENDING-1:0] p2_match_q;
  logic               p2_hit;
  logic               p2_fv;
  logic               p2_next_unstaged;
  logic               p2_pre;
  logic [1:0]         p2_pre_at;

  assign p2_hit = |p2_match_q;
  assign p2_fv = |(p2_match_q & pnd_fv_q);

  // An untracked queue's successor is unstaged by its staged flag, read
  // when the leave was issued; a tracked one's by its pending entry.
  // Every entry compares its first command with the link at once, which
  // keeps the pending lookup from feeding an 11-bit compare. An entry under
  // a walk still names the command whose landing started the walk, so it
  // does not count as unstaged. A leave issued in the cycle in which the
  // walk starts reaches P2 before the walk ends.
  logic [PENDING-1:0] p2_first_is_link;
  logic [PENDING-1:0] walk_at_q;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      p2_first_is_link[e] = p2_match_q[e] & pnd_fv_q[e] & ~walk_at_q[e] & (pnd_first_q[e] == p2_op_q.link);
    end
  end

  assign p2_next_unstaged = w_untracked ? ~p2_staged_q : |p2_first_is_link;

  always_comb begin
    p2_pre = 1'b0;
    p2_pre_at = '0;
    for (int k = 0; k < 4; k++) begin
      if (ps_valid_q[k] && ps_slot_q[k] == p2_op_q.slot) begin
        p2_pre = 1'b1;
        p2_pre_at = 2'(k);
      end
    end
  end

  // A queue that becomes backlogged goes to the table if it has room and
  // the tag is not beyond the calendar's lowest bucket, else to the
  // calendar. Its tag is taken as max(V, tag), or V if the tag is stale.
  logic        act;
  logic [23:0] act_tag;
  logic        act_stale;
  logic [10:0] act_head;
  logic [23:0] act_clamped;
  logic [23:0] act_diff;
  logic        act_to_table;
  logic        act_clamp;
  logic [8:0]  low_rank;
  logic        low_behind;
  logic        tag_beyond;
  logic        reserve_q;

  assign act_diff = act_tag - vtime;
  assign act_clamp = act_stale | act_diff[23];
  assign act_clamped = act_clamp ? vtime : act_tag;

  // The calendar compare is made on the unclamped tag and on V side by
  // side, and the clamp only picks one, to keep the subtract and the clamp
  // off the path to the table decision.
  assign low_rank = bucket_rank(cal_low_bucket, vtime);
  assign low_behind = low_rank < bucket_rank(vtime[20:12], vtime);
  assign tag_beyond = bucket_rank(act_tag[20:12], vtime) > low_rank;
  assign act_to_table = aft_room & ~(cal_low_valid & (act_clamp ? low_behind : tag_beyond));

  logic [63:0] new_word;
  logic        p2_write;
  logic        pop_reply;
  logic        cal_build;
  logic        retire_reply;
  logic        retire_keep;
  logic        p2_alloc;
  logic        p2_alloc_idle;
  logic        p2_early;
  logic        p2_idle;
  logic        p2_ps_pop;
  logic        p2_breach;
  logic        p2_walk;
  logic        staged_lead;

  // The first unstaged command of an untracked queue is the tail while the
  // tail leads, and otherwise the marked command. A landing before its own
  // append lies behind every command of the list.
  assign staged_lead = ~p2_op_q.intake & (w_tail_leads ? (w_tail == p2_op_q.slot) : p2_op_q.mark);

  always_comb begin
    new_word = word;
    p2_write = 1'b1;
    act = 1'b0;
    act_tag = w_tag;
    act_stale = p2_stale;
    act_head = w_head;
    age_clear = 1'b0;
    pop_reply = 1'b0;
    cal_build = 1'b0;
    retire_reply = 1'b0;
    retire_keep = 1'b0;
    lk_push = 1'b0;
    parkins_fifo_push = 1'b0;
    parkins_in = {p2_op_q.queue, p2_op_q.conn};
    calins_fifo_push = 1'b0;
    calins_in = (p2_op_q.kind == OP_LV_CAL) ? {1'b1, p2_op_q.queue, p2_op_q.tag} : {1'b0, p2_op_q.queue, act_clamped};
    p2_alloc = 1'b0;
    p2_alloc_idle = 1'b0;
    p2_early = 1'b0;
    p2_idle = 1'b0;
    p2_ps_pop = 1'b0;
    p2_breach = 1'b0;
    p2_walk = 1'b0;
    lk_push_mark = 1'b0;
    lk_push_mark_only = 1'b0;

    case (p2_op_q.kind)
      // An append to an empty list makes the queue idle on its new head,
      // unless that head has already landed, which starts the queue. A new
      // unstaged command opens a pending entry when its queue has none, or
      // leaves the queue untracked when the table is full.
      OP_APPEND: begin
        p2_ps_pop = p2_pre;
        if (!w_nonempty) begin
          new_word[QW_HEAD_LSB +: SLOT_BITS] = p2_op_q.slot;
          new_word[QW_TAIL_LSB +: SLOT_BITS] = p2_op_q.slot;
          new_word[QW_NONEMPTY_BIT] = 1'b1;
          new_word[QW_UNTRACKED_BIT] = ~p2_pre & ~pnd_free_any;
          if (p2_pre) begin
            new_word[QW_HELD_BIT] = 1'b1;
            act = 1'b1;
            act_head = p2_op_q.slot;
          end else begin
            p2_alloc = pnd_free_any;
            p2_alloc_idle = 1'b1;
          end
        end else begin
          new_word[QW_TAIL_LSB +: SLOT_BITS] = p2_op_q.slot;
          lk_push = 1'b1;
          if (!w_untracked) begin
            if (p2_pre) begin
              p2_early = p2_fv;
            end else if (!p2_hit) begin
              p2_alloc = pnd_free_any;
              new_word[QW_UNTRACKED_BIT] = ~pnd_free_any;
            end
          end
        end

        // In an untracked queue the first unstaged command is left unmarked
        // while it is the tail, because its append already pushes a link.
        // The next append marks it with the link that it writes there.
        if (w_untracked && w_unstaged && w_tail_leads) begin
          lk_push_mark = 1'b1;
          new_word[QW_TAIL_LEADS_BIT] = 1'b0;
        end
        if (!p2_pre && new_word[QW_UNTRACKED_BIT] && !(w_untracked && w_unstaged)) begin
          new_word[QW_UNSTAGED_BIT] = 1'b1;
          new_word[QW_EARLY_BIT] = 1'b0;
          new_word[QW_TAIL_LEADS_BIT] = 1'b1;
        end
      end

      // the head of an idle queue has landed
      OP_ACT: begin
        new_word[QW_HELD_BIT] = 1'b1;
        act = 1'b1;
        act_head = p2_op_q.slot;
      end

      // A landing in a queue without a pending entry. In an untracked queue
      // with unstaged commands the first unstaged one hands its mark to its
      // successor, or walks when a later command has landed early, or
      // closes the queue's unstaged flag when it is the tail. Any other
      // landing is a breach. The landing also starts the queue if it is
      // the head of an idle one.
      OP_STAGED: begin
        p2_write = 1'b0;
        if (w_untracked && w_unstaged) begin
          if (!staged_lead) begin
            p2_breach = 1'b1;
            new_word[QW_EARLY_BIT] = 1'b1;
            p2_write = 1'b1;
          end else if (w_tail_leads || !p2_op_q.linkv) begin
            new_word[QW_UNSTAGED_BIT] = 1'b0;
            new_word[QW_EARLY_BIT] = 1'b0;
            p2_write = 1'b1;
          end else if (w_early) begin
            p2_walk = 1'b1;
          end else begin
            lk_push = 1'b1;
            lk_push_mark = 1'b1;
            lk_push_mark_only = 1'b1;
          end
        end
        if (w_untracked && w_nonempty && !w_held && w_head == p2_op_q.slot) begin
          new_word[QW_HELD_BIT] = 1'b1;
          p2_write = 1'b1;
          act = 1'b1;
        end
      end

      // A granted command with a known successor makes that the head, and
      // the queue goes on if the successor has landed. One without is the
      // tail if nothing was appended behind it; otherwise the table was told
      // of the append and the entry stays.
      OP_LV_IDLE: begin
        act_tag = p2_op_q.tag;
        act_stale = 1'b0;
        act_head = p2_op_q.link;
        retire_reply = ~p2_op_q.linkv;
        if (p2_op_q.linkv) begin
          new_word[QW_TAG_LSB +: TAG_BITS] = p2_op_q.tag;
          new_word[QW_HEAD_LSB +: SLOT_BITS] = p2_op_q.link;
          age_clear = 1'b1;
          if (p2_next_unstaged) begin
            new_word[QW_HELD_BIT] = 1'b0;
            p2_idle = ~w_untracked;
          end else begin
            act = 1'b1;
          end
        end else if (w_tail == p2_op_q.slot) begin
          new_word[QW_TAG_LSB +: TAG_BITS] = p2_op_q.tag;
          new_word[QW_NONEMPTY_BIT] = 1'b0;
          new_word[QW_HELD_BIT] = 1'b0;
          new_word[QW_UNTRACKED_BIT] = 1'b0;
          age_clear = 1'b1;
        end else begin
          p2_write = 1'b0;
          retire_keep = 1'b1;
        end
      end

      OP_LV_CAL: begin
        new_word[QW_TAG_LSB +: TAG_BITS] = p2_op_q.tag;
        new_word[QW_HEAD_LSB +: SLOT_BITS] = p2_op_q.slot;
        age_clear = 1'b1;
        calins_fifo_push = 1'b1;
      end

      OP_LV_PARK: begin
        new_word[QW_TAG_LSB +: TAG_BITS] = p2_op_q.tag;
        new_word[QW_HEAD_LSB +: SLOT_BITS] = p2_op_q.slot;
        age_clear = 1'b1;
        parkins_fifo_push = 1'b1;
      end

      OP_CAL_LINK, OP_PARK_LINK: begin
        new_word[QW_LINK_LSB +: QUEUE_BITS] = p2_op_q.qlink;
      end

      OP_CAL_POP: begin
        p2_write = 1'b0;
        pop_reply = 1'b1;
        cal_build = 1'b1;
      end

      OP_PARK_POP: begin
        p2_write = 1'b0;
        pop_reply = 1'b1;
        act = 1'b1;
      end

      // An untracked queue's walk has ended. It marks the unstaged command
      // that it found, or else closes the queue's unstaged flag.
      OP_WALKED: begin
        if (p2_op_q.linkv) begin
          p2_write = 1'b0;
          lk_push = 1'b1;
          lk_push_mark = 1'b1;
          lk_push_mark_only = 1'b1;
        end else begin
          new_word[QW_UNSTAGED_BIT] = 1'b0;
          new_word[QW_EARLY_BIT] = 1'b0;
        end
      end

      default: begin
        p2_write = 1'b0;
      end
    endcase

    // an activation that goes to the calendar stores its clamped tag
    if (act && !act_to_table) begin
      new_word[QW_TAG_LSB +: TAG_BITS] = act_clamped;
      new_word[QW_HEAD_LSB +: SLOT_BITS] = act_head;
      age_clear = 1'b1;
      p2_write = 1'b1;
      calins_fifo_push = 1'b1;
    end

    if (!p2_valid_q) begin
      p2_write = 1'b0;
      age_clear = 1'b0;
      pop_reply = 1'b0;
      cal_build = 1'b0;
      retire_reply = 1'b0;
      act = 1'b0;
      lk_push = 1'b0;
      parkins_fifo_push = 1'b0;
      calins_fifo_push = 1'b0;
      p2_alloc = 1'b0;
      p2_early = 1'b0;
      p2_idle = 1'b0;
      p2_ps_pop = 1'b0;
      p2_breach = 1'b0;
      p2_walk = 1'b0;
    end
  end

  assign lk_push_slot = (p2_op_q.kind == OP_APPEND) ? w_tail : p2_op_q.link;
  assign lk_push_value = p2_op_q.slot;
  assign lk_push_link = lk_push & ~lk_push_mark_only;
  assign mark_push = lk_push & lk_push_mark;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      reserve_q <= 1'b0;
    end else begin
      reserve_q <= act & act_to_table;
    end
  end

  assign ld_reserve = reserve_q;
  assign cal_act_valid = calins_fifo_push & (p2_op_q.kind != OP_LV_CAL);
  assign cal_act_bucket = calins_in[20:12];
  assign build_fifo_push = (act & act_to_table) | cal_build;
  assign build_in.queue = p2_op_q.queue;
  assign build_in.tag = act_clamped;
  assign build_in.head = act_head;
  assign build_in.to_cal = cal_build;
  assign build_in.returning = p2_op_q.kind == OP_PARK_POP;
  assign build_in.resumed = (p2_op_q.kind == OP_LV_IDLE) & p2_op_q.backlogged;

  // P3 and history
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      p3_valid_q <= 1'b0;
      h1_valid_q <= 1'b0;
      h2_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= p2_valid_q;
      h1_valid_q <= p3_valid_q;
      h2_valid_q <= h1_valid_q;
    end
  end

  always_ff @(posedge sched_clk) begin
    p3_write_q <= p2_write;
    p3_queue_q <= p2_op_q.queue;
    p3_word_q <= new_word;
    h1_queue_q <= p3_queue_q;
    h1_word_q <= p3_word_q;
    h2_queue_q <= h1_queue_q;
    h2_word_q <= h1_word_q;
  end

  // replies and notes
  logic        cal_reply_q;
  logic [9:0]  reply_link_q;
  logic        rt_valid_q;
  logic        rt_keep_q;
  logic [6:0]  rt_entry_q;
  logic        note_q;
  logic [9:0]  note_queue_q;
  logic [10:0] note_tail_q;
  logic [10:0] note_slot_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      cal_reply_q <= 1'b0;
      rt_valid_q <= 1'b0;
      note_q <= 1'b0;
    end else begin
      cal_reply_q <= pop_reply & (p2_op_q.kind == OP_CAL_POP);
      rt_valid_q <= retire_reply;
      note_q <= lk_push_link & w_held;
    end
  end

  always_ff @(posedge sched_clk) begin
    reply_link_q <= w_link;
    rt_keep_q <= retire_keep;
    rt_entry_q <= p2_op_q.entry;
    note_queue_q <= p2_op_q.queue;
    note_tail_q <= w_tail;
    note_slot_q <= p2_op_q.slot;
  end

  assign cal_qsv_rvalid = cal_reply_q;
  assign cal_qsv_rlink = reply_link_q;
  // A parked-list pop answers from P2, so the credit unit's next pop can
  // issue in the same cycle with the returned link: two cycles a queue.
  assign park_qsv_rvalid = p2_valid_q & (p2_op_q.kind == OP_PARK_POP);
  assign park_qsv_rlink = w_link;
  assign rt_valid = rt_valid_q;
  assign rt_keep = rt_keep_q;
  assign rt_entry = rt_entry_q;
  assign note_valid = note_q;
  assign note_queue = note_queue_q;
  assign note_tail = note_tail_q;
  assign note_slot = note_slot_q;

  // ------------------------------------------------------------------
  // context updates: links on one port, staged units on the other

  // Staged events wait in a six-entry skid buffer for the unit port, so
  // stg_done_ready comes from a flop. The staged flag of a slot in the
  // buffer is already set while its unit is not yet written, so every
  // staged-flag answer about such a slot counts as unstaged.
  localparam int SKID = 6;
  localparam int SW = $clog2(SKID + 1);

  logic [SKID-1:0] sk_valid_q;
  logic [10:0]     sk_slot_q [SKID];
  logic [7:0]      sk_unit_q [SKID];
  logic            sk_ready_q;
  logic            sk_push;
  logic            sk_pop;
  logic [SW-1:0]   sk_count;

  always_comb begin
    sk_count = '0;
    for (int k = 0; k < SKID; k++) begin
      sk_count = sk_count + SW'(sk_valid_q[k]);
    end
  end

  assign stg_done_ready = sk_ready_q;
  assign sk_push = stg_done_valid & sk_ready_q;

  // Staging writes one staged flag a cycle: the set of the event we took in
  // the cycle before, else a transmit clear, which queues behind a set. It
  // loads its next event only while no clear waits, or one waits and no set
  // is under way, and a blocked load leaves its flag port idle once the
  // clears have drained. We keep an exact copy of that clear count and take
  // an event only in a cycle in which staging can load the next one, so the
  // clears go in the cycles we skip. A copy that drifted would cost only
  // throughput, because it can only hold the ready low.
  logic       flag_set_q;
  logic [2:0] flag_clears_q;
  logic [2:0] flag_clears_next;
  logic       flag_load_next;

  assign flag_clears_next = flag_clears_q
                          + 3'(stg_clear_valid & (flag_set_q | (flag_clears_q != '0)))
                          - 3'(~flag_set_q & (flag_clears_q != '0));
  assign flag_load_next = (flag_clears_next == '0) | ((flag_clears_next == 3'd1) & ~sk_push);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      flag_set_q <= 1'b0;
      flag_clears_q <= '0;
    end else begin
      flag_set_q <= sk_push;
      flag_clears_q <= flag_clears_next;
    end
  end

  // The head is always entry 0. The store's ready comes late, so each
  // entry's next state is made both for a pop and for none, and the pop
  // only selects.
  logic [SKID-1:0] sk_load_hold;
  logic [SKID-1:0] sk_load_shift;
  logic [SKID-1:0] sk_valid_hold;
  logic [SKID-1:0] sk_valid_shift;
  logic [10:0]     sk_slot_shift [SKID];
  logic [7:0]      sk_unit_shift [SKID];
  logic            sk_room_hold;
  logic            sk_room_shift;

  always_comb begin
    for (int k = 0; k < SKID; k++) begin
      sk_load_hold[k] = sk_push & (sk_count == SW'(k));
      sk_load_shift[k] = sk_push & (sk_count == SW'(k + 1));
      sk_valid_hold[k] = sk_load_hold[k] | sk_valid_q[k];
      if (k < SKID - 1) begin
        sk_valid_shift[k] = sk_load_shift[k] | sk_valid_q[(k + 1) % SKID];
        sk_slot_shift[k] = sk_load_shift[k] ? stg_done_slot : sk_slot_q[(k + 1) % SKID];
        sk_unit_shift[k] = sk_load_shift[k] ? stg_done_unit : sk_unit_q[(k + 1) % SKID];
      end else begin
        sk_valid_shift[k] = sk_load_shift[k];
        sk_slot_shift[k] = sk_load_shift[k] ? stg_done_slot : sk_slot_q[k];
        sk_unit_shift[k] = sk_load_shift[k] ? stg_done_unit : sk_unit_q[k];
      end
    end
    sk_room_hold = (sk_count + SW'(sk_push)) < SW'(SKID);
    sk_room_shift = (sk_count + SW'(sk_push)) <= SW'(SKID);
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      sk_valid_q <= '0;
      sk_ready_q <= 1'b0;
    end else begin
      sk_valid_q <= sk_pop ? sk_valid_shift : sk_valid_hold;
      sk_ready_q <= ~clearing_q & (sk_pop ? sk_room_shift : sk_room_hold) & flag_load_next;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < SKID; k++) begin
      if (sk_pop || sk_load_hold[k]) begin
        sk_slot_q[k] <= sk_pop ? sk_slot_shift[k] : stg_done_slot;
        sk_unit_q[k] <= sk_pop ? sk_unit_shift[k] : stg_done_unit;
      end
    end
  end

  // slots whose unit is still to be written
  function automatic logic unit_unwritten(input logic [10:0] slot);
    logic found;
    found = sk_push & (stg_done_slot == slot);
    for (int k = 0; k < SKID; k++) begin
      found = found | (sk_valid_q[k] & (sk_slot_q[k] == slot));
    end
    return found;
  endfunction

  // updates accepted one to three cycles ago, for each port
  logic [2:0]  un_valid_q;
  logic [10:0] un_slot_q  [2];
  logic [2:0]  un_bank_q  [3];
  logic [2:0]  ln_valid_q;
  logic        ln_link_q;
  logic [10:0] ln_slot_q;
  logic [10:0] ln_value_q;
  logic [2:0]  ln_bank_q  [3];
  logic        unit_room;
  logic        unit_want;
  logic [7:0]  bank_busy;
  logic [LINKS-1:0] link_clear;
  logic        link_any_clear;
  logic [LW-1:0] link_clear_at;

  // A landing is issued only with room for its staged event, and not while
  // a walk needs the staged flags to stand still. Nor is it issued while
  // the intake's next append waits, so a command that lands before its
  // append is always the one at the head of the intake when its event
  // arrives.
  assign unit_room = (ev_count + 3'(un_valid_q[0]) + 3'(un_valid_q[1])) < 3'd4;
  assign unit_want = sk_valid_q[0] & ~clearing_q & unit_room & ~walk_busy_q & ~(app_valid & ~app_take);

  // The port's slot is a copy of the head entry's, kept for the context
  // store alone, because the head's own register also feeds every compare
  // against waiting landings.
  logic [10:0] unit_slot_q;

  always_ff @(posedge sched_clk) begin
    if (sk_pop || sk_load_hold[0]) begin
      unit_slot_q <= sk_pop ? sk_slot_shift[0] : stg_done_slot;
    end
  end

  assign ctx_unit_valid = unit_want;
  assign ctx_unit_slot = unit_slot_q;
  assign ctx_unit_value = sk_unit_q[0];
  assign sk_pop = unit_want & ctx_unit_ready;

  // The link port is driven from flops, because the store decodes the link's
  // bank into the macro enables in the same cycle. The next link to offer is
  // chosen a cycle ahead and its entry stays in the buffer, where reads and
  // staged events still see it, until the store takes it.
  logic             lo_valid_q;
  logic [LW-1:0]    lo_at_q;
  logic [10:0]      lo_slot_q;
  logic [10:0]      lo_next_q;
  logic             lo_mark_q;
  logic             lo_mark_only_q;
  logic [LINKS-1:0] link_offer;
  logic             link_any_offer;
  logic [LW-1:0]    link_offer_at;

  // The store refuses an update on a bank that still holds an earlier
  // update for write-back, which is usually one taken two to four cycles
  // before, and a link on the unit's bank. We look one cycle ahead and let
  // links on other banks go first.
  always_comb begin
    bank_busy = '0;
    for (int k = 0; k < 3; k++) begin
      if (un_valid_q[k]) begin
        bank_busy[un_bank_q[k]] = 1'b1;
      end
      if (ln_valid_q[k]) begin
        bank_busy[ln_bank_q[k]] = 1'b1;
      end
    end
    if (sk_valid_q[0]) begin
      bank_busy[sk_slot_q[0][2:0]] = 1'b1;
    end
  end

  // every waiting link but the one on the port
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      link_offer[k] = lk_valid_q[k] & ~(lo_valid_q & (lo_at_q == LW'(k)));
    end
  end

  always_comb begin
    link_any_clear = 1'b0;
    link_clear_at = '0;
    link_any_offer = 1'b0;
    link_offer_at = '0;
    for (int k = LINKS - 1; k >= 0; k--) begin
      link_clear[k] = link_offer[k] & ~bank_busy[lk_slot_q[k][2:0]];
      if (link_clear[k]) begin
        link_any_clear = 1'b1;
        link_clear_at = LW'(k);
      end
      if (link_offer[k]) begin
        link_any_offer = 1'b1;
        link_offer_at = LW'(k);
      end
    end
  end

  logic [LW-1:0] lo_pick;

  assign lo_pick = link_any_clear ? link_clear_at : link_offer_at;

  // The same pick as a one-hot vector, which selects the link's fields
  // without going through the index.
  logic [LINKS-1:0] clear_first;
  logic [LINKS-1:0] offer_first;
  logic [LINKS-1:0] lo_pick_hot;
  logic             clear_seen;
  logic             offer_seen;
  logic [10:0]      lo_pick_slot;
  logic [10:0]      lo_pick_next;
  logic             lo_pick_mark;
  logic             lo_pick_mark_only;

  always_comb begin
    clear_seen = 1'b0;
    offer_seen = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      clear_first[k] = link_clear[k] & ~clear_seen;
      offer_first[k] = link_offer[k] & ~offer_seen;
      clear_seen = clear_seen | link_clear[k];
      offer_seen = offer_seen | link_offer[k];
    end
    lo_pick_hot = link_any_clear ? clear_first : offer_first;
    lo_pick_slot = '0;
    lo_pick_next = '0;
    lo_pick_mark = 1'b0;
    lo_pick_mark_only = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      lo_pick_slot = lo_pick_slot | (lk_slot_q[k] & {11{lo_pick_hot[k]}});
      lo_pick_next = lo_pick_next | (lk_value_q[k] & {11{lo_pick_hot[k]}});
      lo_pick_mark = lo_pick_mark | (lk_mark_q[k] & lo_pick_hot[k]);
      lo_pick_mark_only = lo_pick_mark_only | (lk_mark_only_q[k] & lo_pick_hot[k]);
    end
  end

  // Each cycle the port takes a waiting or newly pushed link on a free
  // bank if there is one, else keeps its own link while the store refuses
  // it, else takes any link. A link pushed in this cycle can go straight to
  // the port, so a lone link is offered in the cycle after its push.
  logic push_clear;
  logic lo_keep;
  logic lo_load;
  logic lo_from_push;

  assign push_clear = lk_push & ~bank_busy[lk_push_slot[2:0]];
  assign lo_keep = lo_valid_q & ~ctx_link_ready;
  assign lo_load = link_any_clear | push_clear | ~lo_keep;
  assign lo_from_push = ~link_any_clear & (push_clear | ~link_any_offer);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lo_valid_q <= 1'b0;
    end else if (lo_load) begin
      lo_valid_q <= link_any_offer | lk_push;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (lo_load) begin
      if (lo_from_push) begin
        lo_at_q <= lk_push_at;
        lo_slot_q <= lk_push_slot;
        lo_next_q <= lk_push_value;
        lo_mark_q <= lk_push_mark;
        lo_mark_only_q <= lk_push_mark_only;
      end else begin
        lo_at_q <= lo_pick;
        lo_slot_q <= lo_pick_slot;
        lo_next_q <= lo_pick_next;
        lo_mark_q <= lo_pick_mark;
        lo_mark_only_q <= lo_pick_mark_only;
      end
    end
  end

  assign lk_pop_at = lo_at_q;
  assign ctx_link_valid = lo_valid_q;
  assign ctx_link_slot = lo_slot_q;
  assign ctx_link_next = lo_next_q;
  assign ctx_link_mark = lo_mark_q;
  assign ctx_link_mark_only = lo_mark_only_q;
  assign lk_pop = lo_valid_q & ctx_link_ready;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      un_valid_q <= '0;
      ln_valid_q <= '0;
    end else begin
      un_valid_q <= {un_valid_q[1:0], sk_pop};
      ln_valid_q <= {ln_valid_q[1:0], lk_pop};
    end
  end

  always_ff @(posedge sched_clk) begin
    un_slot_q[0] <= sk_slot_q[0];
    un_slot_q[1] <= un_slot_q[0];
    ln_slot_q <= ctx_link_slot;
    ln_value_q <= ctx_link_next;
    ln_link_q <= ~ctx_link_mark_only;
    un_bank_q[0] <= sk_slot_q[0][2:0];
    ln_bank_q[0] <= ctx_link_slot[2:0];
    for (int k = 1; k < 3; k++) begin
      un_bank_q[k] <= un_bank_q[k-1];
      ln_bank_q[k] <= ln_bank_q[k-1];
    end
  end

  // ------------------------------------------------------------------
  // staged events: the landed slot, its queue and its successor, which is
  // filled in from links that are written after the update read the word

  logic [3:0]  ev_valid_q;
  logic [10:0] ev_slot_q  [4];
  logic [9:0]  ev_queue_q [4];
  logic        ev_nv_q    [4];
  logic [10:0] ev_next_q  [4];
  logic        ev_mark_q  [4];
  logic [2:0]  ev_count_q;
  logic [2:0]  ev_push_at;
  logic        ev_push;
  logic [10:0] ev_in_slot;
  logic [9:0]  ev_in_queue;
  logic        ev_in_nv;
  logic [10:0] ev_in_next;
  logic        snoop;
  logic        ev_nv_s   [5];
  logic [10:0] ev_next_s [5];
  logic        ev_in_mark;
  logic        ev_mark_s [5];

  assign ev_count = ev_count_q;
  assign ev_any = ev_valid_q[0];
  assign ev_push = un_valid_q[1];
  assign ev_push_at = ev_count_q - 3'(ev_take);
  assign ev_in_slot = un_slot_q[1];
  assign ev_in_queue = ctx_unit_rdata[CTX_QUEUE_LSB +: QUEUE_BITS];
  assign snoop = p2_valid_q & (p2_op_q.kind == OP_APPEND) & w_nonempty;

  // The first-unstaged mark comes with the landed word. A mark still
  // waiting for the link port is put in here, and one pushed later is
  // patched into the waiting event. The store takes no mark for a slot
  // while its unit update is held, so none is missed in between.
  always_comb begin
    ev_in_nv = ctx_unit_rdata[CTX_NEXT_VALID_BIT];
    ev_in_next = ctx_unit_rdata[CTX_NEXT_LSB +: SLOT_BITS];
    ev_in_mark = ctx_unit_rdata[CTX_MARK_BIT] | (mark_push & (lk_push_slot == ev_in_slot));
    for (int k = 0; k < LINKS; k++) begin
      if (lk_valid_q[k] && lk_slot_q[k] == ev_in_slot) begin
        if (!lk_mark_only_q[k]) begin
          ev_in_nv = 1'b1;
          ev_in_next = lk_value_q[k];
        end
        if (lk_mark_q[k]) begin
          ev_in_mark = 1'b1;
        end
      end
    end
  end

  // successors with this cycle's link filled in, and marks with this
  // cycle's mark
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ev_nv_s[k] = ev_nv_q[k];
      ev_next_s[k] = ev_next_q[k];
      if (snoop && ev_slot_q[k] == w_tail) begin
        ev_nv_s[k] = 1'b1;
        ev_next_s[k] = p2_op_q.slot;
      end
      ev_mark_s[k] = ev_mark_q[k] | (mark_push & (lk_push_slot == ev_slot_q[k]));
    end
    ev_nv_s[4] = 1'b0;
    ev_next_s[4] = '0;
    ev_mark_s[4] = 1'b0;
  end

  // the head is always entry 0
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      ev_valid_q <= '0;
      ev_count_q <= '0;
    end else begin
      ev_count_q <= ev_count_q + 3'(ev_push) - 3'(ev_take);
      for (int k = 0; k < 4; k++) begin
        if (ev_push && ev_push_at == 3'(k)) begin
          ev_valid_q[k] <= 1'b1;
        end else if (ev_take) begin
          ev_valid_q[k] <= (k < 3) ? ev_valid_q[(k + 1) % 4] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ev_push && ev_push_at == 3'(k)) begin
        ev_slot_q[k] <= ev_in_slot;
        ev_queue_q[k] <= ev_in_queue;
        ev_nv_q[k] <= ev_in_nv | (snoop & (w_tail == ev_in_slot));
        ev_next_q[k] <= (snoop & (w_tail == ev_in_slot)) ? p2_op_q.slot : ev_in_next;
        ev_mark_q[k] <= ev_in_mark;
      end else if (ev_take && k < 3) begin
        ev_slot_q[k] <= ev_slot_q[(k + 1) % 4];
        ev_queue_q[k] <= ev_queue_q[(k + 1) % 4];
        ev_nv_q[k] <= ev_nv_s[k + 1];
        ev_next_q[k] <= ev_next_s[k + 1];
        ev_mark_q[k] <= ev_mark_s[k + 1];
      end else begin
        ev_nv_q[k] <= ev_nv_s[k];
        ev_next_q[k] <= ev_next_s[k];
        ev_mark_q[k] <= ev_mark_s[k];
      end
    end
  end

  // the word lane's copy
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lane_valid_q <= '0;
      lane_in_q <= '0;
      lane_out_q <= '0;
    end else begin
      if (stg_fifo_pop) begin
        lane_valid_q[lane_out_q] <= 1'b0;
        lane_out_q <= lane_out_q + 1'b1;
      end
      if (stg_fifo_push) begin
        lane_valid_q[lane_in_q] <= 1'b1;
        lane_in_q <= lane_in_q + 1'b1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (stg_fifo_push) begin
      lane_slot_q[lane_in_q] <= ev_slot_q[0];
      lane_queue_q[lane_in_q] <= ev_queue_q[0];
    end
  end

  // a mark set while the landing waits
  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (stg_fifo_push && lane_in_q == 2'(k)) begin
        lane_mark_q[k] <= ev_mark_s[0];
      end else if (mark_push && lane_slot_q[k] == lk_push_slot) begin
        lane_mark_q[k] <= 1'b1;
      end
    end
  end

  // A leave asks for the staged flag of an untracked queue's successor,
  // which is set before the landing has been through the queue word. Until
  // then the successor counts as unstaged, so the queue waits for that
  // landing to start it, and no command is sent ahead of its own landing
  // event.
  always_comb begin
    lv_link_unwritten = unit_unwritten(lv_fifo_head.link);
    for (int k = 0; k < 4; k++) begin
      if (lane_valid_q[k] && lane_slot_q[k] == lv_fifo_head.link) begin
        lv_link_unwritten = 1'b1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (un_valid_q[k] && un_slot_q[k] == lv_fifo_head.link) begin
        lv_link_unwritten = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (ev_valid_q[k] && ev_slot_q[k] == lv_fifo_head.link) begin
        lv_link_unwritten = 1'b1;
      end
    end
  end

  // the event at the head of the queue
  logic [10:0]   ev_slot;
  logic [9:0]    ev_queue;
  logic          ev_nv;
  logic [10:0]   ev_next;
  logic [PW:0]   ev_find;
  logic          ev_hit;
  logic [PW-1:0] ev_idx;
  logic          ev_first;
  logic          ev_early;
  logic          ev_stall;
  logic          ev_act;
  logic          ev_walk;
  logic          ev_breach;
  logic          ev_at_intake;
  logic          ev_ps_push;
  logic          ps_free;
  logic [1:0]    ps_free_at;
  logic          p12_append;
  logic          ev_tracked;

  assign ev_slot = ev_slot_q[0];
  assign ev_queue = ev_queue_q[0];
  assign ev_find = pnd_find(pnd_valid_q, pnd_queue_q, ev_queue);
  assign ev_hit = ev_find[PW];
  assign ev_idx = ev_find[PW-1:0];
  assign ev_first = ev_hit & pnd_fv_q[ev_idx] & (pnd_first_q[ev_idx] == ev_slot);
  assign ev_early = pnd_early_q[ev_idx] != '0;
  assign ev_act = ev_first & pnd_idle_q[ev_idx];
  assign ev_tracked = ev_hit & pnd_fv_q[ev_idx];

  always_comb begin
    ps_free = 1'b0;
    ps_free_at = '0;
    for (int k = 3; k >= 0; k--) begin
      if (!ps_valid_q[k]) begin
        ps_free = 1'b1;
        ps_free_at = 2'(k);
      end
    end
  end

  // The successor of the landed command: its link if known, else the
  // oldest later append of its queue still in the pipeline.
  always_comb begin
    ev_nv = ev_nv_s[0];
    ev_next = ev_next_s[0];
    if (!ev_nv && p2_valid_q && p2_op_q.kind == OP_APPEND && p2_op_q.queue == ev_queue && p2_op_q.slot != ev_slot) begin
      ev_nv = 1'b1;
      ev_next = p2_op_q.slot;
    end else if (!ev_nv && p1_valid_q && p1_op_q.kind == OP_APPEND && p1_op_q.queue == ev_queue && p1_op_q.slot != ev_slot) begin
      ev_nv = 1'b1;
      ev_next = p1_op_q.slot;
    end
  end

  // A command still waiting at the head of the intake has not been
  // appended, so its landing is recorded for the append.
  assign ev_at_intake = app_valid & ~app_take & (app_slot == ev_slot);
  assign ev_ps_push = ev_at_intake & ~(ev_hit & pnd_fv_q[ev_idx] & ev_first);

  // A landing in a queue with a pending entry is a breach of the data
  // mover's order unless it is the entry's first command. Landings in other
  // queues are judged in P2.
  assign ev_breach = ev_tracked & ~ev_first;

  // walk from a first unstaged command behind early landings
  assign ev_walk = ev_first & ev_early & ev_nv;

  assign p12_append = (p1_valid_q & (p1_op_q.kind == OP_APPEND) & (p1_op_q.queue == ev_queue))
                    | (p2_valid_q & (p2_op_q.kind == OP_APPEND) & (p2_op_q.queue == ev_queue));

  // The append port's take comes late, so the stall is worked out for
  // both of its values and the take only selects.
  logic ev_stall_base;
  logic ev_stall_taken;
  logic ev_stall_kept;

  // A walk is not started while a landing that may start one of its own
  // waits at the head of the word lane or is in P1 or P2.
  assign ev_stall_base = walk_busy_q
                       | (ev_walk & (staged_walker_ahead | (stg_fifo_valid & lane_walker)))
                       | (~(ev_hit & pnd_fv_q[ev_idx]) & p12_append)
                       | (p1_valid_q & (p1_op_q.kind == OP_LV_IDLE) & (p1_op_q.queue == ev_queue))
                       | (p2_valid_q & (p2_op_q.kind == OP_LV_IDLE) & (p2_op_q.queue == ev_queue))
                       | (ev_act & (act_fifo_count == 3'd4))
                       | (~ev_hit & (stg_fifo_count == 3'd4));
  assign ev_stall_taken = (app_queue == ev_queue) & ((app_slot == ev_slot) | ~(ev_hit & pnd_fv_q[ev_idx]));
  assign ev_stall_kept = app_valid & (app_slot == ev_slot) & ~(ev_hit & pnd_fv_q[ev_idx] & ev_first) & ~ps_free;
  assign ev_stall = ev_stall_base | (app_take ? ev_stall_taken : ev_stall_kept);

  assign ev_take = ev_any & ~ev_stall;

  // landings without a pending entry read their queue word
  assign stg_fifo_push = ev_take & ~ev_hit;
  assign stg_fifo_in = {ev_at_intake, ev_nv, ev_next};

  // breaches are counted one a cycle
  logic [1:0] order_owed_q;
  logic       order_q;
  logic       order_lane;

  logic       order_lane_q;
  logic       order_word_q;

  assign order_lane = ev_take & ev_hit & ev_breach;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      order_lane_q <= 1'b0;
      order_word_q <= 1'b0;
      order_owed_q <= '0;
      order_q <= 1'b0;
    end else begin
      order_lane_q <= order_lane;
      order_word_q <= p2_breach;
      order_owed_q <= order_owed_q + 2'(order_lane_q) + 2'(order_word_q) - 2'(order_owed_q != '0);
      order_q <= order_owed_q != '0;
    end
  end

  assign cnt_order = order_q;

  // ------------------------------------------------------------------
  // walk over commands that landed early, to find the first unstaged one

  logic [PW-1:0] walk_idx_q;
  logic          walk_untracked_q;
  logic          walk_result_taken;
  logic          walk_issue;
  logic          walk_done;
  logic          walk_pending;
  logic          walk_staged;
  logic          walk_more;
  logic [EARLY_BITS-1:0] walk_early;

  logic rd_done;
  logic [1:0] rd_done_kind;
  logic rd_staged;
  logic rd_next_valid;
  logic [10:0] rd_next;

  assign walk_done = rd_done & (rd_done_kind == RD_WALK);

  // a slot whose landing is still on its way to the pending table counts as
  // unstaged here
  always_comb begin
    walk_pending = unit_unwritten(walk_slot_q);
    for (int k = 0; k < 2; k++) begin
      if (un_valid_q[k] && un_slot_q[k] == walk_slot_q) begin
        walk_pending = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (ev_valid_q[k] && ev_slot_q[k] == walk_slot_q) begin
        walk_pending = 1'b1;
      end
    end
  end

  assign walk_staged = stg_query_staged & ~rd_late_q & ~walk_pending;
  assign walk_early = pnd_early_q[walk_idx_q] - EARLY_BITS'(walk_staged);
  // An untracked queue keeps no count of its early landings, so its walk
  // goes on to the first unstaged command or the end of the list.
  assign walk_more = walk_staged & rd_next_valid & (walk_untracked_q | (walk_early != '0));

  // An untracked queue's walk ends with an op in the word pipeline, and the
  // walk counts as busy until that op is issued.
  assign walk_result_taken = src_pick[3] & walk_result_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      walk_busy_q <= 1'b0;
      walk_ask_q <= 1'b0;
      walk_result_q <= 1'b0;
    end else begin
      if ((ev_take && ev_walk) || p2_walk) begin
        walk_busy_q <= 1'b1;
        walk_ask_q <= 1'b1;
      end else if (walk_issue) begin
        walk_ask_q <= 1'b0;
      end else if (walk_done && walk_more) begin
        walk_ask_q <= 1'b1;
      end else if (walk_done) begin
        walk_busy_q <= walk_untracked_q;
        walk_result_q <= walk_untracked_q;
      end else if (walk_result_taken) begin
        walk_busy_q <= 1'b0;
        walk_result_q <= 1'b0;
      end
    end
  end

  // the walked entry as a one-hot vector
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      walk_at_q <= '0;
    end else if (ev_take && ev_walk) begin
      for (int e = 0; e < PENDING; e++) begin
        walk_at_q[e] <= ev_idx == PW'(e);
      end
    end else if (walk_done && !walk_more) begin
      walk_at_q <= '0;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (ev_take && ev_walk) begin
      walk_idx_q <= ev_idx;
      walk_slot_q <= ev_next;
      walk_untracked_q <= 1'b0;
    end else if (p2_walk) begin
      walk_slot_q <= p2_op_q.link;
      walk_untracked_q <= 1'b1;
      walk_queue_q <= p2_op_q.queue;
    end else if (walk_done && walk_more) begin
      walk_slot_q <= rd_next;
    end
    if (walk_done && !walk_more) begin
      walk_found_q <= ~walk_staged;
    end
  end

  // ------------------------------------------------------------------
  // pending table and pre-staged slots

  logic ev_free;
  logic walk_free;

  assign ev_free = ev_take & ev_first & ~ev_nv;
  assign walk_free = walk_done & walk_staged & ~rd_next_valid & ~walk_untracked_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      pnd_valid_q <= '0;
      ps_valid_q <= '0;
    end else begin
      if (p2_ps_pop) begin
        ps_valid_q[p2_pre_at] <= 1'b0;
      end
      if (ev_take && ev_ps_push) begin
        ps_valid_q[ps_free_at] <= 1'b1;
      end
      if (p2_alloc) begin
        pnd_valid_q[pnd_free_idx] <= 1'b1;
      end
      if (ev_free) begin
        pnd_valid_q[ev_idx] <= 1'b0;
      end
      if (walk_free) begin
        pnd_valid_q[walk_idx_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (ev_take && ev_ps_push) begin
      ps_slot_q[ps_free_at] <= ev_slot;
    end

    if (p2_alloc) begin
      pnd_queue_q[pnd_free_idx] <= p2_op_q.queue;
      pnd_first_q[pnd_free_idx] <= p2_op_q.slot;
      pnd_fv_q[pnd_free_idx] <= 1'b1;
      pnd_early_q[pnd_free_idx] <= '0;
      pnd_idle_q[pnd_free_idx] <= p2_alloc_idle;
    end

    // a pre-staged slot behind an unstaged command has landed early
    for (int e = 0; e < PENDING; e++) begin
      if (p2_early && p2_match_q[e]) begin
        pnd_early_q[e] <= pnd_early_q[e] + 1'b1;
      end
      if (p2_idle && p2_match_q[e]) begin
        pnd_idle_q[e] <= 1'b1;
      end
    end

    if (ev_take && ev_hit) begin
      if (ev_first) begin
        if (ev_act) begin
          pnd_idle_q[ev_idx] <= 1'b0;
        end
        if (!ev_early) begin
          pnd_first_q[ev_idx] <= ev_next;
        end
      end else if (!ev_at_intake) begin
        pnd_early_q[ev_idx] <= pnd_early_q[ev_idx] + 1'b1;
      end
    end

    if (walk_done && !walk_untracked_q) begin
      pnd_early_q[walk_idx_q] <= walk_early;
      if (!walk_staged) begin
        pnd_first_q[walk_idx_q] <= walk_slot_q;
        pnd_fv_q[walk_idx_q] <= 1'b1;
      end else if (!rd_next_valid) begin
        pnd_fv_q[walk_idx_q] <= 1'b0;
      end else if (walk_early == '0) begin
        pnd_first_q[walk_idx_q] <= rd_next;
        pnd_fv_q[walk_idx_q] <= 1'b1;
      end
    end
  end

  assign act_fifo_push = ev_take & ev_act;
  assign act_fifo_in = {ev_queue, ev_slot};

  // The pending entry of the op in P1 is found against the table as it
  // will stand in P2, taking this cycle's allocation and frees into
  // account, so P2 starts from a one-hot match.
  logic [PENDING-1:0] p1_alloc_at;
  logic [PENDING-1:0] p1_valid_next;
  logic [PENDING-1:0] p1_match;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      p1_alloc_at[e] = p2_alloc & (pnd_free_idx == PW'(e));
      p1_valid_next[e] = (pnd_valid_q[e] | p1_alloc_at[e]) & ~(ev_free & (ev_idx == PW'(e))) & ~(walk_free & (walk_idx_q == PW'(e)));
      p1_match[e] = p1_valid_next[e] & (p1_alloc_at[e] ? (p2_op_q.queue == p1_op_q.queue) : (pnd_queue_q[e] == p1_op_q.queue));
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      p2_match_q <= '0;
    end else begin
      p2_match_q <= p1_match;
    end
  end

  // ------------------------------------------------------------------
  // builder: four slots, retired in order, so that returning queues load
  // at the walk's two cycles a queue

  localparam logic [2:0] B_FREE = 3'd0;
  localparam logic [2:0] B_READ1 = 3'd1;
  localparam logic [2:0] B_WAIT1 = 3'd2;
  localparam logic [2:0] B_READ2 = 3'd3;
  localparam logic [2:0] B_WAIT2 = 3'd4;
  localparam logic [2:0] B_DONE = 3'd5;

  logic [2:0]           b_state_q [SLOTS];
  build_t               b_req_q   [SLOTS];
  logic [SCMD_BITS-1:0] b_c1_q    [SLOTS];
  logic [7:0]           b_conn_q  [SLOTS];
  logic                 b_c2v_q   [SLOTS];
  logic [SCMD_BITS-1:0] b_c2_q    [SLOTS];
  logic                 b_linkv_q [SLOTS];
  logic [10:0]          b_link_q  [SLOTS];
  logic [BW-1:0]        b_alloc_q;
  logic [BW-1:0]        b_retire_q;

  // context reads in flight
  logic [1:0]  rd_valid_q;
  logic [1:0]  rd_kind_q  [2];
  logic [6:0]  rd_tag_q   [2];
  logic [10:0] rd_slot_q  [2];
  logic [1:0]  rd_probe_q;

  // read selection: the table's read, then a walk, then second reads, then
  // head reads
  logic [SLOTS-1:0] want2;
  logic [SLOTS-1:0] want1;
  logic [BW-1:0]    pick2;
  logic [BW-1:0]    pick1;
  logic             any1;
  logic             rd_issue;
  logic [1:0]       rd_kind;
  logic [6:0]       rd_tag;
  logic [10:0]      rd_slot;
  logic [10:0]      rd_addr;
  logic             rd_table;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      want2[k] = b_state_q[k] == B_READ2;
      want1[k] = b_state_q[k] == B_READ1;
    end
    pick2 = '0;
    pick1 = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (want2[k]) begin
        pick2 = BW'(k);
      end
      if (want1[k]) begin
        pick1 = BW'(k);
      end
    end
  end

  assign any2 = |want2;
  assign any1 = |want1;

  assign rd_table = gnt_valid | rfq_bg;

  always_comb begin
    rd_issue = 1'b1;
    rd_kind = RD_REFILL;
    rd_tag = rfq_entry;
    rd_addr = rfq_slot;
    if (rd_table) begin
      rd_issue = rfq_valid;
    end else if (walk_ask_q) begin
      rd_kind = RD_WALK;
      rd_addr = walk_slot_q;
    end else if (any2) begin
      rd_kind = RD_SECOND;
      rd_tag = 7'(pick2);
      rd_addr = b_link_q[pick2];
    end else if (any1) begin
      rd_kind = RD_HEAD;
      rd_tag = 7'(pick1);
      rd_addr = b_req_q[pick1].head;
    end else begin
      rd_issue = 1'b0;
    end
  end

  // A chained refill takes its slot from the returning link inside the
  // context store, which keeps that link off the table and port selects.
  assign ctx_rf_chain = rd_table & rfq_chain;
  assign rd_slot = ctx_rf_chain ? rd_next : rd_addr;

  assign walk_issue = rd_issue & (rd_kind == RD_WALK);
  // The port is asked for in every cycle that the table owns it, whether or
  // not the table reads, because the table decides late and the context
  // store's other ports depend on this request.
  assign ctx_rf_valid = rd_table | walk_ask_q | any2 | any1;
  assign ctx_rf_slot = rd_addr;
  // The staged flag of a read is asked for in the cycle after the read, from
  // the registered slot, so the refill's next address does not also drive
  // the staged flag lookup. A landing taken in that cycle is in the answer
  // but not in the read data, so it counts as unstaged. One taken in the
  // read's own cycle cannot be of that slot, because the update would have
  // met the read on its bank. The slot's own landing that has not yet been
  // through the pending table or the queue word also counts as unstaged, so
  // the queue is not granted ahead of the word's view of it. Landings of
  // other slots do not matter.
  // A walk counts the same landings as unstaged. Those that wait for the
  // word lane are judged in P2, after the walk, and only landings of
  // untracked queues can be walked there.
  logic rd_late_q;
  logic rd_late;
  logic rd_slot_late;

  always_comb begin
    rd_slot_late = unit_unwritten(rd_slot_q[0]);
    for (int k = 0; k < 2; k++) begin
      if (un_valid_q[k] && un_slot_q[k] == rd_slot_q[0]) begin
        rd_slot_late = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (ev_valid_q[k] && ev_slot_q[k] == rd_slot_q[0]) begin
        rd_slot_late = 1'b1;
      end
    end
    rd_late = rd_slot_late;
    for (int k = 0; k < 4; k++) begin
      if (lane_valid_q[k] && lane_slot_q[k] == rd_slot_q[0]) begin
        rd_late = 1'b1;
      end
    end
    if (p1_valid_q && p1_op_q.kind == OP_STAGED && p1_op_q.slot == rd_slot_q[0]) begin
      rd_late = 1'b1;
    end
    if (p2_valid_q && p2_op_q.kind == OP_STAGED && p2_op_q.slot == rd_slot_q[0]) begin
      rd_late = 1'b1;
    end
  end

  // The query slot leaves from a register of its own, which can sit on
  // the way to the staged flags. It is loaded a cycle ahead with the slot
  // of a read that is accepted, else with the link of the leave at the
  // head. A leave asks only once it has been at the head for a cycle, so
  // the register then holds its link.
  logic [10:0] query_slot_q;

  always_ff @(posedge sched_clk) begin
    query_slot_q <= (rd_issue & ctx_rf_ready) ? rd_slot : lv_fifo_head.link;
  end

  assign stg_query_slot = query_slot_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      rd_valid_q <= '0;
    end else begin
      rd_valid_q <= {rd_valid_q[0], rd_issue & ctx_rf_ready};
    end
  end

  always_ff @(posedge sched_clk) begin
    rd_kind_q[0] <= rd_kind;
    rd_kind_q[1] <= rd_kind_q[0];
    rd_tag_q[0] <= rd_tag;
    rd_tag_q[1] <= rd_tag_q[0];
    rd_slot_q[0] <= rd_slot;
    rd_slot_q[1] <= rd_slot_q[0];
    rd_probe_q <= {rd_probe_q[0], rfq_probe & (rd_kind == RD_REFILL)};
    rd_late_q <= rd_late;
  end

  // read data
  logic [SCMD_BITS-1:0] rd_cmd;
  logic [2:0]           rd_code;

  assign rd_done = rd_valid_q[1];
  assign rd_done_kind = rd_kind_q[1];
  assign rd_code = (cfg_max_pdu > 3'd4) ? 3'd4 : cfg_max_pdu;

  always_comb begin
    rd_cmd = '0;
    rd_cmd[SCMD_SLOT_LSB +: SLOT_BITS] = rd_slot_q[1];
    rd_cmd[SCMD_INC_LSB +: INC_BITS] = ctx_rf_rdata[CTX_INC_LSB +: INC_BITS];
    rd_cmd[SCMD_BEATS_LSB +: BEAT_COUNT_BITS] = beat_count(ctx_rf_rdata[CTX_LENGTH_LSB +: LENGTH_BITS], ctx_rf_rdata[CTX_RESP_BIT], rd_code);
    rd_cmd[SCMD_PDU_LSB +: 3] = rd_code;
    rd_cmd[SCMD_UNIT_LSB +: UNIT_BITS] = ctx_rf_rdata[CTX_UNIT_LSB +: UNIT_BITS];
  end

  // Links still on their way to the context store are matched against the
  // read a cycle early and handed to the store, which puts them in the read
  // data.
  logic        rd_fwd;
  logic [10:0] rd_fwd_slot;

  always_comb begin
    rd_fwd = 1'b0;
    rd_fwd_slot = lk_push_value;
    if (lk_push_link && lk_push_slot == rd_slot_q[0]) begin
      rd_fwd = 1'b1;
      rd_fwd_slot = lk_push_value;
    end
    if (ln_valid_q[0] && ln_link_q && ln_slot_q == rd_slot_q[0]) begin
      rd_fwd = 1'b1;
      rd_fwd_slot = ln_value_q;
    end
    for (int k = 0; k < LINKS; k++) begin
      if (lk_valid_q[k] && !lk_mark_only_q[k] && lk_slot_q[k] == rd_slot_q[0]) begin
        rd_fwd = 1'b1;
        rd_fwd_slot = lk_value_q[k];
      end
    end
  end

  assign ctx_rf_fwd_valid = rd_fwd;
  assign ctx_rf_fwd_next = rd_fwd_slot;
  assign rd_next_valid = ctx_rf_rdata[CTX_NEXT_VALID_BIT];
  assign rd_next = ctx_rf_rdata[CTX_NEXT_LSB +: SLOT_BITS];

  assign rf_soon = rd_valid_q[0] & (rd_kind_q[0] == RD_REFILL) & ~rd_probe_q[0];
  assign rf_valid = rd_done & (rd_done_kind == RD_REFILL);
  assign rf_probe = rd_probe_q[1];
  assign rf_entry = rd_tag_q[1];
  assign rd_staged = stg_query_staged & ~rd_late_q;
  assign rf_staged = rd_staged;
  assign rf_cmd = rd_cmd;
  assign rf_link_valid = rd_next_valid;
  assign rf_link = rd_next;

  // slot allocation and retirement
  logic                  b_alloc;
  logic                  b_retire;
  logic [ENTRY_BITS-1:0] b_out;
  build_t                b_out_req;

  assign b_alloc = build_fifo_valid & (b_state_q[b_alloc_q] == B_FREE);
  assign build_fifo_pop = b_alloc;
  assign b_out_req = b_req_q[b_retire_q];

  always_comb begin
    b_out = '0;
    b_out[ENTRY_C1_LSB +: SCMD_BITS] = b_c1_q[b_retire_q];
    b_out[ENTRY_C2_LSB +: SCMD_BITS] = b_c2_q[b_retire_q];
    b_out[ENTRY_C2_VALID_BIT] = b_c2v_q[b_retire_q];
    b_out[ENTRY_LINK_LSB +: SLOT_BITS] = b_link_q[b_retire_q];
    b_out[ENTRY_LINK_VALID_BIT] = b_linkv_q[b_retire_q];
    b_out[ENTRY_TAG_LSB +: TAG_BITS] = b_out_req.tag;
    b_out[ENTRY_QUEUE_LSB +: QUEUE_BITS] = b_out_req.queue;
    b_out[ENTRY_CONN_LSB +: CONN_BITS] = b_conn_q[b_retire_q];
  end

  assign ld_valid = (b_state_q[b_retire_q] == B_DONE) & ~b_out_req.to_cal;
  assign ld_entry = b_out;
  assign ld_resumed = b_out_req.resumed;
  assign cal_pf_valid = (b_state_q[b_retire_q] == B_DONE) & b_out_req.to_cal;
  assign cal_pf_entry = b_out;
  assign b_retire = (ld_valid & ld_ready) | (cal_pf_valid & cal_pf_ready);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      b_alloc_q <= '0;
      b_retire_q <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        b_state_q[k] <= B_FREE;
      end
    end else begin
      if (b_alloc) begin
        b_alloc_q <= b_alloc_q + 1'b1;
      end
      if (b_retire) begin
        b_retire_q <= b_retire_q + 1'b1;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (b_alloc && b_alloc_q == BW'(k)) begin
          b_state_q[k] <= B_READ1;
        end
        if (b_retire && b_retire_q == BW'(k)) begin
          b_state_q[k] <= B_FREE;
        end
        if (rd_issue && ctx_rf_ready && rd_kind == RD_HEAD && pick1 == BW'(k)) begin
          b_state_q[k] <= B_WAIT1;
        end
        if (rd_issue && ctx_rf_ready && rd_kind == RD_SECOND && pick2 == BW'(k)) begin
          b_state_q[k] <= B_WAIT2;
        end
        if (rd_done && rd_done_kind == RD_HEAD && rd_tag_q[1] == 7'(k)) begin
          b_state_q[k] <= rd_next_valid ? B_READ2 : B_DONE;
        end
        if (rd_done && rd_done_kind == RD_SECOND && rd_tag_q[1] == 7'(k)) begin
          b_state_q[k] <= B_DONE;
        end
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (b_alloc && b_alloc_q == BW'(k)) begin
        b_req_q[k] <= build_fifo_head;
      end
      if (rd_done && rd_done_kind == RD_HEAD && rd_tag_q[1] == 7'(k)) begin
        b_c1_q[k] <= rd_cmd;
        b_conn_q[k] <= ctx_rf_rdata[CTX_CONN_LSB +: CONN_BITS];
        b_c2v_q[k] <= 1'b0;
        b_linkv_q[k] <= rd_next_valid;
        b_link_q[k] <= rd_next;
      end
      if (rd_done && rd_done_kind == RD_SECOND && rd_tag_q[1] == 7'(k)) begin
        b_c2_q[k] <= rd_cmd;
        b_c2v_q[k] <= rd_staged;
        if (rd_staged) begin
          b_linkv_q[k] <= rd_next_valid;
          b_link_q[k] <= rd_next;
        end
      end
    end
  end

  // Queues coming back from parking that are not yet in the table. The
  // connection stays ineligible until they are, so they compete by tag.
  // The late table decision only selects between two sums made ahead.
  logic [3:0] returning_q;
  logic [3:0] returning_kept;

  assign returning_kept = returning_q - 4'({ld_valid & ld_ready & b_out_req.returning});

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      returning_q <= '0;
    end else if (act && act_to_table && p2_op_q.kind == OP_PARK_POP) begin
      returning_q <= returning_kept + 4'd1;
    end else begin
      returning_q <= returning_kept;
    end
  end

  assign return_pending = returning_q != 4'd0;

  // Queues that left the table with a known successor that the pending
  // table does not hold as unstaged. Such a queue stays backlogged, so it
  // is counted from the leave bus until the calendar counts its activation
  // among its queues under way, a cycle after the insert is queued, or the
  // table's load register holds its entry. The lowest bucket is kept over
  // every leave since the count was last empty, which errs on the low side.
  logic [PENDING-1:0] resume_unstaged;
  logic       resume_done_load;
  logic       resume_idle;
  logic       resume_calendar;
  logic       resume_calendar_q;
  logic [4:0] resume_count_q;
  logic [4:0] resume_kept;
  logic       resume_any_q;
  logic [8:0] resume_bucket_q;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      resume_unstaged[e] = pnd_valid_q[e] & pnd_fv_q[e] & ~walk_at_q[e] & (pnd_queue_q[e] == lv_queue) & (pnd_first_q[e] == lv_link);
    end
  end

  assign resume_send = lv_valid & (lv_kind == LEAVE_IDLE) & lv_link_valid & ~|resume_unstaged;
  assign resume_idle = p2_valid_q & (p2_op_q.kind == OP_LV_IDLE) & p2_op_q.backlogged & ~act;
  assign resume_calendar = p2_valid_q & (p2_op_q.kind == OP_LV_IDLE) & p2_op_q.backlogged & act & ~act_to_table;
  assign resume_done_load = ld_valid & ld_ready & b_out_req.resumed;
  assign resume_kept = resume_count_q - 5'(resume_idle) - 5'(resume_calendar_q) - 5'(resume_done_load);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      resume_calendar_q <= 1'b0;
      resume_count_q <= '0;
      resume_any_q <= 1'b0;
    end else begin
      resume_calendar_q <= resume_calendar;
      resume_count_q <= resume_kept + 5'(resume_send);
      resume_any_q <= (resume_kept != '0) | resume_send;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (resume_send && ((resume_kept == '0)
        || (bucket_rank(lv_tag[20:12], vtime) < bucket_rank(resume_bucket_q, vtime)))) begin
      resume_bucket_q <= lv_tag[20:12];
    end
  end

  assign resume_low_valid = resume_any_q;
  assign resume_low_bucket = resume_bucket_q;

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!(rd_issue && !ctx_rf_ready))
        else $error("refill port not ready");
      assert (!(rd_done && !ctx_rf_rvalid))
        else $error("context read data missing");
      assert (!(lk_push && lk_count == (LW+1)'(LINKS)))
        else $error("link queue overflow");
      assert (!(ctx_wr_valid && ctx_wr_ready && ctx_wr_link_wait))
        else $error("context write over a link of the slot's last command");
      assert (!(lk_push && ctx_wr_valid && lk_push_slot == ctx_wr_slot))
        else $error("link pushed for a slot that is being written again");
      assert (!(ev_take && ev_hit && !ev_first && pnd_early_q[ev_idx] == '1))
        else $error("early landing count overflow");
      assert (!(ev_take && ev_first && !ev_nv && ev_early))
        else $error("early landings left behind the last command");
      assert (!(p2_walk && walk_busy_q))
        else $error("walk of an untracked queue started while a walk runs");
      assert (!(p2_valid_q && w_early && !(w_untracked && w_unstaged)))
        else $error("early flag set in a queue without unstaged commands");
      assert (!(p2_valid_q && p2_op_q.kind == OP_STAGED && w_untracked && !w_unstaged && p2_op_q.mark))
        else $error("marked landing in an untracked queue without unstaged commands");
      assert (!(p2_valid_q && p2_op_q.kind == OP_APPEND && w_untracked && w_unstaged && !w_nonempty))
        else $error("untracked queue with unstaged commands and an empty list");
      assert (!(p2_valid_q && p2_op_q.kind == OP_LV_IDLE && !p2_op_q.linkv && w_tail == p2_op_q.slot && w_untracked && w_unstaged))
        else $error("untracked queue emptied with unstaged commands");
      assert (!(p2_valid_q && p2_op_q.kind == OP_APPEND && p2_pre && p2_hit && !p2_fv))
        else $error("pre-staged append to a queue without a first unstaged command");
      assert (!(p2_valid_q && p2_op_q.kind == OP_ACT && (w_held || w_head != p2_op_q.slot)))
        else $error("activation of a queue that is not idle on that head");
      assert (!(p2_valid_q && (p2_match_q & (p2_match_q - 1'b1)) != '0))
        else $error("queue with two pending entries");
      assert (!(p2_valid_q && p2_match_q != pnd_match(pnd_valid_q, pnd_queue_q, p2_op_q.queue)))
        else $error("pending match made in P1 differs from the table");
      assert (!(p2_valid_q && p2_stale_q != age_q[p2_op_q.queue][1]))
        else $error("age looked up in P1 differs from the stored age");
      assert (!(sk_valid_q[0] && unit_slot_q != sk_slot_q[0]))
        else $error("unit port slot differs from the head of the staged events");
      assert (!((rd_valid_q[0] && stg_query_slot != rd_slot_q[0]) || (lv_query && stg_query_slot != lv_fifo_head.link)))
        else $error("staged-flag query for the wrong slot");
      assert (3'($countones(lane_valid_q)) == stg_fifo_count && (!stg_fifo_valid || lane_valid_q[lane_out_q]))
        else $error("the word lane's copy differs from its FIFO");
      assert (!((resume_count_q == '1 && resume_send) || (resume_count_q < 5'(resume_idle) + 5'(resume_calendar_q) + 5'(resume_done_load))))
        else $error("count of queues resuming after a leave out of range");
    end
  end

endmodule
