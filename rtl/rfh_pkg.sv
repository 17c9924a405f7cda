package rfh_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int TILE_X_BITS = 9;
  localparam int TILE_Y_BITS = 9;
  localparam int TAG_BITS = 16;
  localparam int GEN_BITS = 17;
  localparam int ADDR_BITS = 40;
  localparam int SAMPLE_BITS = 10;
  localparam int ROW_BITS = 160;
  localparam int BEAT_BITS = 256;
  localparam int OFFSET_BITS = 22;
  localparam int SIZE_BITS = 4;
  localparam int PITCH_BITS = 12;
  localparam int COUNT_BITS = 9;
  localparam int WINDOW_ROWS = 32;

  // payload staging in a partition, in beats; the top holds one spine credit per entry
  localparam int STAGE_BEATS = 8;

  // header side: lookups per stub, fill entries shared by the banks, waiters per fill entry
  localparam int HDR_ENTRIES = 8;
  localparam int HDR_SEQ_BITS = 3;
  localparam int HDR_FILLS = 64;
  localparam int HDR_FILL_BITS = 6;
  localparam int HDR_WAITERS = 8;
  localparam int HDR_WAITER_BITS = 3 + HDR_SEQ_BITS + 3;
  localparam int HDR_LOOKUPS = PORTS * HDR_ENTRIES;
  localparam int HDR_SPARES = 16;
  localparam int HDR_BUFFERS = 8 + HDR_SPARES;
  localparam int HDR_BUFFER_BITS = 5;
  localparam int HDR_LINE_BITS = SLOT_BITS + TILE_Y_BITS + 6;

  // AXI
  localparam int AXI_ID_BITS = 4;
  localparam int FILL_ID = 8;

  // block request word
  localparam int REQ_SLOT_LSB = 0;
  localparam int REQ_TX_LSB = 5;
  localparam int REQ_TY_LSB = 14;
  localparam int REQ_ROW_FIRST_LSB = 23;
  localparam int REQ_ROW_LAST_LSB = 27;
  localparam int REQ_COL_FIRST_LSB = 31;
  localparam int REQ_COL_LAST_LSB = 35;
  localparam int REQ_TAG_LSB = 39;

  // tile header word
  localparam int HDR_OFFSET_LSB = 0;
  localparam int HDR_SIZE_LSB = 22;
  localparam int SIZE_CONSTANT = 0;
  localparam int SIZE_RAW = 10;

endpackage
