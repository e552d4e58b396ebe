Protocol models
===============

Three Murphi models in ``model/`` check the protocols of the decoder
partition and the cluster top, run by the model checker rumur (Debian's
package ``rumur``, 2025.02.02). The first, ``speculation.m``, looks at the
dictionary speculation protocol one event at a time: messages read and write
keys, older writes flush younger readers, and messages commit, drain and
retire. The second, ``pipeline.m``, steps the ordering unit, the crossbar
and the engines' operand path one core cycle at a time, register by register
as the RTL has them. The third, ``merge.m``, steps one link merge with its
stamp queues and record FIFOs.

``make model`` turns each model into C, compiles it with
``-O2 -mcx16 -pthread`` and runs it on two threads (``THREADS``). A model
fails when it finds an error, when a cover that it names is never reached,
when it runs past 20 minutes (``TIME_LIMIT``) or when its log has no result
line. ``make model-broken`` builds a wrong copy of a model for each rule in
the table of section Wrong builds and passes only when every copy ends in the
error named there. Generated models, C, binaries and logs go to ``BUILD``
(``build/model`` from the top).

Pipeline model
--------------

The pipeline model follows a key from the engine's request register to the
operand slot, and a value from the engine's write to the bank. Every step is
one core cycle, in which every register takes its next value from the
current ones. The model uses the RTL's names where it can (``matchable``,
``settled``, ``offer_slot``, ``commit_tag``, ``committing``, ``flush_mask``).

For a key issued into the request register in cycle 0, and a field that
fires in the engine's second execution stage in cycle ``F``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - 0
     - The request register holds tag and field. A new key may enter in the cycle its predecessor is granted.
   * - 1
     - Each bank's arbiter grants one requester, unless a drain takes the bank. The grant enters the match register.
   * - 2
     - The forward match runs against every entry, the bank value is taken, and the key goes into the read log.
   * - 3
     - The forward select reads the chosen entry's value as it is in this cycle.
   * - 4, 5
     - Return crossbar and operand port. A flush drops the read at every stage.
   * - 6
     - The operand is ready, and the field can leave the field queue into the second execution stage.
   * - ``F``
     - The second stage fires, once two entries of the engine are free if the field writes.
   * - ``F+1``
     - The write is accepted at the tail of the engine's pending FIFO, and the hand-over of the last field is taken.
   * - ``F+2``
     - The write is compared with the read logs of younger tags. A hit sets the tag's conflict bit.
   * - ``F+3``
     - The oldest conflicting tag is chosen into the flush register.
   * - ``F+4``
     - The flush drops the victim and every younger tag. The message is done from here if ``F`` fired its last field.

The pending-update buffer is a FIFO of ``ENTRIES`` entries for each engine
with head, offer and tail pointers, as in ``mdd_order_pending``. A write goes
in at the tail and supersedes the live entry of its own tag and key. The
engine whose message commits offers the entries at the offer pointer
and the one after it, and the second drains only when the first is a
superseded entry that is passed over or drains from another bank in the same
cycle. A drain blocks its bank's arbiter for that cycle, so committed values
go ahead of reads. A passed entry stays matchable for two cycles and leaves
the head in the third, which is when ``used`` falls. A flush cuts the dropped
entries off the tail, and spares committed ones.

The commit is modelled as in ``mdd_order``. It passes to the next tag when
the committing message retires, or when the committing message has had no
dictionary access left for three cycles, the next tag is in flight and it is
not the head. A message has an access left while a field is still to issue,
an issued field has not left the field queue, or a write waits in the
second stage.

Tags run from 0 to ``2E-1`` and tag ``t`` goes to engine ``t mod E``. The
age of a tag is its distance from the head, which is what the RTL's
``older`` matrix holds, because tags retire in order. An entry keeps the
bit that tells its engine's two tags apart (``upper``). The prefix pass
gives out the next tag while fewer than ``2E`` are used, counting a retired
tag until the cycle after its retire, and a flush sets its next tag back to
the victim. The checker gives every message its place in the stream
(``sequence``), which no rule of the design reads.

The read log of each tag holds ``LOG_DEPTH`` keys. A key beyond that sets
the overflow bit, and an overflowed log hits every key, as in
``mdd_order_readlog``. Key issue holds a read while an earlier field of its
own message that writes the same key has not left the second execution
stage, as ``c_hold`` in ``mdd_engine`` does.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Size
     - RTL
     - Model
   * - Engines ``E``
     - 3
     - 2
   * - Tags
     - 6
     - 4
   * - Pending entries of each engine
     - 14
     - 3
   * - Read log of each tag
     - 32 keys
     - 1 key and the overflow bit
   * - Keys and banks
     - 1,024 keys in 4 banks
     - 2 keys, both in one bank or one in each
   * - Fields of a message
     - up to 32
     - 2
   * - Messages
     - a stream
     - 5, so that tag 0 is given out twice

