Trial 7: setup repair at placement, and hold after the tree
===========================================================

Trial 7 places the merged timing branches (commit edae60c: allocator, arbiter, pointer-query and descriptor-cache
fixes) and takes the placement through the clock tree several times to find where the hold buffers come from. The
runs were made stage by stage on 4 threads, with the flow files of commits f6cb6d2 to 4157e4c as each section says.

Placement
---------

Yosys mapped 134,178 cells (31,581 um2 with the macros). ``repair_design`` inserted 2,944 buffers and resized 561
cells in 11.5 minutes. With estimated wires and ideal clocks the worst core path was still 232 ps short, but only
332 endpoints failed, against 3,093 in trial 5. The worst path starts at the chunk writer's fetch context and
reaches the write-data crossing through six levels of BUFx2 at fanout 10 before any logic::

    81.0   v _229541_/QN (SDFHx1_ASAP7_75t_L)          fetch context
   ...    10 x BUFx2_ASAP7_75t_SL, six levels         450 ps
  1246.6  ^ u_mem_crossing.u_wdat_fifo.g_entry[0].entry_data[491]/D   slack -231.9

Synthesis leaves such trees sized for area, and ``repair_design`` only mends their slew. Commit f6cb6d2 adds setup
repair after ``repair_design`` (``flow/place_repair.tcl``). In the flow it found 345 endpoints, resized 347 cells
(295 of them a faster VT) and inserted 7 buffers in 168 s.

.. list-table::
   :header-rows: 1

   * - Clock
     - Before repair
     - After repair (detailed placement)
     - Target
   * - core_clk
     - -231.9
     - -2.4
     - -56
   * - mem_clk
     - -41.8
     - +4.1
     - -50
   * - cfg_clk
     - -68.9 (scan_out[12])
     - -24.0 (scan_out[14])
     - -111

Total negative slack is -27 ps, and shift mode has 4,868 ps to spare. The slot loop's worst path, from the
slot table's node copy to ``a1_known_way``, has +32.7 ps. Placed timing is within 5% of the period in every domain.

Clock tree and hold
-------------------

The first tree on this placement (flow of f6cb6d2) gave the figures below and 20,245 hold buffers, which is where
trial 6's 22,252 came from too. With one corner loaded, FF hold after that repair still missed at 1,919 endpoints
in func (worst -70.6 ps) and 2,613 in shift (-145.2 ps).

A tree built without any repair (``QUIRE_CTS_HOLD_REPAIR=0``) showed the causes at FF, one corner loaded:

* 6,310 endpoints under 0 ps in func and 17,500 under the flow's 15 ps margin, 3,905 of them scan inputs.
* Of the 28,658 links between scan flops, 5,862 join two flops on one leaf clock net and 22,796 join different
  leaves. All but 6 of the 4,066 failing scan inputs were on links between leaves, and none on a link within one.
* In shift mode the cfg mux passed scan_clk straight from the port, so the cfg sinks were clocked 170 ps ahead
  of the core sinks (mean 247 against 418 ps from scan_clk) and every cfg-to-core path missed hold.

Three changes followed (commit 4157e4c):

* ``flow/scan_reorder.tcl`` links each chain again after the tree, with its two ends and its flops unchanged and the
  flops of one leaf in a row. Links between leaves fell to 2,644. Scan shift passes on the relinked chains.
* ``make shift-hold`` repairs hold with ``constraints/shift.sdc`` and both corners after the flow's own repair.
  The flow's constraints leave the paths between the three trees untimed, and shift mode times them all.
* The cfg mux's scan input is taken from the core root through a buffer of its own. ``func.sdc`` stops core_clk at
  that input, which test_mode deselects.

.. list-table::
   :header-rows: 1

   * - Tree
     - Flow hold endpoints
     - Flow hold buffers
     - Shift step
     - FF hold after, func / shift
   * - f6cb6d2 flow
     - 18,036
     - 20,245
     - not run
     - -70.6 / -145.2 ps
   * - chains relinked
     - 5,065
     - 11,310
     - 1,174 endpoints, 5,053 buffers
     - +15.0 / +13.1 ps
   * - relinked, cfg scan input wired straight to the core root
     - 5,065
     - 11,583
     - 815 endpoints, 2,078 buffers
     - not measured
   * - relinked, cfg scan input from the core root through a buffer (4157e4c)
     - 5,074
     - 11,346
     - 870 endpoints, 2,577 buffers
     - +15.0 / +14.8 ps

Wired straight to the core root, the cfg mux's input slowed every core sink by 20 to 45 ps, so the committed
version drives it through a buffer of its own. That tree has 13,923 hold buffers (4.3% of cell area) against
20,245, and 156,701 cells against 163,026, with no hold miss left at FF in either mode.

The flow's own hold repair still sees about 5,000 endpoints where one corner shows 2,700, and its worst
(``u_csr_block.aw_addr_q[2]/SI``, -191 ps from the scan_in port) stays unrepaired through every pass. That is the
cfg clock's slow latency up to its divider, which a two-corner session also gives the fast corner.

The tree itself is unchanged: insertion at SS is 478 / 363 / 497 ps on core / mem / cfg against 350 / 350 / 420
(323 / 233 / 299 ps at FF), and core skew 146 ps at SS and 105 ps at FF against 80 (``make clock-figures`` on the
committed version). The earliest and latest core sinks are the two read-buffer
SRAMs (326 and 472 ps at SS), which the hook hangs on the nearest leaf net. Register sinks alone spread from 360 to
460 ps.

Not run
-------

Routing and sign-off were not run on these trees. Detailed routing of trial 6 needed about 57 GB at 164,100
cells; these trees have 156,000 to 163,000.
