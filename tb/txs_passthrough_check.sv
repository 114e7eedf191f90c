// Drives pt_in with random words and checks pt_out on every fab_clk edge
module txs_passthrough_check (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [63:0]  seed,
  input  logic [543:0] pt_out,
  output logic [543:0] pt_in,
  output int           errors,
  output longint       checked
);

  logic [543:0] sampled [4];
  logic [63:0] state;
  longint edge_count;
  longint low_edge;
  longint high_edge;
  bit in_reset;
  bit armed;

  function automatic logic [31:0] next_word();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  initial begin
    pt_in = '0;
    errors = 0;
    checked = 0;
    edge_count = 0;
    low_edge = 0;
    high_edge = 0;
    in_reset = 0;
    armed = 0;
    for (int i = 0; i < 4; i++) begin
      sampled[i] = '0;
    end
    state = 64'h9E37_79B9_7F4A_7C15;
    #0.001 state = state ^ seed ^ 64'h1;
  end

  always @(posedge fab_clk) begin : check
    logic [543:0] expected;
    logic [543:0] next;
    bit either;
    edge_count++;
    sampled[edge_count % 4] = pt_in;
    expected = sampled[(edge_count + 2) % 4];

    // reset edges as the synchronizer sees them
    if (!fab_rst_n && !in_reset) begin
      in_reset = 1;
      low_edge = edge_count;
    end else if (fab_rst_n && in_reset) begin
      in_reset = 0;
      high_edge = edge_count;
      armed = 1;
    end

    // zero from the fourth edge of the reset until two edges after release
    if (armed) begin
      either = 0;
      if (in_reset) begin
        either = edge_count <= low_edge + 4;
        expected = either ? expected : '0;
      end else if (edge_count <= high_edge + 6) begin
        either = 1;
      end
      if (either ? (pt_out != expected && pt_out != '0) : (pt_out != expected)) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR at fab edge %0d: pt_out is not pt_in of two edges before (reset %0d)",
                   edge_count, in_reset);
        end
      end
      checked++;
    end

    for (int w = 0; w < 17; w++) begin
      next[32*w +: 32] = next_word();
    end
    pt_in <= next;
  end

endmodule
