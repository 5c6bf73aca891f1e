Murphi models
=============

The list protocol is checked in two Murphi models, run with rumur. The
message model covers the traffic between the block and memory, and the
pipeline model covers the append pipeline cycle by cycle. Both are explicit
state searches at the smallest sizes at which requests collide, so a pass
says nothing about behaviour that needs more lists, ways or pointers than
the model has. ``make model`` runs both (outside CI) and writes its logs
to ``build/model``.

Message model
-------------

``model/murphi/messages.m`` models the chunk writer, the pending-write
table, one drain stream, the descriptor cache with its victim table, the
chunk allocator with its free ring, the two crossings, the mem side and an
AXI4 memory. Every step is one message moving one hop. The memory completes
the oldest request of an ID, in any order across IDs, and reads are not
ordered against writes, so a read can return the value from before an
unacknowledged write. Memory keeps its contents across both resets.

A core reset clears the core state and both halves of every crossing. The
mem side counts the requests that were already on AXI4 for each ID,
discards their responses and issues nothing new until the counts are zero.
Software zeroes the descriptor table after the reset. A mem reset drops
every transfer in flight and stops the core until the next core reset.
Every request carries the session it was issued in, and the core checks
that a response belongs to the current session and to a request it is
waiting for. A message that the receiving state does not expect fails an
assertion.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Ownership
     - Every pointer is fresh, free, reserved as a list's tail or linked in exactly one list. The allocator hands out only free pointers, an opening takes only its own list's reserved tail, a chunk is written once while linked and freed only after its read
   * - Data
     - A fill returns the newest descriptor, and a copy taken from the victim table is the newest
   * - Order
     - Each list keeps the chunks it linked in append order, and a stream must read exactly the oldest one, with the node ID of its list
   * - Read after write
     - A chunk is read only after its B. A refill returns exactly the pointer spilled to that entry
   * - Progress
     - A liveness property (every request answered, every list drained) is written but switched off in ``make model``, see below

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
   * - Lists
     - 2 (symmetric)
   * - Chunk pointers
     - 3
   * - Free pointers kept on chip before a spill
     - 0
   * - Free ring entries (one pointer each)
     - 1
   * - Chunk queue, victim table
     - 2 each
   * - Crossing depth, outstanding AXI4 requests per channel
     - 1 each
   * - Drain streams
     - 1

Pipeline model
--------------

``model/murphi/pipeline.m`` advances A0 to A4 by one core cycle per step.
The step also takes the inputs of that cycle: the node offered on the
append port (or none), whether a fill returns, whether the allocator
prefetch holds two pointers, whether the chunk writer frees the oldest
parked line, and a stream action (start, one chunk read, end). Three lists
share one set of two ways. A stream may pin one way. The stalls are exactly
these.

- A descriptor miss holds A0 to A3 until the fill is written. The held
  append and the appends behind it read their set again.
- An empty allocator prefetch, an opening append at the maximum count or a
  full write buffer holds A0 to A3. The count is taken from the newest copy
  in every held cycle.
- No free bank line holds A0 and A1. A2 takes a bubble, and A2 to A4 move
  on, so a line riding to the chunk queue still parks.
- With as many slots as lines, the line hold applies only to an append that
  needs a line. A held miss whose victim is open parks the victim's line
  first, as a bubble that rides A2 to A4, and opens the freed entry once a
  line is back.

A slot entry keeps its list after its chunk closes and records the way that
holds the list's descriptor when an opening commits, so the next opening
reads that way only. An eviction marks an opening of the old list that is
still in A2 or A3 lost, and a lost commit records nothing.

