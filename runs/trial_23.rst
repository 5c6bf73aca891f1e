Trial 23, the tail release in turn and the shift hold at the outputs
====================================================================

Trial 23 builds the block from synthesis on an empty build folder with the RTL of a6913e6 and the ECO view of
88bff59. The run is ``make flow-stages NUM_CORES=12`` in a clone whose tree equals 88bff59 (commit 2aed0c1 of
a scratch clone, the same content). The scan relink is the mended one of 663849b, so this is also the rebuild
that trial_22's wrong netlist called for.

Cause
-----

- **Tail release stuck on one list.** A flush from a starved allocator hung with STATUS 0x11 after lists 2, 3
  and 5 had each been flushed down to their tails and never-used node 1 waited in A3 for its second pointer
  (pool of 5). The candidate register took the first way with a count of 0 from the tracker's set sweep
  whenever it was empty. The sweep and the release sequence repeat at a fixed phase, so set 1 (list 1
  itself, which the checks reject) was loaded on every pass and sets 2, 3 and 5 were never tried.
- **No release during an install wait.** A release started only while no descriptor miss ran, so the fill of
  a never-used list that waits in its miss for two pointers could get no release.
- **Shift hold at the outputs.** trial_22's Vt touch-up found 215 outputs short of hold in shift mode at FF
  (``m_axi_wdata[234]`` at -20.0 ps) and left 94 of them. Sign-off's shift mode times every output's Q path
  against ``scan_clk`` with a minimum delay of 0, but the ECO's shift view held only the scan ports, so the
  routed repair never saw them.

Changes
-------

- ``descriptor_cache`` (a6913e6): after each try the candidate waits until the sweep has passed the set and
  way tried, so the ways are tried in turn. A release may also start while a never-used list's fill waits in
  MISS_VICTIM for pointers, and that fill is held until the release and its 32-cycle gap are over.
- ``flow/eco_shift.sdc`` (88bff59): the functional outputs take the shift-mode minimum output delay of 0
  against ``scan_clk`` at its mean arrival, as sign-off's shift SDC sets it.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 9e06c72
     - RTL of a6913e6
   * - ``flush_release`` case 0 (lists 2, 3, 5 keep tails, then node 1, pool of 5), 40 and 64 slots
     - STATUS 0x11 after 30,000 cycles
     - ends; the ray drains
   * - ``flush_release`` case 2 and ten random rounds (pools of 5 to 12, 3 to 6 tail lists), ``+seed`` 1 to 3
     - pass (seed 1, each case alone, 40 slots)
     - pass at 40 and 64; 7, 7 and 5 of the 10 rounds reached STARVED
   * - ``+test=flush`` whole
     - not run with the new case
     - passes at 40 and 64 slots
   * - the twelve sign-off runs, ``+seed`` 1
     - not run
     - pass at 40 slots

Only case 0 tells the two RTLs apart. Case 1, meant to make a never-used list's install wait alone with one
free pointer, is not built: the fourth tail list's own opening starves during the preparation and its flush
gives up a tail, so the burst starts from case 0's state. It runs only with ``+release_case=1`` and fails there
as not built. Case 2 makes the install wait behind two openings, but the flush's drains end that wait and no
tail is given up. A scratch build that printed the allocator and release state saw a given-up tail end an
install wait in random round 3 of ``+seed=2`` at 40 slots; no committed check shows it.

