// Credit: balances, eligibility, parked-queue lists and transmit beat
// counters of the 256 connections. Balance rows are gated flops that we read
// through two lanes (the grant's debit and a credit return) and write a cycle
// later, and a row's eligibility bit is recomputed only when a lane writes it.
// The low 8 bits of each beat counter are gated flops behind one shared
// incrementer, and a wrap leaves a pending carry that the list engine adds to
// the high bits in the 256x64 bank, next to the parked lists.
module txs_credit
  import txs_pkg::*;
(
  input  logic          sched_clk,
  input  logic          sched_rst_q,
  input  logic          scan_en,
  input  logic          sched_ready,
  output logic          credit_clear_done,

  // credit returns
  input  logic          crd_valid,
  input  logic [31:0]   crd_data,
  output logic          cnt_credit,

  // debit
  input  logic          gnt_valid,
  input  logic [7:0]    gnt_conn,
  input  logic [8:0]    gnt_beats,
  output logic          elig_hold,

  // transmitted beats
  input  logic          txc_valid,
  input  logic [7:0]    txc_conn,

  // eligibility
  output logic [255:0]  conn_eligible,
  output logic [255:0]  conn_returning,
  output logic [2:0]    elig_upd_valid,
  output logic [23:0]   elig_upd_conn,
  output logic [2:0]    elig_upd_eligible,
  output logic [2:0]    elig_upd_returning,

  // parked lists
  input  logic          park_ins_valid,
  output logic          park_ins_ready,
  input  logic [9:0]    park_ins_queue,
  input  logic [7:0]    park_ins_conn,
  output logic          park_qsv_valid,
  input  logic          park_qsv_ready,
  output logic          park_qsv_pop,
  output logic [9:0]    park_qsv_queue,
  output logic [9:0]    park_qsv_link,
  input  logic          park_qsv_rvalid,
  input  logic [9:0]    park_qsv_rlink,
  input  logic          return_pending,

  // register reads
  input  logic          crd_rd_valid,
  output logic          crd_rd_ready,
  input  logic [8:0]    crd_rd_addr,
  output logic          crd_rd_rvalid,
  output logic [63:0]   crd_rd_rdata
);

  localparam int HIGH_BITS = 44;

  // list engine states
  localparam logic [3:0] E_CLEAR = 4'd0;
  localparam logic [3:0] E_IDLE = 4'd1;
  localparam logic [3:0] E_WAIT = 4'd2;
  localparam logic [3:0] E_DATA = 4'd3;
  localparam logic [3:0] E_LINK = 4'd4;
  localparam logic [3:0] E_POP = 4'd5;
  localparam logic [3:0] E_REPLY = 4'd6;
  localparam logic [3:0] E_DRAIN = 4'd7;

  // list engine work
  localparam logic [1:0] K_INSERT = 2'd0;
  localparam logic [1:0] K_STEP = 2'd1;
  localparam logic [1:0] K_READ = 2'd2;
  localparam logic [1:0] K_CARRY = 2'd3;

  logic [15:0]  bal_q   [256];
  logic [255:0] ge_q;
  logic [255:0] parked_q;
  logic [255:0] carry_q;
  logic [7:0]   low_q   [256];

  logic [3:0]   state_q;
  logic [7:0]   clear_row_q;
  logic         clearing;

  // Every row is cleared while the engine clears the bank, which starts
  // with the reset itself.
  assign clearing = state_q == E_CLEAR;

  // register read request; a balance read borrows the debit lane
  logic        rd_busy_q;
  logic        rd_counter_q;
  logic [7:0]  rd_conn_q;
  logic        rd_balance;

  assign crd_rd_ready = ~rd_busy_q;
  assign rd_balance = rd_busy_q & ~rd_counter_q & ~gnt_valid;

  // ------------------------------------------------------------------
  // balances: read lanes, then write lanes a cycle later

  logic        take;
  logic        give;
  logic        same;
  logic [7:0]  take_conn;
  logic [7:0]  give_conn;
  logic [15:0] give_amount;
  logic [17:0] take_delta;
  logic [15:0] take_read;
  logic [15:0] give_read;
  logic [15:0] take_old;
  logic [15:0] give_old;

  // write lanes
  logic        w_take_q;
  logic        w_give_q;
  logic [7:0]  w_take_conn_q;
  logic [7:0]  w_give_conn_q;
  logic [15:0] w_take_old_q;
  logic [15:0] w_give_old_q;
  logic [17:0] w_take_delta_q;
  logic [15:0] w_give_amount_q;
  logic [17:0] w_take_sum;
  logic [16:0] w_give_sum;
  logic [15:0] take_new;
  logic [15:0] give_new;
  logic        take_ge;
  logic        give_ge;

  assign take = gnt_valid;
  assign give = crd_valid & sched_ready;
  assign take_conn = gnt_valid ? gnt_conn : rd_conn_q;
  assign give_conn = crd_data[7:0];
  assign give_amount = crd_data[23:8];
  assign same = take & give & (give_conn == gnt_conn);
  assign take_delta = same ? ({2'b00, give_amount} - {9'd0, gnt_beats}) : (18'd0 - {9'd0, gnt_beats});

  assign take_read = bal_q[take_conn];
  assign give_read = bal_q[give_conn];

  // forward what the write lanes store in this cycle
  always_comb begin
    take_old = take_read;
    if (w_take_q && w_take_conn_q == take_conn) begin
      take_old = take_new;
    end else if (w_give_q && w_give_conn_q == take_conn) begin
      take_old = give_new;
    end
    give_old = give_read;
    if (w_take_q && w_take_conn_q == give_conn) begin
      give_old = take_new;
    end else if (w_give_q && w_give_conn_q == give_conn) begin
      give_old = give_new;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      w_take_q <= 1'b0;
      w_give_q <= 1'b0;
    end else begin
      w_take_q <= take;
      w_give_q <= give & ~same;
    end
  end

  always_ff @(posedge sched_clk) begin
    w_take_conn_q <= take_conn;
    w_give_conn_q <= give_conn;
    w_take_old_q <= take_old;
    w_give_old_q <= give_old;
    w_take_delta_q <= take_delta;
    w_give_amount_q <= give_amount;
  end

  // a balance is old + credit - beats, held at 65,535
  assign w_take_sum = {2'b00, w_take_old_q} + w_take_delta_q;
  assign w_give_sum = {1'b0, w_give_old_q} + {1'b0, w_give_amount_q};
  assign take_new = (!w_take_sum[17] && w_take_sum[16]) ? 16'hffff : w_take_sum[15:0];
  assign give_new = w_give_sum[16] ? 16'hffff : w_give_sum[15:0];
  assign take_ge = take_new >= 16'(ELIGIBLE_BEATS);
  assign give_ge = give_new >= 16'(ELIGIBLE_BEATS);

  // row writes
  logic [255:0] take_row;
  logic [255:0] give_row;

  always_comb begin
    for (int k = 0; k < 256; k++) begin
      take_row[k] = w_take_q & (w_take_conn_q == 8'(k));
      give_row[k] = w_give_q & (w_give_conn_q == 8'(k));
    end
  end

  // Rows are gated, and a cleared row takes zero from both lanes.
  logic [15:0] take_bus;
  logic [15:0] give_bus;
  logic        take_ge_bus;
  logic        give_ge_bus;

  assign take_bus = clearing ? 16'd0 : take_new;
  assign give_bus = clearing ? 16'd0 : give_new;
  assign take_ge_bus = ~clearing & take_ge;
  assign give_ge_bus = ~clearing & give_ge;

  for (genvar k = 0; k < 256; k++) begin : g_bal
    logic        gated_clk;
    logic [15:0] row_q;
    logic        row_ge_q;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (clearing | take_row[k] | give_row[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= take_row[k] ? take_bus : give_bus;
      row_ge_q <= take_row[k] ? take_ge_bus : give_ge_bus;
    end

    assign bal_q[k] = row_q;
    assign ge_q[k] = row_ge_q;
  end

  // A connection with at least twice 289 beats stays eligible after any
  // command, so the next search may go ahead; otherwise it waits a cycle.
  // A balance that a write lane is changing counts as poor.
  logic take_rich;

  assign take_rich = take_read >= 16'(2 * ELIGIBLE_BEATS);
  assign elig_hold = take & ~(take_rich & ~(w_take_q & w_take_conn_q == gnt_conn));

  logic cnt_credit_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      cnt_credit_q <= 1'b0;
    end else begin
      cnt_credit_q <= give;
    end
  end

  assign cnt_credit = cnt_credit_q;

  // ------------------------------------------------------------------
  // transmit beat counters, low 8 bits in gated flops

  logic [7:0] low_now;
  logic [7:0] low_next;
  logic       low_wrap;

  assign low_now = low_q[txc_conn];
  assign low_next = clearing ? 8'd0 : low_now + 8'd1;
  assign low_wrap = txc_valid & (low_now == 8'hff);

  for (genvar k = 0; k < 256; k++) begin : g_low
    logic       gated_clk;
    logic [7:0] count_q;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (clearing | (txc_valid & (txc_conn == 8'(k)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      count_q <= low_next;
    end

    assign low_q[k] = count_q;
  end

  // ------------------------------------------------------------------
  // list engine and counter bank

  logic [1:0]  kind_q;
  logic [7:0]  conn_q;
  logic [9:0]  queue_q;
  logic        clear_done_q;
  logic [63:0] word_q;
  logic        walk_q;
  logic [7:0]  walk_conn_q;

  // work to pick in the idle state, chosen a cycle ahead
  logic [255:0] start_cand;
  logic         start_found;
  logic         carry_found;
  logic [7:0]   start_index;
  logic [7:0]   carry_index;
  logic         start_any;
  logic         carry_any;
  logic         start_q;
  logic         carry_pick_q;
  logic [7:0]   start_pick_q;
  logic [7:0]   carry_pick_idx_q;
  logic         carry_done;
  logic         carry_done_q;
  logic [6:0]   carry_wait_q;
  logic         carry_urgent;
  logic         drop_q;
  logic [7:0]   drop_conn_q;

  // Only the walking connection returns, and no walk starts while one runs.
  assign start_cand = parked_q & ge_q;

  txs_first_set #(
    .WIDTH (256)
  ) u_start_pick (
    .bits  (start_cand),
    .any   (start_found),
    .index (start_index)
  );

  txs_first_set #(
    .WIDTH (256)
  ) u_carry_pick (
    .bits  (carry_q),
    .any   (carry_found),
    .index (carry_index)
  );

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      start_q <= 1'b0;
      carry_pick_q <= 1'b0;
      carry_done_q <= 1'b0;
      carry_wait_q <= '0;
    end else begin
      start_q <= start_found;
      carry_pick_q <= carry_found;
      carry_done_q <= carry_done;
      if (!carry_found) begin
        carry_wait_q <= '0;
      end else if (!carry_urgent) begin
        carry_wait_q <= carry_wait_q + 1'b1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    start_pick_q <= start_index;
    carry_pick_idx_q <= carry_index;
    drop_q <= w_take_q & ~take_ge;
    drop_conn_q <= w_take_conn_q;
  end

  // A pick stays good for the next cycle unless a debit took its row below
  // 289; a credit cannot, and parked flags only clear during a walk. A carry
  // pick made while the engine finished a carry may name the row it just
  // cleared, so it waits a cycle for a fresh pick.
  assign start_any = start_q & ~(drop_q & (drop_conn_q == start_pick_q));
  assign carry_any = carry_pick_q & ~carry_done_q;

  // List work goes first, but a carry that has waited 64 cycles goes ahead
  // of the next list step. A long walk or a run of inserts could otherwise
  // hold it back until its counter wraps again, and a row has one carry bit.
  assign carry_urgent = carry_wait_q[6];

  logic go_read;
  logic go_urgent;
  logic go_step;
  logic go_insert;
  logic go_start;
  logic go_carry;
  logic go_any;
  logic idle;

  assign idle = state_q == E_IDLE;
  assign go_read = idle & rd_busy_q & rd_counter_q;
  assign go_urgent = idle & ~go_read & carry_urgent & carry_any;
  assign go_step = idle & ~go_read & ~go_urgent & walk_q;
  assign go_insert = idle & ~go_read & ~go_urgent & ~walk_q & park_ins_valid;
  assign go_start = idle & ~go_read & ~go_urgent & ~walk_q & ~park_ins_valid & start_any;
  assign go_carry = go_urgent | (idle & ~go_read & ~walk_q & ~park_ins_valid & ~start_any & carry_any);
  assign go_any = go_read | go_step | go_insert | go_carry;
  assign park_ins_ready = go_insert;

  // bank access
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;
  logic [7:0]  go_conn;

  always_comb begin
    go_conn = carry_pick_idx_q;
    if (go_read) begin
      go_conn = rd_conn_q;
    end else if (go_step) begin
      go_conn = walk_conn_q;
    end else if (go_insert) begin
      go_conn = park_ins_conn;
    end
  end

  // list word: [9:0] head, [19:10] tail, [63:20] high bits of the counter
  logic [HIGH_BITS-1:0] high_carried;
  logic [HIGH_BITS-1:0] high_read;
  logic                 conn_parked_q;
  logic                 wr_data;
  logic                 wr_reply;
  logic                 list_end;
  logic [63:0]          data_word;

  assign carry_done = (state_q == E_DATA) & (kind_q == K_CARRY);
  assign high_carried = bank_rdata[63:20] + 1'b1;
  assign high_read = bank_rdata[63:20] + HIGH_BITS'(carry_q[conn_q]);
  assign list_end = word_q[9:0] == word_q[19:10];

  always_comb begin
    data_word = bank_rdata;
    wr_data = 1'b0;
    if (state_q == E_DATA && kind_q == K_INSERT) begin
      wr_data = 1'b1;
      data_word[19:10] = queue_q;
      if (!conn_parked_q) begin
        data_word[9:0] = queue_q;
      end
    end else if (carry_done) begin
      wr_data = 1'b1;
      data_word[63:20] = high_carried;
    end
  end

  assign wr_reply = (state_q == E_REPLY) & park_qsv_rvalid & ~list_end;

  always_comb begin
    bank_ce = 1'b0;
    bank_we = 1'b0;
    bank_addr = go_conn;
    bank_wdata = data_word;
    if (clearing) begin
      bank_ce = 1'b1;
      bank_we = 1'b1;
      bank_addr = clear_row_q;
      bank_wdata = '0;
    end else if (wr_data) begin
      bank_ce = 1'b1;
      bank_we = 1'b1;
      bank_addr = conn_q;
    end else if (wr_reply) begin
      bank_ce = 1'b1;
      bank_we = 1'b1;
      bank_addr = conn_q;
      bank_wdata = {word_q[63:10], park_qsv_rlink};
    end else if (go_any) begin
      bank_ce = 1'b1;
    end
  end

  txs_sram_256x64 u_ram (
    .clk   (sched_clk),
    .scan_en (scan_en),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // changes to the list state of one connection in this cycle
  logic       eng_change;
  logic [7:0] eng_conn;
  logic       eng_retn;
  logic       eng_parked;

  // An insert never meets a walk, and a walk drains only after its list
  // ran empty, so the returning and parked flags of each case are known.
  always_comb begin
    eng_change = 1'b0;
    eng_conn = conn_q;
    eng_retn = 1'b0;
    eng_parked = 1'b0;
    if (go_start) begin
      eng_change = 1'b1;
      eng_conn = start_pick_q;
      eng_retn = 1'b1;
      eng_parked = 1'b1;
    end else if (state_q == E_DATA && kind_q == K_INSERT && !conn_parked_q) begin
      eng_change = 1'b1;
      eng_parked = 1'b1;
    end else if (state_q == E_REPLY && park_qsv_rvalid && list_end) begin
      eng_change = 1'b1;
      eng_retn = 1'b1;
    end else if (state_q == E_DRAIN && !return_pending) begin
      eng_change = 1'b1;
      eng_conn = walk_conn_q;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 256; k++) begin
      if (clearing) begin
        parked_q[k] <= 1'b0;
      end else if (eng_change && eng_conn == 8'(k)) begin
        parked_q[k] <= eng_parked;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      state_q <= E_CLEAR;
      clear_row_q <= '0;
      clear_done_q <= 1'b0;
      walk_q <= 1'b0;
    end else begin
      case (state_q)
        E_CLEAR: begin
          clear_row_q <= clear_row_q + 1'b1;
          if (clear_row_q == 8'hff) begin
            state_q <= E_IDLE;
            clear_done_q <= 1'b1;
          end
        end
        E_IDLE: begin
          if (go_start) begin
            walk_q <= 1'b1;
          end
          if (go_any) begin
            state_q <= E_WAIT;
          end
        end
        E_WAIT: begin
          state_q <= E_DATA;
        end
        E_DATA: begin
          if (kind_q == K_STEP) begin
            state_q <= E_POP;
          end else if (kind_q == K_INSERT && conn_parked_q) begin
            state_q <= E_LINK;
          end else begin
            state_q <= E_IDLE;
          end
        end
        E_LINK: begin
          if (park_qsv_ready) begin
            state_q <= E_IDLE;
          end
        end
        E_POP: begin
          if (park_qsv_ready) begin
            state_q <= E_REPLY;
          end
        end
        E_REPLY: begin
          if (park_qsv_rvalid) begin
            state_q <= list_end ? E_DRAIN : E_IDLE;
          end
        end
        E_DRAIN: begin
          if (!return_pending) begin
            state_q <= E_IDLE;
            walk_q <= 1'b0;
          end
        end
        default: begin
          state_q <= E_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge sched_clk) begin
    if (go_any) begin
      conn_q <= go_conn;
      queue_q <= park_ins_queue;
      kind_q <= go_read ? K_READ : go_step ? K_STEP : go_insert ? K_INSERT : K_CARRY;
    end
    if (go_start) begin
      walk_conn_q <= start_pick_q;
    end
    if (state_q == E_WAIT) begin
      conn_parked_q <= parked_q[conn_q];
    end
    if (state_q == E_DATA) begin
      word_q <= bank_rdata;
    end
  end

  assign credit_clear_done = clear_done_q;

  assign park_qsv_valid = (state_q == E_LINK) | (state_q == E_POP);
  assign park_qsv_pop = state_q == E_POP;
  assign park_qsv_queue = (state_q == E_POP) ? word_q[9:0] : word_q[19:10];
  assign park_qsv_link = queue_q;

  // pending carries, set by a wrap and cleared when the bank has it
  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 256; k++) begin
      if (clearing) begin
        carry_q[k] <= 1'b0;
      end else if (low_wrap && txc_conn == 8'(k)) begin
        carry_q[k] <= 1'b1;
      end else if (carry_done && conn_q == 8'(k)) begin
        carry_q[k] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // register reads

  logic        rvalid_q;
  logic [51:0] rdata_q;
  logic        rd_eligible;

  // The balance comes through the debit lane, and the eligible bit is taken
  // from the same row before this cycle's writes, as the flags are.
  assign rd_eligible = (take_read >= 16'(ELIGIBLE_BEATS)) & ~parked_q[take_conn] & ~(walk_q & walk_conn_q == rd_conn_q);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      rd_busy_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= 1'b0;
      if (crd_rd_valid && !rd_busy_q) begin
        rd_busy_q <= 1'b1;
      end else if (rd_balance) begin
        rd_busy_q <= 1'b0;
        rvalid_q <= 1'b1;
      end else if (state_q == E_DATA && kind_q == K_READ) begin
        rd_busy_q <= 1'b0;
        rvalid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (crd_rd_valid && !rd_busy_q) begin
      rd_counter_q <= crd_rd_addr[8];
      rd_conn_q <= crd_rd_addr[7:0];
    end
    if (rd_balance) begin
      rdata_q <= {35'd0, rd_eligible, take_old};
    end else if (state_q == E_DATA && kind_q == K_READ) begin
      rdata_q <= {high_read, low_q[conn_q]};
    end
  end

  assign crd_rd_rvalid = rvalid_q;
  assign crd_rd_rdata = {12'd0, rdata_q};

  // ------------------------------------------------------------------
  // eligibility

  logic [255:0] returning;

  always_comb begin
    for (int k = 0; k < 256; k++) begin
      returning[k] = walk_q & (walk_conn_q == 8'(k));
    end
  end

  assign conn_eligible = ge_q & ~returning & ~parked_q;
  assign conn_returning = returning;

  // Changes go to the table as events for the debited connection, the
  // credited one and the one whose list changed, each with its next state.
  logic       take_retn;
  logic       take_parked;
  logic       give_retn;
  logic       give_parked;
  logic       walk_ge;
  logic       w_take_parked_q;
  logic       w_give_parked_q;
  logic       walk_ge_q;
  logic       walk_ge_next;
  logic [1:0] take_state;
  logic [1:0] give_state;
  logic [1:0] eng_state;

  // The lanes take their rows' parked flags along with the balances, and
  // the drain takes the eligibility of the walking row a cycle ahead; a
  // drain comes at least four cycles after its walk starts.
  always_ff @(posedge sched_clk) begin
    w_take_parked_q <= (eng_change && eng_conn == take_conn) ? eng_parked : parked_q[take_conn];
    w_give_parked_q <= (eng_change && eng_conn == give_conn) ? eng_parked : parked_q[give_conn];
    walk_ge_q <= walk_ge_next;
  end

  assign take_retn = (eng_change && eng_conn == w_take_conn_q) ? eng_retn : (walk_q & walk_conn_q == w_take_conn_q);
  assign take_parked = (eng_change && eng_conn == w_take_conn_q) ? eng_parked : w_take_parked_q;
  assign give_retn = (eng_change && eng_conn == w_give_conn_q) ? eng_retn : (walk_q & walk_conn_q == w_give_conn_q);
  assign give_parked = (eng_change && eng_conn == w_give_conn_q) ? eng_parked : w_give_parked_q;

  // only a drained walk makes its connection eligible again
  always_comb begin
    walk_ge_next = ge_q[walk_conn_q];
    if (w_give_q && w_give_conn_q == walk_conn_q) begin
      walk_ge_next = give_ge;
    end
    if (w_take_q && w_take_conn_q == walk_conn_q) begin
      walk_ge_next = take_ge;
    end
  end

  always_comb begin
    walk_ge = walk_ge_q;
    if (w_give_q && w_give_conn_q == walk_conn_q) begin
      walk_ge = give_ge;
    end
    if (w_take_q && w_take_conn_q == walk_conn_q) begin
      walk_ge = take_ge;
    end
  end

  assign take_state = {take_retn, take_ge & ~take_retn & ~take_parked};
  assign give_state = {give_retn, give_ge & ~give_retn & ~give_parked};
  assign eng_state = {eng_retn, walk_ge & ~eng_retn & ~eng_parked};

  assign elig_upd_valid = {eng_change, w_give_q, w_take_q};
  assign elig_upd_conn = {eng_conn, w_give_conn_q, w_take_conn_q};
  assign elig_upd_eligible = {eng_state[0], give_state[0], take_state[0]};
  assign elig_upd_returning = {eng_state[1], give_state[1], take_state[1]};

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      if (w_take_q) begin
        assert (!w_take_sum[17])
          else $error("credit balance below zero");
      end
      if (low_wrap) begin
        assert (!carry_q[txc_conn] || (carry_done && conn_q == txc_conn))
          else $error("beat counter wrapped twice before its carry was stored");
      end
    end
  end

endmodule
