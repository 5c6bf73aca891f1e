RTL timing after repair_design
==============================

The placed netlist of trial 2 missed setup by 575 ps on core_clk and 292 ps on cfg_clk after ``repair_design`` and
detailed placement. We reworked the RTL behind the worst families and placed each step again with
``make detail-place NUM_CORES=4`` (global placement without timing-driven repair, as in ``flow/config.mk``), then
timed the placed database with ``scripts/report_placed.tcl`` and grouped the failing endpoints by register family.
``NUM_SLOTS`` is 40 in every run below. Every RTL step passed the bench (17 of 17, 55,448 cycles, append rate 1.00,
drain rate 0.75) before it was placed.

Causes
------

* The core reset left the synchronizer as one combinational net to about 27,000 flops and the three port gates.
  It set the worst cfg_clk paths (CSR registers, -292 ps) and many core families.
* The append pipeline's advance was formed once from flags in five units and reached every stage register, the
  slot table update, the cache, the count array, the allocator pop and the line table (-575 ps, a2_ray_q).
* The A1 slot match selected the cache's way ports, the count array's read port, the write buffer's flags and the
  pin table through long priority chains, so the match and the SRAM pins shared one cycle with a deep tail.
* Wide registers took their load select from late handshakes: the ingress skid, the flush vector, the arbiter's
  read data, the line table rows and the close-all park record.
* On mem_clk, ``m_axi_arready`` reached the read command crossing through ``rcmd_ready``, and both ready inputs sat
  inside the in-flight and burst counters.

Fixes
-----

* ``clock_reset`` registers the core reset once per unit (15 kept copies) and ends the release hold one cycle
  earlier, so the copies release on the same edge as before. The port gates take their set from the reset ahead of
  the copies. The plan's minimum-length derivation now counts the copy stage (8.89 ns against 10.0 ns).
* The hold flags are registered in six kept copies, one per register group, loaded from next values that each unit
  exposes. The A1 to A4 payloads load through clock gates.
* The cache forms its way ports, buffer flags, pin table and count read with and without the A1 read, which picks
  last. The count array arbitrates its other readers first. The node register has eight kept copies, the A2 set
  one kept copy per way, and the A2 and victim valid flags are registered.
* The skid data, line rows and pin entries load without the late term, which only gates their valid flags. The
  flush's touches index their vector instead of shifting it, its table read uses a registered limit check, the
  arbiter's read data loads through a clock gate, and the close-all record is registered.
* The AXI4 master has an AR skid, and its counters are picked by the late issue and take terms.

Yosys merged kept copies that wrote elements of a module-level array (flow5 had 16 of 128 node copy flops). Copies
declared inside their own generate block are kept, as the flow6 netlist shows (128 node, 32 A2 set, 71 hold flag and
15 reset copy flops).

Results
-------

Worst setup slack in ps at the SS corner, after ``repair_design`` and detailed placement, ideal clocks. The mem_clk
column leaves out ``scan_out[15]`` (-466 to -556 ps in these runs), whose constraint is changed separately.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - core_clk
     - mem_clk
     - cfg_clk
     - Worst core family
   * - trial 2 (48 slots)
     - 4f86df0
     - -575
     - -142
     - -292
     - ``a2_ray_q``
   * - flow2
     - 487c09d
     - -402
     - -208
     - +599
     - cache way ports
   * - flow3
     - bbfc84b
     - -488
     - -148
     - +507
     - cache way ports
   * - flow4
     - 0887e80
     - -414
     - -138
     - +514
     - cache way ports
   * - flow5
     - 0ac5d1b
     - -493
     - -96
     - +585
     - ``drain_streams.chosen_query``
   * - flow6
     - 4e0f534
     - -375
     - -152
     - +586
     - ``drain_streams.dec_stream``
   * - flow7
     - 9653418
     - -492
     - -126
     - +598
     - cache ``pin_valid_q``
   * - flow8
     - bb39048
     - -334
     - -124
     - +602
     - count array read port

cfg_clk closed with the reset copies in the first run. core_clk and mem_clk did not reach the targets of -56 ps
and -50 ps. The worst core figure moves by up to 120 ps between runs whose RTL differs in one unit, because the
placement is not timing driven and each netlist change moves the cache, the slot table and the allocator. In flow8
the failing endpoints of all clocks fell to 1,797 (2,031 in flow2) and the total negative slack to -171 ns. The
slot loop's worst path in flow8 runs from ``slot_valid_q[9]`` through the match to ``pool_read_q[1]`` at -68 ps
(flow7: a node copy to ``pool_count_q`` at -356 ps, with the match alone taking 718 ps).

::

   CLOCK core_clk worst setup slack -334.3 ps
   CLOCK mem_clk worst setup slack -478.9 ps
   CLOCK cfg_clk worst setup slack 601.7 ps
   tns max -171404.97
   GRP   -334.3     15 u_append_pipeline.u_count_array.g_bank  <- u_append_pipeline.u_slot_table.slot_valid_q[]
   GRP   -308.4    293 u_append_pipeline.u_descriptor_cache.g_way  <- u_append_pipeline.u_slot_table.g_node_copy[].copy_q[3]
   GRP   -305.1      6 u_append_pipeline.u_slot_table.close_park_line  <- u_append_pipeline.a3_valid_q
   GRP   -303.5     59 u_append_pipeline.g_hold  <- u_append_pipeline.u_descriptor_cache.a3_node_q[]

Yosys mapped 132,272 cells in flow8, 27,496 of them flops and 253 clock gates (134,901 cells at 48 slots in
trial 2), and ``repair_design`` inserted 1,943 buffers.

Open
----

* The A1 match still reaches the cache's SRAM pins, the count array's read port and the slot table's own update in
  the same cycle. The remaining depth is the match itself and x1 cells that only timing repair would size.
* Paths from the chunk allocator's free handshake end inside ``drain_streams`` (``dec_stream``, ``cnt_dec_set``,
  ``free_ptr``, -280 to -375 ps), as do paths from ``rreq_valid`` and ``fatal_stop`` in the same unit. The query
  pointer ``drain_streams.ptr_query`` fans out to 64 line compares in the slot table (-181 to -234 ps). Those files
  were not changed here.
* The miss sequence (set-pinned ways, victim choice, fill pop) still feeds the pin grant and the allocator's
  prefetch registers in one cycle.
* On mem_clk the AW side still misses by up to 126 ps (flow7) from ``m_axi_awready``, which arrives 500 ps into the
  cycle. The mem resets were not replicated.
* Hold, the clock tree and routing were not run. Signoff ran the bench only.
