// Godwit-HTE shared widths, codes and record layouts
package hte_pkg;

  // query, result and slot fields
  localparam int KEY_BITS    = 64;
  localparam int VALUE_BITS  = 56;
  localparam int TAG_BITS    = 8;
  localparam int OP_BITS     = 3;
  localparam int STATUS_BITS = 2;
  localparam int QUERY_BITS  = OP_BITS + TAG_BITS + VALUE_BITS + KEY_BITS;      // 131
  localparam int RESULT_BITS = STATUS_BITS + TAG_BITS + VALUE_BITS + KEY_BITS;  // 130
  localparam int SLOT_BITS   = TAG_BITS + VALUE_BITS + KEY_BITS;                // 128
  localparam int SLOTS       = 4;
  localparam int BUCKET_BITS = SLOTS * SLOT_BITS;                               // 512
  localparam int HALF_BITS   = BUCKET_BITS / 2;                                 // 256

  // table geometry
  localparam int INDEX_BITS  = 24;
  localparam int ENGINES     = 4;
  localparam int ENTRIES     = 16;
  localparam int ENTRY_BITS  = 4;
  localparam int ADDR_BITS   = 32;

  // read context kept in the pending-request FIFO
  localparam int CONTEXT_BITS = QUERY_BITS + INDEX_BITS + 1 + ENTRY_BITS;      // 160

  // two-beat crossbar payloads
  localparam int XREQ_BITS      = QUERY_BITS + INDEX_BITS;                     // 155
  localparam int XREQ_BEAT_BITS = 78;
  localparam int XRES_BEAT_BITS = RESULT_BITS / 2;                             // 65

  // op codes
  localparam logic [OP_BITS-1:0] OP_SEARCH = 3'd0;
  localparam logic [OP_BITS-1:0] OP_INSERT = 3'd1;
  localparam logic [OP_BITS-1:0] OP_DELETE = 3'd2;

  // status codes
  localparam logic [STATUS_BITS-1:0] STATUS_OK    = 2'd0;
  localparam logic [STATUS_BITS-1:0] STATUS_MISS  = 2'd1;
  localparam logic [STATUS_BITS-1:0] STATUS_FULL  = 2'd2;
  localparam logic [STATUS_BITS-1:0] STATUS_ERROR = 2'd3;

  // slot occupancy
  localparam logic [TAG_BITS-1:0] TAG_EMPTY = 8'h00;

endpackage
