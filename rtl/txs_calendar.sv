// Calendar: 512 buckets of 2^12 tag units, each a list of queues in the
// order they entered it, with head and tail in two 256x32 banks (bucket b in
// bank b[0], row b[8:1]) and the links in the queue words. A 512-bit
// occupancy map finds the lowest bucket, counted from 255 buckets behind
// V's bucket so that queues V has passed come first. The head of the lowest
// bucket is popped into a FIFO of complete entries for the table.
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
  output logic [8:0]            cal_low_bucket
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

  // prefetch FIFO
  logic [2:0] pf_count;
  logic [2:0] pops_q;

  txs_sched_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (PF_DEPTH)
  ) u_prefetch (
    .clk       (sched_clk),
    .rst_q     (sched_rst_q),
    .scan_en   (scan_en),
    .push      (cal_pf_valid),
    .push_data (cal_pf_entry),
    .pop       (pf_pop),
    .not_empty (pf_valid),
    .head      (pf_entry),
    .count     (pf_count)
  );

  // space was reserved when the pop was asked for
  assign cal_pf_ready = 1'b1;

  // bucket operations, one at a time
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_WAIT = 3'd1;
  localparam logic [2:0] S_DATA = 3'd2;
  localparam logic [2:0] S_LINK = 3'd3;
  localparam logic [2:0] S_POP = 3'd4;
  localparam logic [2:0] S_REPLY = 3'd5;

  logic [2:0]  state_q;
  logic        is_pop_q;
  logic        prefer_pop_q;
  logic [8:0]  bucket_q;
  logic [9:0]  queue_q;
  logic [9:0]  head_q;
  logic [9:0]  tail_q;

  logic [31:0] bucket_rdata [2];
  logic [31:0] word;
  logic        start_ins;
  logic        start_pop;
  logic        pop_ok;
  logic [8:0]  ins_bucket;

  assign ins_bucket = cal_ins_tag[20:12];
  assign pop_ok = map_any_q & occ_q[map_low_q] & ((pf_count + pops_q) < 3'(PF_DEPTH));
  assign start_pop = (state_q == S_IDLE) & pop_ok & (prefer_pop_q | ~cal_ins_valid);
  assign start_ins = (state_q == S_IDLE) & cal_ins_valid & ~start_pop;
  assign cal_ins_ready = start_ins;
  assign word = bucket_rdata[bucket_q[0]];

  // bank access
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr;
  logic [31:0] bank_wdata;
  logic        wr_now;
  logic [8:0]  wr_bucket;
  logic        rd_now;
  logic [8:0]  rd_bucket;

  always_comb begin
    wr_now = 1'b0;
    wr_bucket = bucket_q;
    rd_now = 1'b0;
    rd_bucket = bucket_q;
    if (start_ins && !occ_q[ins_bucket]) begin
      wr_now = 1'b1;
      wr_bucket = ins_bucket;
    end else if (start_ins) begin
      rd_now = 1'b1;
      rd_bucket = ins_bucket;
    end else if (start_pop) begin
      rd_now = 1'b1;
      rd_bucket = map_low_q;
    end else if (state_q == S_DATA && !is_pop_q) begin
      wr_now = 1'b1;
    end else if (state_q == S_REPLY && cal_qsv_rvalid && head_q != tail_q) begin
      wr_now = 1'b1;
    end
  end

  // An insert uses its own bucket's row whether it writes or reads, and
  // write data only matters in a write, so neither waits for the bucket's
  // occupancy bit.
  logic [8:0] use_bucket;

  assign use_bucket = start_ins ? ins_bucket : start_pop ? map_low_q : bucket_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bank_ce[m] = (wr_now | rd_now) & (use_bucket[0] == 1'(m));
      bank_we[m] = wr_now & (use_bucket[0] == 1'(m));
    end
  end

  always_comb begin
    bank_addr = use_bucket[8:1];
    if (start_ins) begin
      bank_wdata = {12'd0, cal_ins_queue, cal_ins_queue};
    end else if (state_q == S_DATA && !is_pop_q) begin
      bank_wdata = {12'd0, queue_q, word[9:0]};
    end else begin
      bank_wdata = {12'd0, tail_q, cal_qsv_rlink};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_bank
    txs_sram_256x32 u_ram (
      .clk   (sched_clk),
      .scan_en (scan_en),
      .ce    (bank_ce[m]),
      .we    (bank_we[m]),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bucket_rdata[m])
    );
  end

  // operation state
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      state_q <= S_IDLE;
      prefer_pop_q <= 1'b0;
      pops_q <= '0;
      occ_q <= '0;
    end else begin
      pops_q <= pops_q + 3'(state_q == S_POP && cal_qsv_ready) - 3'(cal_pf_valid);
      case (state_q)
        S_IDLE: begin
          if (start_ins && !occ_q[ins_bucket]) begin
            occ_q[ins_bucket] <= 1'b1;
            prefer_pop_q <= 1'b1;
          end else if (start_ins) begin
            state_q <= S_WAIT;
            prefer_pop_q <= 1'b1;
          end else if (start_pop) begin
            state_q <= S_WAIT;
            prefer_pop_q <= 1'b0;
          end
        end
        S_WAIT: begin
          state_q <= S_DATA;
        end
        S_DATA: begin
          state_q <= is_pop_q ? S_POP : S_LINK;
        end
        S_LINK: begin
          if (cal_qsv_ready) begin
            state_q <= S_IDLE;
          end
        end
        S_POP: begin
          if (cal_qsv_ready) begin
            state_q <= S_REPLY;
          end
        end
        S_REPLY: begin
          if (cal_qsv_rvalid) begin
            state_q <= S_IDLE;
            if (head_q == tail_q) begin
              occ_q[bucket_q] <= 1'b0;
            end
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge sched_clk) begin
    if (start_ins) begin
      is_pop_q <= 1'b0;
      bucket_q <= ins_bucket;
      queue_q <= cal_ins_queue;
    end else if (start_pop) begin
      is_pop_q <= 1'b1;
      bucket_q <= map_low_q;
    end
    if (state_q == S_DATA) begin
      head_q <= word[9:0];
      tail_q <= word[19:10];
    end
  end

  assign cal_qsv_valid = (state_q == S_LINK) | (state_q == S_POP);
  assign cal_qsv_pop = state_q == S_POP;
  assign cal_qsv_queue = (state_q == S_POP) ? head_q : tail_q;
  assign cal_qsv_link = queue_q;

  // lowest bucket over the map, the pop in progress and the FIFO head
  logic       low_valid_q;
  logic [8:0] low_bucket_q;
  logic       cand_map;
  logic       cand_pop;
  logic       cand_pf;
  logic [8:0] pf_bucket;
  logic [8:0] best;
  logic       best_valid;

  assign pf_bucket = pf_entry[ENTRY_TAG_LSB + 12 +: 9];
  assign cand_map = map_any_q;
  assign cand_pop = is_pop_q & (state_q != S_IDLE);
  assign cand_pf = pf_valid;

  // the three rank compares run side by side and only select
  logic [8:0] map_rank;
  logic [8:0] pop_rank;
  logic [8:0] pf_rank;
  logic       pop_first;
  logic       pf_first;

  assign map_rank = bucket_rank(map_low_q, vtime);
  assign pop_rank = bucket_rank(bucket_q, vtime);
  assign pf_rank = bucket_rank(pf_bucket, vtime);
  assign pop_first = cand_pop & (~cand_map | (pop_rank < map_rank));
  assign pf_first = cand_pf & (~(cand_map | cand_pop) | (pop_first ? (pf_rank < pop_rank) : (pf_rank < map_rank)));

  always_comb begin
    best_valid = cand_map | cand_pop | cand_pf;
    best = map_low_q;
    if (pop_first) begin
      best = bucket_q;
    end
    if (pf_first) begin
      best = pf_bucket;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      low_valid_q <= 1'b0;
      low_bucket_q <= '0;
    end else begin
      low_valid_q <= best_valid;
      low_bucket_q <= best;
    end
  end

  assign cal_low_valid = low_valid_q;
  assign cal_low_bucket = low_bucket_q;

  always_ff @(posedge sched_clk) begin
    if (sched_rst_q) begin
      assert (!(cal_pf_valid && pf_count == 3'(PF_DEPTH) && !pf_pop))
        else $error("calendar prefetch overflow");
      assert (!((wr_now && wr_bucket != use_bucket) || (rd_now && rd_bucket != use_bucket)))
        else $error("calendar row taken from the wrong bucket");
    end
  end

endmodule
