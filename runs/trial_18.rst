Trial 18, bounded branch nets and delay pads on early leaves
=============================================================

Trial 18 builds a new clock tree on trial_14's placement and routes it to the final database. The run is
``make flow-stages NUM_CORES=12`` in a clone of main on the branch that became commits 20bb86c to 84cf3ad,
with trial_14's synthesis, floorplan and placement kept by their keys. The RTL is the frozen b1ce09d. The tree
and its pads were read by two fresh reviewers before the route (row 47 of ``doc/design_review.rst``).

Cause
-----

Trial_16's core skew (102.4 ps at SS) did not come from the tree as estimated but from the route. Against the
tree stage's placement estimate, trial_16's extracted arrivals moved by -35 to +24 ps per register (standard
deviation 7.8 ps). The leaf stage was within 1 ps. The error sat on a few large branch nets, above all
``clock_branch_core_1_4_2`` (17 loads over 56 um, 15.3 ps estimated, 49.1 ps extracted) and
``clock_branch_core_2_1_4`` (13.3 against 38.7 ps). Trial_14's global route, read with
``estimate_parasitics -global_routing``, came within -18 to +8 ps of the extracted arrivals (standard
deviation 4.7 ps) and already showed both nets slow.

Changes
-------

- **Bounded last-level nets** (``flow/clock_tree.tcl``). A last-level branch drives at most 8 leaf drivers
  within 40 um and stands in their middle. A part with a single leaf hangs on the branch above.
- **Facing nodes.** A branch above the last level stands at the point of its children's box nearest its
  parent (trial_17's change), which removes the out-and-back paths of trial_16's latest sink.
- **Delay pads** (``flow/clock_pad.tcl``, sourced by ``flow/cts_post.tcl``). The tree stage routes the design
  globally, reads each leaf's latest register at SS with derate, and puts SLVT BUFx2 pads (16 ps each) in
  front of every leaf more than 35 ps ahead of its domain's latest leaf. Each pass is legalized and routed
  incrementally, and the pass repeats up to five times, because a pad lightens its branch net and moves the
  other leaves on it earlier. The constraints are read again after the pads.
- **Setup pass in the Vt touch-up** (``flow/eco_vt.tcl``). After the ECO's route, cells on a path under 5 ps of
  setup slack take the next faster flavour, slowest arc first, while their hold slack keeps 15 ps.

Equal-depth trees built level by level were tried on the same placement first and gave more skew (97 to
107 ps, placement estimate), so they were dropped.

Pads
----

.. list-table::
   :header-rows: 1

   * - Pass
     - core leaves (ps, SS, derated)
     - padded
     - mem leaves (ps)
     - padded
   * - 0
     - 265.5 to 333.0
     - 321
     - 257.7 to 327.8
     - 175
   * - 1
     - 274.1 to 333.0
     - 47
     - 271.3 to 327.8
     - 42
   * - 2
     - 284.1 to 333.0
     - 17
     - 281.6 to 327.8
     - 2
   * - 3
     - 288.6 to 333.0
     - 2
     - 285.7 to 327.8
     - 0
   * - 4
     - 287.4 to 333.0
     - 1
     - 285.7 to 327.8
     - 0

The cfg tree needed none (324.1 to 344.3 ps). 651 pads were placed. After the global route stage's own route
and repair, the same reading gave 288.8 to 343.8 ps on core_clk.

Clock figures
-------------

``make clock-figures`` on the final database with its extracted parasitics, without derate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - trial_16
     - trial_18
   * - core insertion, SS / FF
     - 350
     - 378.4 / 283.9
     - 330.9 / 241.4
   * - core skew, SS / FF
     - 80
     - 102.4 / 90.9
     - 57.7 / 57.9
   * - mem insertion and skew, SS
     - 350, 80
     - 295.5, 47.6
     - 310.7, 62.5
   * - cfg insertion and skew, SS
     - 420, 80
     - 327.1, 31.8
     - 323.7, 19.7
   * - worst port register window
     - 40
     - 39.3 (core, fall, SS)
     - 40.6 (mem, fall, SS)
   * - clock pin slew, TT
     - 60
     - 39.4
     - 44.4
   * - hold buffer area, SLVT share
     - 10%, 25%
     - 3.6%, 11.0%
     - 2.9%, 11.7%

Every insertion and skew limit is met at SS and FF. The one miss is the mem port register window on the falling
edge at SS, 40.6 ps against the project's 40 ps (sign-off's own bar is 5% of the period, 50 ps). The farthest
register is ``u_axi_master.m_axi_wdata[43]``, which is also the latest mem sink (310.7 ps), so a pad cannot
bring it in. The latest core sink (347.5 ps with derate) now waits 39.5 ps on ``clock_branch_core_1_net``, an
85 um arm with six loads and no repeater, which is the next wire to shorten.

