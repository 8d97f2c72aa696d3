// ============================================================================
// sfr_top_pkg.sv      Top constants and candidate formats
// ============================================================================

package sfr_top_pkg;

  import sfr_pkg::*;

  // ---------------------------------------------------------------- candidate path
  localparam int RECEIVER_ENTRIES = 4;
  localparam int HASH_USED_W      = 16;

  // An offer takes 12 cycles to come back as a free queue entry (four stages
  // west, four east, the queue and the index stage), so six entries keep one
  // slot every two cycles going
  localparam int QUEUE_DEPTH      = 6;

  // Candidate as kept in a receiver; the row-0 hash bits above 15 are unused
  typedef struct packed {
    logic                   parity;
    logic [HASH_USED_W-1:0] hash;
    logic [RANK_W-1:0]      rank;
    logic [31:0]            estimate;
    logic [KEY_W-1:0]       key;
  } cand_t;

  // Collector slot
  typedef struct packed {
    logic                   offered;
    logic                   filled;
    logic [PIPE_W-1:0]      owner;
    logic                   claimed;
    logic [PIPE_W-1:0]      claimant;
    logic [PIPE_W-1:0]      pipe;
    cand_t                  cand;
  } slot_t;

  // Candidate in the flow engine's input queue
  typedef struct packed {
    logic                   parity;
    logic [ADDR_W-1:0]      set;
    logic [TAG_W-1:0]       tag;
    logic [RANK_W-1:0]      rank;
    logic [31:0]            estimate;
    logic [FLOW_KEY_W-1:0]  key;
  } flow_cand_t;

  // ---------------------------------------------------------------- flow engine
  localparam int INSERT_CYCLES    = 32;
  localparam int MATCHES          = 2 + OVERFLOW_ENTRIES;
  localparam int HELD_COUNT_W     = 9;
  localparam int TIME_W           = 32;

  // Index way: tag in bits 7:0, slot in bits 15:8
  localparam int WAY_W            = TAG_W + SLOT_W;

  // Outcome of each candidate, one pulse each, counted by the register block
  typedef struct packed {
    logic received;
    logic stale;
    logic held_update;
    logic held_discarded;
    logic insert;
    logic drop_rank;
    logic drop_busy;
    logic drop_full;
  } engine_events_t;

  // ---------------------------------------------------------------- heap
  localparam int HEAP_WORDS       = 128;
  localparam int HEAP_ADDR_W      = 7;
  localparam int NODE_W           = 32;
  localparam int NODE_INDEX_W     = 9;

  // ---------------------------------------------------------------- export
  localparam int EPOCH_NUMBER_W   = 10;

  // ---------------------------------------------------------------- partition registers
  localparam logic [5:0] PIPE_REGION = 6'b0001_00;

endpackage
