Trial 3: slot count, scan enable buffering and a first global route
===================================================================

Three questions were settled on the trial netlist before the timing fixes: the slot count, whether global
placement can run timing-driven, and whether the placed design routes globally.

Slot count
----------

Synthesis was run on one commit (3c01bed, the flow's ``make synth``) with ``NUM_SLOTS`` at 40, 48 and 64.

.. list-table::
   :header-rows: 1

   * - NUM_SLOTS
     - Cells after synthesis
     - Cell area (um2, macros included)
   * - 40
     - 132,600
     - 31,028
   * - 48
     - 134,579
     - 31,281
   * - 64
     - 138,724
     - 31,815

Each slot costs about 250 cells, so no value in the allowed range of 40 to 64 comes near the planned 50,000
placed cells. The count is set by the flops of the other units (27,182 flops, of which the slot table holds
4,766, the descriptor cache 2,922, the chunk writer 2,151 and the write-data crossing 2,022). We set
``NUM_SLOTS`` to 40, the value nearest the plan, and the bench passes at 40 (17 of 17 items). Placement adds
about 3,000 buffers (``repair_design`` inserted 2,972 in trial 3), and the clock tree and hold repair will add
more, so we expect about 137,000 placed cells before the tree.

Timing-driven global placement
------------------------------

With ``GPL_TIMING_DRIVEN = 1``, the placer's first timing-driven pass runs ``repair_design`` on the
unfinished placement. On 124,177 nets it printed no progress line in 25 minutes and was stopped, so global
placement stays wirelength-driven for now. The pass is expected to be far quicker once the core reset and the
append hold no longer fan out from single flops across the die, and will be tried again then.

Scan enable and global routing
------------------------------

The functional constraints hold ``scan_en`` at 0 by case analysis. ``repair_design`` then leaves the net alone,
and global routing met it with 27,359 sinks. A global route of the placed database (commit 3c01bed) was
still in its third extra iteration after 15 minutes and was stopped. The flow now reads
``constraints/flow.sdc``, which is the functional file with ``scan_en`` left free. Sign-off's two modes still
read ``func.sdc`` and ``shift.sdc`` with their case analysis. On commit 0efdea4, ``repair_design`` inserted 2,972
buffers instead of 2,476, and the global route of the placed database finished in 1.5 minutes with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1218603        549082           45.06%             0 /  0 /  0
   M3             1736002        821938           47.35%             0 /  0 /  0
   M4             1329685        468740           35.25%             0 /  0 /  0
   M5             1398753        434665           31.08%             0 /  0 /  0
   M6             1029080        231892           22.53%             0 /  0 /  0
   M7             1100311        148912           13.53%             0 /  0 /  0
   Total          7812434       2655229           33.99%             0 /  0 /  0

The clock nets were not yet built, so they routed as ordinary nets. The congestion map
(``make congestion-map``, ``doc/pictures/congestion.png``) counts the route guides in each gcell against its
tracks on M2 to M7. Guides include pin access, so the map reads higher than the router's own usage. It shows
the load in the two logic columns between the slot banks and between the descriptor ways.

Placed timing
-------------

After ``repair_design`` and detailed placement on commit 3c01bed, with scan outputs now also timed against
``cfg_clk`` and the cfg to mem paths bounded like the core to mem crossing:

.. list-table::
   :header-rows: 1

   * - Clock
     - Trial 2 (4f86df0)
     - Trial 3 (3c01bed)
   * - core_clk
     - -575
     - -551
   * - mem_clk
     - -628 (``scan_out[15]``)
     - -284
   * - cfg_clk
     - -292
     - -131

The core paths still end on the append pipeline's stage registers and the descriptor cache, starting at the
count array's A3 state or the core reset synchronizer. The mem paths end on the read-command crossing's read
pointer. What was not checked: hold, the shift mode, and any corner but SS.
