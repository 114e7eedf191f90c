// Payload staging buffer, four banks of eight 256x64 macros.
// Beats from the data mover pass a two-entry input stage and take their unit
// from the free pool (four beats a unit, beat i in bank (u + i) mod 4). A beat
// is written at once when its bank is free, else it waits in the bank's
// two-beat write buffer until the bank has no transmit read. A command is
// reported staged once all its beats are in the macros.
// Units are linked in a table in flops and come back to the free pool as the
// transmit unit reads their last beat.
module txs_staging
  import txs_pkg::*;
(
  input  logic         sched_clk,
  input  logic         sched_rst_q,
  input  logic         scan_en,
  input  logic         sched_ready,

  // payload from the data mover
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [511:0] pay_tdata,
  input  logic         pay_tlast,
  input  logic [10:0]  pay_tuser,

  // staged events and flags
  output logic         stg_done_valid,
  input  logic         stg_done_ready,
  output logic [10:0]  stg_done_slot,
  output logic [7:0]   stg_done_unit,
  input  logic [10:0]  stg_query_slot,
  output logic         stg_query_staged,
  output logic [10:0]  wait_head_slot,
  input  logic         wait_head_hit,
  output logic [10:0]  wait_next_slot,
  input  logic         wait_next_hit,
  input  logic         stg_clear_valid,
  input  logic [10:0]  stg_clear_slot,

  // transmit reads
  input  logic         stg_rd_valid,
  input  logic [1:0]   stg_rd_bank,
  input  logic [7:0]   stg_rd_row,
  output logic         stg_rd_rvalid,
  output logic [511:0] stg_rd_data,
  input  logic [7:0]   stg_link_unit,
  output logic [7:0]   stg_link_next,
  input  logic         stg_free_valid,
  input  logic [7:0]   stg_free_unit,

  output logic         cnt_pay_beat
);

  localparam int BANKS = 4;
  localparam int SLICES = 8;
  localparam int UNITS = 256;
  localparam int DONE_DEPTH = 4;
  localparam int SLOTS = 2048;

  // input stage
  logic [511:0] in_data [2];
  logic         in_last [2];
  logic [10:0]  in_slot [2];
  logic         in_wr_ptr_q;
  logic         in_rd_ptr_q;
  logic [1:0]   in_count_q;
  logic [1:0]   in_count_next;
  logic         in_push;
  logic         in_pop;
  logic [1:0]   in_load;
  logic         ready_q;
  logic [8:0]   units_free_q;
  logic [7:0]   beat_after_head;
  logic [7:0]   beat_after_second;
  logic [7:0]   beat_next;
  logic [7:0]   beat_after_next;
  logic         need_head;
  logic         need_second;
  logic         need_next;
  logic         need_after;
  logic [2:0]   units_needed;

  // beat placement
  logic         packet_open_q;
  logic [7:0]   beat_q;
  logic [7:0]   first_unit_q;
  logic [7:0]   unit_q;
  logic [7:0]   beat;
  logic [7:0]   first_unit;
  logic         new_unit;
  logic [1:0]   bank;
  logic [7:0]   row;
  logic         head_last;

  // free pool
  logic [8:0]   fresh_q;
  logic [7:0]   free_list_q [UNITS];
  logic [7:0]   free_wr_ptr_q;
  logic [7:0]   free_rd_ptr_q;
  logic [8:0]   free_count_q;
  logic [7:0]   alloc_q [2];
  logic         alloc_wr_ptr_q;
  logic         alloc_rd_ptr_q;
  logic [1:0]   alloc_count_q;
  logic         alloc_valid;
  logic [7:0]   alloc_unit;
  logic         alloc_take;
  logic         alloc_fill;
  logic         alloc_from_fresh;
  logic         alloc_from_list;
  logic [7:0]   link_q [UNITS];

  // write buffers
  logic [511:0] wb_data [BANKS][2];
  logic [7:0]   wb_row [BANKS][2];
  logic [BANKS-1:0] wb_wr_ptr_q;
  logic [BANKS-1:0] wb_rd_ptr_q;
  logic [1:0]   wb_count_q [BANKS];
  logic [BANKS-1:0] wb_push;
  logic [BANKS-1:0] wb_pop;
  logic [BANKS-1:0] wb_full;
  logic [BANKS-1:0] rd_hit;
  logic [BANKS-1:0] direct;

  // staged events
  logic [10:0]  done_slot_q [DONE_DEPTH];
  logic [7:0]   done_unit_q [DONE_DEPTH];
  logic [1:0]   done_wait_q [DONE_DEPTH][BANKS];
  logic [1:0]   done_wr_ptr_q;
  logic [1:0]   done_rd_ptr_q;
  logic [2:0]   done_count_q;
  logic         done_push;
  logic         done_pop;
  logic         done_written;
  logic         done_popped_q;
  logic         head_wait_q;
  logic         next_wait_q;
  logic [SLOTS-1:0] staged_q;

  // macro ports
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [511:0]     bank_wdata [BANKS];
  logic [511:0]     bank_rdata [BANKS];
  logic             rd_valid_q1;
  logic [1:0]       rd_bank_q1;
  logic             rd_valid_q2;
  logic [1:0]       rd_bank_q2;

  // input stage
  assign in_push = pay_tvalid & ready_q;
  assign in_count_next = in_count_q + {1'b0, in_push} - {1'b0, in_pop};

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      in_wr_ptr_q <= 1'b0;
      in_rd_ptr_q <= 1'b0;
      in_count_q <= 2'd0;
      ready_q <= 1'b0;
      cnt_pay_beat <= 1'b0;
    end else begin
      in_wr_ptr_q <= in_wr_ptr_q ^ in_push;
      in_rd_ptr_q <= in_rd_ptr_q ^ in_pop;
      in_count_q <= in_count_next;
      ready_q <= sched_ready & (in_count_next != 2'd2) & ({6'd0, units_needed} <= units_free_q - {8'd0, alloc_take});
      cnt_pay_beat <= in_push;
    end
  end

  assign pay_tready = ready_q;

  // Units that the buffered beats and the next beat will need. A beat needs a
  // new unit when its index in the packet is a multiple of four.
  assign need_head = beat[1:0] == 2'd0;
  assign beat_after_head = head_last ? 8'd0 : beat + 8'd1;
  assign need_second = beat_after_head[1:0] == 2'd0;
  assign beat_after_second = in_last[!in_rd_ptr_q] ? 8'd0 : beat_after_head + 8'd1;
  assign beat_next = (in_count_q == 2'd0) ? beat : (in_count_q == 2'd1) ? beat_after_head : beat_after_second;
  assign need_next = beat_next[1:0] == 2'd0;
  assign beat_after_next = pay_tlast ? 8'd0 : beat_next + 8'd1;
  assign need_after = in_push ? (beat_after_next[1:0] == 2'd0) : need_next;

  always_comb begin
    units_needed = {2'd0, need_after} + {2'd0, in_push & need_next};
    if (in_count_q == 2'd2) begin
      units_needed = units_needed + {2'd0, need_second};
    end
    if ((in_count_q != 2'd0) & !in_pop) begin
      units_needed = units_needed + {2'd0, need_head};
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      units_free_q <= 9'(UNITS);
    end else begin
      units_free_q <= units_free_q - {8'd0, alloc_take} + {8'd0, stg_free_valid};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_input
    logic gated_clk;

    assign in_load[e] = in_push & (in_wr_ptr_q == 1'(e));

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (in_load[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [511:0] data_q;
    logic         last_q;
    logic [10:0]  slot_q;

    always_ff @(posedge gated_clk) begin
      data_q <= pay_tdata;
      last_q <= pay_tlast;
      slot_q <= pay_tuser;
    end

    assign in_data[e] = data_q;
    assign in_last[e] = last_q;
    assign in_slot[e] = slot_q;
  end

  // placement of the head beat
  assign beat = packet_open_q ? beat_q : 8'd0;
  assign first_unit = packet_open_q ? first_unit_q : alloc_unit;
  assign new_unit = beat[1:0] == 2'd0;
  assign bank = first_unit[1:0] + beat[1:0];
  assign row = new_unit ? alloc_unit : unit_q;
  assign head_last = in_last[in_rd_ptr_q];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wb_full[b] = wb_count_q[b] == 2'd2;
    end
  end

  assign in_pop = (in_count_q != 2'd0)
                & (!new_unit | alloc_valid)
                & !wb_full[bank]
                & (!head_last | (done_count_q != 3'(DONE_DEPTH)));
  assign alloc_take = in_pop & new_unit;
  assign done_push = in_pop & head_last;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      packet_open_q <= 1'b0;
      beat_q <= 8'd0;
      first_unit_q <= 8'd0;
      unit_q <= 8'd0;
    end else if (in_pop) begin
      packet_open_q <= !head_last;
      beat_q <= beat + 8'd1;
      first_unit_q <= first_unit;
      unit_q <= row;
    end
  end

  // unit links
  always_ff @(posedge sched_clk) begin
    if (alloc_take & packet_open_q) begin
      link_q[unit_q] <= alloc_unit;
    end
  end

  // The lookup is registered. The transmit unit asks for a unit's link at
  // least three cycles before it crosses into the next unit.
  always_ff @(posedge sched_clk) begin
    stg_link_next <= link_q[stg_link_unit];
  end

  // Units are handed out from a counter after reset and from the free list
  // after that, so the list itself needs no reset. Two units wait ready in
  // front of the allocator, refilled from registered state alone.
  assign alloc_valid = alloc_count_q != 2'd0;
  assign alloc_unit = alloc_q[alloc_rd_ptr_q];
  assign alloc_from_fresh = (alloc_count_q != 2'd2) & (fresh_q != 9'(UNITS));
  assign alloc_from_list = (alloc_count_q != 2'd2) & (fresh_q == 9'(UNITS)) & (free_count_q != 9'd0);
  assign alloc_fill = alloc_from_fresh | alloc_from_list;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      fresh_q <= 9'd0;
      alloc_count_q <= 2'd0;
      alloc_wr_ptr_q <= 1'b0;
      alloc_rd_ptr_q <= 1'b0;
      free_wr_ptr_q <= 8'd0;
      free_rd_ptr_q <= 8'd0;
      free_count_q <= 9'd0;
    end else begin
      fresh_q <= fresh_q + {8'd0, alloc_from_fresh};
      alloc_count_q <= alloc_count_q + {1'b0, alloc_fill} - {1'b0, alloc_take};
      alloc_wr_ptr_q <= alloc_wr_ptr_q ^ alloc_fill;
      alloc_rd_ptr_q <= alloc_rd_ptr_q ^ alloc_take;
      free_wr_ptr_q <= free_wr_ptr_q + {7'd0, stg_free_valid};
      free_rd_ptr_q <= free_rd_ptr_q + {7'd0, alloc_from_list};
      free_count_q <= free_count_q + {8'd0, stg_free_valid} - {8'd0, alloc_from_list};
    end
  end

  always_ff @(posedge sched_clk) begin
    if (alloc_fill) begin
      alloc_q[alloc_wr_ptr_q] <= alloc_from_fresh ? fresh_q[7:0] : free_list_q[free_rd_ptr_q];
    end
    if (stg_free_valid) begin
      free_list_q[free_wr_ptr_q] <= stg_free_unit;
    end
  end

  // write buffers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_hit[b] = stg_rd_valid & (stg_rd_bank == 2'(b));
      direct[b] = in_pop & (bank == 2'(b)) & (wb_count_q[b] == 2'd0) & !rd_hit[b];
      wb_push[b] = in_pop & (bank == 2'(b)) & !direct[b];
      wb_pop[b] = (wb_count_q[b] != 2'd0) & !rd_hit[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    always_ff @(posedge sched_clk) begin
      if (!sched_rst_q) begin
        wb_wr_ptr_q[b] <= 1'b0;
        wb_rd_ptr_q[b] <= 1'b0;
        wb_count_q[b] <= 2'd0;
      end else begin
        wb_wr_ptr_q[b] <= wb_wr_ptr_q[b] ^ wb_push[b];
        wb_rd_ptr_q[b] <= wb_rd_ptr_q[b] ^ wb_pop[b];
        wb_count_q[b] <= wb_count_q[b] + {1'b0, wb_push[b]} - {1'b0, wb_pop[b]};
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic load;
      logic gated_clk;

      assign load = wb_push[b] & (wb_wr_ptr_q[b] == 1'(e));

      txs_clock_gate u_gate (
        .clk         (sched_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [511:0] data_q;
      logic [7:0]   row_q;

      always_ff @(posedge gated_clk) begin
        data_q <= in_data[in_rd_ptr_q];
        row_q <= row;
      end

      assign wb_data[b][e] = data_q;
      assign wb_row[b][e] = row_q;
    end
  end

  // Macros, reads first. A beat whose bank buffer is empty and whose bank is
  // not read goes straight from the input stage into the macro.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = rd_hit[b] | wb_pop[b] | direct[b];
      bank_we[b] = wb_pop[b] | direct[b];
      if (rd_hit[b]) begin
        bank_addr[b] = stg_rd_row;
      end else if (wb_count_q[b] == 2'd0) begin
        bank_addr[b] = row;
      end else begin
        bank_addr[b] = wb_row[b][wb_rd_ptr_q[b]];
      end
      bank_wdata[b] = (wb_count_q[b] == 2'd0) ? in_data[in_rd_ptr_q] : wb_data[b][wb_rd_ptr_q[b]];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      txs_sram_256x64 u_ram (
        .clk   (sched_clk),
        .ce    (bank_ce[b]),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][64*s +: 64]),
        .rdata (bank_rdata[b][64*s +: 64])
      );
    end
  end

  // read data, two cycles after the request
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      rd_valid_q1 <= 1'b0;
      rd_valid_q2 <= 1'b0;
    end else begin
      rd_valid_q1 <= stg_rd_valid;
      rd_valid_q2 <= rd_valid_q1;
    end
  end

  always_ff @(posedge sched_clk) begin
    rd_bank_q1 <= stg_rd_bank;
    rd_bank_q2 <= rd_bank_q1;
  end

  assign stg_rd_rvalid = rd_valid_q2;
  assign stg_rd_data = bank_rdata[rd_bank_q2];

  // A staged event waits until every beat that was buffered with or before
  // the command's last beat has been written, counted down for each bank.
  assign done_pop = stg_done_valid & stg_done_ready;

  always_comb begin
    done_written = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (done_wait_q[done_rd_ptr_q][b] != 2'd0) begin
        done_written = 1'b0;
      end
    end
  end

  // The intake is asked about the head and the entry behind it one cycle
  // ahead, so stg_done_valid comes from flops. A command only ever leaves the
  // intake, so an answer one cycle old can hold an event back but never
  // release one too early.
  assign wait_head_slot = (done_count_q == 3'd0) ? in_slot[in_rd_ptr_q] : done_slot_q[done_rd_ptr_q];
  assign wait_next_slot = (done_count_q == 3'd1) ? in_slot[in_rd_ptr_q] : done_slot_q[done_rd_ptr_q + 2'd1];

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      done_popped_q <= 1'b0;
    end else begin
      done_popped_q <= done_pop;
    end
  end

  always_ff @(posedge sched_clk) begin
    head_wait_q <= wait_head_hit;
    next_wait_q <= wait_next_hit;
  end

  assign stg_done_valid = (done_count_q != 3'd0) & done_written & !(done_popped_q ? next_wait_q : head_wait_q);
  assign stg_done_slot = done_slot_q[done_rd_ptr_q];
  assign stg_done_unit = done_unit_q[done_rd_ptr_q];

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      done_wr_ptr_q <= 2'd0;
      done_rd_ptr_q <= 2'd0;
      done_count_q <= 3'd0;
    end else begin
      done_wr_ptr_q <= done_wr_ptr_q + {1'b0, done_push};
      done_rd_ptr_q <= done_rd_ptr_q + {1'b0, done_pop};
      done_count_q <= done_count_q + {2'd0, done_push} - {2'd0, done_pop};
    end
  end

  always_ff @(posedge sched_clk) begin
    for (int d = 0; d < DONE_DEPTH; d++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (done_push & (done_wr_ptr_q == 2'(d))) begin
          done_wait_q[d][b] <= wb_count_q[b] + {1'b0, wb_push[b]} - {1'b0, wb_pop[b]};
        end else if (wb_pop[b] & (done_wait_q[d][b] != 2'd0)) begin
          done_wait_q[d][b] <= done_wait_q[d][b] - 2'd1;
        end
      end
    end
    if (done_push) begin
      done_slot_q[done_wr_ptr_q] <= in_slot[in_rd_ptr_q];
      done_unit_q[done_wr_ptr_q] <= first_unit;
    end
  end

  // staged flags
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      staged_q <= '0;
    end else begin
      if (stg_clear_valid) begin
        staged_q[stg_clear_slot] <= 1'b0;
      end
      if (done_pop) begin
        staged_q[stg_done_slot] <= 1'b1;
      end
    end
  end

  // The answer includes a flag set or cleared in the query's own cycle.
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      stg_query_staged <= 1'b0;
    end else begin
      stg_query_staged <= (staged_q[stg_query_slot] & !(stg_clear_valid & (stg_clear_slot == stg_query_slot)))
                        | (done_pop & (stg_done_slot == stg_query_slot));
    end
  end

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!in_push | (in_count_q != 2'd2) | in_pop);
      assert (!done_push | (done_count_q != 3'(DONE_DEPTH)));
      assert (!alloc_take | alloc_valid);
      assert (units_free_q <= 9'(UNITS));
      for (int b = 0; b < BANKS; b++) begin
        assert (!wb_push[b] | (wb_count_q[b] != 2'd2));
      end
    end
  end

endmodule
