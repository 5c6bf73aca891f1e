Trial 19, the ECO's second design repair on a global route
==========================================================

Trial 19 reruns trial_18 from its ECO stage with the second design repair. The run is ``make signoff
NUM_CORES=12`` in a fresh clone of main at commit 0894d1a, with trial_18's stages from synthesis to the route
kept by their keys (the tree, global route and route databases are trial_18's). The RTL is the frozen b1ce09d.
A first start at f8da815 stopped in the ECO's first repair (EST-0104, below) and is not counted.

Cause
-----

Trial_18's only sign-off miss was the slew of one test-enable net, ``net11571``: 28 SE pins of the gate copies
of ``u_mem_crossing.u_wdat_fifo.g_entry[1]`` over 42 x 77 um behind ``wire11572``, a BUFx6f that the ECO's first
repair added, at up to 353.9 ps against 320 ps. The ECO log shows why that repair let it through: every repair
command warned ``EST-0027 no estimated parasitics. Using wire load models``. The routed nets carry their
extraction, but a net that the repair adds or changes gets no wire at all, since the kit has no wire load
model, so the repair judged its own nets by their pins.

A scratch reading of trial_18's ECO database (``estimate_parasitics`` both ways against its extraction, at SS)
gave for that net 193 ps by a placement estimate, 321 ps by a global route and 362 ps extracted. Over the 552
nets above 200 ps extracted, extraction read 1.08 times the global-route estimate on average (worst 1.67) and
1.10 times the placement estimate (worst 1.88). Swapping the driver for a BUFx16f took it only to 330 ps: the
slew is in the wire.

Changes
-------

- **Second design repair** (``flow/eco_slew.tcl``, called from ``flow/eco.tcl``). After the first edits are
  legalized, every detailed wire is removed (the ECO routes every net again anyway), the design is routed
  globally, and ``repair_design`` runs again on that estimate with the same 30% slew margin. Its cells are
  legalized alone and routed globally before the detailed route.
- Two forms that did not work: a placement estimate made before reading the extraction, so that the first
  repair's own nets would have wires, stopped that repair with ``EST-0104 inconsistent parasitics state`` (the
  first start of this run, at f8da815); and a global route over the routed wires missed 47 pins, on one of which
  the repair stopped (``RSZ-0074``, scratch run on trial_18's ECO database). The wires are now removed first.
- A scratch run of the second repair alone on trial_18's routed ECO database took 409 s and buffered 115 nets;
  a scratch run of the ECO's order of parasitics and global routes (first repair on the extraction, incremental
  global route, wires removed, second repair) ran through on the same database.

Route, ECO and touch-up
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to route
     - trial_18's, kept by their keys
     - 0 s
   * - ECO
     - before: setup -55.1 ps (83 endpoints), slew 521 (as trial_18). First repair as trial_18: 1,690 buffers
       in 832 nets, 2,497 hold buffers. Second repair on the global route: 121 nets over 70% of the slew limit
       (none over the limit), 214 buffers in 107 nets and 15 resizes. Full route: 0 violations after the
       last pass, 48.0 min at 12 threads, peak 26.6 GB; no antenna violation. After: setup -35.7 ps (5
       endpoints), hold -9.7 ps (2), slew 2
     - 4,625 s
   * - Vt touch-up
     - 20 flavour swaps over four passes (11 in the first func pass: the 2 slew misses, both AO21x1 R to L,
       and the setup and hold endpoints; 9 in the first shift pass); setup, hold and slew met in both modes in
       the flow's view
     - 750 s
   * - fill, finish
     - IR drop in the flow's report 2.36%
     - 28 s, 552 s

The ECO took 900 s longer than trial_18's: about 7 minutes for the second repair's global route and repair,
and the rest in the detailed route.

Sign-off
--------

