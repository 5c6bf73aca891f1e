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

Second round: append side
=========================

After the first round the worst core families were all on the append side: the count array's read port
(-334 ps), the cache way ports (-308 ps, 293 endpoints), the close-all record (-305 ps), the hold copies (-303 ps)
and ``a3_tail`` (-272 ps). The placed database of the merged main (13eeddd, same flow) gave -350 ps with the same
families. We changed the RTL of the append units only and placed each step with the same command.

Causes
------

* The A1 slot match (40 compares of 16 bits, then the any-hit and the open hit) decided the opening read, which
  set the enables and addresses of the cache's way macros and the count array's read port in the same cycle.
* The cache's recorded-way mask waited for the reopen decision, and the whole-word drain selects and the way
  write data took both the mask and the A1 read, so the match reached 256 write-data pins per way.
* The write buffer overlaid a way word through a chain over its eight entries, which the macro output entered
  at the far end, and the A2 corrections compared ``a3_node_q`` with the A2 set in every cycle.
* The close-all scan found the first valid entry through a 40-entry chain (14 AND levels), and the record
  loaded from the request.
* Each hold copy selected the count flag of its way behind its own edge, and the count array picked its A3
  word by the hold ahead of the compares. The miss victim compared all 32 pin entries with the A3 set.

Fixes
-----

* The match moves to A0. The append node in the port register or skid is compared with the registered entries,
  and the match, the any-hit, the open hit and the recorded way of the matched list are registered with the A1
  node. The entry that opens in A1 in the same cycle is compared with the A1 node instead, and the open and
  known flags after the A1 update are used. The append still takes one cycle per stage, so a count hold still
  lets at most six rays in (``drain_stall`` stopped 5 past the maximum in every run below, as before).
* The cache mask uses the registered recorded way, the merging drain writes beside an A1 read on a way the read
  leaves, and a whole word gives way to it in both cases, so the way write data is chosen without the read.
* The buffer overlay is an AND-OR over the one-hot entry select, the A3 head and tail are picked by the one-hot
  way hit, and each A2 set copy registers whether the A3 set equals it.
* The close-all scan works in groups of eight, and its record loads in every cycle.
* The hold copies register the count-at-maximum flag of the next A3 way, a seventh copy drives the touch
  handshake, and the count array's hold selects four flags after the compares. The pinned ways of the A3 set
  are registered, with a pin granted in the cycle before taken from the grant registers.

Each step is checked in the bench by an assertion that was seen to fail on a mutant: the registered match, hit,
open hit and recorded way against a compare of the A1 node (mutants without the A1 correction, without the A1
close and without the learned way), the one-entry-per-key rule of the write buffer (a commit that ignores its
entry), the same-set flag (loaded from the wrong stage) and the grouped first-valid search (without the groups
below). The pin added in the cycle before a victim choice is not exercised by the bench, since the run without
that term also passed, so that term rests on reasoning alone. Every step ran the bench at 17 of 17 with 41,464
cycles, append rate 1.00 and drain rate 0.993, except the intermediate step in which a whole word gave way to the
merging drain without letting the drain write beside an A1 read (40,970 cycles, append rate 0.9999), which was
replaced before it was placed.

Results
-------

Worst setup slack in ps at the SS corner after ``repair_design`` and detailed placement, ideal clocks, from
``endpoint_groups.tcl``. The cfg_clk column is set by ``scan_out`` output ports in every run, and all cfg
registers meet. flow10 (b5a4d53 to 1406c1a) was stopped in global placement and is left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - core_clk
     - mem_clk
     - cfg_clk
     - Failing endpoints
     - TNS (ns)
     - Worst append family
   * - main
     - 13eeddd
     - -350
     - -164
     - -93
     - 2,127
     - -220
     - count array read port
   * - flow9
     - 34ef48a
     - -577
     - -264
     - -83
     - 2,241
     - -284
     - cache way ports from ``slot_open_q``
   * - flow11
     - 3149b09
     - -343
     - -196
     - -81
     - 1,304
     - -120
     - hold copies from ``a3_node_q``
   * - flow12
     - e5ad998
     - -321
     - -126
     - -45
     - 771
     - -76
     - cache way ports from ``buffer_valid_q``

flow9 moved only the match. The opening read then left A1 from the registered match, but it still passed the
open hit, the reopen and the mask into the way write data, and the placement put the new match registers far
from the cache (-577 ps, 296 endpoints). With the registered hits and the write data freed from the A1 read, the
way ports recovered, and in flow12 no append family starts at the slot table.

::

   CLOCK core_clk worst setup slack -320.5 ps
   tns max -76441.05
   GRP   -320.5     64 u_mem_crossing.u_wdat_fifo.g_entry  <- _225399_/QN
   GRP   -291.0      1 u_append_pipeline.u_slot_table.query_busy_q  <- u_drain_streams.ptr_query[]
   GRP   -262.2    240 u_append_pipeline.u_descriptor_cache.g_way  <- u_append_pipeline.u_descriptor_cache.buffer_valid_q[]
   GRP    -87.9     11 u_append_pipeline.g_hold  <- u_append_pipeline.u_descriptor_cache.a3_way[]
   GRP    -46.6     15 u_append_pipeline.u_descriptor_cache.a3_tail  <- u_append_pipeline.u_descriptor_cache.count_install_way[]