Descriptor updates are field operations in a write buffer with one merging
entry per way. The buffer drains on a cycle without a way read or fill. The
A2 tag compare and copy use the newest copy, which is the way word with
the buffered operations applied. A stream's count decrement and head write
enter the buffer in the cycle they happen.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Append order
     - Every ray reaches A4 in the order accepted for its list, and a parked line holds its rays in order
   * - Chunk chain
     - Each parked chunk has the C that the list's previous chunk named as S, and an opening never uses pointer 0 (the all-zero fill)
   * - No field lost
     - Head, tail and count at every write-back and at every stream pin equal the reference copy, which applies each field update once
   * - Count hold
     - A count hold is asserted only while the newest count is at the maximum
   * - Streams against misses
     - A fill always finds a way that no stream holds
   * - Recorded way
     - A commit records a way only in an entry of its own list, and a read of the recorded way never misses a cached list
   * - Line pool progress
     - While the pool is empty, nothing is queued and the front hold is off, the oldest riding line moves one stage or parks in every cycle, or a new one starts to ride. Otherwise the pool never refills

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
   * - Lists in one set, ways
     - 3, 2
   * - Ways a stream may pin, streams
     - 1, 1
   * - Slots, bank lines, chunk queue
     - 1, 2, 2 (2, 2, 2 in the second run, where every line can be open)
   * - Rays that close a chunk
     - 2
   * - Maximum count
     - 2
   * - Pointers, ray sequence numbers
     - 3, 2 (modulo)

Runs
----

``make model`` took 6 min 52 s on four threads on commit dc538f7, after the
line-pool hold changed (the figures below come from that run). With several
threads a bounded search can count a few percent more or fewer states from
run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Search
     - States
     - Time
   * - Message model without resets
     - complete
     - 33,375,321
     - 138 s
   * - Message model with core and mem resets
     - 60 steps deep
     - 5,629,706
     - 28 s
   * - Pipeline model, one slot and two lines
     - 18 cycles deep
     - 4,328,723
     - 145 s
   * - Pipeline model, two slots and two lines
     - 14 cycles deep
     - 1,921,414
     - 70 s

A bounded search checks every behaviour up to that depth and nothing past
it. The complete searches of the message model with resets and of the
pipeline model were stopped at five minutes without finishing, after 60
million and 17 million states with no error found, so both were cut to a
depth. Once A2 to A4 moved under the line hold, the pipeline model's search
to 20 cycles passed 11 million states without an error and was stopped at
15 minutes on two threads, so ``make model`` now runs it to 18. The two-slot copy is made
by ``make model`` with a sed of ``SLOTS``. The
liveness properties could not be proved at these sizes. Rumur had 32
million open constraints after the message state search and proved about
3,000 a second, so ``make model`` runs with ``PROGRESS`` false. A count hold
that never releases and a deadlock therefore show up only where a safety
assertion covers them.

Each check was seen to fail on a copy of the model with one fault planted.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Model
     - Failed check
     - Bench case
   * - A3 writes the whole word from its A2 copy
     - pipeline
     - stream pinned a lost head
     - ``murphi_head_lost.txt``
   * - A2 copy taken from the way without the buffered operations
     - pipeline
     - opening append used a stale tail
     - ``murphi_stale_tail.txt``
   * - Count hold from the A2 copy, never read again
     - pipeline
     - count hold without the list at its maximum
     - ``murphi_count_hold.txt``
   * - Streams pin every way of the set
     - pipeline
     - miss finds every way pinned
     - ``murphi_pin_all_ways.txt``
   * - All-zero fill installed without a pointer
     - pipeline
     - opening chunk at pointer 0
     - ``murphi_first_append.txt``
   * - Fill issued while the victim table holds the node
     - messages
     - fill returned a stale descriptor
     - ``murphi_fill_victim.txt``
   * - Refill of an entry whose spill is unacknowledged
     - messages
     - refill returned an entry that was not spilled
     - ``murphi_refill_unacked.txt``
   * - Stream reads a chunk that waits for its B
     - messages
     - read of undefined memory (the chunk was never written)
     - ``murphi_read_before_b.txt``
   * - Table zeroed while old transfers are in flight
     - messages
     - fill returned a stale descriptor
     - ``murphi_zero_before_quiet.txt``
   * - Core reset clears only the core half of the request crossing
     - messages
     - response of a request from before the core reset
     - ``murphi_reset_crossing.txt``
   * - Mem side passes responses of old requests to the core
     - messages
     - response of a request from before the core reset
     - ``murphi_reset_crossing.txt``
   * - Line hold that also stops A2 to A4 (``murphi_line_hold.sed``)
     - pipeline, one slot
     - line pool hold stops the line that would refill it (after 6 cycles)
     - ``murphi_line_hold.txt``
   * - Opening that waits for a line without evicting first (``murphi_early_evict.sed``)
     - pipeline, two slots
     - line pool hold stops the line that would refill it (after 7 cycles)
     - ``murphi_early_evict.txt``
   * - Eviction that leaves an opening of the old list in A2 or A3 unmarked (``murphi_lost_mark.sed``)
     - pipeline, one slot
     - commit records a way in an entry of another list (after 6 cycles)
     - ``murphi_lost_mark.txt``

