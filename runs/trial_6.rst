Trial 6: first pass to GDS
==========================

Trial 6 takes trial 5's placement (commit 47face1, setup -475/-88/-95 ps on core/mem/cfg after
``repair_design``) through the clock tree, hold repair, global and detailed routing, fill and the GDS, and
runs the sign-off command on it in full. Setup was known to be far from closed, so setup repair after the
tree was left out (``QUIRE_CTS_SETUP_REPAIR=0``) and global route ran without its repair
(``SKIP_INCREMENTAL_REPAIR=1``). The run was made with ``make flow-<stage>`` stage by stage from commit
a7f4b5d's flow files on 8 threads.

Clock tree
----------

The first tree, built as in trial 4, missed hold at 19,920 endpoints after the tree, down to -755 ps. Hold
repair added 17,000 buffers in seven minutes without moving the worst path, and the run was stopped. The
report showed the cause on the cfg side::

   331.0  ^ u_clock_reset.u_cfg_divide/CLK     (a core_clk leaf, FF)
   438.2  ^ u_clock_reset.u_cfg_divide/QN
   498.0  ^ u_clock_reset.u_cfg_buf.u_buf/Y
   618.0  ^ u_csr_block.u_port_close.u_gate/CLK

The tree builder hangs the divide register on a leaf of the core tree, so the whole cfg tree starts after
the core tree has ended. At SS the register's clock also came over 190 um of wire from the core mux at the
die centre (342 ps slew), and its output drove 22 fF. The hook (``flow/cts_post.tcl``) now clocks the register
from the core root, places it and the cfg clock buffer beside the mux, upsizes the buffer to BUFx12f and
moves the register's data loads (``cfg_phase``) to a buffer of their own. Core to cfg hold misses at FF went
from 198 endpoints (worst -248 ps) to none, measured on the same tree with one corner loaded.

``make clock-figures`` also counted the cfg clock's source latency twice (``report_clock_latency`` adds it to
a network latency that already holds it), which is where trial 4's 1,972 ps came from. The script now reads
the arrival at every register and macro clock pin. On the final tree of this run (``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion / skew
     - 565 / 135 ps
     - 352 / 92 ps
     - 350 / 80 ps
   * - mem_clk insertion / skew
     - 454 / 68 ps
     - 279 / 59 ps
     - 350 / 80 ps
   * - cfg_clk insertion / skew
     - 522 / 7 ps
     - 306 / 6 ps
     - 420 / 80 ps
   * - hold buffer area
     - 6.8% of cell area
     -
     - under 10%
   * - SLVT cells
     - 10.0% of 164,100
     -
     - at most 25%

Insertion misses at SS in every domain, and core skew misses at both corners. The latest core sinks are
SRAM clock pins that the hook hangs on a balancing net, and the earliest are registers under the register
tree's shorter branches. The 253 clock gates each carry their own sub-tree, and the builder balances the
register tree against them with seven delay buffers at the root (65 ps at FF). These are the next causes to
work on.

Hold repair
-----------

With both corners loaded, the flow saw 19,930 endpoints under the 15 ps margin. One pass of
``repair_timing -hold`` inserted 22,252 buffers (+4.5% area) and stopped with RSZ-0064 at a worst of -167 ps
and -43 ns in total. The worst path is ``scan_in[15]`` into the cfg chain's first flop, an input that the flow
times against core_clk. With one corner loaded, FF hold on the same tree missed at 2,807 endpoints, worst -61
ps, 2,200 of them scan inputs between flops of the core tree. The flow session gives the cfg clock the slow
corner's latency up to its divider, so part of what it repairs is not seen at sign-off.

Routing
-------

Global route: no overflow, usage 48% on M2, 50% on M3 and 12% to 36% on M4 to M7 (11 minutes). Detailed
routing needed about 57 GB for 164,100 cells, against 47 GB of memory. With 24 GB of swap added, the first
pass took 45 minutes and left 72,364 violations, and the first repair pass had done 20% after 18 minutes in
swap. That run was stopped, and the route was run again with its first pass only (``-droute_end_iter 0``),
so that a GDS and a full sign-off run exist in this session. The route is therefore far from clean.

Sign-off
--------

``signoff run signoff/quire_rlm.toml -j 10 --record`` on the final database (about 75 minutes). The verdict
is SIGNOFF FAIL: 20 checks pass (design, bench, coverage, mutants, size, structure, crossings, equiv, rtl,
placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals), and gatesim
failed only on its stale pending row, which is now removed. The failures, each now a pending row:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -621 ps at SS (3,093 endpoints, ptr_query into ptr_pending); hold -91 ps at FF in func,
       -158 ps in shift; m_axi_arvalid -43 ps
   * - clocks
     - mem_clk port skew 52.7 ps against 50; clock slew 74.5 ps against 60 at TT on 8 pins
   * - electrical
     - 1,111 slew misses at SS, worst 661 ps at the cfg divide register's SETN; one capacitance miss
   * - routing, drc, lvs
     - from the unfinished route: 4,693 shorts, spacing and bend markers in 17 judged rules

Other figures: 133,567 cells after synthesis, core 63,799 um2 (die 64,904 um2), cell area 23,987 um2,
wire length 1.65 m, power 133.5 mW at TT with the workload's activity (an estimate, since the SRAM power is
only the stated macro figures), IR drop within the 3% limit. The figures are in ``runs/signoff.csv``.

Not done in this run: setup repair after the tree and after global route, the detailed route's repair
passes, an ECO for the remaining hold misses, and the clock tree settings merged after it (SLVT BUFx12f,
clock gates clustered 12 within 40 um, ICGx2 LVT gates), which measured 467/412 ps core/mem insertion at SS
on the same placement before repair.
