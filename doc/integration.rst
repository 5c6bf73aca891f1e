Quire-RLM integration notes
===========================

``quire_rlm`` is one flat hard block, one for each memory partition. It
takes appends from the traversal clusters and drains rays back to them on
the west edge, talks to the NoC through an AXI4 master on the east edge, and
is configured through an AXI4-Lite slave on the north edge. The ports,
registers and memory formats are given in the Quire-RLM interface
specification. These notes cover what the chip must connect, tie and
provide.

Pins and edges
--------------

All signal pins are registered inside the block. Pins on the west and east
edges are on M4 and M6, pins on the north edge on M5 and M7. Nothing is
placed or routed in the 25 x 25 um keep-out at the south-west corner, on
any layer, the power grid included. It is left for the partition's thermal
sensor and process monitor with their analog routes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Contents
   * - West, north part
     - 242
     - ``append_valid``, ``append_ready``, ``append_node[15:0]``,
       ``append_ray[223:0]``
   * - West, south part above the keep-out
     - 242
     - ``drain_valid``, ``drain_ready``, ``drain_node[15:0]``,
       ``drain_ray[223:0]``
   * - East
     - 664
     - ``m_axi_aw*`` (52), ``m_axi_w*`` (291), ``m_axi_b*`` (6),
       ``m_axi_ar*`` (52), ``m_axi_r*`` (263)
   * - North
     - 147
     - ``s_axil_*`` (106), ``irq``, ``core_clk``, ``mem_clk``,
       ``scan_clk``, ``cfg_clk_out``, ``core_rst_n``, ``mem_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Pins stand in order along each edge, alternating between the edge's two
layers, each on a track of its layer. On the west and east edges the order
runs from south to north within each group, on the north edge from west to
east. Within a group, control pins come first, then each bus from bit 0
upward, in the order of the table (``flow/pins.tcl``). On the north edge the
scan, test and core reset pins fill the west third, the AXI4-Lite pins the
middle third with ``core_clk`` and ``cfg_clk_out`` between the write and
read channels, and ``mem_rst_n`` and ``mem_clk`` the east third.

The block is timed with the external delays below, each taken at the
block's pin against the clock shown. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see the load shown.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``append_*``, ``drain_*``
     - ``core_clk``
     - 445 ps
     - 500 ps
     - 5 fF
   * - ``m_axi_*``
     - ``mem_clk``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``s_axil_*``, ``irq``
     - ``cfg_clk_out``
     - 1.1 ns
     - 1.1 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``, static inputs
     - ``scan_clk``
     - 25% of the period
     - 25% of the period
     - 10 fF

Tied AXI4 signals
-----------------

The AXI4 signals that the block holds constant are not pins. The fabric side
must tie them as follows, for both the write and the read address channel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``AxSIZE``
     - 3'b101 (32 bytes)
   * - ``AxBURST``
     - 2'b01 (INCR)
   * - ``AxLOCK``
     - 0
   * - ``AxCACHE``
     - 4'b0011
   * - ``AxPROT``
     - 3'b000
   * - ``AxQOS``
     - 0
   * - ``AxREGION``
     - 0

Some pins carry constant bits and may be left unconnected on the fabric side
or tied there.

* ``m_axi_awlen[7:2]`` and ``m_axi_arlen[7:2]`` are always 0, since every
  burst is one or four beats.
* ``m_axi_awid`` and ``m_axi_arid`` never carry 3, so the fabric tracks
  three IDs.
* ``s_axil_bresp`` and ``s_axil_rresp`` are always OKAY.

The slave must accept up to 32 outstanding reads and 32 outstanding writes.
The block relies on AXI4 ordering only within one ID.

Clocks
------

``core_clk`` (900 MHz) and ``mem_clk`` (1 GHz, asynchronous to
``core_clk``) must both run during either reset. ``scan_clk`` (100 MHz) is
used only in shift mode. Each clock enters through a mux in the top row
under its pin and runs down a spine to the middle of its registers. The
insertion delay is counted from the ``core_clk`` or ``mem_clk`` pin to
every register and SRAM clock pin, for ``cfg_clk`` through the divider.
The limits are 350 ps on ``core_clk`` and ``mem_clk`` and 420 ps on
``cfg_clk``, and 80 ps of skew in each domain.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS / FF (ps)
     - Skew at SS / FF (ps)
   * - ``core_clk``
     - 342.8 / 256.0
     - 65.9 / 79.4
   * - ``mem_clk``
     - 276.6 / 202.4
     - 67.1 / 73.0
   * - ``cfg_clk``
     - 322.6 / 186.7
     - 26.3 / 17.8

