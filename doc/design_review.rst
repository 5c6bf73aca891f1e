Design review
=============

The plan was worked through with concrete cases before design work, and
again after the bank lines changed the append side. Rows 19 to 21 come
from the Murphi models. Rows 22 to 26 come from the cut of the append
side's cell count, which kept closed slot entries with their lists. Rows 31
to 35 come from the rework of the drain side for size. Each row below is a
failing case that was shown against the plan, with its fix and its cover.

A cover that names a bench run means that a probe count on commit fefec44
showed the run reaching the case, and the count is given with the run. A
cover may also name a Murphi model check, as ``doc/models.rst`` describes
it, a proof of ``make proofs`` or a flow run with a record in ``runs``. A case that no run reaches is
a listed miss. A cover still marked planned has no run or record yet.

Probe counts
------------

The probe modules in ``tests/cases/review_probes`` are bound into a debug
Verilator build of the bench. They count the condition of each row from
signals inside the RTL and print the counts when the run ends. We ran all
twelve runs on commit fefec44 with seed 1 and a core period of 1.111 ns,
using the ``models.sv`` that ``signoff run signoff/quire_rlm.toml --only
bench`` writes::

   tests/cases/review_probes/run_probes.sh build/probes \
     build/signoff/bench0/bench/models.sv

All twelve runs passed. We also ran seeds 2 to 4 of every run with the
same build (``obj/bench +verilator+seed+N +seed=N +test=NAME
+period_ns=1.111``). All 36 passed, and none reached the listed misses of
rows 21, 27, 35 and 37. A count shows only that the situation
occurred in that run and seed, and the bench's own checks judge the
outcome. Where a probe reads 0 in every run, the same terms with one
condition relaxed (another slot, two busy entries instead of three, any
refill) count in several runs, so the probe itself is live. Every count in
the table below is from this measurement. Where a cover changed in kind
since the reading on commit b495a60, the old figure is given with it.

The harness stopped building once the cache's ``a2_any_hit`` was replaced
by the control hits (commit 7c12752), and builds again from commit dc538f7.
Row 19's counts come from that commit with seed 1, with all twelve runs
passing at ``NUM_SLOTS`` of 40 and, on a copy of the sources, at 64. The
other rows keep their counts from fefec44.

Since commit 864014c, ``drain_stall`` starts its count hold from a list
that the bench places in its memory with 64,511 full chunks and a
descriptor as a write-back would have left it. The block then appends only
the last 1,024 chunks, so the covers of rows 2 and 18 no longer include
the counts of that list rising from 0, the chunk writes of its first
64,511 chunks or their allocation from the pool. The stream that releases
the hold reads planted chunks. The long list of row 33 is the planted one.

``make bench-long`` runs ``drain_stall`` with ``+from_empty``, which fills
the list from a zeroed table through the append port, outside CI and from
``make signoff``. On commit c3d20d2 with seed 1 it passed in 14.8 s of
simulation after an 18 min build. The appends stopped after 262,277 rays in
262,345 cycles, 5 past the maximum count, with 65,568 chunk writes and 33
chunks read while the drain was held, and the hold was released 80 cycles
after the drain restarted, after one chunk read. The whole run took 286,213
core cycles. The planted run of the same build took 28,173 cycles and
1.6 s, with 4,233 rays and 1,057 chunk writes before the hold.

``make model`` passed on commit b495a60 with two threads and a 900 s
time-out, with no error found in 33,375,321 states (messages, no resets),
5,284,543 (messages with resets, 60 steps) and 2,364,124 (pipeline, 20
cycles). After the line-hold change of row 19 it passed on commit dc538f7
with four threads, with its pipeline runs cut to 18 cycles at one slot and
14 cycles at two slots (figures in ``doc/models.rst``).

Mutant survivors
----------------

The sign-off mutant check passed on commit 15790d5 (26 of 30, 16 of 20 in
control logic) with eight survivors, and on commit b03857b with the same
draw (27 of 30, 16 of 20) with seven survivors that were argued here by
reasoning alone. The RTL change of commit edd7b00 moved the draw's numbers
and left one more survivor, mutant 10, which no run caught on commit
d18955c when we ran it through all twelve runs by hand. A full run of the
check on d18955c was stopped after 15 mutants, so its score there is not
measured. Counting the survivors it would be 26 of 30 and 16 of 20.

We reran the check on commit c3d20d2 with two cores (``signoff run
signoff/quire_rlm.toml --only mutants``), which has the bench phases below
and the RTL of d18955c, so the draw is unchanged. It caught 27 of 30 (one
more proved equivalent and one set aside by the tool) and 16 of 20 in
control logic, and every run passed with no mutant on. Its survivors are
mutants 10, 25 and 30 of the whole draw and 93, 102, 105 and 106 of control
logic.

The two bench phases add 13,579 core cycles to ``slot_thrash`` and 12,293
to ``desc_thrash``, so the twelve runs take 329,283 cycles instead of
303,411 (``signoff run --only design,bench`` on commits d18955c and
4b06be3, both passing). The runs' wall time was 24.0 s before and 21.9 s
after on a loaded machine, so the cost, about one second by our own
back-to-back runs of the two runs, is below the noise of a single check.

We ran the check again on commit 61e9362 with two cores (``signoff run
signoff/quire_rlm.toml --only mutants -j 2``, 1,140 s). Its RTL differs
from that of c3d20d2 only in comments and an elaboration check, and the
mutants kept their numbers. It caught 28 of 30 (one proved equivalent and
one set aside by the tool) and 16 of 20 in control logic, and every run
passed with no mutant on. Mutant 10 now fails ``smoke``. The survivors are
mutants 25 and 30 of the whole draw and 93, 102, 105 and 106 of control
logic. No bench phase was added for 102 or 106, for the reasons in their
rows, so the bench is unchanged. ``signoff run --only design,bench -j 2``
passed on 61e9362 (17 of 17 bench items in 120 s) with 335,367 core cycles
over the twelve runs. The 6,084 cycles above the 329,283 of 4b06be3 are the
phase that ``smoke`` gained for mutant 10. The check run again on commit
98fa137, which changes only documents, gave the same scores and survivors
(1,164 s).

