// Transmit unit: turns granted commands into data PDUs and response capsules.
// Grants wait in an eight-entry queue that also keeps each command's context.
// A reader walks the queued commands and requests their payload beats in
// output order, each first beat straight from the grant when we are idle.
// The beats land in a four-beat buffer, and the assembler builds every
// output beat from the header, a 24-byte carry and the payload.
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
  output logic [5:0]   rel_blocks,
  output logic         cnt_tx_beat,
  output logic         cnt_pdu,
  output logic         cnt_resp
);

  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int BUFFER_DEPTH = 4;
  localparam int SIDE_BITS = 20;
  localparam int CTX_SHORT_BIT = 123;
  localparam int CTX_DATA_BIT = 124;
  localparam int LANES = 8;
  localparam int FRONT_LANES = 3;

  // grant queue, written at the grant and when the context arrives
  logic [10:0] gq_slot [QUEUE_DEPTH];
  logic [7:0]  gq_unit [QUEUE_DEPTH];
  logic [9:0]  gq_queue [QUEUE_DEPTH];
  logic [2:0]  gq_pdu [QUEUE_DEPTH];
  logic [15:0] gq_cid [QUEUE_DEPTH];
  logic [7:0]  gq_conn [QUEUE_DEPTH];
  logic [31:0] gq_offset [QUEUE_DEPTH];
  logic [14:0] gq_length [QUEUE_DEPTH];
  logic        gq_resp [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] gq_known_q;

  // queue pointers, one bit wider than the index
  logic [INDEX_BITS:0] tail_q;
  logic [INDEX_BITS:0] ctx_ptr;
  logic [INDEX_BITS:0] rd_ptr_q;
  logic [INDEX_BITS:0] asm_ptr_q;
  logic [INDEX_BITS:0] free_ptr_q;
  logic [INDEX_BITS:0] tail_next;
  logic [INDEX_BITS:0] free_next;
  logic                free_advance;

  // context reads
  logic [INDEX_BITS:0] ctx_base_q;
  logic        ctx_took_q;
  logic        ctx_pending;
  logic        ctx_pending_kept_q;
  logic        ctx_pending_taken_q;
  logic [10:0] ctx_held_kept_q;
  logic [10:0] ctx_held_taken_q;
  logic [10:0] ctx_held;
  logic        ctx_use_grant;
  logic        ctx_take;
  logic [INDEX_BITS:0]   ctx_ptr_inc;
  logic [INDEX_BITS-1:0] ctx_at;
  logic [INDEX_BITS-1:0] ctx_after;
  logic [INDEX_BITS-1:0] ctx_entry_q1;
  logic [INDEX_BITS-1:0] ctx_entry_q2;
  logic [INDEX_BITS-1:0] land;

  // reader position, one beat past the request register
  logic [INDEX_BITS-1:0] rd;
  logic [8:0]  rd_beat_q;
  logic [7:0]  rd_unit_q;
  logic [1:0]  rd_base_q;
  logic        rd_exists;
  logic        rd_known;
  logic [8:0]  rd_beat_next;
  logic        rd_first;
  logic        rd_over;
  logic        rd_slot_free;
  logic        rd_gen;
  logic        rd_drop;
  logic [INDEX_BITS-1:0] after;
  logic        after_exists;
  logic        after_known;
  logic [14:0] rd_length;
  logic [14:0] after_length;
  logic        go_first;
  logic [8:0]  go_beat;
  logic        go_exists;
  logic        go_known;
  logic        go_last;
  logic [7:0]  go_unit;
  logic [10:0] go_slot;

  // read requests
  logic        req_valid_q;
  logic [1:0]  req_bank_q;
  logic [7:0]  req_row_q;
  logic        req_free_q;
  logic        req_clear_q;
  logic [10:0] req_slot_q;
  logic        fire;
  logic        bypass;
  logic [2:0]  credit_q;
  logic        credit_ok;
  logic        free_q;
  logic [7:0]  free_unit_q;
  logic        clear_q;
  logic [10:0] clear_slot_q;

  // landed beats
  logic [511:0] beat_data_q [BUFFER_DEPTH];
  logic [1:0]   buf_wr_ptr_q;
  logic [2:0]   buf_count_q;
  logic         buf_pop;
  logic [511:0] payload;
  logic [1:0]   lane_pop_ptr_q [LANES];

  // command and PDU being assembled
  logic         asm_valid_q;
  logic         asm_resp_q;
  logic [10:0]  asm_slot_q;
  logic [15:0]  asm_cid_q;
  logic [9:0]   asm_queue_q;
  logic [7:0]   asm_conn_q;
  logic         asm_resp_flag_q;
  logic [13:0]  asm_pdu_bytes_q;
  logic [7:0]   asm_beat_q;
  logic         asm_first_q;
  logic [13:0]  asm_size_q;
  logic         asm_short;
  logic         asm_partial;
  logic         asm_last_pdu_q;
  logic [31:0]  asm_offset_q;
  logic [14:0]  asm_remain_q;
  logic [5:0]   asm_blocks_q;
  logic [14:0]  remain_after_q;
  logic [16:0]  offset_low_q;
  logic [13:0]  next_size_q;
  logic [13:0]  next_packet_q;
  logic [13:0]  asm_packet_q;
  logic         next_last_q;
  logic [31:0]  next_offset_q;
  logic [191:0] carry_q;

  // next command for the assembler
  logic [INDEX_BITS:0]   load_ptr;
  logic [INDEX_BITS:0]   load_ptr_q;
  logic [INDEX_BITS:0]   asm_ptr_next;
  logic                  asm_valid_next;
  logic [INDEX_BITS-1:0] ld;
  logic [INDEX_BITS:0]   load_ptr_d;
  logic [QUEUE_DEPTH-1:0] load_cmd_q;
  logic [QUEUE_DEPTH-1:0] load_pdu_q;
  logic         land_load_q;
  logic [14:0]  asm_above_mask_q;
  logic [14:0]  asm_below_mask_q;
  logic [2:0]   ld_pdu;
  logic [10:0]  ld_slot;
  logic [9:0]   ld_queue;
  logic         load_landing;
  logic         load_ready;
  logic         load;
  logic         asm_new;
  logic [14:0]  ld_length;
  logic [15:0]  ld_cid;
  logic [7:0]   ld_conn;
  logic [31:0]  ld_offset;
  logic         ld_resp;
  logic [13:0]  ld_pdu_bytes;
  logic [14:0]  ld_above_mask;
  logic [14:0]  ld_below_mask;
  logic         ld_over;
  logic [13:0]  ld_size;
  logic [13:0]  ld_packet;
  logic [5:0]   ld_blocks;

  // context word that landed in its own load cycle, used from flops in the
  // cycle after
  logic         land_fresh_q;
  logic [15:0]  land_cid_q;
  logic [7:0]   land_conn_q;
  logic [31:0]  land_offset_q;
  logic [14:0]  land_length_q;
  logic         land_resp_q;
  logic         land_short_q;
  logic         land_data_q;
  logic         land_over;
  logic [13:0]  land_plus;
  logic [63:24] land_keep;
  logic [13:0]  land_size;
  logic [13:0]  land_packet;
  logic [5:0]   land_blocks;

  // the command and PDU as the output beat sees them
  logic [7:0]   cmd_conn;
  logic [5:0]   cmd_blocks;
  logic         cmd_resp_flag;
  logic [13:0]  pdu_size;
  logic [13:0]  pdu_packet;
  logic         pdu_last;
  logic         end_last;
  logic         land_end_next;
  logic         land_use_next;

  // output beat
  logic         is_resp;
  logic         beat_resp_q;
  logic         asm_skid_q;
  logic         use_payload;
  logic         asm_use_q;
  logic         asm_end_q;
  logic         use_next;
  logic         end_next;
  logic [63:1]  end_keep_q;
  logic         ld_single;
  logic         ld_any_data;
  logic         emit;
  logic         pdu_end;
  logic         cmd_end;
  logic         to_resp;
  logic         next_pdu;
  logic [191:0] header;
  logic [191:0] capsule;
  logic [191:0] front;
  logic [319:0] body;
  logic [7:0]   keep_code;
  logic [63:0]  keep;
  logic [511:0] byte_mask;
  logic [511:0] beat_data;
  logic [SIDE_BITS-1:0] beat_side;
  logic [SIDE_BITS-1:0] side_q;
  logic         xfer;
  logic         out_take;
  logic         out_load;
  logic         skid_load;
  logic         skid_valid_q;
  logic [511:0] out_data_n_q;
  logic [63:0]  out_keep_n_q;
  logic [511:0] skid_data_n_q;
  logic [7:0]   skid_code_q;
  logic [7:0]   skid_user_q;
  logic         skid_last_q;
  logic [SIDE_BITS-1:0] skid_side_q;
  logic         xfer_q;
  logic [LANES-1:0]       lane_skid_q;
  logic [LANES-1:0]       lane_fresh_q;
  logic [LANES-1:0]       lane_resp_q;
  logic [LANES-1:0]       lane_end_q;
  logic [LANES-1:FRONT_LANES] lane_use_q;
  logic [FRONT_LANES-1:0] lane_first_q;
  logic [63:0]  fresh_keep;
  logic [63:0]  last_keep;
  logic [63:0]  skid_keep;
  logic         head_last;
  logic [13:0]  head_packet;
  logic [15:0]  head_cid;
  logic [31:0]  head_offset;
  logic [13:0]  head_size;
  logic         event_pdu_q;
  logic         event_resp_q;
  logic         event_end_q;

  // Whether a length exceeds a PDU size, which is a power of two or zero.
  // The masks come from the size alone, so the length passes only AND-OR
  // trees, not a carry chain.
  function automatic logic exceeds(input logic [14:0] length, input logic [14:0] unit,
                                   input logic [14:0] above_mask, input logic [14:0] below_mask);
    exceeds = ((length & above_mask) != '0) | (((length & unit) != '0) & ((length & below_mask) != '0)) |
              ((unit == '0) & (length != '0));
  endfunction

  // Whether a beat is the last of a payload, beat == (length - 1) / 64,
  // with the count after it prepared, so that the length passes only two
  // compares and a select.
  function automatic logic is_last_beat(input logic [8:0] beat, input logic [8:0] beat_next, input logic [14:0] length);
    is_last_beat = (length[5:0] == 6'd0) ? (beat_next == length[14:6]) : (beat == length[14:6]);
  endfunction

  // Byte enables of a beat from the response flag, the end-of-PDU flag and
  // the low six bits of the PDU length, so the skid keeps eight bits for them.
  // The bound is split into eighths, so that each enable is one AND-OR of
  // two small decodes rather than a compare.
  function automatic logic [63:0] beat_keep(input logic [7:0] code);
    logic [7:0] high_above;
    logic [7:0] high_equal;
    logic [7:0] low_above;
    for (int k = 0; k < 8; k++) begin
      high_above[k] = code[5:3] > 3'(k);
      high_equal[k] = code[5:3] == 3'(k);
      low_above[k] = code[2:0] > 3'(k);
    end
    for (int i = 0; i < 64; i++) begin
      if (code[7]) begin
        beat_keep[i] = i < 24;
      end else begin
        beat_keep[i] = !code[6] | (code[5:0] == 6'd0) | high_above[i / 8] | (high_equal[i / 8] & low_above[i % 8]);
      end
    end
  endfunction

  // Byte enables of a beat that ends its PDU, from the low six bits of the
  // packet length, byte 0 aside because it is always sent.
  function automatic logic [63:1] end_keep(input logic [5:0] packet);
    for (int i = 1; i < 64; i++) begin
      end_keep[i] = (packet == 6'd0) | (packet > 6'(i));
    end
  endfunction

  // grant queue
  assign tail_next = tail_q + {{INDEX_BITS{1'b0}}, gnt_valid};
  assign free_advance = (free_ptr_q != asm_ptr_q) & (free_ptr_q != rd_ptr_q);
  assign free_next = free_ptr_q + {{INDEX_BITS{1'b0}}, free_advance};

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

  // Context reads, straight from the grant when nothing older waits. The
  // oldest waiting slot is prepared in registers for both outcomes of the
  // previous request, and the registered acceptance picks one. Each is held
  // as zero when no slot waits, so the granted slot, which arrives late
  // from the table, passes a single AND-OR gate on its way to the context
  // store. ctx_tx_ready comes late from the store's bank arbitration and
  // reaches only the flop that records it.
  assign ctx_ptr = ctx_base_q + {{INDEX_BITS{1'b0}}, ctx_took_q};
  assign ctx_pending = ctx_took_q ? ctx_pending_taken_q : ctx_pending_kept_q;
  assign ctx_held = ctx_took_q ? ctx_held_taken_q : ctx_held_kept_q;
  assign ctx_use_grant = ctx_took_q ? !ctx_pending_taken_q : !ctx_pending_kept_q;
  assign ctx_tx_valid = ctx_pending | gnt_valid;
  assign ctx_tx_slot = ctx_held | (gnt_slot & {11{ctx_use_grant}});
  assign ctx_take = ctx_tx_valid & ctx_tx_ready;

  assign ctx_ptr_inc = ctx_ptr + {{INDEX_BITS{1'b0}}, 1'b1};
  assign ctx_at = ctx_ptr[INDEX_BITS-1:0];
  assign ctx_after = ctx_at + INDEX_BITS'(1);

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      ctx_base_q <= '0;
      ctx_took_q <= 1'b0;
      ctx_pending_kept_q <= 1'b0;
      ctx_pending_taken_q <= 1'b0;
    end else begin
      ctx_base_q <= ctx_ptr;
      ctx_took_q <= ctx_take;
      ctx_pending_kept_q <= ctx_ptr != tail_next;
      ctx_pending_taken_q <= ctx_ptr_inc != tail_next;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q | (ctx_ptr == tail_next)) begin
      ctx_held_kept_q <= '0;
    end else if (gnt_valid & (tail_q[INDEX_BITS-1:0] == ctx_at)) begin
      ctx_held_kept_q <= gnt_slot;
    end else begin
      ctx_held_kept_q <= gq_slot[ctx_at];
    end
    if (!sched_rst_q | (ctx_ptr_inc == tail_next)) begin
      ctx_held_taken_q <= '0;
    end else if (gnt_valid & (tail_q[INDEX_BITS-1:0] == ctx_after)) begin
      ctx_held_taken_q <= gnt_slot;
    end else begin
      ctx_held_taken_q <= gq_slot[ctx_after];
    end
  end

  always_ff @(posedge sched_clk) begin
    ctx_entry_q1 <= ctx_at;
    ctx_entry_q2 <= ctx_entry_q1;
  end

  assign land = ctx_entry_q2;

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

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic grant_clk;
    logic context_clk;

    txs_clock_gate u_gate_grant (
      .clk         (sched_clk),
      .enable      (gnt_valid & (tail_q[INDEX_BITS-1:0] == INDEX_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    txs_clock_gate u_gate_context (
      .clk         (sched_clk),
      .enable      (ctx_tx_rvalid & (land == INDEX_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    logic [10:0] slot_q;
    logic [7:0]  unit_q;
    logic [9:0]  queue_q;
    logic [2:0]  pdu_q;
    logic [15:0] cid_q;
    logic [7:0]  conn_q;
    logic [31:0] offset_q;
    logic [14:0] length_q;
    logic        resp_q;

    always_ff @(posedge grant_clk) begin
      slot_q <= gnt_slot;
      unit_q <= gnt_unit;
      queue_q <= gnt_queue;
      pdu_q <= gnt_pdu;
    end

    always_ff @(posedge context_clk) begin
      cid_q <= ctx_tx_rdata[CTX_CID_LSB +: 16];
      conn_q <= ctx_tx_rdata[CTX_CONN_LSB +: CONN_BITS];
      offset_q <= ctx_tx_rdata[CTX_OFFSET_LSB +: 32];
      length_q <= ctx_tx_rdata[CTX_LENGTH_LSB +: LENGTH_BITS];
      resp_q <= ctx_tx_rdata[CTX_RESP_BIT];
    end

    assign gq_slot[e] = slot_q;
    assign gq_unit[e] = unit_q;
    assign gq_queue[e] = queue_q;
    assign gq_pdu[e] = pdu_q;
    assign gq_cid[e] = cid_q;
    assign gq_conn[e] = conn_q;
    assign gq_offset[e] = offset_q;
    assign gq_length[e] = length_q;
    assign gq_resp[e] = resp_q;
  end

  // Reader. It fills the request register one beat ahead of the read, so
  // the macro ports see only flops and the bank select. A beat is read once
  // the buffer has room for it and every beat before it, which holds a
  // credit from the read until the beat leaves the buffer.
  assign credit_ok = credit_q != 3'd0;
  assign fire = req_valid_q & credit_ok;
  assign bypass = gnt_valid & !rd_exists & !req_valid_q & credit_ok;
  assign rd_slot_free = !req_valid_q | fire;

  // The reader's entry and the one after it. A length is known from the
  // cycle after its context lands, which keeps the landing context word off
  // the reader's registers. The first beat of a command granted to an idle
  // reader goes without it.
  assign rd = rd_ptr_q[INDEX_BITS-1:0];
  assign after = rd + INDEX_BITS'(1);
  assign rd_exists = rd_ptr_q != tail_q;
  assign after_exists = (rd_ptr_q + {{INDEX_BITS{1'b0}}, 1'b1}) != tail_q;
  assign rd_known = gq_known_q[rd];
  assign after_known = after_exists & gq_known_q[after];
  assign rd_length = gq_length[rd];
  assign after_length = gq_length[after];
  assign rd_beat_next = rd_beat_q + 9'd1;
  assign rd_first = rd_beat_q == 9'd0;

  // A first beat requested before the length was known may have been the
  // only one. Its unit is then freed without a read, once that request has
  // gone to the macro, and the next entry is taken up in the same cycle,
  // from the grant itself if it is being granted now.
  assign rd_over = rd_exists & (rd_beat_q == 9'd1) & rd_known & (rd_length <= 15'd64);
  assign rd_drop = rd_over & rd_slot_free;

  always_comb begin
    if (rd_over) begin
      go_first = 1'b1;
      go_beat = 9'd0;
      go_exists = after_exists | gnt_valid;
      go_known = after_known;
      go_last = after_known & (after_length <= 15'd64);
      go_unit = after_exists ? gq_unit[after] : gnt_unit;
      go_slot = after_exists ? gq_slot[after] : gnt_slot;
    end else begin
      go_first = rd_first;
      go_beat = rd_beat_q;
      go_exists = rd_exists;
      go_known = rd_known;
      go_last = rd_known & is_last_beat(rd_beat_q, rd_beat_next, rd_length);
      go_unit = rd_first ? gq_unit[rd] : rd_unit_q;
      go_slot = gq_slot[rd];
    end
  end

  assign rd_gen = go_exists & (go_first | go_known) & rd_slot_free;
  assign stg_link_unit = rd_unit_q;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      rd_ptr_q <= '0;
      rd_beat_q <= 9'd0;
      req_valid_q <= 1'b0;
      req_free_q <= 1'b0;
      req_clear_q <= 1'b0;
      credit_q <= 3'(BUFFER_DEPTH);
    end else begin
      rd_ptr_q <= rd_ptr_q + {{INDEX_BITS-1{1'b0}}, rd_drop & rd_gen & go_last, rd_drop ^ (rd_gen & go_last)};
      if (rd_gen) begin
        rd_beat_q <= go_last ? 9'd0 : go_beat + 9'd1;
      end else if (rd_drop) begin
        rd_beat_q <= 9'd0;
      end else if (bypass) begin
        rd_beat_q <= 9'd1;
      end
      if (rd_gen) begin
        req_valid_q <= 1'b1;
        req_free_q <= go_last | (go_beat[1:0] == 2'd3);
        req_clear_q <= go_first;
      end else if (fire) begin
        req_valid_q <= 1'b0;
      end
      credit_q <= credit_q - {2'd0, fire | bypass} + {2'd0, buf_pop};
    end
  end

  // The unit register moves on to the link when the last beat of a unit is
  // requested, so a freed unit's link is never read again.
  always_ff @(posedge sched_clk) begin
    if (bypass) begin
      rd_unit_q <= gnt_unit;
      rd_base_q <= gnt_unit[1:0];
    end else if (rd_gen) begin
      rd_unit_q <= (go_beat[1:0] == 2'd3) ? stg_link_next : go_unit;
      if (go_first) begin
        rd_base_q <= go_unit[1:0];
      end
    end
    if (rd_gen) begin
      req_bank_q <= go_first ? go_unit[1:0] : rd_base_q + go_beat[1:0];
      req_row_q <= go_unit;
      req_slot_q <= go_slot;
    end
  end

  assign stg_rd_valid = fire | bypass;
  assign stg_rd_bank = req_valid_q ? req_bank_q : gnt_unit[1:0];
  assign stg_rd_row = req_valid_q ? req_row_q : gnt_unit;

  // units are freed and flags cleared once the read has gone to the macro
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      free_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      free_q <= (fire & req_free_q) | rd_drop;
      clear_q <= (fire & req_clear_q) | bypass;
    end
  end

  always_ff @(posedge sched_clk) begin
    free_unit_q <= rd_drop ? rd_unit_q : req_row_q;
    clear_slot_q <= bypass ? gnt_slot : req_slot_q;
  end

  assign stg_free_valid = free_q;
  assign stg_free_unit = free_unit_q;
  assign stg_clear_valid = clear_q;
  assign stg_clear_slot = clear_slot_q;

  // landed beats
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      buf_wr_ptr_q <= 2'd0;
      buf_count_q <= 3'd0;
    end else begin
      buf_wr_ptr_q <= buf_wr_ptr_q + {1'b0, stg_rd_rvalid};
      buf_count_q <= buf_count_q + {2'd0, stg_rd_rvalid} - {2'd0, buf_pop};
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_beat
    logic gated_clk;
    logic [511:0] data_q;

    txs_clock_gate u_gate (
      .clk         (sched_clk),
      .enable      (stg_rd_rvalid & (buf_wr_ptr_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= stg_rd_data;
    end

    assign beat_data_q[e] = data_q;
  end

  // Every 64-bit lane of the payload select has a copy of the read pointer.
  always_ff @(posedge sched_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!sched_rst_q) begin
        lane_pop_ptr_q[l] <= 2'd0;
      end else begin
        lane_pop_ptr_q[l] <= lane_pop_ptr_q[l] + {1'b0, buf_pop};
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      payload[64*l +: 64] = beat_data_q[lane_pop_ptr_q[l]][64*l +: 64];
    end
  end

  // Assembler. Its registers always describe the PDU being sent; a command's
  // first PDU is loaded from the queue entry as the previous command ends,
  // or from the landing registers in the cycle after its context lands.
  assign is_resp = asm_resp_q;
  assign use_payload = land_fresh_q ? land_data_q : asm_use_q;
  assign emit = asm_valid_q & (!use_payload | (buf_count_q != 3'd0)) & !asm_skid_q;
  assign buf_pop = emit & use_payload;

  // A first beat that ends its PDU always ends the last one, so the end of a
  // command needs no length compare in the cycle after a landing.
  assign pdu_end = land_fresh_q ? land_short_q : asm_end_q;
  assign end_last = land_fresh_q | asm_last_pdu_q;
  assign to_resp = pdu_end & end_last & cmd_resp_flag;
  assign cmd_end = is_resp | (pdu_end & end_last & !cmd_resp_flag);
  assign next_pdu = pdu_end & !end_last;

  assign load_ptr = load_ptr_q;
  assign ld = load_ptr[INDEX_BITS-1:0];
  assign load_landing = ctx_tx_rvalid & land_load_q;
  assign load_ready = (load_ptr != tail_q) & (gq_known_q[ld] | load_landing);
  assign load = load_ready & (!asm_valid_q | (emit & cmd_end));
  assign asm_new = load | (emit & next_pdu);

  // A command is loaded from its queue entry. When its context word lands in
  // the load cycle, the entry is not yet written and the word arrives late
  // from the context store's bank select, so the word is only taken into the
  // landing registers. The output beat then uses them in the next cycle, the
  // registers below are loaded from them at its end, and the first beat
  // still goes out in that cycle.
  // The entry is picked by one-hot copies of the load pointer, one for the
  // command fields and one for the PDU fields, so that no pointer bit drives
  // the selects of all 96 bits.
  always_comb begin
    ld_slot = '0;
    ld_queue = '0;
    ld_cid = '0;
    ld_conn = '0;
    ld_resp = 1'b0;
    ld_pdu = '0;
    ld_offset = '0;
    ld_length = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      ld_slot = ld_slot | (gq_slot[e] & {11{load_cmd_q[e]}});
      ld_queue = ld_queue | (gq_queue[e] & {10{load_cmd_q[e]}});
      ld_cid = ld_cid | (gq_cid[e] & {16{load_cmd_q[e]}});
      ld_conn = ld_conn | (gq_conn[e] & {8{load_cmd_q[e]}});
      ld_resp = ld_resp | (gq_resp[e] & load_cmd_q[e]);
      ld_pdu = ld_pdu | (gq_pdu[e] & {3{load_pdu_q[e]}});
      ld_offset = ld_offset | (gq_offset[e] & {32{load_pdu_q[e]}});
      ld_length = ld_length | (gq_length[e] & {15{load_pdu_q[e]}});
    end
  end

  assign ld_pdu_bytes = 14'd512 << ld_pdu;
  assign ld_above_mask = ~(({1'b0, ld_pdu_bytes} << 1) - 15'd1);
  assign ld_below_mask = {1'b0, ld_pdu_bytes} - 15'd1;

  // Only the size of the first PDU and whether it is the last depend on the
  // length compare, and the beat counts follow from the size's bits. The
  // first PDU is 40 bytes or shorter only when the whole command is, so its
  // first-beat flags come from the length alone.
  assign ld_over = exceeds(ld_length, {1'b0, ld_pdu_bytes}, ld_above_mask, ld_below_mask);
  assign ld_size = ld_over ? ld_pdu_bytes : ld_length[13:0];
  assign ld_packet = ld_over ? (ld_pdu_bytes | 14'd24) : (ld_length[13:0] + 14'd24);
  assign ld_single = ld_length <= 15'd40;
  assign ld_any_data = ld_length != 15'd0;

  // 512-byte blocks of the command, for the charge back of its fetch credit
  assign ld_blocks = ld_length[14:9] + {5'd0, ld_length[8:0] != 9'd0};

  // landing registers
  logic land_clk;

  txs_clock_gate u_gate_land (
    .clk         (sched_clk),
    .enable      (ctx_tx_rvalid),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_cid_q <= ctx_tx_rdata[CTX_CID_LSB +: 16];
    land_conn_q <= ctx_tx_rdata[CTX_CONN_LSB +: CONN_BITS];
    land_offset_q <= ctx_tx_rdata[CTX_OFFSET_LSB +: 32];
    land_length_q <= ctx_tx_rdata[CTX_LENGTH_LSB +: LENGTH_BITS];
    land_resp_q <= ctx_tx_rdata[CTX_RESP_BIT];
    land_short_q <= ctx_tx_rdata[CTX_SHORT_BIT];
    land_data_q <= ctx_tx_rdata[CTX_DATA_BIT];
  end

  // The first-beat flags come with the word from the intake, so that the
  // emit and end-of-PDU logic sees only a select of flops in that cycle.
  // The word arrives too late for any logic in its own cycle, so the length
  // compare, the packet sum and the first beat's byte enables are made from
  // the landing registers in the next one. The compare takes the size and
  // masks loaded with the command, which is the landing one whenever the
  // registers are used.
  assign land_over = exceeds(land_length_q, {1'b0, asm_pdu_bytes_q}, asm_above_mask_q, asm_below_mask_q);
  assign land_plus = land_length_q[13:0] + 14'd24;
  assign land_size = land_over ? asm_pdu_bytes_q : land_length_q[13:0];
  assign land_packet = land_over ? (asm_pdu_bytes_q | 14'd24) : land_plus;
  assign land_blocks = land_length_q[14:9] + {5'd0, land_length_q[8:0] != 9'd0};

  assign cmd_conn = land_fresh_q ? land_conn_q : asm_conn_q;
  assign cmd_blocks = land_fresh_q ? land_blocks : asm_blocks_q;
  assign cmd_resp_flag = land_fresh_q ? land_resp_q : asm_resp_flag_q;
  assign pdu_size = land_fresh_q ? land_size : asm_size_q;
  assign pdu_packet = land_fresh_q ? land_packet : asm_packet_q;
  assign pdu_last = land_fresh_q ? !land_over : asm_last_pdu_q;

  // The header lanes take the same fields through their own copies of the
  // landing flag. LAST_PDU goes only on the last data PDU of a command with
  // a response, because a command without one is a part of a split read
  // that another part follows. The response flags are flops, so the late
  // length compare still passes one gate.
  assign head_last = lane_fresh_q[0] ? (!land_over & land_resp_q) : (asm_last_pdu_q & asm_resp_flag_q);
  assign head_packet = lane_fresh_q[0] ? land_packet : asm_packet_q;
  assign head_cid = lane_fresh_q[1] ? land_cid_q : asm_cid_q;
  assign head_offset = lane_fresh_q[1] ? land_offset_q : asm_offset_q;
  assign head_size = lane_fresh_q[2] ? land_size : asm_size_q;

  // Flags of the second beat after a landing. A first PDU cut at the PDU
  // size is at least 512 bytes, so only a command that fits in one PDU
  // needs its length decoded, and the compare only picks the result.
  assign land_end_next = ((land_length_q[5:0] >= 6'd41) ? 8'd0 : 8'd1) == land_length_q[13:6];
  assign land_use_next = ((land_length_q[5:0] != 6'd0) ? 8'd0 : 8'd1) < land_length_q[13:6];

  // The entry to load next is kept in a register beside the pointer and
  // valid bit that it follows, with its one-hot copies and its match with
  // the landing entry. The output side has its own copy of the response
  // flag, which keeps the assembler's copy next to the load decision.
  assign asm_ptr_next = asm_ptr_q + {{INDEX_BITS{1'b0}}, emit & cmd_end};
  assign asm_valid_next = load | (asm_valid_q & !(emit & cmd_end));
  assign load_ptr_d = asm_valid_next ? asm_ptr_next + {{INDEX_BITS{1'b0}}, 1'b1} : asm_ptr_next;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      asm_ptr_q <= '0;
      asm_valid_q <= 1'b0;
      asm_resp_q <= 1'b0;
      beat_resp_q <= 1'b0;
      land_fresh_q <= 1'b0;
      load_ptr_q <= '0;
      load_cmd_q <= QUEUE_DEPTH'(1);
      load_pdu_q <= QUEUE_DEPTH'(1);
      land_load_q <= ctx_entry_q1 == '0;
      lane_fresh_q <= '0;
      lane_resp_q <= '0;
    end else begin
      land_fresh_q <= load & load_landing;
      asm_ptr_q <= asm_ptr_next;
      asm_valid_q <= asm_valid_next;
      load_ptr_q <= load_ptr_d;
      load_cmd_q <= QUEUE_DEPTH'(1) << load_ptr_d[INDEX_BITS-1:0];
      load_pdu_q <= QUEUE_DEPTH'(1) << load_ptr_d[INDEX_BITS-1:0];
      land_load_q <= ctx_entry_q1 == load_ptr_d[INDEX_BITS-1:0];
      lane_fresh_q <= {LANES{load & load_landing}};
      if (load) begin
        asm_resp_q <= 1'b0;
        beat_resp_q <= 1'b0;
        lane_resp_q <= '0;
      end else if (emit) begin
        asm_resp_q <= to_resp;
        beat_resp_q <= to_resp;
        lane_resp_q <= {LANES{to_resp}};
      end
    end
  end

  // command and PDU registers
  logic command_clk;
  logic load_clk;
  logic pdu_clk;

  txs_clock_gate u_gate_command (
    .clk         (sched_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  txs_clock_gate u_gate_load (
    .clk         (sched_clk),
    .enable      (load | land_fresh_q),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  txs_clock_gate u_gate_pdu (
    .clk         (sched_clk),
    .enable      (asm_new | land_fresh_q),
    .test_enable (scan_en),
    .gated_clk   (pdu_clk)
  );

  always_ff @(posedge command_clk) begin
    asm_slot_q <= ld_slot;
    asm_queue_q <= ld_queue;
    asm_pdu_bytes_q <= ld_pdu_bytes;
    asm_above_mask_q <= ld_above_mask;
    asm_below_mask_q <= ld_below_mask;
  end

  always_ff @(posedge load_clk) begin
    asm_cid_q <= load ? ld_cid : land_cid_q;
    asm_conn_q <= load ? ld_conn : land_conn_q;
    asm_blocks_q <= load ? ld_blocks : land_blocks;
    asm_resp_flag_q <= load ? ld_resp : land_resp_q;
  end

  always_ff @(posedge pdu_clk) begin
    if (load) begin
      asm_size_q <= ld_size;
      asm_packet_q <= ld_packet;
      asm_last_pdu_q <= !ld_over;
      asm_offset_q <= ld_offset;
      asm_remain_q <= ld_length;
    end else if (land_fresh_q) begin
      asm_size_q <= land_size;
      asm_packet_q <= land_packet;
      asm_last_pdu_q <= !land_over;
      asm_offset_q <= land_offset_q;
      asm_remain_q <= land_length_q;
    end else begin
      asm_size_q <= next_size_q;
      asm_packet_q <= next_packet_q;
      asm_last_pdu_q <= next_last_q;
      asm_offset_q <= next_offset_q;
      asm_remain_q <= remain_after_q;
    end
  end

  // Byte enables of the PDU's last beat, decoded as its packet length is
  // loaded. A short first beat uses those of the landing registers instead.
  always_ff @(posedge pdu_clk) begin
    if (load) begin
      end_keep_q <= end_keep(ld_packet[5:0]);
    end else if (land_fresh_q) begin
      end_keep_q <= end_keep(land_packet[5:0]);
    end else begin
      end_keep_q <= end_keep(next_packet_q[5:0]);
    end
  end

  // Whether the current beat ends its PDU and whether it carries payload
  // are kept in flops, one beat ahead of the beat counter. A PDU of s bytes
  // takes (s + 87) / 64 beats, s / 64 + 1 or + 2, and carries payload in
  // (s + 63) / 64 of them, s / 64 or s / 64 + 1.
  always_comb begin
    end_next = asm_end_q;
    use_next = asm_use_q;
    if (asm_new) begin
      end_next = load ? ld_single : (next_size_q <= 14'd40);
      use_next = load ? ld_any_data : (next_size_q != 14'd0);
    end else if (emit & land_fresh_q) begin
      end_next = !to_resp & !land_over & land_end_next;
      use_next = !to_resp & (land_over | land_use_next);
    end else if (emit) begin
      end_next = !to_resp & ((asm_short ? asm_beat_q : asm_beat_q + 8'd1) == asm_size_q[13:6]);
      use_next = !to_resp & ((asm_partial ? asm_beat_q : asm_beat_q + 8'd1) < asm_size_q[13:6]);
    end else if (land_fresh_q) begin
      end_next = land_short_q;
      use_next = land_data_q;
    end
  end

  // Each lane of the output beat has its own copies of these flags.
  always_ff @(posedge sched_clk) begin
    asm_end_q <= end_next;
    asm_use_q <= use_next;
    lane_end_q <= {LANES{end_next}};
    lane_use_q <= {(LANES-FRONT_LANES){use_next}};
    if (asm_new) begin
      asm_beat_q <= 8'd0;
      asm_first_q <= 1'b1;
      lane_first_q <= '1;
    end else if (emit) begin
      asm_beat_q <= asm_beat_q + 8'd1;
      asm_first_q <= 1'b0;
      lane_first_q <= '0;
    end
  end

  assign asm_short = asm_size_q[5:0] >= 6'd41;
  assign asm_partial = asm_size_q[5:0] != 6'd0;

  // The next PDU is prepared over two cycles, the remaining length and the
  // low half of the offset first. This is safe because a PDU that is not the
  // last one lasts at least nine beats.
  always_ff @(posedge sched_clk) begin
    remain_after_q <= asm_remain_q - {1'b0, asm_pdu_bytes_q};
    offset_low_q <= {1'b0, asm_offset_q[15:0]} + {3'd0, asm_pdu_bytes_q};
  end

  always_ff @(posedge sched_clk) begin
    next_size_q <= (remain_after_q > {1'b0, asm_pdu_bytes_q}) ? asm_pdu_bytes_q : remain_after_q[13:0];
    next_packet_q <= (remain_after_q > {1'b0, asm_pdu_bytes_q}) ? (asm_pdu_bytes_q | 14'd24) : (remain_after_q[13:0] + 14'd24);
    next_last_q <= remain_after_q <= {1'b0, asm_pdu_bytes_q};
    next_offset_q <= {asm_offset_q[31:16] + {15'd0, offset_low_q[16]}, offset_low_q[15:0]};
  end

  // carry of the last 24 bytes of each payload beat
  logic carry_clk;

  txs_clock_gate u_gate_carry (
    .clk         (sched_clk),
    .enable      (buf_pop),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_q <= payload[511:320];
  end

  // header and capsule
  always_comb begin
    header = '0;
    header[7:0] = 8'h07;
    header[15:8] = head_last ? 8'h04 : 8'h00;
    header[23:16] = 8'd24;
    header[31:24] = 8'd24;
    header[63:32] = 32'(head_packet);
    header[79:64] = head_cid;
    header[127:96] = head_offset;
    header[159:128] = 32'(head_size);
    capsule = '0;
    capsule[7:0] = 8'h05;
    capsule[23:16] = 8'd24;
    capsule[63:32] = 32'd24;
    capsule[159:144] = 16'(asm_queue_q);
    capsule[175:160] = asm_cid_q;
  end

  // Output beat, built lane by lane. Every select and byte enable that
  // reaches the 512 data bits comes from a flop of its own 64-bit lane,
  // decided a cycle ahead. The first beat after a landing decodes its byte
  // enables from the landing registers.
  always_comb begin
    for (int i = 24; i < 64; i++) begin
      land_keep[i] = !land_short_q | (land_length_q[5:0] > 6'(i - 24));
    end
  end

  assign fresh_keep = {land_keep, 24'hffffff};
  assign last_keep = {end_keep_q, 1'b1};

  always_comb begin
    for (int l = 0; l < FRONT_LANES; l++) begin
      if (lane_resp_q[l]) begin
        front[64*l +: 64] = capsule[64*l +: 64];
      end else if (lane_first_q[l]) begin
        front[64*l +: 64] = header[64*l +: 64];
      end else begin
        front[64*l +: 64] = carry_q[64*l +: 64];
      end
    end
    for (int l = FRONT_LANES; l < LANES; l++) begin
      if (lane_fresh_q[l] ? land_data_q : lane_use_q[l]) begin
        body[64*(l-FRONT_LANES) +: 64] = payload[64*(l-FRONT_LANES) +: 64];
      end else begin
        body[64*(l-FRONT_LANES) +: 64] = '0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (lane_fresh_q[i / 8]) begin
        keep[i] = fresh_keep[i];
      end else if (lane_resp_q[i / 8]) begin
        keep[i] = i < 24;
      end else begin
        keep[i] = !lane_end_q[i / 8] | last_keep[i];
      end
      byte_mask[8*i +: 8] = {8{keep[i]}};
    end
    beat_data = {body, front} & byte_mask;
    keep_code = {beat_resp_q, pdu_end, pdu_packet[5:0]};
    beat_side = {cmd_blocks, cmd_end, asm_slot_q, pdu_end & !beat_resp_q, beat_resp_q};
  end

  // Output register and skid. The assembler sees only the skid's valid bit,
  // so tx_tready, which arrives late and far from the assembler, reaches no
  // more than the enables of these two registers, the copies of that bit and
  // the transfer flop. A beat goes to the output register when it is empty
  // or being taken, and to the skid otherwise. The skid goes first once the
  // port takes a beat.
  assign xfer = tx_tvalid & tx_tready;
  assign out_take = !tx_tvalid | tx_tready;
  assign out_load = out_take & (skid_valid_q | emit);
  assign skid_load = !out_take & emit;

  // tx_tlast is framing, so it is reset with tx_tvalid and kept off the gated clock.
  // The assembler has its own copy of the skid's valid bit.
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      tx_tvalid <= 1'b0;
      tx_tlast <= 1'b0;
      skid_valid_q <= 1'b0;
      asm_skid_q <= 1'b0;
      skid_last_q <= 1'b0;
      lane_skid_q <= '0;
    end else begin
      tx_tvalid <= !out_take | skid_valid_q | emit;
      skid_valid_q <= !out_take & (skid_valid_q | emit);
      asm_skid_q <= !out_take & (asm_skid_q | emit);
      lane_skid_q <= {LANES{!out_take & (skid_valid_q | emit)}};
      if (out_load) begin
        tx_tlast <= skid_valid_q ? skid_last_q : (pdu_end | beat_resp_q);
      end
      if (skid_load) begin
        skid_last_q <= pdu_end | beat_resp_q;
      end
    end
  end

  logic out_clk;
  logic skid_clk;

  txs_clock_gate u_gate_out (
    .clk         (sched_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  txs_clock_gate u_gate_skid (
    .clk         (sched_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // The data and byte enables are held inverted in both registers. The
  // kit's flops have only an inverting output, so the port and the select
  // then need no inverter of their own on each of the 576 bits.
  assign skid_keep = beat_keep(skid_code_q);

  always_ff @(posedge out_clk) begin
    for (int l = 0; l < LANES; l++) begin
      out_data_n_q[64*l +: 64] <= lane_skid_q[l] ? skid_data_n_q[64*l +: 64] : ~beat_data[64*l +: 64];
      out_keep_n_q[8*l +: 8] <= lane_skid_q[l] ? ~skid_keep[8*l +: 8] : ~keep[8*l +: 8];
    end
    tx_tuser <= skid_valid_q ? skid_user_q : cmd_conn;
    side_q <= skid_valid_q ? skid_side_q : beat_side;
  end

  assign tx_tdata = ~out_data_n_q;
  assign tx_tkeep = ~out_keep_n_q;

  always_ff @(posedge skid_clk) begin
    skid_data_n_q <= ~beat_data;
    skid_code_q <= keep_code;
    skid_user_q <= cmd_conn;
    skid_side_q <= beat_side;
  end

  // Events of a transferred beat. One flop takes the transfer, and the beat's
  // event data is taken while it waits in the output register, so tx_tready
  // reaches no other flop here. The data only matters with the pulses.
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      xfer_q <= 1'b0;
    end else begin
      xfer_q <= xfer;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (tx_tvalid) begin
      txc_conn <= tx_tuser;
      rel_slot <= side_q[12:2];
      event_pdu_q <= side_q[1];
      event_resp_q <= side_q[0];
      event_end_q <= side_q[13];
      rel_blocks <= side_q[19:14];
    end
  end

  assign txc_valid = xfer_q;
  assign cnt_tx_beat = xfer_q;
  assign cnt_pdu = xfer_q & event_pdu_q;
  assign cnt_resp = xfer_q & event_resp_q;
  assign rel_valid = xfer_q & event_end_q;

  // checks
  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!gnt_valid | ((tail_q - free_ptr_q) < (INDEX_BITS+1)'(QUEUE_DEPTH)));
      assert (!stg_rd_rvalid | (buf_count_q != 3'(BUFFER_DEPTH)) | buf_pop);
      assert (credit_q <= 3'(BUFFER_DEPTH));
      assert (!(fire & bypass));
      assert (!(fire & req_free_q & rd_drop));
      assert (!skid_valid_q | tx_tvalid);
      assert (!(emit & skid_valid_q));
      assert (ctx_pending == (ctx_ptr != tail_q));
      assert (load_ptr_q == (asm_valid_q ? asm_ptr_q + {{INDEX_BITS{1'b0}}, 1'b1} : asm_ptr_q));
      assert (!(load & !load_landing) | (ld_over == (ld_length > {1'b0, ld_pdu_bytes})));
      assert (!land_fresh_q | (land_over == (land_length_q > {1'b0, asm_pdu_bytes_q})));
      assert (!asm_valid_q | (asm_below_mask_q == {1'b0, asm_pdu_bytes_q} - 15'd1));
      assert (!asm_valid_q | (asm_above_mask_q == ~(({1'b0, asm_pdu_bytes_q} << 1) - 15'd1)));
      assert (!land_fresh_q | (land_short_q == (land_length_q <= 15'd40)));
      assert (!land_fresh_q | (land_data_q == (land_length_q != 15'd0)));
      assert (!asm_valid_q | !pdu_end | (end_last == pdu_last));
      assert (!land_fresh_q | (asm_beat_q == 8'd0));
      assert (!ctx_pending | (ctx_held == gq_slot[ctx_at]));
      assert (ctx_pending | (ctx_held == '0));
      assert (ctx_use_grant == !ctx_pending);
      assert (!rd_known | (is_last_beat(rd_beat_q, rd_beat_next, rd_length) == (rd_beat_q == 9'((rd_length - 15'd1) >> 6))));
      assert (!asm_valid_q | (pdu_packet == pdu_size + 14'd24));
      assert (!asm_valid_q | (asm_first_q == (asm_beat_q == 8'd0)));
      assert (lane_skid_q == {LANES{skid_valid_q}});
      assert (asm_skid_q == skid_valid_q);
      assert (beat_resp_q == asm_resp_q);
      assert (load_cmd_q == QUEUE_DEPTH'(1) << ld);
      assert (load_pdu_q == QUEUE_DEPTH'(1) << ld);
      assert (land_load_q == (land == ld));
      assert (lane_fresh_q == {LANES{land_fresh_q}});
      assert (lane_resp_q == {LANES{asm_resp_q}});
      assert (!asm_valid_q | (lane_end_q == {LANES{asm_end_q}}));
      assert (!asm_valid_q | (lane_use_q == {(LANES-FRONT_LANES){asm_use_q}}));
      assert (!asm_valid_q | (lane_first_q == {FRONT_LANES{asm_first_q}}));
      for (int l = 1; l < LANES; l++) begin
        assert (lane_pop_ptr_q[l] == lane_pop_ptr_q[0]);
      end
      assert (!asm_valid_q | (keep == beat_keep(keep_code)));
      assert (!asm_valid_q | (pdu_end == (!asm_resp_q & (asm_beat_q == 8'((pdu_size + 14'd87) >> 6) - 8'd1))));
      assert (!asm_valid_q | (use_payload == (!asm_resp_q & (asm_beat_q < 8'((pdu_size + 14'd63) >> 6)))));
    end
  end

endmodule
