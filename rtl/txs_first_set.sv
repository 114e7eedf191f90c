// Lowest set bit of a wide vector, found in groups of 16
module txs_first_set #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     any,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS = WIDTH / 16;
  localparam int IW = $clog2(WIDTH);
  localparam int GW = $clog2(GROUPS);

  logic [GROUPS-1:0] group_any;
  logic [GW-1:0]     group_pick;
  logic [15:0]       group_bits;
  logic [3:0]        bit_pick;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*16 +: 16];
    end
  end

  always_comb begin
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = GW'(g);
      end
    end
  end

  assign group_bits = bits[group_pick*16 +: 16];

  always_comb begin
    bit_pick = '0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_pick = 4'(b);
      end
    end
  end

  assign any = |group_any;
  assign index = IW'({group_pick, bit_pick});

endmodule
