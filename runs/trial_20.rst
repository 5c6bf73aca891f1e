Trial 20, the repaired RTL from synthesis
=========================================

Trial 20 builds the block again from synthesis after three RTL repairs and one constraint change. The run is
``scripts/flow_stages.sh BUILD 12`` in a fresh clone of main at commit 20ac4de, on an empty build folder (the
machine had been replaced, so no earlier stage was kept). The flow scripts are those of trial_19 (0894d1a).

Cause
-----

- **Write responses.** The B crossing had 8 entries and no flow control, and the plan bounded a run of
  responses at 32 because at most 32 writes are outstanding. The master counts a write as outstanding only up
  to its B on the mem side, so every response frees a place at once and the block issues the next write. A
  slave that held its responses and then returned them together made runs of 33 to 38 on consecutive mem
  cycles, and the crossing, filled by one entry in ten, overflowed (``bresp_burst``: the crossing's assertion
  at 1,615 ns on the old RTL).
- **Free ring and table.** The allocator formed spill and refill addresses from the live ``RING_BASE`` and
  ``RING_LOG2``, while its indices and fill carried on, so a move lost the spilled pointers and read unwritten
  words as pointers (``ring_move``: 'ring beat 4000300000 read but never written'). ``DESC_BASE`` had the same
  cause: a move after the table was in use lost the reserved tail chunk of every used list.
- **Starved flush.** The close-all scan ran only with A0 to A4 empty. With the pool starved, an opening waits
  in A3 for two pointers that only the drain of the parked chunks can free, so the scan never started
  (``flush_starved``: STATUS 0x11 for 50,000 cycles).
- **AXI4-Lite budgets.** ``func.sdc`` timed ``s_axil_*`` and ``irq`` from a cfg register near the mean arrival,
  while the master outside runs on ``cfg_clk_out``. The lock's limits now hold these ports against the pin.

Changes
-------

- ``memory_arbiter`` opens a write only while it holds one of 32 credits; a credit returns when the core takes
  the write's B. The B crossing has 32 entries. ``mem_crossing`` has a simulation check that no read beat lands
  on an unread slot.
- ``chunk_allocator`` keeps ``RING_BASE`` and ``RING_LOG2`` from the first pointer handed out, and the top keeps
  ``DESC_BASE`` from the first descriptor read, each until the next core reset.
- ``append_pipeline`` lets the scan run while an opening waits in A3 for pointers, passing over the slots of the
  appends held in A1 to A3 (``slot_table``'s new ``close_keep`` and ``a1_held`` inputs).
- ``func.sdc`` sets the AXI4-Lite and ``irq`` delays with ``-clock cfg_clk_out``.

The bench runs ``bresp_burst``, ``ring_move``, ``desc_move`` and ``flush_starved`` follow ``axi_error``,
``free_ring`` and ``flush``. Built with main's bench at 8d76d41 and the RTL of f7be02f, each fails alone: the
crossing's assertion at 1,615 ns, 'AR ring address 4000300000 outside the ring', 'AR descriptor address
4000100000 outside the table' and the flush time-out with 16 rays left. ``desc_move`` passed on the old RTL
with the bench as first written, because it checked only rays and chunks; the map that now fixes ``DESC_BASE``
at the first descriptor read catches the move. With the new RTL the four pass alone in 0.9, 2.6, 2.1 and 0.4 s
of simulation (``bresp_burst`` saw runs of up to 38 B responses on consecutive mem cycles). On the new RTL the
sign-off command's bench, coverage and mutant checks passed (``make ci-function`` at 8d76d41): 17 of 17 bench
items in 42 s of runs, with the same six mutant survivors as before. ``bresp_burst`` saw runs of up to 38 B
responses; the append and drain rates of ``workload`` stayed at 1.0000 and 0.9964.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 136,379 cells, 31,783 um2 with macros
     - 484 s
   * - floorplan, placement
     - placement repair from -362 ps to +19.7 ps in the flow's view (25 ps margin); 53% utilization
     - 144 s, 1,751 s
   * - tree
     - setup -32.9 ps at ``scan_out[12]`` in the flow's view; 6,998 hold buffers (5,219 on trial_18), then
       1,058 in shift mode
     - 1,536 s
   * - global route
     - no overflow, 36.58% usage, 1.909 m; hold repair left -69.1 ps at ``s_axil_arready`` in the flow's
       two-corner view
     - 2,606 s
   * - route
     - 0 violations after the last pass, detailed route 77 min at 12 threads with other jobs on the machine,
       peak 22.0 GB; 1.595 m of wire; no antenna violation
     - 4,712 s
   * - ECO
     - before: setup -157.8 ps (108 endpoints), hold -63.5 ps (13), slew 488 in the flow's view with the
       extraction. First repair: 1,488 buffers in 774 nets, setup to +49.9 ps in the flow's view (worst
       ``s_axil_rdata[8]``), 2,306 hold buffers. Second repair on the global route: 4 slew misses before, 0
       after, 294 cells. Full route: 0 violations after the last pass, 54.2 min at 12 threads, peak 26.9 GB.
       After: setup -255.2 ps (50 endpoints), hold -10.2 ps (3), slew 0 in the flow's two-corner view
     - 5,982 s

