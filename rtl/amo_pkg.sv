// Biyar-AMO shared definitions

package amo_pkg;

  // operation codes
  localparam logic [3:0] OP_CAS          = 4'h1;
  localparam logic [3:0] OP_CAS_WAIT     = 4'h2;
  localparam logic [3:0] OP_SWAP_WORD    = 4'h3;
  localparam logic [3:0] OP_SWAP_LINE    = 4'h4;
  localparam logic [3:0] OP_LOCK_ACQUIRE = 4'h5;
  localparam logic [3:0] OP_LOCK_RELEASE = 4'h6;

  // response status codes
  localparam logic [3:0] ST_OK       = 4'h0;
  localparam logic [3:0] ST_CAS_FAIL = 4'h1;
  localparam logic [3:0] ST_GRANTED  = 4'h2;
  localparam logic [3:0] ST_RETRY    = 4'h3;
  localparam logic [3:0] ST_ERROR    = 4'h4;

  // waiter queue states in the line metadata
  localparam logic [2:0] Q_EMPTY        = 3'd0;
  localparam logic [2:0] Q_LOCK         = 3'd1;
  localparam logic [2:0] Q_LOCK_HANDOFF = 3'd2;
  localparam logic [2:0] Q_CAS          = 3'd3;
  localparam logic [2:0] Q_CAS_PASS     = 3'd4;
  localparam logic [2:0] Q_CAS_RESCAN   = 3'd5;

  // field widths
  localparam int LINE_BITS  = 512;
  localparam int WORD_BITS  = 64;
  localparam int MASK_BITS  = 64;
  localparam int TAG_BITS   = 14;
  localparam int OWNER_BITS = 16;
  localparam int ENTRY_BITS = 6;

endpackage
