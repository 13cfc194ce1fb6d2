// Field widths and layouts shared by the merger's units.
package cgm_pkg;

  // CELL DESCRIPTOR
  localparam int DESC_W    = 128;
  localparam int HANDLE_W  = 46;
  localparam int TYPE_W    = 2;
  localparam int TS_W      = 48;
  localparam int COL_W     = 32;
  localparam int HANDLE_LO = 0;
  localparam int TYPE_LO   = 46;
  localparam int TS_LO     = 48;
  localparam int COL_LO    = 96;

  localparam logic [1:0] TYPE_PUT      = 2'd0;
  localparam logic [1:0] TYPE_DEL_CELL = 2'd1;
  localparam logic [1:0] TYPE_DEL_COL  = 2'd2;
  localparam logic [1:0] TYPE_DEL_FAM  = 2'd3;

  // Merge order key: column ascending, timestamp descending, type descending
  localparam int ORDER_W = COL_W + TS_W + TYPE_W;

  // ROW-INDEX ENTRY
  localparam int ROW_W       = 128;
  localparam int KEY_W       = 48;
  localparam int COUNT_W     = 8;
  localparam int COUNTS_LO   = 0;
  localparam int ROWDEL_LO   = 32;
  localparam int KEY_LO      = 80;

  // SIZES
  localparam int FAMILIES    = 4;
  localparam int RUN_W       = 3;
  localparam int QUEUE_DEPTH = 16;
  localparam int ADDR_W      = 7;
  localparam int ROW_FIFO    = 6;
  localparam int OUT_DEPTH   = 8;
  localparam int MACROS      = 10;

  function automatic logic [ORDER_W-1:0] order_key(input logic [DESC_W-1:0] desc);
    order_key = {desc[COL_LO +: COL_W], ~desc[TS_LO +: TS_W], ~desc[TYPE_LO +: TYPE_W]};
  endfunction

endpackage