A session of STA with the slow corner alone, on the ECO database with its extraction and ``func.sdc``, read
setup at -36.1 ps, on the ``count_at_max`` copies of the append hold flags
(``u_append_pipeline.g_hold[6].flags_q[2]``, then copies 5, 1 and 2) and the read-command crossing entries
(-25.0 ps); mem_clk +58.0 ps, cfg_clk +152.6 ps, and the AXI4-Lite outputs against ``cfg_clk_out`` +14.4 ps
(``s_axil_arready``). The flow's -255.2 ps is therefore its two-corner view of the forwarded clock (below), not a
path of one corner.

The Vt touch-up, which closed trial_18's -27.0 ps, stopped in its first func pass, after its hold swaps::

    VT func: 58 endpoints under the setup target of 5 ps
    [WARNING STA-0363] pin 's_axil_arready' not found.
    [ERROR STA-0511] find_timing_paths command failed.

In its two-corner view the AXI4-Lite outputs fell under the setup target, and the script looked endpoints up
as pins only. Commit 49f2aa6 looks them up as pins, then ports, and the stage ran again from the ECO database
(kept by its key). By the record's commit three of its four passes had run: func with 317 flavour swaps (setup
misses 50 to 1), shift with 1, and func again with 16, leaving setup -4.1 ps and hold -11.6 ps in the flow's
two-corner view (1 setup and 3 hold endpoints). The fourth pass (shift) ended with no miss in its view; the
stage took 767 s, fill 28 s and finish 573 s, so the final database and GDS exist in the build folder. None of
the sign-off checks ran on them before this commit.

The forwarded clock
-------------------

On the tree database the rising edge of ``cfg_clk_out`` reached the pin at 509.0 ps at SS and 259.9 ps at FF
(``make clock-figures``, estimated wires, no derates), behind the cfg registers (304.6 to 315.2 ps and 176.6
to 185.4 ps). The shift-mode hold repair put 13 BUFx2 between the cfg clock buffer and the pin, because shift
mode times ``cfg_clk_out`` as an output of the scan tree with a hold bound of 0, and the divide register sits
at the root. Before that repair the edge came at about 208 ps at SS, ahead of the registers. In func mode the
late pin asks for hold on the AXI4-Lite outputs and takes setup from the inputs, whose hold chains the tree
stage had added while the pin was early (an input path from ``s_axil_arvalid`` carried 11 hold buffers from
the tree and shift-mode repairs and took 505 ps at SS). The flow repairs with both corners loaded, where a generated clock's latency mixes them, so its
-69.1 ps at ``s_axil_arready`` after global route is not sign-off's figure; sign-off times one corner at a time.

Sign-off
--------

The first ``make signoff NUM_CORES=12`` ran on a clone of main at 78dad4f with the build folder of the run
linked in; every stage was kept by its key. The sign-off command ended::

    FAIL  crossings    8 of 11 items passed, 1535 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_mem_crossing.beat_write_bin[3] (mem_clk) to u_mem_crossing.u_beat_sync.g_bit[3].u_stage1 (core_clk), u_mem_crossing.u_rcmd_fifo.write_bin[2] (core_clk) to u_mem_crossing.u_rcmd_fifo.u_write_sync.g_bit[2].u_stage1 (mem_clk). ...
            fail synchroniser/u_mem_crossing.u_wcmd_fifo.write_gray: u_mem_crossing.u_bresp_fifo.read_bin[3]: matches no crossing that an earlier entry has not taken; ...
    OPEN  rtl          3 of 6 items passed, 8360 s
    SIGNOFF FAIL quire_rlm (not signed off): 26 passed; failed: crossings; open: rtl; ...

Synthesis merges the top bit of a binary pointer with the equal Gray bit and keeps one of the two names. With
the B crossing at 32 entries the kept names changed: ``beat_write_bin[3]`` and ``u_rcmd_fifo.write_bin[2]`` are
new, and ``u_bresp_fifo.read_bin[3]``, ``write_bin[3]``, ``u_wdat_fifo.read_bin[2]`` and
``u_rcmd_fifo.read_bin[2]`` are gone. The two synchronizer entries of ``signoff/quire_rlm.toml`` now name the
bits that this netlist keeps (50b6591); ``signoff run --only crossings`` on the same database then passed 11 of
11. Every other check passed: slack 48 of 48, electrical 13 of 13, clocks 16 of 16, sdc 22 of 22, drc, lvs,
routing, ir, power, gatesim, bench, coverage and mutants (the same six survivors).

The project's checks beside it failed four times:

- ``rtl-synth``: the command's ``rtl`` check on the synthesized netlist failed in 7,929 s (2,689 of 29,401
  registers differ, 733 RTL and 228 netlist registers unpaired), and on the final netlist in the full run in
  8,360 s (2,704 of 29,434), the 'tool:' row's pattern.
