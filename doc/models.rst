Protocol models
===============

The dictionary speculation protocol of the decoder partition is checked by
two Murphi models in ``model/``, run by the model checker rumur. The first,
``speculation.m``, looks at the protocol one event at a time: messages read
and write keys, older writes flush younger readers, and messages commit,
drain and retire. The second, ``pipeline.m``, steps the ordering unit and the
operand pipeline one core cycle at a time, with the timing of the
Specification (sections Operand pipeline, Read logs and replay, and Retire,
commit and drain). Both are run at the smallest size at which requests
collide: two engines and two keys.

``make model`` turns each model into C, compiles it with
``-O2 -mcx16 -pthread`` and runs it on four threads. The target fails when a
model finds an error, when a run takes more than five minutes, or when the
log has no result line. Generated C, binaries and logs go to ``BUILD``
(``../build/model`` unless it is set).

Properties
----------

Both models check the following properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - data
     - Every value that a retired message read equals the value that it reads when the messages run one at a time, in order, against the dictionary (Interface, Fields)
   * - final dictionary
     - Once every message has retired and every entry has drained, each bank word holds the value of that sequential run
   * - order
     - No message retires before an older one
   * - ownership
     - A live entry belongs to one message on its own engine, and that message is in flight, or has retired and the entry is committed; no flushed message keeps an entry, and a flush never meets a committed entry
   * - committed entries
     - At most one live committed entry of a key (an invariant in the speculation model, and checked at every forward match in the pipeline model)
   * - one entry per message and key
     - At most one live uncommitted entry of one message and key (pipeline model; the speculation model keeps entries by message and key, so it holds there by construction)
   * - progress
     - The oldest message is never flushed (an error in the flush), and from every reachable state the run can still reach the end with every message retired (a liveness property)
   * - deadlock
     - rumur's own deadlock check: no state without an enabled rule in the speculation model, and no cycle that leaves the state unchanged in the pipeline model

A value is written as the identity of the field that produced it (message
``m``, field ``f`` gives ``2m+f+1``, and 0 is the value after the sweep).
A wrong forward therefore shows up as a wrong writer rather than as a number
that happens to match. A message's program is a library choice made in the
start state, and a replay runs the same program again.

The models also stop with an error on an event that the protocol says
cannot happen: a flush of the oldest message, of a retired message or of a
committed entry, an operand for a flushed message, a second operand for one
field, two live entries of one age at a match, a retire with a conflict
check outstanding, or a write with no free entry.

Speculation model
-----------------

The model has two engines, two keys, three messages of two fields and three
pending entries for each engine. Message ``m`` runs on engine ``m mod 2``.
Each field reads its key (an absent copy that is recorded), writes it (a
present copy) or does both (an absent increment, or a delta). Message 0
draws from eight two-field programs, and messages 1 and 2 from the same
eight with the keys swapped or not, which is 2,048 combinations:

.. list-table::
   :header-rows: 1

   * - Program
     - Fields
     - Covers
   * - 0
     - read a, read b
     - reads only
   * - 1
     - write a, read a
     - the issue hold for its own key
   * - 2
     - read a, write a
     - a read that a younger message's write may follow
   * - 3
     - write a, write a
     - a second write of one key (the first entry is dropped)
   * - 4
     - update a, update b
     - read and write of both keys
   * - 5
     - update a, write b
     - a mixed message
   * - 6
     - read b, update a
     - reads of two keys in one message
   * - 7
     - update a, update a
     - own read after write, then a second write

The events are dispatch in order, the forward match of a read, execution of
one field, the conflict check of one write, commit, drain and retire. Reads
of one engine match in field order, because each engine has one request
register. A read waits while an earlier field of its message that writes the
same key has not executed. The conflict check is a separate event after the
write, so other events can fall between the write and its check, and a
message retires only when all its checks are done.

Pipeline model
--------------

The model has two engines, two keys in one bank, four messages of two fields
and three pending entries for each engine, which gives 32,768 program
combinations from the same library. Each step is one core cycle, in
which every register takes its next value from the current ones:

.. list-table::
   :header-rows: 1

   * - Cycle of a read
     - Model
   * - 0
     - The key enters the engine's request register
   * - 1
     - A drain takes the bank if one is waiting, else one requesting engine is granted
   * - 2
     - The bank is read, the key is matched against the live entries, and the read log takes the key
   * - 3
     - The forward select reads the matched entry as it is in this cycle
   * - 4, 5
     - The operand register takes the forwarded value on a hit, else the bank value

A write in cycle ``W`` is seen by matches from ``W+1`` on, and its check in
``W+1`` compares it with every log written up to ``W``. A flush clears the
flushed messages from every register in the same cycle, and they are
dispatched again from the next cycle, one a cycle. A drain granted in cycle
``G`` writes the bank in ``G+1``, and its entry stays live in ``G+1`` and
``G+2`` and can be written again from ``G+3``. A message is done in the third
cycle after it hands over its record, and retires in the next cycle if it is
committed. The head commits when no committed entry of an earlier message is
live. A write needs two free entries in its engine's partition, whatever the
age of its message.

Both engines have a message in flight most of the time, so their requests
meet at the one bank. The arbiter may grant either engine when both request,
which covers the rotating arbiter of ``rev_a`` and the oldest-first arbiter of
``rev_b``.

Decisions
---------

