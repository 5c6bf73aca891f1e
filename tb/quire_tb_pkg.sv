package quire_tb_pkg;

  // REPORTING
  // The simulator stops at the first $error, so the verdict line is printed first.
  function automatic void bench_fail(string message);
    $display("[%0t] CHECK FAILED: %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // MEMORY MAP AS PROGRAMMED
  logic [39:0] desc_base   = 40'h0;
  logic [4:0]  pool_hi     = 5'h0;
  logic [27:0] pool_base   = 28'h0002000;
  logic [27:0] pool_chunks = 28'h0010000;
  logic [39:0] ring_base   = 40'h0001000000;
  int          ring_log2   = 16;

  // POOL_BASE and POOL_CHUNKS are fixed from the first pointer handed out after a core reset. The bench
  // fixes them at the first append it sees taken.
  bit          pool_fixed   = 0;
  logic [27:0] fixed_base;
  logic [27:0] fixed_chunks;

  // The ring registers are fixed with the pool. DESC_BASE is fixed from the first descriptor read after a
  // core reset, which the bench sees on AR.
  logic [39:0] fixed_ring_base;
  int          fixed_ring_log2;
  bit          desc_fixed   = 0;
  logic [39:0] fixed_desc_base;

  typedef struct {
    logic [39:0] desc_base;
    logic [4:0]  pool_hi;
    logic [27:0] pool_base;
    logic [27:0] pool_chunks;
    logic [39:0] ring_base;
    int          ring_log2;
  } memory_map_t;

  function automatic memory_map_t current_map();
    memory_map_t map;
    map.desc_base = desc_fixed ? fixed_desc_base : desc_base;
    map.pool_hi = pool_hi;
    map.pool_base = pool_fixed ? fixed_base : pool_base;
    map.pool_chunks = pool_fixed ? fixed_chunks : pool_chunks;
    map.ring_base = pool_fixed ? fixed_ring_base : ring_base;
    map.ring_log2 = pool_fixed ? fixed_ring_log2 : ring_log2;
    return map;
  endfunction

  function automatic bit in_pool(memory_map_t map, logic [27:0] pointer);
    return pointer >= map.pool_base && {1'b0, pointer} < {1'b0, map.pool_base} + {1'b0, map.pool_chunks};
  endfunction

  function automatic logic [39:0] chunk_address(logic [27:0] pointer);
    return {pool_hi, pointer, 7'b0};
  endfunction

  // MEMORY MODEL SETTINGS
  int read_latency   = 100;   // mem cycles from AR to the first R beat
  int write_latency  = 20;    // mem cycles from the last W beat to B
  int ring_write_extra = 0;   // further mem cycles before the B of a ring spill (ID 2)
  int latency_jitter = 0;     // extra random cycles per transfer
  int ready_percent  = 100;   // AWREADY, WREADY, ARREADY
  int r_gap_percent  = 0;     // idle cycles between R beats
  int max_reads      = 32;
  int max_writes     = 32;
  bit reorder_ids    = 1;     // pick among ready IDs at random
  bit r_interleave   = 0;     // R beats of different IDs interleave beat by beat
  int r_pause_period = 0;     // R idles for the first r_pause_cycles of every period, zero for never
  int r_pause_cycles = 0;
  int aw_grants      = -1;    // AW handshakes still allowed, negative for no limit
  int b_hold         = 0;     // B held back until this many wait, zero for never
  int b_hold_idle    = 100;   // mem cycles with no new write after which held B go anyway

  // ERROR INJECTION
  // The response after the given number of further responses of that ID gets the code. Negative is off.
  int       r_error_id    = -1;
  int       r_error_after = 0;
  logic [1:0] r_error_resp = 2'b10;
  int       b_error_id    = -1;
  int       b_error_after = 0;
  logic [1:0] b_error_resp = 2'b10;
  real      error_time    = -1.0; // ns of the first error response handshake

  // REGIONS BEFORE A MOVE
  // After a move of the ring or the table between batches, traffic to the old place is allowed as well.
  bit          ring_moved = 0;
  logic [39:0] ring_base_before;
  int          ring_log2_before;
  bit          desc_moved = 0;
  logic [39:0] desc_base_before;

  // BLOCK STATE AS THE BENCH SEES IT
  bit fatal_seen = 0;   // a mem reset or an error response since the last core reset

endpackage
