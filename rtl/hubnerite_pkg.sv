// ---------------------------------------------------------------------------
// hubnerite_pkg.sv   Message fields, opcodes and line hashing
// ---------------------------------------------------------------------------

package hubnerite_pkg;

  // Sizes
  localparam int PIPELINES      = 8;
  localparam int SHARDS         = 8;
  localparam int WAYS           = 8;
  localparam int SETS           = 256;
  localparam int MESSAGE_BITS   = 64;
  localparam int TAG_BITS       = 21;
  localparam int SET_BITS       = 8;
  localparam int REQUEST_CREDITS = 4;

  // Credits between the top and a shard
  localparam int CLASS0_SLOTS     = 8;
  localparam int CLASS1_SLOTS     = 4;
  localparam int RESPONSE_CREDITS = 3;

  // Message fields
  localparam int OPCODE_MSB  = 63;
  localparam int OPCODE_LSB  = 60;
  localparam int ID_MSB      = 59;
  localparam int ID_LSB      = 52;
  localparam int OWNER_MSB   = 51;
  localparam int OWNER_LSB   = 49;
  localparam int EVICT_BIT   = 48;
  localparam int STALE_BIT   = 47;
  localparam int CODE_MSB    = 46;
  localparam int CODE_LSB    = 44;
  localparam int LINE_MSB    = 31;
  localparam int LINE_LSB    = 0;

  // Request opcodes
  localparam logic [3:0] OP_ACQUIRE    = 4'h1;
  localparam logic [3:0] OP_RELEASE    = 4'h2;
  localparam logic [3:0] OP_WRITEBACK  = 4'h3;
  localparam logic [3:0] OP_ACK_CLEAN  = 4'h8;
  localparam logic [3:0] OP_ACK_DIRTY  = 4'h9;
  localparam logic [3:0] OP_ACK_ABSENT = 4'hA;

  // Response opcodes
  localparam logic [3:0] OP_GRANT       = 4'h1;
  localparam logic [3:0] OP_RECALL      = 4'h2;
  localparam logic [3:0] OP_RELEASE_ACK = 4'h3;
  localparam logic [3:0] OP_ERROR       = 4'hF;

  // Error codes
  localparam logic [2:0] ERROR_UNEXPECTED_ACK = 3'd1;
  localparam logic [2:0] ERROR_LINE_LOST      = 3'd2;
  localparam logic [2:0] ERROR_BAD_OPCODE     = 3'd3;

  // Entry states
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_OWNED   = 2'd1;
  localparam logic [1:0] STATE_FAILED  = 2'd3;

  // Line hashing
  function automatic logic [2:0] fold3(input logic [TAG_BITS-1:0] tag);
    fold3 = tag[2:0] ^ tag[5:3] ^ tag[8:6] ^ tag[11:9] ^ tag[14:12] ^ tag[17:15] ^ tag[20:18];
  endfunction

  function automatic logic [7:0] fold8(input logic [TAG_BITS-1:0] tag);
    fold8 = tag[7:0] ^ tag[15:8] ^ {3'b000, tag[20:16]};
  endfunction

  function automatic logic [2:0] line_shard(input logic [31:0] line);
    line_shard = line[2:0] ^ fold3(line[31:11]);
  endfunction

  function automatic logic [7:0] line_set(input logic [31:0] line);
    line_set = line[10:3] ^ fold8(line[31:11]);
  endfunction

endpackage
