Trial 22, the tail release and the scan chain ends
==================================================

Trial 22 builds the block from synthesis with one more RTL repair and one change to the scan relink after the
tree. The run is ``make flow-stages NUM_CORES=12`` in a fresh clone at commit fbfcdbc, on an empty build
folder. The other flow scripts are trial_21's.

Cause
-----

- **Flush sweep from a starved allocator.** The repair of d6befc2 lets the close scan park slots while an
  opening waits in A3 for pointers, but the chunks that can free pointers may belong to a list that has left
  the descriptor cache. With a pool of 10, list 5 keeps three written chunks below the threshold, and list
  1029, never used, installs in set 5, evicts it and waits in A3 for its commit pointer. Only the table sweep
  brings list 5 back, and its touches enter at A1 behind the waiting opening, so STATUS read 0x11 for good
  (``flush_sweep_starved``, at 40 and 64 slots).
- **Core port register window.** The ends of each scan chain are port registers, because ``scan_in`` and
  ``scan_out`` are timed in the functional mode. The stitch took the ends by location, and on trial_21 the
  last flop of one chain, ``u_drain_tracker.g_entry[19].row_count[12]``, sat on a leaf of a clock gate copy
  48.5 ps after the core mean at FF, against the plan's 40 ps.

Changes
-------

- ``descriptor_cache`` and ``append_pipeline`` (b99401f to 90c7fae): while a flush closes slots, an opening
  waits in A3 and the allocator is starved, a cached list with no chunk, no pin and no append in A1 to A3
  gives up its reserved tail, one every 32 cycles. The way is invalidated and reported to the tracker, the
  victim table writes the descriptor back as never used and serves a miss on it as such, and the tail goes
  to the allocator in a cycle without a stream free. The pipeline is held while the way is read, checked and
  released.
- ``flow/scan_reorder.tcl``, ``flow/cts_post.tcl`` (cb38981, fbfcdbc): the relink runs after the clock pads,
  with propagated clocks on the pads' global route, and moves each chain end to the flop of its chain nearest
  the old end among those within 10 ps of their clock's mean (both edges, as the window is judged).

The first run of this trial stopped at two faults, and both were mended before the run recorded here:

- Its placement missed setup by up to 6.8 ps from ``candidate_set_q`` through the way-flag multiplexer and
  the word compare into every ``valid_q`` flop and the victim entries, and its place repair ended at +0.2 ps
  with 497 endpoints inside the 25 ps margin (trial_21: +25.1 ps, none). The checks now go into
  ``release_ok_q`` a cycle before the push (90c7fae).
- Its tree stage stopped on ``can't read "::offsets"``, because the flow sources the post-tree script inside
  a procedure (fbfcdbc). A run of the relink inside a procedure on trial_21's tree database then moved 10
  chain ends, and ``make scan-sim`` on the result shifted all 16 chains at their stitched lengths.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of d6befc2
     - RTL of 90c7fae, 40 and 64 slots
   * - ``flush_sweep_starved`` (pool of 10, list 5 evicted with three chunks)
     - STATUS 0x11 after 30,000 cycles
     - ends in 10,962 to 10,970 cycles
   * - ``flush_residual`` (lists 5, 261, 517 and 773 in set 5, list 1029 evicts list 5, appends to 517 and 773
       held behind it, pool of 9)
     - STATUS 0x11 after 30,000 cycles
     - ends after one release, in 1,662 cycles at 40 slots and 1,654 at 64

Both now run in ``+test=flush`` behind ``flush_held``. With ``+residual_pool=8`` the install of list 1029 waits
for two pointers, list 5 stays cached and drains, and ``flush_residual`` fails as "case not built", as it
must. The twelve sign-off runs passed at 40 and 64 slots on 90c7fae with the bench's own seed at 1, 2 and 3
(``+seed``), but for ``slot_thrash`` at 64 (the listed ``slot_sweep`` miss). ``make ci-function`` passed on 90c7fae with
the bench of 2ea6714: bench 17 of 17, coverage 3 of 3, mutants 2 of 2 with the same six survivors (25, 30,
93, 101, 106 and 107). The workload rates were 0.9998 to 1.0000 (append) and 0.9953 to 0.9964 (drain) over those seeds at both
slot counts.

It is not shown that every flush from a starved allocator ends. A release starts only while no descriptor
miss runs and only from a cached list that no held append uses, so a wait inside the install of a never-used
list, with every pointer held by lists out of the cache, gets no release. No such case was built. The
Murphi models do not model the release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 142,861 cells, 32,460 um2 with macros (trial_21: 137,176 and 31,867)
     - 314 s
   * - floorplan, placement
     - placement repair from -302.1 ps to +25.3 ps in the flow's view with its 25 ps margin; 55% utilization
     - 82 s, 1,092 s
   * - tree
     - core top branch at (114.2, 203.8), one spine repeater. Latest leaf at the tree stage with derates: core
       338.4 ps, mem 274.5 ps, cfg 334.2 ps. 2,615 pads, 5,858 hold buffers, then 1,111 in shift mode. The
       relink moved 7 chain ends, the farthest 10.0 ps from its mean, and left 2,466 links between leaves
     - 924 s
   * - global route
     - no overflow, 40.96% usage (trial_21: 38.42%), 2.120 m; setup +0.6 ps and 111 hold buffers in the
       flow's two-corner view
     - 1,700 s
   * - route
     - 0 violations after the last pass, detailed route 38.9 min at 12 threads, peak 21.6 GB; 1.782 m of wire;
       no antenna violation
     - 2,780 s
   * - ECO
     - before: setup -201.5 ps (401 endpoints, the AXI4-Lite outputs against ``cfg_clk_out`` in the flow's
       two-corner view), hold -20.1 ps (18), slew 839. 1,575 buffers in 950 nets, 3,358 hold buffers, then 247
       cells for 30 slew misses on the global route. Full route: 0 violations, 42.4 min at 12 threads, peak
       28.2 GB. After: setup -211.6 ps (83 endpoints), hold -6.5 ps (25), slew 0 in the same view
     - 4,530 s
   * - Vt touch-up
     - func: 89 setup and 13 hold misses in its one-corner view before, 1 setup miss after (-8.6 ps at a
       write-data pin of descriptor way 3), 118 cells changed flavour. shift: 215 hold misses at FF before, 94
       after (-8.3 ps at ``m_axi_wdata[234]``), 408 cells changed flavour
     - 597 s
   * - fill, finish
     - final database and GDS
     - 21 s, 449 s

