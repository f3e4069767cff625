package iommu_pkg;

  // sizes
  localparam int ADDRESS_W = 64;
  localparam int FUNCTION_W = 8;
  localparam int TAG_W = 10;
  localparam int LENGTH_W = 10;
  localparam int ACCESS_KEY_W = 4;
  localparam int ATTRIBUTE_W = 6;
  localparam int REQUEST_W = 103;
  localparam int FRAME_W = 34;
  localparam int PAGE_W = 52;
  localparam int KEY_W = 7;
  localparam int FAULT_W = 4;
  localparam int ABSOLUTE_W = 46;
  localparam int WALKERS = 8;
  localparam int WALKER_ID_W = 3;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TLB_WAYS = 4;
  localparam int KEY_WAYS = 4;
  localparam int KWB_ENTRIES = 8;
  localparam int WB_ENTRIES = 8;
  localparam int OUT_ENTRIES = 8;

  // request fields in req_data
  localparam int REQ_ADDRESS_LSB = 0;
  localparam int REQ_FUNCTION_LSB = 64;
  localparam int REQ_TAG_LSB = 72;
  localparam int REQ_LENGTH_LSB = 82;
  localparam int REQ_WRITE_BIT = 92;
  localparam int REQ_ACCESS_KEY_LSB = 93;
  localparam int REQ_ATTRIBUTE_LSB = 97;

  // translated request fields in out_data
  localparam int OUT_ADDRESS_LSB = 0;
  localparam int OUT_FUNCTION_LSB = 46;
  localparam int OUT_TAG_LSB = 54;
  localparam int OUT_LENGTH_LSB = 64;
  localparam int OUT_WRITE_BIT = 74;
  localparam int OUT_ATTRIBUTE_LSB = 75;

  // completion fields in cpl_data
  localparam int CPL_FUNCTION_LSB = 0;
  localparam int CPL_TAG_LSB = 8;
  localparam int CPL_FAULT_LSB = 18;
  localparam int CPL_WRITE_BIT = 22;

  // storage key bits
  localparam int KEY_ACCESS_LSB = 3;
  localparam int KEY_FETCH_BIT = 2;
  localparam int KEY_REFERENCE_BIT = 1;
  localparam int KEY_CHANGE_BIT = 0;

  // context fields, register view
  localparam int CTX_VALID_BIT = 0;
  localparam int CTX_TYPE_LSB = 1;
  localparam int CTX_ORIGIN_LSB = 3;
  localparam int CTX_BASE_LSB = 37;
  localparam int CTX_LIMIT_LSB = 81;
  localparam int BOUND_W = 44;

  // table entry fields
  localparam int ENTRY_VALID_BIT = 0;
  localparam int ENTRY_LARGE_BIT = 1;
  localparam int ENTRY_PROTECTION_BIT = 1;
  localparam int ENTRY_FRAME_LSB = 12;

  // table types
  localparam logic [1:0] TABLE_SEGMENT = 2'd0;
  localparam logic [1:0] TABLE_REGION_THIRD = 2'd1;
  localparam logic [1:0] TABLE_REGION_SECOND = 2'd2;
  localparam logic [1:0] TABLE_REGION_FIRST = 2'd3;

  // fault codes
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_TRANSLATION_DISABLED = 4'd1;
  localparam logic [3:0] FAULT_CONTEXT_INVALID = 4'd2;
  localparam logic [3:0] FAULT_BOUNDS = 4'd3;
  localparam logic [3:0] FAULT_ADDRESS_RANGE = 4'd4;
  localparam logic [3:0] FAULT_ENTRY_INVALID = 4'd5;
  localparam logic [3:0] FAULT_LARGE_FRAME = 4'd6;
  localparam logic [3:0] FAULT_PROTECTION = 4'd7;
  localparam logic [3:0] FAULT_KEY = 4'd8;
  localparam logic [3:0] FAULT_BUS_ERROR = 4'd9;

  // register commands
  localparam logic [3:0] COMMAND_CTX_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_CTX_READ = 4'd2;
  localparam logic [3:0] COMMAND_INV_PAGE = 4'd3;
  localparam logic [3:0] COMMAND_INV_FUNCTION = 4'd4;
  localparam logic [3:0] COMMAND_INV_ALL = 4'd5;

  // invalidation scope
  localparam logic [1:0] SCOPE_PAGE = 2'd0;
  localparam logic [1:0] SCOPE_FUNCTION = 2'd1;
  localparam logic [1:0] SCOPE_ALL = 2'd2;

  // register addresses
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_KEY_BASE_LO = 12'h008;
  localparam logic [11:0] REG_KEY_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_CTX_DATA0 = 12'h010;
  localparam logic [11:0] REG_CTX_DATA1 = 12'h014;
  localparam logic [11:0] REG_CTX_DATA2 = 12'h018;
  localparam logic [11:0] REG_CTX_DATA3 = 12'h01C;
  localparam logic [11:0] REG_COMMAND = 12'h020;
  localparam logic [11:0] REG_CMD_ADDR_LO = 12'h024;
  localparam logic [11:0] REG_CMD_ADDR_HI = 12'h028;
  localparam logic [11:0] REG_FAULT_INFO = 12'h030;
  localparam logic [11:0] REG_FAULT_ADDR_LO = 12'h034;
  localparam logic [11:0] REG_FAULT_ADDR_HI = 12'h038;
  localparam logic [11:0] REG_FAULT_CLEAR = 12'h03C;

endpackage
