// Single-port 256x32 SRAM with registered read data
module txs_sram_256x32 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [31:0]    wdata,
  output logic [31:0]    rdata
);

  logic           read_q;
  logic [31:0]    macro_rdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The read register loads only after a read, so it holds through writes.
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
