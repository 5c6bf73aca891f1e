Trial 11, the staged flow with the own clock trees
==================================================

Trial 11 runs ``make signoff NUM_CORES=12`` from a clean clone of commit 61e9362 into an empty build folder. It is
the first full run of the frozen RTL (b1ce09d) with the flow's own clock trees (trial_10), the 25 ps setup margin
of placement repair, router gcells twice the global route's (trial_8_route) and new global route layer settings.
Two scratch studies on earlier databases chose or rejected settings before the run reached their stages.

Global route layers
-------------------

trial_9's global route, with the platform's 25% reduction on every layer, used M2 and M3 at 45% and 51% and M6
and M7 at 19% and 12%. The router's violations on trial_8's route were mostly M2 end-of-line keep-outs and M3
spacing (``runs/trial_8_route.rst``). We routed trial_9's ``4_cts.odb`` globally again with two settings, without
pin access, at 2 threads:

.. list-table::
   :header-rows: 1

   * - Reduction (M2 / M3 / M4, M5 / M6, M7)
     - M2 demand
     - M3 demand
     - M6 / M7 usage
     - Overflow
     - Extra iterations
     - Wire length
   * - 25 / 25 / 25 / 25% (trial_9, flow)
     - 567,431 (45.4%)
     - 913,646 (51.0%)
     - 19.3 / 11.8%
     - 0
     - 8
     - 1.891 m
   * - 45 / 35 / 25 / 25%
     - 433,311 (48.6%)
     - 785,551 (52.6%)
     - 24.9 / 17.0%
     - 0
     - 19
     - not read
   * - 50 / 40 / 25 / 15%
     - 407,646 (49.3%)
     - 726,121 (52.9%)
     - 24.1 / 16.9%
     - 0
     - 11
     - 1.891 m

The last setting moves 28% of the M2 demand and 21% of the M3 demand to M4 to M7 at the same wire length, and the
flow now sets it in the global route's own hook (``flow/grt_pre.tcl``), so placement does not read it. Its
effect on the router is judged in this run.

Clock tree settings
-------------------

