Trial 16, the ECO's shift view with the scan ports, and the rtl check's stand-ins
=================================================================================

Trial 16 is the run of the flow as main holds it after trial_15: trial_14's clock tree, the ECO's shift view
with the scan ports timed against ``scan_clk`` (commit 9271683), and the corrected comment in
``flow/cut_keepout.tcl``. It ran ``make signoff NUM_CORES=12`` in a clone of 9271683, pulled to 9702e38 before
the sign-off command started (the pending file and the own checks; no stage's key changed). Its build folder
held trial_14's stages up to the route as hard links, with unchanged keys, so synthesis, floorplan, placement,
tree, global route and route were kept, and the ECO, ``vt``, fill and finish stages ran. The RTL is the frozen
b1ce09d.

Changes
-------

- **Scan ports in the ECO's shift view** (``flow/eco_shift.sdc``). Sign-off's shift mode times every port
  against ``scan_clk`` at the register nearest its mean arrival, with a minimum delay of 0. The ECO's view
  timed ``scan_in`` and ``scan_out`` only against the functional clocks, so the ECO could not see trial_15's
  miss (``scan_in[4]`` to the head of its chain, -6.0 ps at FF). The view now adds the same budgets on
  ``scan_clk`` to the scan ports. The functional ports stay out: their D paths are not timed in shift mode,
  where the scan flops take SI, and a shift budget on them would add hold buffers that sign-off never asks for.
- **The rtl check's stand-ins** (``make rtl-synth``, ``make netlist-compare``; commits 9271683 and 9702e38),
  described under Sign-off below.

ECO and Vt touch-up
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's view, extracted wires)
     - trial_14
     - trial_16
   * - Before the edits: setup misses (worst), hold misses (worst), slew misses
     - 90 (-46.8 ps), 2 (-5.6 ps), 541
     - the same database: 90 (-46.8 ps), 2 (-5.6 ps), 541
   * - Slew violations found at the margin, buffers for slew and capacitance
     - 1,183, 1,708 in 850 nets
     - 1,183, 1,708 in 850 nets
   * - Hold endpoints below the margin, hold buffers
     - 2,306, 2,534
     - 2,307, 2,537
   * - Cells new, resized or moved
     - 4,863
     - 4,866
   * - Router violations after the first pass, last pass
     - 36,544, 0 (eight passes)
     - 59,778 after the first pass's end, 0 (eight passes)
   * - Router time and peak memory
     - 39 min 41 s, 26.4 GB
     - 49 min 17 s, 26.4 GB (the machine also ran other jobs during the first passes)
   * - After the route: setup misses (worst), hold misses (worst), slew misses
     - 0 (+5.2 ps), 3 (-1.9 ps), 0
     - 0 (+16.4 ps), 6 (-4.9 ps), 0
   * - Stage time
     - 3,652 s
     - 4,555 s

The ECO's hold figure after the route counts the combined functional and shift view, which now holds the scan
ports' shift budgets as well. The ``vt`` stage reads each mode with its sign-off SDC: functional mode had
nothing to mend in either session; shift mode had two endpoints under its 2 ps margin in the first session,
and ``u_mem_crossing.parked_data[62]`` went from -1.8 to +1.5 ps after the same three launch flops as on
trial_14 (``g_beat_slot[4].slot_q[62]``, ``g_beat_slot[5].slot_q[255]``, ``g_beat_slot[0].slot_q[62]``) went
from L to R. The stage took 722 s, fill 23 s and finish 595 s.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/quire_rlm.toml -j 12 --record`` and, beside it, the own checks on
the final database of 156,152 cells. The sign-off command reported (seconds from its start):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, equiv, coverage, crossings, gatesim, mutants
     - pass (equiv 6 of 6 at 231 s, crossings 11 of 11, gatesim 24 of 24)
   * - drc, power, lvs, grid, electrical, parasitics, slack, corners, placement, ir
     - pass: drc 3 of 3 (0 judged markers, 72,671 markers in the rules that stock blocks break too), lvs 7 of
       7, electrical 13 of 13, slack 48 of 48, IR drop 2.29%
   * - exceptions, constrained, clocks, sdc, macros, routing, goals
     - pass (routing 5 of 5 at 6,346 s)
   * - rtl
     - open on its 'tool:' row, 3 of 6 items, 8,554 s: 32 of 679 outputs, 3,601 of 29,290 registers and 456 of
       2,225 macro inputs differ; 733 RTL registers and 228 netlist registers without a partner, as on trial_14

Worst slacks from its figures: setup +16.4 ps (func, SS), +177.2 ps (func, TT), +216.4 ps (func, FF); hold
+36.4 / +21.5 / +5.1 ps in func and +36.2 / +21.5 / +1.5 ps in shift at SS / TT / FF. The worst hold endpoint is
``u_mem_crossing.parked_data[62]`` in shift mode at FF; no path from ``scan_in`` is among the shift-mode FF
report's ten worst (all above +1.5 ps). Power 137.70 mW, cell area 23,950 um2, wire 1.546 m, 1,833,178 vias.
The run ended::

    SIGNOFF OPEN quire_rlm (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

and wrote ``runs/signoff.csv``. ``make signoff`` then ended ``FAIL signoff: rtl-synth clock-figures``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``netlist-compare``
     - pass: 378,789 input pins compared between the tree stage's and the final netlist, 554 cells resized
       within their function, 4 permuted inputs of symmetric cells (OA211 A1/A2, AND4, AND5, OR5), 695 output
       ports; the cells added are buffers, fill, decap and tap cells
   * - ``rtl-synth``
     - fail: the command's rtl check on the synthesized netlist, 4,388 s, with the same 733 and 228 registers
       without a partner as on the final netlist (below)
   * - ``scan-sim``
     - pass: 16 chains, 28,775 flops, 4,158 edges
   * - ``reset-sim``
     - pass at the three storage patterns: 14 control outputs over 64 core cycles after release
   * - ``bench-long``
     - pass: appends stop after 262,277 rays in 262,345 cycles, released 80 cycles after the drain restarts,
       13.3 s
   * - ``check_floorplan``
     - pass: outline 222.64 x 289.44 um (1.300:1), 57.4% utilization, keep-out empty, 1,295 pins on their edges
       and layers, 13 macros, every supply pin connected, signal routing up to M7
   * - ``clock-figures``
     - fail on core_clk: insertion 378.4 ps at SS (350), skew 102.4 ps at SS and 90.9 ps at FF (80). The port
       register windows now all meet 40 ps (core falling edge 39.3 ps at SS, 40.8 on trial_14); mem and cfg meet
       every figure (insertion 295.5 and 327.1 ps at SS, skew 47.6 and 31.8 ps); clock pin slew 39.4 ps at TT;
       hold buffers 3.6% of cell area; SLVT 11.0% of cells

The tree is trial_14's; only the ECO's edits and route differ, and they moved the core figures by 3.1 ps of
insertion and 3.8 ps of skew at SS.

Core clock stages
-----------------

``make clock-stages`` on the final database (SS, extracted, no derate) puts the latest core sink,
``u_slot_table.slot_valid_q[12]`` at 397.4 ps, and the earliest, ``u_drain_streams.end_head[22]`` at 289.8 ps,
on the same path down to the top branch buffer ``clock_branch_core`` at (99.8, 132.3) um, 130.9 ps from the
port. Below it the two paths part:

.. list-table::
   :header-rows: 1

   * - Latest sink, from ``clock_branch_core``
     - Arrival (ps)
   * - arm repeater at (70.0, 169.6)
     - 176.1
   * - ``clock_branch_core_1`` at (39.9, 206.6)
     - 221.3
   * - ``clock_branch_core_1_4`` at (58.5, 154.7)
     - 274.8
   * - ``clock_branch_core_1_4_2`` at (68.3, 136.9), BUFx24 driving 17 leaf drivers
     - 314.8
   * - its net, 47.7 ps, to the leaf driver at (63.5, 148.0)
     - 362.6
   * - leaf driver and leaf net
     - 397.4

The branch node of group 1 stands in the middle of its children's box, about 95 um from the top branch, and
its child 1_4 lies back toward the top branch: the path goes out and returns to within 40 um of where it
started, and ends on a long net with 17 loads. The earliest sink's path takes four branch stages with nets of
3.4 to 24.1 ps. Two changes follow for the next tree: a branch node placed on the side of its children's box
that faces its parent rather than in the middle, and a limit on the span of a branch net. Neither has been
tried.

The rtl check from run to run
-----------------------------

The synthesized netlist of this run is trial_14's file, kept by its key. The same check on it gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run --only rtl`` from a clone of commit 3a3cbe1, with the database named by absolute path,
       while the ECO of this run was routing
     - pass: 29,594 registers, 679 outputs and 2,225 macro inputs proved, 1,844 s
   * - ``make rtl-synth`` in this run's ``make signoff``, beside the full sign-off run
     - fail, 4,388 s: 32 outputs, 3,601 registers and 456 macro inputs differ
   * - the first again, from 12:10, beside the full run's routing, macros and rtl checks
     - pass, 1,925 s
   * - ``make rtl-synth`` again in this run's clone, from 12:53, beside the full run's rtl check only
     - pass: 29,594 registers proved, 2,002 s

The inputs that the reports list (RTL, design.json, the netlist files) have the same hashes in all of them, and
the two ``make rtl-synth`` runs list the same 34 inputs with the same hashes, from the same clone and
configuration. The check's verdict on one netlist therefore changes between runs, and its failures carry the same signature on
the synthesized netlist as on every netlist from global route on. This is the evidence behind the 'tool:'
reason of the ``quire_rlm:rtl`` row in ``signoff/pending``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement, tree, global route, route
     - kept from trial_13 (trial_14's build): 400, 103, 1,029, 664, 1,716 and 3,372 s
   * - ECO, vt, fill, finish
     - 4,555, 722, 23 and 595 s

Known weaknesses
----------------

- Trial_16 kept trial_14's stages up to the route (themselves trial_13's) by their keys; it is not a
  clean-checkout run of its own commit.
- The ECO's combined view counted 6 hold misses after its route (worst -4.9 ps), 3 more than trial_14's; they
  were not read endpoint by endpoint. The ``vt`` stage's sign-off views and the sign-off run show none.
- A separate OpenSTA session meant to report the scan ports' paths in the new ECO view on trial_14's final
  database printed nothing in 36 minutes and was stopped, so the scan-port budgets were judged only through the
  ECO's totals and the sign-off run's reports, not path by path.
- Shift hold at FF ends at +1.5 ps, under the ``vt`` stage's own 2 ps margin.
- ``flow/config.mk`` still calls ``QUIRE_ECO_HOLD_MARGIN`` the routed ECO's hold margin (the ECO uses it only
  for the SRAM inputs); config.mk is in every stage's key, so its comment waits for a full run.
- ``make rtl-synth`` fails or passes on the same netlist from run to run (above), so a failing ``make signoff``
  line ``rtl-synth`` says nothing about the netlist by itself; ``make netlist-compare`` is the stand-in that
  does not vary.
