// Transmit unit: turns granted commands into data PDUs and response capsules.
// Grants wait in a four-entry queue. For each one we read the context and the
// first payload beat as early as possible (on the grant itself when we are
// idle), the remaining beats once the length is known, and assemble output
// beats from the header, a 24-byte carry and the payload. The output register
// has a skid register behind it, so tx_tready only loads flops.
module txs_transmit
  import txs_pkg::*;
(
  input  logic         sched_clk,
  input  logic         sched_rst_q,
  input  logic         scan_en,

  // grants
  input  logic         gnt_valid,
  input  logic [10:0]  gnt_slot,
  input  logic [7:0]   gnt_unit,
  input  logic [9:0]   gnt_queue,
  input  logic [2:0]   gnt_pdu,
  output logic         gnt_space,

  // context reads
  output logic         ctx_tx_valid,
  input  logic         ctx_tx_ready,
  output logic [10:0]  ctx_tx_slot,
  input  logic         ctx_tx_rvalid,
  input  logic [127:0] ctx_tx_rdata,

  // staging
  output logic         stg_rd_valid,
  output logic [1:0]   stg_rd_bank,
  output logic [7:0]   stg_rd_row,
  input  logic         stg_rd_rvalid,
  input  logic [511:0] stg_rd_data,
  output logic [7:0]   stg_link_unit,
  input  logic [7:0]   stg_link_next,
  output logic         stg_free_valid,
  output logic [7:0]   stg_free_unit,
  output logic         stg_clear_valid,
  output logic [10:0]  stg_clear_slot,

  // transmit stream
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [511:0] tx_tdata,
  output logic [63:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [7:0]   tx_tuser,

  // events
  output logic         txc_valid,
  output logic [7:0]   txc_conn,
  output logic         rel_valid,
  output logic [10:0]  rel_slot,
  output logic         cnt_tx_beat,
  output logic         cnt_pdu,
  output logic         cnt_resp
);

  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int FIRST_DEPTH = 2;
  localparam int CONT_DEPTH = 4;
  localparam int SIDE_BITS = 14;

  // grant queue, written at the grant
  logic [10:0] gq_slot_q [QUEUE_DEPTH];
  logic [7:0]  gq_unit_q [QUEUE_DEPTH];
  logic [9:0]  gq_queue_q [QUEUE_DEPTH];
  logic [2:0]  gq_pdu_q [QUEUE_DEPTH];

  // grant queue, written when the context arrives
  logic [QUEUE_DEPTH-1:0] gq_known_q;
  logic [15:0] gq_cid_q [QUEUE_DEPTH];
  logic [7:0]  gq_conn_q [QUEUE_DEPTH];
  logic [31:0] gq_offset_q [QUEUE_DEPTH];
  logic [14:0] gq_length_q [QUEUE_DEPTH];
  logic        gq_resp_q [QUEUE_DEPTH];
  logic [8:0]  gq_beats_q [QUEUE_DEPTH];
  logic [13:0] gq_size_q [QUEUE_DEPTH];
  logic [7:0]  gq_out_beats_q [QUEUE_DEPTH];
  logic [7:0]  gq_data_beats_q [QUEUE_DEPTH];
  logic [5:0]  gq_last_bytes_q [QUEUE_DEPTH];
  logic        gq_last_pdu_q [QUEUE_DEPTH];

  // queue pointers, one bit wider than the index
  logic [INDEX_BITS:0] tail_q;
  logic [INDEX_BITS:0] ctx_ptr_q;
  logic [INDEX_BITS:0] first_ptr_q;
  logic [INDEX_BITS:0] read_ptr_q;
  logic [INDEX_BITS:0] asm_ptr_q;
  logic [INDEX_BITS:0] free_ptr_q;
  logic [INDEX_BITS:0] tail_next;
  logic [INDEX_BITS:0] free_next;
  logic       free_advance;
  logic [INDEX_BITS:0] asm_ptr_next;
  logic [INDEX_BITS:0] read_ptr_next;

  // context reads
  logic        ctx_pending;
  logic        ctx_take;
  logic [INDEX_BITS-1:0] ctx_entry_q1;
  logic [INDEX_BITS-1:0] ctx_entry_q2;
  logic [INDEX_BITS-1:0] land;
  logic [14:0] land_length;
  logic [13:0] land_pdu_bytes;
  logic [13:0] land_size;

  // read requests
  logic        first_pending;
  logic        first_bypass;
  logic        first_go;
  logic [2:0]  first_out_q;
  logic [2:0]  first_out_base;
  logic        req_valid_q;
  logic        req_first_q;
  logic [1:0]  req_bank_q;
  logic [7:0]  req_row_q;
  logic        req_free_q;
  logic [7:0]  req_free_unit_q;
  logic        clear_q;
  logic [10:0] clear_slot_q;
  logic        read_first;
  logic        land_first_q1;
  logic        land_first_q2;

  // reader of the remaining beats
  logic [INDEX_BITS-1:0] rd;
  logic        rd_has;
  logic        rd_single;
  logic [8:0]  rd_beat_q;
  logic        rd_fresh_q;
  logic [7:0]  rd_unit_q;
  logic [7:0]  rd_current;
  logic [1:0]  rd_bank;
  logic [7:0]  rd_row;
  logic        rd_last;
  logic        rd_free;
  logic        cont_go;
  logic [2:0]  cont_out_q;
  logic [2:0]  cont_out_base;

  // beat buffers
  logic [511:0] first_data [FIRST_DEPTH];
  logic         first_wr_ptr_q;
  logic         first_rd_ptr_q;
  logic [1:0]   first_count_q;
  logic         first_push;
  logic         first_pop;
  logic [511:0] cont_data [CONT_DEPTH];
  logic [1:0]   cont_wr_ptr_q;
  logic [1:0]   cont_rd_ptr_q;
  logic [2:0]   cont_count_q;
  logic         cont_push;
  logic         cont_pop;

  // assembler
  logic [INDEX_BITS-1:0] h;
  logic         asm_open_q;
  logic         asm_resp_q;
  logic [7:0]   asm_beat_q;
  logic [13:0]  asm_size_q;
  logic [7:0]   asm_out_beats_q;
  logic [7:0]   asm_data_beats_q;
  logic [5:0]   asm_last_bytes_q;
  logic         asm_last_pdu_q;
  logic [31:0]  asm_offset_q;
  logic [14:0]  asm_remain_q;
  logic [191:0] carry_q;
  logic         first;
  logic [7:0]   a_beat;
  logic [13:0]  a_size;
  logic [7:0]   a_out_beats;
  logic [7:0]   a_data_beats;
  logic [5:0]   a_last_bytes;
  logic         a_last_pdu;
  logic [31:0]  a_offset;
  logic         is_resp;
  logic         use_first;
  logic         use_cont;
  logic         payload_ready;
  logic         emit;
  logic         pdu_end;
  logic         cmd_end;
  logic         to_resp;
  logic         next_pdu;
  logic [511:0] payload;
  logic [13:0]  asm_pdu_bytes_q;
  logic [14:0]  next_remain_q;
  logic [13:0]  next_size_q;
  logic         next_last_q;
  logic [31:0]  next_offset_q;
  logic [14:0]  remain_after;
  logic [191:0] header;
  logic [191:0] capsule;
  logic [191:0] front;
  logic [319:0] body;
  logic [63:0]  keep;
  logic [511:0] byte_mask;
  logic [511:0] beat_data;
  logic [SIDE_BITS-1:0] beat_side;

  // output register and skid
  logic         m_free;
  logic         m_load;
  logic         s_load;
  logic         s_valid_q;
  logic [511:0] s_data_q;
  logic [63:0]  s_keep_q;
  logic         s_last_q;
  logic [7:0]   s_user_q;
  logic [SIDE_BITS-1:0] s_side_q;
  logic [SIDE_BITS-1:0] m_side_q;
  logic         xfer;
  logic         m_clk;
  logic         s_clk;

  // grant queue
  assign tail_next = tail_q + {{INDEX_BITS{1'b0}}, gnt_valid};
  assign free_advance = (free_ptr_q != asm_ptr_q) & (free_ptr_q != read_ptr_q);
  assign free_next = free_ptr_q + {{INDEX_BITS{1'b0}}, free_advance};

  always_ff @(posedge sched_clk) begin
    if (gnt_valid) begin
      gq_slot_q[tail_q[INDEX_BITS-1:0]] <= gnt_slot;
      gq_unit_q[tail_q[INDEX_BITS-1:0]] <= gnt_unit;
      gq_queue_q[tail_q[INDEX_BITS-1:0]] <= gnt_queue;
      gq_pdu_q[tail_q[INDEX_BITS-1:0]] <= gnt_pdu;
    end
  end

  // A grant may follow any cycle in which gnt_space was high, so the flop
  // keeps room for two. The count ignores this cycle's release to keep the
  // path short.
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      tail_q <= '0;
      free_ptr_q <= '0;
      gnt_space <= 1'b0;
    end else begin
      tail_q <= tail_next;
      free_ptr_q <= free_next;
      gnt_space <= (tail_next - free_ptr_q) <= (INDEX_BITS+1)'(QUEUE_DEPTH - 2);
    end
  end

  // context reads, straight from the grant when nothing older waits
  assign ctx_pending = ctx_ptr_q != tail_q;
  assign ctx_tx_valid = ctx_pending | gnt_valid;
  assign ctx_tx_slot = ctx_pending ? gq_slot_q[ctx_ptr_q[INDEX_BITS-1:0]] : gnt_slot;
  assign ctx_take = ctx_tx_valid & ctx_tx_ready;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      ctx_ptr_q <= '0;
    end else begin
      ctx_ptr_q <= ctx_ptr_q + {{INDEX_BITS{1'b0}}, ctx_take};
    end
  end

  always_ff @(posedge sched_clk) begin
    ctx_entry_q1 <= ctx_ptr_q[INDEX_BITS-1:0];
    ctx_entry_q2 <= ctx_entry_q1;
  end

  // command sizes from the context
  assign land = ctx_entry_q2;
  assign land_length = ctx_tx_rdata[CTX_LENGTH_LSB +: LENGTH_BITS];
  assign land_pdu_bytes = 14'd512 << gq_pdu_q[land];
  assign land_size = (land_length > {1'b0, land_pdu_bytes}) ? land_pdu_bytes : land_length[13:0];

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      gq_known_q <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (ctx_tx_rvalid & (land == INDEX_BITS'(e))) begin
          gq_known_q[e] <= 1'b1;
        end else if (gnt_valid & (tail_q[INDEX_BITS-1:0] == INDEX_BITS'(e))) begin
          gq_known_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (ctx_tx_rvalid) begin
      gq_cid_q[land] <= ctx_tx_rdata[CTX_CID_LSB +: 16];
      gq_conn_q[land] <= ctx_tx_rdata[CTX_CONN_LSB +: CONN_BITS];
      gq_offset_q[land] <= ctx_tx_rdata[CTX_OFFSET_LSB +: 32];
      gq_length_q[land] <= land_length;
      gq_resp_q[land] <= ctx_tx_rdata[CTX_RESP_BIT];
      gq_beats_q[land] <= 9'((16'(land_length) + 16'd63) >> 6);
      gq_size_q[land] <= land_size;
      gq_out_beats_q[land] <= 8'((land_size + 14'd87) >> 6);
      gq_data_beats_q[land] <= 8'((land_size + 14'd63) >> 6);
      gq_last_bytes_q[land] <= 6'(land_size + 14'd24);
      gq_last_pdu_q[land] <= land_length <= {1'b0, land_pdu_bytes};
    end
  end

  // First beats are read ahead, from the grant itself when the read port
  // and the queue are idle, so that commands follow each other without a gap.
  assign first_pending = first_ptr_q != tail_q;
  assign first_bypass = gnt_valid & !first_pending & !req_valid_q & (first_out_q < 3'(FIRST_DEPTH));
  assign first_out_base = first_out_q + {2'd0, first_bypass} - {2'd0, first_pop};
  assign first_go = first_pending & (first_out_base < 3'(FIRST_DEPTH));

  // remaining beats of the oldest command whose first beat is on its way
  assign rd = read_ptr_q[INDEX_BITS-1:0];
  assign rd_has = (read_ptr_q != first_ptr_q) & gq_known_q[rd];
  assign rd_single = gq_beats_q[rd] <= 9'd1;
  assign rd_current = rd_fresh_q ? gq_unit_q[rd] : rd_unit_q;
  assign rd_bank = gq_unit_q[rd][1:0] + rd_beat_q[1:0];
  assign rd_row = (rd_beat_q[1:0] == 2'd0) ? stg_link_next : rd_current;
  assign rd_last = rd_beat_q == gq_beats_q[rd] - 9'd1;
  assign rd_free = (rd_beat_q[1:0] == 2'd3) | rd_last;
  assign cont_out_base = cont_out_q - {2'd0, cont_pop};
  assign cont_go = rd_has & !rd_single & !first_go & (cont_out_base < 3'(CONT_DEPTH));
  assign stg_link_unit = rd_current;
  assign read_ptr_next = read_ptr_q + {{INDEX_BITS{1'b0}}, (rd_has & rd_single) | (cont_go & rd_last)};

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      first_ptr_q <= '0;
      read_ptr_q <= '0;
      rd_beat_q <= 9'd1;
      rd_fresh_q <= 1'b1;
      first_out_q <= 3'd0;
      cont_out_q <= 3'd0;
      req_valid_q <= 1'b0;
      req_free_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      first_ptr_q <= first_ptr_q + {{INDEX_BITS{1'b0}}, first_bypass | first_go};
      first_out_q <= first_out_base + {2'd0, first_go};
      cont_out_q <= cont_out_base + {2'd0, cont_go};
      req_valid_q <= first_go | cont_go;
      req_free_q <= cont_go ? rd_free : (rd_has & rd_single);
      clear_q <= first_bypass | first_go;
      read_ptr_q <= read_ptr_next;
      if (cont_go) begin
        rd_fresh_q <= rd_last;
        rd_beat_q <= rd_last ? 9'd1 : rd_beat_q + 9'd1;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (cont_go) begin
      rd_unit_q <= rd_row;
    end
    if (first_go) begin
      req_first_q <= 1'b1;
      req_bank_q <= gq_unit_q[first_ptr_q[INDEX_BITS-1:0]][1:0];
      req_row_q <= gq_unit_q[first_ptr_q[INDEX_BITS-1:0]];
      clear_slot_q <= gq_slot_q[first_ptr_q[INDEX_BITS-1:0]];
    end else begin
      req_first_q <= 1'b0;
      req_bank_q <= rd_bank;
      req_row_q <= rd_row;
      clear_slot_q <= gnt_slot;
    end
    req_free_unit_q <= cont_go ? rd_row : gq_unit_q[rd];
  end

  assign stg_rd_valid = req_valid_q | first_bypass;
  assign stg_rd_bank = req_valid_q ? req_bank_q : gnt_unit[1:0];
  assign stg_rd_row = req_valid_q ? req_row_q : gnt_unit;
  assign read_first = !req_valid_q | req_first_q;
  assign stg_free_valid = req_free_q;
  assign stg_free_unit = req_free_unit_q;
  assign stg_clear_valid = clear_q;
  assign stg_clear_slot = clear_slot_q;

  // landing of payload beats
  always_ff @(posedge sched_clk) begin
    land_first_q1 <= read_first;
    land_first_q2 <= land_first_q1;
  end

  assign first_push = stg_rd_rvalid & land_first_q2;
  assign cont_push = stg_rd_rvalid & !land_first_q2;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      first_wr_ptr_q <= 1'b0;
      first_rd_ptr_q <= 1'b0;
      first_count_q <= 2'd0;
      cont_wr_ptr_q <= 2'd0;
      cont_rd_ptr_q <= 2'd0;
      cont_count_q <= 3'd0;
    end else begin
      first_wr_ptr_q <= first_wr_ptr_q ^ first_push;
      first_rd_ptr_q <= first_rd_ptr_q ^ first_pop;
      first_count_q <= first_count_q + {1'b0, first_push} - {1'b0, first_pop};
      cont_wr_ptr_q <= cont_wr_ptr_q + {1'b0, cont_push};
      cont_rd_ptr_q <= cont_rd_ptr_q + {1'b0, cont_pop};
      cont_count_q <= cont_count_q + {2'd0, cont_push} - {2'd0, cont_pop};
    end
  end

  for (genvar e = 0; e < FIRST_DEPTH; e++) begin : g_first
    logic gated_clk;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (first_push & (first_wr_ptr_q == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [511:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= stg_rd_data;
    end

    assign first_data[e] = data_q;
  end

  for (genvar e = 0; e < CONT_DEPTH; e++) begin : g_cont
    logic gated_clk;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (cont_push & (cont_wr_ptr_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [511:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= stg_rd_data;
    end

    assign cont_data[e] = data_q;
  end

  // assembler: the first beat of a command takes its sizes from the queue
  // entry, later beats from the registers loaded then
  assign h = asm_ptr_q[INDEX_BITS-1:0];
  assign first = !asm_open_q;
  assign a_beat = first ? 8'd0 : asm_beat_q;
  assign a_size = first ? gq_size_q[h] : asm_size_q;
  assign a_out_beats = first ? gq_out_beats_q[h] : asm_out_beats_q;
  assign a_data_beats = first ? gq_data_beats_q[h] : asm_data_beats_q;
  assign a_last_bytes = first ? gq_last_bytes_q[h] : asm_last_bytes_q;
  assign a_last_pdu = first ? gq_last_pdu_q[h] : asm_last_pdu_q;
  assign a_offset = first ? gq_offset_q[h] : asm_offset_q;
  assign is_resp = !first & asm_resp_q;

  assign use_first = first;
  assign use_cont = !first & !is_resp & (a_beat < a_data_beats);
  assign payload_ready = use_first ? (first_count_q != 2'd0) : !use_cont | (cont_count_q != 3'd0);
  assign emit = (asm_ptr_q != tail_q) & gq_known_q[h] & !s_valid_q & payload_ready;
  assign first_pop = emit & use_first;
  assign cont_pop = emit & use_cont;
  assign payload = use_first ? first_data[first_rd_ptr_q] : cont_data[cont_rd_ptr_q];

  assign pdu_end = !is_resp & (a_beat == a_out_beats - 8'd1);
  assign to_resp = pdu_end & a_last_pdu & gq_resp_q[h];
  assign cmd_end = is_resp | (pdu_end & a_last_pdu & !gq_resp_q[h]);
  assign next_pdu = pdu_end & !a_last_pdu;
  assign asm_ptr_next = asm_ptr_q + {{INDEX_BITS{1'b0}}, emit & cmd_end};

  assign remain_after = asm_remain_q - {1'b0, asm_pdu_bytes_q};

  // Sizes of the next PDU are prepared a cycle ahead, which is safe because
  // a PDU that is not the last one lasts at least nine beats.
  always_ff @(posedge sched_clk) begin
    if (emit & first) begin
      asm_pdu_bytes_q <= 14'd512 << gq_pdu_q[h];
    end
    next_remain_q <= remain_after;
    next_size_q <= (remain_after > {1'b0, asm_pdu_bytes_q}) ? asm_pdu_bytes_q : remain_after[13:0];
    next_last_q <= remain_after <= {1'b0, asm_pdu_bytes_q};
    next_offset_q <= asm_offset_q + {18'd0, asm_pdu_bytes_q};
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      asm_ptr_q <= '0;
      asm_open_q <= 1'b0;
      asm_resp_q <= 1'b0;
    end else begin
      asm_ptr_q <= asm_ptr_next;
      if (emit) begin
        asm_open_q <= !cmd_end;
        asm_resp_q <= to_resp;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (emit) begin
      if (next_pdu) begin
        asm_beat_q <= 8'd0;
        asm_size_q <= next_size_q;
        asm_out_beats_q <= 8'((next_size_q + 14'd87) >> 6);
        asm_data_beats_q <= 8'((next_size_q + 14'd63) >> 6);
        asm_last_bytes_q <= 6'(next_size_q + 14'd24);
        asm_last_pdu_q <= next_last_q;
        asm_offset_q <= next_offset_q;
        asm_remain_q <= next_remain_q;
      end else begin
        asm_beat_q <= a_beat + 8'd1;
        asm_size_q <= a_size;
        asm_out_beats_q <= a_out_beats;
        asm_data_beats_q <= a_data_beats;
        asm_last_bytes_q <= a_last_bytes;
        asm_last_pdu_q <= a_last_pdu;
        asm_offset_q <= a_offset;
        asm_remain_q <= first ? gq_length_q[h] : asm_remain_q;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (first_pop | cont_pop) begin
      carry_q <= payload[511:320];
    end
  end

  // header and capsule
  always_comb begin
    header = '0;
    header[7:0] = 8'h07;
    header[15:8] = a_last_pdu ? 8'h04 : 8'h00;
    header[23:16] = 8'd24;
    header[31:24] = 8'd24;
    header[63:32] = 32'(a_size) + 32'd24;
    header[79:64] = gq_cid_q[h];
    header[127:96] = a_offset;
    header[159:128] = 32'(a_size);
    capsule = '0;
    capsule[7:0] = 8'h05;
    capsule[23:16] = 8'd24;
    capsule[63:32] = 32'd24;
    capsule[159:144] = 16'(gq_queue_q[h]);
    capsule[175:160] = gq_cid_q[h];
  end

  // output beat
  always_comb begin
    if (is_resp) begin
      front = capsule;
    end else if (a_beat == 8'd0) begin
      front = header;
    end else begin
      front = carry_q;
    end
    body = (use_first | use_cont) ? payload[319:0] : '0;
    if (is_resp) begin
      keep = 64'h0000_0000_00ff_ffff;
    end else if (pdu_end & (a_last_bytes != 6'd0)) begin
      keep = (64'd1 << a_last_bytes) - 64'd1;
    end else begin
      keep = '1;
    end
    for (int i = 0; i < 64; i++) begin
      byte_mask[8*i +: 8] = {8{keep[i]}};
    end
    beat_data = {body, front} & byte_mask;
    beat_side = {cmd_end, gq_slot_q[h], pdu_end & !is_resp, is_resp};
  end

  // output register with its skid
  assign xfer = tx_tvalid & tx_tready;
  assign m_free = !tx_tvalid | tx_tready;
  assign m_load = m_free & (s_valid_q | emit);
  assign s_load = !m_free & emit;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      tx_tvalid <= 1'b0;
      s_valid_q <= 1'b0;
    end else begin
      if (m_free) begin
        tx_tvalid <= s_valid_q | emit;
        s_valid_q <= 1'b0;
      end else if (emit) begin
        s_valid_q <= 1'b1;
      end
    end
  end

  txs_clock_gate u_gate_m (
    .clk         (sched_clk),
    .enable      (m_load),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  txs_clock_gate u_gate_s (
    .clk         (sched_clk),
    .enable      (s_load),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge m_clk) begin
    if (s_valid_q) begin
      tx_tdata <= s_data_q;
      tx_tkeep <= s_keep_q;
      tx_tlast <= s_last_q;
      tx_tuser <= s_user_q;
      m_side_q <= s_side_q;
    end else begin
      tx_tdata <= beat_data;
      tx_tkeep <= keep;
      tx_tlast <= pdu_end | is_resp;
      tx_tuser <= gq_conn_q[h];
      m_side_q <= beat_side;
    end
  end

  always_ff @(posedge s_clk) begin
    s_data_q <= beat_data;
    s_keep_q <= keep;
    s_last_q <= pdu_end | is_resp;
    s_user_q <= gq_conn_q[h];
    s_side_q <= beat_side;
  end

  // events of a transferred beat
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      txc_valid <= 1'b0;
      cnt_tx_beat <= 1'b0;
      cnt_pdu <= 1'b0;
      cnt_resp <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      txc_valid <= xfer;
      cnt_tx_beat <= xfer;
      cnt_pdu <= xfer & m_side_q[1];
      cnt_resp <= xfer & m_side_q[0];
      rel_valid <= xfer & m_side_q[13];
    end
  end

  always_ff @(posedge sched_clk) begin
    if (xfer) begin
      txc_conn <= tx_tuser;
      rel_slot <= m_side_q[12:2];
    end
  end

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!gnt_valid | ((tail_q - free_ptr_q) < (INDEX_BITS+1)'(QUEUE_DEPTH)));
      assert (!first_push | (first_count_q != 2'(FIRST_DEPTH)) | first_pop);
      assert (!cont_push | (cont_count_q != 3'(CONT_DEPTH)) | cont_pop);
    end
  end

endmodule
