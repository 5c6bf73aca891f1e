Trial 1: first integrated netlist through global placement
==========================================================

The first synthesis of the whole block, with every unit as first written and ``NUM_SLOTS`` = 48, went through
floorplan, macro placement, grid, scan swap, global placement and chain stitching on commit de960bb. We ran
``make place NUM_CORES=8`` and then ``make ci-flow``. Global placement ran without timing-driven repair (see below).

What we saw
-----------

Yosys mapped 240,037 cells, of which 38,386 are sequential and 14.1% SLVT. That is 4.8 times the planned 50,000
placed cells and 2.4 times the ceiling of 100,000, so the size check would fail by a wide margin. The floorplan from
53% utilization gave a core of 259.69 x 337.77 um (1.301:1), about 38% larger than the plan's 188 x 245 um.

::

   Chip area for module '\quire_rlm': 43351.054620
     of which used for sequential elements: 11176.211520 (25.78%)
   Design area 46882 um^2 53% utilization.
   [INFO GPL-0041] Total routing overflow: 318.0968
   [INFO GPL-0042] Number of overflowed tiles: 6049 (2.21%)

A per-unit count of the same RTL (Yosys and ABC, RVT only, 208,000 cells in all, so only the shares hold) put
74,500 cells in ``descriptor_cache``, 27,400 in ``slot_table``, 20,800 in ``mem_crossing``, 19,600 in
``drain_streams``, 15,400 in ``chunk_writer`` and 12,500 in ``drain_tracker``.

With timing-driven placement on, the placer's first repair pass had not ended after 44 minutes. We turned it off
for this trial and timed the placed database with ``scripts/report_placed.tcl``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ps)
     - Target
   * - core_clk
     - -1,475
     - -56
   * - mem_clk
     - -677
     - -50
   * - cfg_clk
     - -1,418
     - -111

No repair had run, so these are raw wire loads on unbuffered nets. The worst core path ends on the descriptor
cache's pseudo-LRU flags (``count_install_way`` to ``plru_q[246]``), a 256-way decode of one register. The worst
slot-table path runs from ``pool_empty`` to ``line_chunk_q[57][25]`` at -608 ps. The cfg outputs (``irq``,
``s_axil_bvalid``, ``s_axil_arready``) fail because their reset gate is launched by the core clock and must cross a
whole core period before the 1.1 ns output budget.

The floorplan check passed (outline, 53.1% utilization, keep-out, 1,295 pins on their edges and layers, 13 macros,
supplies, routing layers, 16 chains). In shift mode the constraint check found 10,683 endpoints unconstrained, all
data pins of registers behind ``ICGx1`` gates whose test enable is 1 in that mode, which OpenSTA does not time.
``signoff run --early`` failed one item, the 5 fF load on the west ports in shift mode, where the specification's
load for every port is 10 fF. The shift SDC now loads every output with 10 fF.

Cause and next step
-------------------

The size is the first problem, and it sets the core, the wire lengths and the run time. Most of it comes from
storage with many read and write ports built in flops: the 48-entry descriptor write buffer with its forwarding,
the per-set flag arrays, three 32-way stream multiplexers, a sorted tracker and crossing FIFOs deeper than the rate
needs. The write buffer is as deep as it is because every opening append reads all four ways and writes one, which
collide on the single-port ways in a burst of 40 openings. The next run keeps the open list's tail in its slot
entry, so that a hot list opens a new chunk with no way access, and sizes the other stores by the rate they must
carry.

Not run: timing-driven placement, repair, hold, the fast corner and any routing.