Route, ECO and touch-up
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - tree (with the pads)
     - repair at the tree stage: 5,219 hold buffers (6,542 on trial_14), shift hold 1,026 (1,686)
     - 1,041 s
   * - global route
     - no overflow; setup +0.3 ps and hold met at 15 ps after repair, 849 hold buffers
     - 1,435 s
   * - route
     - 0 violations, 47 min, peak 21.2 GB
     - 3,078 s
   * - ECO
     - before: setup -55.1 ps (83 endpoints), slew 521; after the route: setup -27.0 ps (4), hold -6.1 ps (1),
       slew 11
     - 3,725 s
   * - Vt touch-up
     - 15 swaps; setup (5 ps target) and hold met in both modes in the flow's view, 11 slew misses left
     - 620 s
   * - fill, finish
     - IR drop in the flow's report 2.37%
     - 26 s, 474 s

The ECO's repair reached +36.4 ps before its route, and the route took 63 ps from the worst path, through an
AO21x1 (RVT) that came out driving 16.1 fF at 253 ps of slew. The new setup pass in the touch-up took the 10
endpoints under its 5 ps target (4 of them negative) and the one left after the second round with 11 swaps,
R to L. The other 4 swaps are 2 for slew and 2 for shift hold.

The 11 slew misses are the test-enable net of the gate copies of ``u_mem_crossing.u_wdat_fifo.g_entry[1]``,
driven by ``wire11572`` (a BUFx6f that the ECO's repair added), at 325 to 362 ps against the kit's 320 ps. The
net came out of the route far longer than the ECO's estimate, beyond its 30% slew margin, and a flavour swap of
its driver took off only 8 ps. Mending it needs a buffer and a route, so it is open for the next run.

Sign-off timing
---------------

``signoff run signoff/quire_rlm.toml --only timing`` on the final database (its own extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 48 of 48 items: setup +6.3 ps (func, SS), hold +2.8 ps (func, FF) and +2.4 ps (shift, FF)
   * - corners, parasitics
     - pass
   * - electrical
     - fail: 11 pins over the slew limit at SS (10 at TT and FF), worst
       ``u_mem_crossing.u_wdat_fifo.g_entry[1].u_gate.u_gate_copy_17/SE`` at 353.9 ps against 320 ps, in both
       modes
   * - clocks, sdc, constrained, exceptions
     - pass (16, 22, 19 and 3 items)

The run ended ``SIGNOFF FAIL`` on electrical alone. Its checkout had no row for the slew miss, which
``signoff/pending`` now lists.

The slew is nearly the same at FF (344.7 ps) as at SS, so it comes from the wire and not from the driver.

Own checks
----------

On the final database, ``make netlist-compare`` passes against the tree stage's netlist (521 resizes within
one function, 4 permuted inputs of symmetric cells, buffers and fill), ``make scan-sim`` shifts through all 16
chains (28,775 flops), ``make reset-sim`` passes its three patterns, and the floorplan check passes
(utilization 57.3%, pins, keep-out, macros and supplies).

Not done
--------

- The full sign-off run. Only the timing group above was run.
- ``make bench-long`` and ``make rtl-synth`` (the synthesized netlist is trial_14's, on which both ran before).
- The rtl check, which stays on its 'tool:' row. A further run of it on trial_16's final database failed again
  (8,111 s) with the same 733 RTL and 228 netlist registers left without a partner.
