Trial 2: the cut netlist through global placement
=================================================

After the first trial the units were cut down: the slot entry keeps its list after the chunk closes, so the
descriptor write buffer fell from 48 to 8 entries and the per-set pinned, dirty and pseudo-LRU flags went; the drain
side got one stream scheduler and clock-gated rows; the crossing depths were derived from rate and round trip; the
chunk writer keeps one beat-pair register. The same flow (``make ci`` from a clean clone, four threads) ran on
commit e512c12.

What we saw
-----------

Yosys mapped 134,901 cells, 27,444 of them flops and 15.8% SLVT, against 240,037 in trial 1. The size check allows
1.5 times the 100,000 cells of the locked limit, so this count is within it. The floorplan from 53% utilization gave
a core of 221.08 x 287.55 um (1.301:1).

::

   Chip area for module '\quire_rlm': 31356.584340
   PASS outline: core 221.08 x 287.55 um, 1.301:1
   PASS utilization: 53.1% (cells 20695 um2, macros 13058 um2)
   [INFO GPL-0041] Total routing overflow: 270.9389
   [INFO GPL-0042] Number of overflowed tiles: 5581 (2.81%)

Both modes' constraint checks now pass: the shift constraints hold the scan flops' SE pins instead of ``scan_en``,
so the clock gates pass ``scan_clk`` and no endpoint is left unconstrained. ``signoff run --early`` passed its five
groups (lock, placement, exceptions, constrained, sdc).

Setup at the slow corner with wires estimated from placement, ideal clocks and no repair
(``scripts/report_placed.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Trial 1
     - An earlier placement of this run's RTL
     - Trial 2
   * - core_clk
     - -1,475
     - -1,192
     - -1,434
   * - mem_clk
     - -677
     - -614
     - -739
   * - cfg_clk
     - -1,418
     - -1,290
     - -834

The earlier placement (same flow, RTL before the last commit) showed two structural faults, which the last commit
fixed. A read beat went from the crossing's mem-side storage through the arbiter into the flush's bit vector in one
cycle, at -821 ps against the 1,000 ps crossing bound, because the arbiter no longer registered its responses. The
AXI4-Lite outputs were gated by the core-clocked reset and failed their 1.1 ns output budget by up to 1,290 ps. The
arbiter registers its responses again, and a cfg-clocked flop with an asynchronous set now gates those outputs; in
trial 2 neither path is among the worst.

Cause and next step
-------------------

The worst paths of all three clocks now start at the core reset synchronizer, whose single output reaches every
register with a synchronous reset through unbuffered nets (drain tracker, descriptor cache valid flags, CSRs).
``repair_design`` buffers these nets. On the earlier placement it inserted 2,595 buffers and resized 562 cells in
about 13 minutes. A registered reset copy per unit would cut the fanout at its root. Timing after repair, the clock
tree and routing were not run in this trial. The new clock-tree hooks (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``)
have not run yet.
