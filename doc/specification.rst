Specification
=============

Elbaite-MDD is a market-data decoder cluster for ASAP7 at 1.171875 GHz. The
cluster (``mdd_cluster``) holds eight copies of one hardened decoder
partition (``mdd_decoder``, instances ``u_feed0`` to ``u_feed7``), one per
25GbE multicast feed, and a thin top that stamps each packet with its receive
time, merges the eight record streams onto two 256-bit links and runs the
register ring. The chip uses two clusters, one for each of the A and B feed
lines. What is seen at the ports and registers is given in the Interface
document; this one describes how the design produces it.

Partition
---------

A packet enters at the south edge on ``clk_mac`` and is written into the
ingress buffer. Once its last beat is in, the prefix pass reads it eight
bytes a cycle on ``clk_core``, finds each message's length, presence map and
template ID, and hands the messages in turn to ``E`` template engines. Each
engine decodes one field a cycle with its own copy of the descriptors. Fields
that need the previous value of a dictionary key read it from four
dictionary banks through a crossbar, or take it from the pending-update
buffer when an older message in flight has written it. The ordering unit
checks that no message read a key that an older one wrote later, replays the
message when it did, and retires the records in order to the north edge.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress buffer
     - ``mdd_ingress``
     - AXI4-Stream write side on ``clk_mac``, 256 x 64 buffer in two two-clock macros (even and odd words), packet queue, flow control
   * - prefix pass
     - ``mdd_prefix``
     - Reads packets, parses message headers, assigns tags, dispatches messages and streams their field bytes to the engines, rewinds on replay
   * - template engine
     - ``mdd_engine``
     - Key issue ahead of execution, one field a cycle, record assembly; holds its descriptor copy
   * - dictionary crossbar
     - ``mdd_xbar``, ``mdd_bank_arbiter``
     - E x 4 request crossbar, one arbiter for each bank, the four banks, return crossbar, sweep after reset
   * - ordering unit
     - ``mdd_order``
     - Pending-update buffer with forward match and selects, read logs, replay, commit and drain, retire, record queue
   * - ring node and registers
     - ``mdd_ring_node``, ``mdd_decoder_regs``
     - Ring hop, crossing to ``clk_core``, descriptor access and counters

Size and engine count
~~~~~~~~~~~~~~~~~~~~~

The partition uses three engines (``E`` = 3 in the package). The first
synthesis, at four engines, gave 147,000 cells, nearly three times the
locked cell limit of 52,000 and far from the planned 26,000 to 33,000. Both
large units were then made smaller without changing what they do: the
pending-update buffer became a FIFO for each engine, so that only head
entries drain, and the engine lost its copy of the descriptors' last bits,
half of its operand buffer and its done register. At three engines the
partition then synthesizes to about 70,800 cells, 16,900 of them registers,
which is under 1.5 times the limit. Four engines would still give about
96,000 (estimate from the units synthesized alone), over it. The rate goal
holds at three engines: 24-field messages retire every 8 cycles, 24
engine-cycles a message.

.. list-table:: Units synthesized alone for area, three engines
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ordering unit
     - 36,200
     - 8,200
   * - template engine (each of 3)
     - 7,300
     - 1,700
   * - prefix pass
     - 5,400
     - 1,700
   * - dictionary crossbar
     - 4,000
     - 1,300
   * - ingress, ring node, registers
     - 2,200
     - 900

With three engines the partition holds nine SRAMs (four banks, three
descriptor copies, two ingress macros) and the cluster 72, where the
statement of work counted 80 for four engines. The area is about 2.7 times
the planned 26,000 cells, so the outline grows with it (Floorplan).


Messages and tags
~~~~~~~~~~~~~~~~~

Every message in flight holds a tag from 0 to ``2E-1``. The prefix pass gives
tags out in order, so the age of a message is its tag's distance from the
oldest tag in flight (the head). Message tag ``t`` always goes to engine
``t mod E``, and so each engine holds at most two messages, the one it is
executing and the next, whose keys it may already be issuing. A packet that
decodes no message (dropped, oversize or empty) also takes a tag and passes
through an engine, which turns it into the packet's error record without
decoding a field.

A core reset sets the head tag to 0, and the first message after it takes
tag 0 on engine 0.

Prefix pass
~~~~~~~~~~~

The prefix pass pops one packet at a time from the packet queue and reads the
buffer two words a cycle, so that a window of 16 bytes is always at hand. At
each message start it decodes the length, the presence map and the template
ID, and dispatches the message (tag, template ID, presence map, length,
number of field bytes, message index, last-in-packet and error flags) to the
engine of the next tag. It then streams the message's field bytes, up to
eight a cycle, into that engine's byte queue, and moves to the next message.
It dispatches at most one message a cycle.