With one key in the log, a message that reads twice overflows, so both the
exact compare and the overflow bit are used. With three entries the stall at
two free entries still leaves room for the two writes that can be in flight
when it is decided, as with 14.

Each message runs a program from the library below (``a`` and ``b`` are the
two keys). Message 0 keeps ``a`` = 0, because the keys are interchangeable.
Messages 1 and 2 take either key as ``a``, and message 3 keeps ``a`` = 0 to
hold the run to about five minutes. Message 1 may also run programs 8 and 9,
whose second field makes no access, so that the next message can commit
while message 1 still decodes. Message 4 runs program 1 on key 0. Together
with the choice of one bank or two, this gives 40,960 start states.

.. list-table::
   :header-rows: 1

   * - Program
     - Fields
     - Covers
   * - 0
     - read a, read b
     - reads only, and a log that overflows
   * - 1
     - write a, read a
     - the issue hold for its own key
   * - 2
     - read a, write a
     - a read that a younger message's write may follow
   * - 3
     - write a, write a
     - a second write of one key (the first entry is superseded)
   * - 4
     - update a, update b
     - read and write of both keys, and two drains in one cycle
   * - 5
     - update a, write b
     - a mixed message
   * - 6
     - read b, update a
     - reads of two keys in one message
   * - 7
     - update a, update a
     - own read after write, then a second write
   * - 8
     - write a, then a field with no access
     - a commit that passes before the message is done
   * - 9
     - read a, then a field with no access
     - the same after a read

A value is written as the identity of the field that produced it (message
``m``, field ``f`` gives ``2m+f+1``, and 0 is the value after the sweep), so
a wrong forward shows up as a wrong writer, and the values of one key rise
in program order.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - in-order retirement
     - The retiring head is the next message of the stream
   * - data
     - Every value that a retiring message read equals the value of the newest older write of its key in the sequential run, or 0 where there is none (Interface, Fields)
   * - final dictionary
     - Once every message has retired and every entry has left, each bank word holds the value of the sequential run
   * - drain order
     - Each bank write of a key carries a later value than the bank holds, so no value is lost behind a later one or written twice
   * - pending buffer accounting
     - ``tail_slot`` is ``head_slot`` plus ``used``, the entries between the head and the offer pointer are exactly those that passed in the last two cycles, the entries from there to the tail all wait, and no entry outside the window is live
   * - ownership
     - An uncommitted entry belongs to a tag in flight, or to one that the flush register drops in this cycle
   * - one uncommitted entry per tag and key
     - No two matchable uncommitted entries share tag and key
   * - one committed entry of a key waits
     - No two matchable committed entries of one key wait for their drain at once (Specification, Pending-update buffer)
   * - drain priority
     - A drain is never held back by a read of its bank
   * - deadlock
     - rumur's check that no cycle leaves the state unchanged before every message has retired
   * - all retire
     - From every reachable state the run can still reach the end (a liveness property)

The model also stops on an event that the design is built never to produce:
a flush of the head or of another committed message, a forward select that
picks two entries, two engines
that offer drains, two drains into one bank, a write into a full pending
buffer, an operand for a message that its engine does not hold, a second
operand for one field, a dispatch to a tag in flight and a flush of a tag
that is not in flight.

Every run must also reach each of these covers: a flush, a tag given out a
second time, two drains in one cycle, a second entry that waits for its bank,
a superseded entry passed over, a read forwarded from an entry in its drain
window, a read forwarded from a committed entry that waits, a write that
waits for two free entries, a key held for its message's earlier write, a
conflict found through a full read log and a message that commits before it
is the head.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* A reused tag that meets its earlier holder's committed entries. Message 4
  takes tag 0 again, but a message of two fields has at most two entries,
  which drain in the cycle of its commit or the next, so they have left
  before message 4 writes. The ``!settled`` terms that spare such entries in
  the flush and the supersede are therefore not exercised. A copy in which
  the flush also drops committed entries (``BROKEN`` 20) ends with no error,
  and we list it as a miss. A message of 24 fields whose eight writes drain
  in four or more cycles can reach the case in the RTL.
* The commit rule's wait for earlier committed entries. ``committing`` and
  ``undrained_left`` are modelled as built, but for the same reason the
  wait never decides a value at this size. A draft copy in which the head
  committed without waiting ended with no error.
* A read of the committing message that waits for its bank for more than
  three cycles after the message's last other access. The RTL counts such a
  read as an access left until its operand arrives, so that the next
  message cannot commit under it. In the RTL a read can wait that long
  behind the committing message's own drains and the rotating arbiter, but
  here a message has at most two entries, which drain in one cycle. A copy
  that does not count queued reads (``BROKEN`` 23) ends with no error, and
  we list it as a miss.
