// Widths and formats shared by the Quire-RLM units.
package quire_pkg;

  // SIZES
  localparam int NODE_W = 16;
  localparam int RAY_W = 224;
  localparam int PTR_W = 28;
  localparam int CNT_W = 16;
  localparam int BEAT_W = 256;
  localparam int ADDR_W = 40;
  localparam int SET_W = 8;
  localparam int TAG_W = 8;
  localparam int WAYS = 4;
  localparam int LINES = 64;
  localparam int LINE_W = 6;
  localparam int STREAMS = 32;
  localparam logic [CNT_W-1:0] COUNT_MAX = 16'hFFFF;

  // AXI4 IDS
  localparam logic [1:0] ID_CHUNK = 2'd0;
  localparam logic [1:0] ID_DESC = 2'd1;
  localparam logic [1:0] ID_RING = 2'd2;

  // POINTER STATES
  localparam logic [1:0] PTR_WRITTEN = 2'd0;
  localparam logic [1:0] PTR_OPEN = 2'd1;
  localparam logic [1:0] PTR_BUSY = 2'd2;

endpackage