For every tag in flight the prefix pass keeps the message's start byte, its
packet and its index within the packet. A replay of tag ``R`` sets the next
tag back to ``R`` and the read position back to ``R``'s start, and the
messages from ``R`` on are dispatched again. Packets stay in a small packet
table until their last record retires, so a rewind can reach back into a
packet that has already been fully dispatched. Buffer words are freed as
records retire. A rewind never reaches back before the start of the oldest
message in flight, so each retire frees the words before its own message's
start word, and a packet's last record frees the rest of the packet.

Template engine
~~~~~~~~~~~~~~~

The engine has two stages that run apart. Key issue walks the fields of a
message, reads each descriptor from the engine's 256 x 32 descriptor copy,
and issues the key of every field that needs the dictionary value (copy
absent and recorded, increment absent, delta). A table of the eight template
lengths, written along with the descriptors, tells issue which field is a
message's last one when it sends the address. Each field enters a 16-entry
field queue, and a field that reads also takes one of eight operand slots,
where its value waits. Execution pops the field queue in order, one field a
cycle, in two stages: the first takes the field's bytes from an 18-byte
window (1 to 10 bytes by the stop bit, the loop that sets the engine's rate),
and the second applies the operator, writes the record slot and sends a
changed value to the pending-update buffer.

Key issue runs up to 16 fields and eight reads ahead of execution. An
operand takes six cycles from its key (below), so at one read a cycle six or
seven slots are in use, and with no bank contention execution never waits.
Issue holds a key while an earlier field of the same message that writes the
same key has not yet executed. The later field then finds the earlier one's
value in the pending-update buffer, which serves a message's own writes as
well as older messages'. After the last field the engine hands the record to
the ordering unit straight from its assembly registers. Issue moves on to the
next message as soon as the current one's keys are out, so messages follow
each other without a gap.

Operand pipeline
~~~~~~~~~~~~~~~~

For a key issued in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Crossbar and bank
     - Ordering unit
   * - 0
     - The engine's request register holds key, tag and operand slot
     -
   * - 1
     - The bank's arbiter grants one requester; the winner enters the bank input register
     -
   * - 2
     - The macro reads
     - The key is matched against every live pending entry; the match and the read-log entry are registered
   * - 3
     - The macro output enters the bank output register
     - The forward select picks the matching entry's value; value and hit are registered
   * - 4
     - The return crossbar registers bank value, forwarded value and hit for the engine
     -
   * - 5
     - The engine picks the forwarded value on a hit, else the bank value, into the operand register
     -

A request that loses arbitration stays in the engine's request register and
is tried again the next cycle; contention delays the operand but not the
issue of later keys' descriptors. A flush removes the flushed tags' requests
from every stage.

The arbiters see a request whose tag is flushed in the current cycle,
because the flush does not qualify the request valid before arbitration. A
bank can therefore grant a flushed read in the flush cycle. The crossbar
qualifies that grant with the flush mask in the same cycle, so it starts no
bank read and loads no match stage, and the read reaches neither the read
log of its tag nor an operand register. The engine drops the request in
that cycle whether it was granted or not. Such a grant costs at most the
bank's cycle. In ``rev_a`` it can take the bank from a surviving read and
moves the rotating pointer, while in ``rev_b`` it happens only when no
surviving read wants the bank, because every flushed tag is younger than
every surviving one.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank serves one access a cycle. Drains of committed values take the bank
first, so that a committed value can never be held back by reads. Otherwise
the bank's arbiter (``mdd_bank_arbiter``) grants the requesting engines in
rotating priority in ``rev_a``: the engine after the last one granted comes
first. In ``rev_b`` the oldest requesting message wins. Which engine wins
changes only the timing, never a record.

Oldest-first arbitration (``rev_b``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In ``rev_b`` a request never loses its bank to a younger message. A request's
age is the distance of its tag from the head tag, ``(tag - head_tag) mod 6``,
which is 0 for the head and at most 5. Engines always
hold different tags, so the ages of a cycle's requests are all different and
exactly one requester is the oldest. A replayed message keeps its tag, and
the messages behind it are flushed and dispatched again with theirs, so after
a replay it is still older than every message that follows it. When the head
retires, its tag becomes the youngest, and the next message dispatched with
it is indeed the youngest in flight. Tags that are not in flight rank behind
every tag that is, so a request of a message flushed in this cycle never
beats one that survives the flush.

Drains keep the bank ahead of every read, as in ``rev_a``. This agrees with
oldest first, because a committed value belongs to the head or to a message
that has already retired, and so it is at least as old as any reader. It
also keeps the rule that the crossbar grants every drain of a cycle or none.
A read held back by a drain is tried again in the next cycle, as after a
lost grant.

We work out the order once for the partition, in ``mdd_age_order`` beside
the arbiters, and the four arbiters share it. Engine ``e`` holds only tags
``e`` and ``e + E``, so the ``E`` oldest tags are one in each engine. We call
these the first round and the rest the second round. A request is in the
second round when exactly one of the following holds: its tag is ``e + E``,
or the head lies in ``e + 1`` to ``e + E`` (then tag ``e + E`` comes before
tag ``e``). Within a round the engines follow each other from engine
``head_tag mod E`` on. The module puts out one bit for each pair of engines,
set when the lower engine's request is the older. Each arbiter then grants
the requester that no older requester beats, or nobody when the bank is
blocked. The arbiters have no register, so ``rev_b`` drops the rotating
pointers of ``rev_a`` and adds no register.

For example, with the head at tag 4, engine 1 requesting for tag 4, engine
2 for tag 5 and engine 0 for tag 0, the ages are 0, 1 and 2. All three
requests are in the first round, which starts at engine 1, so a bank that
all three want serves engines 1, 2 and 0 in that order, one a cycle.

The statement of work expected five age flops. They are not needed, because
the head tag is already a register of the ordering unit and the order is a
function of it and of the request tags alone.

.. list-table:: Arbiter cells after synthesis of the partition (kept modules)
   :header-rows: 1

   * - Stepping
     - Four arbiters
     - ``mdd_age_order``
     - Total
     - Registers
   * - ``rev_a``
     - 68
     - none
     - 68
     - 8
   * - ``rev_b``
     - 41
     - 19
     - 60
     - 0

Both rows come from synthesis of the whole partition with the project's
settings, two threads, ``make synth-mdd_decoder`` for ``rev_a`` and ``make
synth-rev_b`` for ``rev_b``, counted in the flat netlist by
``scripts/kept_cells.py``. We tried two other forms of ``mdd_age_order``
first. Working out each age as a difference modulo 6 of the full tags gave
54 cells (95 in all), and the same after rebuilding each tag from its one
telling bit gave 42 (82 in all), because synthesis cannot use that the head
never reaches 6 or 7. Splitting the order into rounds, as above, leaves
only small functions of the head and gave 19.

Which request wins changes only the timing. Every read that passes a write
of an older message is caught by the read logs and replayed, and records
retire and drains are written in tag order, whichever engine the bank
serves. The protocol models let the arbiter grant any requester, which
covers both steppings (Protocol models, Pipeline model). The replay count
and the cycles at which records leave can differ between the steppings.

Pending-update buffer
~~~~~~~~~~~~~~~~~~~~~

Every value that a field writes enters the pending-update buffer: 14 entries
for each engine, each with key, value, tag and state. An engine writes only
into its own 14 entries, and they form a FIFO in program order. A write is
placed at the tail and entries leave only from the head. This works because
an engine executes its messages in order and a flush always drops the
youngest messages, so the dropped entries are always the last ones of each
FIFO. A flush therefore moves each engine's tail back to the first entry of
its oldest dropped message. An entry is live until it is superseded, dropped
or leaves the head after its drain.

A read of key ``K`` by message ``M`` takes the youngest live entry of ``K``
written by ``M`` itself or by an older message, else the bank value.
Committed entries count as older than every reader, because a message
commits only once every older message has made its last dictionary access
(Retire, commit and drain). There is never
more than one live entry of one key for one message, because a second write
of a key by the same message drops the first entry. The forward match
therefore only has to find the highest age that is not above the reader's.

Among committed entries, at most one live entry of a key waits for its drain,
because only the committing message's entries wait (see the commit rule
below) and its second write of a key drops its first. Entries that are
draining, that is, in the two-cycle window after their grant, may be live
next to it. Every
entry keeps a count of the window cycles it has left: 2 in the cycle after its
grant, then 1, and 0 while it waits. Among committed matches of one key the
forward match takes, in this order:

1. the entry that waits for its drain,
2. the draining entry with count 2,
3. the draining entry with count 1.

The later of two drains of a key is always granted in a later cycle, so it
has the higher count, and the waiting entry is later in program order than
any draining one. As built, the commit decision is registered and an entry
is matched as committed only from the cycle after its commit, by which time
the draining entries of the earlier message have left. The ordering unit
therefore does not produce these cases yet, and the priority keeps the match
correct if the commit is made earlier.

Each engine's forward select sits beside the buffer and sends one 64-bit
value and a hit bit to its engine.

An engine stalls when fewer than two of its entries are free. An entry is
free only once it has left the head, so a superseded entry keeps its place
until the drain has passed it. The committing message always has room in the
end, because its entries drain, so no reserve is needed. A message that
writes more than 14 keys waits until it commits, which happens once every
older message has made its last dictionary access (Retire, commit and
drain). A message that writes its first fields and then decodes absent ones
therefore lets the next message commit while it is still decoding, so the
rate does not depend on where the written fields lie as long as every
message writes the same fields (Rates).

We met the write-heavy rate this way rather than with more entries, because
the partition's outline is at its goal and an entry costs about 610 cells,
most of them in the forward match and the three forward selects. A copy of
the RTL with two more entries for each engine (16) retired a message every
9.00 cycles at 16 written fields, but added 3,664 cells and 454 um2 to the
partition's synthesis, which at 50%
utilization would widen the outline by about 900 um2. Sharing the 42 entries
among the engines would need a tag and a three-way write select in every
entry and a reserve that only the committing message may take. The earlier
commit adds 257 cells and 15.5 um2 (70,998 against 70,741 cells, two
threads): the commit tag, a three-cycle count and each engine's report of
the accesses it still has to make.

Read logs and replay
~~~~~~~~~~~~~~~~~~~~

Each tag has a read log of 32 keys, one for each field that a template can
hold, filled in the cycle of the forward match. Each value written is
registered and, one cycle later, compared with the read logs of every message
younger than its writer. When a younger message has logged that key, the
oldest such message and every message younger than it are flushed: their
pending entries, read logs, requests, engine state and byte queues are
dropped, and the prefix pass dispatches them again from the oldest one's
start. The check runs one cycle after the write so that a read matched in the
same cycle as the write is already in its log. A read matched after that sees
the entry. The oldest message is never flushed, so decoding always makes
progress, and neither is any other committed message.

Retire, commit and drain
~~~~~~~~~~~~~~~~~~~~~~~~

A message is done three cycles after its engine hands over the record, when
the conflict checks of all its writes have resolved. The head retires when it
is done and committed, and its record enters the four-entry record queue.

Messages commit one at a time in tag order, starting from the head. The
commit passes from a message to the next one when the message retires, or
earlier, once its engine has reported for three cycles that the message has
no dictionary access left: no field still to issue, no queued field that
reads or writes, and no write in the operator stage. A read leaves the field
queue only with its operand, so its forward match has been made by then. The
three cycles cover the conflict check of the last write and the flush that it
may cause, and the commit passes only to a message that survives that flush.
From then on no older message reads or writes, so the next message can no
longer be flushed (a flush victim is always younger than the writer that hit
it), and no older read can see its values. The head tag, the ages and the
read logs are unchanged by this, only the commit runs ahead of the head.

A message then commits once every committed entry of an earlier message has
been granted its drain or passed over. Entries that are still in their
two-cycle window do not hold the commit back. The decision is registered, so
the message commits in the second cycle after the last such grant. Its
entries then become committed at once, and its later writes are committed as
they are written. A head that is not the committing message has committed
already and retires as soon as it is done.

For example, with the first 16 of 24 copy fields written, a message fills
14 entries and waits. The message before it makes its last write at field
15 and decodes eight absent fields after that. Three cycles after that write
the waiting message commits, drains and goes on, while the message before it
still decodes. A message whose last field writes lets the next one commit
only when it is done.

Committed entries drain to their banks in FIFO order, ahead of reads. The
engine of the committing message offers the first two of its entries that
have not yet drained, and each goes to its own bank's drain port. An entry of
the committing message is offered in the cycle that commits it. The second
entry drains only when the first drains in the same cycle from another bank,
or when the
first is superseded and passed over. Two entries of one key always share a
bank, so the later one waits for the next cycle and the drains of a key stay
in program order. A superseded entry is passed over
without a drain, in the same cycle as the entry before it. Because the
entries of only one message wait for their drain at any time, at most one
engine offers. Were two engines to offer, the lower engine would go first.
The crossbar grants every drain of a cycle together, or none while it sweeps.
It must never grant only some of them, because a second entry would then be
written ahead of an ungranted first one.

An entry stays live for two cycles after its drain is granted, so that a
read that passed the bank before the write still finds it, and so that no
entry is reused before the forward select has used it. It then leaves the
head. A superseded entry that the drain passes over leaves two cycles later
in the same way. For example, a message whose eight writes are all waiting
when it commits drains them in four cycles when no two neighbouring entries
share a bank. With its last grant in cycle ``g`` the next message commits in
cycle ``g + 2`` and drains its first two entries in that cycle, while the
earlier entries are still in their windows. One message's commit and drain
thus take five cycles, or six when one pair of neighbours shares a bank,
which keeps up with four engines at 24 fields a message.

Record output
~~~~~~~~~~~~~

The record queue sends one record a cycle while the partition holds credits.
A record with ``last`` set that leaves the partition ends its packet's time in
flight, which the write side counts for its limit of six packets.

Ring node
~~~~~~~~~

The ring node (``mdd_ring_node``) passes the ring through two register stages
on ``clk_ring`` (at its input and output pins), decrements the hop count and takes the frames addressed to
it. An access crosses to ``clk_core`` by a request and acknowledge toggle
pair with the address and data held in the ring domain. The node takes every
frame addressed to it, also frames that follow each other without a gap,
while the core side, as seen through a synchronizer, is out of reset and not
sweeping. It has no busy check on the ring, because an access always
completes before the next frame can launch one (see below). A read that the
node takes withdraws any read result not yet fetched, including that of an
older read still in progress, so a fetch never returns a result older than
the latest read. Its register block (``mdd_decoder_regs``) writes descriptors
into all engines' copies, reads engine 0's, and holds the counters.

The access round trip is counted from the ``clk_ring`` edge that takes byte 7
of a frame (E0), where the held access is complete and ``launch`` rises. The
request toggle changes at the next edge, E1. A frame that follows without a
gap brings its byte 2, the first byte that overwrites the held access, at E3,
and toggles the request for its own access at E9. With R the ``clk_ring``
period and C the ``clk_core`` period, and one extra cycle at each
synchronizer for a first stage that goes metastable, the latest times are:

.. list-table:: Access round trip
   :header-rows: 1

   * - Step
     - Latest
     - At 0.853 ns and 10 ns
   * - Core side captures the held access (two stages, then ``start``)
     - E1 + 4C
     - E1 + 3.4 ns
   * - Acknowledge toggles after a write or a register read
     - E1 + 6C
     - E1 + 5.1 ns
   * - Acknowledge toggles after a descriptor read (SRAM read, then its valid)
     - E1 + 8C
     - E1 + 6.8 ns
   * - ``ack_late`` has the acknowledge (two stages and one more register)
     - fourth ``clk_ring`` edge after the toggle
     - E5
   * - ``busy`` clears
     - one edge later
     - E6

The held access must be captured before E3, so 4C < 2R. The acknowledge must
reach ``ack_late`` by E8, so that ``complete`` is high when the next launch
toggles the request at E9; it must therefore change before E5, so 8C < 4R.
Both reduce to C < R/2, which the Interface states as a rule (Register ring).
At the cluster's clocks the access is captured with 16 ns to spare and
``busy`` clears three ring cycles ahead of the next launch. The node asserts
(``round_trip``) that no launch finds the previous access still out. The
posted read data need no such bound: the core side holds it until its next
access completes, which cannot start before the next launch, while the ring
side takes it with ``complete``.

Cluster
-------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - stamp queues (x 8)
     - ``mdd_stamp_queue``
     - Eight entries of 64 bits, pushed with ``time_now`` on each feed's ``pkt_start``, popped by the record that ends the packet
   * - record FIFOs (x 8)
     - ``mdd_record_fifo``
     - Two entries each, with credits to the partition
   * - merges (x 2)
     - ``mdd_merge``
     - Feeds 0 to 3 onto link 0, 4 to 7 onto link 1, oldest receive time first, ties to the lower feed, against the link's credits
   * - ring node and registers
     - ``mdd_ring_node``, ``mdd_cluster_regs``
     - Hop 0 of the ring, link counters

Eight stamp entries cover the six packets that a partition may hold plus the
two records in its FIFO. Each merge looks at the feeds whose FIFO holds a
record, picks the one whose stamp queue head is the oldest (the lower feed on
a tie), and sends its FIFO head when the link holds a credit. Each stamp
queue keeps its head in a register and the stamp comparisons are registered
too, so the merge waits two cycles after any change of a stamp queue's head;
records of one packet share a stamp, so this costs two cycles only at packet
edges.

The merge does not wait for a feed whose older packet has no record ready.
A strict merge would have to, and then with every feed loaded the records of
all but the oldest packet back up into the six record slots of their feed,
so each link runs at one feed's rate. The first workload run showed it:
18.25 cycles a message with the strict merge against 12.0 without it, on the
same RTL.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 0.853333 ns (1.171875 GHz)
     - Decoding, records, stamps, links
   * - ``clk_mac``
     - 2.56 ns (390.625 MHz)
     - Ingress write side
   * - ``clk_ring``
     - 10 ns
     - Register ring

The three clocks are asynchronous to one another. Each reset is synchronized
into every domain that it clears by ``mdd_reset_sync``, which asserts
asynchronously and releases after two edges. Other registers use the
synchronizer's output as a synchronous reset to a constant, because no ASAP7
scan flop has an asynchronous reset. The MAC domain has two: its own and the
core reset's, which clears the state that the core side reads across the
crossing (the packet queue, the in-flight count and the packet-start toggle).
``rx_tready`` is the AND of a register and both of those synchronizers'
outputs, so it falls as soon as either reset asserts.

Because a synchronizer's output can fall just before an edge, two registers
that sample it can see the assertion one edge apart. That is harmless for a
register that only resets, but not for an event that happens once. The
ingress write side therefore keeps one registered copy of each of its two
synchronizer outputs, and the drop record that a MAC reset gives an open
packet, the clearing of the packet-open flag and the discard of a packet cut
by a core reset read only these copies. The drop, its queue entry, the queue
pointer and its Gray code then always change at the same edge, the first
after the copy shows the reset. The ring node hands an access over to the
core domain on its launch register alone, which has already sampled the
ring reset.

Single signals cross through ``mdd_sync`` (two flops). The packet queue and
the in-flight count cross as Gray-coded pointers, and the buffer words and
the packet queue's entries are read only after the pointer that covers them
has crossed. The ring access crosses as a toggle pair with held data.

Clock gates are ``ICGx1`` cells behind ``mdd_clock_gate``, with ``scan_en`` on
the test enable. They gate the large storage arrays (pending values, read
logs, the record table and queues, stamp queues and record FIFOs). SRAMs sit
behind ``mdd_sram_bank``, ``mdd_sram_descriptor`` and ``mdd_sram_ingress``.

Every register except the two stages of each reset synchronizer is on a
scan chain, inserted after the floorplan and stitched by location after
global placement. The synchronizer stages keep their asynchronous clear,
which no scan flop has, and are passed by ``test_mode``. Chains never cross
clock domains, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in the partition
     - Flops at the cluster
   * - 0 to 6
     - ``clk_core``
     - 2,058 each
     - 16,464 each, through all eight partitions
   * - 7
     - ``clk_core``
     - 2,053
     - 16,424
   * - 8
     - ``clk_mac``
     - 332
     - 2,656
   * - 9
     - ``clk_ring``
     - 118
     - 944
   * - 10 and 11
     - ``clk_core``
     - none
     - 4,284 each, the cluster's own flops
   * - 12
     - ``clk_ring``
     - none
     - 86

Each scan flop has only an inverting output, so a chain's polarity depends
on its length and the inverters of its path. Chain 7 of the partition is
inverting (the bit shifted out is the complement of the bit shifted in),
and every other chain of the partition and every chain of the cluster is
true: chain 7 at the cluster passes eight inverting partition chains. The
counts are those of the stitched netlists of runs partition-11 and
cluster-route-09; the scan shift check reads them from the netlist itself.

In ``rev_b`` the rotating pointers of the bank arbiters are gone, and with
them eight flops of the partition, two from chain 1 and six from chain 2,
so those chains hold 2,056 and 2,052 flops in the partition and 16,448 and
16,416 at the cluster. The chains keep their polarity, because each loses
an even number of flops. No flop is added.

Rates
-----

The ingress brings 8 bytes every ``clk_mac`` cycle, which is 25 Gb/s and
2.67 bytes a core cycle. An engine decodes one field a cycle, so with ``E``
engines and 24-field messages the partition retires a message every
``24/E`` cycles: 8 at three engines. A 14-byte message arrives every 5.25 core
cycles, so typical copy-coded messages keep the engines busy, and messages
longer than 21 bytes (at three engines) are limited by the ingress instead.
For example, a 48-byte message arrives every 18 cycles.

The rate of 8 cycles needs two or more messages a packet. At most six
packets are in flight (Interface, Ingress flow control), and a packet of one
14-byte message holds its place for about 66 core cycles. About 49 of them
run from its first beat to its last record, 24 of those for its message on
one engine, and the rest pass until the write side has seen the packet leave
and taken the next first beat. Such packets sent back to back therefore retire
one every 11 cycles, while two messages a packet give 8.00. A 25GbE feed
cannot send that fast, because a packet takes at least 84 bytes on the wire
(the 64-byte minimum frame, preamble and inter-frame gap), which is at most
one packet every 31.5 core cycles.

The rate also holds for large packets, as long as the next packet is
complete before the engines run out of the current one, because a packet is
decoded only after its last beat. The buffer holds 256 words. While a packet
of ``W`` words is decoded, the next one arrives into the free words and into
those that the current packet frees as its records retire, and it is complete
once ``2W - 256`` words have been freed. Up to 1,024 bytes that is none. A
1,400-byte packet (175 words, 100 workload messages) lets the next one
complete after 94 freed words, about half-way through, and the partition
keeps 8 cycles a message. It does so up to about 1,900 bytes (8.00 at 135
workload messages, 1,890 bytes, and 8.05 at 140, 1,960 bytes).

A 2,044-byte packet (146 messages) fills all 256 words, so the next one
completes only after the last record of the current one has retired. From
the last dispatch of one packet to the first of the next we then measure 84
cycles: 47 until the last message retires, 5 while the free pointer steps to
the packet's end, 18 until the next packet's last beat is taken on
``clk_mac``, and 14 for the packet queue's crossing and the first header. The
engines cover part of this with the messages they still hold, and a packet
takes 1,226 cycles instead of 146 x 8 = 1,168, which is 8.40 cycles a
message.

Four single-port banks give four dictionary accesses a cycle. A field costs
one read if its operator needs the previous value and one write if it changes
the dictionary, and an absent copy field that the record does not take costs
nothing. The workload's messages (8 present copy fields, 16 absent copy
fields that are not recorded) cost 8 writes in 8 cycles, a quarter of the
banks' capacity. The committing message's engine drains two values a cycle,
so the drains keep up with one write a cycle. A delta field, and an absent
increment, cost two accesses, so a 24-field message of nothing but deltas
needs 48 accesses, 12 cycles of the four banks. That bound holds only while
the messages in flight use different keys. In a run of one delta template
every message reads the keys that the message before it writes, most of its
reads come before those writes, and it is replayed, about once a message:
with one-byte values and 30 messages a packet such a run takes 24.83 cycles a
message in
``rev_a`` and 22.67 in ``rev_b``. The pending entries do not set this, and
a copy of the RTL with 48 entries for each engine still takes 22.42 cycles.