trial_10's tree missed the core insertion limit at SS by 8 ps. We built tree variants on trial_8's placement with
the muxes under the north pins (the database that chose trial_10's settings) and traced every sink at SS with
the SDC's derates, wires estimated on M5:

.. list-table::
   :header-rows: 1

   * - Variant
     - Core earliest / latest (ps)
     - Core 99th percentile
     - Mem latest
   * - trial_10's settings
     - 315.5 / 375.4
     - 373.6
     - 307.0
   * - A heavy part split again at the same level (up to 12 parts)
     - 299.4 / 383.8
     - 380.0
     - 333.1
   * - The same, up to 8 parts
     - 292.0 / 384.0
     - 378.6
     - 318.6
   * - Branch wires up to 200 um without a repeater
     - 319.8 / 383.6
     - 381.3
     - 301.1
   * - Spine repeaters 170 um apart (one in place of two)
     - 333.7 / 394.8
     - 393.0
     - 303.8
   * - Both of the above
     - 341.9 / 405.5
     - 403.3
     - 300.4

On the same placement with the core mux 36 um west of the middle, branch loads of 120 fF (399.5 ps latest), a
four-way split only above 160 um (394.6 ps) and 32 registers a leaf (396.6 ps) were all later than trial_10's
settings there (386.5 ps). No variant shortened the latest core sink. A heavier or longer stage costs more than
the stage that it saves, so the tree keeps trial_10's settings, and the core insertion at SS stays a listed miss.

Placement, tree and global route
--------------------------------

Synthesis, floorplan and placement took 4.1, 1.5 and 20.3 minutes. Placement repair with the 25 ps margin ended at
+25.3 ps worst setup slack in the flow's two-corner view (294 endpoints under the margin before it). The tree stage
took 8.8 minutes with both hold steps:

::

    clock tree core: 12020 registers, 15 macro pins, 231 gates with 751 copies, 1531 leaf drivers
    clock tree mem: 441 registers, 0 macro pins, 24 gates with 221 copies, 306 leaf drivers
    clock tree cfg: 254 registers, 0 macro pins, 0 gates with 0 copies, 14 leaf drivers
    [INFO RSZ-0032] Inserted 5897 hold buffers.
    worst slack min -101.4          (shift mode, before its own hold step)
    [INFO RSZ-0032] Inserted 1270 hold buffers.

``make clock-figures`` on ``4_cts.odb`` (wires estimated on the placement):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Port register window, worst edge SS / FF (ps)
   * - core_clk
     - 367.9 / 271.1
     - 57.4 / 51.6
     - 24.3 / 22.7
   * - mem_clk
     - 304.4 / 228.6
     - 51.1 / 50.4
     - 29.0 / 32.2
   * - cfg_clk
     - 311.5 / 187.9
     - 17.8 / 16.3
     - 10.5 / 9.6

Clock pin slew at TT is 25.0 ps, hold buffers take 2.2% of the cell area and SLVT cells are 12.5% of 148,817.
Only the core insertion at SS misses (350 ps). ``make clock-stages`` shows why: the latest core sink, a slot-table
register at (67, 137) um, is 45 um from the top branch, but its path runs through the north-west quadrant's node at
(61, 200) and back, like every other branch of a balanced tree, through eight buffer stages.

Global route took 20.8 minutes, 9.6 of them in timing repair, and left no overflow at 35.3% usage and 1.846 m of
wire. M2 and M3 ended at 50.0% and 53.0% of their reduced capacity with 409,737 and 727,524 units of demand,
as in the scratch study. Repair after the route left the flow's worst setup slack at +1.3 ps and inserted 831
hold buffers to meet the 15 ps margin.

Detailed route
--------------

The route stage took 52 minutes at 12 threads, 5.9 of them in pin access, with router gcells twice the global
route's. It peaked at 21.8 GB (the flow's own figure; our sampler of the router's resident memory read 21.6 GB at
most), against 31.4 GB for trial_8's route (run g2) and 47.5 GB for the stock grid. Passes, from the router's log:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
     - Peak (GB)
   * - 0
     - 58,299
     - 17.1 min
     - 19.3
   * - 1
     - 8,231
     - 12.2 min
     - 21.3
   * - 2
     - 7,339
     - 10.9 min
     - 21.3
   * - 3
     - 284
     - 3.2 min
     - 21.3
   * - 4
     - 20
     - 0.6 min
     - 21.3
   * - 5
     - 0
     - 0.3 min
     - 21.3

The antenna check after the route found no net or pin violation. trial_8's route had 72,784 violations after its
first pass and needed ten passes and 4 hours 18 minutes at 8 threads. Two things changed at once, the layer
settings of global route and the thread count (12 against 8), so this run does not separate their shares. The
first pass was 3.9 times as fast (17.1 against 67 minutes) for 1.5 times the threads, and the later passes found
fewer violations to repair. The route meets the 2.5 hour and 40 GB targets.

ECO stage
---------

