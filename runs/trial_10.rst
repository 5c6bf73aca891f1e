Trial 10: the clock trees by the flow's own script
==================================================

Trial 10 takes the frozen netlist (dfe3ef3, trial_8's synthesis) from the floorplan through the clock tree and both
hold steps with the flow of branch ``clock-tree``: clock muxes and the cfg divider fixed under their pins before
global placement (``flow/clock_place.tcl``), ``core_clk`` at the middle of the north edge (``flow/pins.tcl``),
and trees built by ``flow/clock_tree.tcl`` in the pre-CTS hook. Single ORFS steps were run on 3 threads for the
placement and 4 for the tree. Figures are from wires estimated on the placement, clock wires on M5, and the SRAM
views are typical only.

Cause
-----

``make clock-stages`` on trial_8's tree, SS with the SDC's derates, broke each clock's latest and earliest sink
into stages (ps):

.. list-table::
   :header-rows: 1

   * - Sink
     - Port to mux
     - Mux
     - Mux to tree root
     - Tree above the leaf
     - Leaf driver
     - Leaf wire
     - Total
   * - core latest (count array rclk)
     - 87.6
     - 45.8
     - 139.0 (eight delay buffers, root buffer)
     - 189.3 (seven levels)
     - 32.1
     - 33.9
     - 527.8
   * - core earliest (gated)
     - 87.6
     - 45.8
     - 169.3 (the gate's input tree)
     - 106.2 (ICGx2 27.1, then three levels below the gate)
     -
     - 0.7
     - 409.8
   * - mem latest
     - 73.5
     - 85.5
     - 83.1 (four delay buffers, root buffer)
     - 118.1 (two levels, 59 ps of it one wire)
     - 38.7
     - 18.8
     - 417.8
   * - cfg latest
     - 87.6
     - 45.8
     - 290.6 (divider 132.3, cfg buffer 36.4, 35.7 of wire back north, two buffers 43.4, cfg mux 39.4)
     - 60.2 (two levels)
     - 25.8
     - 1.3
     - 511.4

The tree builder had moved the core mux from the pin to the middle of the die (112.4, 150.4) and the mem mux to
the middle of the east strip, so both clocks crossed up to 140 um as port nets from the SDC's BUFx4 driver. The
divider's set pin, on the synchronizer's x1 output across the die, had 497 ps of slew. The SRAM pins hung on the
nearest leaf were the latest core sinks, with 34 ps of leaf wire and 90 ps of slew.

Fix
---

Every gate is copied once for each leaf of 24 registers within 30 um, on the same enable and test enable, as
ICGx8DC (22 ps at SS on 12 fF). Free registers get a BUFx12f-class buffer per leaf, each SRAM clock pin a
buffer of its own. Branches split four ways while a group is wider than 100 um, then into as many groups as
one buffer drives at 80 fF, with a repeater on any branch wire over 120 um. A spine of BUFx16f about 110 um apart
runs from each mux to its top branch. The tree builder itself is pointed at the two port nets and adds nothing.
After the tree, the hook keeps the divided clock's nets ``dont_touch`` (with both corners loaded, hold repair
had put seven buffers ahead of the cfg clock buffer and moved every cfg sink 190 ps later), and runs
``repair_design`` again, because the copies' enable nets had 1,018 ps of slew (767 slew misses at SS before,
3 after). Tree-only runs on trial_8's placement (muxes moved by script) chose these settings; the first own tree
gave 361 to 445 ps for core with derates, the last 324 to 375.

Flow log lines::

    clock placement: u_clock_reset.u_core_mux.u_mux at (113.72, 290.25)
    clock tree core: 12022 registers, 15 macro pins, 231 gates with 733 copies, 1516 leaf drivers
    clock tree core: 2 spine repeaters to the top branch at (107.2, 132.4)
    clock tree mem: 441 registers, 0 macro pins, 24 gates with 183 copies, 264 leaf drivers
    [INFO RSZ-0038] Inserted 114 buffers in 44 nets.
    [INFO RSZ-0032] Inserted 5639 hold buffers.
    [INFO RSZ-0032] Inserted 2097 hold buffers.          (shift mode)

Results
-------

``make clock-figures`` (no derates for insertion and skew; the port window with them), one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - trial_8 SS
     - trial_10 SS
     - trial_8 FF
     - trial_10 FF
     - Limit
   * - core_clk insertion / skew
     - 502.7 / 112.4
     - 358.2 / 60.6
     - 333.5 / 84.9
     - 257.8 / 46.4
     - 350 / 80
   * - mem_clk insertion / skew
     - 397.9 / 79.5
     - 287.1 / 62.1
     - 265.4 / 75.2
     - 203.5 / 47.6
     - 350 / 80
   * - cfg_clk insertion / skew
     - 487.0 / 6.8
     - 331.1 / 32.3
     - 291.4 / 8.6
     - 210.5 / 30.8
     - 420 / 80
   * - Port register window, core / mem / cfg, worst edge
     - 39.1 / 39.4 / 4.0
     - 19.3 / 42.2 / 23.6
     - 34.1 / 42.9 / 5.2
     - 13.4 / 30.4 / 23.6
     - 40
   * - Clock pin slew at TT
     - 88.1 (SRAM pin)
     - 27.5
     -
     -
     - 60
   * - Hold buffers
     - 15,908, 4.8% of cell area
     - 7,736, 2.4%
     -
     -
     - under 10%
   * - SLVT cells
     - 11.7% of 160,536
     - 11.6% of 149,733
     -
     -
     - at most 25%

With derates, the latest sinks at SS are 376.1 / 301.5 / 347.7 ps; the stage budget in the plan (Clock tree)
compares them stage by stage. With one corner loaded, SS setup is met in every domain (worst 0.0 ps, a copied
gate's enable, the flow's own repair margin), FF hold in func has no miss (worst 15.0 ps), and the gating checks
hold at both corners (worst SS setup 0.0, FF hold 53.5 ps). The divider's set pin has 85 ps of slew at SS. Three
slew misses remain at SS: the inputs of ``scan_out_buf_11`` and ``scan_out_buf_12`` (350 ps against 320) and one
pin at the limit.

RTL
---

Commit 7e4d20d gave the divider a set flop of its own, a copy of the synchronizer's second stage; the bench
passed (17 of 17 items). ``signoff --only crossings,structure`` on its synthesized netlist then failed
reset/core_rst_n (stage 1 of the synchronizer may feed one flop only), which trial_8's netlist passes, and a copy
released one edge later moved the cfg phase and failed the bench's flush run with seed 1. Commit b6b0863 reverts
it, and the synchronizer is placed beside the divider instead.

Not met and not checked
-----------------------

* core_clk insertion at SS is 358.2 ps against 350, and 376.1 ps with derates. Its latest sinks pass one branch
  stage more than the budget, and the spine and top-branch arms cost 171 ps of M5 wire and repeaters.
* The mem port register window is 42.2 ps at SS on the falling edge, over the 40 ps target and within
  sign-off's 50 ps.
* ``make reset-sim`` fails on trial_8's frozen netlist and on 7e4d20d's alike (``append_ready``, ``drain_valid``,
  ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid`` unknown after release); not investigated here.
  It was later run with three storage patterns on this tree's own database and passes (``runs/reset_sim.rst``).
* Not routed. Sign-off's equivalence, gating and clocks checks were not run on the copied gates and the relinked
  chains. The scan shift simulation was later run on this tree's database and passes (``runs/reset_sim.rst``).
  The forwarded ``cfg_clk_out`` was not judged with one corner loaded.