``make signoff NUM_CORES=12`` ran the sign-off command's full configuration on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - every item met: worst slew 277.4 ps at SS (``_178835_/A2``) and 258.0 ps at FF against 320 ps, worst
       capacitance 16.9 fF against 23.0 fF. The check failed in this run only because ``signoff/pending``
       still listed the trial_18 row: 'nothing fails under the pending row quire_rlm:electrical: remove the
       row'. With the row removed (commit 7436ec7), ``signoff run --only electrical`` on the same database
       passed (13 of 13 items, 1,609 s)
   * - slack
     - pass, 48 of 48 items: setup +8.0 ps (func, SS); hold +6.7 ps (func, FF) and +2.7 ps (shift, FF)
   * - ir
     - pass: 2.30% on VDD and 2.21% on VSS against 3% (estimate: the SRAMs' power is their stated figure)
   * - power
     - pass: 138.6 mW on the workload at TT (estimate, as above)
   * - drc, lvs, routing
     - pass: no judged DRC marker (73,794 markers in 18 rules that stock blocks break too), 0 shorts and 0 opens,
       0 router violations, 1.546 m of wire
   * - lock, size, structure, design, equiv, bench, coverage, grid, placement, crossings, gatesim, mutants,
       parasitics, corners, exceptions, constrained, clocks, sdc, macros, goals
     - pass
   * - rtl
     - open on its 'tool:' row (4,888 s): 32 outputs, 3,682 registers and 456 macro inputs differ, with 693 RTL
       registers and 188 netlist registers left without a partner; clocks and resets of all 29,047 registers
       proved equal

The command's verdict was ``SIGNOFF FAIL``: 26 checks passed, electrical failed on the stale pending row alone,
and rtl was open. It wrote ``runs/signoff.csv`` (setup 0.007989 ns, hold 0.002661 ns, 138.56 mW, cell area
23,907 um2, 1.546 m of wire).

Own checks in ``make signoff``
------------------------------

``make signoff`` ended ``FAIL signoff: rtl-synth signoff run clock-figures``:

- ``rtl-synth``, the command's rtl check on the synthesized netlist that trial_14 made, was open again
  (4,475 s), with the same 733 RTL and 228 netlist registers without a partner as on its earlier failing runs.
- ``netlist-compare``, ``scan-sim`` (16 chains, 28,775 flops), ``reset-sim`` (three patterns), ``bench-long``
  (``drain_stall`` from an empty table, 15.0 s) and the floorplan check (utilization 57.4%, outline 1.300:1,
  keep-out, 1,295 pins, 13 macros, supplies, layers up to M7) passed.
- ``make clock-figures`` on the final database with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - trial_18
     - trial_19
   * - core insertion, SS / FF
     - 350
     - 330.9 / 241.4
     - 325.9 / 235.9
   * - core skew, SS / FF
     - 80
     - 57.7 / 57.9
     - 61.7 / 59.4
   * - mem insertion and skew, SS
     - 350, 80
     - 310.7, 62.5
     - 307.9, 62.6
   * - mem insertion and skew, FF
     - 350, 80
     - 214.7, 40.8
     - 212.1, 41.4
   * - cfg insertion and skew, SS
     - 420, 80
     - 323.7, 19.7
     - 318.1, 15.6
   * - worst port register window
     - 40
     - 40.6 (mem, fall, SS)
     - 40.9 (mem, fall, SS)
   * - clock pin slew, TT
     - 60
     - 44.4
     - 40.4
   * - hold buffer area, SLVT share
     - 10%, 25%
     - 2.9%, 11.7%
     - 2.9%, 11.7% of 154,884 cells

The tree is trial_18's, so the figures move only with the ECO's full route of the clock nets. The mem port
register window on the falling edge at SS stays 0.9 ps over the project's 40 ps (sign-off's own bar, 50 ps, is
met); it is the ``clock_figures`` row of ``signoff/pending``.

Not done
--------

- A second full sign-off run with the electrical row removed. Only the electrical check was run again; the
  other checks read the same database and did not depend on that row.
- A change of the tree for the mem window: the latest mem sinks (``u_axi_master.m_axi_wdata`` behind
  ``u_axi_master.u_w_gate.u_gate_copy_10``) have every cell on their path in SLVT already, so only a new tree
  (or more pads on early mem leaves, which raise the mean) can bring the window in, and that needs a run from
  the tree stage.
