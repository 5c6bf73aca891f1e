Trial 4: the merged netlist through the clock tree
==================================================

Trial 4 is the first run of the design with the drain rework and the first round of RTL timing fixes merged
(commit 4816170, ``make cts NUM_CORES=6`` from an empty build folder, with ``TNS_END_PERCENT`` 5 from commit
a013a62). The drain goal is met in the bench (0.993 rays per cycle, append 1.00, 17 of 17 items).

Synthesis and placement
-----------------------

Yosys mapped 132,916 cells, 27,742 of them flops and 12.8% SLVT. Global placement ended with 219.6 of routing
overflow in 4,944 tiles (2.5%), against 402 in trial 3. ``repair_design`` inserted 3,126 buffers and resized 461
cells. A global route of the placed design (``make congestion-map``) finished with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1224883        534614           43.65%             0 /  0 /  0
   M3             1756893        797106           45.37%             0 /  0 /  0
   M4             1341486        470489           35.07%             0 /  0 /  0
   Total          7880040       2583278           32.78%             0 /  0 /  0

Setup at the slow corner after detailed placement, ideal clocks (``scripts/report_placed.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Trial 3 (3c01bed)
     - Trial 4 (4816170)
     - Target
   * - core_clk
     - -551
     - -350
     - -56
   * - mem_clk
     - -284
     - -164
     - -50
   * - cfg_clk
     - -131
     - -93
     - -111

Total negative slack fell from -1,284 ns to -220 ns. cfg_clk is within its target. The worst core families are
the count array's read port and the descriptor ways' pins, both reached from the registered hold flags or the node
register copies through the A1 slot match (-350 and -327 ps, 293 endpoints), and the slot table's pointer query
from the drain streams (-318 ps). On mem_clk the write-command and write-data crossings' storage is loaded from
an unnamed flop (-308 and -261 ps), and ``bursts_complete`` takes ``m_axi_wready`` (-164 ps).

Clock tree
----------

The flow's tree stage (``make cts``) built the tree with the project's hooks: the 15 SRAM clock pins were taken
off the tree and hung on the nearest register leaf of their domain afterwards. The tree builder split the core
root into 230 gate and macro sinks and 11,274 register sinks, built a sub-tree for each of the 253 clock gates, and
inserted 169 delay buffers to balance the gated branches against the free ones. The repair in the hook then ran
for more than 50 minutes on the worst 5% of 3,225 failing endpoints (worst slack -617 ps at first, -248 ps after
830 moves) and was stopped unfinished to free the machine.

To measure the tree itself we built it once more on the same placed database in a session of its own, with the
same hooks and tree command and the repair left out, and ran ``make clock-figures`` on it (each corner in its own
session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - core_clk insertion delay
     - 350 ps
     - 659
     - 478
   * - core_clk skew
     - 80 ps
     - 218
     - 193
   * - mem_clk insertion delay
     - 350 ps
     - 548
     - 382
   * - mem_clk skew
     - 80 ps
     - 144
     - 135
   * - cfg_clk insertion delay
     - 420 ps
     - 1,972
     - 1,243
   * - cfg_clk skew
     - 80 ps
     - 156
     - 107
   * - SLVT share of cells
     - 25%
     - 12.8% of 141,632
     -
   * - Hold buffers
     - 10% of cell area
     - none yet (no repair)
     -

Every insertion and skew figure misses. The gated branches are the likely cause: 253 clock gates, each with its
own sub-tree of up to 500 flops, are balanced coarsely against the free branches, and the delay buffers that do
the balancing add to the insertion delay. The cfg_clk figure counts from the ``core_clk`` pin through the divider,
as the script's known limit says, so part of it is the core tree above the divider. The next tree run should
cluster the gates' sinks and limit the balancing, and the skew target may need the gates placed next to their
flops.

What failed or went unchecked
-----------------------------

* Setup misses the placed target on core_clk and mem_clk, so global and detailed routing were not started.
* Mutants: 25 of 30 on this commit (83.3%). The draw changed with the RTL, and a crossing synchronizer bit is a new
  survivor.
* Hold was not judged outside the flow's own repair, and the shift mode was not timed.