A flush from a starved allocator still does not end when the only pointers that could come belong to lists out
of the cache or to the lists of the appends held in A1 to A3 (``flush_sweep`` in ``signoff/pending``). This is
found by reasoning, and no case builds it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 143,520 cells, 32,488 um2 with macros (trial_22: 142,861 and 32,460)
     - 308 s
   * - floorplan, placement
     - placement repair ends at +25.0 ps in the flow's view with its 25 ps margin
     - 84 s, 1,058 s
   * - tree
     - core top branch at (114.2, 212.2), one spine repeater a domain; 3,077 pads, 6,133 hold buffers. The relink
       moved 18 chain ends, the farthest 10.0 ps from its mean, and left 2,494 links between leaves
     - 729 s
   * - global route
     - no overflow, 39.20% usage (trial_22: 40.96%), 2.036 m; 1,026 hold buffers
     - 1,732 s
   * - route
     - 0 violations, detailed route 40.8 min at 12 threads, peak 22.1 GB; 1.708 m of wire; no antenna violation
     - 2,909 s
   * - ECO
     - before: setup -66.2 ps (97 endpoints), hold -21.6 ps (134, the outputs in shift mode among them), slew 827
       in the flow's two-corner view (trial_22: -201.5 ps and 401 setup endpoints). After: setup -16.1 ps (8),
       hold -6.5 ps (6), slew 0. Full route 0 violations, 42.0 min at 12 threads, peak 27.6 GB
     - 4,379 s
   * - Vt touch-up
     - func: 26 setup and 5 hold misses before, 0 setup and 1 hold miss after the second round (-2.6 ps at
       ``u_axi_master.rbeat_data[222]``, whose only other cell is an input buffer already at R), 40 cells changed
       flavour. shift: no miss before or after (trial_22: 215 hold misses before, 94 after)
     - 627 s
   * - fill, finish
     - final database and GDS
     - 21 s, 445 s

``make rtl-synth`` passed on the synthesized netlist in 3,752 s beside the flow: 29,847 registers' next states,
679 outputs and 2,225 macro inputs proved equal to the RTL of a6913e6.

Clock tree
----------

``make clock-figures`` on the final database with the flow's extraction (no derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - trial_22
     - trial_23
   * - core insertion at SS
     - 345.0 ps
     - 342.8 ps
   * - mem and cfg insertion at SS
     - 255.4 and 314.5 ps
     - 276.6 and 322.6 ps
   * - skew at SS, core / mem / cfg
     - 65.7 / 45.8 / 17.5 ps
     - 65.9 / 67.1 / 26.3 ps
   * - skew at FF
     - 76.3 / 45.3 / 19.0 ps
     - 79.4 / 73.0 / 17.8 ps
   * - port register window, worst edge and corner, core / mem / cfg
     - 34.6 / 25.1 / 16.0 ps
     - 29.6 / 41.1 (miss, falling edge at FF) / 17.3 ps
   * - cfg_clk_out pin edge at SS / FF
     - 460.1 / 234.1 ps
     - 427.7 / 219.6 ps
   * - pin slew at TT, hold-buffer area, SLVT share
     - 37.3 ps, 3.5%, 14.8% of 166,410 cells
     - 36.9 ps, 3.6%, 14.6% of 167,470 cells

The core insertion limit is met with 7.2 ps to spare. The mem port register window misses the plan's 40 ps at
``u_axi_master.m_axi_wdata[236]`` (41.1 ps at FF on the falling edge, 33.8 ps on the rising edge), which is
within the sign-off command's 5% of the period. Core skew at FF is 0.6 ps under its limit.

``make port-slack``: AXI4-Lite and ``irq`` against the ``cfg_clk_out`` pin at SS setup +183.4 ps (inputs) and
+274.1 ps (outputs), at FF hold +221.8 and +259.4 ps.

Checks on the final database
----------------------------

The sign-off command ran in four ``--only`` parts in a clone of daf5db1 with this build folder linked in. When
this record was written it had given:

- size, structure and design passed.
- equiv found the final netlist equal to the synthesized one and failed only on the pending row that trial_22's
  fault had left, which is now removed.
- rtl-synth (above) passed, so the RTL and the synthesized netlist are equal as well.
- routing ended in an error, because one tile's OpenROAD session was killed (exit -9) while the other parts
  and the CI pre-check ran beside it; its other 4 items passed.
- goals needs a full run, whose bench figures these parts do not make.
- The other checks, the slack check among them, and the layout picture and ``make netlist-compare`` had not
  ended.

``make scan-sim`` shifted all 16 chains at their stitched lengths. No full ``make signoff`` ran on trial_23.
