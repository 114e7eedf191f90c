// Configuration registers, statistics counters and the status output.
// Writes take effect at the edge after the packet reaches this unit. A read
// takes one snapshot, from the local registers at once or from the credit
// unit's balance and counter port, and sends it as a high and a low word.
// Release words from the transmit unit go out first, so they may fall
// between the two halves. Fetch credit words from the credit unit's queue
// take the cycles that neither of the others uses.
module txs_config
  import txs_pkg::*;
#(
  parameter int AFT_ENTRIES = 64
) (
  input  logic        sched_clk,
  input  logic        sched_rst_q,

  // packets from the intake
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [63:0] cfg_req_data,
  output logic        cfg_read_done,

  // settings for the scheduler
  output logic        cfg_enable,
  output logic [2:0]  cfg_max_pdu,

  // balance and transmit counter reads
  output logic        crd_rd_valid,
  input  logic        crd_rd_ready,
  output logic [8:0]  crd_rd_addr,
  input  logic        crd_rd_rvalid,
  input  logic [63:0] crd_rd_rdata,

  // release of a slot
  input  logic        rel_valid,
  input  logic [10:0] rel_slot,

  // fetch credit words
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [7:0]  fetch_conn,
  input  logic [15:0] fetch_amount,

  // counter pulses
  input  logic        cnt_cmd,
  input  logic        cnt_grant,
  input  logic        cnt_tx_beat,
  input  logic        cnt_pay_beat,
  input  logic        cnt_pdu,
  input  logic        cnt_resp,
  input  logic        cnt_order,
  input  logic        cnt_illegal,
  input  logic        cnt_credit,

  // status words
  output logic        sts_valid,
  output logic [63:0] sts_data
);

  localparam int COUNTERS = 9;
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_MAX_PDU = 12'h001;
  localparam logic [11:0] ADDR_VERSION = 12'h002;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;
  localparam logic [63:0] VERSION = {24'd0, 8'(AFT_ENTRIES), 32'h5458_0001};

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_WAIT,
    READ_HIGH,
    READ_LOW
  } read_state_t;

  logic [63:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] count;
  logic                control_q;
  logic [2:0]          max_pdu_q;

  read_state_t read_state_q;
  logic [63:0] snapshot_q;
  logic [11:0] read_addr_q;
  logic [7:0]  read_tag_q;
  logic        read_request;
  logic        write_request;
  logic        remote;
  logic [63:0] local_data;
  logic        send_high;
  logic        send_low;
  logic        send_fetch;
  logic [63:0] sts_word_n_q;

  // counters, in address order from 0x010
  assign count = {cnt_credit, cnt_illegal, cnt_order, cnt_resp, cnt_pdu, cnt_pay_beat, cnt_tx_beat, cnt_grant, cnt_cmd};

  // Each counter is two halves. The high half steps on a flag that marks
  // the low half as all ones, so no carry runs through 64 bits in one cycle.
  // The halves hold the complement of the count and step down. The kit's
  // flops have only an inverting output, and the count is then read from it
  // without an inverter on each bit.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] low_n_q;
    logic [31:0] high_n_q;
    logic        low_full_q;

    always_ff @(posedge sched_clk) begin
      if (!sched_rst_q) begin
        low_n_q <= '1;
        high_n_q <= '1;
        low_full_q <= 1'b0;
      end else if (count[i]) begin
        low_n_q <= low_n_q - 32'd1;
        low_full_q <= low_n_q == 32'd1;
        if (low_full_q) begin
          high_n_q <= high_n_q - 32'd1;
        end
      end
    end

    assign counter[i] = ~{high_n_q, low_n_q};
  end

  // writable registers
  assign write_request = cfg_req_valid & cfg_req_write;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      control_q <= 1'b0;
      max_pdu_q <= 3'd0;
    end else if (write_request) begin
      if (cfg_req_addr == ADDR_CONTROL) begin
        control_q <= cfg_req_data[0];
      end
      if (cfg_req_addr == ADDR_MAX_PDU) begin
        max_pdu_q <= (cfg_req_data[2:0] > 3'd4) ? 3'd4 : cfg_req_data[2:0];
      end
    end
  end

  assign cfg_enable = control_q;
  assign cfg_max_pdu = max_pdu_q;

  // local read data
  always_comb begin
    local_data = '0;
    if (cfg_req_addr == ADDR_CONTROL) begin
      local_data = {63'd0, control_q};
    end
    if (cfg_req_addr == ADDR_MAX_PDU) begin
      local_data = {61'd0, max_pdu_q};
    end
    if (cfg_req_addr == ADDR_VERSION) begin
      local_data = VERSION;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (cfg_req_addr == ADDR_COUNTERS + 12'(i)) begin
        local_data = counter[i];
      end
    end
  end

  // Balances sit at 0x100 and transmit counters at 0x200, one per connection.
  assign read_request = cfg_req_valid & !cfg_req_write;
  assign remote = (cfg_req_addr[11:8] == 4'h1) | (cfg_req_addr[11:8] == 4'h2);

  // read sequence
  assign send_high = (read_state_q == READ_HIGH) & !rel_valid;
  assign send_low = (read_state_q == READ_LOW) & !rel_valid;

  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      read_state_q <= READ_IDLE;
    end else begin
      case (read_state_q)
        READ_IDLE: begin
          if (read_request) begin
            read_state_q <= remote ? READ_REQUEST : READ_HIGH;
          end
        end
        READ_REQUEST: begin
          if (crd_rd_ready) begin
            read_state_q <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (crd_rd_rvalid) begin
            read_state_q <= READ_HIGH;
          end
        end
        READ_HIGH: begin
          if (send_high) begin
            read_state_q <= READ_LOW;
          end
        end
        default: begin
          if (send_low) begin
            read_state_q <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge sched_clk) begin
    if (read_request) begin
      read_addr_q <= cfg_req_addr;
      read_tag_q <= cfg_req_data[7:0];
    end
  end

  always_ff @(posedge sched_clk) begin
    if ((read_state_q == READ_IDLE) & read_request) begin
      snapshot_q <= local_data;
    end else if ((read_state_q == READ_WAIT) & crd_rd_rvalid) begin
      snapshot_q <= crd_rd_rdata;
    end
  end

  assign crd_rd_valid = read_state_q == READ_REQUEST;
  assign crd_rd_addr = {read_addr_q[9], read_addr_q[7:0]};

  // fetch credit words go last
  assign fetch_ready = !rel_valid & (read_state_q != READ_HIGH) & (read_state_q != READ_LOW);
  assign send_fetch = fetch_valid & fetch_ready;

  // status output
  always_ff @(posedge sched_clk) begin
    if (!sched_rst_q) begin
      sts_valid <= 1'b0;
      cfg_read_done <= 1'b0;
    end else begin
      sts_valid <= rel_valid | send_high | send_low | send_fetch;
      cfg_read_done <= send_low;
    end
  end

  // The word is held inverted, so the port needs no inverter after the
  // kit's inverting flop output. It is only read with sts_valid, so it loads
  // in every cycle and needs no hold either.
  always_ff @(posedge sched_clk) begin
    if (rel_valid) begin
      sts_word_n_q <= ~{STS_RELEASE, 49'd0, rel_slot};
    end else if (send_high) begin
      sts_word_n_q <= ~{STS_READ_HIGH, read_tag_q, read_addr_q, 8'd0, snapshot_q[63:32]};
    end else if (send_low) begin
      sts_word_n_q <= ~{STS_READ_LOW, read_tag_q, read_addr_q, 8'd0, snapshot_q[31:0]};
    end else begin
      sts_word_n_q <= ~{STS_FETCH, 36'd0, fetch_amount, fetch_conn};
    end
  end

  assign sts_data = ~sts_word_n_q;

endmodule
