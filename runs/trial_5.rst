Trial 5: the second round of RTL timing fixes, merged and placed
================================================================

Trial 5 places the design with both second-round branches merged (commit 47face1, ``make detail-place
NUM_CORES=6``): the slot match moved to A0 with one-hot cache and count selects on the append side, and registered
offers, credits, frees and decrement picks with AW and W skids on the drain side and the memory port. Each branch
was placed alone before the merge, and those runs are in ``rtl_timing.rst``. The bench passes on the merge (17 of
17 items, append 1.00, drain 0.994), and so do the mutants (26 of 30, 86.7%; control logic 16 of 20).

Yosys mapped 133,580 cells, 28,230 of them flops and 11.6% SLVT. Global placement ended with 228.9 of overflow in
4,844 tiles (2.4%), and ``repair_design`` inserted 2,542 buffers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Trial 4 (4816170)
     - Trial 5 (47face1)
     - Target
   * - core_clk
     - -350
     - -475
     - -56
   * - mem_clk
     - -164
     - -88
     - -50
   * - cfg_clk
     - -93
     - -95
     - -111

Total negative slack fell from -220 ns to -114 ns and the failing register families from 103 to 44, but the
worst core path is worse. Each branch alone had shown the pointer query at -238 to -503 ps, and it now leads:

::

   GRP   -475.0      1 u_append_pipeline.u_chunk_writer.ptr_pending  <- u_drain_streams.ptr_query[]
   GRP   -423.0     28 u_chunk_allocator.fifo_macro.u_macro/wd_in  <- u_chunk_allocator.spill_count[]
   GRP   -417.6    289 u_append_pipeline.u_descriptor_cache.g_way  <- u_append_pipeline.u_descriptor_cache.buffer_head_valid_q[]
   GRP   -365.8      1 u_append_pipeline.u_slot_table.query_open_q  <- u_drain_streams.ptr_query[]
   GRP   -285.8      1 u_drain_streams.free_valid  <- u_chunk_allocator.spill_count[]
   GRP   -208.3     27 u_memory_arbiter.wcmd_addr  <- _228922_/QN

The causes left are known and each sits across two units, so neither branch could fix it alone:

* The drain streams' pointer query reaches the slot table's 64 line compares and the chunk writer in one cycle.
  The answer must be registered in the slot table, or the pointer copied per reader, which changes ports in the
  slot table, the append pipeline and the top level.
* The allocator's spill count selects the FIFO macro's write data and the drain streams' free handshake.
* The descriptor ways' pins take the write buffer's head-valid flags through an encoded entry index that selects
  64 bits.
* The chunk writer's command and data reach the arbiter about 800 ps into the cycle.

Placement is not timing-driven, and runs whose RTL differs in one unit move the worst slack by 100 to 200 ps, so a
single family's figure is approximate. Hold, the tree and the shift mode were not timed in this run.
