// Control outputs known after each reset held for its minimum length, in four states from an unknown start
`timescale 1ns/1ps
module reset_x_tb;
  localparam realtime SCHED_HALF = 0.43475ns;
  localparam realtime FAB_HALF = 0.4ns;
  localparam int MIN_RESET_CYCLES = 8;
  localparam int SCHED_WATCH_CYCLES = 400;
  localparam int FAB_WATCH_CYCLES = 40;

  logic         sched_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         sched_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         cmd_ready;
  logic         sts_valid;
  logic [63:0]  sts_data;
  logic         pay_tready;
  logic         tx_tvalid;
  logic [511:0] tx_tdata;
  logic [63:0]  tx_tkeep;
  logic         tx_tlast;
  logic [7:0]   tx_tuser;
  logic [543:0] pt_in = '0;
  logic [543:0] pt_out;
  logic [15:0]  scan_out;

  // Every other input is idle, and scan is off.
  tumbes_txs dut (
    .sched_clk   (sched_clk),
    .sched_rst_n (sched_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (128'd0),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .pay_tvalid  (1'b0),
    .pay_tready  (pay_tready),
    .pay_tdata   (512'd0),
    .pay_tkeep   (64'd0),
    .pay_tlast   (1'b0),
    .pay_tuser   (11'd0),
    .tx_tvalid   (tx_tvalid),
    .tx_tready   (1'b1),
    .tx_tdata    (tx_tdata),
    .tx_tkeep    (tx_tkeep),
    .tx_tlast    (tx_tlast),
    .tx_tuser    (tx_tuser),
    .crd_valid   (1'b0),
    .crd_data    (32'd0),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always #SCHED_HALF sched_clk = ~sched_clk;
  always #FAB_HALF fab_clk = ~fab_clk;

  // The pass-through input changes at every fab_clk edge, so a stage that holds X shows.
  always @(posedge fab_clk) pt_in <= {17{$urandom()}};

  int failures = 0;
  int kind_failures[string];
  bit sched_watch = 1'b0;
  bit sched_quiet = 1'b0;
  bit fab_quiet = 1'b0;

  // The first few failures of each kind are printed.
  task automatic fail(input string kind, input string text);
    failures++;
    kind_failures[kind]++;
    if (kind_failures[kind] <= 5) $error("RESET-X FAIL %s: %s at %0.3f ns", kind, text, $realtime);
  endtask

  // Scheduler outputs, sampled just after each sched_clk edge
  always @(posedge sched_clk) begin
    #0.1ns;
    if (sched_watch && $isunknown({cmd_ready, pay_tready, tx_tvalid, sts_valid}))
      fail("unknown", $sformatf("cmd_ready %b pay_tready %b tx_tvalid %b sts_valid %b",
                                cmd_ready, pay_tready, tx_tvalid, sts_valid));
    if (sched_watch && $isunknown(tx_tlast))
      fail("unknown tx_tlast", "tx_tlast is x");
    if (sched_quiet && {cmd_ready, pay_tready, tx_tvalid, sts_valid} !== 4'b0)
      fail("scheduler reset", $sformatf("cmd_ready %b pay_tready %b tx_tvalid %b sts_valid %b",
                                        cmd_ready, pay_tready, tx_tvalid, sts_valid));
  end

  always @(posedge fab_clk) begin
    #0.1ns;
    if (fab_quiet && pt_out !== '0)
      fail("pass-through reset", $sformatf("pt_out is %h", pt_out));
  end

  initial begin
    // Scheduler reset: sampled low at the first edge, outputs low from the third edge after it
`ifndef RESET_X_SKIP_SCHED
    sched_rst_n = 1'b0;
`endif
    @(posedge sched_clk);
    repeat (3) @(posedge sched_clk);
    sched_quiet = 1'b1;
    sched_watch = 1'b1;
    repeat (MIN_RESET_CYCLES - 4) @(posedge sched_clk);
    #0.2ns;
    sched_rst_n = 1'b1;
    @(posedge sched_clk);
    sched_quiet = 1'b0;
    repeat (SCHED_WATCH_CYCLES) @(posedge sched_clk);

    // Pass-through reset alone, while the scheduler runs on
    @(negedge fab_clk);
`ifndef RESET_X_SKIP_FAB
    fab_rst_n = 1'b0;
`endif
    @(posedge fab_clk);
    repeat (4) @(posedge fab_clk);
    fab_quiet = 1'b1;
    repeat (MIN_RESET_CYCLES - 5) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;

    // From the release on, pt_out carries data again and must never be unknown.
    @(posedge fab_clk);
    fab_quiet = 1'b0;
    repeat (FAB_WATCH_CYCLES) begin
      @(posedge fab_clk);
      #0.1ns;
      if ($isunknown(pt_out)) fail("unknown", $sformatf("pt_out is %h after the pass-through reset", pt_out));
    end

    if (failures == 0) $display("RESET-X PASS");
    else foreach (kind_failures[kind]) $display("RESET-X FAIL %0d checks of kind %s", kind_failures[kind], kind);
    $finish;
  end
endmodule