A message that writes more than 14 fields waits for its commit (Pending-update
buffer). When every message of a template writes the same ``W`` of its 24
copy fields, with one-byte values, a partition retires a message every
``W - 6`` cycles for ``W`` from 15 to 24, whether the written fields come
first or last: 10.00 cycles at 16 written fields (also when they are spread
evenly), against the 8.25 that the ingress allows, and 18.00 with all 24
written. Where the written fields move from message to message, a message
whose last field writes holds the next commit until it is done, and the
``write_rate`` run, whose window of written fields moves by five fields a
message, gives 10.77 at 16. Up to 14 written fields a message retires about
every 8 cycles, the goal.

An operand arrives six cycles after its key, and key issue may run up to 8
reads and 16 fields ahead of execution. A template that reads in every field
keeps six or seven of the eight operand slots busy, so only about one cycle
of bank contention is hidden there. Templates with fewer reads hide more.

A link sends one record a cycle only within a packet. The merge waits two
cycles after a stamp queue's head changes (Cluster), so a busy link carries
``k/(k+2)`` records a cycle for packets of ``k`` records, a third for
one-record packets. This is enough for every ``k``. Four 25GbE feeds bring
at most 0.13 packets a cycle, or ``0.13k`` records, and their partitions
retire at most ``4E/24`` records a cycle (0.5 at three engines). The lower
of the two bounds is below ``k/(k+2)``.

