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

Sign-off of the timing and electrical checks
--------------------------------------------

The full sign-off run was stopped with the session. ``signoff run signoff/quire_rlm.toml -j 3 --only
slack,electrical`` then ran on the final database (1,541 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - trial_11 sign-off
     - trial_12 sign-off
   * - Setup, func at SS
     - -43.3 ps (19 endpoints)
     - +18.6 ps
   * - Hold, func at FF
     - met
     - -0.6 ps (1 endpoint, an SRAM address pin)
   * - Hold, shift at FF
     - -2.3 ps (5 endpoints)
     - -21.0 ps (11 endpoints)
   * - Slew misses at SS and FF
     - 76 and 9
     - 0
   * - Ports with no buffer
     - ``scan_in[14]``
     - ``scan_in[14]``

The worst shift path runs from ``u_csr_block.desc_base_lo[29]`` on the cfg tree to
``u_csr_block.read_word_view[29]`` on the core tree::

    0.1417 ^ u_csr_block.desc_base_lo[29]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2693 v u_csr_block.read_word_view[29]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
    0.2861 ^ u_csr_block.read_word_view[29]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0210   slack (VIOLATED)

In shift mode the cfg tree hangs on the core spine through ``cfg_scan_buf`` and skips the divider, so it runs
about 145 ps ahead of the core leaves. The tree stage repairs shift hold (``flow/shift_hold.tcl``), but the ECO
repairs in the functional view only, and its full route moved these paths. The ECO's view now adds shift mode
(``flow/eco_shift.sdc``: ``scan_clk`` through the freed muxes, exclusive of the functional clocks). Read on this
database, that view gives the same -20.98 ps and the same endpoints as sign-off, so its hold repair sees them.
The unbuffered ``scan_in[14]`` gets a port buffer in the ECO (``flow/port_buffers.tcl``), and the ECO's hold
margin is 25 ps instead of 15.

Not run
-------

The ECO took 85 minutes with the sign-off of trial_11 running beside it, fill 32 s and the final stage 10
minutes. The other sign-off checks were not run on trial_12. Its changes go into trial_13, a full run from a clean
checkout.