The figures are from run trial_23's final database with extracted
parasitics (``make clock-figures``), no derates, and typical-only SRAM
views, so they are estimates. The mem port registers miss the plan's 40 ps
window by 1.1 ps at FF on the falling edge (``signoff/pending``). The port
budgets below are counted from a register near the mean clock arrival of
each domain, so a top that balances its own registers to these insertion
delays sees the budgets as given. The AXI4-Lite and ``irq`` budgets are the
exception: they count from ``cfg_clk_out`` at the block's pin.

``cfg_clk_out`` is ``core_clk`` divided by 2 inside the block. The divide
register is clocked at the core root and drives the pin through the cfg
clock buffer and a chain of buffers (13 on trial_20), which the shift-mode hold repair
adds because that mode times the pin as an output of the scan tree. It is
the clock of the AXI4-Lite master outside, which must run on it or on its
phase. On trial_23's final database with extracted parasitics and no
derates (``make clock-figures``), the rising edge reaches the pin 427.7 ps
after the ``core_clk`` pin at SS and 219.6 ps after it at FF, against a cfg
insertion of 322.6 ps and 186.7 ps. On trial_20, with its longer buffer
chain, the edge was at 514.1 ps (SS) and 262.5 ps (FF), and with the SDC's
derates, as sign-off times it, at 525.9 ps and 267.3 ps. It stops low while
the core is in reset and restarts without a short pulse.

Against that edge the worst AXI4-Lite and ``irq`` slacks on trial_23's final
database (``make port-slack``, func mode, one corner a session, the flow's
extraction) are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Inputs (``s_axil_*``, ``s_axil_wstrb`` unread)
     - +183.4 at ``s_axil_wvalid``
     - +221.8 at ``s_axil_araddr[4]``
   * - Outputs (``s_axil_*``, ``irq``)
     - +274.1 at ``s_axil_rdata[24]``
     - +259.4 at ``s_axil_wready``

The sign-off command's slack check, which times the same ports against the
same edge, passed at every corner in both modes on trial_20's database and
had not ended on trial_23's when these notes were written. All of
these rest on the typical-only SRAM views and are estimates.

Resets
------

Both resets are active low and may assert asynchronously. Each is released
inside the block on the clock of its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum length
   * - ``core_rst_n``
     - core and cfg
     - 9 ``core_clk`` cycles
   * - ``mem_rst_n``
     - AXI4 (ARESETn)
     - 10 ``mem_clk`` cycles

The lengths are derived in the Quire-RLM specification, section "Resets".
The effects of each reset alone are given in the interface specification.
A mem reset alone stops the block until the next core reset. After a core
reset, software must zero the descriptor table before the first append, and
only after the transfers from before the reset have completed, as the
interface specification states.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - Functional
     - 0
     - 0
   * - Shift
     - 1
     - 1

