// Shared encodings and the probe hash of the multicast lookup engine.
package mcl_pkg;

  // PROBE KINDS
  localparam logic [2:0] KIND_S32 = 3'd0;   // source /32
  localparam logic [2:0] KIND_G32 = 3'd1;   // group /32
  localparam logic [2:0] KIND_GL = 3'd2;    // group at the configured length
  localparam logic [2:0] KIND_SG32 = 3'd4;  // (S,G), group /32
  localparam logic [2:0] KIND_SGL = 3'd5;   // (S,G), group /L
  localparam logic [2:0] KIND_XG32 = 3'd6;  // (*,G), group /32
  localparam logic [2:0] KIND_XGL = 3'd7;   // (*,G), group /L

  // RESULT MATCH CODES
  localparam logic [2:0] MATCH_NONE = 3'd0;
  localparam logic [2:0] MATCH_XGL = 3'd1;
  localparam logic [2:0] MATCH_XG32 = 3'd2;
  localparam logic [2:0] MATCH_SGL = 3'd3;
  localparam logic [2:0] MATCH_SG32 = 3'd4;

  // TABLE ARRAYS
  localparam logic [1:0] ARRAY_FIELD = 2'd0;
  localparam logic [1:0] ARRAY_CROSS = 2'd1;
  localparam logic [1:0] ARRAY_OVER = 2'd2;

  // TABLE OPERATIONS, header beat bits 31:30
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // QUERY LINK COMMAND CODES
  localparam logic [1:0] FQ_TABLE = 2'd3;   // fq_cmd 0 to 2 are field probe kinds
  localparam logic [1:0] FR_TABLE = 2'd3;   // fr_kind 0 to 2 are field result kinds

  // LINK WIDTHS
  localparam int CLASS_BITS = 12;
  localparam int QUERY_DEPTH = 8;           // entries of each slice input FIFO, and credits
  localparam int CHAIN_LIMIT_RESET = 8;
  localparam int GROUP_LEN_RESET = 24;

  // ENTRY FIELDS, both formats
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_KIND_HI = 62;
  localparam int ENTRY_KIND_LO = 60;
  localparam int ENTRY_NEXT_VALID = 8;

  // CRC-16, polynomial 0x1021, initial value 0xFFFF, message taken from bit 39 down
  function automatic logic [15:0] probe_hash(input logic [2:0] kind, input logic [31:0] key);
    logic [39:0] message;
    logic [15:0] crc;
    logic feedback;
    message = {kind, 5'b00000, key};
    crc = 16'hFFFF;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Crossproduct key: source class in 23:12, group class in 11:0
  function automatic logic [31:0] cross_key(input logic [11:0] source_class, input logic [11:0] group_class);
    return {8'h00, source_class, group_class};
  endfunction

  // Group mask for a prefix length of 8 to 31
  function automatic logic [31:0] group_mask(input logic [4:0] length);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) mask[31 - i] = (i < length);
    return mask;
  endfunction

endpackage
