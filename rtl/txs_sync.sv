// Three-flop synchronizer
module txs_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [2:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= {3{RESET_VALUE}};
    end else begin
      stage_q <= {stage_q[1:0], d};
    end
  end

  assign q = stage_q[2];

endmodule