The Specification leaves some points open, and the models settle them as
follows. Each one is written into both models where it applies.

* The forward select reads the matched entry in cycle 3 as it is then. If
  the entry has been freed and written again, the select returns the new
  value, as the hardware would.
* A second write of a key by the same message takes a new entry and drops
  the old one, even one in its drain window. A read that matched the old
  entry is in its log before the new write is checked, so it is flushed.
* The commit rule counts an entry in its drain window as left, so two live
  committed entries of one key never meet.
* A flush drops only entries that are not committed. A committed entry
  belongs to the head or to a retired message, and neither is flushed.
* The stall at fewer than two free entries also holds the oldest message.
  It then waits for its own committed entries to drain.
* Drains are granted one a cycle, in a fixed order of engine and entry.

Sizes and what is left out
--------------------------

A first version of the speculation model that drew every field freely (six
kinds of field, two fields, three messages) had more than 45 million states
and ran past five minutes, so it was cut to the program library above. Key
symmetry is used by keeping key a = 0 in message 0. The pipeline model first
had two entries for each engine. At that size the stall at fewer than two
free entries lets an engine hold only one entry, so a second write of one key
never meets a live entry and dropping it is never exercised. The model was
raised to three entries.

The models leave out the following.

* Tag reuse. With four tags and at most four messages, no tag is given out
  twice. The hardware can give a retired message's tag to a new message
  while the retired message's committed entries still drain, so a flush that
  drops entries by tag must spare committed entries. This is argued here
  and not checked.
* More than one bank. Both keys sit in one bank, which is the worst case for
  contention between reads and drains.
* Cycles 4 and 5 as separate registers. After the select in cycle 3 the
  value is fixed, so the two stages are one register in the model, and the
  operand arrives one cycle early.
* The engine's two execution stages (bytes, then operator) as separate
  cycles, the 16-entry field queue, the byte queues and the prefix pass's
  reading of the buffer.
* Partitions of 14 entries, templates of up to 32 fields and more than two
  fields in a message. At two fields and three entries a head cannot have
  more committed entries than drain before it retires, so the commit rule's
  treatment of the drain window is not tested by the pipeline model (see
  below).
* Packets, error records, the record queue, credits and resets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - speculation
     - 4,125,084
     - 15,860,531
     - 196 s
     - no error
   * - pipeline
     - 2,584,514
     - 5,126,496
     - 136 s
     - no error

Most of each run is the liveness proof. Without it the speculation model
takes 53 s. Both runs are within the five-minute limit, but the speculation
model has less than a factor of two in hand, so a larger program library
will need the liveness property moved to a separate, longer run.

Neither model found a fault in the protocol as the Specification states it.
To show that the checks can fail, each model was run with one rule broken at
a time. The runs below all ended in the error given, except where noted.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Error
     - Bench case
   * - speculation, pipeline
     - No conflict check
     - data
     - A younger message reads a key that an older message writes later, so it is replayed
   * - speculation, pipeline
     - No issue hold for a key that an earlier field writes
     - data
     - A template whose field 1 writes key K and field 2 reads K, with field 1's operand delayed by contention
   * - speculation, pipeline
     - A read does not see its own message's entries
     - data
     - As above
   * - speculation
     - The head commits while a committed entry of an earlier message is live
     - committed entries
     - Back-to-back messages that write the same key while reads of another key keep its bank busy
   * - pipeline
     - A message is done as it hands over its record
     - oldest message flushed
     - The last field of each message writes a key that the next message read
   * - pipeline
     - A second write of a key keeps the old entry
     - one uncommitted entry per message and key
     - A template that writes one key twice
   * - pipeline
     - An entry is freed at its drain grant
     - data
     - A drain granted in the cycle of a read of its key, while its engine writes a new key in the same cycle
   * - pipeline
     - An entry is freed one cycle after its drain grant
     - no error
     -
   * - pipeline
     - The commit rule ignores entries in their drain window
     - no error (not reached at this size)
     -

The freed-at-grant run gives the clearest trace. Messages 0 to 3 run
programs 2, 0 (keys swapped), 4 and 0. Message 0's second field writes key
0, and message 1's read of key 0 is matched against that entry in the cycle
in which the entry's drain is granted. The entry is freed at the grant and
engine 0 writes message 2's update of key 0 into it before the forward
select of message 1's read, which then returns message 2's value. The end of
the trace, with undefined fields left out::

    returned.value:5
    returned.valid:true
    returned.field:1
    returned.message:1
    bank[0]:2
    ----------

    Rule "cycle", first: 0 fired.
    message[0].stage:RETIRED
    message[1].operand[1]:5

Message 2 is younger than message 1, so no check flushes message 1.
Message 2 is flushed and dispatched again meanwhile, because it had read key
0 before message 0's write was checked. Message 1 retires with value 5
(message 2, field 0) where the sequential run gives 2 (message 0, field 1).
With the entry held for one cycle after the grant, or the two cycles of the
Specification, the run passes. The second cycle of the window is therefore
margin at this timing. It would be needed only if the match moved later than
the cycle of the bank read.

Open points
-----------

* The commit rule's wording ("no committed entry of an earlier message is
  left") should say that an entry in its drain window counts. The
  speculation model shows that the rule itself is needed, but it has no
  drain window, and the pipeline model is too small to tell the two
  readings apart.
* The rule that a flush spares committed entries under a reused tag is not
  covered by either model.
