// Tumbes-TXS read-data transmit scheduler, one flat level
module tumbes_txs #(
  parameter int AFT_ENTRIES = 16
) (
  // clocks and resets
  input  logic         sched_clk,
  input  logic         sched_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // command link
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // status output
  output logic         sts_valid,
  output logic [63:0]  sts_data,

  // payload from the data mover
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [511:0] pay_tdata,
  input  logic [63:0]  pay_tkeep,
  input  logic         pay_tlast,
  input  logic [10:0]  pay_tuser,

  // transmit stream to the transport engine
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [511:0] tx_tdata,
  output logic [63:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [7:0]   tx_tuser,

  // credit returns
  input  logic         crd_valid,
  input  logic [31:0]  crd_data,

  // receive block's host-write bus
  input  logic [543:0] pt_in,
  output logic [543:0] pt_out,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic sched_rst_q;
  logic fab_rst_q;

  // input register of credit returns, connection and amount (bits 23:0)
  logic        crd_valid_q;
  logic [23:0] crd_data_q;

  // intake
  logic         ctx_wr_valid;
  logic         ctx_wr_ready;
  logic [10:0]  ctx_wr_slot;
  logic [127:0] ctx_wr_data;
  logic         ctx_wr_link_wait;
  logic         app_valid;
  logic         app_ready;
  logic [10:0]  app_slot;
  logic [9:0]   app_queue;
  logic [7:0]   app_conn;
  logic [20:0]  app_inc;
  logic [14:0]  app_length;
  logic         app_resp;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [11:0]  cfg_req_addr;
  logic [63:0]  cfg_req_data;
  logic         cfg_read_done;

  // config
  logic         cfg_enable;
  logic [2:0]   cfg_max_pdu;
  logic         crd_rd_valid;
  logic         crd_rd_ready;
  logic [8:0]   crd_rd_addr;
  logic         crd_rd_rvalid;
  logic [63:0]  crd_rd_rdata;

  // context store
  logic         ctx_rf_valid;
  logic         ctx_rf_ready;
  logic [10:0]  ctx_rf_slot;
  logic         ctx_rf_chain;
  logic         ctx_rf_fwd_valid;
  logic [10:0]  ctx_rf_fwd_next;
  logic         ctx_rf_rvalid;
  logic [127:0] ctx_rf_rdata;
  logic         ctx_tx_valid;
  logic         ctx_tx_ready;
  logic [10:0]  ctx_tx_slot;
  logic         ctx_tx_rvalid;
  logic [127:0] ctx_tx_rdata;
  logic         ctx_link_valid;
  logic         ctx_link_ready;
  logic [10:0]  ctx_link_slot;
  logic [10:0]  ctx_link_next;
  logic         ctx_link_mark;
  logic         ctx_link_mark_only;
  logic         ctx_unit_valid;
  logic         ctx_unit_ready;
  logic [10:0]  ctx_unit_slot;
  logic [7:0]   ctx_unit_value;
  logic         ctx_unit_rvalid;
  logic [127:0] ctx_unit_rdata;

  // staging
  logic         stg_done_valid;
  logic         stg_done_ready;
  logic [10:0]  stg_done_slot;
  logic [7:0]   stg_done_unit;
  logic [10:0]  stg_query_slot;
  logic         stg_query_staged;
  logic [10:0]  wait_head_slot;
  logic         wait_head_hit;
  logic [10:0]  wait_next_slot;
  logic         wait_next_hit;
  logic         stg_clear_valid;
  logic [10:0]  stg_clear_slot;
  logic         stg_rd_valid;
  logic [1:0]   stg_rd_bank;
  logic [7:0]   stg_rd_row;
  logic         stg_rd_rvalid;
  logic [511:0] stg_rd_data;
  logic [7:0]   stg_link_unit;
  logic [7:0]   stg_link_next;
  logic         stg_free_valid;
  logic [7:0]   stg_free_unit;

  // grants and transmit events
  logic         gnt_valid;
  logic [10:0]  gnt_slot;
  logic [7:0]   gnt_unit;
  logic [7:0]   gnt_conn;
  logic [9:0]   gnt_queue;
  logic [2:0]   gnt_pdu;
  logic [8:0]   gnt_beats;
  logic         gnt_space;
  logic         txc_valid;
  logic [7:0]   txc_conn;
  logic         rel_valid;
  logic [10:0]  rel_slot;
  logic [5:0]   rel_blocks;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [7:0]   fetch_conn;
  logic [15:0]  fetch_amount;
  logic         sched_ready;

  // counter pulses
  logic cnt_cmd;
  logic cnt_illegal;
  logic cnt_grant;
  logic cnt_tx_beat;
  logic cnt_pay_beat;
  logic cnt_pdu;
  logic cnt_resp;
  logic cnt_order;
  logic cnt_credit;

  // scheduler internal wires
  logic                                  credit_clear_done;
  logic [23:0]                           vtime;
  logic                                  rfq_valid;
  logic                                  rfq_bg;
  logic                                  rfq_probe;
  logic [6:0]                            rfq_entry;
  logic [10:0]                           rfq_slot;
  logic                                  rfq_chain;
  logic                                  rf_soon;
  logic                                  rf_valid;
  logic                                  rf_probe;
  logic [6:0]                            rf_entry;
  logic                                  rf_staged;
  logic [txs_pkg::SCMD_BITS-1:0]         rf_cmd;
  logic                                  rf_link_valid;
  logic [10:0]                           rf_link;
  logic                                  ld_valid;
  logic                                  ld_ready;
  logic [txs_pkg::ENTRY_BITS-1:0]        ld_entry;
  logic                                  ld_resumed;
  logic                                  ld_reserve;
  logic                                  aft_room;
  logic                                  note_valid;
  logic [9:0]                            note_queue;
  logic [10:0]                           note_tail;
  logic [10:0]                           note_slot;
  logic                                  lv_valid;
  logic [1:0]                            lv_kind;
  logic [9:0]                            lv_queue;
  logic [7:0]                            lv_conn;
  logic [23:0]                           lv_tag;
  logic [10:0]                           lv_slot;
  logic                                  lv_link_valid;
  logic [10:0]                           lv_link;
  logic [6:0]                            lv_entry;
  logic                                  lv_space;
  logic                                  rt_valid;
  logic                                  rt_keep;
  logic [6:0]                            rt_entry;
  logic                                  cal_low_valid;
  logic [8:0]                            cal_low_bucket;
  logic                                  sent_low_valid;
  logic [8:0]                            sent_low_bucket;
  logic                                  transit_low_valid;
  logic [8:0]                            transit_low_bucket;
  logic [10:0]                           cal_count;
  logic                                  cal_ins_valid;
  logic                                  cal_ins_ready;
  logic [9:0]                            cal_ins_queue;
  logic [23:0]                           cal_ins_tag;
  logic                                  cal_ins_leave;
  logic                                  cal_act_valid;
  logic [8:0]                            cal_act_bucket;
  logic                                  resume_low_valid;
  logic [8:0]                            resume_low_bucket;
  logic                                  cal_qsv_valid;
  logic                                  cal_qsv_ready;
  logic                                  cal_qsv_pop;
  logic [9:0]                            cal_qsv_queue;
  logic [9:0]                            cal_qsv_link;
  logic                                  cal_qsv_rvalid;
  logic [9:0]                            cal_qsv_rlink;
  logic                                  cal_pf_valid;
  logic                                  cal_pf_ready;
  logic [txs_pkg::ENTRY_BITS-1:0]        cal_pf_entry;
  logic                                  park_ins_valid;
  logic                                  park_ins_ready;
  logic [9:0]                            park_ins_queue;
  logic [7:0]                            park_ins_conn;
  logic                                  park_qsv_valid;
  logic                                  park_qsv_ready;
  logic                                  park_qsv_pop;
  logic [9:0]                            park_qsv_queue;
  logic [9:0]                            park_qsv_link;
  logic                                  park_qsv_rvalid;
  logic [9:0]                            park_qsv_rlink;
  logic                                  return_pending;
  logic                                  pf_valid;
  logic [txs_pkg::ENTRY_BITS-1:0]        pf_entry;
  logic                                  pf_pop;
  logic                                  elig_hold;
  logic [255:0]                          conn_eligible;
  logic [255:0]                          conn_returning;
  logic [2:0]                            elig_upd_valid;
  logic [23:0]                           elig_upd_conn;
  logic [2:0]                            elig_upd_eligible;
  logic [2:0]                            elig_upd_returning;

  // reset synchronizers
  txs_sync u_sched_rst_sync (
    .clk   (sched_clk),
    .rst_n (1'b1),
    .d     (sched_rst_n),
    .q     (sched_rst_q)
  );

  txs_sync u_fab_rst_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_rst_q)
  );

  // credit returns
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      crd_valid_q <= 1'b0;
    end else begin
      crd_valid_q <= crd_valid;
    end
  end

  always_ff @(posedge sched_clk) begin
    crd_data_q <= crd_data[23:0];
  end

  txs_intake u_intake (
    .sched_clk      (sched_clk),
    .sched_rst_q    (sched_rst_q),
    .sched_ready    (sched_ready),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .ctx_wr_valid   (ctx_wr_valid),
    .ctx_wr_ready   (ctx_wr_ready),
    .ctx_wr_slot    (ctx_wr_slot),
    .ctx_wr_data    (ctx_wr_data),
    .app_valid      (app_valid),
    .app_ready      (app_ready),
    .app_slot       (app_slot),
    .app_queue      (app_queue),
    .app_conn       (app_conn),
    .app_inc        (app_inc),
    .app_length     (app_length),
    .app_resp       (app_resp),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .cfg_read_done  (cfg_read_done),
    .wait_head_slot (wait_head_slot),
    .wait_head_hit  (wait_head_hit),
    .wait_next_slot (wait_next_slot),
    .wait_next_hit  (wait_next_hit),
    .cnt_cmd        (cnt_cmd),
    .cnt_illegal    (cnt_illegal)
  );

  txs_config #(
    .AFT_ENTRIES (AFT_ENTRIES)
  ) u_config (
    .sched_clk     (sched_clk),
    .sched_rst_q   (sched_rst_q),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_read_done (cfg_read_done),
    .cfg_enable    (cfg_enable),
    .cfg_max_pdu   (cfg_max_pdu),
    .crd_rd_valid  (crd_rd_valid),
    .crd_rd_ready  (crd_rd_ready),
    .crd_rd_addr   (crd_rd_addr),
    .crd_rd_rvalid (crd_rd_rvalid),
    .crd_rd_rdata  (crd_rd_rdata),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_conn    (fetch_conn),
    .fetch_amount  (fetch_amount),
    .cnt_cmd       (cnt_cmd),
    .cnt_grant     (cnt_grant),
    .cnt_tx_beat   (cnt_tx_beat),
    .cnt_pay_beat  (cnt_pay_beat),
    .cnt_pdu       (cnt_pdu),
    .cnt_resp      (cnt_resp),
    .cnt_order     (cnt_order),
    .cnt_illegal   (cnt_illegal),
    .cnt_credit    (cnt_credit),
    .sts_valid     (sts_valid),
    .sts_data      (sts_data)
  );

  txs_context_store u_context_store (
    .sched_clk       (sched_clk),
    .scan_en         (scan_en),
    .sched_rst_q     (sched_rst_q),
    .ctx_wr_valid    (ctx_wr_valid),
    .ctx_wr_ready    (ctx_wr_ready),
    .ctx_wr_slot     (ctx_wr_slot),
    .ctx_wr_data     (ctx_wr_data),
    .ctx_wr_link_wait (ctx_wr_link_wait),
    .ctx_rf_valid    (ctx_rf_valid),
    .ctx_rf_ready    (ctx_rf_ready),
    .ctx_rf_slot     (ctx_rf_slot),
    .ctx_rf_chain    (ctx_rf_chain),
    .ctx_rf_fwd_valid (ctx_rf_fwd_valid),
    .ctx_rf_fwd_next (ctx_rf_fwd_next),
    .ctx_rf_rvalid   (ctx_rf_rvalid),
    .ctx_rf_rdata    (ctx_rf_rdata),
    .ctx_tx_valid    (ctx_tx_valid),
    .ctx_tx_ready    (ctx_tx_ready),
    .ctx_tx_slot     (ctx_tx_slot),
    .ctx_tx_rvalid   (ctx_tx_rvalid),
    .ctx_tx_rdata    (ctx_tx_rdata),
    .ctx_link_valid  (ctx_link_valid),
    .ctx_link_ready  (ctx_link_ready),
    .ctx_link_slot   (ctx_link_slot),
    .ctx_link_next   (ctx_link_next),
    .ctx_link_mark   (ctx_link_mark),
    .ctx_link_mark_only (ctx_link_mark_only),
    .ctx_unit_valid  (ctx_unit_valid),
    .ctx_unit_ready  (ctx_unit_ready),
    .ctx_unit_slot   (ctx_unit_slot),
    .ctx_unit_value  (ctx_unit_value),
    .ctx_unit_rvalid (ctx_unit_rvalid),
    .ctx_unit_rdata  (ctx_unit_rdata)
  );

  txs_staging u_staging (
    .sched_clk        (sched_clk),
    .sched_rst_q      (sched_rst_q),
    .scan_en          (scan_en),
    .sched_ready      (sched_ready),
    .pay_tvalid       (pay_tvalid),
    .pay_tready       (pay_tready),
    .pay_tdata        (pay_tdata),
    .pay_tlast        (pay_tlast),
    .pay_tuser        (pay_tuser),
    .stg_done_valid   (stg_done_valid),
    .stg_done_ready   (stg_done_ready),
    .stg_done_slot    (stg_done_slot),
    .stg_done_unit    (stg_done_unit),
    .stg_query_slot   (stg_query_slot),
    .stg_query_staged (stg_query_staged),
    .wait_head_slot   (wait_head_slot),
    .wait_head_hit    (wait_head_hit),
    .wait_next_slot   (wait_next_slot),
    .wait_next_hit    (wait_next_hit),
    .stg_clear_valid  (stg_clear_valid),
    .stg_clear_slot   (stg_clear_slot),
    .stg_rd_valid     (stg_rd_valid),
    .stg_rd_bank      (stg_rd_bank),
    .stg_rd_row       (stg_rd_row),
    .stg_rd_rvalid    (stg_rd_rvalid),
    .stg_rd_data      (stg_rd_data),
    .stg_link_unit    (stg_link_unit),
    .stg_link_next    (stg_link_next),
    .stg_free_valid   (stg_free_valid),
    .stg_free_unit    (stg_free_unit),
    .cnt_pay_beat     (cnt_pay_beat)
  );

  txs_transmit u_transmit (
    .sched_clk       (sched_clk),
    .sched_rst_q     (sched_rst_q),
    .scan_en         (scan_en),
    .gnt_valid       (gnt_valid),
    .gnt_slot        (gnt_slot),
    .gnt_unit        (gnt_unit),
    .gnt_queue       (gnt_queue),
    .gnt_pdu         (gnt_pdu),
    .gnt_space       (gnt_space),
    .ctx_tx_valid    (ctx_tx_valid),
    .ctx_tx_ready    (ctx_tx_ready),
    .ctx_tx_slot     (ctx_tx_slot),
    .ctx_tx_rvalid   (ctx_tx_rvalid),
    .ctx_tx_rdata    (ctx_tx_rdata),
    .stg_rd_valid    (stg_rd_valid),
    .stg_rd_bank     (stg_rd_bank),
    .stg_rd_row      (stg_rd_row),
    .stg_rd_rvalid   (stg_rd_rvalid),
    .stg_rd_data     (stg_rd_data),
    .stg_link_unit   (stg_link_unit),
    .stg_link_next   (stg_link_next),
    .stg_free_valid  (stg_free_valid),
    .stg_free_unit   (stg_free_unit),
    .stg_clear_valid (stg_clear_valid),
    .stg_clear_slot  (stg_clear_slot),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (tx_tready),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast),
    .tx_tuser        (tx_tuser),
    .txc_valid       (txc_valid),
    .txc_conn        (txc_conn),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .rel_blocks      (rel_blocks),
    .cnt_tx_beat     (cnt_tx_beat),
    .cnt_pdu         (cnt_pdu),
    .cnt_resp        (cnt_resp)
  );

  txs_passthrough u_passthrough (
    .fab_clk   (fab_clk),
    .fab_rst_q (fab_rst_q),
    .pt_in     (pt_in),
    .pt_out    (pt_out)
  );

  // The layout flow stitches the scan chains and replaces this tie.
  assign scan_out = '0;

  txs_queue_state u_queue_state (
    .sched_clk         (sched_clk),
    .sched_rst_q       (sched_rst_q),
    .scan_en           (scan_en),
    .sched_ready       (sched_ready),
    .credit_clear_done (credit_clear_done),
    .cfg_max_pdu       (cfg_max_pdu),
    .vtime             (vtime),
    .app_valid         (app_valid),
    .app_ready         (app_ready),
    .app_slot          (app_slot),
    .app_queue         (app_queue),
    .app_conn          (app_conn),
    .app_inc           (app_inc),
    .app_length        (app_length),
    .app_resp          (app_resp),
    .ctx_rf_valid      (ctx_rf_valid),
    .ctx_rf_ready      (ctx_rf_ready),
    .ctx_rf_slot       (ctx_rf_slot),
    .ctx_rf_chain      (ctx_rf_chain),
    .ctx_rf_fwd_valid  (ctx_rf_fwd_valid),
    .ctx_rf_fwd_next   (ctx_rf_fwd_next),
    .ctx_rf_rvalid     (ctx_rf_rvalid),
    .ctx_rf_rdata      (ctx_rf_rdata),
    .ctx_link_valid    (ctx_link_valid),
    .ctx_link_ready    (ctx_link_ready),
    .ctx_link_slot     (ctx_link_slot),
    .ctx_link_next     (ctx_link_next),
    .ctx_link_mark     (ctx_link_mark),
    .ctx_link_mark_only (ctx_link_mark_only),
    .ctx_unit_valid    (ctx_unit_valid),
    .ctx_unit_ready    (ctx_unit_ready),
    .ctx_unit_slot     (ctx_unit_slot),
    .ctx_unit_value    (ctx_unit_value),
    .ctx_unit_rvalid   (ctx_unit_rvalid),
    .ctx_unit_rdata    (ctx_unit_rdata),
    .ctx_wr_valid      (ctx_wr_valid),
    .ctx_wr_ready      (ctx_wr_ready),
    .ctx_wr_slot       (ctx_wr_slot),
    .ctx_wr_link_wait  (ctx_wr_link_wait),
    .stg_done_valid    (stg_done_valid),
    .stg_done_ready    (stg_done_ready),
    .stg_done_slot     (stg_done_slot),
    .stg_done_unit     (stg_done_unit),
    .stg_query_slot    (stg_query_slot),
    .stg_query_staged  (stg_query_staged),
    .stg_clear_valid   (stg_clear_valid),
    .cnt_order         (cnt_order),
    .gnt_valid         (gnt_valid),
    .rfq_valid         (rfq_valid),
    .rfq_bg            (rfq_bg),
    .rfq_probe         (rfq_probe),
    .rfq_entry         (rfq_entry),
    .rfq_slot          (rfq_slot),
    .rfq_chain         (rfq_chain),
    .rf_soon           (rf_soon),
    .rf_valid          (rf_valid),
    .rf_probe          (rf_probe),
    .rf_entry          (rf_entry),
    .rf_staged         (rf_staged),
    .rf_cmd            (rf_cmd),
    .rf_link_valid     (rf_link_valid),
    .rf_link           (rf_link),
    .ld_valid          (ld_valid),
    .ld_ready          (ld_ready),
    .ld_entry          (ld_entry),
    .ld_resumed        (ld_resumed),
    .ld_reserve        (ld_reserve),
    .aft_room          (aft_room),
    .note_valid        (note_valid),
    .note_queue        (note_queue),
    .note_tail         (note_tail),
    .note_slot         (note_slot),
    .lv_valid          (lv_valid),
    .lv_kind           (lv_kind),
    .lv_queue          (lv_queue),
    .lv_conn           (lv_conn),
    .lv_tag            (lv_tag),
    .lv_slot           (lv_slot),
    .lv_link_valid     (lv_link_valid),
    .lv_link           (lv_link),
    .lv_entry          (lv_entry),
    .lv_space          (lv_space),
    .rt_valid          (rt_valid),
    .rt_keep           (rt_keep),
    .rt_entry          (rt_entry),
    .cal_low_valid     (cal_low_valid),
    .cal_low_bucket    (cal_low_bucket),
    .cal_ins_valid     (cal_ins_valid),
    .cal_ins_ready     (cal_ins_ready),
    .cal_ins_queue     (cal_ins_queue),
    .cal_ins_tag       (cal_ins_tag),
    .cal_ins_leave     (cal_ins_leave),
    .cal_act_valid     (cal_act_valid),
    .cal_act_bucket    (cal_act_bucket),
    .resume_low_valid  (resume_low_valid),
    .resume_low_bucket (resume_low_bucket),
    .cal_qsv_valid     (cal_qsv_valid),
    .cal_qsv_ready     (cal_qsv_ready),
    .cal_qsv_pop       (cal_qsv_pop),
    .cal_qsv_queue     (cal_qsv_queue),
    .cal_qsv_link      (cal_qsv_link),
    .cal_qsv_rvalid    (cal_qsv_rvalid),
    .cal_qsv_rlink     (cal_qsv_rlink),
    .cal_pf_valid      (cal_pf_valid),
    .cal_pf_ready      (cal_pf_ready),
    .cal_pf_entry      (cal_pf_entry),
    .park_ins_valid    (park_ins_valid),
    .park_ins_ready    (park_ins_ready),
    .park_ins_queue    (park_ins_queue),
    .park_ins_conn     (park_ins_conn),
    .park_qsv_valid    (park_qsv_valid),
    .park_qsv_ready    (park_qsv_ready),
    .park_qsv_pop      (park_qsv_pop),
    .park_qsv_queue    (park_qsv_queue),
    .park_qsv_link     (park_qsv_link),
    .park_qsv_rvalid   (park_qsv_rvalid),
    .park_qsv_rlink    (park_qsv_rlink),
    .return_pending    (return_pending)
  );

  txs_calendar u_calendar (
    .sched_clk      (sched_clk),
    .sched_rst_q    (sched_rst_q),
    .scan_en        (scan_en),
    .vtime          (vtime),
    .cal_ins_valid  (cal_ins_valid),
    .cal_ins_ready  (cal_ins_ready),
    .cal_ins_queue  (cal_ins_queue),
    .cal_ins_tag    (cal_ins_tag),
    .cal_ins_leave  (cal_ins_leave),
    .leave_valid    (lv_valid & (lv_kind == txs_pkg::LEAVE_CALENDAR)),
    .leave_bucket   (lv_tag[20:12]),
    .act_valid      (cal_act_valid),
    .act_bucket     (cal_act_bucket),
    .resume_valid   (resume_low_valid),
    .resume_bucket  (resume_low_bucket),
    .cal_qsv_valid  (cal_qsv_valid),
    .cal_qsv_ready  (cal_qsv_ready),
    .cal_qsv_pop    (cal_qsv_pop),
    .cal_qsv_queue  (cal_qsv_queue),
    .cal_qsv_link   (cal_qsv_link),
    .cal_qsv_rvalid (cal_qsv_rvalid),
    .cal_qsv_rlink  (cal_qsv_rlink),
    .cal_pf_valid   (cal_pf_valid),
    .cal_pf_ready   (cal_pf_ready),
    .cal_pf_entry   (cal_pf_entry),
    .pf_valid       (pf_valid),
    .pf_entry       (pf_entry),
    .pf_pop         (pf_pop),
    .cal_low_valid  (cal_low_valid),
    .cal_low_bucket (cal_low_bucket),
    .sent_low_valid  (sent_low_valid),
    .sent_low_bucket (sent_low_bucket),
    .transit_low_valid (transit_low_valid),
    .transit_low_bucket (transit_low_bucket),
    .cal_count      (cal_count)
  );

  txs_active_flow_table #(
    .AFT_ENTRIES (AFT_ENTRIES)
  ) u_active_flow_table (
    .sched_clk          (sched_clk),
    .sched_rst_q        (sched_rst_q),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .gnt_valid          (gnt_valid),
    .gnt_slot           (gnt_slot),
    .gnt_unit           (gnt_unit),
    .gnt_conn           (gnt_conn),
    .gnt_queue          (gnt_queue),
    .gnt_pdu            (gnt_pdu),
    .gnt_beats          (gnt_beats),
    .gnt_space          (gnt_space),
    .cnt_grant          (cnt_grant),
    .vtime              (vtime),
    .elig_hold          (elig_hold),
    .conn_eligible      (conn_eligible),
    .conn_returning     (conn_returning),
    .elig_upd_valid     (elig_upd_valid),
    .elig_upd_conn      (elig_upd_conn),
    .elig_upd_eligible  (elig_upd_eligible),
    .elig_upd_returning (elig_upd_returning),
    .rfq_valid          (rfq_valid),
    .rfq_bg             (rfq_bg),
    .rfq_probe          (rfq_probe),
    .rfq_entry          (rfq_entry),
    .rfq_slot           (rfq_slot),
    .rfq_chain          (rfq_chain),
    .rf_soon            (rf_soon),
    .rf_valid           (rf_valid),
    .rf_probe           (rf_probe),
    .rf_entry           (rf_entry),
    .rf_staged          (rf_staged),
    .rf_cmd             (rf_cmd),
    .rf_link_valid      (rf_link_valid),
    .rf_link            (rf_link),
    .ld_valid           (ld_valid),
    .ld_ready           (ld_ready),
    .ld_entry           (ld_entry),
    .ld_resumed         (ld_resumed),
    .ld_reserve         (ld_reserve),
    .aft_room           (aft_room),
    .note_valid         (note_valid),
    .note_queue         (note_queue),
    .note_tail          (note_tail),
    .note_slot          (note_slot),
    .lv_valid           (lv_valid),
    .lv_kind            (lv_kind),
    .lv_queue           (lv_queue),
    .lv_conn            (lv_conn),
    .lv_tag             (lv_tag),
    .lv_slot            (lv_slot),
    .lv_link_valid      (lv_link_valid),
    .lv_link            (lv_link),
    .lv_entry           (lv_entry),
    .lv_space           (lv_space),
    .rt_valid           (rt_valid),
    .rt_keep            (rt_keep),
    .rt_entry           (rt_entry),
    .pf_valid           (pf_valid),
    .pf_entry           (pf_entry),
    .pf_pop             (pf_pop),
    .cal_low_valid      (cal_low_valid),
    .cal_low_bucket     (cal_low_bucket),
    .sent_low_valid     (sent_low_valid),
    .sent_low_bucket    (sent_low_bucket),
    .transit_low_valid  (transit_low_valid),
    .transit_low_bucket (transit_low_bucket),
    .cal_count          (cal_count)
  );

  txs_credit u_credit (
    .sched_clk          (sched_clk),
    .sched_rst_q        (sched_rst_q),
    .scan_en            (scan_en),
    .sched_ready        (sched_ready),
    .credit_clear_done  (credit_clear_done),
    .crd_valid          (crd_valid_q),
    .crd_data           (32'(crd_data_q)),
    .cnt_credit         (cnt_credit),
    .gnt_valid          (gnt_valid),
    .gnt_conn           (gnt_conn),
    .gnt_beats          (gnt_beats),
    .elig_hold          (elig_hold),
    .txc_valid          (txc_valid),
    .txc_conn           (txc_conn),
    .rel_valid          (rel_valid),
    .rel_blocks         (rel_blocks),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_conn         (fetch_conn),
    .fetch_amount       (fetch_amount),
    .conn_eligible      (conn_eligible),
    .conn_returning     (conn_returning),
    .elig_upd_valid     (elig_upd_valid),
    .elig_upd_conn      (elig_upd_conn),
    .elig_upd_eligible  (elig_upd_eligible),
    .elig_upd_returning (elig_upd_returning),
    .park_ins_valid     (park_ins_valid),
    .park_ins_ready     (park_ins_ready),
    .park_ins_queue     (park_ins_queue),
    .park_ins_conn      (park_ins_conn),
    .park_qsv_valid     (park_qsv_valid),
    .park_qsv_ready     (park_qsv_ready),
    .park_qsv_pop       (park_qsv_pop),
    .park_qsv_queue     (park_qsv_queue),
    .park_qsv_link      (park_qsv_link),
    .park_qsv_rvalid    (park_qsv_rvalid),
    .park_qsv_rlink     (park_qsv_rlink),
    .return_pending     (return_pending),
    .crd_rd_valid       (crd_rd_valid),
    .crd_rd_ready       (crd_rd_ready),
    .crd_rd_addr        (crd_rd_addr),
    .crd_rd_rvalid      (crd_rd_rvalid),
    .crd_rd_rdata       (crd_rd_rdata)
  );

endmodule