* The engine's issue stages ``a`` and ``b``, the rewind bubble after a hold,
  and the skid entry of the request register. Issue takes one field a cycle
  from the cycle after dispatch, and a key that meets a full request register
  waits in the decision stage instead of the skid. These change when keys go
  out, not what a read returns.
* The descriptor copy, byte queues, first execution stage timing, operand
  slots and the 16-entry field queue, none of which fill at two fields.
* The prefix pass's parse and stream delays. A message is dispatched as soon
  as its tag is free, and again in the cycle after the flush that dropped it.
* The arbiter's rotation. Where both engines request one bank, either may
  win, which covers the rotating arbiter of ``rev_a`` and an oldest-first one
  for ``rev_b``.
* The sweep after reset, the record table and queue, credits and error
  records. Retire assumes room in the record queue.

Merge model
-----------

The merge model has one ``mdd_merge`` with three feeds, each with its stamp
queue and a two-entry record FIFO. Feed 0 sends two packets and feeds 1 and
2 one each. Feed 0's packets carry one or two records and the others one, so
there are four start states. The stamp queue's head registers, the merge's
registered valids, its pairwise ``ahead`` registers and its two settling
registers are modelled as in the RTL, so a head change blocks the next two
cycles.

Packet starts, record arrivals and the link's credit are free inputs in every
cycle. A stamp is the order of its packet's start, and two feeds that start
in one cycle get equal stamps. A record may reach its FIFO three cycles after
its packet's start at the earliest, which is when its stamp is at the
merge's registered valid. In the RTL a record that came earlier would find
no valid stamp and wait, and its packet would be younger than every record
sent meanwhile, so we left that case out.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - oldest ready
     - A sent record's packet is no younger than the head packet of any other feed whose FIFO holds a record, and on equal stamps no lower feed holds one
   * - stamp
     - The link record carries the stamp of its own packet
   * - feed order
     - Each feed's records leave in order, each once
   * - one feed
     - At most one feed is chosen in a cycle
   * - deadlock, all sent
     - As in the pipeline model

Every run must reach a send held back after a head change, three feeds ready
at once, a tie between two ready feeds and a packet's second record sent.

The RTL merge has four feeds. A draft of the model with four feeds explored
1,866,014 states in 398 s without the liveness property, against 20 s for
three with it. A fourth feed's terms in ``oldest`` follow the same pattern as
the third's.

Speculation model
-----------------

The model has two engines, two keys, three messages of two fields and three
pending entries for each engine. Message ``m`` runs on engine ``m mod 2``.
Each field reads its key (an absent copy that is recorded), writes it (a
present copy) or does both (an absent increment, or a delta). Message 0
draws from the eight two-field programs above, and messages 1 and 2 from the
same eight with the keys swapped or not, which is 2,048 combinations.

The events are dispatch in order, the forward match of a read, execution of
one field, the conflict check of one write, commit, drain and retire. A
message commits once every older one has retired, or has executed its
fields, seen its checks through and committed, and once no older entry is
left to drain. Reads of one engine match in field order, because each engine
has one request register. A read waits while an earlier field of its message
that writes the same key has not executed. The conflict check is a separate
event after the write, so other events can fall between the write and its
check, and a message retires only when all its checks are done. The model
checks the data, the final dictionary, retirement order, that a live entry
belongs to one message on its own engine, at most one live committed entry
of a key, that a committed message has only such messages ahead of it,
progress, and rumur's check for a state with no rule enabled. Every run must
reach a message that commits before it is the head. A first version
that drew every field freely (six kinds of field, two fields, three messages)
had more than 45 million states, so it was cut to the program library.

Results
-------

The figures below are from ``make model`` with the commit rule of the
Specification (section Retire, commit and drain), on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - speculation
     - 4,554,044
     - 17,662,867
     - 219 s
     - no error, its cover reached
   * - pipeline
     - 3,322,770
     - 6,603,838
     - 259 s
     - no error, every cover reached
   * - merge
     - 71,770
     - 378,472
     - 14 s
     - no error, every cover reached

The whole target took 8 minutes 18 seconds with the compiles. The sizes were
cut to reach that time. An earlier draft of the pipeline model with a key
swap for message 3 as well, message 4 on program 0 with either key, and no
liveness property explored 14,420,786 states in 1,178 s.

Neither the pipeline nor the merge model found a fault in the RTL as
modelled. The least reached covers were two drains in one cycle (12,244
times) and a read forwarded from a committed entry that waits (18,654 times).
A message committed before it was the head 153,966 times in the pipeline
model and 218,304 times in the speculation model.

Wrong builds
~~~~~~~~~~~~

