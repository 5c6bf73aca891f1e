Trial 13, a clean-checkout run with the sign-off misses of trials 11 and 12 fixed
==================================================================================

Trial 13 runs ``make signoff NUM_CORES=12`` from a clean clone of commit 5f905b7 into an empty build folder. The
RTL is the frozen b1ce09d. Three changes answer the misses of trial_11's sign-off and trial_12's timing check:

- Synthesis maps register arrays to flops right after elaboration (``flow/synth_canonicalize.tcl``, through
  ``SYNTH_CANONICALIZE_TCL``), so that the netlist keeps the RTL's word names and sign-off's ``rtl`` check can
  pair the registers.
- The routed ECO puts a buffer at every data input port that meets logic directly (``flow/port_buffers.tcl``).
  On trial_11 that was ``scan_in[14]`` and ``test_mode``.
- The ECO repairs hold in shift mode as well as in the functional mode (``flow/eco_shift.sdc``), and holds the
  SRAM inputs to a 25 ps margin through their clock pins' hold uncertainty, with the flow's 15 ps elsewhere.

The stages up to global route ran once. Four commits followed while the run went on, each pulled into the
clone before the stage that reads it: the own checks beside the sign-off command (a07ba12), the shift view
(a719e65), the report order (f13d154) and the hold margins (dd4fdda). Their keys kept every finished stage.

Synthesis
---------

With the arrays mapped early, synthesis gave 136,351 cells against trial_11's 135,743, and the same area
(31,727 against 31,704 um2 with the macros). ``signoff run --only rtl`` on this synthesized netlist passed (7
items, 2,046 s at two threads): ``nothing fails under the pending row quire_rlm:rtl: remove the row``. Trial_11's
netlist had failed the same check on 32 outputs and 5,653 registers.

ECO
---

The first ECO run crashed right after extraction::

    [INFO RCX-0443] 154457 nets finished
    Signal 11 received
     3# sta::Sta::endpointViolationCount(sta::MinMax const*) in /usr/local/bin/openroad.bin

The ECO's report counted the misses before any command had brought the timing up to date. With the shift clock
added, that count crashes. Loaded with the same constraints, trial_12's routed database crashed the same way
when the count came first and not when ``report_worst_slack`` came first, so the report now gives the slacks
first.

The second run, with a 25 ps hold margin everywhere, found 26,294 endpoints below the margin. On trial_12's
routed database 745 endpoints are below 15 ps, 6,299 below 16 ps and 30,476 below 20 ps, because every earlier
repair leaves its endpoints just above the flow's 15 ps. It was stopped. The third run keeps 15 ps and gives the
SRAM clock pins 10 ps more hold uncertainty, which moved trial_12's worst SRAM address pin from -0.6 to -10.6 ps
and its endpoints below 15 ps from 745 to 1,609.