Both resets are held high in shift mode. Every flop except those of the
reset synchronizers shifts on ``scan_clk`` at up to 100 MHz. There are 16
chains from ``scan_in[k]`` to ``scan_out[k]``, 28,800 flops in all. Each
chain stays within one clock tree, and the chains of a tree are balanced:
13 core chains of 1,877 or 1,878 flops, 2 mem chains of 2,070 or 2,071 and
one cfg chain of 253 (``make scan-sim`` on trial_10's tree). ``test_mode``
and ``scan_en`` are static in each mode.

Power
-----

The supply pins are the VDD and VSS straps of the block's grid on M8 and
M9. The chip grid must connect to them along their length, not at one
point. The static IR drop limit of 3% per rail applies to the block, from
its supply pins down to the cells and macros. The drop of the chip grid down
to those pins adds to it, so the chip's own share of its budget must cover
that part. The macros draw 46 mW in all (an estimate from the typical-only
SRAM views), 24 mW of it in the six 64x256 macros near the west edge.

What the chip must provide
--------------------------

* The three memory regions of the interface specification, set in the
  registers after a core reset and before the first append or flush. The
  block ignores a later change of ``DESC_BASE``, ``POOL_BASE``,
  ``POOL_CHUNKS``, ``RING_BASE`` or ``RING_LOG2`` until the next core
  reset. The descriptor table takes 1 MB on a 1 MB
  boundary, the chunk pool lies within one aligned 32 GB region, and the
  free ring starts on a 4 KB boundary. The regions must not overlap.
* A descriptor table zeroed before the first append after each core reset.
* A free ring with at least as many entries as the pool has chunks
  (2^``RING_LOG2`` at least ``POOL_CHUNKS``).
* An AXI4 slave as described above, and an AXI4-Lite master on
  ``cfg_clk_out``.
* ``irq`` taken as a level, active high, on the cfg clock.
* Both functional clocks running during either reset, and each reset held
  for at least its minimum length.

Hand-off views
--------------

The views for chip integration are built from the final database of the
flow in ``build/quire_rlm/results``. Another folder with the same file names
can be named with ``RESULTS=``.

.. code-block:: sh

   make -j2 handoff           # the views, into build/handoff/
   make -j2 handoff-check     # the three checks below
   make handoff-selftest      # each check must fail on its bad input

Every OpenROAD session runs on one thread and needs about 3 GB, so ``-j2``
keeps the build within two threads. Nothing under ``build/handoff/`` is
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``quire_rlm.gds``
     - The flow's GDS. The SRAM cells are empty, since the kit's SRAMs have
       no layout.
   * - ``quire_rlm.lef``
     - The abstract from ``write_abstract_lef -bloat_occupied_layers``, with
       the keep-out added as an obstruction on every routing and cut layer
   * - ``quire_rlm.v``
     - The final netlist without taps, fillers and decaps
   * - ``quire_rlm.physical.v``
     - The final netlist with every cell and the supply connections
   * - ``quire_rlm.SS.spef``, ``quire_rlm.FF.spef``
     - Parasitics from OpenRCX with the platform's rules
   * - ``quire_rlm.func.sdc``, ``quire_rlm.shift.sdc``
     - The constraints of each mode, standing alone
   * - ``quire_rlm_SS.lib``, ``quire_rlm_FF.lib``
     - Timing models of the functional mode

The platform ships one set of extraction rules with one process corner, so
both SPEF files hold the same extraction. The flow's final report and
sign-off extract the same way.

Each mode's SDC is read as sign-off reads it, one corner a session on the
final database with propagated clocks, and written back with
``write_sdc``. Every object is then named in full and no other file is
sourced. The SDC sets ps and fF, so it is read after the kit's Liberty. The
port budgets count from a reference pin, a register near the mean clock
arrival. Sign-off picks that register at each corner on its own, while the
hand-off SDC has one for each clock. We take the register whose early and
late arrivals lie closest to those of both corners' own picks.

The models are written by ``write_timing_model`` from the functional SDC
without ``set_driving_cell``, in a session of their own for each corner.
Their clock-to-output tables are then replaced. The writer takes the
arrival at each output port without external load and adds the load
dependence of the last driver's own table, as if the block's output net
were a lumped load on that driver. The resistance of the net between the
driver and the pin is therefore missing from every step of load. We time the
flat block instead, with every output loaded by 0, 1.44, 2.88, 5.76, 11.52,
23.04, 46.08 and 92.16 fF in turn, and write its arrival and slew at the pin
into the tables. As in the writer's tables, the index is the pin's own
capacitance plus the external load, because a reader adds the pin
capacitance to the net the pin drives.

The models have these limits.

* The 105 ports timed against ``cfg_clk_out`` (the AXI4-Lite port and
  ``irq``) have no arc, because ``cfg_clk_out`` is generated inside the
  block and a model arc can only name a clock input. The top must time them
  with the budgets of the hand-off SDC.
* ``cfg_clk_out`` has an arc to itself, which readers drop. Its delay from
  ``core_clk`` is not in the model.
* Clock-to-output arcs hold the latest arrival only, so hold on outputs at
  the top is timed with the late value.
* The resets are bounded by ``set_max_delay`` in the SDC, which a model does
  not carry.
* External loads above 92.16 fF are extrapolated from the last two points
  of each table.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What is compared
     - Tolerance
     - Bad input of the selftest
   * - ``handoff-sdc-check``
     - Worst setup and hold slack, violating endpoints and their total, from
       plain ``sta`` on the hand-off netlist, SPEF and SDC with the kit's
       Liberty, for each mode and corner. The reference is the flow's own
       STA, which reads the project's SDC on the final database as
       sign-off does. With ``HANDOFF_SIGNOFF=`` naming a sign-off run
       folder, its report's worst slack is the reference instead.
     - 2 ps on worst slack and for each endpoint in the total. The count
       may take in the reference's endpoints within 2 ps of zero.
     - Setup uncertainty of ``core_clk`` dropped
   * - ``handoff-lef-check``
     - The edge and layer of every pin against ``flow/pins.tcl``, the pins
       of each edge against the table in "Pins and edges", a pin for every
       port of the netlist, no pin or supply shape in the keep-out, and the
       keep-out as an obstruction on every routing and cut layer of the
       kit's technology LEF
     - Exact
     - ``append_valid`` moved off the west edge, the obstruction on V4
       removed
   * - ``handoff-liberty-check``
     - Setup, hold and clock-to-output at every port, timed by ``sta`` on
       the model inside a wrapper netlist, against the flat block at the
       same corner. Both sides have no port budgets, derates, uncertainty or
       driving cells, as the model is written, and the output loads of the
       SDC.
     - 1 ps on setup and hold, 5 ps on clock-to-output
     - Every constraint of ``append_valid`` set to 999 ps

Results on trial_11's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We built the views from the final database of run trial_11 (routed, not
signed off) and ran ``make -j2 handoff handoff-check`` with
``HANDOFF_SIGNOFF`` naming that run's sign-off folder. All three checks
passed. The SDC check compared the plain ``sta`` run on the hand-off views
with the sign-off command's own figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack, hand-off (ps)
     - Setup slack, sign-off (ps)
     - Hold slack, hand-off (ps)
     - Hold slack, sign-off (ps)
   * - func
     - SS
     - -43.301
     - -43.301
     - 29.237
     - 28.866
   * - func
     - FF
     - 216.618
     - 216.970
     - 4.674
     - 4.674
   * - shift
     - SS
     - 3833.735
     - 3833.220
     - 11.549
     - 11.022
   * - shift
     - FF
     - 4962.529
     - 4962.705
     - -2.311
     - -2.311