Each line is a copy of the model with one rule broken through its
``BROKEN`` constant. The pipeline's copies keep ``a`` = 0 in every message,
which gives 10,240 start states. The error column gives the text that the log
must show, or the property that fails. Build 12 breaks the same rule as
build 9 but is built without rumur's deadlock check, so that the liveness
property has to find the stuck state itself. ``make model-broken`` ran all 25
copies in 6 minutes 52 seconds on two threads, and each ended in its error.

.. list-table::
   :header-rows: 1

   * - Build
     - Rule broken
     - Error
   * - pipeline 1
     - Reads are granted ahead of drains
     - a drain waits behind a read
   * - pipeline 2
     - A second write of a key keeps the first entry
     - one uncommitted entry per tag and key
   * - pipeline 3
     - An overflowed read log hits no key
     - data
   * - pipeline 4
     - No issue hold
     - data
   * - pipeline 5
     - The second drain of a cycle is passed but not written
     - final dictionary
   * - pipeline 6
     - The second drain ignores the bank of the first
     - two drains into one bank
   * - pipeline 7
     - Entries drain before their message commits
     - two engines offer drains
   * - pipeline 8
     - A write needs one free entry
     - write into a full pending buffer
   * - pipeline 9
     - Issue holds a read until its message is done
     - deadlock
   * - pipeline 10
     - A flush leaves the tail where it was
     - pending buffer accounting
   * - pipeline 11
     - Done one cycle earlier
     - flush of the oldest message
   * - pipeline 12
     - As 9, without the deadlock check
     - all retire
   * - pipeline 13
     - A flush drops no entry
     - ownership
   * - pipeline 14
     - Every write is committed as it is written
     - one committed entry of a key waits
   * - pipeline 15
     - A flush rewinds to the message after the victim
     - in-order retirement
   * - pipeline 16
     - A second drain is written but not passed
     - drain order
   * - pipeline 17
     - The forward match takes every entry not younger than the reader
     - forward select picks two entries
   * - pipeline 18
     - Dispatch ignores the count of tags used
     - dispatch to a tag in flight
   * - pipeline 19
     - A flush does not drop a read in the return crossbar
     - operand for a message that its engine does not hold
   * - pipeline 22
     - The commit passes as soon as the committing message has no access left, without the three cycles
     - flush of a committed message
   * - merge 1
     - The merge waits one cycle after a head change
     - oldest ready
   * - merge 2
     - Equal stamps go to the higher feed
     - oldest ready
   * - merge 3
     - A higher feed ignores the lower feeds' comparisons
     - one feed
   * - merge 4
     - A FIFO hands over its newest record
     - feed order
   * - merge 5
     - The stamp queue pops at every record
     - stamp

Three copies end without the error they aim at, and we list them as misses.
With ``BROKEN`` 20 a flush also drops committed entries, which is the
reused-tag case under What the model leaves out, and the run finds no error.
With ``BROKEN`` 21 a passed entry stops matching at once. The run then
fails only because the cover of a read forwarded from an entry in its drain
window is never reached, and every read still returns the right value. At
this timing, with the match in the cycle of the bank read, the drain window
is margin, as the first version of this model found for its second cycle. It
is needed once the match moves later than the bank read. With ``BROKEN`` 23
queued reads do not count as accesses left, which is the long bank wait
under What the model leaves out, and the run finds no error.

The drain-priority error of build 1 is the rule itself. Its consequence at
this size is a drain that comes late, which no other property sees. Two of
the checks above have no wrong build: a second operand for one field and a
flush of a tag that is not in flight.

Bench cases
-----------

The first versions of the speculation and pipeline models named a bench case
for each rule that they showed to be needed, and the Verification document
covers these cases:

* A younger message reads a key that an older message writes later, so it
  is replayed (the conflict check).
* A template whose field 1 writes key K and field 2 reads K, with field 1's
  operand delayed by contention (the issue hold, and a read that sees its
  own message's entries).
* Back-to-back messages that write the same key while reads of another key
  keep its bank busy (the commit rule).
* The last field of each message writes a key that the next message read
  (done three cycles after the hand-over).
* A template that writes one key twice (the supersede).
* A drain granted in the cycle of a read of its key, while its engine writes
  a new key (an entry stays live for its drain window).

Open points
-----------

* The reuse of a tag while its earlier holder's committed entries wait is
  argued from the RTL and not checked by any model.
* The commit rule's wait is needed in the speculation model, but the
  pipeline model at two fields never takes it.
* A read of the committing message that waits more than three cycles for
  its bank is reached neither by the pipeline model nor by a bench run, so
  the term that counts queued reads as accesses left is argued and not
  checked. The speculation model commits a message only once every older
  read is done, but it has no bank waits.
