Reset simulation on the frozen netlist
======================================

``make reset-sim`` failed on the synthesized netlist of the frozen RTL. Five control outputs went unknown about
ten core cycles after both resets were released:

.. code-block:: text

   resets released at 10000 ps, core 9 cycles, mem 10 cycles
   FAIL append_ready: x at 19998 ps (core clock)
   FAIL drain_valid: x at 19998 ps (core clock)
   FAIL m_axi_arvalid: x at 25000 ps (mem clock)
   FAIL m_axi_awvalid: x at 28886 ps (core clock)
   FAIL m_axi_wvalid: x at 28886 ps (core clock)

Cause
-----

We traced every unknown back through the netlist with a dump of all top-level nets. No flop went from known to
unknown before 17,220.5 ps. On that core edge, thirteen reset flops did: ``rd_error`` in the crossing,
``rd_chunk_valid``, ``rd_desc_valid``, ``rd_ring_valid`` and ``halted`` in the arbiter, and the four
``a2_way_valid_q`` and ``control_valid_q`` flags of the descriptor cache. Each of them has a next state that is
the same for every value of its unknown inputs. We enumerated all 64 or 256 values of the 6 or 8 unknown inputs
of each cone, so this is exact. The unknowns come from storage that the RTL never resets: the beat slots of the
crossing (the ID, last and error flags) for the first five, and the slot table's node copies for the cache
flags. The RTL qualifies both with reset pointers and valid flags, but synthesis builds terms such as
``y | ~y`` over them, and four-state gates leave those unknown.

The five outputs follow from the first five flops. ``rd_error`` sets ``fatal_stop`` in the CSR block, which
closes ``append_ready`` and ``drain_valid``, and ``rd_chunk_valid`` reaches ``drain_valid`` through the read
buffer's count. ``halted`` and ``rd_chunk_valid`` reach the read command FIFO's write pointer and, through its
synchronizer, ``m_axi_arvalid``. The write side goes the same way through the arbiter's command register and
turn flags into the write command and write data FIFOs, and so to ``m_axi_awvalid`` and ``m_axi_wvalid``.

No cell model is at fault. At 17.2, 30 and 60 ns no cell had an unknown output that its own function fixes
over its unknown inputs. No missing reset caused the failure either. The cones above give the true next state,
and with every flop that the netlist leaves without reset (26,357) set to all zeros, all ones or random values
at time 0, the fourteen control outputs stayed known through the window in all three runs and were identical
over the 22 ns after the release that we compared.

Fix
---

The test model now gives three storage arrays a known value at the release. Whatever of them is still unknown
when both resets have risen is set to all zeros, all ones or a seeded random pattern, one run each. Every other
flop and every macro word still starts unknown. The arrays are listed in ``tests/cases/reset_storage.txt``:

* ``u_mem_crossing.g_beat_slot[*].slot_q`` (2,080 flops)
* ``u_append_pipeline.u_slot_table.g_node_copy[*].copy_q`` (128 flops)
* ``u_drain_tracker.g_entry[*].row_count`` (512 flops)

The beat slots alone are enough for the fourteen outputs. The node copies are listed because the eight cache
flags still went unknown without them, and the entry counts because the drain tracker's ``level3_eligible``
then went unknown at 27,219.5 ps. With no valid entry every lane key has a zero top bit, so the flag is fixed at
zero in the RTL. The X check stays as it was in each run, and the control outputs of the three runs
must agree. The selftest keeps its unreset ``s_axil_bvalid`` case and adds the same register as listed storage,
which must fail the comparison. ``make reset-sim-selftest`` passes: the unlisted register is unknown at 17,776 ps,
and listed it differs between the patterns at 17,776 ps.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - Frozen RTL (``1_2_yosys.v`` of the staged build)
     - 5 control outputs unknown
     - pass in all three runs, outputs agree
   * - RTL of d18955c, synthesized with 2 threads
     - 5 control outputs unknown, at the same times
     - pass in all three runs, outputs agree
   * - Flops going from known to unknown after the release (frozen RTL, our trace)
     - 1,397
     - 0 (pattern low only)

Not covered
-----------

* The comparison samples three patterns. A real dependence on the listed arrays that shows only for other
  values passes, and the four-state run that would have caught it also fails on the pessimism.
* The window is 64 core cycles with every input low. Only the fourteen outputs are checked, not the reset
  flops inside. The count of 0 above comes from our own trace, not from the testbench.
* The list names netlist registers. A renamed register leaves its entry without flops, which is reported as a
  note, and the run then fails on the unknown again.