``make model-selftest`` applies the last three faults from ``tests/cases``
and passes only when each fails with its message.

Rules for the specification
---------------------------

The models need the following rules, which the specification now states.

- After a core reset, software may zero the descriptor table only once the
  AXI4 side has completed or discarded every transfer issued before the
  reset. Otherwise a late descriptor write-back lands over the zeroes and a
  later fill returns a descriptor whose pointers the fresh pool hands out
  again. The block needs a way to show this (a status bit, or
  ``append_ready`` held low until the mem side's counts are zero together
  with a rule for software).
- The mem side issues nothing new while any discard count is non-zero.
  Discarding by count is correct because AXI4 returns the responses of one
  ID in order.
- The victim table can hold two write-backs of the same node. A miss takes
  the newest entry for its node, and a B on ID 1 retires the oldest entry.
  A copy taken from the table is installed clean.
- A fill that returns an all-zero descriptor is accepted at once and waits
  in the cache for an allocator pointer, since fills are always accepted.
- A parked line takes C and S from the line, written at A3, and not from
  the slot entry at eviction. A slot can be evicted two cycles after it
  opens, while its opening append is still in A3.
- A count hold compares the newest count in every cycle. A stream's
  decrement of the held list releases it in the next cycle.
- Streams pin at most one way fewer than the set has.
- The hold for an empty line pool stops only A0 and A1, because the pool
  refills only from lines that ride with A2 to A4 to the chunk queue. A hold
  that also stops A2 to A4 never releases once the pool empties with the
  queue empty, which the model reaches with one slot and two lines after
  six cycles.
- With as many slots as lines, the hold applies only to an append that
  needs a line, and an opening that must evict parks the victim's line
  before it waits. Otherwise every line can be open while the opening waits
  for the line that only its own eviction returns, which the model reaches
  with two slots and two lines after seven cycles.

Left out
--------

- Liveness at the sizes above, so deadlock freedom and the release of
  every hold are not shown, except through the assertions listed.
- Depth beyond 60 message steps with resets and beyond 18 pipeline cycles
  (14 with two slots).
- More than two slots, more than one open slot outside the two-slot run,
  slot pseudo-LRU beyond two entries, rotation and the chunk writer's
  reordering (memory holds rays in append order by assumption).
- The slot and line counts of the block. The two-line runs stand for the
  two cases of the line hold, fewer slots than lines and as many slots as
  lines, and the step from them to 40 to 64 slots and 64 lines is the
  argument in the plan, not a check.
- More than one drain stream in the message model, the read buffer, the
  drain tracker and its sweep, the drain threshold and the flush sequence.
  A flush sweep read is a fill and is covered as one. The tail release of a
  flush from a starved allocator is not modelled, so the ownership check
  does not cover a reserved tail given back to the allocator.
- AXI4 error responses, partial-beat strobes of descriptor write-backs
  (one descriptor per beat in the model), eight pointers per ring beat and
  resets that last several cycles (each reset is one step).
- The pointer query of the pipeline registers that carry an evicted slot
  (the message model parks a slot in one step).
- Counts above 3 chunks, so the 65,535 limit is modelled as 2.
- A lost opening is reached at one slot and two lines. A copy with an error
  at the lost marking failed after four cycles, on this model and on the
  model before the line-hold change, so the earlier note that it needs three
  lines did not hold. The two-slot run does not reach a lost opening to 14
  cycles (the same error, 1,634,025 states with no error), so the lost mark
  of an early eviction is not covered by the model.
- The pin table, the way replacement counter and the write-back of every
  valid way (there are no dirty flags).
