Trial 21, the flush past held appends and the tree facing its root
====================================================================

Trial 21 builds the block from synthesis with one more RTL repair and one change to the tree. The run is
``make flow-stages NUM_CORES=12`` in a fresh clone of main at commit d6befc2, on an empty build folder. The
other flow scripts are trial_20's.

Cause
-----

- **Flush past held appends.** The repair of 20ac4de let the close scan run while an opening waits in A3 for
  pointers, but ``slot_table`` left the slots of the appends held in A1 and A2 out of the scan, and
  ``close_all_done`` still waited for an empty pipeline. With nodes 1, 2, 3, 1 and 2 on consecutive cycles and
  a pool of 5, lists 1 and 2 hold four pointers, node 3's opening waits with one, and the second rays of
  lists 1 and 2 wait behind it. Their slots hold the only chunks that can free pointers, so the scan found no
  candidate in any cycle and STATUS read 0x11 for good. The same holds for any mix of held appends, and for
  parks that ride in A2 and A3 (a victim's line, or a line that its fourth ray filled), which leave only at A4.
- **Insertion delay.** The top branch of each tree stood in the middle of its sinks, at (99.8, 130.1) for
  core_clk, while the root multiplexer sits on the north edge. Sinks on the root's side were fed out to the
  middle and back, and on trial_20 the chunk writer's gate copies at about (190, 250) set the latest arrival
  (370.6 ps at the tree stage with derates, 357.4 ps on the final database without).

Changes
-------

- ``append_pipeline``: while a flush runs and an opening waits for pointers, an append to an open slot in A2
  writes its ray at once (A4 is empty during the wait), the parks held in A3 and then A2 go out one a cycle,
  and the scan waits for them. The A2 append is then marked as written, so it writes nothing at A4.
- ``slot_table``: the scan passes over only the slots of the openings in A2 and A3. A slot that the held A1
  append matches is parked but keeps its list, and a flag turns that append's open hit into a reopen of the
  same entry, so its registered match stays true.
- ``flow/clock_tree.tcl``: the top branch faces the root driver, as every lower node faces its parent.

In a scratch tree stage on trial_20's placement the change moved the core top branch to (114.2, 203.7) and
the latest core leaf from 370.6 to 321.5 ps (mem 343.3 to 311.3 ps, cfg 340.4 to 338.8 ps), with 2,767 delay
pads for 3,384.

Bench
-----

``flush_held`` follows ``flush_starved`` in the ``flush`` run. Its five cases start from both resets with a
pool of 5 (case 3: 129) and memory latencies of 30 to 130 mem cycles:

.. list-table::
   :header-rows: 1

   * - Case
     - Appends
     - RTL of 20ac4de, 40 and 64 slots
     - RTL of d6befc2, 40 and 64 slots
   * - 0
     - nodes 1, 2, 3, 1, 2
     - flush does not end (STATUS 0x11)
     - passes
   * - 1
     - nodes 1, 1, 1, 2, 3, 1 (the held ray is the fourth of list 1)
     - flush does not end
     - passes
   * - 2
     - nodes 1, 2, 3, 1, 2, 1 (one more at the ingress)
     - flush does not end
     - passes
   * - 3
     - nodes 0 to 63, then 64, 0, 63 (the opening evicts)
     - passes
     - passes
   * - 4
     - nodes 1, 2, 3 (nothing held)
     - passes
     - passes

Each case was run alone (``+held_case``) with seed 1. The twelve sign-off runs passed at 40 and 64 slots with
seeds 1 to 3 on the new RTL, but for ``slot_thrash`` at 64, whose ``victim_rotation`` phase fails on the old
and the new RTL alike (below). ``make ci-function`` passed on d6befc2 with the bench: bench 17 of 17,
coverage 99.45% of lines and 99.20% of branches, mutants 2 of 2 with the same six survivors, now numbered 25,
30, 93, 101, 106 and 107. The workload rates stayed at 1.0000 and 0.9964.

Not mended
----------

- **Flush sweep from a starved allocator.** The issue asked for the table sweep to be checked as well. A probe
  (``make bench-sweep-starved``) reaches a starved state in which the only chunks that can free pointers
  belong to a list that the descriptor cache has evicted: with a pool of 10, list 5 keeps three written chunks
  below the threshold, and list 1029, never used, installs in set 5, evicts it and waits in A3 for its commit
  pointer. The flush stays in its close step (STATUS 0x11 after 30,000 cycles, at 40 and 64 slots), because
  the close step ends only with the pipeline empty, and the sweep's touches enter at A1 behind the waiting
  opening in any case. With a pool of 11 the same traffic passes. Mending it needs the sweep to reach the
  descriptor cache past a held opening, or the held opening to leave the pipeline, and neither was built in
  this session. It is a row of ``signoff/pending``.
- **victim_rotation at 64 slots.** ``make slot-sweep`` would fail at 64: a four-ray opening delays its
  victim's chunk write by 2.14 to 2.54 cycles more than a one-ray opening, against the phase's 0.5. The phase
  has 40 held lists, which fill every slot only at 40, and at 64 it counted 5 and 7 victims against 10 and 16
  at 40. It fails equally on the RTL of 20ac4de. The phase came after the last sweep (b047444) and was never
  run at 64 before this session.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 137,176 cells, 31,867 um2 with macros (trial_20: 136,379)
     - 305 s
   * - floorplan, placement
     - placement repair from -252.5 ps (a slot bank's address, behind the new write mux) to +25.1 ps in the
       flow's view with its 25 ps margin; 54% utilization
     - 88 s, 1,308 s
   * - tree
     - core top branch at (114.2, 213.1), one spine repeater. Latest leaf at the tree stage with derates:
       core 339.0 ps (trial_20: 370.6), mem 286.2 ps, cfg 331.1 ps. 6,040 hold buffers (trial_20: 6,998),
       then 1,046 in shift mode
     - 828 s
   * - global route
     - no overflow, 38.42% usage (trial_20: 36.58%), 1.992 m; setup repair to +0.1 ps and 626 hold buffers in
       the flow's two-corner view
     - 1,875 s
   * - route
     - 0 violations after the last pass, detailed route 41.0 min at 12 threads, peak 21.5 GB; 1.674 m of wire;
       no antenna violation
     - 2,942 s
   * - ECO
     - before: setup -87.6 ps (113 endpoints), hold -72.7 ps (255), slew 1,087 in the flow's two-corner view
       with the extraction. First repair: 1,682 buffers in 1,025 nets, 4,321 hold buffers (trial_20: 2,306).
       Second repair on the global route: 41 slew misses before, 0 after, 437 cells. Full route: 0 violations
       after the last pass, 38.0 min at 12 threads, peak 27.2 GB. After: setup -65.8 ps (7 endpoints), hold
       +3.8 ps, slew 0 in the flow's two-corner view
     - 4,215 s
   * - Vt touch-up
     - func: 8 setup misses in its one-corner view before, 0 after, 14 cells changed flavour; shift and the
       second round: no miss
     - 565 s

``make rtl-synth`` (the sign-off command's ``rtl`` check on the synthesized netlist) passed in 3,742 s while the flow ran:
29,711 registers' next states, 679 outputs and 2,225 macro inputs proved equal to the RTL of d6befc2.
   * - fill, finish
     - final database and GDS
     - 21 s, 434 s

Clock tree
----------

``make clock-figures`` on the final database with the flow's extraction (no derates, 7a7f28e):

.. list-table::
   :header-rows: 1

   * - Figure
     - trial_20
     - trial_21
   * - core insertion at SS
     - 357.4 ps (miss)
     - 334.4 ps
   * - mem and cfg insertion at SS
     - 305.7 and 319.4 ps
     - 267.7 and 311.3 ps
   * - skew at SS, core / mem / cfg
     - 58.8 / 40.3 / 10.3 ps
     - 62.1 / 53.3 / 14.0 ps
   * - skew at FF
     - 53.6 / 35.0 / 9.8 ps
     - 67.6 / 60.7 / 11.2 ps
   * - core port register window, falling edge, SS / FF / TT
     - at most 24.7 ps
     - 39.6 / 48.5 / 45.2 ps (miss at FF and TT)
   * - cfg_clk_out pin edge at SS / FF
     - 514.1 / 262.5 ps
     - 404.6 / 207.9 ps
   * - pin slew at TT, hold-buffer area, SLVT share
     - 39.5 ps, 3.6%, 14.1%
     - 37.0 ps, 3.9%, 14.1% of 162,214 cells

The insertion limit is met with 15.6 ps to spare. The core window on the falling edge is a new miss, at
``u_drain_tracker.g_entry[19].row_count[12]`` in every corner; the rising edge passes at 39.5 ps at most.

Checks on the final database
----------------------------

No full ``make signoff`` has run on trial_21. In the session that built it, the sign-off command ran with every
check but ``rtl``, ``bench``, ``coverage`` and ``mutants`` (``signoff run --only``, so its verdict is PARTIAL),
in a clone of main at 7a7f28e with this run's build folder linked in. ``bench``, ``coverage`` and ``mutants``
had passed on the same RTL and bench in ``make ci-function`` and in the CI pre-check, and ``make rtl-synth``
above stands for ``rtl`` on the synthesized netlist. Results so far:

- size, structure, design, equiv, grid, gatesim (24 of 24), placement, drc (3 of 3), lvs (7 of 7), macros
  (19 of 19), parasitics, electrical (13 of 13), corners (11 of 11), power, ir (2 of 2), sdc (22 of 22),
  constrained and exceptions passed.
- slack passed 48 of 48. Worst setup +0.588 ps in func mode at SS; worst hold +18.7 ps at SS and +4.0 ps at
  FF, the same in both modes (the command's ``sta.tsv`` per mode and corner).
- clocks passed 16 of 16. Its port skew bar is 5% of the period, above the specification's 40 ps that
  ``make clock-figures`` judges, so it does not contradict the port window miss.
- routing, levels, goals and faults were still running when the session that built trial_21 ended, so their
  verdicts are not known.
- crossings failed 8 of 11: synthesis now keeps ``u_rcmd_fifo.read_bin[2]`` and ``u_wdat_fifo.read_bin[2]``,
  and ``u_rcmd_fifo.write_bin[2]`` and ``beat_write_bin[3]`` are gone. With the lists mended (8c5e63b),
  ``--only crossings`` passed 11 of 11.

The project's checks on the same database: ``make scan-sim`` shifted all 16 chains (28,922 flops), ``make
reset-sim`` passed at three patterns, the floorplan check passed with 58.3% utilization reported. ``make
netlist-compare`` first failed with 2 differences, the B and C inputs of one OA211 swapped, which keeps its
function. The script now groups the one-input terms of the AO and OA families (8c5e63b), and it passes with
23 permutations and 4 logic copies; both of its selftests still fail as they must. ``make bench-long`` and
``make handoff`` did not run.
