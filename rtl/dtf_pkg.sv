// Shared widths, constants and unit-to-unit bundles of the trace filter.
package dtf_pkg;

  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 8;
  localparam int NUM_MACROS = 24;
  localparam int STAMP_BITS = 40;
  localparam int INDEX_BITS = 10;
  localparam int WORD_BITS = 7;                 // word inside a bank
  localparam int QUEUE_DEPTH = 4;               // port queue entries
  localparam int SURVIVOR_DEPTH = 64;           // survivor queue entries
  localparam int CREDIT_LIMIT = 62;             // bank ready while credits <= this
  localparam int RELEASE_WINDOW = 6;            // W, stamp to head
  localparam int TABLE_WORDS = 128;

  // MESSAGE KINDS
  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_RESTART = 2'd2;

  // QUEUE AND BANK ENTRY
  // A marker-only entry has marker_only set, index = port number and count != 0.
  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [63:0] data;
    logic [7:0] be;
    logic [3:0] core;
    logic [15:0] count;
    logic marker_only;
  } entry_t;

  // ACTIVE RANGE
  typedef struct packed {
    logic enable;
    logic [39:3] base;
    logic [39:3] mask;
    logic [INDEX_BITS-1:0] offset;
  } range_t;

  // BIST OPERATION, broadcast to every bank and registered there once
  // read: sample addr at the next edge and compare the data one cycle later
  // write: write {64{data_one}} to addr at the next edge
  // select_table / select_queue: the wrapper's pins follow BIST, not the function
  typedef struct packed {
    logic select_table;
    logic select_queue;
    logic read;
    logic write;
    logic data_one;
    logic expect_one;
    logic clear_fail;
    logic [WORD_BITS-1:0] addr;
  } bist_op_t;

  // MESSAGE FIELDS
  function automatic logic [127:0] pack_message(
      input logic [STAMP_BITS-1:0] stamp,
      input logic [3:0] core,
      input logic [INDEX_BITS-1:0] index,
      input logic [1:0] kind,
      input logic [7:0] byte_mask,
      input logic [63:0] payload);
    return {stamp, core, index, kind, byte_mask, payload};
  endfunction

endpackage
