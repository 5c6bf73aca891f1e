Trial 17, branch nodes facing their parents (tree only, not kept)
=================================================================

Trial_16's stage analysis found the latest core sink sent out and back by about 70 um below the top branch,
because ``flow/clock_tree.tcl`` puts every branch node in the middle of its children's box. Trial 17 tries one
change: below the top branch, each node's buffer stands at the point of its children's box nearest its parent
(the parent's position clamped into the box, then moved out of any keep-out). The top branch and everything
else are unchanged.

The run is a tree-only run from trial_14's placement: a clone of commit 866cb55 with the change, its build
folder holding trial_14's stages up to placement by their keys, and ``scripts/flow_stages.sh BUILD 12 cts``
(tree and shift hold, 11 min). ``make clock-figures`` then read the tree stage's database with the wires
estimated from placement on M5, at SS without derate, as for the variants of ``runs/trial_15.rst``:

.. list-table::
   :header-rows: 1

   * - Tree
     - core insertion / skew at SS (ps)
     - core skew at FF (ps)
     - mem insertion / skew at SS (ps)
     - cfg insertion / skew at SS (ps)
   * - trial_14's tree (``runs/trial_15.rst``)
     - 365.2 / 71.2
     - not recorded
     - 309.3 / 48.6
     - 320.7 / 24.7
   * - nodes facing their parents
     - 330.8 / 74.0
     - 70.2
     - 292.4 / 41.5
     - 320.7 / 24.7

Every port register window stays within 40 ps (core falling edge 38.9 ps at SS), and shift hold after the tree
ended at +14.1 ps. The latest core sink gained about 34 ps. The earliest gained about 37 ps as well, so the skew
did not fall. By stage (``make clock-stages`` on the same database) the latest core sink,
``u_drain_tracker.candidate_count[15]`` at 347.4 ps, now ends on ``clock_branch_core_0_2_1``, a BUFx24 driving
17 leaf drivers (37.2 ps in the cell, 24.3 ps on the net), and the earliest, at 269.7 ps, on four branch stages
with nets of 2.2 to 8.8 ps.

On trial_14's tree the final database read about 10 ps more insertion and 27 ps more skew at SS than the tree
stage's estimate, so this tree would likely meet insertion at SS and still miss skew. The next steps are a limit
on a branch net's loads or span, which the latest sink's last branch breaks, and then the route and sign-off.
The change is a change of the clock structure, so it needs its review row before the flow takes it. The flow
keeps trial_14's tree until then.