For those two rows we built a copy of the sources in which a plusarg
selects the mutant and the tracker prints its takes, releases, evictions,
inserts and the cycles in which a round's winner is owned. We ran
``tracker_drop``, ``desc_thrash``, ``slot_thrash`` and ``smoke`` with seed
1, and ``desc_thrash``, ``slot_thrash``, ``smoke``, ``workload``,
``drain_stall`` and ``flush`` with seeds 2 to 6, each without a mutant and
with each of the two. All 102 of these runs passed. Run by run, the printed
lines were the same with and without the mutant, except for ``desc_thrash``
with seed 6 and mutant 106. A second build of the copy takes the entry from
a plusarg as well. We applied each change to each of the 32 entries in turn
and ran ``desc_thrash`` with seeds 1, 4 and 6, and ``slot_thrash``,
``smoke`` and ``flush`` with seed 1. All 384 runs passed, as did the six
without a change. The eviction change altered no printed line at any entry,
and the owned-flag change altered the printed figures in six runs (entries
8, 10, 12 and 19).

The proofs run with ``make proofs`` (``scripts/mutant_proof.sh``, with the
checks under ``formal``). Each adds a check to a copy of one module and
proves it with PDR from a start of zeros under any inputs. The check asserts
that the value which the mutant changes equals its changed form in every
reachable state, so the mutant follows the module's own trajectory and
changes no output. Each proof was seen to fail on a bad check of the same
module (``make proofs-selftest``). A proof of ours does not replace a
survivor in the sign-off count.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Place
     - Outcome
   * - 12
     - ``chunk_allocator``, bit 26 of spill entry 1 stuck at 0
     - Caught on commit 15790d5. The ``free_ring`` pool straddles pointer
       0x8000000, so every upper pointer bit is seen at 0 and at 1, and the
       spill beat check finds an entry outside the pool
   * - 31
     - ``slot_table``, bit 0 of ``victim_rot + victim_fill`` stuck at 1, so
       an entry that takes an evicted list starts at an odd bank
     - Caught by ``slot_thrash``, which now ends with the
       ``victim_rotation`` phase from a fresh start. Forty lists of one ray
       hold the slots, and cached lists then open again 24 cycles apart,
       half with one ray and half with four. A four-ray opening must get
       its victim's chunk written within half a cycle on average of a
       one-ray opening, because the first three rays of the new list go to
       the banks after the victim's ray. Seed 1 gives 15.00 and 15.19
       cycles (10 and 16 evicting openings), and the phase alone with seeds
       2 to 4 differs by 0.25 at most. The mutant starts the new list at the victim's bank,
       and ``slot_thrash`` fails with a difference of 1.35 cycles (14.90 and
       16.25) in the check's own build
   * - 102
     - ``drain_tracker``, way compare of the eviction hit of entry 25 stuck
       at 0, so entry 25 never sees an eviction
     - Open, still a survivor on commit 61e9362. An eviction matters to an
       owned entry only between the stream's take and its pin, because a
       pinned way is never evicted. The victim is chosen in the cycle
       before the install and no pin is granted in between, so the stream's
       pin then asks for the list just installed in that way. Whether the
       stream then drains that list, ends at once below the threshold or is
       refused and drops the entry, the design and the mutant do the same,
       since the release matches the entry by set and way. Until its release
       the design holds the new list unowned and the mutant holds it owned,
       and an offer of it in between is taken by the stream compare and
       starts nothing. The release clears the flag in both. An install of
       count 0 leaves one difference, the entry index, since the design
       frees entry 25 and enters the list again at its first count in the
       lowest free entry. We found no output that depends on it, so no
       phase was written. In the traced runs an install evicted an owned
       entry three times, all in ``desc_thrash`` with seed 4 (entries 7, 10
       and 13), and never entry 25. The ``tracker_drop`` phase that now ends
       ``desc_thrash`` covers the other polarity, a way compare stuck at 1,
       which drops a tracked list at every install in its set. It fails on
       that change in a copy of the sources (node 0x140 drained 242 cycles
       after the threshold fell, against 150, where the design takes 49),
       and it does not catch mutant 102
   * - 30, 93
     - ``drain_tracker``, the write that clears ``entry_valid`` on an
       eviction alone (entry 15 written to entry 14, entry 1 disabled)
     - Proved equivalent (``evict_clear_moved`` and
       ``evict_clear_dropped``): the write is never enabled. The proof
       feeds the tracker through ``formal/drain_tracker_events.sv``, where
       every eviction comes with a count event of the same set and way.
       That pairing follows from the wiring (the cache registers
       ``way_evict_*`` from the same install, set and victim way that it
       hands to the count array, which registers its write to the tracker
       in the same cycle) and from the assertion in ``count_array`` that an
       install never meets an increment, which the bench checks and no
       proof covers. The bad check, entry 25's eviction hit without its way
       compare, fails. Its counterexample cannot be replayed,
       because the witness names the tracker's arrays differently from the
       model, so the selftest reads PDR's own verdict there
   * - 105
     - ``flush_sequencer``, ``window_open`` stuck at 1
     - Proved equivalent (``window_open``). The bad check, ``window_good``
       read as 1 in the quiet term, fails with a trace of 20 cycles
   * - 25
     - ``clk_mux`` of the cfg root, B2 of the AND-OR cell stuck at 0
     - Proved to change nothing in functional mode (``cfg_mux``, with
       ``test_mode`` tied low). The same check fails with ``test_mode``
       free: in shift mode the mutant stops the cfg root clock, so the cfg
       flops never shift. ``make scan-sim-cfg-mux`` ties B2 low in the
       netlist of the scan shift simulation and expects that: on the
       placed database of trial_8 the cfg chain (253 flops) stayed unknown
       after 2,072 edges, where the unchanged netlist passed on all 16
       chains
   * - 106
     - ``drain_tracker``, owned flag of entry 8 ignored in the offer check
     - Open, still a survivor on commit 61e9362. It is not equivalent. When a
       round names entry 8 while a stream owns it, the tracker offers it, and
       the streams take the offer by their compare and start nothing, which
       spends the round. A round names an owned entry when its scan read the
       entry before the take, so the take is then one to thirteen cycles old.
       A release in that round changes the outcome in two ways. After a
       release without a drop the design offers the entry again at once, and
       the mutant, whose offer was taken early in the round, waits for the
       next one. Such a stream must end within about eleven cycles of its
       take, which only a pin below the threshold does, and the offer made
       again then pins below the threshold too, unless the count or the
       threshold moved in those few cycles, so no ray moves earlier in the
       design. After a drop, the mutant's offer, formed in the release cycle
       while the entry is still valid, starts a stream on the list just
       dropped, and its pin is refused again unless another pin of the set
       was freed in those few cycles. In that case the mutant drains the list
       sooner than the design, which waits for its next count write or the
       sweep. Neither direction gives a difference that a bench phase could
       place and judge without reaching inside the block. In the traced runs
       entry 8 was an owned round winner in 380 rounds and was released in 4
       of them, all drops. ``desc_thrash`` with seed 6 reaches the drop case,
       and the extra pin is refused again. The check's own build
       (``+signoff_mutant=106``) and our copy both print that the fifth list
       of set 0x10 was taken in 48 cycles, against 42, and 35,223 cycles in
       all, against 36,489, and the run passes. A PDR search for the
       module-level difference was stopped after 15 minutes without a result
   * - 10
     - ``count_array``, bit 5 of the hold queue's set compare stuck at 1 in
       the forwarding of a write to a queued decrement
     - Caught by ``smoke`` in the check on commit 61e9362 (new with
       commit edd7b00, caught by ``slot_thrash`` before). A decrement
       queued for set s takes the count of a write to set s with bit 5
       inverted and the same way, which corrupts that list's count.
       ``smoke`` drains six lists whose sets take both values of bits 0 to
       6 while decrements wait behind descriptor misses

