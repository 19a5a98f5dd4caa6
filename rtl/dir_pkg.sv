// Directory slice sizes, flit layouts and internal message formats
package dir_pkg;

  // sizes
  localparam int AGENTS = 64;
  localparam int AGENT_W = 6;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int TAG_W = 26;
  localparam int BANK_FIELD_W = 3;
  localparam int ADDR_W = 37;
  localparam int TXN_W = 8;
  localparam int RECORDS = 64;
  localparam int REC_W = 6;
  localparam int EPOCH_W = 10;
  localparam int PTRS = 5;
  localparam int COUNT_W = 3;
  localparam int ACK_COUNT_W = 7;
  localparam int REQ_CREDITS = 8;
  localparam int LINK_CREDIT_W = 4;

  // request opcodes
  typedef enum logic [1:0] {
    OP_RDS = 2'd0,
    OP_RDX = 2'd1,
    OP_UPG = 2'd2,
    OP_EVN = 2'd3
  } opcode_t;

  // entry states
  typedef enum logic [1:0] {
    ST_I = 2'd0,
    ST_S = 2'd1,
    ST_E = 2'd2,
    ST_B = 2'd3
  } state_t;

  // response types
  typedef enum logic [2:0] {
    RSP_GS = 3'd0,
    RSP_GE = 3'd1,
    RSP_GU = 3'd2,
    RSP_RTY = 3'd3,
    RSP_EACK = 3'd4
  } rsp_type_t;

  // grant carried by a round
  typedef enum logic [1:0] {
    GRANT_GS = 2'd0,
    GRANT_GE = 2'd1,
    GRANT_GU = 2'd2
  } grant_t;

  // request flit, 64 bits
  typedef struct packed {
    logic [10:0] reserved;
    logic [ADDR_W-1:0] addr;
    logic [TXN_W-1:0] txn;
    logic [AGENT_W-1:0] agent;
    opcode_t opcode;
  } req_flit_t;

  // response flit, 64 bits
  typedef struct packed {
    logic [9:0] zero;
    logic [ADDR_W-1:0] addr;
    logic [TXN_W-1:0] txn;
    logic [AGENT_W-1:0] agent;
    rsp_type_t kind;
  } rsp_flit_t;

  // invalidation flit (unicast or multicast header), 64 bits
  typedef struct packed {
    logic [3:0] zero;
    logic back_inv;
    logic [ADDR_W-1:0] addr;
    logic [EPOCH_W-1:0] epoch;
    logic [REC_W-1:0] record;
    logic [AGENT_W-1:0] target;
  } inv_flit_t;

  // acknowledge flit, 16 bits
  typedef struct packed {
    logic [EPOCH_W-1:0] epoch;
    logic [REC_W-1:0] record;
  } ack_flit_t;

  // directory entry, 64 bits; par0 covers [31:0], par1 covers [61:32]
  typedef struct packed {
    logic par1;
    logic par0;
    logic [PTRS-1:0][AGENT_W-1:0] ptr;
    logic [COUNT_W-1:0] count;
    logic busy;
    state_t state;
    logic [TAG_W-1:0] tag;
  } entry_t;

  // request as held in a bank queue (bank bits dropped)
  typedef struct packed {
    opcode_t opcode;
    logic [AGENT_W-1:0] agent;
    logic [TXN_W-1:0] txn;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
  } bank_req_t;

  // transaction record, 64 bits in each rec_sram copy
  typedef struct packed {
    logic [6:0] unused;
    logic [WAY_W-1:0] way;
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    logic [BANK_FIELD_W-1:0] bank;
    logic [TXN_W-1:0] txn;
    logic [AGENT_W-1:0] agent;
    grant_t grant;
    logic granted;
    logic back_inv;
  } record_t;

  // completion delivered to a bank
  typedef struct packed {
    logic back_inv;
    logic granted;
    grant_t grant;
    logic [AGENT_W-1:0] agent;
    logic [TXN_W-1:0] txn;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [WAY_W-1:0] way;
  } cpl_t;

  // bank response queue entry (bank added by the result crossbar)
  typedef struct packed {
    rsp_type_t kind;
    logic [AGENT_W-1:0] agent;
    logic [TXN_W-1:0] txn;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
  } rsp_msg_t;

  // bank invalidation queue entry; ptr_valid marks the pointer targets (requester already removed),
  // target_count counts them and target is the agent of a single one
  typedef struct packed {
    logic [REC_W-1:0] record;
    logic back_inv;
    grant_t grant;
    logic [AGENT_W-1:0] agent;
    logic [TXN_W-1:0] txn;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [WAY_W-1:0] way;
    logic broadcast;
    logic [COUNT_W-1:0] target_count;
    logic [AGENT_W-1:0] target;
    logic [PTRS-1:0] ptr_valid;
    logic [PTRS-1:0][AGENT_W-1:0] ptr;
  } inv_msg_t;

  // parity error report of one op
  typedef struct packed {
    logic [1:0] half;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
  } parity_info_t;

  // line address fields
  function automatic logic [BANK_FIELD_W-1:0] addr_bank(input logic [ADDR_W-1:0] addr);
    return addr[2:0];
  endfunction

  function automatic logic [SET_W-1:0] addr_set(input logic [ADDR_W-1:0] addr);
    return addr[10:3];
  endfunction

  function automatic logic [TAG_W-1:0] addr_tag(input logic [ADDR_W-1:0] addr);
    return addr[36:11];
  endfunction

endpackage