The first ECO run on the routed database (commit 6279faa's ``flow/eco.tcl``) extracted the wires and found 151
setup misses (worst -67.0 ps in the flow's two-corner view), no hold miss and 500 slew misses. Its edits left
+0.4 ps of setup, inserted 182 buffers for slew and 1,309 hold buffers for the 15 ps margin, and changed 1,559
cells. It then destroyed the wires of the 3,029 nets on those cells and called the detailed router on the rest
of the routing::

    [INFO DRT-0184] Done with 656618 vertical wires in 4 frboxes and 478960 horizontal wires in 6 frboxes.
    Error: u_axi_master.send_data\[210\] 1 pin not visited #guides = 35
    Error: checkConnectivity break, net scan_in[11]
    Segmentation fault

Track assignment covered the whole design, as in a route from scratch, and 22,925 nets ended unconnected before
the router crashed. The ECO now destroys every signal wire after the incremental global route and routes the
whole design again on the guides, which the route stage had done cleanly in 52 minutes (commit e0d54ea). The
stage restarted from the kept ``5_2_drt.odb``, and every earlier stage was kept by its key.

Second ECO run and sign-off
---------------------------

With the full route on the guides the ECO stage took 62.6 minutes. The edits were those of the first run, and the
route after them found 59,134 violations after its first pass and none after its sixth, with no antenna
violation. Extraction of the new wires then gave 19 setup misses (worst -43.3 ps) and 85 slew misses in the
flow's two-corner view, so the route moved the slacks that the edits had just met. Fill took 25 s and the final
stage about 10 minutes.

``make signoff`` then ran ``signoff run signoff/quire_rlm.toml -j 12 --record`` on the final database (the run of
commit d20fb77's recipe; the earlier recipe had no ``-j``). Its checks, as far as they had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Lines of the report
   * - size, structure, design, equiv, bench, coverage, gatesim, mutants, placement, grid, power, macros,
       parasitics, corners
     - pass
     -
   * - crossings
     - fail
     - ``3 crossings with no [[crossing]] entry: u_mem_crossing.u_bresp_fifo.read_bin[3] (core_clk) to
       ...u_read_sync.g_bit[3].u_stage1``; the wcmd and wdat ``write_bin[2]`` entries match nothing
   * - lvs
     - fail
     - ``nothing fails under the pending row quire_rlm:lvs: remove the row``
   * - drc
     - open
     - ``rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances'`` at (90.56, 124.37), on 138
       of 690 windows
   * - rtl
     - fail
     - ``32 of 679 outputs differ from the RTL``, ``5653 of 28748 registers' next states differ``, 1,239
       registers of the RTL and 757 of the final netlist without a partner
   * - electrical
     - open
     - 76 slew misses at SS (worst ``_177822_/B2`` 382.4 ps against 320), 9 at FF (the copied gates' SE pins,
       326.7 ps), and ``scan_in[14]`` meets a scan flop with no buffer
   * - slack
     - open
     - setup -43.3 ps in func at SS (19 of 61,043 endpoints), hold -2.3 ps in shift at FF (5 endpoints in the
       CSR read path); every other mode and corner met

Later in the same run the exceptions, clocks, constrained, sdc and ir checks passed; clocks failed only because
its pending row had nothing left to hold (``nothing fails under the pending row quire_rlm:clocks: remove the
row``), so that row goes too. The routing check came last and passed as well, again failing only on its pending
row (``nothing fails under the pending row quire_rlm:routing: remove the row``), and the run ended after 7,592 s
with ``SIGNOFF FAIL quire_rlm (not signed off): 19 passed; failed: rtl, crossings, routing, lvs, clocks; open: drc,
slack, electrical``. The rtl check alone took 2,944 s. The routing row goes.

The crossing entries named the binary bits that trial_6's netlist had merged with their Gray bits. The frozen
netlist merges others, so the entries now name the bits that it keeps, and ``signoff run --only crossings`` then
passed on this database. LVS is clean, so its pending row goes.

Stage times
-----------

From ``build/stage_times.csv`` at 12 threads; the tree stage ran twice (the second after the net names changed),
and the first ECO run, which crashed after about half an hour, is left out:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synth
     - 4.1
   * - floorplan
     - 1.5
   * - place
     - 20.3
   * - cts
     - 8.8
   * - grt
     - 20.8
   * - route
     - 52.3
   * - eco
     - 62.6
   * - fill
     - 0.4
   * - finish
     - 9.8
   * - total
     - 180.6

The ``rtl`` check pairs the registers of the RTL and of the netlist by name. The synthesis script's memory passes
pack small register arrays into wide rows before mapping them to flops, so ``slot_line_q`` (40 words of 6 bits)
comes out as 5 rows of 48 bits, ``pin_entry_set_q`` (32 x 8) as 2 x 128, and seven other arrays likewise. A name
such as ``slot_line_q[1][0]`` then exists on both sides for different bits, which accounts for the per-array
counts of differing registers in the check's list of unproved points. The 23 flops with numbered names are
memory read registers. All of it is already in ``1_2_yosys.v``. A synthesis that runs ``memory_collect`` and
``memory_map`` right after ``hierarchy`` kept every word name with the same 28,851 flops in a scratch run; the
check on that netlist had not finished after 34 minutes, so the fix is not proven and waits for the next full run.
