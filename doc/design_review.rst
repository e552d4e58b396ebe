Design review
=============

The plan was reviewed before design work started, by reviewers who had no
part in it and were given only the requirements and the plan. Each finding
below was shown with a concrete failing case, and the plan was fixed before
the RTL was written. A second set of cases, found by reading the plan and the
requirements, came later (rows 14 to 18). Work that changes the architecture
is reviewed the same way and added here. Rows 24 to 29 are the review of the
oldest-first arbiters of ``rev_b``, made from the statement of work and the
Specification, and their results are those of ``rev_b``.

Rows 19 to 23 come from a review of the ordering unit that was made from the
statement of work, the Specification and the Interface alone, after the RTL
was written. Each got a directed bench run on ``rev_a`` as it stands, and
the Fix column gives what that run found (Verification, section Ordering
unit runs).

Rows 30 to 34 are faults of both steppings as laid out at cluster-route-08,
found by reading the RTL against the Interface and by bench runs. Each was
mended in the RTL (and for row 32 in the constraints' derivation) but the
delta template of row 34, which stays a listed miss, and each has a run or
check that fails on the design before the mend.

Severity is serious where a record, a stamp or a transfer would be wrong or
lost, or a target missed, and minor where only an estimate was off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pending entry is freed at its bank write while a read of the same key is still in the operand pipeline. The oldest message writes K into entry P in cycle 100, a younger reader issues K in 101, the bank returns the old value in 103, P drains and is freed in 104, and the match in 105 misses. The stale operand retires and is never replayed.
     - serious
     - The key is matched in the cycle of the bank read, and an entry stays matchable for two cycles after its drain is granted.
     - Pipeline model; bench run ``drain``
   * - 2
     - The conflict check of a retiring message's last write resolves after the next message has become the oldest, which is never replayed, so it retires with the old value. Common when the last field is a sequence number.
     - serious
     - A message is done only once the conflict checks of all its writes have resolved.
     - Pipeline model; bench run ``conflicts``
   * - 3
     - With five or six engines the rate cannot hold: four single-port banks give four accesses a cycle, so 24 one-access fields take six cycles, and 6 x 5 = 30 exceeds 24.
     - serious
     - Four or three engines.
     - First synthesis; bench run ``workload``
   * - 4
     - The first workload (48-byte messages) is bound by the ingress: 8 bytes a MAC cycle is 2.67 bytes a core cycle, so a message arrives every 18 cycles and the figure reads 72. One-message packets also stop at the six-packet limit.
     - serious
     - The workload uses 24-field messages of at most 14 bytes in packets of several hundred bytes, and the specification states the ingress bound.
     - Bench run ``workload``
   * - 5
     - A 48-entry pending buffer is too small when every field writes: in cycle 19 of the oldest message the four messages hold 40 entries and the younger engines stall at 12 to 14 cycles a message.
     - serious
     - The committing message's values commit as they are written, and each engine has 14 entries of its own. A message that writes more than 14 keys waits until it commits, which is once every older message has made its last dictionary access; the cost is measured, not required.
     - Bench run ``backlog``
   * - 6
     - With the forward selects in the engines, 48 x 64 = 3,072 wires cross each end of the bank pairs against about 3,930 tracks.
     - serious
     - The selects sit beside the pending buffer and each engine receives one 64-bit value and a hit bit.
     - Global-route congestion of the first placement, in the run records
   * - 7
     - One feed's records split across the two links are reordered at the order-book block when one link's credits stall.
     - serious
     - Feeds 0 to 3 always use link 0 and feeds 4 to 7 link 1.
     - Bench run ``links``
   * - 8
     - A MAC reset that clears the write pointer, packet count and packet-start toggle breaks the crossing: the Gray pointer jumps, a toggle's fall reads as a packet, and the stamp queue overflows.
     - serious
     - A MAC reset only ends the open packet as dropped and holds ``rx_tready`` low. The crossing state is cleared by the core reset alone.
     - Bench run ``reset_mac``
   * - 9
     - A core reset that leaves the write side running decodes stale packets again, or takes a packet's tail as a new packet.
     - serious
     - A core reset clears both sides; the core side reads nothing until the write side has come out of the reset.
     - Bench run ``reset_core``
   * - 10
     - A registered ``rx_tready`` with a synchronous reset still reads 1 at the first MAC edge after a reset asserts, so a beat is taken while the logic is in reset.
     - serious
     - ``rx_tready`` is ANDed with both asynchronously asserted reset synchronizer outputs of the MAC domain.
     - Bench runs ``reset_core`` and ``reset_mac``; four-state reset check
   * - 11
     - The ring has no flow control: during a core reset a node takes one frame, loses the next, and a fetch returns stale data with no mark.
     - serious
     - A node whose core side is in reset or sweeping passes the frame on without ``done`` and the master repeats it. Otherwise a node takes every frame, back to back, because its access round trip is shorter than a frame (Specification, Ring node). A fetch returns a valid bit.
     - Bench run ``ring_sweep``
   * - 12
     - The locked cell limits are twice the estimates, so the size check passes a netlist of up to 1.5 times that.
     - minor
     - None. The limit is a ceiling; the planned size is held by the engine-count rule, the cell counts in the run records and the area target.
     - Cell counts in the run records
   * - 13
     - The ordering unit was estimated at 8,000 cells, but its storage alone is about 6,500 flops.
     - minor
     - Re-estimated at 14,000; the partition comes to about 33,000 cells at four engines and 26,000 at three.
     - First synthesis
   * - 14
     - A field reuses a key written earlier in the same message (copy present on K giving 7, then delta +1 on K). Key issue runs ahead, so the delta reads K before the copy executes, the forward match returns only older messages' values, and the result is 4 where 8 is right. Nothing replays it.
     - serious
     - Key issue holds a key while an earlier field of the same message that writes it has not executed, and the forward match includes the reader's own message.
     - Bench run ``conflicts``
   * - 15
     - The read log holds 24 keys but a 32-field message can read 32, so a late write by an older message to the 31st key read is missed.
     - serious
     - 32 log entries for each message.
     - Bench run ``conflicts`` (32-field copy messages whose 31st read meets a late write)
   * - 16
     - After a core reset while the feed is idle, the write side drops the next whole packet; after a MAC reset mid-packet, the source's remaining beats were taken as a new packet.
     - serious
     - The source is taken to restart with a new packet after a MAC reset and to resume its packet after a core reset. A packet-open flag, cleared only by the MAC reset, decides whether beats are discarded through ``rx_tlast`` after a core reset.
     - Bench runs ``reset_core`` and ``reset_mac``
   * - 17
     - A committed write waits for its bank as long as reads keep the bank busy, until its sequence number is reused and its age is misread.
     - serious
     - Drains of committed values always take the bank ahead of reads, so none waits. Entries carry tags, not sequence numbers, and a message commits only when no earlier committed entry is left, so committed entries are never ordered against each other.
     - Bench run ``drain``; pipeline model
   * - 18
     - The merge could send a later receive time ahead of an earlier packet that is still being received or decoded on another feed of the same link, and the order-book block may rely on rising times.
     - serious
     - Settled the other way: the merge orders the records that are ready at the top, times rise within each feed, and the Interface states that the order-book block must not assume rising times across feeds. A strict merge would hold each link to one feed's rate when every feed is loaded (18.25 cycles a message against 12.0 in the same workload).
     - Bench run ``links`` (per-feed order, independent links); workload figures
   * - 19
     - A template of 24 present copy fields on 24 keys over the four banks (one-byte values, 30-byte messages), sent back to back. The statement of work promises 24/E cycles a message, 8 at three engines, but pending entries drain two a cycle from the committing engine only and each engine holds 14, so a message that writes more than 12 keys waits until it is the oldest. The review expected about 20 cycles a message.
     - serious
     - The commit passes to the next message once the committing one has had no dictionary access left for three cycles, not only at its retire (Specification, Retire, commit and drain), so a message whose written fields come first does not hold the next one until it is done. Measured on two feeds: 8.00 cycles a message with 8 written fields (the goal), 10.77 with 16 and 18.00 with 24, against 8.25 and 11.25 that the ingress alone allows at those message lengths. With the same fields written in every message, ``W`` written fields of 15 to 24 give ``W - 6`` cycles wherever they lie (Verification, write_rate), and the write_heavy_rate run gives 10.00 with 16 written fields first, spread or last. The rate is therefore still not met from 15 written fields on, and the Specification's 8 cycles hold, to within 0.06, for templates of up to 14 written fields. Whether the goal is narrowed is open.
     - Bench runs ``write_rate`` (records checked, rate reported and not judged) and ``write_heavy_rate`` (judged)
   * - 20
     - Tag 0, the head on engine 0, executes and has written pending entries 0 to 9 of engine 0. Tag 3, also on engine 0, has issued its reads but written nothing, and tag 1 writes a key that tag 3 read, so tags 3 to 5 are flushed. A flush that moves engine 0's tail back to where it stood at tag 3's dispatch drops tag 0's later entries, also when tag 0 writes in the flush cycle.
     - serious
     - None needed. Each entry carries its tag's slot, a flush drops only uncommitted entries of flushed tags and moves the tail back by their count, and the write of a live tag in the flush cycle is kept. The run passes: 32 scenarios, 32 replays, every written key read back right. A copy of the buffer with the review's tail rule fails it (the traffic stops).
     - Bench run ``flush_tail``
   * - 21
     - A core reset in mid-traffic whose release reaches a partition's synchronizer a cycle before or after the cluster's, with a link credit pulse in the first cycle after the partition's reset ends and another during the sweep. Credits granted into a domain still in reset are lost, or counted where they should not be, and a feed stalls or a link sends without credit.
     - serious
     - The record FIFOs grant their credits only once ``core_able`` is high, and the link credit registers count from the cluster's own release. ``core_able`` first rose a cycle after the cluster's release, which lost a partition's credits when it left reset three or more edges after the top (row 32), so it now rises at the eighth edge. The run passes at eight release points, the partitions up to four cycles late: each link takes exactly the credits the receiver counted (9 when the partitions leave reset early, whose first pulse falls in the cluster's reset, 10 otherwise), every partition holds both of its record FIFO's credits, and every later record arrives in order.
     - Bench run ``reset_credit`` (forced build in ``make reset-skew``)
   * - 22
     - Link credits are withheld for 2,000 cycles during a 20-message packet on one feed, so the head retires into a full record queue. A retire that does not wait for room overwrites or repeats a record.
     - serious
     - None needed. A retire waits for room in the record queue. The run passes: all 20 records arrive in order, and the partition's record counter reads 20 and its packet counter 1.
     - Bench run ``record_stall``
   * - 23
     - Link records leave out of receive-time order across the feeds of a link, because the merge does not wait for a feed that has no record ready.
     - serious
     - The documented link order (Interface, section Link order), as row 18: times rise within each feed only, and the order-book block must not assume rising times across feeds.
     - None yet. No run measures how late a record leaves against receive-time order. The ``links`` run checks per-feed order and that a short packet overtakes an older long one.
   * - 24
     - Flush-cycle grant undefined. Tag 2 has read key K1 and tag 1 then writes K1, so tag 2 and the tags behind it are flushed in cycle f. In cycle f engine 2's request register still holds tag 2's read of K2 in another bank, which no other engine wants, so the arbiter can grant it. If that read reached the match stage it could load the read log of the replayed tag 2, or its operand could be used after the replay.
     - serious
     - Documentation only. The RTL does not qualify the request valid with the flush before arbitration, so the grant does happen. It qualifies the grant in the same cycle instead: no bank read starts and the match stage is not loaded. The Specification (Operand pipeline) now says so.
     - Bench run ``flush_grant`` with the crossbar monitor (Verification, Flushed grants), three rounds with a flush-cycle grant at all eight partitions and exactly one replay in each: passes on ``rev_b`` and on ``rev_a``. ``make test-flush-grant-check`` sees the monitor fail on a match stage that ignores the flush.
   * - 25
     - No bound on the wait of a read at its bank is stated. Derived from the plan, the youngest message can wait about 320 bank cycles under ``rev_b`` and about 190 under ``rev_a``.
     - minor
     - None yet. The bound is not stated in the Specification and was not derived again here. The monitor measures the longest wait of any read.
     - Monitor-bound runs on the RTL (Verification, Stepping rev_b): longest wait 10 cycles in replay_contention and 11 in conflicts on ``rev_b`` (6 and 7 on ``rev_a``), 19 in drain, where drains hold the bank.
   * - 26
     - The head tag reaches the four arbiters through ``mdd_age_order`` in the cycle of the grant, a combinational path from the ordering unit's head register through the age order and the arbiters to the bank input registers, which ``rev_a``'s registered pointers did not have.
     - serious
     - A timing item for the ECO. The path must meet ``clk_core`` at the slow corner in the routed partition of ``rev_b``.
     - Sign-off timing of ``rev_b`` (slack and port checks of the partition's configuration). Not run yet, because the layout ECO has not been made.
   * - 27
     - ``rev_b`` removes the eight flops of ``rev_a``'s rotating pointers (two in each arbiter), so the scan chains that held them become shorter and the stitched order changes.
     - minor
     - None in the RTL. The chains are checked again on the layout of ``rev_b``, whose chains lose those flops.
     - Scan shift check on ``rev_b``'s routed partition and cluster. Not run yet, because the layout ECO has not been made.
   * - 28
     - The reset value of the head tag is not stated, and ``rev_b``'s arbitration depends on it from the first grant after a core reset.
     - minor
     - The RTL resets the head tag to 0, and the first message after a core reset takes tag 0. The Specification (Messages and tags) now says so.
     - Every run on ``rev_b`` starts from a core reset, and retire follows the head tag, so the first records would stall or leave out of order with another value. In flush_grant the monitor reports head tag 0 at the flush in all three rounds, after six retires from a core reset: pass.
   * - 29
     - The order in which records of different feeds share a link can differ between the steppings, because the replay count and the cycle in which each record leaves can differ.
     - minor
     - Documented in the Interface (Outcomes of the two steppings). The order-book block must not assume an order across feeds in either stepping.
     - Every run checks per-feed order and values on ``rev_b``, and all pass. The order across feeds is not checked (Verification, Link order).
   * - 30
     - After start-up, the ring master keeps three broadcast writes on the ring back to back, after a unicast write to one partition, and repeats each that comes back ``missed``. A node took a frame only with ``busy`` clear, which came about five ring cycles after its launch, so it took at most every other frame without a gap, the partitions missed different frames, and no write ever came back complete.
     - serious
     - A node takes every frame addressed to it while its core domain is able, and the access round trip fits between two frames whenever ``clk_core`` runs at more than twice the frequency of ``clk_ring`` (Specification, Ring node, and the Interface's rule). An assertion (``round_trip``) fails a launch while the previous access is out.
     - Bench run ``ring_broadcast`` on both steppings (before the mend, round 1 gave up on three writes after four repeats each)
   * - 31
     - A MAC reset whose synchronizer output fell just before a ``clk_mac`` edge reached ``packet_open`` before that edge and the drop event (queue entry, pointer and Gray pointer) after it, so an open packet lost its drop record or got two, and every later record of the feed carried the wrong receive time. The ring node's ``busy`` and request toggle read the ring reset's output the same way.
     - serious
     - The write side samples each reset synchronizer output once, and every register of a one-time event reads that copy. The ring node's registers follow the launch register alone. The crossing waiver names only registers that take a constant in reset.
     - ``make reset-data-check``: every register behind a synchronizer output must load a constant, keep its value or copy the output while that reset is asserted (nine registers failed before the mend); ``make test-reset-data-check`` shows it failing on its own bad cases
   * - 32
     - A partition whose core reset synchronizer releases three or more ``clk_core`` edges after the cluster's, within what the constraints allow, lost the first of the record FIFO's two credit pulses, and at four edges both, so its feed ran on one credit or sent no record again until the next core reset.
     - serious
     - The cluster holds ``core_able`` until its eighth edge after its own release, so a partition released up to nine edges later takes both credits. The constraints of both levels bound the spread to six edges (Specification, Core reset release), and an own check measures it on the signed-off layouts.
     - Bench run ``reset_credit`` in ``make reset-skew`` with partitions three, four, six and nine cycles late (every partition must hold both credits), failing on a hold-off one edge short (``make test-reset-skew-holdoff``); own check ``reset-spread``
   * - 33
     - Packets of 1,120 to 2,044 bytes of the Rates workload message, back to back on one feed: 9.44 to 13.55 cycles a message against 8, because a packet's buffer words were freed only when its last record retired, so the next packet could not finish arriving while the current one was decoded.
     - serious
     - Buffer words are freed as each message retires, up to the start of the oldest message still in flight. Up to 1,890 bytes the rate is 8.00. A 2,044-byte packet fills all 256 words, so the next one completes only after the last record of the current one, which gives 8.40 (Specification, Rates). That figure is listed as a miss.
     - Bench run ``large_packet_rate`` at 73, 80, 100 and 146 messages a packet
   * - 34
     - Write-heavy templates on one feed: 16 written copy fields of 24 took 18.00 cycles a message when they came first (10.00 spread or last), and a template of 24 signed deltas 25.25, against the stated 12.23 and the banks' 12. A message that writes more than 14 keys waits for its commit, which came only when the message before it retired.
     - serious
     - The commit passes to the next message once the committing one has no dictionary access left (row 19): 10.00 cycles a message at 16 written fields wherever they lie, 18.00 at 24. The delta template stays at 24.83 (22.67 in ``rev_b``): each message reads the 24 keys that the message before it writes, mostly before those writes, and is replayed, which no number of pending entries changes. That figure is listed as a miss (Specification, Rates).
     - Bench run ``write_heavy_rate`` (first, spread, last, judged at 12.23, pass); run ``delta_rate`` (judged at 12.0, fails, a listed miss outside CI and the sign-off's bench)