Floorplan
---------

The partition is a 1:2 rectangle sized for 50% utilization of its cells and
macros at the floorplan. At three engines synthesis gives 15,217 um2, of
which the nine SRAMs take 4,423 um2 (four banks of 16.72 x 42 um, three
descriptor copies of 8.36 x 42 um, two ingress macros of 8.36 x 33.6 um).
Twice that is a core of about 30,400 um2, 123 x 247 um, and with the core
margin the die is 125.9 x 249.6 um. Placement adds the scan flops' extra
area, taps and buffers and ends at 56%.

The macros form two walls along the west and east edges with their pins,
which all lie on one edge of each macro, facing the centre, so the west wall
is mirrored about the y axis. From the south each wall has four slots of
42 um with equal gaps: a descriptor copy, two dictionary banks and a second
descriptor copy. Engine ``e``'s copy takes slot ``e`` in the order
south-west, south-east, north-west, north-east, so that each engine sits
beside its copy; at three engines the north-east slot is empty. The two
ingress macros sit on the south edge, 40 um apart and facing each other
across the ingress logic and the ``rx_`` pins. The crossbar and the ordering
unit fill the channel between the bank pairs, and the records leave at the
north edge. Spare cells (60 gates and 8 flops) sit beside the bank arbiters.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Ports
   * - south
     - ``rx_*``, clocks, resets, ``scan_*``, ``test_mode``
   * - north
     - ``pkt_start``, ``rec_*``
   * - west
     - ``ring_in_*``
   * - east
     - ``ring_out_*``

