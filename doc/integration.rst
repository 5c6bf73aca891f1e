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
used only in shift mode. The insertion delay stays within 350 ps on
``core_clk`` and ``mem_clk`` and within 420 ps on ``cfg_clk``, counted from
the ``core_clk`` pin through the divider, so that the block balances with
its neighbors.

``cfg_clk_out`` is ``core_clk`` divided by 2 inside the block. It is the
clock of the AXI4-Lite master outside, which must run on it or on its phase,
and the AXI4-Lite budgets above are taken against it. It stops low while the
core is in reset and restarts without a short pulse.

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
reset synchronizers shifts on ``scan_clk``. There are 16 chains from
``scan_in[k]`` to ``scan_out[k]``. Each chain stays within one clock tree, and the chains of a tree are
balanced. ``test_mode`` and ``scan_en`` are static in each mode.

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
  registers before the first append and changed only while no list holds
  rays and no flush runs. The descriptor table takes 1 MB on a 1 MB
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
