Trial 8: RTL freeze
===================

The RTL is frozen at commit dfe3ef3. It merges the chunk writer's per-context copies of C and node (the fetch
path of trial 7), the descriptor-cache and count-array fixes, and the bench changes of the same day. From here
every RTL change names the report, review row or failing test that calls for it in its commit.

Function
--------

``signoff run signoff/quire_rlm.toml --only design,bench,coverage,mutants -j 6`` on dfe3ef3:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass in 21.9 s together; append 0.9999 and drain 0.9937 rays per cycle
   * - coverage
     - 99.51% of lines (2,659 of 2,672), 99.27% of branches (1,095 of 1,103)
   * - mutants
     - 27 of 30 (90%), control logic 16 of 20 (80%)

Seven mutants survive (25, 30, 31, 93, 102, 105, 106). ``doc/design_review.rst`` gives the reasoning for each.
Survivor 31 changes only cycle counts, and no check of the bench catches it.

Size and outline
----------------

Yosys maps 136,156 cells, 28,876 of them flops and 255 clock gates, in 31,744 um2 with the macros. After the scan
swap the cells take 21,093 um2 and the 13 macros 13,058 um2. At 53% in a 1.3:1 rectangle the core is 222.642 x
289.440 um and the die 224.802 x 291.600 um. ``flow/config.mk`` now sets that core size, so the outline no longer
follows the netlist.

Placement
---------

``make detail-place NUM_CORES=8`` with the flow of commit 69a16a3 (setup repair after ``repair_design``, scan_out
port buffers). ``repair_design`` inserted 2,724 buffers, and the setup repair found 312 endpoints and left none
failing in its own two-corner view.

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ps)
     - Target
   * - core_clk
     - -18.1 (slot bank 3 address)
     - -56
   * - mem_clk
     - +93.3
     - -50
   * - cfg_clk
     - +15.8 (scan_out[7])
     - -111
   * - scan_clk (shift)
     - +4,150
     -

Total negative slack is -121 ps. The slot table's own worst path, from the pointer-query copy to
``query_open_q``, has +47.3 ps. Placed timing is within 5% of the period in every domain.

The first placement of the same RTL, before the scan_out port buffers, missed on cfg_clk at -159.9 ps: the last flop
of chain 14 drove ``scan_out[14]`` on the north edge from the east edge itself, with 1,549 ps of slew, because
``repair_design`` leaves port nets alone.

Clock tree
----------

The frozen placement was then taken through the tree (``make flow-do-cts`` and ``make shift-hold``, 6 threads) with
the flow of 69a16a3. Setup repair after the tree ended at +0.04 ps in the flow's two-corner view. The flow's hold
repair found 5,516 endpoints and inserted 13,245 buffers, and the shift-mode step 1,128 endpoints and 2,663 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion / skew
     - 502.7 / 112.4 ps
     - 333.5 / 84.9 ps
     - 350 / 80 ps
   * - mem_clk insertion / skew
     - 397.9 / 79.5 ps
     - 265.4 / 75.2 ps
     - 350 / 80 ps
   * - cfg_clk insertion / skew
     - 487.0 / 6.8 ps
     - 291.4 / 8.6 ps
     - 420 / 80 ps
   * - hold buffer area
     - 4.8% of cell area
     -
     - under 10%
   * - SLVT cells
     - 11.7% of 160,536
     -
     - at most 25%

With one corner loaded and wires estimated from placement, FF hold has no miss in func or shift (worst +15.0 ps in
both), and SS setup is -50.5 / -43.5 / -21.6 ps on core / mem / cfg (``u_chunk_allocator.chunks_seen``, the AW
skid gate's enable, ``scan_out[0]``). Insertion misses at SS in every domain, and core skew at both corners.

Global route
------------

``make flow-do-5_1_grt`` (8 threads, 28 minutes) routed the tree's database with no overflow, 33% of the tracks in
use (M2 45%, M3 50%, M4 32%, M5 29%, M6 20%, M7 11%) and 1.85 m of wire. Its repair inserted 175 buffers for 95
slew misses, took setup in the flow's two-corner view from -162.9 ps (scan_out ports, whose budgets include the
tree's insertion) to -2.5 ps, and added 352 hold buffers. It stopped with RSZ-0064 at ``scan_out[5]``, 21.4 ps
under the 15 ps hold margin, which is a port path that repair cannot lengthen. Detailed placement after the repair
counted 161,619 instances.

Not run
-------

Detailed routing and sign-off have not been run on the frozen RTL. The global route is ready for them, with no
overflow and setup nearly met.