The LEF check found 1,295 signal pins on seven pin rows (664 east, 147
north, 484 west) and the keep-out on all 20 layers. The Liberty check
compared 3,366 arcs at each corner. The largest differences were 0.001 ps on
setup and hold and 0.317 ps (SS) and 0.304 ps (FF) on clock-to-output, at
``m_axi_araddr[7]``. The 105 ports timed against ``cfg_clk`` have no arc
and are listed by the check. Each corner's model is written in a session of
its own, with only that corner loaded.

On trial_13's final database the views were built again. The LEF check
passed with the same pins and keep-out, and the Liberty check with 3,366 arcs
a corner, the largest clock-to-output difference 0.230 ps (SS) and 0.226 ps
(FF) at ``m_axi_wstrb[2]``. The SDC check compares with the sign-off run's
``report.json``, which that run writes only at its end; it had not ended, so
the SDC check did not run on trial_13.

On trial_14's final database all three checks passed. The LEF check found the
same 1,295 pins and the keep-out on 20 layers, the Liberty check compared
3,366 arcs a corner, and the SDC check matched the sign-off run's worst setup
and hold slacks within 0.80 ps in both modes at both corners (the largest
difference +0.799 ps on hold in shift at SS), with no violating endpoint.

On trial_20's final database, the design as it stands, ``make -j2 handoff
handoff-check`` with ``HANDOFF_SIGNOFF`` naming the first sign-off run of
that database passed all three checks. The LEF check found the same 1,295
pins and the keep-out on 20 layers, the Liberty check compared 3,366 arcs a
corner, and the SDC check matched the sign-off run's worst slacks within
1.03 ps (setup in shift at SS); in func mode setup and hold were equal to the
picosecond at both corners (+0.454 and +19.800 ps at SS, +222.665 and +2.620
ps at FF). The functional SDC of these views times the AXI4-Lite port and
``irq`` against ``cfg_clk_out`` at its pin.

Results on trial_6's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We built the views from the final database of run trial_6, whose routing is
unfinished (``signoff/pending``). Before the models' load sweep was added,
``make -j2 handoff`` took 12 min 53 s and ``make -j2 handoff-check`` 6 min
9 s. The netlist without physical cells
equals the flow's ``6_final.v``, and each SPEF equals the flow's
``6_final.spef`` apart from its date line.

