Trial 14, the ECO with cut keep-outs and a wider slew margin, and the Vt touch-up
=================================================================================

Trial 14 answers the misses that trial_13's sign-off left: two V1.S.2 markers, four slew pins on one net and a
hold endpoint at -0.5 ps. It runs ``make signoff NUM_CORES=12`` in a clone of commit b038a47 whose build folder
holds trial_13's stages up to the route: their keys are unchanged, so synthesis, floorplan, placement, tree,
global route and route were kept (their times are trial_13's), and the ECO, ``vt``, fill and finish stages ran.
The RTL is the frozen b1ce09d.

Changes
-------

- **Cut keep-outs in the ECO's route** (``flow/cut_keepout.tcl``). Both V1.S.2 markers of trial_13 lay between a
  clock net's VIA12 and a V1 of the same net inside the CLK pin of an ICGx8DC clock gate, 18.4 and 20.6 nm
  apart corner to corner where the deck wants 23 nm (``runs/trial_13.rst``, the Vt touch-up section). The
  technology LEF gives V1 one spacing of 18 nm, which the router keeps. Before the ECO's detailed route, every
  V1 shape in the pins and obstructions of the cells in use gets an obstruction 5 nm larger on each side: 192
  on 16 of 167 masters. Only the database's masters change; the GDS takes the kit's cell layouts. Run alone on
  trial_13's ECO database, the router's pin access found access points for every pin with the keep-outs
  (13,812 valid via access points against 13,861 without; 0 pins without one; 22 min at 3 threads).
- **A 30% slew margin in the ECO's repair** (20% before). The net of the 45 SE pins of ``u_pending_gate`` had
  been buffered for 256 ps with its new wires estimated, and came out at 326 ps routed and extracted.
- **The Vt touch-up stage** (``flow/eco_vt.tcl``, stage ``vt``), described in ``runs/trial_13.rst``: drivers
  over 304 ps of slew take a faster flavour, cells on paths under 2 ps of hold a slower one, in four sessions
  (func, shift, func, shift) with sign-off's SDC and extraction. No cell moves and no wire changes.

ECO
---

.. list-table::
   :header-rows: 1

   * - Figure (flow's view, extracted wires)
     - trial_13 ECO
     - trial_14 ECO
   * - Before the edits: setup misses (worst), hold misses (worst), slew misses
     - 90 (-46.8 ps), 2 (-5.6 ps), 541
     - the same database: 90 (-46.8 ps), 2 (-5.6 ps), 541
   * - Slew violations found at the margin, buffers for slew and capacitance
     - 663, 1,001 in 562 nets
     - 1,183, 1,708 in 850 nets
   * - Hold endpoints below the margin, hold buffers
     - 2,302, 2,540
     - 2,306, 2,534
   * - Cells new, resized or moved
     - 3,918
     - 4,863
   * - Router violations after the first pass, last pass
     - 58,949, 0 (six passes)
     - 36,544, 0 (eight passes)
   * - Router time and peak memory
     - not read, 25.3 GB
     - 39 min 41 s, 26.4 GB
   * - After the route: setup misses (worst), hold misses (worst), slew misses
     - 0 (+23.1 ps), 4 (-5.2 ps with the SRAM pins' extra 10 ps), 8
     - 0 (+5.2 ps), 3 (-1.9 ps with the SRAM pins' extra 10 ps), 0
   * - Stage time
     - 4,208 s
     - 3,652 s

The ECO's own view after the route shows no slew miss. Its worst setup slack is 17.9 ps below trial_13's; the
707 more buffers and a different route both lie between the two, and this run does not separate them.

Vt touch-up
-----------

The ``vt`` stage took 669 s. Functional mode had nothing to mend in either session (setup +5.2 ps, hold +5.5 ps,
no slew pin over 304 ps). Shift mode had one hold miss:

- session 2 moved ``g_beat_slot[4].slot_q[62]`` and ``g_beat_slot[5].slot_q[255]`` from L to R; the endpoint
  ``u_mem_crossing.parked_data[62]`` went from -1.6 to -0.9 ps;
- session 4 moved ``g_beat_slot[0].slot_q[62]``, another launch flop of the same endpoint, from L to R, and
  shift mode then had no hold miss.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement, tree, global route, route
     - kept from trial_13: 400, 103, 1,029, 664, 1,716 and 3,372 s
   * - ECO
     - 3,652 s
   * - vt
     - 669 s, then 619 s with the fix below
   * - fill, finish
     - 22 s and 421 s, then 24 s and 496 s

A first touch-up that extracted the wires itself
------------------------------------------------

The first ``vt`` stage of this run (commit b038a47) extracted the wires in its first session and wrote the
database from there. Sign-off then failed ``lvs``::

    fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 169.854 24.723 um,
    on M2 at 121.974 27.963 um, on M2 at 221.154 31.437 um, on M2 at 50.154 32.283 um, on M2 at 121.974 42.543 um
    and 18 more

trial_13's database with the same stage failed the same way (25 shapes), where that database without the
stage had passed; the cause and the fix (commit 50b16f0: the stage reads the ECO's SPEF and extracts nothing)
are in ``runs/trial_13.rst``. That sign-off run was stopped, the clone pulled to 50b16f0, and ``make signoff
NUM_CORES=12`` run again: the stages to the ECO were kept, and ``vt`` (619 s, the same three swaps), fill (24 s)
and finish (496 s) ran again. Before it was stopped, the first sign-off run had also passed lock, size,
structure, placement, design, bench, equiv, coverage, grid, crossings and gatesim.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/quire_rlm.toml -j 12 --record`` and, beside it, the own checks on
the final database of 156,149 cells. The sign-off command reported (seconds from its start):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, equiv, crossings, coverage, grid, placement
     - pass (crossings 11 of 11 with the corrected entries, 250 s)
   * - lvs
     - pass, 7 of 7 (545 s)
   * - gatesim, mutants, macros, power, parasitics, corners, ir
     - pass
   * - exceptions, constrained, clocks, sdc, routing
     - pass (routing 5 of 5)
   * - slack
     - 48 of 49 items passed; the one failure: ``nothing fails under the pending row quire_rlm:slack: remove the
       row``. Worst slacks read from its reports: setup +5.2 ps (func, SS), +214.5 ps (func, FF); hold +5.5 ps
       (func, FF) and 0.0 ps to four decimals of a nanosecond (shift, FF)
   * - electrical
     - 13 of 14; the one failure is its pending row, as for slack. No slew pin over its limit in either mode at
       any corner
   * - drc
     - 3 of 4; the one failure is its pending row. The deck ran on 138 of 690 windows; 72,884 markers lie in
       the 18 rules that stock blocks break too and are not judged; no V1.S.2 marker
   * - rtl
     - fail, 3 of 6 items, 8,584 s: ``32 of 679 outputs differ from the RTL: m_axi_arlen[1], m_axi_awlen[1],
       m_axi_wstrb[0], m_axi_wstrb[1], m_axi_wstrb[2] and 27 more``; ``3645 of 29251 registers' next states
       differ``; ``456 of 2225 macro inputs differ``; 733 RTL registers and 228 netlist registers without a
       partner (``u_axi_master.g_slot[0].strb_q[29]`` and ``u_descriptor_cache.a2_way_valid_q[0]`` among
       them). On trial_13's synthesized netlist the same check passed. The names quoted are the same in the
       synthesized and the final netlists, so the pairing breaks somewhere between synthesis and the end of
       the flow; the check has not been run on the stages between, which is the next step

The run ended ``SIGNOFF FAIL quire_rlm (not signed off): 24 passed; failed: rtl, drc, slack, electrical`` and
wrote ``runs/signoff.csv`` (setup 0.005222 ns, hold 0.000048 ns, power 137.69 mW, cell area 23,950 um2,
wire 1.546 m). ``make signoff`` then ended ``FAIL signoff: clock-figures signoff run``.

The three rows, and the ``check_floorplan`` row of the own checks, were then removed from
``signoff/pending``. With the pending file so, ``signoff run signoff/quire_rlm.toml --release -j 6`` was
started on the same final database from a clone of 50b16f0 carrying the new pending file (``lock`` compared
against the shared lock, passed). It ended::

    SIGNOFF FAIL quire_rlm (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

``slack``, ``electrical`` and ``drc`` passed there, 3 of 3 each, as did ``goals``. ``rtl`` failed as in the
first run (5,237 s at -j 6), with 3,682 of 29,286 registers instead of 3,645 of 29,251, so the check's pairing
is not the same from run to run. ``record`` failed because that clone still held the older
``runs/signoff.csv`` (hold -0.158 ns, 18 exceptions, 133.48 mW); the file now holds this run's figures.
A first release run, started with the old pending file, was stopped, since its ``slack`` had failed on the
stale row.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - pass: 16 chains, 28,775 flops, 4,158 edges
   * - ``reset-sim``
     - pass at the three storage patterns: 14 control outputs over 64 core cycles after release
   * - ``bench-long``
     - pass: appends stop after 262,277 rays in 262,345 cycles, released 80 cycles after the drain restarts,
       12.4 s
   * - ``check_floorplan``
     - pass, the macros fixed and the 16 chains followed through their buffers
   * - ``clock-figures``
     - fail on core_clk: insertion 375.3 ps at SS (350), skew 98.6 ps at SS and 86.9 ps at FF (80), port
       register window on the falling edge 40.8 ps at SS (40; ``u_drain_streams.owed_two[20]``). mem and cfg
       meet every figure; clock pin slew 39.0 ps at TT; hold buffers 3.6% of cell area; SLVT 11.0% of cells

The tree is trial_13's; only its routing changed. The port window, 39.5 ps on trial_13, grew 1.3 ps with the
new route. The stage analysis of the latest core sink (``make clock-stages`` on trial_13's database) found
45.0 ps on the one wire from ``clock_branch_core_1_4_2`` to its 17 leaf buffers; splitting that branch in the
tree script is the next attempt, and needs a run from the tree stage.

Hand-off views
--------------

``make handoff handoff-lef-check handoff-liberty-check`` on the final database: the LEF check passed (1,295
signal pins on seven pin rows, east 664, north 147, west 484; keep-out 25 x 25 um on 20 layers) and the Liberty
check passed at SS and FF (3,366 arcs a corner; setup and hold within 1 ps, outputs within 5 ps). After the
sign-off run had written its ``report.json``, ``make handoff-sdc-check`` passed: the hand-off SDC's worst setup
and hold slacks on a plain STA of the hand-off netlist and SPEF match the sign-off run's within 0.80 ps in both
modes at both corners (func SS setup 5.222 ps against 5.222; the largest difference +0.799 ps, shift SS hold),
with no violating endpoint on either side.

Known weaknesses
----------------

- The comment in ``flow/cut_keepout.tcl`` says that the router spaces cuts of one net by nothing. The two
  markers measured 18.4 and 20.6 nm, which fits the LEF's 18 nm as well; the keep-outs hold either way. The
  comment is to be corrected at the next flow change, which reruns the ECO.
- ``flow/config.mk`` calls ``QUIRE_ECO_HOLD_MARGIN`` the routed ECO's hold margin; the ECO uses it only for the
  SRAM inputs (15 ps elsewhere). config.mk is in every stage's key, so its comment waits for a full run.
- Trial_14 kept trial_13's stages up to the route by their keys; it is not a clean-checkout run of its own
  commit.
- The Vt stage's hold margin is 2 ps, and shift hold at FF came out at 0.0 ps; sign-off and the stage read the
  same parasitics, and no margin is left for anything else.
