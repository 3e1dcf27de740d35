package classifier_pkg;

  // tree size: 4,096 leaf intervals, or 2,048 in the derivative, which leaves out level-3 bank 1
`ifdef LEAF_INTERVALS_2048
  localparam int LEAF_INTERVALS = 2048;
`else
  localparam int LEAF_INTERVALS = 4096;
`endif
  localparam int L3_BANKS = (LEAF_INTERVALS > 2048) ? 2 : 1;
  localparam int FIELD_MACROS = 1 + 2 * L3_BANKS;

  // word formats
  localparam int BOUNDARIES = 7;
  localparam int NODE_DATA_BITS = 224;
  localparam int NODE_CHECK_BITS = 9;
  localparam int NODE_BITS = 233;
  localparam int LABEL_BITS = 12;
  localparam int ENTRY_DATA_BITS = 105;
  localparam int ENTRY_CHECK_BITS = 8;
  localparam int ENTRY_BITS = 113;
  localparam int BUCKET_BITS = 2 * ENTRY_BITS;

  // ports
  localparam int KEY_BITS = 128;
  localparam int PAYLOAD_BITS = 576;
  localparam int RING_BITS = 64;
  localparam int FIELD_SCAN_CHAINS = 20;
  localparam int TOP_OWN_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 4 * FIELD_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;
  localparam int MACROS = 4 * 5 + 4;

  // ring registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_COMMAND = 12'h002;
  localparam logic [11:0] REG_REFUSED = 12'h003;
  localparam logic [11:0] REG_TARGET = 12'h004;
  localparam logic [11:0] REG_INJECT = 12'h005;
  localparam logic [11:0] REG_DATA0 = 12'h008;
  localparam logic [11:0] REG_BIST_DONE = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h011;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h012;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h013;
  localparam logic [11:0] REG_CORE_FLAGS = 12'h014;
`ifdef LEAF_INTERVALS_2048
  localparam logic [31:0] ID_VALUE = 32'h41434C02;

  // build register, unmapped (read 0) in the 4,096 build: leaf intervals as a power of two in bits 31:24
  // and the mask of macros present in bits 23:0; field f's bank-1 macros 5f+3 and 5f+4 are left out
  localparam logic [11:0] REG_BUILD = 12'h018;
  localparam logic [23:0] MACROS_PRESENT = 24'hF39CE7;
  localparam logic [31:0] BUILD_VALUE = {8'd11, MACROS_PRESENT};
`else
  localparam logic [31:0] ID_VALUE = 32'h41434C01;
`endif

  // ring packet kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  // commands
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_WRITE_DEFAULT = 4'd2;
  localparam logic [3:0] CMD_BIST_START = 4'd3;
  localparam logic [3:0] CMD_CLEAR_INVALID = 4'd4;
  localparam logic [3:0] CMD_SNAPSHOT = 4'd5;
  localparam logic [3:0] CMD_CLEAR_COUNTERS = 4'd6;

  // table numbers in TARGET
  localparam logic [2:0] TABLE_RULE = 3'd4;

endpackage