The line-pool change of row 19 moved the timing of ``slot_thrash``, which
had caught mutant 10 (``count_array``, bit 5 of a queued decrement's set
stuck at 1 in the write bypass) on main by chance, and the check on commit
dc538f7 caught 26 of 30. ``smoke`` now drains six lists while their
openings wait behind descriptor misses, which puts a decrement in the hold
queue while its own list's count is written. The check on commit b047444
caught 27 of 30 and 16 of 20 with the seven survivors above, and mutant 10
fails ``smoke``.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - An opening append reads a way word, a stream ends on the same list
       two cycles later and writes the new head, and the append then writes
       back the whole word with the old head. Drained chunks drain again.
     - serious
     - Every descriptor update is a field operation on the newest copy,
       merged in the write buffer. Stream ends join the A2 correction.
     - ``slot_thrash`` (a stream end on the opening's way while the
       opening was held in A3, twice, once in its commit cycle),
       ``desc_thrash`` and ``core_reset`` (twice each, both in the first
       cycle at A3 and in the commit cycle), ``flush`` and
       ``drain_stall`` (once each). An end while the opening is in A2
       comes in ``slot_thrash``, ``desc_thrash`` and ``mem_reset``
       (twice each). ``pipeline.m`` no-field-lost check
   * - 2
     - An opening append to a list at 65,535 chunks holds at A3 with the
       count it read. A stream lowers the count, but the held append never
       sees it, so the block deadlocks, or the count wraps to 0.
     - serious
     - A held append re-reads its count from the newest copy in every cycle.
     - ``drain_stall``, which holds one list at 65,535 chunks for 4,978
       cycles with the opening in A3 and needs a chunk read of the
       restarted drain to release it (released after one read, 80 cycles
       after the restart). The list starts planted at 64,511 chunks.
       ``pipeline.m`` count-hold check, with a maximum of 2
   * - 3
     - A slot with rotation 1 holds rays a to d in banks 1, 2, 3, 0. The
       chunk is written in bank order with no rotation in its header, so the
       list drains d, a, b, c.
     - serious
     - The chunk writer undoes the rotation, so memory holds rays in append
       order and the mask marks beats 0 to f-1.
     - ``slot_thrash`` (1,511 chunks parked with a rotation, 34 of them four
       rays at rotation 1)
   * - 4
     - The first append to an unused node takes the zero tail of an all-zero
       descriptor as its chunk address. Every new list writes the pool base
       and the lists cross.
     - serious
     - A fill that returns an all-zero descriptor takes a fresh address for
       head and tail before the miss hold releases.
     - ``smoke`` (130 all-zero fills took a fresh pointer)
   * - 5
     - A dirty write-back waits behind chunk writes while a miss on the same
       node reads memory at once and gets the old tail, so a chunk is written
       twice and the list is cut. A ring refill can overtake its spill the
       same way.
     - serious
     - A write-back stays in the victim table until its B response, and a
       miss on that node takes the table's copy. A refill reads only
       acknowledged ring beats.
     - ``desc_thrash`` (35 misses took the victim table's copy).
       ``free_ring`` holds back the B responses of its ring spills, then
       uses the pool up again, so the refill found only unacknowledged
       beats in the ring (once) and read them after their B returned
       (69 refills in the run). ``messages.m`` checks the victim
       copy and the refill
   * - 6
     - A list reaches the threshold while the tracker is full of larger
       lists, then its appends stop. It gets no further count write and
       waits for a flush while every stream is idle.
     - serious
     - A sweep of the count array on idle read cycles refills the tracker,
       all 1,024 lists in about 256 cycles.
     - ``workload`` (920 count writes refused by a full tracker, and 147
       sweep inserts of a refused list, 140 of them before the flush)
   * - 7
     - A core reset clears the core write pointer of a crossing in one edge.
       The mem side keeps its read pointer, reads stale entries and issues
       stale bursts whose responses retire new writes. A mem reset is the
       mirror case.
     - serious
     - Each reset has a synchronizer in both domains. Both halves of every
       crossing are cleared and hold valid and ready low until both domains
       are out of reset. The mem side counts requests in flight by ID,
       discards their responses and issues only whole bursts. As built the
       mem side counts reads and writes, not IDs.
     - ``core_reset`` (2 core resets with transfers in flight, 1 B and 2 R
       discarded), ``resets`` (8, with 24 B and 8 R discarded). Mem
       resets with transfers in flight in ``mem_reset`` (1) and
       ``resets`` (16). ``messages.m`` with resets, to 60 steps
   * - 8
     - The divider has a synchronous reset, so ``cfg_clk`` stops in reset and
       the cfg flops never see a reset edge. The registers and ``irq`` are
       unknown after reset.
     - serious
     - The divider is reset by the core reset synchronizer and restarts four
       core cycles before the core and cfg domains release, both on one cfg
       edge. ``cfg_clk_out`` stops during a core reset.
     - Every run's start and ``core_reset`` (cfg edges rise inside every core
       reset, 9 edges in 4 resets in ``core_reset``). Four-state reset
       simulation (``make reset-sim``) passes on the synthesized netlist of
       commit 2466c2f: 14 control outputs known over 64 core cycles
   * - 9
     - Each drained beat costs a write and a read on two single-port
       read-buffer macros. When two beats arrive in one cycle the egress
       reads nothing, and the cycle is lost for good.
     - serious
     - Beats are stored and read in pairs, one in each macro, alternating
       pair writes and pair reads, with a bypass while the ring is empty.
       Crossing entries are beat pairs.
     - ``workload`` (4,940 pairs arrived in a cycle that wanted a ring read),
       ``drain_stall`` (701)
   * - 10
     - The slot update runs from the slot registers back to themselves, so a
       clock offset cancels. It is estimated at 950 ps to 1.1 ns at SS
       against 1,076 ps.
     - serious
     - The victim is chosen a cycle ahead and registered, the A0 node
       register is replicated four times, and the loop may use SLVT. It must
       close at zero skew.
     - Placed timing at SS with ideal clocks (``runs/rtl_timing.rst``): the
       loop's worst path is +44.5 ps after the match moved to A0 (flow12,
       commit e5ad998). Not yet timed after the clock tree
   * - 11
     - A chunk read returns DECERR with zero data. The stream follows
       successor 0 into another list and frees a linked address. A SLVERR on
       B lets a stream read an unwritten chunk.
     - moderate
     - An error response uses no data, frees no address, sets a sticky
       status bit and ``irq``, and stops the block as after a mem reset.
     - ``axi_error`` (SLVERR on 4 chunk read beats, DECERR on a fill, DECERR
       and EXOKAY on chunk writes, SLVERR on a descriptor write-back).
       The block treats every code alike, but no run returns DECERR on a
       chunk read or SLVERR on a chunk write
   * - 12
     - With a threshold of 2 chunks, one-chunk streams load the way port to
       0.5 + 0.75 = 1.25.
     - moderate
     - The threshold is at least 4 chunks, and a flush ignores it. The load
       stays at 0.75 or below.
     - ``workload`` at threshold 4 (0.62 way operations per cycle that takes an
       append, at least one way busy in 39% of them). ``csr`` writes
       thresholds below 4, held at 4 for 21 cycles
   * - 13
     - The ways and count arrays in one column take 235.2 um of a 244.5 um
       core height and block M1 to M4 over most of it.
     - moderate
     - The ways form one column and the count arrays and 256x32 a second,
       with gaps of at least 10 um.
     - Floorplan check (10 um between macros of one column) passed in runs
       trial_1 and trial_2. It does not check which macros share a
       column. Congestion map (planned)
   * - 14
     - Appends to 40 lists in turn close 40 chunks in 40 cycles, while
       memory takes 3.6 core cycles a chunk. A flop chunk queue for the burst
       would need about 28,000 flops.
     - serious
     - Bank lines. A closed or evicted chunk parks in its line and only its
       record is queued. ``NUM_SLOTS`` below 64 leaves lines for parking. The
       descriptor write buffer holds the tail writes of a burst of openings.
     - ``workload`` (40 chunks parked in 40 cycles, up to 64 of 64 lines in use
       and 32 records queued, at most 7 buffer entries)
   * - 15
     - Four streams pin all ways of a set while clusters append what they
       drain. A miss in the set cannot evict, so appends hold and the
       streams wait for them, and both ports deadlock.
     - serious
     - Streams pin at most three ways of a set.
     - ``desc_thrash`` (12 misses with three ways of the set pinned, 27 pins
       refused at three). ``pipeline.m`` check that a miss never finds
       every way pinned
   * - 16
     - The core reset's synchronizer in the mem domain asserts
       asynchronously and hits live mem logic mid-update, which corrupts the
       counts of requests in flight.
     - serious
     - A reset's synchronizer in the other, live domain synchronizes
       assertion too. A crossing half is cleared only after the live side
       stops using it.
     - ``core_reset`` (2 core resets with transfers in flight, none right
       after a mem-side issue or response), ``resets`` (8, and 4 right after
       one).
       ``messages.m`` with resets, to 60 steps
   * - 17
     - ``cfg_clk`` restarts before the reset releases, and the registered
       AXI4-Lite ready still holds its value from before the reset, so a
       write is accepted on the first edge while the port is in reset.
     - serious
     - The ready and valid outputs of each port are gated low by the reset
       after their registers. The divider stops synchronously, only while its
       output is low.
     - ``core_reset`` (4 AXI4-Lite requests offered at cfg edges in reset, held
       off by the closed port), ``csr`` (3), ``resets`` (ready registers
       high behind the closed port at 62 cfg edges). Four-state reset
       simulation (``make reset-sim``) passes on the synthesized netlist of
       commit 2466c2f
   * - 18
     - A list's count falls only when its stream ends. A list at 65,535
       chunks holds every append until a stream has read all of them, about
       262,000 cycles.
     - serious
     - Each chunk lowers the count by one when its four beats are in. Only
       the head is written at the end.
     - ``drain_stall`` holds one list at 65,535 chunks with the drain
       stopped, and the hold is released after one chunk read of the
       restarted drain, while that stream still walks the list
   * - 19
     - The line-pool hold stops A4 too, so lines riding with closing or
       evicting appends in A2 to A4 cannot reach the chunk queue. If the pool
       empties while the queue and writer are empty, the hold never
       releases. At ``NUM_SLOTS`` of 64 an opening that must evict needs the
       line that only its own eviction returns.
     - serious
     - Fixed. The pool hold stops only A0 and A1, A2 takes a bubble, and A2
       to A4 move on, so a riding line always parks (commit 002b307). With
       ``NUM_SLOTS`` equal to the 64 lines, the hold applies only to an A1
       append that needs a line, and a held miss whose victim is open parks
       the victim's line first (commit edd7b00). The RTL before the fix
       already elaborated at 64, and failed ``smoke`` and ``slot_thrash``
       there with rays never accepted.
     - ``make model`` on commit dc538f7: pipeline model at one slot and two
       lines to 18 cycles (4,328,723 states) and at two slots and two lines
       to 14 cycles (1,921,414 states), no error. Its line-pool progress
       check fails on the old hold after 6 cycles and without the early
       eviction after 7 (``make model-selftest``).
       ``make slot-sweep`` on commit b047444: all twelve runs pass at 40, 48,
       56 and 64, with append rates of 1.0000 at every size, drain rates of
       0.9964, 0.9964, 0.9964 and 0.9962, and 41,230, 41,230, 41,230 and
       41,484 ``workload`` cycles. A run at 62 passed as well (0.9964).
       Probes on commit dc538f7: ``slot_thrash`` at 40 holds A1 for a line
       in 4,617 cycles, 2,840 of them with a riding line moving in A2 or A3
       and 1,194 with a park from A4. At 64 it opens all 64 lines and makes
       732 early evictions (``smoke`` 54, up to 63 lines open). Timing at
       64 is not run.
       A reading of the change against the specification alone, with a
       bench of its own around ``append_pipeline`` (6,000 random appends at
       40, 48, 56, 63 and 64, the old RTL deadlocking at 63), found no
       serious fault. Its minor findings were the A1 line flag reaching every
       advance copy at 64, not timed, and no range check on ``NUM_SLOTS``,
       now an elaboration error outside 33 to 64. It also measured misses
       waiting a full writer round trip at 63 and 64 with 300 lists (92,647
       and 98,260 cycles against 42,213 to 44,608 at 40 to 56)
   * - 20
     - Software zeroes the descriptor table after a core reset while old
       write-backs are still on AXI4. One lands over the zeroes, and a later
       fill returns pointers that the fresh pool hands out again.
     - serious
     - The mem side issues nothing new until every old transfer has its
       response. Software waits a bound from the memory system before
       zeroing. A status that shows the end of the discard is open.
     - ``model/murphi/messages.m`` (planted fault seen to fail).
       ``core_reset`` resets on the handshake of a descriptor write-back,
       whose B is discarded (once), and zeroes the table 262 ns after the
       reset, the bound for 32 reads and 32 writes of its memory model. It
       checks that no transfer from before the reset is open then, and
       drains four of the same lists filled from the zeroed table. Zeroing before the bound breaks
       the interface rule, so no run does it
   * - 21
     - A slot is evicted two cycles after it opens, while its opening
       append is still in A3. The parked line takes C and S from the slot
       entry, which does not hold them yet, and the chunk goes to a wrong
       address.
     - serious
     - C is taken from the line table, written at A3, and S from the first
       ray's bank word, written at A4.
     - Listed miss, not reachable at 40 slots. The victim for the next
       update is taken from the other half of the table, or from the tree
       after the touch, and the tree turns every node on a touched slot's
       path away from it, so a slot is evicted no sooner than three updates
       after its last touch (fewest seen: 6 in ``slot_thrash``). The case
       needs fewer slots, which the bench cannot set. Covered by ``make
       model``: the pipeline model at one slot and two lines, to 18 cycles,
       checks the chunk chain of every parked chunk. It reaches an eviction
       while the old list's opening is in A2 or A3, because the fault of row
       27 fails there after 6 cycles (``make model-selftest``, commit
       c3d20d2)
   * - 22
     - The read crossing is cut to four pair entries read in place. A chunk
       pair, a descriptor fill, a pair, a ring refill and a pair complete one
       mem cycle apart. The fifth entry overwrites the first 4.0 ns after it
       was written, while the core side acts on a pointer up to 4.44 ns
       after its write, so a chunk beat is lost.
     - serious
     - Read beats cross singly into eight slots, and the core side pairs two
       neighbouring slots or parks a first beat whose partner is not next.
       A slot is rewritten no earlier than 8.0 ns after its write.
     - ``free_ring``, whose memory model interleaves the R beats of the
       three IDs and returns them back to back after pauses, as AXI4
       allows between IDs: eight beats of all three IDs in eight mem
       cycles (10 times), a single beat passed a parked first beat
       (20 times). At most 2 beats waited in the crossing, because
       the core side takes a beat in every cycle and only runs of single
       beats can build a backlog, so a slot rewritten early is not
       reachable
   * - 23
     - The two burst registers become one ring of four beats. Its slot is
       refilled only on the edge after the W register takes the beat, so
       the next burst's last beat lands one cycle after the previous burst
       leaves W, and W idles one mem cycle in five, 80% against the 90% load.
     - serious
     - The ring accepts a beat in the cycle a slot empties.
     - ``workload`` (19,442 beats taken by a full ring in the cycle a slot
       emptied)
   * - 24
     - A core reset arrives while a burst whose AW was sent is on W and the
       first beats of the next burst wait behind it in the ring. Clearing the
       ring at once cuts the sent burst. Keeping it whole keeps the unsent
       beats, which the next burst after the reset would follow.
     - serious
     - After a core reset the ring sends W beats only for bursts whose AW
       was sent and drops the rest once none remains.
     - ``resets`` (5 core resets with a sent burst on W and later beats in
       the ring, 15 unsent beats dropped), ``axi_error`` (1 beat dropped).
       ``core_reset`` no longer reaches it with seed 1 (once on commit
       b495a60)
   * - 25
     - The arbiter passes responses without a register. The first placed
       netlist then times a read beat from the crossing's mem-side storage
       through the core-side pairing and the arbiter into the flush's bit
       vector at 1,788 ps against the 1,000 ps crossing bound (-821 ps).
     - serious
     - Responses and read data are registered in the arbiter again, and
       every unit takes ``rd_data`` in the cycle of its registered valid.
     - placed timing of run trial_2 (the path is no longer among the
       worst), ``smoke`` (512 registered table beats taken by the
       flush), ``desc_thrash`` (777)
   * - 26
     - The write buffer is cut from 48 to 8 entries. Forty hot lists
       appended in turn open 40 chunks in 40 cycles. Each opening reads all
       four ways at A1 and puts a whole word in the buffer at A3, so the
       way port is busy in every cycle of the burst, and nothing drains.
       After seven commits one entry is free, the next A3 opening holds A0
       to A3, and the rate falls (0.83 rays per cycle with 8 entries in a
       development simulation that was not kept).
     - serious
     - A closed slot entry keeps its list and records its way at the
       opening's commit. The next opening reads that way only. Each way has
       its own address, and a whole word drains into its way whenever that
       way is not used, so during the burst only one way in four is busy.
       The replacement counter spreads lists that fill empty sets over the
       four ways.
     - ``workload`` printed ``FIGURE append_rays_per_cycle 0.9999`` with 8
       entries, and 5,880 of its 5,920 openings read one way, with a
       buffer hold in 2 cycles
   * - 27
     - List L reopens slot 5 at A1 in cycle t. In cycle t + 1 an opening
       of list M misses the slots and takes slot 5 as its victim, while L's
       opening is in A2. In cycle t + 2 L commits at A3 and records its way
       2 in slot 5, which now holds M. M's next opening reads only way 2,
       and if M is cached in way 0 the compare misses, so M is filled a
       second time into another way. Two copies of M then take separate
       tail updates, and chunks are lost.
     - serious
     - The eviction marks an opening of the old list in A2 or A3 lost, and
       a lost commit records nothing. An entry that takes a new list starts
       with no way recorded.
     - Listed miss for the bench, not reachable at 40 slots for the reason
       given in row 21 (0 in all twelve). Covered by ``make model``: the
       pipeline model's check that a commit records a way only in an entry
       of its own list, at one slot and two lines to 18 cycles. With the
       lost mark of a normal eviction removed (``murphi_lost_mark.sed``) it
       fails after 6 cycles (``make model-selftest`` on commit c3d20d2).
       The lost mark of an early eviction, at as many slots as lines, is not
       reached by the two-slot run and stays a listed miss
   * - 28
     - A list's recorded way is not cleared when a miss evicts it. L is
       recorded in way 1 and evicted by M, then an opening of L reads way 1
       and finds M.
     - moderate
     - No change. A list leaves its way only by eviction and comes back
       only through a miss of an opening in its own entry, which records
       the new way at its commit. A stale recorded way therefore always
       holds another tag, the compare misses, and the miss is right
       because L is not in the set.
     - ``model/murphi/pipeline.m`` check that a read of the recorded way never
       misses a cached list (seen to fail with a wrong way recorded),
       ``desc_thrash`` (109 reads of a recorded way missed)
   * - 29
     - The per-way dirty flags are dropped and every valid way is written
       back. A flush touch installs each node whose descriptor is valid, and
       the touches of the next round evict them, so a flush of 1,536 nodes
       writes back every empty list it touched, four at a time through the
       victim table.
     - moderate
     - A flush touch that finds a count of 0 installs nothing, as for a
       never-used list. Every other install is followed by a tail or head
       write, so a valid way is always dirty in practice.
     - Listed miss, not reachable, with no model check, assertion or proof.
       A round reads the table only once every
       write-back has its response, and it touches one node per set, so a
       write-back during the round never changes a listed descriptor and a
       touch fill finds the count that listed it (every touch found
       chunks, 24 in ``desc_thrash`` and 23 in ``axi_error``)
   * - 30
     - Pins move from 1,024 flags to a table. With 16 entries, 16 streams
       pin lists and the table is full. Every other free stream is refused
       its pin, drops the offered list from the tracker and idles, so half
       the streams stand still until a pinned list ends.
     - moderate
     - The table has 32 entries, one per stream, and a stream holds at most
       one pin, so it never fills. The three-pin limit per set counts the
       entries that match the set.
     - ``drain_stall`` (32 pins, more than 16 for 5,031 cycles), ``workload``
       (32 pins). ``desc_thrash`` holds at most 12. In ``drain_stall`` the
       pins come from its 40 lists after the count hold, which the planted
       list does not change
   * - 31
     - A pin result returns in the cycle in which beat 0 of another stream's
       chunk arrives. Both need the one pointer bus of the stream rows, so
       either the pinned stream walks from a stale pointer or the other
       stream loses its successor.
     - serious
     - The pin result waits in a register for a cycle without a successor
       or an issue count write, and no stream starts while it waits.
     - Assertion in ``drain_streams`` that no pin result arrives while
       one waits, ``workload`` (283 pin results arrived with beat 0 of
       another stream's chunk, 55 on commit b495a60), ``drain_stall`` (52)
   * - 32
     - Stream A takes the offer of entry 5. The round that ends in the next
       cycle read entry 5 before the take and names it again, so stream B
       would pin the same list.
     - serious
     - The offer is checked against the owned bit as it is in each cycle,
       nothing is offered in the cycle after a take, and the streams'
       compare of each offer against every active stream still holds.
     - Assertion in ``drain_tracker`` that a take meets a valid offer.
       A round that ended in the cycle after a take named the taken entry
       15 times in ``workload``, 7 in ``slot_thrash`` and once in
       ``free_ring``. On commit b495a60 only ``free_ring`` reached it
   * - 33
     - A stream ends after 63 chunks of a long list. If the list had left
       the tracker meanwhile, its remaining chunks would wait like any list
       that is not tracked.
     - low
     - An owned entry is never a victim, and a normal end releases the
       entry without dropping it, so the list is offered again in the next
       round. Three way operations per 63 chunks stay well inside the load
       of row 12.
     - ``drain_stall`` (2 pins of a list above 63 chunks, both of the
       planted list, so the chunks those streams read were never written
       by the block). ``workload`` now reaches none (13 on commit
       b495a60)
   * - 34
     - In-flight chunks and chunks waiting for their decrement share one
       ring of 32 entries. If a stream could issue while its last chunk
       waits for its decrement, 32 streams could need 64 entries.
     - serious
     - Decrements leave the ring. Each stream counts the decrements it
       owes, at most two, and a read is issued only while the ring has a
       free entry.
     - Assertion in ``drain_streams`` that the ring is never full at an
       issue, seen to fire with the free-entry check removed (``workload``)
   * - 35
     - A flush leaves chunks with one ray each. Three single-beat pairs sit
       in the egress FIFO, one beat is popped and a fourth pair is pushed.
       With two pair entries the push would overwrite a pair not yet sent.
     - serious
     - Three pair entries, and a pair is pushed only when at most two beats
       remain after the pop of that cycle.
     - Listed miss. The assertion in ``read_buffer`` that a push never
       meets a busy entry is its only check, and no run reaches the case. A
       PDR proof of that assertion on the read buffer, fed whole chunks of
       one to four rays within 32 read credits, was stopped after 15
       minutes without a result and is not kept. The case is not reachable.
       Three busy entries of one beat each end with the first pair of a
       one-ray chunk, because a pair of two beats needs a pop of its own
       entry. The next pair is then that chunk's empty second pair, so no pair
       with a beat meets three busy entries. ``slot_thrash`` held three busy
       entries in 12 cycles, with no pair carrying a beat offered in any of
       them
   * - 36
     - ``append_ready``, ``drain_valid``, ``irq`` and the AXI4-Lite ready
       and valid outputs are gated by the core reset after their registers.
       After ``repair_design`` the reset reaches them through about 900 ps
       of buffers, so ``append_ready`` misses its 500 ps output budget by
       619 ps and ``s_axil_bvalid`` its 1.1 ns budget by 1,054 ps.
     - serious
     - Each port closes through a flop of its own, set asynchronously by
       the reset and opened on its clock edge.
     - placed timing of run trial_2 after ``repair_design`` (the ports are no
       longer among the worst paths), ``csr`` (each port gate opened
       after reset), ``resets`` (31 times each)
   * - 37
     - A mem reset stops the drain port with beats still in the egress FIFO,
       and a core reset follows. The FIFO's count and pointers clear, but the
       entry masks keep the old beats, so a later push meets an entry marked
       busy.
     - serious
     - The entry masks clear with the core reset.
     - Listed miss on commit fefec44 with seed 1, with the assertion of row
       35 as its only check. ``mem_reset`` found
       beats in the egress FIFO at its core reset once on commit b495a60
       and now finds none. ``resets`` has one core reset with beats in the
       FIFO, but none after a mem reset, and seeds 2 to 4 reach none
       either. Holding the drain for 200 cycles before the mem reset did
       not bring it back. Its assertion fired before the fix
   * - 38
     - The count array wrote one count of a packed four-count word through a
       variable way index, in its forwarding and in its write mask. Verilator
       and Yosys read that differently: with Yosys's reading of this unit
       alone, smoke leaves a 16-ray list undrained, so the synthesized
       netlist would differ from the simulated RTL.
     - serious
     - Both loop over the four ways with constant indices.
     - signoff's mutant check, whose run with no mutant on is Yosys's reading
       of the RTL, passed when the row was written (not rerun),
       ``smoke`` (246 count increments and 97 installs at ways 1 to 3)
   * - 39
     - The detailed router peaked at 47.5 GB in its first pass, above the
       machine's 47 GB, and its repair passes ran in swap. A route that
       does not fit the machine cannot be repeated within a session.
     - serious
     - The router builds every worker of a quarter of the die before it
       frees any, and on the global route's 0.57 um gcells each 4 um worker
       carries a 2 um halo on every side. The router now gets gcells twice
       as large (``flow/route_pre.tcl``). The first pass peaked at 27.8 GB
       and the whole route at 31.4 GB, with no violation after ten passes.
       That route took 4 hours 18 minutes at 8 threads. With M2 and M3
       held back further in global route (``flow/grt_pre.tcl``), the
       frozen design routed in 52 minutes at 12 threads with a peak of
       21.8 GB and no violation after six passes (run trial_11).
     - ``runs/trial_8_route.rst`` (runs t2, t8 and g2 on trial_8's global
       route, heap profile, ``malloc_stats``), ``runs/trial_11.rst``
       (the staged route of the frozen design)
   * - 40
     - Once the tree is built, the 5% late derate costs about a tenth of
       every clock path that launch and capture do not share, 20 to 40 ps
       on ``core_clk``, which placement with ideal clocks does not see. An
       offset cannot serve the slot table's one-cycle loop, whose registers
       launch and capture on the same clock.
     - serious
     - Placement repair keeps 25 ps of setup margin
       (``QUIRE_PLACE_SETUP_MARGIN``), and setup repair with the derated
       constraints runs after the tree and after global route. Keeping the
       slot-table registers on one branch of the tree is not built.
     - Run trial_14: sign-off's setup at SS with the derate met by
       +5.2 ps in func mode on the routed and extracted design
       (``runs/trial_14.rst``)
   * - 41
     - A clock gate drives all of its registers, up to 896 of them, through
       a tree of its own below it. The gate is the slowest cell of the
       branch (ICGx2 in LVT: 51 ps at SS on 12 fF, 163 ps on 56 fF), and the
       tree builder padded the free registers with eight delay buffers and
       a root buffer (138 ps at SS with derates) to match the gated
       branches, so the core insertion was 528 ps with derates.
     - serious
     - Each gate is copied once for each leaf of its registers, on the same
       enable and test enable, and the copies are ICGx8DC. A gated leaf
       then takes as long as a free one, and no branch is padded.
     - Run trial_10: 231 core gates with 733 copies and 24 mem gates with 183
       copies, gate stage 18 to 27 ps at SS, core insertion 358.2 ps
       without derates and skew 60.6 ps. The copies' enable nets reached
       1,018 ps of slew until ``repair_design`` was run again after the
       tree. Sign-off's gating and equivalence checks were not run on it
   * - 42
     - The tree builder moved the core mux to the middle of the die and hung
       the cfg divider there, so the clock came 140 um down to the divider
       and the cfg clock went back north to the CSRs, 511 ps with derates
       against the 420 ps limit. The divider's set came from the reset
       synchronizer across the die with 497 ps of slew (trial_8's tree).
     - serious
     - The core mux, the divider, the cfg clock buffer, the cfg mux and the
       core reset synchronizer are fixed in the top row under ``core_clk``,
       now at the middle of the north edge, before global placement, and
       the cfg tree starts there.
     - Run trial_10: cfg insertion 331.1 ps at SS (347.7 ps with derates),
       skew 32.3 ps; the divider's set pin at 85 ps of slew at SS
   * - 43
     - ``mem_clk`` ran 140 um as a port net from the north pin to a mux at
       the middle of the east strip (73.5 ps, 149 ps of slew, from the
       SDC's BUFx4 driver), and the mem tree started there, 418 ps with
       derates against 350.
     - serious
     - The mem mux stands under the ``mem_clk`` pin at the north end of the
       mem registers, and a spine of two repeaters runs south to the mem
       tree's top branch.
     - Run trial_10: mem insertion 287.1 ps at SS (301.5 ps with derates),
       skew 62.1 ps
   * - 44
     - Registers on port paths must stand within 5% of the period of their
       domain's mean arrival at sign-off. Trial_6's mem registers were
       52.7 ps from it against 50, and the flow had no check of its own.
     - moderate
     - ``make clock-figures`` judges the port register window at every
       corner on both edges, against 40 ps, and its self-test moves one
       append register's clock late.
     - Run trial_10: core 19.3, mem 42.2, cfg 23.6 ps at SS (worst edge),
       so mem misses the 40 ps target and meets sign-off's 50 ps. Listed
       miss
   * - 45
     - A fresh reading of the own clock trees (the change and the clock
       sections of the plan only) found four moderate points. In shift
       mode the cfg mux takes the core root behind the first spine
       repeater, so cfg sinks arrive about 100 ps ahead of core sinks.
       The divide register is clocked at the core root, ahead of every
       core sink, which is a scheduled offset that the offset table did
       not list. Only the divided clock's two nets are ``dont_touch``, so
       later repair may resize tree cells. The core insertion misses its
       limit.
     - moderate
     - Shift-mode hold is repaired in its own step after the tree. The
       divide register goes into the plan's offset table with its slacks
       (``make clock-figures`` prints them). Tree cells stay resizable,
       and the clock figures are taken on the final database. The core
       insertion is a listed miss (``signoff/pending``). Minor points kept
       as they are: unchecked ``swapMaster`` results, a halo on two sides
       of the keep-out (the other two lie on the die edge), no
       non-default rule on spine nets, and ``scan_clk`` toggling B1 of the
       cfg mux in func mode.
     - Run trial_11's tree: the shift step repaired -101.4 ps to the 15 ps
       margin with 1,270 buffers; the divide register is clocked 261.2 ps
       (SS) and 189.3 ps (FF) ahead of the earliest core sink, with worst
       hold slack 83.9 and 33.8 ps
   * - 46
     - A fresh reading of the level-built clock branches (the change and
       the clock sections of the plan only) found the netlist edits sound
       and equal depth built for register leaves, SRAM pin buffers and gate
       copies alike. Its points: core insertion still misses 350 ps in the
       tree-only estimate (363.8 ps), and the gain was shown only with
       placement-estimated wires at SS. The top net and the 200 um level
       have no repeater and no load cap. Mem skew rose from 48.6 to
       63.2 ps in the estimate. The plan's budget table still shows arm
       repeaters. The number of levels follows the placement and nothing
       checks it. A group within its span bound can straddle a narrow
       macro. A one-item group gets a lightly loaded buffer, so isolated
       leaves come early. A nonzero span on the last level entry would
       never end the loop.
     - moderate
     - The clock figures were taken on the routed and extracted database
       of run trial_15 at SS and FF. The long wire moved up to the top
       branch (68.7 ps to its farthest node against 25.5 ps to its
       nearest), core insertion and skew stayed at 370.8 and 98.4 ps, and
       the port windows widened, so the level tree was not kept and the
       flow went back to trial_14's tree. The next tree change is to give
       every child of the top branch its own driver and an equal wire.
     - Run trial_15 (``runs/trial_15.rst``)
   * - 47
     - Two fresh readings of trial_18's tree, one of the branch bounds and
       the facing nodes, one of the pad pass (each with the change and the
       clock sections of the plan only). The first found the bounds cover
       only last-level nets, a lone leaf hung on the level above skips a
       stage, facing nodes lengthen the far arms, and the plan's branch
       rule and budget no longer describe the tree. The second found that
       the incremental global route ran without allowing congestion, the
       constraints were read before the pads moved the mean arrival, pads
       stayed unlegalized until after repair, the last pass was never
       timed, and the pads are sized at SS with derate on the rising edge
       only, while the targets are judged at SS and FF without derate.
     - moderate
     - Each pass now legalizes its pads and routes with congestion
       allowed, the constraints are read again after the pads, and the
       pass runs up to five times. The pads are SLVT like the tree, so
       they scale with it from SS to FF. The plan describes the bounds,
       the lone leaves, the facing nodes and the pads. The final check of
       both corners and edges is ``make clock-figures`` on the routed
       database. Left as they are: the 40 um bound on lone leaves, no span
       bound on upper nets, repair on placement estimates after the pads,
       and no pin access ahead of the tree stage's global route.
     - Run trial_18 (``runs/trial_18.rst``)
