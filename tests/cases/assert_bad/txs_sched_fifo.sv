// Broken copy of the scheduler FIFO for the assertion run's self-test: the head register takes every pushed word
module txs_sched_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit REG_HEAD = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_q,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       not_empty,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry_out;
  logic [AW-1:0]    rd_ptr_q;
  logic [AW-1:0]    wr_ptr_q;
  logic [CW-1:0]    count_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rd_ptr_q <= '0;
      wr_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= (wr_ptr_q == AW'(DEPTH - 1)) ? '0 : wr_ptr_q + 1'b1;
      end
      if (pop) begin
        rd_ptr_q <= (rd_ptr_q == AW'(DEPTH - 1)) ? '0 : rd_ptr_q + 1'b1;
      end
      count_q <= count_q + CW'(push) - CW'(pop);
    end
  end

  // Each entry is a register of its own, clocked only when it is written.
  // The read is an AND-OR over the entries rather than an indexed array, so
  // no memory is inferred and each flop keeps its entry's name.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data_q;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (wr_ptr_q == AW'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= push_data;
    end

    assign entry_data[e] = data_q;
    assign entry_out[e] = (rd_ptr_q == AW'(e)) ? data_q : '0;
  end

  // head select
  logic [WIDTH-1:0] head_sel;

  always_comb begin
    head_sel = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_sel = head_sel | entry_out[e];
    end
  end

  // With REG_HEAD the head is a copy of the oldest entry in its own
  // register, so no pointer select lies behind it. The copy is loaded with
  // the entry behind the head on a pop, or with the pushed word while the
  // FIFO is empty or about to be.
  if (REG_HEAD) begin : g_reg_head
    logic [AW-1:0]    rd_next;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] head_d;
    logic             head_gated_clk;
    logic [WIDTH-1:0] head_q;

    assign rd_next = (rd_ptr_q == AW'(DEPTH - 1)) ? '0 : rd_ptr_q + 1'b1;

    always_comb begin
      second = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (rd_next == AW'(e)) begin
          second = second | entry_data[e];
        end
      end
    end

    assign head_d = push_data;

    txs_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (pop | (count_q == '0)),
      .test_enable (scan_en),
      .gated_clk   (head_gated_clk)
    );

    always_ff @(posedge head_gated_clk) begin
      head_q <= head_d;
    end

    assign head = head_q;
  end else begin : g_sel_head
    assign head = head_sel;
  end

  assign not_empty = count_q != '0;
  assign count = count_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert (!(push && !pop && count_q == CW'(DEPTH)))
        else $error("scheduler fifo overflow");
      assert (!(pop && count_q == '0))
        else $error("scheduler fifo underflow");
      assert (!(REG_HEAD && count_q != '0 && head != head_sel))
        else $error("scheduler fifo head register differs from the oldest entry");
    end
  end

endmodule