.. list-table::
   :header-rows: 1

   * - Figure (flow's view, extracted wires)
     - trial_12 ECO
     - trial_13 ECO
   * - Before the edits: setup misses (worst), hold misses (worst), slew misses
     - 151 (-67.0 ps), 0, 500
     - 90 (-46.8 ps), 2 (-5.6 ps, shift included), 541
   * - Port buffers
     - none
     - ``scan_in[14]``, ``test_mode``
   * - Buffers for slew and capacitance
     - 736 in 473 nets
     - 1,001 in 562 nets
   * - Hold endpoints below the margin, hold buffers
     - 1,243, 1,312
     - 2,302, 2,540
   * - Cells new, resized or moved
     - 2,528
     - 3,918
   * - Router violations after the first pass, last pass
     - 59,392, 0 (six passes)
     - 58,949, 0 (six passes)
   * - Router peak memory
     - not read
     - 25.3 GB
   * - After the route: setup misses (worst), hold misses (worst), slew misses
     - 0 (+18.6 ps), 1 (-0.6 ps), 0
     - 0 (+23.1 ps), 4 (-5.2 ps with the SRAM pins' extra 10 ps), 8

Read without the SRAM pins' extra uncertainty, the same routed database has one hold miss of -0.5 ps and the 8
slew misses in the flow's view (the first lines of the touch-up run below).

Route stage
-----------

The route stage took 56 min 10 s at 12 threads with a peak of 21.7 GB, and its eighth pass ended with no
violation (57,222 after the first). No antenna violation was found.

Sign-off
--------

``make signoff`` ran the sign-off command (``signoff run signoff/quire_rlm.toml -j 12 --record``) and, beside it,
the own checks on the final database. The ``lock`` check reported N/A because the clone lay where no ``shared``
folder stood beside it. Verdicts as the checks reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Lines of the report
   * - size, structure, design, equiv, bench, coverage, gatesim, lvs, mutants, power, grid, parasitics, corners, ir,
       placement, exceptions, clocks, constrained, sdc, macros, routing
     - pass
     - the last of them, routing, at 6,389 s
   * - rtl
     - not finished
     - still in its proof rounds after 6,400 s when the session ended; ``goals`` and ``record`` wait for it, so
       ``runs/signoff.csv`` was not written
   * - crossings
     - fail
     - ``1 crossings with no [[crossing]] entry: u_mem_crossing.u_wdat_fifo.read_bin[2] (mem_clk) to
       ...u_read_sync.g_bit[2].u_stage1``, and the entry ``u_mem_crossing.u_wcmd_fifo.read_bin[2]`` matches nothing
   * - drc
     - open
     - ``rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances'`` at (70.47, 117.55) and
       (161.03, 38.71), on 138 of 690 windows
   * - electrical
     - open
     - ``slew/func/SS: 6 pins over; worst _132221_/A 0.3304 ns (at most 0.32)``; ``slew/func/FF: 5 pins over;
       worst ...u_pending_gate.u_gate_copy_3/SE 0.3264 ns``; the same pins in shift; no port without a buffer
   * - slack
     - open
     - ``hold/shift/FF: -0.000483 ns``, ``u_mem_crossing.g_beat_slot[5].slot_q[255]`` to
       ``u_mem_crossing.parked_data[255]``, 1 of 62,192 endpoints; setup and every other hold check met

The merged Gray bits moved with the new synthesis, as they had from trial_6 to trial_11. The entry now names
``u_wdat_fifo.read_bin[2]``, and ``signoff run --only crossings`` on this database then passed (11 items, 136 s).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - pass: 16 chains, 28,775 flops, 13 chains of 1,875 or 1,876, two of 2,070 and 2,071, one of 253
   * - ``reset-sim``
     - pass: 14 control outputs known over 64 core cycles after release, at each of the three storage patterns
   * - ``bench-long``
     - pass: appends stop after 262,277 rays in 262,345 cycles, released 80 cycles after the drain restarts;
       286,213 cycles in 16.1 s
   * - ``clock-figures``
     - fail: core_clk insertion 382.4 ps at SS (350), core_clk skew 98.4 ps at SS and 86.8 ps at FF (80). Port
       register windows 39.5 ps at most (40), clock slew 39.1 ps at TT, hold buffers 3.7% of cell area, SLVT
       10.9% of 155,448 cells
   * - ``check_floorplan``
     - fail: the 13 macros are PLACED, not fixed, and the 16 chains were not followed through their buffers

At SS the core tree's earliest sink is ``u_drain_streams.end_head[22]`` at 283.9 ps and its latest
``u_slot_table.slot_valid_q[12]`` at 382.4 ps; trial_11's skew was 75.5 ps on a different placement. The cfg
divider's clock is 234.9 ps ahead of the earliest core sink at SS and 169.4 ps at FF, with 421.9 ps of setup and
82.1 ps of hold slack at SS.

The macros are LOCKED in ``5_2_drt.odb`` and PLACED in ``5_2_route.odb``: the ECO set every locked cell to PLACED
after its legalization. It now unlocks only what it locked. The floorplan check followed each chain through SI
pins only, which holds on the placed design of CI but not after hold repair puts buffers on the links. It now
walks through buffers, and on this database it finds every chain at its scan-sim length; a link cut by hand in a
copy of the database fails chain 9 at 1,835 flops.

Touch-up trial
--------------

Setup passes, and one hold endpoint and 11 slew pins miss by less than 3%. Each full route after an edit moves
a few endpoints, so a second ECO that repairs with small margins and routes only the nets of the cells it
changes was tried on a copy of this run's ``5_2_route.odb`` (the script ``flow/eco_touchup.tcl`` of commit e0ef12f, 8 threads). Its view
read one hold miss (-0.5 ps) and 8 slew misses before the edits. It resized or added five cells, and the router
first stopped on a pin of an untouched cell beside them::

    [ERROR DRT-1231] Pin u_append_pipeline.u_descriptor_cache.victim_count_q\[3\]\[3\]$_DFFE_PP_/SE does not have access point

The ECO's own retry read only an older form of that message, so both scripts now read this one too.

With the retry, the router went on after destroying the five nets of that cell, then checked connectivity over
the whole design, reported 23,712 broken nets (``checkConnectivity break``, ``pin not visited``) and crashed::

    Error: checkConnectivity break, net scan_in[5]
    Command terminated by signal 11
    Elapsed (wall clock) time (h:mm:ss or m:ss): 42:03.18
    Maximum resident set size (kbytes): 29432756

This is the failure of trial_11's first ECO, which routed only the changed nets as well. On this flow a route of
a few nets does not work, so each repair costs a full route, and each full route moves a few endpoints. The
touch-up script was removed again and stays in the history only. A second round of the ECO itself, with its margins, is the next attempt.

Vt touch-up on the same database
--------------------------------

A second ECO round would route the whole design again and move other endpoints. The last misses were mended
instead by a stage that changes only cells' threshold-voltage flavour (``flow/eco_vt.tcl``, the ``vt`` stage of
``scripts/flow_stages.sh``, commit f881902, which still extracted the wires itself). The kit's three flavours of a cell have the same outline and pin
shapes in its LEF (only the implant obstructions differ; compared for ``BUFx16f``), so no cell moves and every
wire stays as extracted. The stage runs four OpenROAD sessions, func, shift, func and shift, each with that
mode's sign-off SDC, both corners and one extraction with the rules that sign-off uses (the ECO's SPEF
equals sign-off's on the nets compared). In each, a driver of a pin over 304 ps of slew takes the next faster flavour, and on an
endpoint under 2 ps of hold the cells of its worst path take the next slower flavour, those with the most setup
slack first and only while it stays over 30 ps.

The clone of this run was moved to commit f881902 and ``scripts/flow_stages.sh`` run again at 12 threads. The ECO
stage ran again, because its script had changed after the run (it now leaves the macros fixed); its result
matched the first to the figure (+23.1 ps, -5.2 ps with the SRAM pins' extra uncertainty, 4 hold and 8 slew
misses). The ``vt`` stage then took 11 min:

.. list-table::
   :header-rows: 1

   * - Session
     - Changes
     - After (stage's view)
   * - 1, func
     - ``u_memory_arbiter.rd_data[485]`` L to SL (its QN net, 330.4 ps at ``_132221_/A``); ``load_slew14009``
       R to L to SL (the net of 45 clock-gate SE pins)
     - setup and hold met; 4 slew pins, 320.9 to 324.0 ps
   * - 2, shift
     - ``g_beat_slot[5].slot_q[255]`` and ``g_beat_slot[4].slot_q[62]`` L to R (launch flops of the two hold
       endpoints under 2 ps)
     - hold met, worst +0.3 ps at ``parked_data[62]``; 4 slew pins
   * - 3 and 4
     - none
     - as above

``signoff run --only slack,electrical`` on the final database after the fill and finish stages (-j 3) gave:

- slack: every item passed, setup +23.08 ps and hold +4.1 ps worst (``nothing fails under the pending row
  quire_rlm:slack``)
- electrical: open on 4 pins at FF in both modes, the SE pins of ``u_pending_gate`` and its copies 1 to 3, worst
  324.0 ps against 320. The net runs from one BUFx16f at (158.2, 223.3) um to 45 clock gates over 31 x 32 um east
  of it; with the driver at SLVT the far pins are set by the wire, which no flavour changes.

``signoff run --only lvs`` then failed on this database: ``gds/wires: 25 wires, vias or pins of the database are
missing from the GDS``, on M2; the four looked up lie at one offset inside SDFHx1 cells (for instance
(121.974, 27.963) um). The same run's database without the stage had passed. The stage's first session
extracted the wires, and OpenRCX rewrote the database's wiring in its own order: the final DEF's nets fell from
3.76 to 0.87 million lines, and the router's 287,673 patch rectangles no longer appear as such. The GDS lost
the shapes at those points. The stage now reads the ECO's
SPEF and extracts nothing (commit 50b16f0); on this ECO database its output then gives a DEF whose nets equal
the ECO's, line for line, with only the swapped cells' masters changed.

``scripts/check_floorplan.tcl`` passed on this final database, the macros fixed. The DRC markers were not looked
for again, since the wires are the same as in the run. Both lay between a clock net's VIA12 and a V1 of the same
net inside the CLK pin of an ICGx8DC clock gate (``u_drain_streams.g_ring[10].u_gate.u_gate`` at (68.15, 117.45)
and ``u_mem_crossing.g_beat_slot[3].u_gate.u_gate_copy_7`` at (160.76, 38.61)), read from the final DEF and
the cell's LEF. The corners of the two cuts are 10 nm by 18 nm apart at the first (20.6 nm) and 4 nm by 18 nm at
the second (18.4 nm), against the deck's 23 nm, so the router keeps no more than the LEF's 18 nm to a cut of the
same net. Trial_14 answers the markers and the SE net.
