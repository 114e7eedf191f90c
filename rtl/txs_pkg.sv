// Field positions and constants common to the units
package txs_pkg;

  // command link packet types
  localparam logic [1:0] PKT_READ = 2'd0;
  localparam logic [1:0] PKT_CFG_WRITE = 2'd1;
  localparam logic [1:0] PKT_CFG_READ = 2'd2;

  // read command fields on cmd_data
  localparam int CMD_SLOT_LSB = 0;
  localparam int CMD_QUEUE_LSB = 11;
  localparam int CMD_CONN_LSB = 21;
  localparam int CMD_LENGTH_LSB = 29;
  localparam int CMD_INC_LSB = 44;
  localparam int CMD_RESP_BIT = 65;
  localparam int CMD_CID_LSB = 66;
  localparam int CMD_OFFSET_LSB = 82;

  // context word, one for each slot
  localparam int CTX_CID_LSB = 0;
  localparam int CTX_OFFSET_LSB = 16;
  localparam int CTX_LENGTH_LSB = 48;
  localparam int CTX_CONN_LSB = 63;
  localparam int CTX_QUEUE_LSB = 71;
  localparam int CTX_RESP_BIT = 81;
  localparam int CTX_INC_LSB = 82;
  localparam int CTX_NEXT_LSB = 103;
  localparam int CTX_NEXT_VALID_BIT = 114;
  localparam int CTX_UNIT_LSB = 115;
  localparam int CTX_MARK_BIT = 125;

  // context update fields
  localparam logic CTX_FIELD_NEXT = 1'b0;
  localparam logic CTX_FIELD_UNIT = 1'b1;

  // status word kinds
  localparam logic [3:0] STS_RELEASE = 4'd1;
  localparam logic [3:0] STS_READ_HIGH = 4'd2;
  localparam logic [3:0] STS_READ_LOW = 4'd3;
  localparam logic [3:0] STS_FETCH = 4'd4;

  // widths
  localparam int SLOT_BITS = 11;
  localparam int QUEUE_BITS = 10;
  localparam int CONN_BITS = 8;
  localparam int LENGTH_BITS = 15;
  localparam int INC_BITS = 21;
  localparam int TAG_BITS = 24;
  localparam int UNIT_BITS = 8;
  localparam int BEAT_COUNT_BITS = 9;
  localparam int BALANCE_BITS = 16;

  // a connection is eligible from this balance, the largest command's beats
  localparam int ELIGIBLE_BEATS = 289;

  // command as held in the scheduler
  localparam int SCMD_SLOT_LSB = 0;
  localparam int SCMD_INC_LSB = 11;
  localparam int SCMD_BEATS_LSB = 32;
  localparam int SCMD_PDU_LSB = 41;
  localparam int SCMD_UNIT_LSB = 44;
  localparam int SCMD_BITS = 52;

  // complete entry for the active-flow table
  localparam int ENTRY_C1_LSB = 0;
  localparam int ENTRY_C2_LSB = 52;
  localparam int ENTRY_C2_VALID_BIT = 104;
  localparam int ENTRY_LINK_LSB = 105;
  localparam int ENTRY_LINK_VALID_BIT = 116;
  localparam int ENTRY_TAG_LSB = 117;
  localparam int ENTRY_QUEUE_LSB = 141;
  localparam int ENTRY_CONN_LSB = 151;
  localparam int ENTRY_BITS = 159;

  // kinds of queue leaving the table
  localparam logic [1:0] LEAVE_IDLE = 2'd0;
  localparam logic [1:0] LEAVE_CALENDAR = 2'd1;
  localparam logic [1:0] LEAVE_PARK = 2'd2;

endpackage
