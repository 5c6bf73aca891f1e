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

After repair_design
-------------------

The same flow continued through ``repair_design`` and detailed placement (``make detail-place``, four threads) on
commit 4f86df0, which adds the port gates in front of ``append_ready``, ``drain_valid`` and the AXI4-Lite outputs.
``repair_design`` inserted 2,378 buffers on 1,049 nets and resized 517 cells.

::

   CLOCK core_clk worst setup slack -574.8 ps
   CLOCK mem_clk worst setup slack -628.3 ps
   CLOCK cfg_clk worst setup slack -291.8 ps
   tns max -872916.75

The worst core paths now end on the A2 ray register of the append pipeline (``a2_ray_q``, -575 ps), the worst
mem_clk endpoint is ``scan_out[15]`` (-628 ps), and the worst cfg paths end on CSR configuration registers
(-292 ps). ``scan_out[15]`` ends the chain of the cfg tree, and the constraints time every scan output against
core_clk and mem_clk. Between cfg_clk and mem_clk there is no common period and no crossing bound, so that figure
is not a real limit and the constraint needs a bound of its own. The mem_clk paths inside the block are at -142 ps.

The clock-tree hooks ran once on an earlier placement of this RTL. The tree was built and the 13 SRAMs' clock pins
(15 pins with the register files' read and write clocks) were hung on nearby register leaves, but the repair that
follows in the hook had not converged after 30 minutes (worst slack -1,333 ps at ``scan_out[15]``), so that run was
stopped and is not recorded as a stage.

Cause and next step
-------------------

The worst paths of all three clocks now start at the core reset synchronizer, whose single output reaches every
register with a synchronous reset through unbuffered nets (drain tracker, descriptor cache valid flags, CSRs).
``repair_design`` buffers these nets. On the earlier placement it inserted 2,595 buffers and resized 562 cells in
about 13 minutes. A registered reset copy per unit would cut the fanout at its root. The clock tree was tried once (above), and
routing was not run.