``make rtl-synth`` passed on the synthesized netlist in 7,340 s beside the flow: 29,839 registers' next
states, 679 outputs and 2,225 macro inputs proved equal to the RTL of 90c7fae.

Clock tree
----------

``make clock-figures`` on the final database with the flow's extraction (no derates, e47b2a2):

.. list-table::
   :header-rows: 1

   * - Figure
     - trial_21
     - trial_22
   * - core insertion at SS
     - 334.4 ps
     - 345.0 ps
   * - mem and cfg insertion at SS
     - 267.7 and 311.3 ps
     - 255.4 and 314.5 ps
   * - skew at SS, core / mem / cfg
     - 62.1 / 53.3 / 14.0 ps
     - 65.7 / 45.8 / 17.5 ps
   * - skew at FF
     - 67.6 / 60.7 / 11.2 ps
     - 76.3 / 45.3 / 19.0 ps
   * - core port register window, falling edge, SS / FF / TT
     - 39.6 / 48.5 / 45.2 ps (miss)
     - 31.5 / 34.6 / 33.6 ps
   * - cfg_clk_out pin edge at SS / FF
     - 404.6 / 207.9 ps
     - 460.1 / 234.1 ps
   * - pin slew at TT, hold-buffer area, SLVT share
     - 37.0 ps, 3.9%, 14.1% of 162,214 cells
     - 37.3 ps, 3.5%, 14.8% of 166,410 cells

Every clock figure is met. The insertion margin fell from 15.6 to 5.0 ps and the core skew at FF is 3.7 ps
under its limit. ``make port-slack``: AXI4-Lite and ``irq`` against the ``cfg_clk_out`` pin at SS setup
+219.8 ps (inputs) and +251.7 ps (outputs), at FF hold +212.1 and +270.1 ps.

Checks on the final database
----------------------------

The sign-off command ran in three ``--only`` parts in a clone at e47b2a2 with this build folder linked in.
When this record was written it had given:

- size, structure and design passed.
- **equiv failed**: 8 of 29,106 registers' next states differ from the synthesized netlist, the beat slots'
  ``u_mem_crossing.g_beat_slot[0..7].slot_q[93]``. In the final netlist their data input ``mem_rbeat_data[93]``
  comes from ``u_axi_master.rbeat_data[70]`` through a buffer and an inverter. ``rbeat_data[93]`` was the
  old last flop of a mem chain and ``rbeat_data[70]`` its new last flop. The relink had moved the first buffer
  on the old last flop's QN net that led to ``scan_out``, and repair had made that buffer drive functional
  loads as well. 663849b moves only the input of the stitch's buffer at the ``scan_out`` pin and removes
  buffers left without a load. On trial_21's tree database that relink moved 10 ends, and the script of
  ``make netlist-compare``, printing every difference, found against the same database before it only
  rewired SI pins and 4 ``scan_out`` ports with another source. ``make scan-sim`` on that database shifted
  all 16 chains at their stitched lengths.
- crossings failed 10 of 11: synthesis now keeps ``u_rcmd_fifo.write_bin[2]`` and ``u_bresp_fifo.read_bin[5]``
  (core to mem) and ``u_bresp_fifo.write_bin[5]`` (mem to core). With the lists mended (663849b), ``--only
  crossings`` passed 11 of 11.
- gatesim failed 12 of 24: the six runs on the final netlist fail at every seed with rays that were never
  appended (for example ``smoke``: node 1000 drained ray 03e800000008, payload corrupt), and the runs on the
  synthesized netlist pass.
- lvs (7 of 7), grid (7 of 7), placement (4 of 4) and routing (5 of 5) passed.
- The other checks had not ended.

The project's checks: ``make scan-sim`` shifted all 16 chains (29,022 flops), ``make reset-sim`` passed at
three patterns, the floorplan check passed, and ``make netlist-compare`` passed. netlist-compare compares the
tree stage's netlist with the final one, and the relink runs inside the tree stage, so it could not see this
fault. The sign-off command's ``equiv`` check, which compares the synthesized netlist with the final one,
did. ``make bench-long`` and ``make handoff`` did not run.

trial_22 is therefore not a valid layout. The next layout reruns from the tree stage with 663849b, and its
setup miss at the descriptor way's write data and the shift-mode hold misses at ``m_axi_wdata`` must be
closed there or by ECO.
