// Queue state: per-queue words in four 256x64 banks (queue q in bank q[1:0],
// row q[9:2]), the command lists, backlog detection, tag ages and every
// context read of the scheduler. All changes to queue words go through one
// in-order read-modify-write pipeline with forwarding, so appends, staged
// events, queues leaving the table and the list services see each other's
// results in order. Complete table entries are built from context reads in
// cycles that the table's own reads leave free.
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
  input  logic                  ctx_rf_rvalid,
  input  logic [127:0]          ctx_rf_rdata,

  // context store, field update port
  output logic                  ctx_upd_valid,
  input  logic                  ctx_upd_ready,
  output logic [10:0]           ctx_upd_slot,
  output logic                  ctx_upd_field,
  output logic [10:0]           ctx_upd_value,
  input  logic                  ctx_upd_rvalid,
  input  logic [127:0]          ctx_upd_rdata,

  // staging
  input  logic                  stg_done_valid,
  output logic                  stg_done_ready,
  input  logic [10:0]           stg_done_slot,
  input  logic [7:0]            stg_done_unit,
  output logic [10:0]           stg_query_slot,
  input  logic                  stg_query_staged,

  output logic                  cnt_order,

  // refill, which owns the context read port in every update step
  input  logic                  gnt_valid,
  input  logic                  rfq_valid,
  input  logic                  rfq_bg,
  input  logic                  rfq_probe,
  input  logic [6:0]            rfq_entry,
  input  logic [10:0]           rfq_slot,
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

  // pipeline operations
  localparam logic [3:0] OP_APPEND = 4'd0;
  localparam logic [3:0] OP_STAGED = 4'd1;
  localparam logic [3:0] OP_LV_IDLE = 4'd2;
  localparam logic [3:0] OP_LV_CAL = 4'd3;
  localparam logic [3:0] OP_LV_PARK = 4'd4;
  localparam logic [3:0] OP_CAL_LINK = 4'd5;
  localparam logic [3:0] OP_PARK_LINK = 4'd6;
  localparam logic [3:0] OP_CAL_POP = 4'd7;
  localparam logic [3:0] OP_PARK_POP = 4'd8;

  typedef struct packed {
    logic [3:0]  kind;
    logic [9:0]  queue;
    logic [10:0] slot;
    logic        linkv;
    logic [10:0] link;
    logic [23:0] tag;
    logic [7:0]  conn;
    logic [9:0]  qlink;
    logic [6:0]  entry;
  } qop_t;

  localparam int QOP_BITS = $bits(qop_t);

  // context reads in flight
  localparam logic [1:0] RD_REFILL = 2'd0;
  localparam logic [1:0] RD_HEAD = 2'd1;
  localparam logic [1:0] RD_SECOND = 2'd2;

  // build requests
  typedef struct packed {
    logic [9:0]  queue;
    logic [23:0] tag;
    logic [10:0] head;
    logic        to_cal;
    logic        returning;
  } build_t;

  localparam int BUILD_BITS = $bits(build_t);
  localparam int SLOTS = 4;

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
  qop_t       lv_fifo_head;
  logic [3:0] lv_fifo_count;
  logic       lv_fifo_pop;
  qop_t       lv_op_in;
  logic       lv_space_q;

  always_comb begin
    lv_op_in = '0;
    lv_op_in.kind = (lv_kind == LEAVE_CALENDAR) ? OP_LV_CAL : (lv_kind == LEAVE_PARK) ? OP_LV_PARK : OP_LV_IDLE;
    lv_op_in.queue = lv_queue;
    lv_op_in.slot = lv_slot;
    lv_op_in.linkv = lv_link_valid;
    lv_op_in.link = lv_link;
    lv_op_in.tag = lv_tag;
    lv_op_in.conn = lv_conn;
    lv_op_in.entry = lv_entry;
  end

  txs_sched_fifo #(
    .WIDTH (QOP_BITS),
    .DEPTH (8)
  ) u_leave_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .push      (lv_valid),
    .push_data (lv_op_in),
    .pop       (lv_fifo_pop),
    .not_empty (lv_fifo_valid),
    .head      (lv_fifo_head),
    .count     (lv_fifo_count)
  );

  // the table checks this before each decision that can leave a queue
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lv_space_q <= 1'b0;
    end else begin
      lv_space_q <= (lv_fifo_count + 4'(lv_valid) - 4'(lv_fifo_pop)) <= 4'd4;
    end
  end

  assign lv_space = lv_space_q;

  // staged events, by queue and slot
  logic        stg_fifo_valid;
  logic [20:0] stg_fifo_head;
  logic [2:0]  stg_fifo_count;
  logic        stg_fifo_pop;
  logic        stg_fifo_push;
  logic [20:0] stg_fifo_in;

  txs_sched_fifo #(
    .WIDTH (21),
    .DEPTH (4)
  ) u_staged_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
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
    .push      (build_fifo_push),
    .push_data (build_in),
    .pop       (build_fifo_pop),
    .not_empty (build_fifo_valid),
    .head      (build_fifo_head),
    .count     (build_fifo_count)
  );

  // calendar inserts
  logic        calins_fifo_valid;
  logic [33:0] calins_fifo_head;
  logic [2:0]  calins_fifo_count;
  logic        calins_fifo_push;
  logic [33:0] calins_in;

  txs_sched_fifo #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_calins_fifo (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .push      (calins_fifo_push),
    .push_data (calins_in),
    .pop       (cal_ins_valid & cal_ins_ready),
    .not_empty (calins_fifo_valid),
    .head      (calins_fifo_head),
    .count     (calins_fifo_count)
  );

  assign cal_ins_valid = calins_fifo_valid;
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

  // List links wait here for the context update port. Reads compare their
  // slot against these entries, so a link that is not yet written is seen.
  logic [3:0]  lk_valid_q;
  logic [10:0] lk_slot_q  [4];
  logic [10:0] lk_value_q [4];
  logic        lk_push;
  logic [10:0] lk_push_slot;
  logic [10:0] lk_push_value;
  logic        lk_pop;
  logic [2:0]  lk_count;
  logic [1:0]  lk_push_at;

  always_comb begin
    lk_count = '0;
    for (int k = 0; k < 4; k++) begin
      lk_count = lk_count + 3'(lk_valid_q[k]);
    end
  end

  assign lk_push_at = 2'(lk_count - 3'(lk_pop));

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lk_valid_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lk_pop) begin
          lk_valid_q[k] <= (k < 3) ? lk_valid_q[(k + 1) % 4] : 1'b0;
        end
      end
      if (lk_push) begin
        lk_valid_q[lk_push_at] <= 1'b1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (lk_pop && k < 3) begin
        lk_slot_q[k] <= lk_slot_q[(k + 1) % 4];
        lk_value_q[k] <= lk_value_q[(k + 1) % 4];
      end
    end
    if (lk_push) begin
      lk_slot_q[lk_push_at] <= lk_push_slot;
      lk_value_q[lk_push_at] <= lk_push_value;
    end
  end

  // ------------------------------------------------------------------
  // queue-word pipeline: P0 selects and reads, P1 takes the staged flag,
  // P2 modifies, P3 writes

  logic        p1_valid_q;
  qop_t        p1_op_q;
  logic        p1_query_q;
  logic        p2_valid_q;
  qop_t        p2_op_q;
  logic        p2_staged_q;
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
  localparam int NSRC = 5;

  qop_t            src_op [NSRC];
  logic [NSRC-1:0] src_valid;
  logic [NSRC-1:0] src_ok;
  logic [NSRC-1:0] src_pick;
  logic [NSRC-1:0] src_fwd;
  logic [NSRC-1:0] src_conflict;
  logic            issue;
  qop_t            issue_op;
  logic            query_busy;

  always_comb begin
    src_op[0] = '0;
    src_op[0].kind = cal_qsv_pop ? OP_CAL_POP : OP_CAL_LINK;
    src_op[0].queue = cal_qsv_queue;
    src_op[0].qlink = cal_qsv_link;
    src_op[1] = '0;
    src_op[1].kind = park_qsv_pop ? OP_PARK_POP : OP_PARK_LINK;
    src_op[1].queue = park_qsv_queue;
    src_op[1].qlink = park_qsv_link;
    src_op[2] = lv_fifo_head;
    src_op[3] = '0;
    src_op[3].kind = OP_STAGED;
    src_op[3].queue = stg_fifo_head[20:11];
    src_op[3].slot = stg_fifo_head[10:0];
    src_op[4] = '0;
    src_op[4].kind = OP_APPEND;
    src_op[4].queue = app_queue;
    src_op[4].slot = app_slot;
  end

  assign src_valid[0] = cal_qsv_valid;
  assign src_valid[1] = park_qsv_valid;
  assign src_valid[2] = lv_fifo_valid;
  assign src_valid[3] = stg_fifo_valid;
  assign src_valid[4] = app_valid;

  // An append waits for every pending leave, so a slot that was granted
  // and sent again is never appended before its grant is accounted for.

  // room downstream for everything that the operations ahead may push
  logic build_room;
  logic calins_room;
  logic parkins_room;
  logic link_room;

  assign build_room = build_fifo_count <= 4'd4;
  assign calins_room = calins_fifo_count <= 3'd1;
  assign parkins_room = parkins_fifo_count <= 3'd1;
  assign link_room = lk_count <= 3'd1;

  function automatic logic op_needs_build(input logic [3:0] kind);
    return kind == OP_APPEND || kind == OP_STAGED || kind == OP_LV_IDLE || kind == OP_CAL_POP || kind == OP_PARK_POP;
  endfunction

  function automatic logic op_needs_calins(input logic [3:0] kind);
    return kind == OP_APPEND || kind == OP_STAGED || kind == OP_LV_IDLE || kind == OP_LV_CAL || kind == OP_PARK_POP;
  endfunction

  function automatic logic op_needs_query(input qop_t op);
    return op.kind == OP_APPEND || (op.kind == OP_LV_IDLE && op.linkv);
  endfunction

  always_comb begin
    for (int s = 0; s < NSRC; s++) begin
      src_fwd[s] = (p1_valid_q & (p1_op_q.queue == src_op[s].queue)) | (p2_valid_q & (p2_op_q.queue == src_op[s].queue)) | (p3_valid_q & (p3_queue_q == src_op[s].queue));
      src_conflict[s] = ~src_fwd[s] & p3_valid_q & p3_write_q & (p3_queue_q[1:0] == src_op[s].queue[1:0]);
      src_ok[s] = src_valid[s] & ~src_conflict[s] & ~clearing_q;
      if (op_needs_build(src_op[s].kind) && !build_room) begin
        src_ok[s] = 1'b0;
      end
      if (op_needs_calins(src_op[s].kind) && !calins_room) begin
        src_ok[s] = 1'b0;
      end
      if (src_op[s].kind == OP_LV_PARK && !parkins_room) begin
        src_ok[s] = 1'b0;
      end
      if (src_op[s].kind == OP_APPEND && (!link_room || lv_fifo_valid || lv_valid)) begin
        src_ok[s] = 1'b0;
      end
      if (op_needs_query(src_op[s]) && query_busy) begin
        src_ok[s] = 1'b0;
      end
    end
  end

  always_comb begin
    src_pick = '0;
    for (int s = NSRC - 1; s >= 0; s--) begin
      if (src_ok[s]) begin
        src_pick = '0;
        src_pick[s] = 1'b1;
      end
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

  assign cal_qsv_ready = src_pick[0];
  assign park_qsv_ready = src_pick[1];
  assign lv_fifo_pop = src_pick[2];
  assign stg_fifo_pop = src_pick[3];
  assign app_ready = src_pick[4];

  logic        issue_read;
  logic        issue_query;
  logic [10:0] issue_query_slot;

  assign issue_read = issue & ~(|(src_pick & src_fwd));
  assign issue_query = issue & op_needs_query(issue_op);
  assign issue_query_slot = (issue_op.kind == OP_APPEND) ? issue_op.slot : issue_op.link;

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

  always_ff @(posedge sched_clk) begin
    p1_op_q <= issue_op;
    p1_query_q <= issue_query;
    p2_op_q <= p1_op_q;
    p2_staged_q <= p1_query_q & stg_query_staged;
  end

  // P2: current word, youngest write first
  logic [63:0] word;

  always_comb begin
    word = bank_rdata[p2_op_q.queue[1:0]];
    if (h2_valid_q && h2_queue_q == p2_op_q.queue) begin
      word = h2_word_q;
    end
    if (h1_valid_q && h1_queue_q == p2_op_q.queue) begin
      word = h1_word_q;
    end
    if (p3_valid_q && p3_queue_q == p2_op_q.queue) begin
      word = p3_word_q;
    end
  end

  // tag ages
  logic [1:0] age_q [1024];
  logic       v_bit21_q;
  logic       age_tick;
  logic [1:0] p2_age;
  logic       age_clear;

  assign age_tick = vtime[21] ^ v_bit21_q;
  assign p2_age = age_q[p2_op_q.queue];

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      v_bit21_q <= 1'b0;
    end else begin
      v_bit21_q <= vtime[21];
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      for (int q = 0; q < 1024; q++) begin
        age_q[q] <= 2'd0;
      end
    end else begin
      for (int q = 0; q < 1024; q++) begin
        if (age_clear && p2_op_q.queue == 10'(q)) begin
          age_q[q] <= 2'd0;
        end else if (age_tick && age_q[q] != 2'd2) begin
          age_q[q] <= age_q[q] + 2'd1;
        end
      end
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
  assign w_tail = word[QW_TAIL_LSB +: SLOT_BITS];
  assign w_nonempty = word[QW_NONEMPTY_BIT];
  assign w_held = word[QW_HELD_BIT];
  assign w_link = word[QW_LINK_LSB +: QUEUE_BITS];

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
  logic        reserve_q;

  // the reservation reaches the table a cycle later, so the room it shows
  // is used at most every other cycle
  assign act_diff = act_tag - vtime;
  assign act_clamped = (act_stale | act_diff[23]) ? vtime : act_tag;
  assign act_to_table = aft_room & ~reserve_q & ~(cal_low_valid & (bucket_rank(act_clamped[20:12], vtime) > bucket_rank(cal_low_bucket, vtime)));

  logic [63:0] new_word;
  logic        p2_write;
  logic        order_hit;
  logic        pop_reply;
  logic        cal_build;
  logic        retire_reply;
  logic        retire_keep;

  always_comb begin
    new_word = word;
    p2_write = 1'b1;
    act = 1'b0;
    act_tag = w_tag;
    act_stale = p2_age == 2'd2;
    act_head = w_head;
    age_clear = 1'b0;
    order_hit = 1'b0;
    pop_reply = 1'b0;
    cal_build = 1'b0;
    retire_reply = 1'b0;
    retire_keep = 1'b0;
    lk_push = 1'b0;
    parkins_fifo_push = 1'b0;
    parkins_in = {p2_op_q.queue, p2_op_q.conn};
    calins_fifo_push = 1'b0;
    calins_in = {p2_op_q.queue, p2_op_q.tag};

    case (p2_op_q.kind)
      OP_APPEND: begin
        if (!w_nonempty) begin
          new_word[QW_HEAD_LSB +: SLOT_BITS] = p2_op_q.slot;
          new_word[QW_TAIL_LSB +: SLOT_BITS] = p2_op_q.slot;
          new_word[QW_NONEMPTY_BIT] = 1'b1;
          if (p2_staged_q && !w_held) begin
            new_word[QW_HELD_BIT] = 1'b1;
            act = 1'b1;
            act_head = p2_op_q.slot;
          end
        end else begin
          new_word[QW_TAIL_LSB +: SLOT_BITS] = p2_op_q.slot;
          lk_push = 1'b1;
        end
      end

      OP_STAGED: begin
        p2_write = 1'b0;
        if (w_nonempty && !w_held) begin
          if (w_head == p2_op_q.slot) begin
            new_word[QW_HELD_BIT] = 1'b1;
            p2_write = 1'b1;
            act = 1'b1;
          end else begin
            order_hit = 1'b1;
          end
        end
      end

      // A granted command with a known successor makes that the head. One
      // without is the tail if nothing was appended behind it; otherwise
      // the table was told of the append and the entry stays.
      OP_LV_IDLE: begin
        act_tag = p2_op_q.tag;
        act_stale = 1'b0;
        act_head = p2_op_q.link;
        retire_reply = ~p2_op_q.linkv;
        if (p2_op_q.linkv) begin
          new_word[QW_TAG_LSB +: TAG_BITS] = p2_op_q.tag;
          new_word[QW_HEAD_LSB +: SLOT_BITS] = p2_op_q.link;
          age_clear = 1'b1;
          if (p2_staged_q) begin
            act = 1'b1;
          end else begin
            new_word[QW_HELD_BIT] = 1'b0;
          end
        end else if (w_tail == p2_op_q.slot) begin
          new_word[QW_TAG_LSB +: TAG_BITS] = p2_op_q.tag;
          new_word[QW_NONEMPTY_BIT] = 1'b0;
          new_word[QW_HELD_BIT] = 1'b0;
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
      calins_in = {p2_op_q.queue, act_clamped};
    end

    if (!p2_valid_q) begin
      p2_write = 1'b0;
      age_clear = 1'b0;
      order_hit = 1'b0;
      pop_reply = 1'b0;
      cal_build = 1'b0;
      retire_reply = 1'b0;
      act = 1'b0;
      lk_push = 1'b0;
      parkins_fifo_push = 1'b0;
      calins_fifo_push = 1'b0;
    end
  end

  assign lk_push_slot = w_tail;
  assign lk_push_value = p2_op_q.slot;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      reserve_q <= 1'b0;
    end else begin
      reserve_q <= act & act_to_table;
    end
  end

  assign ld_reserve = reserve_q;
  assign build_fifo_push = (act & act_to_table) | cal_build;
  assign build_in.queue = p2_op_q.queue;
  assign build_in.tag = act_clamped;
  assign build_in.head = act_head;
  assign build_in.to_cal = cal_build;
  assign build_in.returning = p2_op_q.kind == OP_PARK_POP;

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

  // replies, notes and statistics
  logic        cal_reply_q;
  logic        park_reply_q;
  logic [9:0]  reply_link_q;
  logic        order_q;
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
      park_reply_q <= 1'b0;
      order_q <= 1'b0;
      rt_valid_q <= 1'b0;
      note_q <= 1'b0;
    end else begin
      cal_reply_q <= pop_reply & (p2_op_q.kind == OP_CAL_POP);
      park_reply_q <= pop_reply & (p2_op_q.kind == OP_PARK_POP);
      order_q <= order_hit;
      rt_valid_q <= retire_reply;
      note_q <= lk_push & w_held;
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
  assign park_qsv_rvalid = park_reply_q;
  assign park_qsv_rlink = reply_link_q;
  assign cnt_order = order_q;
  assign rt_valid = rt_valid_q;
  assign rt_keep = rt_keep_q;
  assign rt_entry = rt_entry_q;
  assign note_valid = note_q;
  assign note_queue = note_queue_q;
  assign note_tail = note_tail_q;
  assign note_slot = note_slot_q;

  // ------------------------------------------------------------------
  // context update port: list links first, then staged units

  logic        upd_link;
  logic        upd_unit;
  logic [1:0]  up_valid_q;
  logic [1:0]  up_unit_q;
  logic [10:0] up_slot_q  [2];
  logic [10:0] up_value_q [2];

  assign upd_link = lk_valid_q[0];
  assign upd_unit = ~lk_valid_q[0] & stg_done_valid & ~clearing_q & ((stg_fifo_count + 3'(up_unit_q[0]) + 3'(up_unit_q[1])) < 3'd4);

  assign ctx_upd_valid = upd_link | upd_unit;
  assign ctx_upd_slot = upd_link ? lk_slot_q[0] : stg_done_slot;
  assign ctx_upd_field = upd_link ? CTX_FIELD_NEXT : CTX_FIELD_UNIT;
  assign ctx_upd_value = upd_link ? lk_value_q[0] : {3'b000, stg_done_unit};
  assign lk_pop = upd_link & ctx_upd_ready;
  assign stg_done_ready = upd_unit & ctx_upd_ready;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      up_valid_q <= '0;
      up_unit_q <= '0;
    end else begin
      up_valid_q <= {up_valid_q[0], ctx_upd_valid & ctx_upd_ready};
      up_unit_q <= {up_unit_q[0], upd_unit & ctx_upd_ready};
    end
  end

  always_ff @(posedge sched_clk) begin
    up_slot_q[0] <= ctx_upd_slot;
    up_slot_q[1] <= up_slot_q[0];
    up_value_q[0] <= ctx_upd_value;
    up_value_q[1] <= up_value_q[0];
  end

  assign stg_fifo_push = up_valid_q[1] & up_unit_q[1];
  assign stg_fifo_in = {ctx_upd_rdata[CTX_QUEUE_LSB +: QUEUE_BITS], up_slot_q[1]};

  // ------------------------------------------------------------------
  // builder: four slots, retired in order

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
  logic [1:0]           b_alloc_q;
  logic [1:0]           b_retire_q;

  // context reads in flight
  logic [1:0]  rd_valid_q;
  logic [1:0]  rd_kind_q  [2];
  logic [6:0]  rd_tag_q   [2];
  logic [10:0] rd_slot_q  [2];
  logic [1:0]  rd_probe_q;
  logic        rd_query_q;
  logic        rd_staged_q;

  // read selection: the table's read, then second reads, then head reads
  logic [SLOTS-1:0] want2;
  logic [SLOTS-1:0] want1;
  logic [1:0]       pick2;
  logic [1:0]       pick1;
  logic             any2;
  logic             any1;
  logic             rd_issue;
  logic [1:0]       rd_kind;
  logic [6:0]       rd_tag;
  logic [10:0]      rd_slot;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      want2[k] = b_state_q[k] == B_READ2;
      want1[k] = b_state_q[k] == B_READ1;
    end
    pick2 = '0;
    pick1 = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (want2[k]) begin
        pick2 = 2'(k);
      end
      if (want1[k]) begin
        pick1 = 2'(k);
      end
    end
  end

  assign any2 = |want2;
  assign any1 = |want1;

  always_comb begin
    rd_issue = 1'b1;
    rd_kind = RD_REFILL;
    rd_tag = rfq_entry;
    rd_slot = rfq_slot;
    if (gnt_valid || rfq_bg) begin
      rd_issue = rfq_valid;
    end else if (any2) begin
      rd_kind = RD_SECOND;
      rd_tag = 7'(pick2);
      rd_slot = b_link_q[pick2];
    end else if (any1) begin
      rd_kind = RD_HEAD;
      rd_tag = 7'(pick1);
      rd_slot = b_req_q[pick1].head;
    end else begin
      rd_issue = 1'b0;
    end
  end

  // the table's reads and second reads ask for the staged flag
  assign query_busy = gnt_valid | rfq_bg | any2;
  assign ctx_rf_valid = rd_issue;
  assign ctx_rf_slot = rd_slot;
  assign stg_query_slot = query_busy ? rd_slot : issue_query_slot;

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
    rd_query_q <= query_busy;
    rd_staged_q <= rd_query_q & stg_query_staged;
  end

  // Read data, with the successor link completed from links that were not
  // yet written when the word was read
  logic                 rd_done;
  logic [1:0]           rd_done_kind;
  logic [SCMD_BITS-1:0] rd_cmd;
  logic [2:0]           rd_code;
  logic                 rd_next_valid;
  logic [10:0]          rd_next;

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

  always_comb begin
    rd_next_valid = ctx_rf_rdata[CTX_NEXT_VALID_BIT];
    rd_next = ctx_rf_rdata[CTX_NEXT_LSB +: SLOT_BITS];
    for (int k = 0; k < 2; k++) begin
      if (up_valid_q[k] && !up_unit_q[k] && up_slot_q[k] == rd_slot_q[1]) begin
        rd_next_valid = 1'b1;
        rd_next = up_value_q[k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (lk_valid_q[k] && lk_slot_q[k] == rd_slot_q[1]) begin
        rd_next_valid = 1'b1;
        rd_next = lk_value_q[k];
      end
    end
  end

  assign rf_soon = rd_valid_q[0] & (rd_kind_q[0] == RD_REFILL) & ~rd_probe_q[0];
  assign rf_valid = rd_done & (rd_done_kind == RD_REFILL);
  assign rf_probe = rd_probe_q[1];
  assign rf_entry = rd_tag_q[1];
  assign rf_staged = rd_staged_q;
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
        if (b_alloc && b_alloc_q == 2'(k)) begin
          b_state_q[k] <= B_READ1;
        end
        if (b_retire && b_retire_q == 2'(k)) begin
          b_state_q[k] <= B_FREE;
        end
        if (rd_issue && ctx_rf_ready && rd_kind == RD_HEAD && pick1 == 2'(k)) begin
          b_state_q[k] <= B_WAIT1;
        end
        if (rd_issue && ctx_rf_ready && rd_kind == RD_SECOND && pick2 == 2'(k)) begin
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
      if (b_alloc && b_alloc_q == 2'(k)) begin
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
        b_c2v_q[k] <= rd_staged_q;
        if (rd_staged_q) begin
          b_linkv_q[k] <= rd_next_valid;
          b_link_q[k] <= rd_next;
        end
      end
    end
  end

  // Queues coming back from parking that are not yet in the table. The
  // connection stays ineligible until they are, so they compete by tag.
  logic [3:0] returning_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      returning_q <= '0;
    end else begin
      returning_q <= returning_q + 4'({act & act_to_table & (p2_op_q.kind == OP_PARK_POP)}) - 4'({ld_valid & ld_ready & b_out_req.returning});
    end
  end

  assign return_pending = returning_q != 4'd0;

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!(rd_issue && !ctx_rf_ready))
        else $error("refill port not ready");
      assert (!(rd_done && !ctx_rf_rvalid))
        else $error("context read data missing");
      assert (!(lk_push && lk_count == 3'd4 && !lk_pop))
        else $error("link queue overflow");
    end
  end

endmodule
