Quire-RLM interface
===================

Quire-RLM keeps one linked list of rays for each of the 65,536 BVH nodes.
Rays enter on the append port, are packed four to a 128-byte chunk and are
written to memory through the AXI4 master. The fullest lists are read back
and leave on the drain port. This note gives what is seen at the ports and
in the registers, which is what the testbench checks.

Ports
-----

All ports are registered inside the block. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns)
   * - ``mem_clk``
     - in
     - 1
     -
     - AXI4 clock, asynchronous to ``core_clk``, from 600 MHz to 1 GHz. One ray per core cycle on each port needs at least 900 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``core_clk`` divided by 2. Clocks the AXI4-Lite master outside. Stopped low while the core is in reset
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the core and cfg domains, active low
   * - ``mem_rst_n``
     - in
     - 1
     - async
     - AXI4 ARESETn, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - Both 0 in functional mode, both 1 in shift mode. Both resets are held high in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - Ends of the 16 scan chains
   * - ``append_valid``, ``append_ready``
     - in, out
     - 1 each
     - core
     - Append handshake
   * - ``append_node``
     - in
     - 16
     - core
     - Node ID of the appended ray
   * - ``append_ray``
     - in
     - 224
     - core
     - Ray payload, opaque
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1 each
     - core
     - Drain handshake
   * - ``drain_node``
     - out
     - 16
     - core
     - Node ID of the drained ray
   * - ``drain_ray``
     - out
     - 224
     - core
     - Ray payload
   * - ``m_axi_aw*``
     - out/in
     - id 2, addr 40, len 8, valid, ready
     - mem
     - AXI4 write address
   * - ``m_axi_w*``
     - out/in
     - data 256, strb 32, last, valid, ready
     - mem
     - AXI4 write data
   * - ``m_axi_b*``
     - in/out
     - id 2, resp 2, valid, ready
     - mem
     - AXI4 write response
   * - ``m_axi_ar*``
     - out/in
     - id 2, addr 40, len 8, valid, ready
     - mem
     - AXI4 read address
   * - ``m_axi_r*``
     - in/out
     - id 2, data 256, resp 2, last, valid, ready
     - mem
     - AXI4 read data
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - in/out
     - addr 12, data 32, strb 4, resp 2
     - cfg
     - AXI4-Lite slave (``awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``)
   * - ``irq``
     - out
     - 1
     - cfg
     - Interrupt, active high, level

The AXI4 signals that the block holds constant are not ports. Outside, they
must be tied as follows: ``AxSIZE`` = 3'b101 (32 bytes), ``AxBURST`` = INCR,
``AxLOCK`` = 0, ``AxCACHE`` = 4'b0011, ``AxPROT`` = 3'b000, ``AxQOS`` = 0,
``AxREGION`` = 0. ``m_axi_awlen`` and ``m_axi_arlen`` are 0 or 3, so their
bits [7:2] are always 0.

Append port
~~~~~~~~~~~

A ray is accepted on a rising ``core_clk`` edge where ``append_valid`` and
``append_ready`` are both 1. ``append_ready`` does not depend on
``append_valid``. While ``append_ready`` is 0, ``append_valid`` may fall
and ``append_node`` and ``append_ray`` may change.

While descriptors hit in the cache, one ray is accepted in every cycle.
``append_ready`` is 0 while the core is in reset, while a flush runs, after
a mem reset or an AXI4 error response (until the next core reset), and
while a descriptor miss, an empty chunk allocator, a list at its maximum
count, a full descriptor write buffer or a lack of room for closed chunks
that wait to be written holds the pipeline.

When the appends spread over more lists than there are slots
(``NUM_SLOTS``), most of them open a slot, and each opening evicts another
slot and writes its chunk part-filled. Appends are then limited to one chunk
write per 3.6 core cycles times the rays in each evicted chunk, about 0.29
rays per cycle at 40 slots with one ray to a chunk. At 64 slots every line
is held, so each opening also waits for its victim's line, and the rate
falls to about 0.11.

Drain port
~~~~~~~~~~

The block offers a ray with ``drain_valid`` and keeps ``drain_node`` and
``drain_ray`` stable until ``drain_ready`` takes it. Rays of one list leave
in the order in which they were appended. Rays of different lists interleave
freely. Every appended ray leaves exactly once.

