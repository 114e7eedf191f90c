// Constants and packet arithmetic of the Tumbes-TXS testbench
package txs_tb_pkg;

  localparam int MAX_COMMANDS = 65536;
  localparam int SLOTS = 2048;
  localparam int QUEUES = 1024;
  localparam int CONNS = 256;
  localparam int ELIGIBLE_BEATS = 289;
  localparam int BALANCE_MAX = 65535;
  localparam int STAGING_UNITS = 256;
  localparam int RECOVERY_CYCLES = 270;
  localparam int CLEAR_CYCLES = 256;
  localparam int BUCKET_WIDTH = 4096;
  localparam logic [31:0] VERSION_ID = 32'h5458_0001;

  // registers
  localparam int REG_CONTROL = 12'h000;
  localparam int REG_MAX_PDU = 12'h001;
  localparam int REG_VERSION = 12'h002;
  localparam int REG_CMD_COUNT = 12'h010;
  localparam int REG_GRANT_COUNT = 12'h011;
  localparam int REG_TX_BEAT_COUNT = 12'h012;
  localparam int REG_PAY_BEAT_COUNT = 12'h013;
  localparam int REG_PDU_COUNT = 12'h014;
  localparam int REG_RESP_COUNT = 12'h015;
  localparam int REG_ORDER_COUNT = 12'h016;
  localparam int REG_ILLEGAL_COUNT = 12'h017;
  localparam int REG_CREDIT_COUNT = 12'h018;
  localparam int REG_BALANCE = 12'h100;
  localparam int REG_CONN_TX_BEATS = 12'h200;

  // scenario file records
  localparam int REC_END = 0;
  localparam int REC_COMMAND = 1;
  localparam int REC_CREDIT = 2;
  localparam int REC_MAX_PDU = 3;
  localparam int REC_RUN = 4;
  localparam int REC_GRANT = 5;
  localparam int REC_HOLD = 6;
  localparam int REC_BALANCE = 7;

  function automatic int pdu_bytes(int code);
    return 512 << ((code > 4) ? 4 : code);
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int packet_beats(int data_bytes);
    return ceil_div(24 + data_bytes, 64);
  endfunction

  function automatic int command_beats(int length, int pdu, bit resp);
    int beats;
    int start;
    beats = resp ? 1 : 0;
    for (start = 0; start < length; start += pdu) begin
      beats += packet_beats((length - start < pdu) ? length - start : pdu);
    end
    return beats;
  endfunction

  // payload byte `index` of the command in `slot` with identifier `cid`
  function automatic logic [7:0] payload_byte(int slot, int cid, int index);
    logic [31:0] x;
    x = index * 32'h9E37_79B1 + slot * 32'h85EB_CA77 + cid * 32'hC2B2_AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x[7:0] ^ x[19:12] ^ x[31:24];
  endfunction

  // bytes past the length in the last payload beat, which the block ignores
  function automatic logic [7:0] filler_byte(int slot, int index);
    return 8'hA5 ^ slot[7:0] ^ index[7:0];
  endfunction

  function automatic logic [511:0] payload_beat(int slot, int cid, int length, int beat);
    logic [511:0] data;
    int i;
    for (int x = 0; x < 64; x++) begin
      i = beat * 64 + x;
      data[8*x +: 8] = (i < length) ? payload_byte(slot, cid, i) : filler_byte(slot, i);
    end
    return data;
  endfunction

  function automatic logic [63:0] keep_of(int bytes);
    return (bytes >= 64) ? '1 : ((64'd1 << bytes) - 64'd1);
  endfunction

  // tx_ beat `beat` of a data PDU that starts at `pdu_offset` of the command;
  // LAST_PDU only ends a command with a response
  function automatic logic [511:0] data_pdu_beat(int slot, int cid, int offset, int pdu_offset, int n,
                                                  bit last_pdu, bit resp, int beat);
    logic [511:0] data;
    logic [191:0] header;
    int i;
    header = '0;
    header[7:0] = 8'h07;
    header[15:8] = (last_pdu && resp) ? 8'h04 : 8'h00;
    header[23:16] = 8'd24;
    header[31:24] = 8'd24;
    header[63:32] = 24 + n;
    header[79:64] = cid[15:0];
    header[127:96] = offset + pdu_offset;
    header[159:128] = n;
    for (int x = 0; x < 64; x++) begin
      i = beat * 64 + x;
      if (i < 24) begin
        data[8*x +: 8] = header[8*i +: 8];
      end else if (i < 24 + n) begin
        data[8*x +: 8] = payload_byte(slot, cid, pdu_offset + i - 24);
      end else begin
        data[8*x +: 8] = 8'h00;
      end
    end
    return data;
  endfunction

  function automatic logic [511:0] response_beat(int queue, int cid);
    logic [511:0] data;
    data = '0;
    data[7:0] = 8'h05;
    data[23:16] = 8'd24;
    data[63:32] = 32'd24;
    data[159:144] = queue[15:0];
    data[175:160] = cid[15:0];
    return data;
  endfunction

  function automatic logic [127:0] read_packet(int slot, int queue, int conn, int length, int inc, bit resp,
                                               int cid, logic [31:0] offset);
    logic [127:0] p;
    p = '0;
    p[10:0] = slot[10:0];
    p[20:11] = queue[9:0];
    p[28:21] = conn[7:0];
    p[43:29] = length[14:0];
    p[64:44] = inc[20:0];
    p[65] = resp;
    p[81:66] = cid[15:0];
    p[113:82] = offset;
    return p;
  endfunction

  function automatic logic [127:0] write_packet(int addr, logic [63:0] value);
    logic [127:0] p;
    p = '0;
    p[127:126] = 2'd1;
    p[11:0] = addr[11:0];
    p[75:12] = value;
    return p;
  endfunction

  function automatic logic [127:0] config_read_packet(int addr, int tag);
    logic [127:0] p;
    p = '0;
    p[127:126] = 2'd2;
    p[11:0] = addr[11:0];
    p[19:12] = tag[7:0];
    return p;
  endfunction

endpackage
