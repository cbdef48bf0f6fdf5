// Lough-KSB shared sizes, record layouts and bank transport types
package ksb_pkg;

  // Sizes
  localparam int BANKS = 8;
  localparam int TILES = 2 * BANKS;
  localparam int SLOTS = 512;
  localparam int SLOT_GROUPS = 4;
  localparam int WORDS = 128;

  localparam int SLOT_W = 9;
  localparam int BANK_W = 3;
  localparam int WORD_W = 7;
  localparam int TILE_W = 4;
  localparam int TICKET_W = 4;
  localparam int TAG_W = 6;

  typedef logic [SLOT_W-1:0] slot_t;
  typedef logic [BANK_W-1:0] bank_t;
  typedef logic [WORD_W-1:0] word_t;
  typedef logic [TILE_W-1:0] tile_t;
  typedef logic [3:0] pixel_mask_t;
  typedef logic [4*TICKET_W-1:0] tickets_t;

  // Slot record, one 64-bit word of the slot table
  typedef struct packed {
    logic [13:0] spare;
    pixel_mask_t pass;
    logic [15:0] warp;
    tickets_t tickets;
    pixel_mask_t coverage;
    logic [2:0] quad_y;
    logic [2:0] quad_x;
    tile_t tile;
  } slot_record_t;

  // Bits of the record that the late-z result writes
  localparam logic [63:0] RECORD_PASS_MASK = 64'h0003_C000_0000_0000;

  // Bank operations
  typedef enum logic [2:0] {
    OP_INTAKE = 3'd1,
    OP_KILL = 3'd2,
    OP_RETIRE = 3'd3,
    OP_KILL_RETIRE = 3'd4,
    OP_TEST = 3'd5
  } op_kind_e;

  typedef struct packed {
    op_kind_e kind;
    bank_t bank;
    word_t word;
    pixel_mask_t coverage;
    tickets_t tickets;
    pixel_mask_t kill;
    slot_t slot;
    logic [TAG_W-1:0] tag;
  } bank_op_t;

  typedef struct packed {
    logic valid;
    op_kind_e kind;
    logic ok;
    tickets_t tickets;
    pixel_mask_t live;
    logic [1:0] wait_pixel;
    logic [TICKET_W-1:0] wait_ticket;
    word_t word;
    slot_t slot;
    logic [TAG_W-1:0] tag;
  } bank_result_t;

  function automatic bank_t bank_of(logic [2:0] quad_x, logic [2:0] quad_y);
    bank_t sum;
    sum = quad_x + {quad_y[1:0], 1'b0};
    return sum;
  endfunction

  function automatic word_t word_of(tile_t tile, logic [2:0] quad_y);
    return {tile, quad_y};
  endfunction

  // Intake ops carry the bank's intake epoch in this tag bit. A bank drops
  // every intake op of the old epoch after one stalls, so younger intake ops
  // already in flight write nothing and are sent again.
  localparam int TAG_EPOCH_BIT = 4;

  // Each half of the banks takes at most one intake and one retire op a cycle
  localparam int HALF_BANKS = BANKS / 2;

  function automatic logic is_retire_kind(op_kind_e kind);
    return (kind == OP_RETIRE) || (kind == OP_KILL_RETIRE);
  endfunction

  // Key of a waiting quad in the key table: one covered pixel that is not
  // yet at head, and the quad's ticket there
  typedef struct packed {
    bank_t bank;
    word_t word;
    logic [1:0] pixel;
    logic [TICKET_W-1:0] ticket;
  } wait_key_t;

  // A quad waiting for head, as the reorder buffer and the retire contexts hold it
  typedef struct packed {
    slot_t slot;
    bank_t bank;
    word_t word;
    pixel_mask_t coverage;
    tickets_t tickets;
    pixel_mask_t pass;
    logic [15:0] warp;
  } waiting_quad_t;

  function automatic waiting_quad_t waiting_quad_of(slot_t slot, slot_record_t record);
    waiting_quad_t quad;
    quad.slot = slot;
    quad.bank = bank_of(record.quad_x, record.quad_y);
    quad.word = word_of(record.tile, record.quad_y);
    quad.coverage = record.coverage;
    quad.tickets = record.tickets;
    quad.pass = record.pass;
    quad.warp = record.warp;
    return quad;
  endfunction

  function automatic bank_op_t retire_op_of(waiting_quad_t quad, logic [TAG_W-1:0] tag);
    bank_op_t op;
    op.kind = OP_RETIRE;
    op.bank = quad.bank;
    op.word = quad.word;
    op.coverage = quad.coverage;
    op.tickets = quad.tickets;
    op.kill = '0;
    op.slot = quad.slot;
    op.tag = tag;
    return op;
  endfunction

endpackage
