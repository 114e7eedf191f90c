// Cycle accounting of the scheduler's search and queue-word pipeline, bound
// into the two units for rate studies (make rate-counters). Counting runs
// from +rate_from to +rate_to, in sched_clk cycles after the bench starts.
module txs_rate_counters #(
  parameter int N = 16
) (
  input logic         sched_clk,
  input logic         cfg_enable,
  input logic         upd_q,
  input logic         w_passed_q,
  input logic         hold_q,
  input logic         gnt_space,
  input logic         lv_space,
  input logic [N-1:0] cand,
  input logic [N-1:0] win,
  input logic [N-1:0] holding,
  input logic [N-1:0] valid_q,
  input logic         stay,
  input logic         leave_cal,
  input logic         leave_link,
  input logic         wait_read,
  input logic         probe
);

  longint cycle = 0;
  longint from_cycle = 2400;
  longint to_cycle = 4400;
  longint counted = 0;
  longint updates = 0;
  longint passed = 0;
  longint held = 0;
  longint no_grant_space = 0;
  longint no_leave_space = 0;
  longint no_candidate = 0;
  longint blocked = 0;
  longint stays = 0;
  longint to_calendar = 0;
  longint with_link = 0;
  longint waits = 0;
  longint probes = 0;
  longint not_full = 0;

  initial begin
    void'($value$plusargs("rate_from=%d", from_cycle));
    void'($value$plusargs("rate_to=%d", to_cycle));
  end

  always @(posedge sched_clk) begin
    cycle++;
    if (cfg_enable && cycle >= from_cycle && cycle < to_cycle) begin
      counted++;
      if (upd_q) begin
        updates++;
        if (w_passed_q) passed++;
      end else if (hold_q) begin
        held++;
      end else if (!gnt_space) begin
        no_grant_space++;
      end else if (!lv_space) begin
        no_leave_space++;
      end else if (!(|cand)) begin
        no_candidate++;
      end else if (!(|win)) begin
        blocked++;
      end
      if (stay) stays++;
      if (leave_cal) to_calendar++;
      if (leave_link) with_link++;
      if (wait_read) waits++;
      if (probe) probes++;
      if (!(&valid_q)) not_full++;
    end
  end

  final begin
    $display("RATE search cycles %0d update %0d passed %0d held %0d no_grant_space %0d no_leave_space %0d no_candidate %0d blocked %0d",
             counted, updates, passed, held, no_grant_space, no_leave_space, no_candidate, blocked);
    $display("RATE winners stay %0d to_calendar %0d leave_with_link %0d wait_read %0d probe %0d table_not_full %0d",
             stays, to_calendar, with_link, waits, probes, not_full);
  end

endmodule

bind txs_active_flow_table txs_rate_counters #(.N(N)) u_rate_counters (
  .sched_clk  (sched_clk),
  .cfg_enable (cfg_enable),
  .upd_q      (upd_q),
  .w_passed_q (w_passed_q),
  .hold_q     (hold_q),
  .gnt_space  (gnt_space),
  .lv_space   (lv_space),
  .cand       (cand),
  .win        (win),
  .holding    (holding),
  .valid_q    (valid_q),
  .stay       (stay),
  .leave_cal  (leave_cal),
  .leave_link (leave_link),
  .wait_read  (wait_read),
  .probe      (probe)
);