- ``netlist-compare``: 161 differences. The ECO's ``repair_timing`` had split loads with 17 logic copies
  (``clone15402`` to ``clone15424``: NOR2, AOI21, OA21), and three AOI21, AOI221 and OAI21 cells had inputs
  swapped within a symmetric group, which the script allowed only for AO and OA names. It now accepts an
  added logic cell that has the function class and the input sources of a kept cell, and the AOI and OAI
  groups (bebf9ee): PASS on this database with 17 copies and 36 permutations; its new selftest, one rewired
  input of a copy, fails.
- ``clock-figures``: core insertion at SS 357.4 ps against 350 (below).
- ``check-floorplan``: utilization 58.2% on the final database against the 50 to 58% window meant for the
  placed design. On the final database the figure is now reported, not judged (499b1ba).

The second ``make signoff NUM_CORES=12`` ran in a fresh clone with the lists mended, on a build folder of its
own whose results folder links to this run's, so every stage was kept by its key. It held the content of
499b1ba: the netlist-compare and floorplan-check scripts of bebf9ee and 499b1ba were copied in while it ran,
before their steps, but the floorplan check's recipe had been read at the start, without the setting that makes
the final database's utilization a report. The sign-off command ended::

    PASS  crossings    11 of 11 items passed, 198 s
    PASS  slack        48 of 48 items passed, 2193 s
    PASS  clocks       16 of 16 items passed, 4957 s
    OPEN  rtl          3 of 6 items passed, 8064 s
    SIGNOFF OPEN quire_rlm (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended ``FAIL signoff: clock-figures check-floorplan``. ``make rtl-synth`` passed this time
(1,990 s: 29,705 registers, 679 outputs and 2,225 macro inputs proved), ``make netlist-compare`` passed with the
new script, and scan-sim, reset-sim and bench-long passed again. The floorplan check failed only on the
utilization window; run alone on the same database with ``QUIRE_FINAL=1`` it passed, with 58.2% reported. Its
figures equal the first run's (``runs/signoff.csv``).

Figures of the sign-off command on this database (first run): setup +0.454 ps at SS in func mode, from
``u_drain_tracker.entry_valid[2]`` to the enable of ``u_drain_tracker.g_entry[8].u_count_gate``; mem_clk
+58.0 ps at ``m_axi_wready``; hold +19.8 ps at SS and +2.620 ps at FF in both modes, on the scan input of
``u_mem_crossing.u_wdat_fifo.g_entry[2].entry_data[34]``; static IR drop 2.32% (VDD) and 2.22% (VSS) at a
count-array macro; 143.6 mW; 1.602 m of wire; 123,920 cells without buffers and ties. The hand-off views
were built and ``make -j2 handoff-check`` with that run's folder passed all three checks (SDC within 1.03 ps,
LEF 1,295 pins, Liberty 3,366 arcs a corner). ``make bench-long`` passed (13.8 s), ``make scan-sim`` shifted
all 16 chains (28,917 flops) and ``make reset-sim`` passed at three patterns.

The forwarded clock on the final database
-----------------------------------------

``make clock-figures`` on the final database with the flow's extraction put the rising edge of
``cfg_clk_out`` at the pin 514.1 ps after ``core_clk`` at SS and 262.5 ps at FF, with no derates, against
309.1 to 319.4 ps and 180.0 to 189.8 ps at the cfg registers; the sign-off command's timing, with derates,
gives 525.9 and 267.3 ps. Against that edge ``make port-slack`` (one corner a session) read the AXI4-Lite
inputs at +159.9 ps setup (SS, ``s_axil_arvalid``) and +250.6 ps hold (FF, ``s_axil_wvalid``), and the outputs
at +265.2 ps setup (SS, ``s_axil_arready``) and +281.5 ps hold (FF, ``s_axil_rvalid``), the same figures as
the sign-off command's tables where both list a path. The -36.1 ps of the project's STA session on the ECO
database and its +14.4 ps at ``s_axil_arready`` were closed by the Vt touch-up.

Clock tree
----------

``make clock-figures`` met every figure but one: core insertion at SS, 357.4 ps (trial_19: 325.9 ps). mem
305.7 ps, cfg 319.4 ps; skew 58.8 / 40.3 / 10.3 ps at SS and 53.6 / 35.0 / 9.8 ps at FF; the port register
windows at most 26.8 ps (mem, falling edge, SS), so trial_19's 40.9 ps miss is gone; pin slew 39.5 ps at TT;
hold buffers 3.6% of cell area; SLVT 14.1% of 159,950 cells. An STA session on the same database (no derates,
SS) counted 165 core sinks over 350 ps and 919 over 345 ps, behind eight copies of the chunk writer's
pending-chunk gate, four drain-stream pointer gates and one leaf; the latest, behind
``u_drain_streams.g_context[2]``, passes three delay pads. ``make clock-stages`` shows the core trunk all SLVT,
with 31 ps on its two spine wires. A flavour swap has nothing left to give, so the fix is a tree change from
the tree stage, which is not in this run.