The partition routes on M2 to M5 and its M5 straps are its supply pins. The
cluster places the eight partitions unflipped in two rows of four, with
channels of at most 12 um, a strip along the south edge for the ingress and
clock pins, and a band along the north edge that holds the stamp queues,
record FIFOs and merges, with the links leaving at the north edge centre.
The time bus and the ring enter at the east edge. The cluster routes up to M7;
north-row ingress runs over the south row, and south-row records over the
north row, on M6 and M7.


Clock tree budget
-----------------

Insertion delay is at most 595 ps from the cluster's clock pin to every flop
and macro, and skew at most 100 ps, at every corner. The plan gave 270 ps
from the cluster pin to each partition's clock pin (south edge, centre),
270 ps inside the partition, and balanced the top's own registers to the
partitions' sinks, which left 55 ps of margin.

The partition is 250 um tall rather than the 200 um of the plan, and its
tree needed up to 310 ps at SS from the pin to its latest sink (273 to 310 ps,
an SRAM clock pin last, run partition-08). The split is therefore 250 ps for
the top to each partition's pin and 310 ps inside the partition at SS,
which leaves 35 ps of margin. The sum is what the flat clock check judges,
and the two shares are checked at each level as guides. The tree's levels
above the leaves are BUFx16f, because they drive long wires. That brought
the partition's own tree to 243.1 to 281.3 ps at SS (run partition-10), from
274.4 to 311.6 ps with BUFx12 at every level.
Macro clock pins are on the same tree as the flops. The partition's trees
run on M4 and M5 and the top's on M6 and M7.

