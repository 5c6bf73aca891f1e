// Free chunk pointers from the prefetch, the FIFO macro, the fresh pool and the free ring.
module chunk_allocator
  import quire_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic [PTR_W-1:0]      cfg_pool_base,
  input  logic [PTR_W-1:0]      cfg_pool_chunks,
  input  logic [ADDR_W-1:12]    cfg_ring_base,
  input  logic [4:0]            cfg_ring_log2,

  // APPEND SIDE
  output logic                  alloc_ready_ge2,
  output logic                  alloc_ready_ge2_next,
  output logic [PTR_W-1:0]      alloc_ptr,
  input  logic                  alloc_pop,

  // FREED POINTERS
  input  logic                  free_valid,
  output logic                  free_ready,
  input  logic [PTR_W-1:0]      free_ptr,

  // RING SPILL
  output logic                  wreq_valid,
  input  logic                  wreq_ready,
  output logic [1:0]            wreq_id,
  output logic [ADDR_W-1:0]     wreq_addr,
  output logic                  wreq_len,
  output logic                  wdat_valid,
  input  logic                  wdat_ready,
  output logic [2*BEAT_W-1:0]   wdat_data,
  output logic [2*BEAT_W/8-1:0] wdat_strb,
  output logic                  wdat_two,
  output logic                  wdat_last,
  input  logic                  b_ring_valid,

  // RING REFILL
  output logic                  rreq_valid,
  input  logic                  rreq_ready,
  output logic [1:0]            rreq_id,
  output logic [ADDR_W-1:0]     rreq_addr,
  output logic                  rreq_len,
  input  logic                  rd_ring_valid,
  input  logic [BEAT_W-1:0]     rd_ring_data,

  // STATUS
  output logic [24:0]           ring_fill,
  output logic                  starved,
  output logic                  spill_idle
);

  localparam int PREFETCH = 4;
  localparam logic [8:0] FIFO_HIGH = 9'd240;   // freed pointers go to the spill beat from here
  localparam logic [8:0] FIFO_LOW = 9'd32;     // refill and spill return start below this

  // PREFETCH
  logic [PTR_W-1:0] prefetch [PREFETCH];
  logic [2:0]       prefetch_count;
  logic             read_inflight;

  // FIFO MACRO
  logic [7:0]       fifo_head;
  logic [7:0]       fifo_tail;
  logic [8:0]       fifo_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      macro_rdata;   // bits above the pointer are written as 0
  /* verilator lint_on UNUSEDSIGNAL */

  // FRESH POOL
  logic [PTR_W-1:0] fresh_ptr;
  logic [PTR_W-1:0] fresh_left;
  logic             fresh_empty;   // fresh_left is zero
  logic [PTR_W-1:0] base_seen;
  logic [PTR_W-1:0] chunks_seen;
  logic             handed_out;

  // FREE INBOX
  logic             held_valid;
  logic [PTR_W-1:0] held_ptr;
  logic             spare_valid;
  logic [PTR_W-1:0] spare_ptr;
  logic             held_open;
  logic             free_in;

  // SPILL AND REFILL BEATS
  logic [PTR_W-1:0] spill_entry [8];
  logic [PTR_W-1:0] spill_top;     // newest spill entry
  logic [3:0]       spill_count;
  logic             spill_full;
  logic             spill_cmd_sent;
  logic             spill_dat_sent;
  logic [5:0]       spill_outstanding;
  logic [PTR_W-1:0] refill_entry [8];
  logic [PTR_W-1:0] refill_top;    // refill entry written next
  logic [3:0]       refill_count;
  logic             refill_busy;

  // RING INDICES
  logic [21:0]      ring_write;   // beats spilled
  logic [21:0]      ring_acked;   // beats whose spill is acknowledged
  logic [21:0]      ring_read;    // beats read back
  logic             ring_bump;    // spill beat done in the cycle before

  // SCHEDULE
  logic             fifo_empty;       // fifo_count is zero
  logic             refill_pending;   // refill_count is not zero
  logic             return_ready;
  logic             free_fifo_ok;
  logic             free_accept;
  logic             fifo_read;
  logic             refill_write;
  logic             return_write;
  logic             free_bypass;
  logic             free_to_fifo;
  logic             free_to_spill;
  logic             fifo_write;
  logic [PTR_W-1:0] write_ptr;
  logic             fresh_push;
  logic             prefetch_push;
  logic [PTR_W-1:0] push_ptr;
  logic [2:0]       prefetch_next;
  logic             restart;

  // FREE INBOX
  // Freed pointers wait in a two-entry queue, so free_ready comes from a flop and the schedule below
  // reaches only local registers. The second entry fills only in a cycle where the first one stays.
  assign free_ready = !spare_valid;
  assign free_in = free_valid && !spare_valid;
  assign held_open = !held_valid || free_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (held_open) begin
      held_valid <= spare_valid || free_in;
      spare_valid <= 1'b0;
    end else if (free_in) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (held_open) begin
      held_ptr <= spare_valid ? spare_ptr : free_ptr;
    end
    if (free_in && !held_open) begin
      spare_ptr <= free_ptr;
    end
  end

  // SCHEDULE
  // One macro operation a cycle: a prefetch read first, then a refill entry, then a returned spill entry,
  // then a freed pointer. Each condition below is formed from registers alone, and the zero tests of the
  // FIFO, refill and fresh counts are flops of their own.
  assign return_ready = spill_count != 4'd0 && !spill_full && fifo_count < FIFO_LOW;
  assign fifo_read = !fifo_empty && ({1'b0, prefetch_count} + {3'd0, read_inflight}) < 4'(PREFETCH);
  assign refill_write = !fifo_read && refill_pending;
  assign return_write = !fifo_read && !refill_pending && return_ready;
  assign free_bypass = fifo_empty && !read_inflight && !refill_pending && prefetch_count < 3'(PREFETCH);
  // A freed pointer that finds the FIFO empty behind a read in flight waits a cycle and then bypasses.
  // Written into the FIFO it would cost a write and a read, and a steady stream of frees would then
  // refill the prefetch only every other cycle.
  assign free_fifo_ok = fifo_count < FIFO_HIGH && !(fifo_empty && (read_inflight || prefetch_count < 3'(PREFETCH)));
  assign free_to_fifo = !fifo_read && !refill_pending && !return_ready && free_fifo_ok;
  assign free_to_spill = fifo_count >= FIFO_HIGH && !spill_full;
  assign free_accept = free_bypass || free_to_fifo || free_to_spill;
  assign fifo_write = refill_write || return_write || (held_valid && free_to_fifo);

  // The write data leaves out the read, which never writes, so its selects come from registers.
  always_comb begin
    if (refill_pending) begin
      write_ptr = refill_top;
    end else if (return_ready) begin
      write_ptr = spill_top;
    end else begin
      write_ptr = held_ptr;
    end
  end

  sram_256x32 fifo_macro (
    .clk   (clk),
    .ce    (fifo_read || fifo_write),
    .we    (fifo_write),
    .addr  (fifo_read ? fifo_head : fifo_tail),
    .wdata ({{(32-PTR_W){1'b0}}, write_ptr}),
    .rdata (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      fifo_empty <= 1'b1;
      read_inflight <= 1'b0;
    end else begin
      if (fifo_read) begin
        fifo_head <= fifo_head + 8'd1;
      end
      if (fifo_write) begin
        fifo_tail <= fifo_tail + 8'd1;
      end
      if (fifo_read) begin
        fifo_count <= fifo_count - 9'd1;
        fifo_empty <= fifo_count == 9'd1;
      end else if (fifo_write) begin
        fifo_count <= fifo_count + 9'd1;
        fifo_empty <= 1'b0;
      end
      read_inflight <= fifo_read;
    end
  end

  // PREFETCH FILL
  // Freed pointers go before fresh ones, so fresh chunks are taken only while nothing else is on chip.
  assign fresh_push = free_bypass && !held_valid && !return_write && !fresh_empty;
  assign prefetch_push = read_inflight || (free_bypass && held_valid) || fresh_push;

  always_comb begin
    if (read_inflight) begin
      push_ptr = macro_rdata[PTR_W-1:0];
    end else if (held_valid) begin
      push_ptr = held_ptr;
    end else begin
      push_ptr = fresh_ptr;
    end
  end

  assign prefetch_next = prefetch_count - {2'b00, alloc_pop} + {2'b00, prefetch_push};

  // The hold copies in the append pipeline load the next flag as well.
  assign alloc_ready_ge2_next = !(rst || restart) && prefetch_next >= 3'd2;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_next;
    end
    alloc_ready_ge2 <= alloc_ready_ge2_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (alloc_pop) begin
        if (prefetch_push && 3'(i) == prefetch_count - 3'd1) begin
          prefetch[i] <= push_ptr;
        end else if (i < PREFETCH - 1) begin
          prefetch[i] <= prefetch[i+1];
        end
      end else if (prefetch_push && 3'(i) == prefetch_count) begin
        prefetch[i] <= push_ptr;
      end
    end
  end

  assign alloc_ptr = prefetch[0];

  // FRESH POOL
  // The pool registers are followed until the first pointer leaves, because software sets them after reset.
  assign restart = !handed_out && (cfg_pool_base != base_seen || cfg_pool_chunks != chunks_seen);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fresh_ptr <= cfg_pool_base;
      fresh_left <= cfg_pool_chunks;
      fresh_empty <= cfg_pool_chunks == '0;
      base_seen <= cfg_pool_base;
      chunks_seen <= cfg_pool_chunks;
      handed_out <= 1'b0;
    end else begin
      if (fresh_push) begin
        fresh_ptr <= fresh_ptr + 1'b1;
        fresh_left <= fresh_left - 1'b1;
        fresh_empty <= fresh_left == PTR_W'(1);
      end
      if (alloc_pop) begin
        handed_out <= 1'b1;
      end
    end
  end

  // SPILL BEAT
  logic spill_cmd_take;
  logic spill_dat_take;
  logic spill_done;
  logic [23:0] ring_mask;
  logic [ADDR_W-1:0] spill_addr;
  logic [ADDR_W-1:0] refill_addr;

  // The ring registers are followed only until the first pointer leaves, as the pool registers are. A
  // ring can hold entries only after that, so it never moves under them.
  logic [ADDR_W-1:12] ring_base;
  logic [4:0]         ring_log2;

  always_ff @(posedge clk) begin
    if (rst || !handed_out) begin
      ring_base <= cfg_ring_base;
      ring_log2 <= cfg_ring_log2;
    end
  end

  assign ring_mask = ~(24'hFFFFFF << ring_log2);
  assign spill_addr = {ring_base, 12'h000} + {14'd0, {ring_write[20:0], 3'b000} & ring_mask, 2'b00};
  assign refill_addr = {ring_base, 12'h000} + {14'd0, {ring_read[20:0], 3'b000} & ring_mask, 2'b00};

  assign wreq_valid = spill_full && !spill_cmd_sent;
  assign wdat_valid = spill_full && !spill_dat_sent;
  assign spill_cmd_take = wreq_valid && wreq_ready;
  assign spill_dat_take = wdat_valid && wdat_ready;
  assign spill_done = spill_full && (spill_cmd_sent || spill_cmd_take) && (spill_dat_sent || spill_dat_take);

  assign wreq_id = ID_RING;
  assign wreq_addr = spill_addr;
  assign wreq_len = 1'b0;
  assign wdat_strb = {{(BEAT_W/8){1'b0}}, {(BEAT_W/8){1'b1}}};
  assign wdat_two = 1'b0;
  assign wdat_last = 1'b1;

  always_comb begin
    wdat_data = '0;
    for (int i = 0; i < 8; i++) begin
      wdat_data[32*i +: PTR_W] = spill_entry[i];
    end
  end

  logic spill_push;
  logic [3:0] spill_count_next;

  assign spill_push = held_valid && free_to_spill;

  always_comb begin
    if (spill_done) begin
      spill_count_next = 4'd0;
    end else if (spill_push) begin
      spill_count_next = spill_count + 4'd1;
    end else if (return_write) begin
      spill_count_next = spill_count - 4'd1;
    end else begin
      spill_count_next = spill_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      spill_count <= '0;
      spill_full <= 1'b0;
      spill_cmd_sent <= 1'b0;
      spill_dat_sent <= 1'b0;
    end else begin
      spill_count <= spill_count_next;
      spill_full <= spill_count_next == 4'd8;
      if (spill_done) begin
        spill_cmd_sent <= 1'b0;
        spill_dat_sent <= 1'b0;
      end else begin
        if (spill_cmd_take) begin
          spill_cmd_sent <= 1'b1;
        end
        if (spill_dat_take) begin
          spill_dat_sent <= 1'b1;
        end
      end
    end
  end

  // A return takes the entry below the top as the next top.
  logic [PTR_W-1:0] spill_below;

  always_comb begin
    spill_below = '0;
    for (int i = 0; i < 8; i++) begin
      spill_below = spill_below | (spill_entry[i] & {PTR_W{spill_count[2:0] == 3'(i + 2)}});
    end
  end

  always_ff @(posedge clk) begin
    if (spill_push) begin
      spill_top <= held_ptr;
    end else if (return_write) begin
      spill_top <= spill_below;
    end
  end

  // one clock gate for each spill entry and one for the refill beat
  for (genvar i = 0; i < 8; i++) begin : g_spill
    logic spill_clk;
    logic [PTR_W-1:0] entry_q;

    cg_cell u_gate (
      .clk         (clk),
      .enable      (spill_push && spill_count[2:0] == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      entry_q <= held_ptr;
    end

    assign spill_entry[i] = entry_q;
  end

  // RING REFILL
  logic refill_take;

  // The request is registered, so the arbiter and the read crossing see a flop. It rises a cycle after
  // its conditions, and a take clears it at once. None of its terms can turn false without a take,
  // except the FIFO level, and a refill at a level of 32 is harmless.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      rreq_valid <= 1'b0;
    end else begin
      rreq_valid <= !refill_take && !refill_busy && !refill_pending && fresh_empty
                    && ring_acked != ring_read && fifo_count < FIFO_LOW;
    end
  end

  assign refill_take = rreq_valid && rreq_ready;
  assign rreq_id = ID_RING;
  assign rreq_addr = refill_addr;
  assign rreq_len = 1'b0;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      refill_busy <= 1'b0;
      refill_count <= '0;
      refill_pending <= 1'b0;
    end else begin
      if (refill_take) begin
        refill_busy <= 1'b1;
      end else if (rd_ring_valid) begin
        refill_busy <= 1'b0;
      end
      if (rd_ring_valid) begin
        refill_count <= 4'd8;
        refill_pending <= 1'b1;
      end else if (refill_write) begin
        refill_count <= refill_count - 4'd1;
        refill_pending <= refill_count != 4'd1;
      end
    end
  end

  logic refill_clk;

  cg_cell u_refill_gate (
    .clk         (clk),
    .enable      (rd_ring_valid),
    .test_enable (test_enable),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    for (int i = 0; i < 8; i++) begin
      refill_entry[i] <= rd_ring_data[32*i +: PTR_W];
    end
  end

  // The top starts at entry 7, and each refill write moves it one entry down.
  logic [PTR_W-1:0] refill_below;

  always_comb begin
    refill_below = '0;
    for (int i = 0; i < 8; i++) begin
      refill_below = refill_below | (refill_entry[i] & {PTR_W{refill_count[2:0] == 3'(i + 2)}});
    end
  end

  always_ff @(posedge clk) begin
    if (rd_ring_valid) begin
      refill_top <= rd_ring_data[32*7 +: PTR_W];
    end else if (refill_write) begin
      refill_top <= refill_below;
    end
  end

  // RING INDICES
  // A finished spill beat counts one cycle later, so the late handshakes of the arbiter do not reach the
  // incrementers. The next spill address is needed only after eight more frees.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      ring_bump <= 1'b0;
      ring_write <= '0;
      ring_acked <= '0;
      ring_read <= '0;
      spill_outstanding <= '0;
    end else begin
      ring_bump <= spill_done;
      if (ring_bump) begin
        ring_write <= ring_write + 22'd1;
      end
      if (b_ring_valid) begin
        ring_acked <= ring_acked + 22'd1;
      end
      if (refill_take) begin
        ring_read <= ring_read + 22'd1;
      end
      spill_outstanding <= spill_outstanding + {5'd0, ring_bump} - {5'd0, b_ring_valid};
    end
  end

  // STATUS
  assign ring_fill = {ring_write - ring_read, 3'b000};

  // An opening needs two pointers, so one pointer left with none to come
  // already holds every opening and counts as starved.
  always_ff @(posedge clk) begin
    if (rst) begin
      starved <= 1'b0;
      spill_idle <= 1'b1;
    end else begin
      starved <= prefetch_next < 3'd2 && fifo_empty && fresh_empty
                 && !refill_pending && !read_inflight && !refill_busy
                 && ring_write == ring_read && !ring_bump && spill_count == 4'd0;
      spill_idle <= spill_outstanding == 6'd0 && !spill_full && !ring_bump && !held_valid && !spare_valid;
    end
  end

  // CHECKS
  assert property (@(posedge clk) rst | ~alloc_pop | (prefetch_count != 3'd0));
  assert property (@(posedge clk) rst | ~(fifo_write & (fifo_count == 9'd256)));
  assert property (@(posedge clk) rst | ~(read_inflight & (prefetch_count - {2'b00, alloc_pop} == 3'(PREFETCH))));

endmodule