* The generated models of the flops with asynchronous set and reset miss a reset that is already low at time 0,
  because they wait for its edge. The reset synchronizers, port gates and the cfg divider stay unknown until
  their first clock edge (500 ps on mem, 555.5 ps on core). The cells clear at once. This is long before the
  release and did not cause the failure, but it leaves the clock-gate enables unknown on the first edges. It is
  not fixed here.

Netlist of trial_10's tree
--------------------------

Both simulations were run on a netlist written from trial_10's tree, ``4_cts.odb`` built by the clock-tree flow
of commit 513c07b after both hold steps (149,733 cells). The tree settings that the merge later moved into
``flow/clock_tree.tcl`` have the same values. ``make reset-sim`` now takes ``RESET_ODB`` and writes the netlist
from that database as ``make scan-sim`` does, and ``make signoff`` gives it ``6_final.odb``. Without
``RESET_ODB`` it still reads the synthesized netlist.

The first compile failed before any simulation. Icarus rejected 883 names, because ``flow/clock_tree.tcl`` gives
each tree buffer and its output net the same name (``clock_spine_core_0``, ``clock_leaf_cfg_12``), which Verilog
does not allow in one module. For the runs here ``scripts/write_netlist.tcl`` renamed such a net with a ``_net``
suffix in its own session (commit f5b2759) and left the instances as they were, so the listed storage and every
hierarchical reference still matched. The flow's own ``6_final.v`` would have carried the clash for every Verilog
reader, so the tree now names each net after its driver with ``_net`` (commit 775a1d5), and the writer fails on a
clash instead of renaming. On trial_10's ``4_cts.odb`` it now stops with "883 nets are named like an instance".

``scripts/reset_storage.py`` read only the layout that Yosys writes and now also reads OpenROAD's. All 2,720
listed flops are found by name in the written netlist, since synthesis names survive the scan swap and the tree.

Each scan chain keeps its flops and its two ends through the relink after the tree (``flow/scan_reorder.tcl``,
21,414 links between leaves before and 2,421 after in ``4_1_cts.log``), so the lengths printed at the stitch in
``3_3_place_gp.log`` stay final and are compared as before. The copied clock gates (ICGx8DC) are modelled from
the Liberty pin roles like every other gate and needed no change.

.. code-block:: text

   PASS chain 12: length 1878, 2281 bits checked
   PASS chain 13: length 2070, 2089 bits checked
   PASS chain 14: length 2071, 2088 bits checked
   PASS chain 15: length 253, 3906 bits checked
   PASS scan shift: 16 chains, 28800 flops, 4158 edges
   storage pattern random: 2720 of 2720 listed flops unknown at the release
   PASS reset: 14 control outputs over 64 core cycles after release, cfg_clk_out up after 3

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result on trial_10's tree
   * - ``make scan-sim``
     - none
     - pass, 16 chains and 28,800 flops, 13 core chains of 1,877 or 1,878, mem 2,070 and 2,071, cfg 253, each
       equal to the stitch (4 min 14 s)
   * - ``make scan-sim-selftest``
     - first SI cut
     - the scan shift fails as required, chain 11 still unknown after 2,072 edges
   * - ``make scan-sim-cfg-mux``
     - B2 of the cfg root multiplexer tied low
     - the scan shift fails as required, chain 15 (cfg) still unknown after 2,072 edges
   * - ``make reset-sim``
     - none
     - pass with each of the three storage patterns, outputs agree, ``cfg_clk_out`` up after 3 core cycles (57 s)
   * - ``make reset-sim-selftest``
     - unreset ``s_axil_bvalid`` (synthesized), its register's data input cut (written from ``4_cts.odb``)
     - each fails as required, ``s_axil_bvalid`` unknown at 17,776 ps in both netlists, and listed as storage it
       differs between the patterns (6 min 35 s with the synthesis of the bad copy)

The generated models of DFFASRHQN still miss a set or clear that is already low at time 0. We tried applying it
once after time 0 in the models. The twelve such flops (both reset synchronizers, the three port gates, the four
AXI port flops and the cfg divider) were then known at 100 ps instead of unknown until their first clock edge,
and the control-output traces of all three patterns were identical to those of the unchanged models. The result
does not depend on it, so the models were left unchanged.

Not run on trial_10's tree:

* A routed or final database. ``6_final.odb`` of this flow does not exist yet, and ``make signoff`` was not run.
* The gate-level bench, the sign-off command's checks and any capture-mode scan test. The scan check shifts only.
* A second seed for the random storage pattern.