The slot loop's worst path in flow12 runs from ``slot_valid_q[11]`` through the grouped search to
``close_park_line[1]`` at +44.5 ps (flow11: ``open_hit`` to ``pool_read_q[0]`` at -27.3 ps, flow8 -68 ps). The
count array's read port is at -34.8 ps. Yosys mapped 131,571 cells in flow12, 27,769 of them flops (main:
132,916 and 27,742), and ``repair_design`` inserted 2,983 buffers.

Open
----

* The core target of -56 ps is not met. The worst core path in flow12 runs from an unnamed reset copy into the
  write rows of the memory crossing FIFOs (-320 ps), followed by the pointer query from ``drain_streams`` into
  the line table's 64 compares and the chunk writer (-238 to -291 ps). Neither starts in the append units.
* The cache way ports miss by 262 ps from the whole-word drain: the buffer valid flags pick each way's entry by
  an encoded index, and the index then selects 64 bits of tag, head and tail. A one-hot entry select or a
  registered choice of the next whole word would shorten it.
* ``open_hit`` drives the slot table, the cache and the count array through one x1 inverter (260 ps in flow11).
  A kept copy per destination was not tried.
* ``make model`` (the pipeline model) was not run again. The match move keeps the stage timing, which the
  bench's unchanged cycle count supports, but the model was not compared.
* Hold, the clock tree and routing were not run. Signoff ran the bench only.

Drain side and memory port
==========================

A second round took the drain units and the memory port. We timed the placed database of the merged main at
13eeddd (flow6 of the main build) as the reference, changed the RTL in steps and placed the steps as flow1,
flow2 and flow4 of our own build with ``make detail-place`` (flow1 and flow2 at ``NUM_CORES=4``, flow4 at 3).
Each database was timed with ``scripts/report_placed.tcl`` at the SS corner, and the failing endpoints were
grouped by register family with their worst startpoint. flow3 was stopped during synthesis and replaced by
flow4.

Causes
------

* The allocator's ``free_ready`` is formed from its FIFO and spill counts. It reached the ring pop in
  ``drain_streams`` and through it the ring counts, the done head and the freed-pointer register (-222 ps).
* ``fatal_stop`` comes from the CSR block across the die and entered the scheduler's request vector, the
  issue room and the start (-90 ps on the stream states, -73 ps on ``chosen_query``).
* The offer from the tracker went through a compare against all 32 streams into the start, the row states,
  the pin registers and back to the tracker as ``offer_take`` (-104 ps, -162 ps in flow1).
* The chunk writer forms its command and data late in the cycle. The arbiter's priority multiplexer then
  selected the crossing's command and data entries directly (-307 ps and -261 ps).
* ``m_axi_wready`` reached the beat ring, the burst counts and the write data crossing's read pointer
  (-164 ps), and ``m_axi_awready`` reached the same counts and the command crossing through the AW load.
* Smaller paths surfaced in the placed steps: the tracker's sweep set incremented with the cache's
  acknowledge as carry (-159 ps), the arbiter's read valid registers behind a slot decoder in the crossing
  (-125 ps), and the AXI4 read count closing a loop through the crossing's read pointer (-158 ps).

Fixes
-----

* Freed pointers leave the ring into a two-entry queue. The ring pops while the spare entry is empty, so
  ``free_ready`` only moves the queue.
* ``fatal_stop`` is registered in the streams. The query room and issue room flags (credit left, ring entry
  left) are registered from the next counts, formed for both outcomes of the issue.
* The offer compare is registered, and an offer is acted on only when it equals the offer of the last cycle
  and no release is out. A new offer starts a stream one cycle later than before.
* The decrement pick is registered one-hot, and the stream's set and way are read in the next cycle as the
  decrement is handed to the count array.
* The read buffer registers the chunk credit, which reaches the streams one cycle later.
* ``ptr_query`` leaves from a kept copy that has no load inside the streams and loads in every cycle.
* The arbiter registers the chosen write command ahead of the crossing and records the burst owner there.
* The AXI4 master has AW and W skid registers, so both ready inputs reach only their output registers, and
  the in-flight room flags are registered.
* The tracker keeps its next sweep set in a register and compares the insert floor in a four-level tree.
  The crossing selects its read beat flags with a one-hot copy of the read pointer.

A chunk command holding register in the arbiter was tried to take the chunk writer out of the command path.
It lowered the workload append rate to 0.9504 and failed the ``resets`` run (``append_ready`` high in a core
reset), and it was not kept.

Results
-------

Worst setup slack in ps at the SS corner after ``repair_design`` and detailed placement, ideal clocks. The
mem_clk figures leave out ``scan_out``. A dash means the family met timing.

