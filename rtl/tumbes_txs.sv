// Tumbes-TXS read-data transmit scheduler, one flat level
module tumbes_txs #(
  parameter int AFT_ENTRIES = 64
) (
  // clocks and resets
  input  logic         sched_clk,
  input  logic         sched_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // command link
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // status output
  output logic         sts_valid,
  output logic [63:0]  sts_data,

  // payload from the data mover
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [511:0] pay_tdata,
  input  logic [63:0]  pay_tkeep,
  input  logic         pay_tlast,
  input  logic [10:0]  pay_tuser,

  // transmit stream to the transport engine
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [511:0] tx_tdata,
  output logic [63:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [7:0]   tx_tuser,

  // credit returns
  input  logic         crd_valid,
  input  logic [31:0]  crd_data,

  // receive block's host-write bus
  input  logic [543:0] pt_in,
  output logic [543:0] pt_out,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