At the top, the partitions' pins have a trunk of their own: BUFx24 repeaters
from the clock port up the centre column channel to the row channel, one
BUFx24 feed in each outer column channel for each row, a BUFx16f beside each
south pin and delay buffers ahead of the south pins. The trunk wires get
three times the minimum spacing on M6 and M7, because the row channel's
other long wires had added 22 fF of coupling to the north feed and made it
11 ps slower on the sign-off's parasitics than on the flow's estimate. The
north pins hang on their feed directly. The layout's ECO stage then pads
early pins and balances the mean arrival at the top's flops to the
partitions' mean sink arrival on the sign-off's parasitics. That mean is the
cluster's insertion figure, 461.6 ps at SS, 371.2 ps at TT and 323.6 ps at FF
(run cluster-route-09). The partitions' pins come at 215.1 to 221.8 ps at SS.

The two trees scale differently between corners, so the top's flops lie
4.4 ps after the cluster's figure at SS but 14.7 ps after it at FF. The
top's port budgets therefore carry hold allowances (Port budgets).

Port budgets
------------

Every partition port except clocks, resets and test is registered next to its
pin, so a path from a partition register to a top register crosses one
partition edge and some top wiring. The partition takes 40% of the cycle and
the top 60%: the partition's constraints put 60% of the port clock's period
outside (512 ps on ``clk_core``), and the top's put the partition's 40%
inside. The top's external budgets are the specification's: 300 ps for the
record links and credits, 400 ps for the time bus, 1.2 ns for the ingress and
4 ns for the ring, counted from the mean clock arrival at the port registers.
The flat timing run across both levels checks the sum.