.. list-table::
   :header-rows: 1

   * - Family (endpoint <- start)
     - main flow6, 13eeddd
     - flow1, d48d826
     - flow2, 0e0b7c0
     - flow4, 25db1c9
   * - Streams ring and free queue <- allocator
     - -222
     - ``-``
     - -23
     - ``-``
   * - Stream states, ``chosen_*`` <- ``fatal_stop``
     - -90
     - ``-``
     - ``-``
     - ``-``
   * - Stream states, pin registers <- ``offer_set``
     - -104
     - -162
     - ``-``
     - ``-``
   * - Slot table query flags <- ``ptr_query``
     - -318
     - -361
     - -456
     - -503
   * - Write command entries or register <- chunk writer
     - -307
     - -225
     - -175
     - -118
   * - Write data entries <- chunk writer
     - -261
     - -149
     - -166
     - -136
   * - AXI4 master and crossing <- ``m_axi_wready``
     - -164
     - -66
     - ``-``
     - ``-``
   * - AXI4 master <- ``m_axi_awready``
     - -40
     - ``-``
     - ``-``
     - -126
   * - AXI4 valid and ready outputs <- mem reset
     - ``-``
     - ``-``
     - ``-``
     - -263
   * - AXI4 read count
     - -19
     - ``-``
     - -158
     - -58
   * - Arbiter read valids <- crossing read pointer
     - ``-``
     - -125
     - ``-``
     - ``-``
   * - Tracker sweep set <- cache
     - ``-``
     - -159
     - -105
     - ``-``
   * - core_clk, all units
     - -350
     - -508
     - -456
     - -503
   * - mem_clk, all units
     - -164
     - -66
     - -158
     - -263

The families we changed met timing in flow4 or moved under their targets, except the following. The pointer
query into the slot table is the worst core path of the whole block in flow4 (-503 ps). The chunk writer's
late command and data still miss at the arbiter's command register and the write data crossing (-118 ps and
-136 ps). ``m_axi_awready`` reaches ``bursts_open`` through the AW load (-126 ps), which the skid left in place
because a W beat may only follow an AW that has entered the address register. The AXI4 valid and ready
outputs are gated with the mem reset so that they fall at once, and in flow4 the reset synchronizer was placed
far from the outputs, behind two x2 buffers (-263 ps on ``m_axi_bready``). That gating was timed within
budget in the earlier runs. The outputs still have the reset term after their flops, and the
``mem_rst_n`` rule of the interface specification keeps it there.

::

   CLOCK core_clk worst setup slack -502.9 ps
   CLOCK mem_clk worst setup slack -263.1 ps
   tns max -138294.70
   GRP   -502.9      1 u_append_pipeline.u_slot_table.query_busy_q  <- u_drain_streams.ptr_query[]
   GRP   -263.1      1 m_axi_bready  <- u_clock_reset.u_mem_sync.u_stage2/QN
   GRP   -135.8     67 u_mem_crossing.u_wdat_fifo.g_entry  <- _234165_/QN
   GRP   -125.9      3 u_axi_master.bursts_open  <- m_axi_awready
   GRP   -117.5     19 u_memory_arbiter.wcmd_addr  <- _234165_/QN

Every step passed the bench (17 of 17). The workload run gave an append rate of 1.00 throughout and a drain
rate of 0.9965 with the free queue and the registered room flags, and 0.9942 once the credit was registered
(bench runs bench1 and bench7 of our build). Yosys mapped 136,166 cells in flow4, 28,203 of them flops and
255 clock gates, against 132,916 cells and 27,742 flops in the main flow6.

Open
----

* The pointer query fans out from one port to the 64 line compares of the slot table and the chunk writer's
  pending compare. ``repair_design`` drives it through a chain of five x2 buffers, and the copy register did
  not help (-456 ps in flow2). The fix needs either a registered compare in the slot table or several copies
  of the pointer, which changes the ports of the slot table, the append pipeline and the top level.
* The chunk writer's command and data reach the arbiter about 800 ps into the cycle. The arbiter's command
  register and the write data crossing entries still miss by 118 ps and 136 ps in flow4. Registering the chunk
  writer's outputs in that unit would close them.
* The AXI4 outputs need a reset term of their own that is not buffered with every mem flop, for example a
  separate synchronizer output for the output gates. That is in ``clock_reset`` and the top level.
* ``bursts_open`` still takes ``m_axi_awready`` through the AW load.
* The concurrent assertions of the streams and the AXI4 master ran in the bench. An assertion that the
  crossing's one-hot read pointer matches the binary one was removed, because the unreset registers fail it at
  time 0 in Verilator before any reset reaches the crossing.
* The assertions that tie the AXI4 room flags to their counts fired on a mutant whose read room fell at a
  count of 1 (bench run mutant2). A mutant that got the flag wrong only at 31 reads in flight passed the whole
  bench (mutant1), so no bench run brings the read count to the AXI4 limit of 32.
* Hold, the clock tree and routing were not run. The gate-level simulation, coverage and mutants of sign-off
  were not run.
