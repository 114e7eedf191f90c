// Cycle accounting of the queue-word pipeline, bound into the queue state for
// rate studies (make rate-counters). Sources in request order: calendar,
// parked lists, leaves, landings, activations, appends.
module txs_word_counters #(
  parameter int SOURCES = 6
) (
  input logic               sched_clk,
  input logic               issue,
  input logic [SOURCES-1:0] src_valid,
  input logic [SOURCES-1:0] src_pick,
  input logic [SOURCES-1:0] src_conflict,
  input logic               build_room,
  input logic               calins_room,
  input logic               link_room,
  input logic [3:0]         probe_leaves_q,
  input logic               probe_leave_in,
  input logic               app_valid,
  input logic               app_ready
);

  longint cycle = 0;
  longint from_cycle = 2400;
  longint to_cycle = 4400;
  longint counted = 0;
  longint issued = 0;
  longint no_build_room = 0;
  longint no_insert_room = 0;
  longint no_link_room = 0;
  longint append_behind_probe = 0;
  longint append_waits = 0;
  longint picked [SOURCES];
  longint wanted [SOURCES];
  longint conflicts [SOURCES];

  initial begin
    void'($value$plusargs("rate_from=%d", from_cycle));
    void'($value$plusargs("rate_to=%d", to_cycle));
    for (int s = 0; s < SOURCES; s++) begin
      picked[s] = 0;
      wanted[s] = 0;
      conflicts[s] = 0;
    end
  end

  always @(posedge sched_clk) begin
    cycle++;
    if (cycle >= from_cycle && cycle < to_cycle) begin
      counted++;
      if (issue) issued++;
      if (!build_room) no_build_room++;
      if (!calins_room) no_insert_room++;
      if (!link_room) no_link_room++;
      if (app_valid && (probe_leaves_q != '0 || probe_leave_in)) append_behind_probe++;
      if (app_valid && !app_ready) append_waits++;
      for (int s = 0; s < SOURCES; s++) begin
        if (src_pick[s]) picked[s]++;
        if (src_valid[s]) wanted[s]++;
        if (src_valid[s] && src_conflict[s]) conflicts[s]++;
      end
    end
  end

  final begin
    $display("RATE word cycles %0d issued %0d no_build_room %0d no_insert_room %0d no_link_room %0d append_behind_probe %0d append_waits %0d",
             counted, issued, no_build_room, no_insert_room, no_link_room, append_behind_probe, append_waits);
    for (int s = 0; s < SOURCES; s++) begin
      $display("RATE word source %0d issued %0d waiting %0d bank_conflict %0d", s, picked[s], wanted[s], conflicts[s]);
    end
  end

endmodule

bind txs_queue_state txs_word_counters #(.SOURCES(NSRC)) u_word_counters (
  .sched_clk      (sched_clk),
  .issue          (issue),
  .src_valid      (src_valid),
  .src_pick       (src_pick),
  .src_conflict   (src_conflict),
  .build_room     (build_room),
  .calins_room    (calins_room),
  .link_room      (link_room),
  .probe_leaves_q (probe_leaves_q),
  .probe_leave_in (probe_leave_in),
  .app_valid      (app_valid),
  .app_ready      (app_ready)
);