A list is drained when it is in the descriptor cache and holds at least
``DRAIN_THRESHOLD`` chunks, counting its open chunk. While a flush runs, any
list with a written chunk is drained. A ray in a chunk that is still open in
the slot table is not drained until that chunk closes, by a fourth ray, by
eviction of its slot or by a flush. So rays of a lightly used list can wait
in the block until more rays arrive for it or software starts a flush.

A list drains at most one chunk per read round trip, because each chunk
holds its successor's address. The drain port can therefore give one ray
per cycle only while at least one list for every four core cycles of the
round trip is at or above the threshold. That is about 26 lists at the
bench's read latency of 100 mem cycles, and 32 at the longest round trip
that the block is sized for (Quire-RLM specification, Bandwidth).

Memory layout
-------------

The block owns three regions of external memory, set by registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Address
     - Contents
   * - Descriptor table
     - ``DESC_BASE`` + 16 x node, 1 MB
     - One 16-byte descriptor for each node
   * - Chunk pool
     - {``POOL_HI``, pointer, 7'b0}
     - 128-byte chunks. Fresh chunks are ``POOL_BASE`` to ``POOL_BASE`` + ``POOL_CHUNKS`` - 1
   * - Free ring
     - ``RING_BASE`` + 4 x index
     - 2^``RING_LOG2`` 32-bit entries, each a chunk pointer in bits [27:0] with bits [31:28] 0. After a core reset, entries are written from index 0 upward, eight to a beat, wrapping at 2^``RING_LOG2``

Software must zero the descriptor table before the first append after a
core reset, must not overlap the regions, and must make the ring at least as
large as the pool. ``DESC_BASE`` takes effect when written after a core
reset, up to the first descriptor read (an append's miss or a flush's sweep),
and is then ignored until the next core reset, because the table then holds
the reserved chunk of every list used. ``DESC_BASE_LO`` and ``DESC_BASE_HI``
read the value last written, whether or not it took effect. Moving the
table or the ring needs a core reset. It may zero the table only after every
AXI4 transfer that the block issued before the reset has completed, because an old descriptor
write-back could otherwise land over the zeroes. The block shows no status
for this (open). Until one is added, software waits after ``core_rst_n``
falls for the memory system's worst-case time to complete 32 outstanding
reads and 32 outstanding writes of this port, a bound that the memory
system must supply.

Chunk
~~~~~

A chunk is one INCR burst of four 32-byte beats at a 128-byte aligned
address. Bits [223:0] of beat k hold the k-th ray appended to the chunk.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [251:224]
     - Successor pointer
   * - 0
     - [255:252]
     - Valid mask: bit k is 1 when beat k holds a ray. For f rays, bits 0 to f-1
   * - 1
     - [239:224]
     - Node ID
   * - all
     - other bits above 223
     - 0

In a chunk with fewer than four rays, the ray bits of the beats that hold
no ray are 0. Beat 1 carries the node ID in every chunk.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [27:0]
     - Head pointer: the oldest chunk of the list
   * - [59:32]
     - Tail pointer: the reserved chunk, allocated and not yet written
   * - [79:64]
     - Count: chunks from head up to, not including, the tail
   * - [96]
     - Valid
   * - others
     - 0

A descriptor whose valid bit is 0 is a list that was never used, whatever
its other bits hold. Descriptors are read
and written as one beat at the 32-byte aligned address
``DESC_BASE`` + 32 x (node / 2). The descriptor of an even node is in bytes
0 to 15 of the beat, that of an odd node in bytes 16 to 31. A write-back
strobes only the 16 bytes of its descriptor.

Chunk allocation
~~~~~~~~~~~~~~~~

After a core reset the allocator hands out fresh chunks in order from
``POOL_BASE``. A chunk is freed once its four beats have been read back.
Freed pointers are used again before fresh ones. Once 240 freed pointers
are held on chip, further ones are written to the free ring, eight to a
beat, and read back one beat at a time when fewer than 32 are held and the
fresh chunks are used up. A ring beat is read back only after its write has
been acknowledged. ``POOL_BASE``, ``POOL_CHUNKS``, ``RING_BASE`` and
``RING_LOG2`` take effect when written after a core reset, up to the first
pointer handed out, and are then ignored until the next core reset. The
ring therefore never moves while it holds pointers. These registers read
the value last written, whether or not it took effect.

Every list used since the core reset keeps one pointer, its reserved tail,
even when it holds no ray, and every chunk that holds rays keeps its pointer
until it has been read, however few rays it holds. The one exception is a
flush from a starved allocator (see Flush). An opening needs two
pointers on hand. ``POOL_CHUNKS`` must therefore exceed the number of nodes
used since the core reset plus the most chunks that hold rays at one time,
open, waiting to be written or in memory. Otherwise openings hold and
``STATUS.STARVED`` is set. Freed pointers on their way back to the
allocator (up to 36 after chunk reads and 8 in a spill beat) delay openings
but are not lost. The reset value of ``POOL_CHUNKS`` equals the number of
nodes, so it is too small once every node has been used.

AXI4 traffic
------------

.. list-table::
   :header-rows: 1

   * - Transfer
     - Channel
     - ID
     - Length
     - Strobes
   * - Chunk write
     - AW, W
     - 0
     - 4 beats
     - all
   * - Descriptor write-back
     - AW, W
     - 1
     - 1 beat
     - the descriptor's 16 bytes
   * - Free-ring spill
     - AW, W
     - 2
     - 1 beat
     - all
   * - Chunk read
     - AR
     - 0
     - 4 beats
     -
   * - Descriptor fill, flush sweep
     - AR
     - 1
     - 1 beat
     -
   * - Free-ring refill
     - AR
     - 2
     - 1 beat
     -

The block never issues ID 3. It relies on AXI4 ordering only within one ID.
W beats follow their AW in order. It accepts a response on B and R in every
cycle unless it is in reset, and expects the slave to accept up to 32
outstanding reads and 32 outstanding writes. No chunk is written twice while
it is in a list, and a chunk is read only after its write response has
returned.

Any response other than OKAY on R or B, EXOKAY included, is an error. It
is never used as data and frees no pointer. It sets ``STATUS.RD_ERROR`` or
``STATUS.WR_ERROR`` and the matching ``IRQ_STATUS`` bit, and the block
stops as after a mem reset. Within 10 ``core_clk`` cycles after the error
response is accepted on the AXI4 port, both bits are set and
``append_ready`` and ``drain_valid`` are 0. An error on beat 0 or 2 of a
chunk read is acted on together with the next beat, so for it the time
counts from that beat. Transfers already queued toward the AXI4 port may
still be issued after the error. Their responses are accepted and not used,
but an error among them still sets its ``STATUS`` and ``IRQ_STATUS`` bits.

Registers
---------

The registers sit on the AXI4-Lite port at byte offsets. Accesses are 32
bits wide, ``wstrb`` is ignored and every response is OKAY. An unmapped
address reads 0 and ignores writes, and so do the bits outside the listed
fields. A write takes effect, and its B response is offered, on the
``cfg_clk_out`` edge after the one at which its AW and W are both accepted,
or after the one at which the B response of an earlier write is accepted,
whichever is later. Configuration registers may be changed only while no
list holds rays and no flush runs.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x524C4D01
     - Block identity and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``FLUSH``: writing 1 starts a flush. Reads 1 while it runs
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``FLUSH_BUSY``, bit 1 ``MEM_RESET`` (a mem reset was seen), bit 2 ``RD_ERROR``, bit 3 ``WR_ERROR``, bit 4 ``STARVED`` (the allocator has fewer than the two pointers an opening needs, and none can come). Bits 1 to 3 are cleared only by a core reset
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One bit for each bit of ``IRQ_STATUS``
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Bit 0 flush done, bit 1 mem reset, bit 2 read error, bit 3 write error. ``irq`` is 1 while any enabled bit is 1, and follows a write of ``IRQ_ENABLE`` or ``IRQ_STATUS`` within two ``cfg_clk_out`` cycles of the edge at which the write takes effect. A write of 1 to a bit also clears an event of that bit that comes no later than one ``core_clk`` cycle after that edge
   * - 0x014
     - ``DRAIN_THRESHOLD``
     - RW
     - 4
     - Bits [15:0], chunks. Values below 4 act as 4
   * - 0x018
     - ``DESC_BASE_LO``
     - RW
     - 0
     - Address bits [31:20] in bits [31:20]; bits [19:0] read 0. Takes effect up to the first descriptor read after a core reset, then is ignored until the next core reset
   * - 0x01C
     - ``DESC_BASE_HI``
     - RW
     - 0
     - Address bits [39:32] in bits [7:0]. Takes effect as ``DESC_BASE_LO``
   * - 0x020
     - ``POOL_HI``
     - RW
     - 0
     - Chunk address bits [39:35] in bits [4:0]
   * - 0x024
     - ``POOL_BASE``
     - RW
     - 0x0002000
     - First fresh chunk pointer, bits [27:0]
   * - 0x028
     - ``POOL_CHUNKS``
     - RW
     - 0x0010000
     - Number of fresh chunks, bits [27:0]
   * - 0x02C
     - ``RING_BASE_LO``
     - RW
     - 0x01000000
     - Address bits [31:12] in bits [31:12]; bits [11:0] read 0. Takes effect up to the first pointer handed out after a core reset, then is ignored until the next core reset
   * - 0x030
     - ``RING_BASE_HI``
     - RW
     - 0
     - Address bits [39:32] in bits [7:0]. Takes effect as ``RING_BASE_LO``
   * - 0x034
     - ``RING_LOG2``
     - RW
     - 16
     - Bits [4:0], ring size as a power of two, 8 to 24. Takes effect as ``RING_BASE_LO``
   * - 0x038
     - ``RING_FILL``
     - RO
     - 0
     - Bits [24:0], entries in the free ring, eight for each beat spilled and not yet read back
   * - 0x03C
     - ``FLUSH_NODES``
     - RW
     - 0x10000
     - Bits [16:0]. A flush sweeps nodes 0 to ``FLUSH_NODES`` - 1 of the descriptor table. A flush drains every list only when ``FLUSH_NODES`` is above every node that holds rays
   * - 0x040
     - ``APPENDS``
     - RO
     - 0
     - Rays accepted, modulo 2^32
   * - 0x044
     - ``DRAINS``
     - RO
     - 0
     - Rays drained, modulo 2^32
   * - 0x048
     - ``MISSES``
     - RO
     - 0
     - Descriptor misses, modulo 2^32. Every miss counts, including a list's first append, a miss served from the kept write-back copy and a flush touch that misses
   * - 0x04C
     - ``CHUNK_WRITES``
     - RO
     - 0
     - Chunk writes issued, modulo 2^32
   * - 0x050
     - ``CHUNK_READS``
     - RO
     - 0
     - Chunk reads issued, modulo 2^32

A counter read returns the count just after the ``cfg_clk_out`` edge at
which its AR is accepted. ``APPENDS`` and ``DRAINS`` then include every
handshake before that edge. ``CHUNK_WRITES`` and ``CHUNK_READS`` count a
transfer when it is queued toward the AXI4 port, before its AW or AR is
presented.

Flush
~~~~~

Writing 1 to ``CONTROL.FLUSH`` starts a flush. Appends can still be
accepted on the first three ``core_clk`` edges after the ``cfg_clk_out``
edge at which the write takes effect (see Registers). From the next edge
``append_ready`` is 0 until the flush ends. The flush closes
every open slot, drains every list held in the cache, then reads the
descriptors of nodes 0 to ``FLUSH_NODES`` - 1 from memory and drains each
list with chunks. It ends when every ray appended before it to a node below
``FLUSH_NODES``, or to a list that the cache holds once the open slots are
closed, has left on the drain port and every write has been acknowledged.
``FLUSH_BUSY`` then falls and ``IRQ_STATUS`` bit 0 is set. Rays of other
lists stay in memory and drain only once their list is back in the cache or
a later flush sweeps its node. Writing ``FLUSH`` while a flush runs has no
effect. A flush also ends from a starved allocator. The open slots are closed
while the opening that waits for pointers is held, and their chunks drain
and free pointers. A tail is given up whenever, during that close step, an
opening or the install of a never-used list waits for pointers and the
allocator has fewer than two with none on their way back, even if chunks of
cached lists are still to be read. Cached lists that hold no ray and are not
being drained give up their reserved tails in turn, one at a time. Only the
list of the waiting opening keeps its tail, so the lists of the appends held
behind it can give theirs up too. Such a list reads as never used and takes a
new tail at its next append, which can be one of those held appends or a ray
waiting at the append port. The held lists then open and are flushed in
turn, and the table sweep reaches the lists out of the cache.

The pointers of lists out of the cache do not come back during that step.
A list leaves the cache only when a fill evicts it from a set of four cached
lists, so at least four pointers always belong to cached lists or to the
allocator. A flush from a starved allocator therefore ends whenever
``POOL_CHUNKS`` is 3 or more. A smaller pool lets no list open. Starving is
possible only below the sizing rule under Chunk allocation, and software
avoids it by keeping ``POOL_CHUNKS`` to that rule.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back appends to one list
     - Accepted one a cycle with no bubble, kept in append order
   * - An append that opens a slot while a stream drains that list
     - Both complete. The stream updates only the head and subtracts one from the count for each chunk it has read. The append updates only the tail and adds one. Neither overwrites the other's field
   * - Two or more lists in one cache set
     - Up to four share the set. A fifth takes an invalid way if the set has one, otherwise the first way that no stream holds, searched from a replacement counter that all sets share and that moves on every install. Streams hold at most three ways of a set, so a miss can always evict
   * - A chunk read against its write
     - A chunk is read only after its write response. A stream that reaches a chunk still open in a slot ends there. One that reaches a chunk waiting to be written waits
   * - A descriptor fill against its write-back
     - The write-back is kept on chip until its response returns. A miss on that node takes the kept copy and issues no read
   * - A free-ring refill against a spill
     - A refill reads only ring beats whose spill write has been acknowledged
   * - A flush during traffic
     - Appends stop while the flush runs. Rays accepted before it drain. Rays offered during it are accepted after it ends
   * - A count at its maximum
     - An append that would take a list past 65,535 chunks waits. Each chunk that a stream reads lowers the count by one after its four beats are in, which releases the wait
   * - Stream ends and appends on one descriptor word in the same cycle
     - Both field updates are applied to the newest copy, in either order

Resets
------

``core_rst_n`` resets the core and cfg domains, ``mem_rst_n`` the AXI4
side. Each asserts asynchronously and is released inside the block on the
clock of its domain. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n`` alone
     - 9 ``core_clk`` cycles
     - Every list, slot, descriptor, pointer and counter on chip is lost. ``append_ready``, ``drain_valid``, ``irq`` and every AXI4-Lite ``ready`` and ``valid`` output fall at once. ``cfg_clk_out`` stops low. The mem side sees the reset through a two-stage synchronizer, so a new AW or AR can still be presented on the first two ``mem_clk`` edges after ``core_rst_n`` falls. An AW or AR already presented stays valid until accepted, the W beats of a burst whose AW was sent are completed, and responses are accepted and discarded. No new AW or AR is issued until every transfer from before the reset has its B or last R beat. Software must zero the descriptor table afterwards, with the wait given under Memory layout
   * - ``mem_rst_n`` alone
     - 10 ``mem_clk`` cycles
     - Every AXI4 transfer in flight is lost and every AXI4 ``valid`` and ``ready`` output falls at once. The core side stops until the next core reset. Within 6 ``core_clk`` cycles after ``mem_rst_n`` falls, ``STATUS.MEM_RESET`` and ``IRQ_STATUS`` bit 1 are set and ``append_ready`` and ``drain_valid`` are 0, and no AXI4 transfer is issued until the next core reset. A mem reset that asserts before ``core_rst_n`` rises, or no more than 3 ``core_clk`` cycles after, is part of a joint reset and does not stop the block. One that asserts 6 or more cycles after ``core_rst_n`` rises stops it, and one in between may do either
   * - Both
     - Each its own length
     - The block starts empty

After ``core_rst_n`` rises, ``append_ready`` rises within 16 ``core_clk``
cycles, provided the AXI4 side is out of reset, and ``cfg_clk_out`` restarts
within 8 cycles. ``cfg_clk_out`` restarts while the core and cfg domains
are still in reset, and the AXI4-Lite ``ready`` and ``valid`` outputs stay 0
on those first edges. The port accepts a transfer on the first
``cfg_clk_out`` edge at which its ``ready`` outputs are 1.