Neighbours launch and capture at the cluster's insertion figure, the mean
arrival over every sink. The top's own constraints count from the mean of
the top's flops, which lies up to 17 ps later at FF, so the ``clk_core``
inputs (time bus and credits) must hold for 20 ps before the reference edge
and the record link outputs for 10 ps after it. In the flat run the
reference is the real one and both allowances are zero, and the port paths
are judged there too.

Core reset release
------------------

The top and every partition synchronize ``rst_core_n`` on their own, so the
release reaches their synchronizers at different times, and a partition can
leave reset some core edges after the top. A partition counts a credit pulse
only once its own reset has ended, and a record FIFO grants again only when
it pops a record, so a first credit sent too early is lost for good. The top
therefore holds ``core_able``, which starts the record FIFOs' first two
grants, until its eighth core edge after its own release. Counting the top's
release as edge 0, the partitions take the two pulses at edges 10 and 11, so
a partition released up to nine edges after the top still counts both. The
cluster's ring node waits for ``core_able`` as well.

The constraints of both levels bound the spread of the releases.

.. list-table::
   :header-rows: 1

   * - Part of the spread
     - Bound
   * - Reset ports to a partition's reset pins (cluster constraints)
     - 2,560 ps, one ``clk_mac`` period
   * - Reset pin to the partition's synchronizers (partition constraints)
     - 853.3 ps, one core period
   * - ``clk_core`` skew between the top's synchronizer and a partition's (Clock tree budget)
     - 100 ps
   * - Earliest release at the top's own synchronizer
     - 0 ps
   * - Spread
     - 3,513.3 ps, 4.12 core periods

