Trial 12, the ECO stage with margins
====================================

Trial 12 repeats the ECO stage of trial_11 from its kept routed database (``5_2_drt.odb``), in a copy of its build
folder and a clean clone of commit 5aec5e6, at 12 threads. Every stage before the ECO was kept by its key. The
only change is in ``flow/eco.tcl``: because trial_11's full route after the edits moved the worst setup slack
from +0.4 to -43.3 ps and left 85 slew misses, the edits now keep 50 ps of setup margin and 20% of slew and
capacitance margin.

Results
-------

Figures are the ECO's own, in the flow's two-corner view with the extracted wires before and after the route:

.. list-table::
   :header-rows: 1

   * - Figure
     - trial_11 ECO
     - trial_12 ECO
   * - Setup misses before the edits (worst)
     - 151 (-67.0 ps)
     - 151 (-67.0 ps)
   * - Buffers for slew and capacitance
     - 182 in 127 nets
     - 736 in 473 nets
   * - Hold buffers
     - 1,309
     - 1,312
   * - Cells new, resized or moved
     - 1,559
     - 2,528
   * - Router violations after the first pass, last pass
     - 59,134, 0 (six passes)
     - 59,392, 0 (six passes)
   * - Antenna violations
     - 0
     - 0
   * - Setup misses after the route (worst)
     - 19 (-43.3 ps)
     - 0 (+18.6 ps)
   * - Slew misses after the route
     - 85
     - 0
   * - Hold misses after the route (worst)
     - 0 (+4.7 ps)
     - 1 (-0.6 ps)

The margins absorbed the change that the full route brings. One hold endpoint is 0.6 ps short in the flow's
view, which loads both corners at once; sign-off times each corner on its own.

Not run
-------

The ECO took 85 minutes with the sign-off of trial_11 running beside it, fill 32 s and the final stage 10
minutes. The sign-off command had not finished on trial_12 when this record was written; ``make signoff`` in its
build folder keeps every flow stage and starts at the sign-off command.
