Runs
====

One row for each run that decided something. Timing is setup at the SS corner in functional mode, with wires
estimated from placement and ideal clocks, unless the row says otherwise. The SRAM views are typical only, so
every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `trial_1 <trial_1.rst>`_
     - de960bb
     - global placement
     - -1,475 (core_clk)
     - -10,272
     - not timed
     - 318 (6,049 tiles, 2.2%)
     - not routed
     - 240,037
     - 30,293 (43,351 with macros)
   * - `trial_2 <trial_2.rst>`_
     - e512c12
     - global placement
     - -1,434 (core_clk)
     - -3,105
     - not timed
     - 271 (5,581 tiles, 2.8%)
     - not routed
     - 134,901
     - 18,298 (31,357 with macros)
   * - `trial_2 <trial_2.rst>`_, after repair_design
     - 4f86df0
     - detailed placement
     - -628 (mem_clk, scan_out[15]); -575 (core_clk)
     - -873
     - not timed
     - not measured
     - not routed
     - 134,661 before repair, 2,378 buffers added
     - not measured
   * - `trial_3 <trial_3.rst>`_
     - 3c01bed, 0efdea4
     - detailed placement; global route of the placed design
     - -551 (core_clk); -284 (mem_clk); -131 (cfg_clk)
     - -1,284
     - not timed
     - 402 at global placement (6,942 tiles, 3.5%); 0 after global route
     - not routed
     - 132,600 after synthesis, 2,972 buffers added
     - 17,970 (31,028 with macros) after synthesis
   * - `rtl_timing <rtl_timing.rst>`_, flow8
     - bb39048
     - detailed placement
     - -334 (core_clk); -124 (mem_clk without scan_out[15]); +602 (cfg_clk)
     - -171
     - not timed
     - not measured
     - not routed
     - 132,272 before repair, 1,943 buffers added
     - 31,048 with macros (synthesis)
   * - `trial_4 <trial_4.rst>`_
     - 4816170
     - clock tree (repair in the hook not finished); global route of the placed design
     - -350 (core_clk); -164 (mem_clk); -93 (cfg_clk)
     - -220
     - not timed
     - 219.6 at global placement (4,944 tiles, 2.5%); 0 after global route
     - not routed
     - 132,916 after synthesis, 3,126 buffers added
     - 18,162 (31,220 with macros) after synthesis
   * - `trial_5 <trial_5.rst>`_
     - 47face1
     - detailed placement
     - -475 (core_clk); -88 (mem_clk); -95 (cfg_clk)
     - -114
     - not timed
     - 228.9 at global placement (4,844 tiles, 2.4%)
     - not routed
     - 133,580 after synthesis, 2,542 buffers added
     - 18,364 (31,422 with macros) after synthesis
   * - `trial_6 <trial_6.rst>`_
     - 47face1 RTL, a7f4b5d flow
     - GDS, sign-off in full (routed with the router's first pass only)
     - -621 (core_clk, SS, routed)
     - -370
     - -91 ps func FF, -158 ps shift (22,252 hold buffers)
     - 0 after global route
     - 4,693 shorts, markers in 17 judged deck rules
     - 164,100 after hold repair
     - 23,987 (sign-off)
   * - `trial_7 <trial_7.rst>`_
     - edae60c RTL, f6cb6d2 to 4157e4c flow
     - clock tree with hold repair in both modes (not routed)
     - -2.4 (core_clk, placed, after setup repair; -231.9 before)
     - -0.03 placed
     - none at FF with one corner loaded, func and shift (13,923 hold buffers)
     - not routed
     - not routed
     - 134,178 after synthesis, 156,701 after the tree
     - 31,581 with macros (synthesis)
   * - `trial_8 <trial_8.rst>`_ (RTL freeze)
     - dfe3ef3 RTL, 69a16a3 flow
     - global route (repair included)
     - -18.1 (core_clk, placed); -50.5 after the tree, one corner; -2.5 after global route, flow's view
     - -0.12 placed
     - none at FF after the tree with one corner loaded, func and shift (15,908 hold buffers, 352 more at global route)
     - 0 after global route (33% usage)
     - not routed
     - 136,156 after synthesis, 28,876 flops; 160,536 after the tree
     - 31,744 with macros (synthesis)
   * - `trial_8_route <trial_8_route.rst>`_
     - dfe3ef3 RTL, trial_8's global route
     - detailed route with router gcells twice the global route's (run g2), 4 h 18 min at 8 threads
     - not timed
     - not timed
     - not timed
     - 0 after global route
     - 0 router violations after ten passes (72,784 after the first; peak 31.4 GB against 47.5 GB with stock gcells)
     - about 161,600
     - not measured
   * - `trial_9 <trial_9.rst>`_ (RTL freeze)
     - b1ce09d RTL (run from d18955c), staged flow
     - global route (repair included)
     - -14.8 (core_clk, placed); +0.74 after global route, flow's view
     - not measured
     - 12,460 + 2,813 hold buffers after the tree; scan_out[1] 21.0 ps under the margin after global route
     - 0 after global route (33.8% usage)
     - not routed
     - 135,743 after synthesis, 28,874 flops; 159,302 after the tree
     - 31,704 with macros (synthesis)
   * - `trial_10 <trial_10.rst>`_
     - dfe3ef3 RTL, clock-tree flow
     - clock tree with hold repair in both modes (not routed)
     - 0.0 (core_clk, after the tree, one corner)
     - not measured
     - none at FF in func with one corner loaded (7,736 hold buffers)
     - 271.7 at global placement (4,599 tiles, 2.3%); not routed
     - not routed
     - 149,733 after the tree
     - not measured
   * - `trial_11 <trial_11.rst>`_ (RTL freeze)
     - b1ce09d RTL, e0d54ea flow (clean clone, 12 threads)
     - sign-off of the final database
     - +25.3 placed (flow's view, 25 ps margin); -43.3 at sign-off (func, SS)
     - -0.17 at sign-off
     - -2.3 ps at FF in shift (5 endpoints); 5,897 + 1,270 hold buffers after the tree, 831 at global route, 1,309 in the ECO
     - 0 after global route (35.3% usage)
     - 0 router violations (52 min, 21.8 GB); one V1.S.2 marker at sign-off
     - 135,743 after synthesis; 148,817 after the tree
     - not measured
   * - `trial_12 <trial_12.rst>`_ (RTL freeze)
     - b1ce09d RTL, 5aec5e6 flow (trial_11's stages to the route kept)
     - ECO stage with margins; sign-off of slack and electrical only
     - +18.6 at sign-off (func, SS)
     - 0 at sign-off
     - -21.0 ps in shift at FF (11 endpoints) and -0.6 ps in func at FF at sign-off; 1,312 hold buffers in the ECO
     - 0 after global route
     - 0 router violations after the ECO's route
     - not counted
     - not measured
   * - `trial_13 <trial_13.rst>`_ (RTL freeze)
     - b1ce09d RTL, 5f905b7 to dd4fdda flow, clean checkout
     - sign-off (most checks reported)
     - +23.1 in the flow's view after the ECO; setup met at sign-off
     - 0 at sign-off
     - -0.5 ps in shift at FF on one endpoint at sign-off; 2,540 hold buffers in the ECO
     - 0 after global route
     - 0 router violations; two V1.S.2 markers at sign-off
     - 155,448
     - 23,891 (36,949 with macros)
   * - `trial_13 <trial_13.rst>`_ with the Vt touch-up
     - f881902 flow on trial_13's stages (ECO run again)
     - ``signoff --only slack,electrical``, then ``--only lvs``
     - +23.1 at sign-off (func, SS)
     - 0 at sign-off
     - +4.1 ps worst at sign-off; two launch flops moved to RVT
     - as trial_13
     - LVS failed: 25 shapes missing from the GDS after the stage's own extraction (fixed in 50b16f0)
     - 155,448
     - as trial_13
   * - `trial_14 <trial_14.rst>`_ (RTL freeze)
     - b1ce09d RTL, b038a47 and 50b16f0 flow (trial_13's stages to the route kept)
     - sign-off of the final database (FAIL on rtl; slack, electrical and drc failed only on stale pending
       rows), and a release run
     - +5.2 at sign-off (func, SS)
     - 0 at sign-off
     - met at sign-off in both modes, worst 0.0 ps in shift at FF; 2,534 hold buffers in the ECO
     - 0 after global route
     - 0 router violations (eight passes, 26.4 GB); no judged DRC marker; LVS clean
     - 156,149
     - 23,950
   * - `trial_15 <trial_15.rst>`_ (RTL freeze)
     - b1ce09d RTL, faaa6b4 flow (trial_14's stages to placement kept)
     - sign-off of the final database with the level-built clock branches, not kept (FAIL on slack, rtl open);
       rtl check on each stage of trial_14
     - +2.3 at sign-off (func, SS)
     - 0 at sign-off
     - sign-off: 2 endpoints miss in shift mode at FF (-6.0 ps, from ``scan_in[4]`` to a chain head); 2,567
       hold buffers in the ECO
     - 0 after global route
     - 0 router violations (six passes, 26.2 GB)
     - 154,912
     - 24,138
   * - `trial_16 <trial_16.rst>`_ (RTL freeze)
     - b1ce09d RTL, 9271683 flow (trial_14's stages to the route kept)
     - sign-off of the final database (SIGNOFF OPEN: 27 passed, rtl open on its 'tool:' row); the rtl check's
       verdict on one synthesized netlist compared between runs
     - +16.4 at sign-off (func, SS)
     - 0 at sign-off
     - met at sign-off in both modes, worst +1.5 ps in shift at FF; 2,537 hold buffers in the ECO
     - 0 after global route
     - 0 router violations (eight passes, 26.4 GB); no judged DRC marker; LVS clean
     - 156,152
     - 23,950
   * - `trial_17 <trial_17.rst>`_ (RTL freeze)
     - b1ce09d RTL, 866cb55 flow with branch nodes facing their parents (trial_14's stages to placement kept)
     - tree only, not kept: core insertion 330.8 ps and skew 74.0 ps at SS, estimated at the tree stage
     - not timed
     - not timed
     - shift hold +14.1 ps after the tree
     - not routed
     - not routed
     - not counted
     - not measured
   * - `trial_18 <trial_18.rst>`_ (RTL freeze)
     - b1ce09d RTL, 84cf3ad flow with bounded branch nets, facing nodes and delay pads (trial_14's stages to
       placement kept)
     - flow to the final database; make clock-figures; the sign-off command's timing group (electrical fails on
       one test-enable net's slew)
     - +6.3 at sign-off (func, SS)
     - 0 at sign-off
     - met at sign-off, worst +2.4 ps in shift at FF; 5,219 hold buffers at the tree, 2,497 in the ECO
     - 0 after global route
     - 0 router violations (47 min, 21.2 GB); 11 slew misses on one test-enable net
     - 154,670 standard cells (make clock-figures)
     - not measured
   * - `trial_19 <trial_19.rst>`_ (RTL freeze)
     - b1ce09d RTL, 0894d1a flow with the ECO's second design repair on a global route (trial_18's stages to the
       route kept)
     - make signoff to the final database and the full sign-off run: 26 checks pass, electrical fails only on
       its stale pending row (passes alone at 7436ec7), rtl open on its 'tool:' row
     - +8.0 at sign-off (func, SS)
     - 0 at sign-off
     - met at sign-off, worst +2.7 ps in shift at FF; 2,497 hold buffers in the ECO
     - 0 after global route (trial_18's)
     - 0 router violations (48.0 min, 26.6 GB); no slew, capacitance or judged DRC miss; LVS clean
     - 154,884
     - 23,907
   * - `trial_20 <trial_20.rst>`_
     - 20ac4de RTL (write credits, register windows, flush from a starved pool, AXI4-Lite against cfg_clk_out),
       0894d1a flow with the Vt touch-up's port lookup (49f2aa6), from synthesis on an empty build folder
     - final database and two full sign-off runs: the first failed crossings on renamed pointer bits (lists
       mended at 50b6591); the second (499b1ba) SIGNOFF OPEN, 27 checks pass, rtl open on its 'tool:' row;
       core insertion 357.4 ps at SS misses 350 (make clock-figures)
     - +0.5 at sign-off (func, SS); -36.1 after the ECO (SS alone, project's STA)
     - 0 at sign-off
     - met at sign-off, worst +2.6 ps at FF in both modes; 6,998 hold buffers at the tree, 1,058 in shift mode,
       2,306 in the ECO
     - 0 after global route
     - 0 router violations (route stage 77 min, 22.0 GB; ECO route 54.2 min, 26.9 GB); no judged DRC marker;
       LVS clean
     - 136,379 after synthesis, 159,950 final
     - 24,437 (sign-off)
   * - `trial_21 <trial_21.rst>`_
     - d6befc2 RTL and tree (held appends in a starved flush, top branch facing the root), trial_20's other flow
       scripts, from synthesis on an empty build folder
     - final database; sign-off command with every check but rtl, bench, coverage and mutants: 21 passed (crossings
       after the lists of 8c5e63b), routing, levels, goals and faults not ended; core insertion 334.4 ps met, core
       port register window on the falling edge 48.5 ps at FF missed (make clock-figures)
     - +0.6 at sign-off (func, SS)
     - 0 at sign-off
     - met at sign-off, worst +4.0 ps at FF in both modes; 6,040 hold buffers at the tree, 1,046 in shift mode,
       4,321 in the ECO
     - 0 after global route
     - 0 router violations (route stage 41.0 min, 21.5 GB; ECO route 38.0 min, 27.2 GB); drc and lvs pass
     - 137,176 after synthesis, 162,214 final
     - not read
   * - `trial_22 <trial_22.rst>`_
     - 90c7fae RTL (tail release in a starved flush) and the scan relink of fbfcdbc (chain ends near the clock
       mean), from synthesis on an empty build folder
     - final database, NOT VALID: the sign-off equiv check finds 8 registers whose next states differ from the
       synthesized netlist, made by the scan relink (mended in 663849b); every clock figure met (core insertion
       345.0 ps, port windows at most 34.6 ps); crossings after the lists of 663849b
     - -8.6 in the flow's extracted view (func, SS); sign-off slack not run
     - not read
     - 94 misses in shift mode at FF after the Vt touch-up, worst -8.3 ps; 5,858 hold buffers at the tree, 1,111
       in shift mode, 3,358 in the ECO
     - 0 after global route
     - 0 router violations (route stage 38.9 min, 21.6 GB; ECO route 42.4 min, 28.2 GB); drc and lvs not run
     - 142,861 after synthesis, 166,410 final
     - not read
   * - `trial_23 <trial_23.rst>`_
     - a6913e6 RTL (tail release in turn, release during an install wait) and 88bff59 (the ECO repairs shift
       hold at the outputs), from synthesis on an empty build folder
     - final database; equiv equal to the synthesized netlist, rtl-synth passed; core insertion 342.8 ps; mem
       port register window 41.1 ps at FF (plan 40 ps); sign-off slack, drc, lvs and gatesim not ended
     - -16.1 after the ECO in the flow's two-corner view; 0 misses in the Vt touch-up's func view
     - not read
     - one func miss at FF in the Vt touch-up's view, -2.6 ps; shift mode none; 6,133 hold buffers at the tree,
       1,026 at global route
     - 0 after global route
     - 0 router violations (route 40.8 min, 22.1 GB; ECO route 42.0 min, 27.6 GB); the routing check ended in an
       error (a tile session killed), drc and lvs not ended
     - 143,520 after synthesis, 167,470 final
     - 32,488 with macros after synthesis