The SDC check passed. The shared reference pins lie within 0.85 ps of each
corner's own pick, and that of ``scan_clk`` (0.82 ps) gives the 0.823 ps on
shift setup at SS.
A sign-off run on the same database gave the same eight reference figures.
Its functional SDC was older and lacked the ``set_sense`` stop on the cfg
clock mux, which does not touch these paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack, hand-off (ps)
     - Setup slack, reference (ps)
     - Hold slack, hand-off (ps)
     - Hold slack, reference (ps)
   * - func
     - SS
     - -620.789
     - -620.789
     - -90.592
     - -90.592
   * - func
     - FF
     - 104.909
     - 104.909
     - -90.572
     - -90.572
   * - shift
     - SS
     - 3732.771
     - 3731.948
     - -147.221
     - -147.221
   * - shift
     - FF
     - 4859.724
     - 4859.792
     - -158.189
     - -158.189

The counts of violating endpoints differ by five at most (3,797 hold misses
against 3,802 at FF in shift), all within the 2 ps band, and their totals
by 294 ps at most.

The LEF check passed, with 484 pins on the west edge, 664 on the east and
147 on the north, and the keep-out on all 20 routing and cut layers.

The Liberty check first failed at both corners, on clock-to-output only,
with the tables as ``write_timing_model`` wrote them. Setup and hold agreed
within 0.001 ps at all 1,054 input arcs of each kind, but on long output
nets the model was early by up to 52.8 ps. The worst ports are driven over
long nets with no buffer at the pin. ``scan_out[12]`` is driven by a BUFx24
at (221, 61) um through 7.7 kOhm and 45.8 fF of wire to its pin at (63.7,
290.2) um on the north edge. Its pin slew at FF is 399 ps without load and
571 ps with the SDC's 10 fF. The figures below are from the FF corner, with
the falling output.

.. list-table::
   :header-rows: 1

   * - Port
     - Wire resistance to the pin (kOhm)
     - Block, no load (ps)
     - Block, SDC load (ps)
     - Written model, SDC load (ps)
   * - ``scan_out[12]``
     - 7.72
     - 461.8
     - 516.2
     - 463.4
   * - ``scan_out[11]``
     - 7.52
     - 485.0
     - 537.9
     - 486.5
   * - ``scan_out[7]``
     - 6.57
     - 501.2
     - 547.7
     - 502.9
   * - ``m_axi_bready``
     - 2.52
     - 416.6
     - 439.0
     - 426.9

Without load the written model agrees with the block within 0.001 ps in all
1,258 clock-to-output tables of each corner. With load it adds only the
driver's own slope (1.6 ps for 10 fF on ``scan_out[12]``), while the block
adds 54.3 ps, nearly all on the wire to the pin (126.2 ps without load, 180.4
ps with it). The clock latency, the register and the driver's input are the
same on both sides. At SS the same port gains 54.9 ps in the block against
2.7 ps in the model, since the wire's share does not change with the corner.
Eleven output nets have more than 2 kOhm between driver and pin, and 41
more than 1 kOhm.

With the tables taken from the flat block (commit 010d3bd), the check passes
at both corners. We rebuilt both models and reran the Liberty check on
trial_6's database with ``make -j2 handoff-liberty-check``, which took
17 min 13 s, most of it in the eight SPEF reads of each corner's load sweep.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Largest clock-to-output difference, written tables
     - Largest clock-to-output difference, block's tables
   * - SS
     - 3,366
     - -52.2 ps (``scan_out[12]``), 19 arcs over 5 ps
     - +0.333 ps (``m_axi_wdata[181]``)
   * - FF
     - 3,366
     - -52.8 ps (``scan_out[12]``), 24 arcs over 5 ps
     - +0.318 ps (``m_axi_wdata[177]``)

Setup and hold did not change. The SDC and LEF checks were not rerun, since
their inputs did not change.

Each selftest failed its check as intended. The dropped uncertainty moved
func setup at SS to -585.789 ps, the moved pin was found off the west edge
with the V4 obstruction missing, and the changed arcs of ``append_valid``
read 999 ps against 65.9 ps (setup) and 302.5 ps (hold) in the block. The
Liberty selftest gave the same result on the models with the block's tables.

Not checked are the GDS against the database, the physical netlist, the
models' clock-tree-path arcs (insertion delay), the models' output slews,
and the outline of the LEF against the die. The output tables come from the
same timing engine as the flat figures they are checked against, so on
outputs the check covers the tables' assembly, index and interpolation.