A release that comes 3,513.3 ps after the top's falls at most five edges
later, and a first synchronizer stage that samples it near an edge can
resolve one edge late. A partition therefore leaves reset at most six core
edges after the top, and the hold-off covers nine. The reset spread check
measures the arrival of the release at the first stage of the top's and
every partition's ``clk_core`` synchronizer on the signed-off layouts, early
at the top and late at the partitions against each stage's own clock, and
fails when the spread comes to more than nine edges.

Power
-----

The grid has M1 and M2 rails and M5 straps in the partition, whose M5 straps
are its supply pins, and M6 and M7 straps at the top over the partitions.
Static IR drop is at most 2.5% of the supply per rail, shared 1.0% to the
partition and 1.5% to the top, because their drops add. The macros are taken
at 4 mW per dictionary bank, 2 mW per descriptor copy and 3 mW per ingress
macro, 30 mW per partition. LVT cells are used freely and SLVT on at most 32%
of the cells.

The chip feeds the cluster from its bump array above M7. The VDD bumps and
the VSS bumps each stand on a 50 um pitch, and the VSS array is offset from
the VDD array by 25 um in both directions, so the two nets alternate. Each
bump lands under a pad of about 16 um on the M7 straps of its own net, about
seven or eight of them at the top's strap pitch of 2.16 um. The partitions
take their supply from the top's M6 straps, which cross every partition and
connect to its M5 supply pins. For the IR-drop analysis each strap under a
pad counts as fed at three points, 6 um apart along the strap.

Sign-off judges each level's share on its own: the partition fed along its M5
pins, and the top with each partition drawn as one load at its pins. The sum
is checked once more with the partitions' cells and grids copied into the
top, every cell at its own power, against the 2.5% of both levels together.
