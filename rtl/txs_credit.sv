// Credit: balances, eligibility, parked-queue lists and transmit beat
// counters of the 256 connections. Balance rows are gated flops that we read
// through two lanes (the grant's debit and a credit return) and write a cycle
// later through one port for each group of 16 rows, and a row's eligibility
// bit is recomputed only when a lane writes it.
// The low 8 bits of each beat counter are gated flops behind one common read
// mux and incrementer, and a wrap leaves a pending carry that the list engine
// adds to the high bits in the 256x64 bank, next to the parked lists.
// Fetch credit is announced out of the balances. Each connection's credit
// announced to the data mover and not yet charged back by a release is a
// gated flop row, changed by one lane that releases and announcements take
// by turns. The balances for announcements come from the credit lane, for
// credit returns and for the connections that wait in a round-robin map.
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

  // releases, and the fetch credit words
  input  logic          rel_valid,
  input  logic [5:0]    rel_blocks,
  output logic          fetch_valid,
  input  logic          fetch_ready,
  output logic [7:0]    fetch_conn,
  output logic [15:0]   fetch_amount,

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
  localparam int SPILLS = 2;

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
  logic [255:0] rich_q;
  logic [255:0] parked_q;
  logic [255:0] carry_q;
  logic [7:0]   low_q   [256];

  logic [3:0]   state_q;
  logic [7:0]   conn_q;
  logic [7:0]   clear_row_q;
  logic         clearing;

  // Every row is cleared while the engine clears the bank, which starts
  // with the reset itself.
  assign clearing = state_q == E_CLEAR;

  // fetch credit lookup, which borrows the credit lane's read
  logic        read_valid_q;
  logic [7:0]  read_conn_q;

  // register read request
  logic        rd_busy_q;
  logic        rd_counter_q;
  logic [7:0]  rd_conn_q;
  logic        rd_balance;
  logic        rd_wait;
  logic        rd_asked_q;
  logic        rd_held_q;
  logic        rd_lane_q;

  assign crd_rd_ready = ~rd_busy_q;
  assign rd_wait = rd_busy_q & ~rd_counter_q;

  // ------------------------------------------------------------------
  // balances: read lanes, then write lanes a cycle later

  logic        take;
  logic        give;
  logic        same;
  logic [7:0]  take_conn;
  logic [7:0]  give_conn;
  logic [15:0] give_amount;
  logic [17:0] take_delta;
  logic [17:0] credit_floor;
  logic [15:0] take_read;
  logic [15:0] give_read;

  // write lanes
  logic        w_take_q;
  logic        w_give_q;
  logic [7:0]  w_take_conn_q;
  logic [7:0]  w_give_conn_q;
  logic [15:0] w_take_read_q;
  logic [15:0] w_give_read_q;
  logic [15:0] w_take_forward_q;
  logic [15:0] w_give_forward_q;
  logic        w_take_hit_q;
  logic        w_give_hit_q;
  logic [15:0] w_take_old;
  logic [15:0] w_give_old;
  logic [17:0] w_take_delta_q;
  logic [15:0] w_give_amount_q;
  logic [17:0] w_take_floor_q;
  logic [17:0] w_give_floor_q;
  logic [17:0] w_take_sum;
  logic [16:0] w_give_sum;
  logic [15:0] take_new;
  logic [15:0] give_new;
  logic        take_ge;
  logic        give_ge;
  logic        take_rich_new;
  logic        give_rich_new;

  assign take = gnt_valid;
  assign give = crd_valid & sched_ready;
  assign take_conn = rd_balance ? rd_conn_q : gnt_conn;
  assign give_conn = give ? crd_data[7:0] : read_conn_q;
  assign give_amount = crd_data[23:8];
  assign same = take & give & (give_conn == gnt_conn);
  assign take_delta = same ? ({2'b00, give_amount} - {9'd0, gnt_beats}) : (18'd0 - {9'd0, gnt_beats});
  assign credit_floor = 18'(ELIGIBLE_BEATS) - {2'b00, give_amount};

  assign take_read = bal_q[take_conn];
  assign give_read = bal_q[give_conn];

  // spilled debits
  logic [SPILLS-1:0] spill_valid_q;
  logic [7:0]        spill_conn_q  [SPILLS];
  logic [15:0]       spill_value_q [SPILLS];

  // Forward what the write lanes store in this cycle, else a spilled debit.
  // The lanes choose between the forwarded value and the row a cycle later,
  // so that nothing follows the row read.
  logic        take_hit;
  logic        give_hit;
  logic [15:0] take_forward;
  logic [15:0] give_forward;

  always_comb begin
    take_hit = 1'b0;
    give_hit = 1'b0;
    take_forward = take_new;
    give_forward = take_new;
    for (int i = 0; i < SPILLS; i++) begin
      if (spill_valid_q[i] && spill_conn_q[i] == take_conn) begin
        take_hit = 1'b1;
        take_forward = spill_value_q[i];
      end
      if (spill_valid_q[i] && spill_conn_q[i] == give_conn) begin
        give_hit = 1'b1;
        give_forward = spill_value_q[i];
      end
    end
    if (w_take_q && w_take_conn_q == take_conn) begin
      take_hit = 1'b1;
      take_forward = take_new;
    end else if (w_give_q && w_give_conn_q == take_conn) begin
      take_hit = 1'b1;
      take_forward = give_new;
    end
    if (w_take_q && w_take_conn_q == give_conn) begin
      give_hit = 1'b1;
      give_forward = take_new;
    end else if (w_give_q && w_give_conn_q == give_conn) begin
      give_hit = 1'b1;
      give_forward = give_new;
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
    w_take_read_q <= take_read;
    w_give_read_q <= give_read;
    w_take_forward_q <= take_forward;
    w_give_forward_q <= give_forward;
    w_take_hit_q <= take_hit;
    w_give_hit_q <= give_hit;
    w_take_delta_q <= take_delta;
    w_give_amount_q <= give_amount;
    w_take_floor_q <= (same ? credit_floor : 18'(ELIGIBLE_BEATS)) + {9'd0, gnt_beats};
    w_give_floor_q <= credit_floor;
  end

  assign w_take_old = w_take_hit_q ? w_take_forward_q : w_take_read_q;
  assign w_give_old = w_give_hit_q ? w_give_forward_q : w_give_read_q;

  // a balance is old + credit - beats, held at 65,535
  assign w_take_sum = {2'b00, w_take_old} + w_take_delta_q;
  assign w_give_sum = {1'b0, w_give_old} + {1'b0, w_give_amount_q};
  assign take_new = (!w_take_sum[17] && w_take_sum[16]) ? 16'hffff : w_take_sum[15:0];
  assign give_new = w_give_sum[16] ? 16'hffff : w_give_sum[15:0];

  // The new balance is at least 289 exactly when the old one reaches 289
  // less the change, which is ready a cycle early; a held sum is above 289.
  assign take_ge = $signed({2'b00, w_take_old}) >= $signed(w_take_floor_q);
  assign give_ge = $signed({2'b00, w_give_old}) >= $signed(w_give_floor_q);

  // rich bits, from the new balances
  assign take_rich_new = take_new >= 16'(2 * ELIGIBLE_BEATS);
  assign give_rich_new = give_new >= 16'(2 * ELIGIBLE_BEATS);

  // The rows form 16 groups by the low 4 bits of the connection, and each
  // group has one write port: the credit lane's if it writes there, else
  // the debit lane's. When both lanes write one group, the debit waits in
  // a spill entry, which reads forward like a lane and goes to its row in
  // a cycle without a debit, through the debit lane's port. Any write to a
  // row ends the entry of that row, so an entry is never older than its
  // row.
  logic [3:0]        take_group;
  logic [3:0]        give_group;
  logic              spill_take;
  logic [SPILLS-1:0] drain_ok;
  logic              drain;
  logic              drain_index;
  logic              port_valid;
  logic [7:0]        port_conn;
  logic [15:0]       port_value;

  assign take_group = w_take_conn_q[3:0];
  assign give_group = w_give_conn_q[3:0];
  assign spill_take = w_take_q & w_give_q & (take_group == give_group);

  always_comb begin
    drain_index = '0;
    for (int i = SPILLS - 1; i >= 0; i--) begin
      drain_ok[i] = spill_valid_q[i] & ~(w_give_q & (spill_conn_q[i][3:0] == give_group));
      if (drain_ok[i]) begin
        drain_index = 1'(i);
      end
    end
  end

  assign drain = ~w_take_q & (|drain_ok);

  // the debit lane's port
  assign port_valid = (w_take_q & ~spill_take) | drain;
  assign port_conn = w_take_q ? w_take_conn_q : spill_conn_q[drain_index];
  assign port_value = w_take_q ? take_new : spill_value_q[drain_index];

  // a debit replaces the entry of its own row, else takes a free one
  logic [SPILLS-1:0] spill_match;
  logic [SPILLS-1:0] spill_free;
  logic [SPILLS-1:0] spill_load;
  logic [SPILLS-1:0] spill_end;
  logic [SPILLS-1:0] spill_next;

  always_comb begin
    spill_load = '0;
    for (int i = 0; i < SPILLS; i++) begin
      spill_match[i] = spill_valid_q[i] & (spill_conn_q[i] == w_take_conn_q);
      spill_end[i] = (port_valid & (port_conn == spill_conn_q[i])) | (w_give_q & (w_give_conn_q == spill_conn_q[i]));
    end
    spill_free = ~spill_valid_q;
    if (spill_take) begin
      if (|spill_match) begin
        spill_load = spill_match;
      end else begin
        for (int i = SPILLS - 1; i >= 0; i--) begin
          if (spill_free[i]) begin
            spill_load = SPILLS'(1) << i;
          end
        end
      end
    end
    for (int i = 0; i < SPILLS; i++) begin
      spill_next[i] = spill_load[i] | (spill_valid_q[i] & ~spill_end[i]);
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      spill_valid_q <= '0;
    end else begin
      spill_valid_q <= spill_next;
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int i = 0; i < SPILLS; i++) begin
      if (spill_load[i]) begin
        spill_conn_q[i] <= w_take_conn_q;
        spill_value_q[i] <= take_new;
      end
    end
  end

  // group write ports, cleared rows take zero
  logic [15:0] port_bus;
  logic [15:0] give_bus;
  logic [15:0] group_bus [16];
  logic [15:0] group_take;
  logic [15:0] group_give;

  assign port_bus = clearing ? 16'd0 : port_value;
  assign give_bus = clearing ? 16'd0 : give_new;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_take[g] = port_valid & (port_conn[3:0] == 4'(g));
      group_give[g] = w_give_q & (give_group == 4'(g));
      group_bus[g] = group_give[g] ? give_bus : port_bus;
    end
  end

  // row writes
  logic [255:0] take_row;
  logic [255:0] give_row;
  logic [255:0] port_row;

  always_comb begin
    for (int k = 0; k < 256; k++) begin
      take_row[k] = w_take_q & (w_take_conn_q == 8'(k));
      give_row[k] = group_give[k % 16] & (w_give_conn_q[7:4] == 4'(k / 16));
      port_row[k] = group_take[k % 16] & (port_conn[7:4] == 4'(k / 16));
    end
  end

  // The eligibility and rich bits take both lanes at once, spilled or
  // not, behind a gate of their own. They are held inverted because the
  // kit's flops have only an inverting output, which saves an inverter on
  // each of them.
  for (genvar k = 0; k < 256; k++) begin : g_bal
    logic        gated_clk;
    logic        flag_clk;
    logic [15:0] row_q;
    logic        row_poor_q;
    logic        row_low_q;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (clearing | port_row[k] | give_row[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    txs_clock_gate u_flag_gate (
      .clk         (sched_clk),
      .enable      (clearing | take_row[k] | give_row[k]),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= group_bus[k % 16];
    end

    always_ff @(posedge flag_clk) begin
      row_low_q <= clearing | ~(take_row[k] ? take_ge : give_ge);
      row_poor_q <= clearing | ~(take_row[k] ? take_rich_new : give_rich_new);
    end

    assign bal_q[k] = row_q;
    assign rich_q[k] = ~row_poor_q;
    assign ge_q[k] = ~row_low_q;
  end

  // A connection with at least twice 289 beats stays eligible after any
  // command, so the next search may go ahead; otherwise it waits a cycle.
  // A balance that the debit lane is changing counts as poor. Each row's
  // rich bit follows its latest debit, spilled or not, and is a lower
  // bound here because a credit only raises a balance.
  logic [15:0] gnt_high;
  logic [15:0] gnt_low;
  logic [15:0] rich_group;
  logic        take_rich;
  logic        take_busy;
  logic [2:0]  spill_count;
  logic        spill_soon;
  logic        spill_full;
  logic        rd_ask;

  // The grant's row is selected by gnt_conn rather than by the lane's
  // connection, to keep the balance read's select off this path to the
  // table's hold flop. The two differ only when a balance read meets a
  // grant, which the checks below rule out.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      gnt_high[g] = gnt_conn[7:4] == 4'(g);
      gnt_low[g] = gnt_conn[3:0] == 4'(g);
    end
    for (int g = 0; g < 16; g++) begin
      rich_group[g] = |(rich_q[g*16 +: 16] & gnt_low);
    end
  end

  assign take_rich = |(rich_group & gnt_high);
  assign take_busy = w_take_q & (w_take_conn_q == gnt_conn);

  always_comb begin
    spill_count = '0;
    for (int i = 0; i < SPILLS; i++) begin
      spill_count = spill_count + 3'(spill_next[i]);
    end
  end

  // The search is also held while the spill entries could run out. A
  // search in the next cycle gives a debit two cycles later. By then one
  // more debit may have spilled, that of this grant if a credit for
  // another connection of its group comes with it. A grant in the next
  // cycle would leave no search there.
  assign spill_soon = take & give & ~same & (gnt_conn[3:0] == give_conn[3:0]);
  assign spill_full = spill_count + 3'(spill_soon) >= 3'(SPILLS);
  assign elig_hold = (take & (~take_rich | take_busy)) | spill_full | rd_ask;

  // A balance read borrows the debit lane in a cycle that cannot have a
  // grant, so that the lane's select is one of our own flops. The loop is
  // two cycles, so a grant is never followed by another. Without grants
  // the read holds the search once, which leaves the cycle two later
  // without a grant.
  logic rd_wait_next;

  assign rd_ask = rd_wait & ~rd_asked_q & ~rd_balance;
  assign rd_wait_next = (crd_rd_valid & ~rd_busy_q) ? ~crd_rd_addr[8] : (rd_wait & ~rd_balance);
  assign rd_balance = rd_lane_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      rd_asked_q <= 1'b0;
      rd_held_q <= 1'b0;
      rd_lane_q <= 1'b0;
    end else begin
      rd_asked_q <= rd_wait & ~rd_balance;
      rd_held_q <= rd_ask;
      rd_lane_q <= rd_wait_next & (gnt_valid | rd_held_q);
    end
  end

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

  logic       beat_q;
  logic [7:0] beat_conn_q;
  logic       beat_run_q;
  logic [7:0] run_low_q;
  logic       low_read_free;
  logic [7:0] low_sel;
  logic [7:0] low_read;
  logic [7:0] low_now;
  logic [7:0] low_next;
  logic       low_wrap;

  // Beats are counted a cycle after they are reported. One read mux serves
  // the beats and the counter read: a beat that continues the last beat's
  // connection takes its count from the run register, so only the first
  // beat of a run needs the mux, and a counter read waits in the data state
  // for a cycle in which the mux is free.
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      beat_q <= 1'b0;
      beat_run_q <= 1'b0;
    end else begin
      beat_q <= txc_valid;
      beat_run_q <= txc_valid & beat_q & ~clearing & (txc_conn == beat_conn_q);
    end
  end

  always_ff @(posedge sched_clk) begin
    beat_conn_q <= txc_conn;
    run_low_q <= low_next;
  end

  assign low_read_free = ~beat_q | beat_run_q | (beat_conn_q == conn_q);
  assign low_sel = (beat_q & ~beat_run_q) ? beat_conn_q : conn_q;
  assign low_read = low_q[low_sel];
  assign low_now = beat_run_q ? run_low_q : low_read;
  assign low_next = clearing ? 8'd0 : low_now + 8'd1;
  assign low_wrap = beat_q & (low_now == 8'hff);

  // A wrap sets its carry a cycle later, and a counter read in that cycle
  // adds it itself.
  logic       wrap_q;
  logic [7:0] wrap_conn_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      wrap_q <= 1'b0;
    end else begin
      wrap_q <= low_wrap;
    end
  end

  always_ff @(posedge sched_clk) begin
    wrap_conn_q <= beat_conn_q;
  end

  for (genvar k = 0; k < 256; k++) begin : g_low
    logic       gated_clk;
    logic [7:0] count_q;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (clearing | (beat_q & (beat_conn_q == 8'(k)))),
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
  logic [9:0]  queue_q;
  logic        clear_done_q;
  logic        walk_q;
  logic [7:0]  walk_conn_q;
  logic [9:0]  walk_tail_q;
  logic        walk_last_q;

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
  // The lowest candidate is found with each group's own index in parallel
  // with the choice of the group, because the eligibility bits arrive late
  // from the balance rows.
  logic [15:0] start_group_any;
  logic [3:0]  start_group_index [16];
  logic [3:0]  start_group;

  assign start_cand = parked_q & ge_q;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      start_group_any[g] = |start_cand[g*16 +: 16];
      start_group_index[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (start_cand[g*16 + b]) begin
          start_group_index[g] = 4'(b);
        end
      end
    end
    start_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (start_group_any[g]) begin
        start_group = 4'(g);
      end
    end
  end

  assign start_found = |start_group_any;
  assign start_index = {start_group, start_group_index[start_group]};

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
  // A walk lets it in, and a counter read, between two pops.
  assign carry_urgent = carry_wait_q[6];

  logic go_read;
  logic go_urgent;
  logic go_step;
  logic go_insert;
  logic go_start;
  logic go_carry;
  logic go_any;
  logic go_bank;
  logic idle;

  assign idle = state_q == E_IDLE;
  assign go_read = idle & rd_busy_q & rd_counter_q;
  assign go_urgent = idle & ~go_read & carry_urgent & carry_any;
  assign go_step = idle & ~go_read & ~go_urgent & walk_q;
  assign go_insert = idle & ~go_read & ~go_urgent & ~walk_q & park_ins_valid;
  assign go_start = idle & ~go_read & ~go_urgent & ~walk_q & ~park_ins_valid & start_any;
  assign go_carry = go_urgent | (idle & ~go_read & ~walk_q & ~park_ins_valid & ~start_any & carry_any);
  assign go_bank = go_read | go_start | go_insert | go_carry;
  assign go_any = go_bank | go_step;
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
    end else if (go_insert) begin
      go_conn = park_ins_conn;
    end else if (go_start) begin
      go_conn = start_pick_q;
    end
  end

  // list word: [9:0] head, [19:10] tail, [63:20] high bits of the counter
  logic [HIGH_BITS-1:0] high_carried;
  logic [HIGH_BITS-1:0] high_read;
  logic                 conn_parked_q;
  logic                 wr_data;
  logic [63:0]          data_word;

  assign carry_done = (state_q == E_DATA) & (kind_q == K_CARRY);
  assign high_carried = bank_rdata[63:20] + 1'b1;
  assign high_read = bank_rdata[63:20] + HIGH_BITS'({carry_q[conn_q] | (wrap_q & (wrap_conn_q == conn_q))});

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
    end else if (go_bank) begin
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
  // Each case has its own state, which alone selects the connection and
  // the flags.
  assign eng_change = go_start | ((state_q == E_DATA) & (kind_q == K_INSERT) & ~conn_parked_q) |
                      ((state_q == E_REPLY) & park_qsv_rvalid & walk_last_q) | ((state_q == E_DRAIN) & ~return_pending);
  assign eng_conn = idle ? start_pick_q : (state_q == E_DRAIN) ? walk_conn_q : conn_q;
  assign eng_retn = idle | (state_q == E_REPLY);
  assign eng_parked = idle | (state_q == E_DATA);

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 256; k++) begin
      if (clearing) begin
        parked_q[k] <= 1'b0;
      end else if (eng_change && eng_conn == 8'(k)) begin
        parked_q[k] <= eng_parked;
      end
    end
  end

  // A walk reads its list word once and keeps the tail in flops. Each pop
  // returns the link to the next queue from the queue-word pipeline's
  // second stage, and the next pop goes out in the cycle in which that link
  // arrives, so a queue takes two cycles. A counter read or an urgent carry takes the
  // engine between two pops instead, and the walk goes on from the link it
  // kept.
  logic qsv_valid_q;
  logic walk_yield;
  logic chain_ok;
  logic chain;

  assign walk_yield = (rd_busy_q & rd_counter_q) | (carry_urgent & carry_any);
  assign chain_ok = (state_q == E_REPLY) & ~walk_last_q & ~walk_yield;
  assign chain = chain_ok & park_qsv_rvalid;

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
          if (go_bank) begin
            state_q <= E_WAIT;
          end else if (go_step) begin
            state_q <= E_POP;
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
          end else if (kind_q != K_READ || low_read_free) begin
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
            if (walk_last_q) begin
              state_q <= E_DRAIN;
            end else if (!chain) begin
              state_q <= E_IDLE;
            end else if (!park_qsv_ready) begin
              state_q <= E_POP;
            end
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
    if (go_bank) begin
      conn_q <= go_conn;
      queue_q <= park_ins_queue;
      kind_q <= go_read ? K_READ : go_start ? K_STEP : go_insert ? K_INSERT : K_CARRY;
    end
    if (go_step) begin
      conn_q <= walk_conn_q;
      kind_q <= K_STEP;
    end
    if (go_start) begin
      walk_conn_q <= start_pick_q;
    end
    if (state_q == E_WAIT) begin
      conn_parked_q <= parked_q[conn_q];
    end
    if (state_q == E_DATA && kind_q == K_STEP) begin
      walk_tail_q <= bank_rdata[19:10];
      walk_last_q <= bank_rdata[9:0] == bank_rdata[19:10];
    end else if (state_q == E_REPLY && park_qsv_rvalid) begin
      walk_last_q <= park_qsv_rlink == walk_tail_q;
    end
  end

  assign credit_clear_done = clear_done_q;

  // The request to the queue state comes from flops, set as the engine
  // enters the link or pop state and cleared as it leaves it. Only a
  // chained pop is asked without them, and it takes the returning link.
  logic       qsv_pop_q;
  logic [9:0] qsv_queue_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      qsv_valid_q <= 1'b0;
      qsv_pop_q <= 1'b0;
    end else if (state_q == E_DATA) begin
      qsv_valid_q <= (kind_q == K_STEP) | ((kind_q == K_INSERT) & conn_parked_q);
      qsv_pop_q <= kind_q == K_STEP;
    end else if (go_step || (chain && !park_qsv_ready)) begin
      qsv_valid_q <= 1'b1;
      qsv_pop_q <= 1'b1;
    end else if (park_qsv_ready) begin
      qsv_valid_q <= 1'b0;
      qsv_pop_q <= 1'b0;
    end
  end

  // A counter read or a carry passes E_DATA too, and must not overwrite the
  // link that a yielded walk goes on from.
  always_ff @(posedge sched_clk) begin
    if (state_q == E_DATA && (kind_q == K_STEP || kind_q == K_INSERT)) begin
      qsv_queue_q <= (kind_q == K_STEP) ? bank_rdata[9:0] : bank_rdata[19:10];
    end else if (state_q == E_REPLY && park_qsv_rvalid) begin
      qsv_queue_q <= park_qsv_rlink;
    end
  end

  assign park_qsv_valid = qsv_valid_q | chain;
  assign park_qsv_pop = qsv_pop_q | ~qsv_valid_q;
  assign park_qsv_queue = qsv_valid_q ? qsv_queue_q : park_qsv_rlink;
  assign park_qsv_link = queue_q;

  // pending carries, set by a wrap and cleared when the bank has it
  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 256; k++) begin
      if (clearing) begin
        carry_q[k] <= 1'b0;
      end else if (wrap_q && wrap_conn_q == 8'(k)) begin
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
  logic        rd_counter_done;
  logic        take_parked_read;
  logic        give_parked_read;
  logic        rd_stage_q;
  logic        rd_parked_q;
  logic        rd_walk_q;
  logic        rd_eligible;

  assign rd_counter_done = (state_q == E_DATA) & (kind_q == K_READ) & low_read_free;
  assign take_parked_read = parked_q[take_conn];
  assign give_parked_read = parked_q[give_conn];

  // The answer is formed a cycle after the read from the debit lane's old
  // value with that cycle's writes. Its parked and returning flags are
  // those of the read cycle.
  always_ff @(posedge sched_clk) begin
    rd_parked_q <= take_parked_read;
    rd_walk_q <= walk_q & (walk_conn_q == rd_conn_q);
  end

  assign rd_eligible = (w_take_old >= 16'(ELIGIBLE_BEATS)) & ~rd_parked_q & ~rd_walk_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      rd_busy_q <= 1'b0;
      rd_stage_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rd_stage_q <= rd_balance;
      rvalid_q <= rd_stage_q | rd_counter_done;
      if (crd_rd_valid && !rd_busy_q) begin
        rd_busy_q <= 1'b1;
      end else if (rd_balance || rd_counter_done) begin
        rd_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (crd_rd_valid && !rd_busy_q) begin
      rd_counter_q <= crd_rd_addr[8];
      rd_conn_q <= crd_rd_addr[7:0];
    end
    if (rd_stage_q) begin
      rdata_q <= {35'd0, rd_eligible, w_take_old};
    end else if (rd_counter_done) begin
      rdata_q <= {high_read, low_read};
    end
  end

  assign crd_rd_rvalid = rvalid_q;
  assign crd_rd_rdata = {12'd0, rdata_q};

  // ------------------------------------------------------------------
  // eligibility

  // The walking connection is also kept as two one-hot halves, so that its
  // bit of the 256 returning flags is a single gate.
  logic [15:0]  walk_high_q;
  logic [15:0]  walk_low_q;
  logic [255:0] returning;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      walk_high_q <= '0;
    end else if (go_start) begin
      walk_high_q <= 16'(1) << start_pick_q[7:4];
    end else if (state_q == E_DRAIN && !return_pending) begin
      walk_high_q <= '0;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (go_start) begin
      walk_low_q <= 16'(1) << start_pick_q[3:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 256; k++) begin
      returning[k] = walk_high_q[k / 16] & walk_low_q[k % 16];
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

  // the lanes take their rows' parked flags along with the balances
  always_ff @(posedge sched_clk) begin
    w_take_parked_q <= (eng_change && eng_conn == take_conn) ? eng_parked : take_parked_read;
    w_give_parked_q <= (eng_change && eng_conn == give_conn) ? eng_parked : give_parked_read;
    walk_ge_q <= walk_ge_next;
  end

  assign take_retn = (eng_change && eng_conn == w_take_conn_q) ? eng_retn : (walk_q & walk_conn_q == w_take_conn_q);
  assign take_parked = (eng_change && eng_conn == w_take_conn_q) ? eng_parked : w_take_parked_q;
  assign give_retn = (eng_change && eng_conn == w_give_conn_q) ? eng_retn : (walk_q & walk_conn_q == w_give_conn_q);
  assign give_parked = (eng_change && eng_conn == w_give_conn_q) ? eng_parked : w_give_parked_q;

  // Only a drained walk makes its connection eligible again. We follow
  // the walking row's eligibility from the start, when it is known to be
  // set, through the lanes' writes, and so need no read of the row.
  always_comb begin
    walk_ge_next = 1'b1;
    if (w_give_q && w_give_conn_q == start_pick_q) begin
      walk_ge_next = give_ge;
    end
    if (w_take_q && w_take_conn_q == start_pick_q) begin
      walk_ge_next = take_ge;
    end
    if (!go_start) begin
      walk_ge_next = walk_ge;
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

  // ------------------------------------------------------------------
  // fetch credit

  logic [15:0]  announced_q [256];
  logic [255:0] candidate_q;
  logic [7:0]   last_pick_q;

  // A release reaches the lane a cycle after its word, with the charge of
  // its command, 9 beats for each 512-byte block and 1 for the response.
  logic       back_valid_q;
  logic [7:0] back_conn_q;
  logic [8:0] back_charge_q;
  logic       lane_release_q;
  logic [7:0] lane_conn_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      back_valid_q <= 1'b0;
    end else begin
      back_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge sched_clk) begin
    back_conn_q <= txc_conn;
    back_charge_q <= 9'd9 * {3'd0, rel_blocks} + 9'd1;
  end

  // Round-robin pick, from above the last pick first. The connection that
  // waits for its lookup keeps its bit until the lookup and is left out of
  // the pick, so the clear needs no decode of the pick.
  logic [255:0] above_last;
  logic [255:0] waiting;
  logic [255:0] open_candidates;
  logic [255:0] upper_candidates;
  logic         upper_any;
  logic         lower_any;
  logic [7:0]   upper_index;
  logic [7:0]   lower_index;
  logic [7:0]   pick_index;
  logic         pick;

  always_comb begin
    for (int k = 0; k < 256; k++) begin
      above_last[k] = 8'(k) > last_pick_q;
      waiting[k] = read_valid_q & (read_conn_q == 8'(k));
    end
  end

  assign open_candidates = candidate_q & ~waiting;
  assign upper_candidates = open_candidates & above_last;

  txs_first_set #(
    .WIDTH (256)
  ) u_upper_pick (
    .bits  (upper_candidates),
    .any   (upper_any),
    .index (upper_index)
  );

  txs_first_set #(
    .WIDTH (256)
  ) u_lower_pick (
    .bits  (open_candidates),
    .any   (lower_any),
    .index (lower_index)
  );

  assign pick_index = upper_any ? upper_index : lower_index;

  // Announcer stages: the pick, the balance lookup, the result, the lane
  // queue and the lane. The lookup borrows the credit lane's row read and
  // forwarding in a cycle without a credit return, and a credit return's own
  // result is an announcement candidate as well, so returns never hold the
  // announcer back. Releases and results share one queue in front of the
  // lane and reach it in the order in which they arrived. A result that
  // finds the queue too full goes back to the map, and a release always
  // finds room.
  //
  // The order keeps the stale balance safe. A result's balance misses only
  // debits of grants made from its read on. Such a command's release word
  // comes five cycles after its grant at the earliest and joins the queue
  // behind the result, so its charge back reaches the row after the
  // announcement, and the stale part of the balance stays covered by U.
  logic        lookup;
  logic        ours_q;
  logic        read_open;
  logic        result_valid;
  logic [15:0] result_balance;
  logic [16:0] result_excess;
  logic        result_some;
  logic        wait_valid_q;
  logic [7:0]  wait_conn_q;
  logic [15:0] excess_q;
  logic [1:0]  out_count_q;

  assign lookup = read_valid_q & ~give;
  assign read_open = ~read_valid_q | lookup;
  assign pick = lower_any & read_open;

  assign result_valid = ours_q | w_give_q;
  assign result_balance = w_give_q ? give_new : w_give_old;
  assign result_excess = {1'b0, result_balance} - 17'(ELIGIBLE_BEATS);
  assign result_some = ~result_excess[16] & (result_excess[15:0] != 16'd0);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      read_valid_q <= 1'b0;
      ours_q <= 1'b0;
      wait_valid_q <= 1'b0;
      last_pick_q <= '0;
    end else begin
      if (read_open) begin
        read_valid_q <= pick;
      end
      ours_q <= lookup;
      wait_valid_q <= result_valid & result_some;
      if (pick) begin
        last_pick_q <= pick_index;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (read_open) begin
      read_conn_q <= pick_index;
    end
    wait_conn_q <= w_give_conn_q;
    excess_q <= result_excess[15:0];
  end

  // Lane queue, oldest at entry 0. Each entry is a release with its charge
  // or a result with its excess over 289. The oldest of the queue, the
  // release and the result of this cycle goes to the lane registers and the
  // rest join the queue in that order. A result joins only while the queue
  // keeps room for one more, so the release of the next cycle always fits.
  localparam int LANE_QUEUE = 3;
  logic [LANE_QUEUE-1:0][24:0] lane_queue_q;
  logic [LANE_QUEUE-1:0][24:0] lane_queue_shift;
  logic [LANE_QUEUE-1:0][24:0] lane_queue_next;
  logic [1:0]                  lane_count_q;
  logic [1:0]                  lane_kept;
  logic [2:0]                  lane_count_next;
  logic                        lane_queued;
  logic                        result_in;
  logic                        result_dropped;
  logic [24:0]                 release_entry;
  logic [24:0]                 result_entry;
  logic [24:0]                 lane_entry;
  logic                        lane_any;
  logic                        lane_valid_q;
  logic [8:0]                  lane_charge_q;
  logic [15:0]                 lane_excess_q;

  assign lane_queued = lane_count_q != 2'd0;
  assign result_in = wait_valid_q & ({1'b0, lane_count_q} + {2'd0, back_valid_q} <= 3'(LANE_QUEUE));
  assign result_dropped = wait_valid_q & ~result_in;
  assign release_entry = {1'b1, back_conn_q, 7'd0, back_charge_q};
  assign result_entry = {1'b0, wait_conn_q, excess_q};
  assign lane_any = lane_queued | back_valid_q | result_in;
  assign lane_entry = lane_queued ? lane_queue_q[0] : back_valid_q ? release_entry : result_entry;
  assign lane_kept = lane_count_q - {1'b0, lane_queued};
  assign lane_queue_shift = lane_queued ? (lane_queue_q >> 25) : lane_queue_q;
  assign lane_count_next = {1'b0, lane_kept} + {2'd0, back_valid_q & lane_queued} + {2'd0, result_in & (lane_queued | back_valid_q)};

  always_comb begin
    lane_queue_next = lane_queue_shift;
    for (int i = 0; i < LANE_QUEUE; i++) begin
      if (back_valid_q && lane_queued && lane_kept == 2'(i)) begin
        lane_queue_next[i] = release_entry;
      end
      if (result_in && (lane_queued | back_valid_q) && ({1'b0, lane_kept} + {2'd0, back_valid_q & lane_queued}) == 3'(i)) begin
        lane_queue_next[i] = result_entry;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      lane_count_q <= 2'd0;
      lane_valid_q <= 1'b0;
    end else begin
      lane_count_q <= lane_count_next[1:0];
      lane_valid_q <= lane_any;
    end
  end

  always_ff @(posedge sched_clk) begin
    lane_queue_q <= lane_queue_next;
    lane_release_q <= lane_entry[24];
    lane_conn_q <= lane_entry[23:16];
    lane_charge_q <= lane_entry[8:0];
    lane_excess_q <= lane_entry[15:0];
  end

  // The lane reads a row in one cycle and writes it in the next, and the
  // write of the cycle before is forwarded, so no operation misses an
  // earlier one of its connection. A release takes its charge back, held at
  // zero. An announcement sends what the balance holds above 289 and the
  // row, and sets the row to that excess. The row is written back unchanged
  // when there is nothing to send, so that the compare stays off the clock
  // gate enables.
  logic        apply_release_q;
  logic        apply_announce_q;
  logic [7:0]  apply_conn_q;
  logic [8:0]  apply_charge_q;
  logic [15:0] apply_excess_q;
  logic [15:0] apply_read_q;
  logic        written_valid_q;
  logic [7:0]  written_conn_q;
  logic [15:0] written_value_q;
  logic [15:0] lane_row;
  logic [16:0] lane_rest;
  logic [15:0] lane_back;
  logic        out_room;
  logic        lane_grant;
  logic [15:0] lane_amount;
  logic        lane_write;
  logic [15:0] lane_value;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      apply_release_q <= 1'b0;
      apply_announce_q <= 1'b0;
      written_valid_q <= 1'b0;
    end else begin
      apply_release_q <= lane_valid_q & lane_release_q;
      apply_announce_q <= lane_valid_q & ~lane_release_q;
      written_valid_q <= lane_write;
    end
  end

  always_ff @(posedge sched_clk) begin
    apply_conn_q <= lane_conn_q;
    apply_charge_q <= lane_charge_q;
    apply_excess_q <= lane_excess_q;
    apply_read_q <= announced_q[lane_conn_q];
    written_conn_q <= apply_conn_q;
    written_value_q <= lane_value;
  end

  assign lane_row = (written_valid_q && written_conn_q == apply_conn_q) ? written_value_q : apply_read_q;
  assign lane_rest = {1'b0, lane_row} - {8'd0, apply_charge_q};
  assign lane_back = lane_rest[16] ? 16'd0 : lane_rest[15:0];
  assign out_room = out_count_q != 2'd3;
  assign lane_grant = apply_announce_q & out_room & (apply_excess_q > lane_row);
  assign lane_amount = apply_excess_q - lane_row;
  assign lane_write = apply_release_q | apply_announce_q;
  assign lane_value = clearing ? 16'd0 : apply_release_q ? lane_back : lane_grant ? apply_excess_q : lane_row;

  for (genvar k = 0; k < 256; k++) begin : g_announced
    logic        gated_clk;
    logic [15:0] row_q;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (clearing | (lane_write & (apply_conn_q == 8'(k)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= lane_value;
    end

    assign announced_q[k] = row_q;
  end

  // A connection becomes a candidate when a release has charged back, when
  // its result found the lane queue or the word queue full, and when its
  // credit return went to the debit lane with a grant and left no result.
  // The lookup clears it. A release marks its connection only once its
  // charge is back in the row, because an earlier lookup would miss it.
  logic credit_merged;
  logic word_dropped;

  assign credit_merged = cnt_credit_q & ~w_give_q;
  assign word_dropped = apply_announce_q & ~out_room;

  always_ff @(posedge sched_clk) begin
    for (int k = 0; k < 256; k++) begin
      if (clearing) begin
        candidate_q[k] <= 1'b0;
      end else if (((apply_release_q | word_dropped) && apply_conn_q == 8'(k)) ||
                   (result_dropped && wait_conn_q == 8'(k)) || (credit_merged && w_give_conn_q == 8'(k))) begin
        candidate_q[k] <= 1'b1;
      end else if (lookup && waiting[k]) begin
        candidate_q[k] <= 1'b0;
      end
    end
  end

  // Output queue of three words. An announcement that finds it full sends
  // nothing and leaves its row as it was.
  logic [23:0] out_word_q [3];
  logic [1:0]  out_head_q;
  logic [1:0]  out_tail_q;
  logic        out_pop;

  assign out_pop = fetch_valid & fetch_ready;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      out_count_q <= 2'd0;
      out_head_q <= 2'd0;
      out_tail_q <= 2'd0;
    end else begin
      out_count_q <= out_count_q + {1'b0, lane_grant} - {1'b0, out_pop};
      if (out_pop) begin
        out_head_q <= (out_head_q == 2'd2) ? 2'd0 : out_head_q + 2'd1;
      end
      if (lane_grant) begin
        out_tail_q <= (out_tail_q == 2'd2) ? 2'd0 : out_tail_q + 2'd1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (lane_grant) begin
      out_word_q[out_tail_q] <= {lane_amount, apply_conn_q};
    end
  end

  assign fetch_valid = out_count_q != 2'd0;
  assign fetch_conn = out_word_q[out_head_q][7:0];
  assign fetch_amount = out_word_q[out_head_q][23:8];

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (lane_count_next <= 3'(LANE_QUEUE))
        else $error("fetch credit lane queue overflow");
      if (apply_release_q) begin
        assert (lane_back <= lane_row)
          else $error("fetch credit row wrapped on a release");
      end
      if (lane_grant) begin
        assert (lane_amount != 16'd0 && {1'b0, lane_amount} + {1'b0, lane_row} == {1'b0, apply_excess_q})
          else $error("fetch credit announced without balance above 289 and the row");
        assert (apply_excess_q <= 16'(16'hffff - ELIGIBLE_BEATS))
          else $error("fetch credit row wrapped on an announcement");
      end
      if (w_take_q) begin
        assert (!w_take_sum[17])
          else $error("credit balance below zero");
      end
      if (clear_done_q & w_take_q) begin
        assert (rich_q[w_take_conn_q] == (w_take_old >= 16'(2 * ELIGIBLE_BEATS)))
          else $error("rich bit disagrees with its balance");
      end
      if (go_start) begin
        assert (ge_q[start_pick_q])
          else $error("a walk started on an ineligible row");
      end
      if (walk_q) begin
        assert (walk_ge_q == ge_q[walk_conn_q])
          else $error("walking row eligibility lost");
      end
      if (spill_take) begin
        assert (|(spill_match | spill_free))
          else $error("no spill entry for a debit");
      end
      if (rd_balance) begin
        assert (!gnt_valid)
          else $error("a grant met a balance read");
      end
      if (wrap_q) begin
        assert (!carry_q[wrap_conn_q] || (carry_done && conn_q == wrap_conn_q))
          else $error("beat counter wrapped twice before its carry was stored");
      end
      if (park_qsv_rvalid) begin
        assert (state_q == E_REPLY && walk_q)
          else $error("parked-list link outside a walk");
      end
    end
  end

endmodule
