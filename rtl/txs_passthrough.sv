// Receive block's host-write bus, two register stages on fab_clk
module txs_passthrough (
  input  logic         fab_clk,
  input  logic         fab_rst_q,
  input  logic [543:0] pt_in,
  output logic [543:0] pt_out
);

  logic [543:0] stage1_q;
  logic [543:0] stage2_q;

  // west strip
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_q) begin
      stage1_q <= '0;
    end else begin
      stage1_q <= pt_in;
    end
  end

  // East strip. Stage 2 has no reset gate of its own, so the wire across the
  // die carries nothing but repeaters. It is cleared from stage 1 one edge
  // later, which still zeroes pt_out by the fourth edge of a reset. Stage 2
  // holds the bus inverted because the kit's flops have only an inverting
  // output, so neither the wire from stage 1 nor pt_out needs an inverter.
  always_ff @(posedge fab_clk) begin
    stage2_q <= ~stage1_q;
  end

  assign pt_out = ~stage2_q;

endmodule
