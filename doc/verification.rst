Verification
============

The cluster is verified by one self-checking testbench (``mdd_tb``) that
drives ``mdd_cluster`` at its ports (one forced build aside, see Ordering
unit runs), and by a reference model
(``mdd_ref_pkg``) written from the Interface document. The model decodes
each feed's packets one message at a time, in arrival order, against its own
dictionary, which is the behaviour that the Interface document requires of
every record whatever the timing inside the partition. The bench runs in the
simulator with the SRAM models of ``tb/macros`` and a model of the clock-gate
cell. It uses plain SystemVerilog (classes and queues, no DPI, no file
output), so the same sources also build in a four-state event simulator.
One run, replay_contention, also binds a monitor to every partition's
crossbar (Bank arbitration, below).

Bench
-----

All three clocks run at their periods (``clk_core`` 0.853333 ns, or the
``+period_ns`` value; ``clk_mac`` 2.56 ns; ``clk_ring`` 10 ns) with unrelated
phases. Each run starts with all three resets asserted for three ring cycles
and released one after the other, each on its own clock. Nothing at the
outputs is judged before that reset has acted.

.. list-table:: Bench parts
   :header-rows: 1

   * - Part
     - Job
   * - Ingress drivers (8)
     - Present packets on ``clk_mac`` and hold each beat until it is taken. Bytes past the end of the last beat, ``rx_tkeep`` of inner beats and ``rx_tuser`` of inner beats carry noise that stays fixed while the beat waits.
   * - Time bus
     - ``time_now`` counts core cycles from a large offset.
   * - Link receivers (2)
     - Grant eight credits eight cycles after the core reset ends, then one for each record taken, with optional random stalls or a full hold.
   * - Ring master
     - Streams frames, repeats unicast frames that come back without ``done`` and broadcasts that come back with ``missed``, reads by a read frame and then fetch frames until ``valid`` (after four fetches without it the read is sent again), and keeps one unicast access for each node at a time because a node holds one read result. Broadcast writes are spaced by four ring cycles.
   * - Scoreboard
     - One queue of expected records for each feed, filled by the model when a packet's last beat is taken.

A packet enters the model when its last beat is taken, because the partition
decodes only after that beat (store and forward). A MAC reset turns the open
packet of each feed into one dropped error record. A core reset clears the
expected queues and the model's dictionaries, and the open packet of each
feed is marked so that its remaining beats, which the partition takes and
discards after the sweep, give nothing.

Checks
------

Every record on a link is compared in full with the next expected record of
its feed, so per-feed order, slot values, flags, index, length and the feed
number field are all checked. When a record differs and equals the next
record of another feed of the same link, the bench says so, because that
points at the feed number field rather than at the decoding. The bench also
fails on the following.

* A record on a link that holds no credit, and a record with unknown bits.
* A receive time outside the bound given below.
* Records of one packet with different receive times.
* A receive time below that of the feed's previous packet.
* ``rx_tready`` high while ``rst_core_n`` or ``rst_mac_n`` is asserted, or
  2 ps after either asserts.
* A beat taken, a record sent or a ring access taken between a core reset's
  assertion and 256 core cycles after its release.
* A ring frame that comes back changed (hop count not less nine, address or
  operation different) and a fetch without ``valid`` whose data is not zero.
* A register value that differs from the scoreboard: cluster and partition
  IDs, descriptor read-back including the stored bits 31:17, and in the
  errors, reset_core and reset_credit runs the packet, record and
  error-record counters of every feed and the record counters of both
  links.
* A replay in the workload run. No field of its template reads a key, so no
  read log holds one, and the replay counter (``16'h0104``) of every
  partition must read zero at the end.
* A link that sends more records after a core reset than the credits granted
  after that reset (see Credits around a core reset).
* Expected records still missing when a run drains, and a run in which no
  record was checked.

A watchdog ends every run after 40 us of simulated time, and every bench
wait has its own limit in core or ring cycles.

The model checks itself at the start of every run against hand-computed
cases from the Interface document: the stop-bit, signed and ASCII encoders,
the example message of section Messages, each type, each operator present
and absent, a key used twice in one message, overrun, underrun, template ID
9, a template ID, length field and presence map without stop bit, a field
without stop bit in ten bytes, a message cut by the end of the packet, a
template shortened and then lengthened by later descriptor writes, and the
dropped, oversize and empty outcomes. The receive-time rules below are kept
in the model package as well (``stamp_fault``), with two allowed stamps and
three faulty ones among the cases.

Receive-time bound
~~~~~~~~~~~~~~~~~~

The bench takes a packet's first-beat time ``F`` as the ``time_now`` value at
the ``clk_mac`` edge that takes the first beat. The Interface document
(section Packets) puts ``pkt_start`` at most 16 core cycles after that beat,
at the partition's port, so the partition's own output register is inside
those 16 cycles. The stamp is the value of the time register at the cluster's
pin in the cycle when ``pkt_start`` arrives. That register holds the
``time_now`` value of the previous core cycle, so it can only make a stamp
older and adds nothing to the bound. The bench therefore requires
``F`` <= stamp <= ``F`` + 16.

For example, with ``F`` = 1,000 and ``pkt_start`` driven from the 16th core
edge after the beat, the cluster takes it at the 17th edge together with the
time register's value of 1,015. The remaining cycle of the bound covers where
the MAC edge falls within a core cycle. The runs measured at most 5 cycles.

Link order
~~~~~~~~~~

The merge orders only the records that are ready at the top (Interface,
section Link order), and the bench cannot see when a record becomes ready.
It therefore checks what the ports show: per-feed order and values, the
receive-time rules above, the feed number field, and the independence of the
links. The choice of the oldest ready feed, and of the lower feed on equal
times, is not checked.

The links run holds link 0's credits while link 1 carries traffic, and fails
if link 1 does not drain its four feeds in that time, if it sends nothing, or
if link 0 sends more than its eight credits. Link 0 is then released and
everything drains in order. Next, a packet of 2,010 to 2,043 bytes starts on
feed 0 and a one-message packet on feed 1 starts 20 MAC cycles later. The
short packet's record must leave before the long packet's first record, and
the long packet's receive time must be the older one.

Protocol model cases
--------------------

The Protocol models document names a bench case for each protocol rule that
its models showed to be needed (section Bench cases). They are covered as
follows. Each case needs a timing inside the partition (contention at a bank,
or a drain grant in the cycle of a read), which the bench cannot steer or see
from the ports. The runs place the messages at varying distances from each
other, but they do not show that the timing was met.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Stimulus
   * - A younger message reads a key that an older message writes later
     - conflicts
     - Template 2: eight signed delta fields, each reading the key that the previous message wrote at the same position
   * - The last field of each message writes a key that the next message reads
     - conflicts
     - Template 2: field 0 reads key 407, which field 7 writes
   * - Field 1 writes key K and field 2 reads K, with field 1's operand delayed by contention
     - conflicts
     - Template 4: a delta on key 516 and an absent copy of 516 that is recorded, between reads of keys 512 and 520, all in bank 0, in runs of three messages
   * - Back-to-back messages write the same key while reads of another key keep its bank busy
     - conflicts
     - Template 5: reads of keys 532 and 536 and an increment of key 540, all in bank 0, in runs of three messages
   * - A template that writes one key twice
     - conflicts
     - Template 0: copy, delta and increment of key 300
   * - A drain granted in the cycle of a read of its key, while its engine writes a new key
     - drain
     - Template 3: reads key 612, which template 0 writes, and writes keys 632 and 636 of the same bank, placed at random among the filler messages

The first two use template 2, which has eight fields. The read-log depth
case of the Design review (row 15) has its own template, below.

Read-log depth
~~~~~~~~~~~~~~

The Design review asks for a younger message whose 31st read is a key that
an older message writes after that read, so that only a log of 32 entries
catches it. Delta fields cannot give this case. With a delta field in every
position, two neighbouring messages already conflict on their first field,
and the replay that follows hides the later read. The conflicts run
therefore uses template 6, which has 32 copy fields on keys 704 to 735. An
absent copy field that is recorded reads its key and a present one writes
it, so the bench decides for each message which field writes.

Field 4 is the only field recorded in slot C, field 8 the only one in slot
B, and field 30 the last one in slot A, so a stale read of any of them shows
in the record. (The end of the conflicts run rewrites field 21 into slot C
for its probe packets.) Field 31 has no operator, names key 734 (the key of field
30), is not recorded and is present in every message. It must never write,
and the next read of key 734 shows if it does.

The messages come in pairs, one pair to a packet. The older message has
field 4, 8 or 30 present, and the younger one has every field up to 30
absent. The younger message's 5th, 9th or 31st read is then the only key
that an older message writes after the read. A pair conflicts only if both
messages start within a few cycles of each other. Tag ``t`` goes to engine
``t mod 3`` and starts once that engine's message of tag ``t-3`` has issued
its keys. In a steady stream the message on engine 0 therefore starts about
a whole message after the one before it on engine 2, and such a pair never
meets. Each pair packet follows a gap of 10 MAC cycles plus the probed field
number instead, which lets the partition finish the previous packet, so both
messages find their engines idle. Tags advance by one for every message, so
three pair packets put the younger message on every other tag, and a packet
of one message moves the next three to the other tags. Each feed gets seven
packets for each of fields 4, 8 and 30, 21 in all, so each of the three
reads is tried on every tag of every feed. The bench cannot see whether a
pair met in time. Mutants 5 and 106 and the copy of the RTL without slot 30
(Results) show that they did for those tags and feeds.

Note that a log of fewer than 32 entries would also replay this case if it
kept the overflow mark of the present read log, which flags every key once a
log is full. The case catches a log that loses its 31st key unmarked.

Credits around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the reset_core run the link receivers keep ``rec0_credit`` and
``rec1_credit`` high through both core resets and at the first core edge
after each release. The cluster samples that last pulse at the second edge,
while its reset synchronizers still hold it in reset (Specification, section
Clocks, resets and test), so none of these pulses may count. After the
second reset the receivers grant the usual eight credits but return none
for records taken until each link has sent eight, and records for more than
eight wait on both links. A link that sends a ninth record in that time
fails the credit check. The returned credits are then granted and the
traffic drains.

Bank arbitration
----------------

The two steppings differ only in how a bank's arbiter picks among the
engines that request it (Specification, section Bank arbitration). In
``rev_a`` the priority rotates, so a message that was replayed can lose its
bank to a younger message when it issues its reads again. In ``rev_b`` the
oldest requesting message wins. The replay_contention run sets up that case
on every feed, and a monitor on each crossbar counts what happens to the
replayed message's reads.

Template 0 has eight copy fields on keys of bank 0, all recorded, so that an
absent field reads its key. Field 0 names key 832 (slot A), fields 1 to 6
keys 836 to 856 (slot C) and field 7 key 832 again (slot B). Each packet
holds three messages:

1. A writer with field 7 and a random choice of fields 1 to 6 present, which
   writes key 832 at its last field.
2. A reader with every field absent. It reads 832 at its first field, long
   before the writer writes it, and is replayed.
3. A second reader, also with every field absent.

After the flush the two readers issue their reads again one cycle apart, all
at bank 0, so the replayed message meets the younger one at its bank in most
cycles. In the first packet of each pair the replayed reader has field 1
present. Its write of key 836 then drains into bank 0 while its own later
reads wait, and the second reader, which read 836 before that write, is
replayed as well. Each feed gets three rounds of two such packets, each
after a gap of 30 MAC cycles so that it finds its engines idle. A packet
with one message of template 1 (one field without operator, which touches no
key) follows each round and moves the next round to the next engine.

The ports cannot show which engine a bank granted, so ``mdd_xbar_monitor``
is bound to the ports of every partition's ``mdd_xbar``. It sees each
engine's request, key and tag, the grants, the drains, the flush mask and
the head tag. The age of a tag is (tag - head) mod 6, and a smaller age is
older. The oldest tag of a flush is the replayed message, and it stays
marked until the head passes it. Requests whose tag is being flushed are
left out. For every read of a marked message the monitor counts each cycle
until the grant as follows.

.. list-table::
   :header-rows: 1

   * - Count
     - Cycle counted
   * - lost to another engine
     - Another engine's request at the same bank was granted. Losses to a younger and to an older message are counted apart.
   * - blocked by a drain
     - A committed value drained to the bank, which takes it ahead of every read.
   * - contended
     - Another engine requested the same bank, whatever the outcome. This counts granted cycles too.

At the end the run prints these counts on one line that starts with
``replay contention:``, the first loss in each partition with both tags, and
whether the oldest-first check was on. It fails when no replayed read met a
younger message at its bank, because it would then have missed its case, and
when a number of monitors other than zero or eight is bound. Every record is
checked against the model as in the other runs.

Oldest-first check
~~~~~~~~~~~~~~~~~~

Compiled with the define ``MDD_REV_B``, the monitor also checks every bank
in every cycle. Among the requests there whose tag is not being flushed, the
oldest message's request must be granted unless a drain takes the bank. The
first bank that breaks this ends the run with ``BENCH FAIL`` and an
assertion error that name the partition, the grant and the oldest tag. The
check covers every request, not only those of replayed messages, so it holds
``rev_b`` to its rule for the whole run. Leaving out flushed requests does
not weaken it, because every tag younger than a replayed message is flushed
with it, and so an unflushed request is always older than a flushed one.
The bench sources are the same for both steppings. Rev_b's sign-off
configuration and make targets set the define (``REPLAY_STEPPING=rev_b``
for the make targets).

The define also makes replay_contention read the replay counter
(``16'h0104``) of every partition at the end. Each must read 6, one replay
for each of the feed's six packets. With oldest first the replayed reader
keeps bank 0 for as long as it asks for it, so the younger reader's read of
key 836 comes after the replayed reader has written that key, and the
younger one is not replayed a second time. ``rev_a`` gave 9 to 11 a
partition. The counters are read at the ports, so this check also holds on
the sign-off's flat netlist, where no monitor is bound.

Flushed grants
~~~~~~~~~~~~~~

The flush does not qualify the request valid before arbitration, so a bank
can grant a read whose tag is flushed in that same cycle (Specification,
Operand pipeline). In both steppings the monitor checks the crossbar's
answer to that in every cycle:

* A bank starts a read only for a grant whose tag is not flushed in that
  cycle.
* An engine's match stage holds a read exactly when that engine was granted
  in the previous cycle and the tag was not flushed then.
* An engine's operand stage holds a read exactly when the engine was
  granted four cycles earlier and the read's tag was not flushed in any of
  those four cycles.

The match stage is where the read log takes its key, so the second rule
covers the read log, and the third covers the operand. The first failure
ends the run with ``BENCH FAIL`` and names the engine or bank. The monitor
also counts flush-cycle grants, in which a request whose tag is flushed is
granted while no other engine requests its bank, and the cycles from such a
grant to the next grant of the same tag. It reports the longest wait of any
live read at its bank, with the read's age, at the end of every run in which
it is bound.

Flush-cycle grant run
~~~~~~~~~~~~~~~~~~~~~

The flush_grant run sets up a flush-cycle grant on every feed, in three
rounds. The links get no credit until a round releases them. Each round
first sends six messages of one field without operator, which fill the
four-entry record queue and the two-entry FIFO at the top of every feed, so
that the next message (tag 0 on engine 0) does not retire before the flush.
The monitor reports head tag 0 at the flush in every round.
The second packet holds that message, further one-field messages, a writer
and a reader:

.. list-table::
   :header-rows: 1

   * - Template
     - Fields
   * - 1 (writer)
     - An absent increment of key 900 (bank 0), recorded in slot A
   * - 2 (reader)
     - Absent copies of key 900 (slot A) and of keys 901 to 933 of bank 1 (slot B)
   * - 3
     - One field without operator

The reader reads key 900 in its first cycles, and the writer's increment
lands later, so one cycle after the write's check the reader and every tag
behind it are flushed. In that cycle the reader's engine is in the middle of
its bank 1 reads, and no other engine requests bank 1, so the bank grants
the flushed request. Each round then releases the links, checks every record
against the model, and requires the replay counter of every partition to
read exactly 1. With the monitor bound, every partition must have shown at
least one flush-cycle grant in the round.

.. list-table::
   :header-rows: 1

   * - Round
     - Writer and reader
     - Purpose
   * - 0
     - Tags 1 and 2 (engines 1 and 2)
     - The case as found in review, head tag 0
   * - 1
     - Tags 1 and 2, reader's fields 0 and 1 swapped
     - The replayed reader's first new read goes to bank 1, the bank of the flushed grant, and nothing else waits for dispatch at the flush
   * - 2
     - Tags 3 and 4 (engines 0 and 1)
     - Tags 1 and 2 lie between the head and the flushed reader and must survive the flush

A core reset starts rounds 1 and 2, so that tags count from 0 again and the
links hold no credit. Descriptors keep their values through it.

Where the run stands
~~~~~~~~~~~~~~~~~~~~

The sign-off's bench may not reach inside the design and holds twelve runs
at most, so replay_contention and flush_grant are a second bench of the
same top in the cluster's sign-off configuration, with the monitor's file
added. The sign-off runs such a bench in its coverage and mutant checks only, not in
its bench check and not at a release. The mutant check runs it on a netlist
of the whole cluster written flat, in which no ``mdd_xbar`` is left to bind
to. The runs then print ``no crossbar monitor bound`` and check the records
and the replay counters alone. The project's own targets (``make
replay-contention`` and ``make flush-grant``, in CI) run the bench on the
RTL and fail unless the monitor's summary lines are printed. On ``rev_a``
the monitor requires every bank to grant in rotating priority, and on both
steppings it requires that no read is granted twice (the same tag and
operand slot in two grants of an engine in a row, with no flush of the tag
between). ``make test-rotation-check`` and ``make test-single-read-check``
run replay_contention on copies of the RTL that break each rule and pass
only if the monitor fails the run. ``make
bench-rev_b`` runs both on ``rev_b``. ``make test-oldest-first-check`` runs
replay_contention with the check on against ``rev_a`` and passes only if the
monitor fails the run. ``make test-flush-grant-check`` runs flush_grant on a
copy of the RTL whose match stage ignores the flush and passes only if the
monitor fails at the match stage. The design file's bench also
compiles the monitor's package (``tb/mdd_monitor_pkg.sv``), from which the
bench reads the counts, but not the monitor.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``test=workload``
     - One 24-field template of copy fields. Every feed at line rate, six packets of 21 messages of 14 bytes (6-byte header, fields 0 to 2 and five of the other 21 present with one byte each, the rest absent and not recorded). Reads the cluster ID and one partition ID, and at the end the replay counters of all eight partitions.
   * - ``test=conflicts``
     - First the traffic of ``test=replay_contention`` (Bank arbitration) from the core reset; on ``rev_b``, whose design files give the bench ``MDD_REV_B``, every partition's replay counter must then have risen by exactly six. Then the six templates of the table above and template 6 (Read-log depth). On every feed, the 21 packets of template 6 pairs, then two packets of eight picks, where a pick of template 4 or 5 gives three messages in a row. Each feed thus receives 23 packets with no core reset between them. After they drain, descriptor 21 of template 6 is rewritten to record into slot C and each feed gets seven pair packets that probe field 21, then two packets of three pairs in which a message with fields 0 to 30 absent is followed by one with every field present, so the writer reaches 14 pending entries and waits until it is oldest.
   * - ``test=backlog``
     - Feeds 0 and 4 each get 64 back-to-back short messages of an 8-field template whose every field writes (increment and delta, mostly absent).
   * - ``test=links``
     - Link 0 withheld and released, then the long and short packets, as above. Then traffic with credit stalls on both links.
   * - ``test=reset_core``
     - ``rst_core_n`` for five cycles with feed 0 in mid-packet and ``rx_tvalid`` held on every feed, reads of a partition ID and the cluster ID issued at the release, then a second core reset with the feeds idle followed by two packets on every feed and a ring read right after the sweep. Credit lines are held high during both resets, and after the second the links get only their first eight credits until they have used them (Credits around a core reset). Counters are read at the end.
   * - ``test=reset_mac``
     - ``rst_mac_n`` for four MAC cycles with feed 0 in mid-packet under full traffic. The next packet's first beat is offered throughout.
   * - ``test=reset_ring``
     - ``rst_ring_n`` for three ring cycles in mid-frame, during reads of three partitions and a broadcast write. Frames are sent again from the first ring cycle after.
   * - ``test=ring_sweep``
     - A core reset held for 28 ring cycles while a template is written by broadcast and two partition IDs are read. Traffic then uses the new template.
   * - ``test=errors``
     - Dropped (``rx_tuser`` on the last beat), oversize (feeds 0 and 1), empty, a message cut by the packet end and the seven format-error cases, mixed with good messages. Then on every feed a packet of six messages that each leave 100 to 200 bytes after their last field, several times the engine's 18-byte window. Counters are read at the end.
   * - ``test=drain``
     - Messages that write three keys of bank 0, then zero to four filler messages, most of which read eight keys of bank 0 or are the drain case above, then a message that reads the written keys. At the end, template 4 copies key 740, which lies in bank 0 with key 612 and differs from it only in address bit 5, and three rounds on each feed write 740, read 612 and read 740 back.
   * - ``test=random +seed=1``, ``+seed=2``
     - Four random templates of one to seven fields on twelve keys, random presence, values, gaps and malformed messages, empty and dropped packets, random credit stalls and one hold of a link.

The design file must list these twelve entries as the bench's plusargs, in
this order: ``+test=workload``, ``+test=conflicts``, ``+test=backlog``,
``+test=links``, ``+test=reset_core``, ``+test=reset_mac``,
``+test=reset_ring``, ``+test=ring_sweep``, ``+test=errors``,
``+test=drain``, ``+test=random +seed=1`` and ``+test=random +seed=2``.
The thirteenth and fourteenth runs, ``+test=replay_contention`` and
``+test=flush_grant``, are the stimulus of Bank arbitration and stand in
the cluster's sign-off configuration as a bench of their own. Five more
runs stand in the sign-off configuration as another (Ordering unit runs and
Register ring run).

Run time
~~~~~~~~

All twelve runs must finish within 40 seconds of wall time one after the
other, and we keep them under 30, so the runs are kept to a few thousand
core cycles. Descriptor loading
is the largest cost. A broadcast write takes about 170 core cycles, because
a partition that is still busy with the previous write misses the next one,
so writes are spaced by four ring cycles. Spacing of zero to three ring
cycles was tried (``+ring_spacing``) and made loading slower, with up to 34
repeated frames in the workload run. The workload's 24 descriptors take
4,183 of its core cycles, and the 54 of the conflicts run take 7,766. A
round of counter reads, 26 registers, costs about 4,100 core cycles, so the
counters are read only in the errors, reset_core and reset_credit runs. The replay counters of all eight
partitions add about 1,700 core cycles to the workload run.
The replay_contention run takes 2,625 core cycles, 1,443 of them for its
nine descriptors, and about 2 s in either simulator. With ``MDD_REV_B`` the
replay counters add 1,727 cycles. The flush_grant run takes 10,125 core
cycles, about 7 s in the sign-off's simulator on a loaded build host. Most
of that is three rounds of replay counter reads and the sweeps of two core
resets.

Figures
-------

The workload run prints ``FIGURE message_cycles``, the largest over the
partitions of the mean number of core cycles between message records on the
links, measured over the middle half of each feed's records. Each feed sends
126 messages, so the window holds 63, and the run fails below 60. It also
prints ``FIGURE engines`` from the partition ID register. The product of the
two has a goal of 24 or less. The backlog run prints ``FIGURE backlog_cycles``
in the same way for feeds 0 and 4. Every run prints ``FIGURE cycles``, its
length in core cycles. No figure decides whether a run passes.

Not covered
-----------

* Scan and test mode. ``scan_en`` and ``test_mode`` stay low.
* Which ready feed a merge picks (see Link order above).
* Combined resets (a MAC reset during a core reset, or a packet that is both
  cut by a core reset and open at a MAC reset).
* A packet with both ``rx_tuser`` on the last beat and more than 256 beats,
  whose outcome the Interface document does not order.
* A message whose length field runs past the end of the packet. The model
  reads ``8'h80`` there and flags a format error, which is one reading of the
  Interface document, section Messages.
* Template lengths are undefined after power-up, and every run writes a
  descriptor with ``last`` for each template it uses. A template shortened
  and then lengthened by later writes is checked only in the model's own
  cases, not against the RTL.
* Descriptor writes while a feed carries traffic on the same template.
* The limit of six packets in flight is reached only when the decoders fall
  behind, and the bench does not check which beat is held back.
* The packet, record and error counters are read once, at the end of the
  errors, reset_core and reset_credit runs, so each is seen at one count per
  run. The replay counter is checked in the
  workload run, where it must be zero, in flush_grant, where each round must
  replay once, and in replay_contention on ``rev_b``, where each packet must
  replay once. Elsewhere the number of replays depends on timing that the
  Interface document leaves free.
* Whether a message that writes more than 13 keys stalled behind an older
  one, and whether a read-log pair met in time. Mutants show it for some
  feeds (Results, Partition draw), and the ports do not.
* Which engine a bank grants, and a read granted twice, outside the
  monitor-bound runs. The sign-off binds the monitor only in
  replay_contention and flush_grant, and its mutant check runs them without
  it, so there such a fault shows only through the records and the replay
  counters. Partition mutants 93 and 99 of the present draw survive the
  sign-off for this reason (Survivors of the present draws). ``make
  bench-rev_b`` and the monitor-bound runs of the Results judge both on the
  RTL.
* A flushed read that takes the bank from a surviving read in ``rev_a``.
  The flush_grant rounds set up a flushed read alone at its bank, and the
  monitor's stage checks hold for every flushed grant in every bound run,
  but no run aims at a flushed read winning over a survivor.
* The wait bound of Design review row 20. The monitor measures the longest
  wait of a read, and no run aims at the worst case.
* The monitor counts one replay for every cycle in which the crossbar's
  flush mask is set, which is one cycle a flush in ``rev_a``. A stepping that
  held the mask longer would show more replays, but the other counts and the
  oldest-first check do not depend on it.
* The workload template's recorded fields 0 to 2 share their keys among all
  messages. These keys are written and never read, so no replay can come of
  them, but the keys of messages in flight are not fully disjoint.
* A record on a link at the first core edge after ``rst_core_n`` falls
  (Ordering unit runs, Open points).

Ordering unit runs
------------------

Four directed runs answer rows 19 to 22 of the Design review, a review of
the ordering unit made from the statement of work, the Specification and
the Interface. The design file already lists the twelve runs that a bench
may hold, so the sign-off configuration of the cluster builds the same
bench a second time for them (``[[extra_bench]]``). The coverage and mutant
checks run that build as well, but the bench check runs only the twelve.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Stimulus
     - Checks
   * - ``test=write_rate``
     - One template of 24 copy fields on keys 64 to 87, which spread over
       the four banks. Fields 0 to 2 are recorded and always present, so no
       field reads. Feeds 0 and 4 each get 96 messages in 12 packets, back
       to back with one-byte values and credits always granted, first with
       8 present fields (14-byte messages), then 16 (22 bytes), then 24 (30
       bytes).
     - Records. For each step it prints the record spacing over the middle
       half of each feed's records (the larger of the two feeds), the share
       of offered beat cycles in which ``rx_tready`` was high, and the share
       that a source at line rate would see. No figure decides the run.
   * - ``test=flush_tail``
     - Six templates. Template 0 writes ten keys of bank 0 in fields 0 to 9
       and seven of them again in fields 13 to 19. Its fields 10 to 12 record
       the first three keys, so that absent they read what fields 0 to 2
       wrote, and execution waits for them while key issue runs on. Template
       1 names key 901 (bank 1) in all ten fields and reads it only in field
       0. Template 2 writes key 902, and templates 3 to 5 read back keys 3 to
       9 of template 0. Every scenario packet holds six messages, so that the
       first takes tag 0: tag 0 writes template 0, tag 1 writes key 901 in
       field 1 to 9, tag 2 writes key 902, and tags 3 and 4 read key 901.
       Each feed runs four scenarios, with tag 0's values two bytes long,
       three bytes long, two bytes long after a backlog packet, and one byte
       long with every other field present after a backlog packet. In the
       backlog packet tag 5 writes template 0's keys behind tag 4, so their
       drains to bank 0 are still under way when the next tag 0 starts.
       Every scenario is followed by a packet that reads back all twelve
       keys.
     - Records, the read-back of every key among them. The replay counter
       of every partition must be above zero at the end.
   * - ``test=reset_credit``
     - Six core resets under traffic on every feed, released at six points
       of the core cycle ((k + 0.5)/6 of it), and in the forced build two
       more (see below). Each reset is asserted in a cycle in which neither
       link sends (see Open points below). After the release, one extra
       credit pulse on each link comes in the first cycle after the
       partitions' reset ends, and another one 100 cycles into the sweep. A
       packet of four messages then goes to every feed behind what is left
       of the earlier traffic, and the links get only the credits granted
       after the reset until they have used them, as in reset_core.
     - A link that sends more records than the credits counted fails the
       credit check, and one that sends fewer within 4,000 cycles fails too.
       The receiver counts a pulse only from the second core edge after the
       release of ``rst_core_n``, where the cluster's own synchronizer has
       let go. In the forced build every partition must also hold both
       credits of its record FIFO (below). Records, order and drain as
       everywhere. Counters at the end.
   * - ``test=record_stall``
     - Link 0 spends its eight credits on a packet of feed 1 and then gets
       none for 2,000 cycles, during which feed 0 receives one packet of 20
       messages. The credits are then returned.
     - No record of feed 0 may leave during the hold. All 20 records arrive
       in order, and the partition's record counter (``16'h0102``) reads 20,
       its packet counter 1 and link 0's counter 28.

Forced reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Row 21 needs a partition whose core reset ends a cycle before or after the
cluster's, which no port can cause, because every synchronizer takes the
same ``rst_core_n``. With ``MDD_TB_FORCE_RESETS`` defined, reset_credit
forces the output net of the core reset synchronizer in all eight
partitions (``dut.u_feedN.core_reset_n``): to 1 from the first core edge
after the release to the second (a cycle early), or to 0 from the first to
edge 2 + k (k cycles late). Resets 1 and 5 release early, 2 and 4 a cycle
late, 6 three cycles, 7 four, 8 six and 9 nine cycles late, and 0 and 3 with
the cluster. Six cycles is the latest release that the Specification (Core
reset release) allows, and nine the latest that the hold-off of the first
grants covers, so reset 9 fails when the hold-off is even one edge short.

The Interface (Resets) has a partition come out of reset with no credit and
the cluster's record FIFOs grant theirs after reset, so a partition must
hold both credits of its two-entry FIFO whatever the skew of its release.
The forced build therefore withholds the links from each release until
every partition has sent two records beyond those that left on the links,
counted at each partition's ``rec_valid`` port, and prints the count per
feed. A feed that is still short after 3,000 cycles fails, at once if it
has sent nothing.

Forcing reaches inside the design, and the sign-off's mutant check builds
the bench on a flat netlist in which these nets do not exist, so the
sign-off's build runs reset_credit without the define. The partitions then
follow their own synchronizers, resets 6 to 9 are left out because they
would repeat a release with the cluster, and the run still checks the six
release points and the extra pulses. The forced run is an own check, ``make
reset-skew`` in CI, with ``make test-reset-skew`` and ``make
test-reset-skew-holdoff`` as its failing cases (the simulator's notes in
``tools/``). In the second, a copy of the cluster whose hold-off ends at its
seventh edge leaves every feed one credit short at the release nine cycles
late (``reset 9: feed 0 filled 1 of its record FIFO's 2 entries``), and at
no other release.

Results
~~~~~~~

The runs were made on ``rev_a`` as it stands in the repository, in the
four-state event simulator with seed 1 and ``+period_ns=0.853333``. Three
pass. reset_credit is given as the forced build, which fails at the two new
skews. The unforced build passes, with the same credit counts and cycles as
before.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - Run
     - Core cycles
     - Records (with ``error``)
     - Figures
   * - write_rate
     - 8,527
     - 576 (0)
     - See the table below.
   * - flush_tail
     - 8,907
     - 480 (0)
     - 32 replays in 32 scenarios, at least one in every partition
   * - reset_credit
     - 13,091 (fails)
     - not counted
     - Every feed held 2 records after the releases with the cluster and a
       cycle early or late, and both links took 9 credits after the early
       releases, whose first pulse falls into the cluster's reset, and 10
       after the others. At three cycles late every feed held 1, and at four
       none, where the run stops (``reset 7: feed 0 holds no credit``). The
       unforced build passes in 6,835 cycles with 525 records
   * - record_stall
     - 4,739
     - 28 (0)
     - No record during the hold. Counters read 20 records and 1 packet for
       feed 0 and 28 records for link 0.

.. list-table:: write_rate on feeds 0 and 4 (both gave the same figures)
   :header-rows: 1

   * - Written fields
     - Message bytes
     - Cycles a message
     - Ingress alone
     - ``rx_tready`` high, burst
     - ``rx_tready`` high, line rate
   * - 8
     - 14
     - 8.00
     - 5.25
     - 90.8%
     - 65.6%
   * - 16
     - 22
     - 10.77
     - 8.25
     - 100.0%
     - 76.6%
   * - 24
     - 30
     - 18.00
     - 11.25
     - 91.6%
     - 62.5%

The goal is 24/3 = 8 cycles a message, or the ingress time where that is
longer. It is met at 8 written fields and missed at 16 (10.77 against 8.25)
and at 24 (18.00 against 11.25), so the rate falls short of the statement of
work for write-heavy templates. A message that writes more than 14 keys
waits for its commit, which comes once the message before it has made its
last dictionary access (Specification, sections Pending-update buffer and
Retire, commit and drain). The run moves its window of written fields by
five fields a message, so some messages write their last field and hold the
next commit until they are done. The ``rx_tready`` share over the burst is
high because the buffer takes most of the 12 packets. The line-rate share is
the ingress time over the measured spacing, which a source that never stops
would see.

One-off runs of an edited copy of the bench sent one template on one feed
in packets of 40 messages (24 at 20 written fields and more), every message
writing the same fields. The rates below are the record spacing over the
middle half, with the written fields first (then absent ones), spread evenly
or last. They are the same in ``rev_b``.

.. list-table:: Write-heavy templates, one-off runs
   :header-rows: 1

   * - Written fields
     - First
     - Spread
     - Last
   * - 8
     - 8.06
     - 8.06
     - 8.06
   * - 14
     - 8.02
     -
     - 8.04
   * - 15
     - 9.00
     -
     - 9.00
   * - 16
     - 10.00
     - 10.00
     - 10.00
   * - 20
     - 14.00
     -
     - 14.00
   * - 24
     - 18.00
     -
     - 18.00

A run of one template of 24 signed delta fields on distinct keys (one-byte
values, 30 messages a packet) takes 24.83 cycles a message in ``rev_a`` and
22.67 in ``rev_b``, against the banks' 12, because nearly every message is
replayed once: it reads the keys that the message before it writes, mostly
before the writes (Specification, section Rates). The bench's
delta_rate run sends the same template, gives the same figures and fails
against its limit of 12; it is a listed miss and stands outside CI and the
sign-off's bench. The write_heavy_rate run judges the three placements of
16 written copy fields against 12.23 and gives 10.00 cycles a message each.

The bench cannot see from the ports whether a flush_tail scenario met the
timing of row 20. A one-off run with a probe module bound into every
ordering unit (not part of the bench) logged each flush: 24 of the 32 were
flushes of tag 3 while tag 0 was the head and still executing, 16 of them
in a cycle in which tag 0 wrote a pending entry and 8 in one in which it did
not. The other 8, all in the last scenario, flushed tag 4 while engine 0
held five uncommitted entries of tag 0. No scenario flushed tag 3 while tag
0 was uncommitted.

Each run was also seen to fail on a bad input, every time on a copy of the
RTL in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Copy of the RTL
     - Result
   * - flush_tail
     - The flush moves engine 0's tail back to where it stood at the
       dispatch of the oldest flushed tag of that engine and drops every
       entry behind it, which is the rule the review warned about
     - Fails, ``traffic did not drain in 8000 core cycles``, with 36 records
       outstanding on every feed. With the same rule in all three engines it
       fails earlier on feed 0, record 3: tag 3's read of key 901 gives 0
       where tag 1 wrote 3b.
   * - reset_credit
     - The cluster's link credit registers take ``rec0_credit`` and
       ``rec1_credit`` during reset
     - Fails at the first early release, ``link 0: record without credit``
       at core cycle 2,394
   * - record_stall
     - The record queue reports room when it is full
     - Fails, ``feed 0: record mismatch`` at core cycle 3,356
   * - write_rate
     - None tried. Its records pass the same checks as the workload run.
     -

Open points
~~~~~~~~~~~

* A record can be on a link at the first core edge after ``rst_core_n``
  falls. A first version of reset_credit asserted the reset at a random
  point of the cycle and failed with ``link 1: record before the sweep
  ended``: the reset fell at 1,153.351 ns, and at the core edge of 1,153.437
  ns ``rec1_valid`` still held the record launched at the edge before,
  because the valid register has a synchronous reset. The Checks above treat
  a record from the assertion on as a fault, while the Interface (Cluster
  ports) has the record still valid at that edge and leaves it to the
  receiver whether it counts. reset_credit now asserts the reset in a cycle
  in which neither link sends, so no run covers this case.
* The write_rate figures decide nothing, so the run passes whatever the
  rate. Row 19 of the Design review keeps the shortfall.
* In each reset of reset_credit all eight partitions take the same skew,
  and the MAC-domain copy of the core reset is not moved. The sign-off's
  build does not force at all.
* A partition whose core reset ends three or more cycles after the
  cluster's loses record FIFO credits: the FIFOs grant from ``core_able``,
  one cycle after the cluster's own release, and a pulse that reaches a
  partition still in reset is lost. At three cycles late each feed keeps
  one credit and at four none, so that feed sends no record until the next
  core reset. The forced reset_credit run fails on it.
* In record_stall the bench cannot see that the record queue was full. By
  the depths, feed 0's record FIFO takes two records, the record queue four
  and the six tags six more, so 12 of the 20 messages can be decoded while
  the link is held.
* No run measures how far records leave from receive-time order across the
  feeds of a link (row 23 of the Design review).

Register ring run
-----------------

The Interface (Register ring) lets frames follow each other without a gap,
and has the master repeat a broadcast that comes back with ``missed``. A
broadcast write must therefore complete after a bounded number of repeats,
however closely the frames follow each other. ``test=ring_broadcast`` stands
with the ordering unit runs in the sign-off configuration and runs in the
simulator on both steppings (``make ring-broadcast``, and ``make
bench-rev_b``).

After the sweep, with no traffic, the master sends three broadcast writes
to descriptors ``16'h00E0`` to ``16'h00E2`` (template 7, which no feed
uses), with random data and hop counts, one frame after the other with no
idle ring cycle. A frame comes back 18 ring cycles after it left. A frame
that comes back with ``missed`` is sent again at the next free ring cycle,
so at most one frame of each write is on the ring, and the write is given
up after four repeats. A second round puts a unicast write of descriptor
``16'h00E3`` to one partition in front of the three. After each round every
partition reads the broadcast descriptors back by unicast reads, and the
target partition the unicast one. The run prints the repeats of each write
and one line per round, and fails on any write given up and any read that
differs. A short decode of two templates follows, so that records are
checked too.

On ``rev_a`` and ``rev_b`` alike the first round completes with 0, 1 and 0
repeats, and in the second the unicast write completes and each broadcast
is given up, every copy coming back with opcode ``b1`` (done and missed):

.. code-block:: text

   ring broadcast round 1, unicast write to hop 6 first: 1 of 4 writes complete within 4 repeats (repeats 0 4 4 4), 25 of 25 reads match
   ERROR ring broadcast round 1: write of 00e0 not complete after 4 repeats

Allowed 80 repeats, the three writes were still rotating after 2,000 ring
cycles. The reads match, so the writes took effect, but the master cannot
learn that: each copy is taken by the partitions that are idle and missed by
those still busy with the copy before it. The same run with four idle ring
cycles after each broadcast frame passes (repeats 0 0 0, then 0 1 0 0).

Reset synchronizer fan-out
--------------------------

The Specification (Clocks, resets and test) has every register use a
synchronizer's output as a synchronous reset. The output falls
asynchronously, so the registers behind it can see the assertion in
different cycles, which settles for a register that only resets but not for
an event or state computed from the output. ``make reset-data-check``
elaborates each level with the open synthesis tool, the partition as a black
box at the cluster level, holds each synchronizer output low in turn and
follows the constants and pass-through values through its forward cone to
the registers, a clock gate's enable included. A register passes when it
loads a constant, keeps its own value, or is a plain copy of the output
through buffers and inverters. The check fails on a register that does
anything else, and on a synchronizer with no register behind it. Pins of
SRAMs in the cone are listed and not judged. ``make test-reset-data-check``
runs three cases of its own: a drop counter and a clock gate enable computed
from the output, and a synchronizer with no register behind it, must fail,
and registers that reset, hold and copy the output must pass.

.. list-table:: make reset-data-check on rev_a
   :header-rows: 1

   * - Synchronizer
     - Register bits checked
     - Failing registers
   * - partition ``u_core_reset``
     - 1,578, all constant
     - none
   * - partition ``u_mac_core_reset``
     - 136 (61 constant, 74 holding)
     - ``u_ingress.u_write.discard``
   * - partition ``u_mac_reset``
     - 271 (4 constant, 74 holding)
     - the drop event of the open packet: ``write_ptr``, ``queue_write_ptr``,
       ``queue_write_gray`` and the packet queue entries of
       ``u_ingress.u_write``
   * - partition and cluster ``u_ring_reset``
     - 28 each (26 constant)
     - ``u_ring_node.busy`` and ``u_ring_node.req_toggle``
   * - cluster ``u_core_reset``
     - 248 (247 constant, 1 plain copy)
     - none

The holding bits are the data, keep, last and user registers of the
ingress beat, whose load is gated by ``rx_tready`` and which ``beat_valid``
qualifies. A stricter rule that fails holding registers would add them.

Results
-------

The twelve runs were built with the simulator (``--binary --timing``)
against the RTL in the repository at the time of writing, which has three
engines, and run one after the other from the project root with
``+period_ns=0.853333`` appended, as the sign-off bench check runs them. All
of them passed. Four serial loops took 27.6, 29.6, 29.0 and 28.8 s of wall
time under ``time``, on a build host shared with a placement job that kept
four threads busy. Three loops of the bench before those last edits (see
Mutants) took 25.5, 26.3 and 25.2 s with less other work. The table gives
the last loop. The sign-off bench check was not run on these sources.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Records (with ``error``)
     - Seconds
     - Figures
   * - workload
     - 7,467
     - 1,008 (0)
     - 4.30
     - message_cycles 8.00, engines 3
   * - conflicts
     - 10,576
     - 566 (0)
     - 5.16
     -
   * - backlog
     - 3,188
     - 128 (0)
     - 2.05
     - backlog_cycles 21.34
   * - links
     - 3,015
     - 189 (0)
     - 1.65
     -
   * - reset_core
     - 4,399
     - 68 (0)
     - 3.27
     -
   * - reset_mac
     - 1,533
     - 146 (6)
     - 0.80
     -
   * - reset_ring
     - 4,697
     - 39 (0)
     - 2.62
     -
   * - ring_sweep
     - 3,336
     - 85 (0)
     - 1.76
     -
   * - errors
     - 3,591
     - 213 (109)
     - 2.05
     -
   * - drain
     - 3,079
     - 317 (0)
     - 1.78
     -
   * - random, seed 1
     - 2,157
     - 110 (9)
     - 1.35
     -
   * - random, seed 2
     - 3,153
     - 105 (13)
     - 1.81
     -

Since the table was made, the counters are read on every feed (Survivors of
the present draws, below), which lengthens reset_core to 8,533 and errors to
7,713 core cycles in the four-state event simulator, where the twelve runs
together take 60,595. Built with the sign-off's simulator on these sources
(``--binary --timing``, one job), all twelve passed one after the other in
28 s of wall time, reset_core in 8,521 and errors in 7,713 core cycles; the
sign-off bench check itself was not run.

The product of message_cycles and engines is 24.0, at the goal of 24. The
engine count is read from the partition ID register, and nothing else in the
bench depends on it. No partition counted a replay in the workload run. The
receive time came at most 5 core cycles after the first beat in every run,
against the bound of 16. In the links run the short packet's record (time
1,521) left one record ahead of the long packet's first record (time 1,461).

All twelve runs were also run in the four-state event simulator against the
same RTL and passed. The workload, conflicts, backlog and errors runs
checked the same records there. The others checked between 23% fewer and
18% more, because the random stream is shared between the test and the link
receivers' credit stalls, and the two simulators order these processes
differently within a time step, so their stimulus drifts apart.

Replay contention
~~~~~~~~~~~~~~~~~

The replay_contention run passed on ``rev_a`` in both simulators with the
same counts: through ``make replay-contention`` (four-state, 168 records,
2,625 core cycles) and in the sign-off's coverage check. The table gives the
counts over all eight partitions.

.. list-table::
   :header-rows: 1

   * - Count
     - ``rev_a``
   * - Replays (flushes) seen at the crossbars
     - 80, in 48 packets
   * - Reads of replayed messages
     - 584
   * - Granted at their first request
     - 344
   * - Cycles lost to a younger message
     - 216
   * - Cycles lost to an older message
     - 24
   * - Cycles blocked by a drain
     - 32
   * - Cycles with another request at the bank
     - 464 (408 of a younger message)
   * - Longest wait of one read
     - 2 cycles

Every partition printed the same first loss::

    mdd_tb.dut.u_feed0.u_xbar.u_monitor: replayed tag 1 (age 0) lost bank 0 to engine 2, tag 2 (age 1)

The writer had already retired, so the replayed message was the oldest in
flight and still lost its bank to the next tag, which ``rev_b`` forbids.

With ``MDD_REV_B`` on the ``rev_a`` RTL (``make test-oldest-first-check``)
the run failed in the first packet, where the writer itself lost to the
reader that was about to be replayed::

    ERROR mdd_tb.dut.u_feed3.u_xbar.u_monitor: bank 0 granted 010, not engine 0 with the oldest tag 0 (head 0)

The cluster's sign-off, run at 88eeda2 with the checks of ``make function``
(lock, design, bench, coverage and mutants) on two cores, passed all five in
54 minutes. The twelve runs passed (conflicts in 12,350 and drain in 3,654
core cycles, the others as in the table above), lines and branches stayed at 100% and 99.8% by the design's bench alone, and
the mutant check listed the same six survivors (27 of 30 and 17 of 20
caught). Its coverage check printed
the counts of the table above for replay_contention, and its mutant check,
on the flat netlist, printed that bank arbitration was not judged and
passed on the records. The partition's sign-off passed its lock, design and
bench checks on the same sources.

The ``rev_b`` RTL did not exist when the check was written. To see that the
check passes a correct arbiter, a copy of the RTL outside the repository,
with an oldest-first arbiter written only for this purpose, ran
replay_contention, conflicts, drain, backlog, workload and both random runs
with the monitor bound and the check on. All passed. In replay_contention
all 360 reads of replayed messages were granted at their first request, and
no drain met one of them, so the drain exception of the check was exercised
only in the drain run there. A copy of the monitor without that exception
failed the drain run (``bank 0 granted 000, not engine 1 with the oldest tag
1``) on the same RTL.

Stepping rev_b
~~~~~~~~~~~~~~

``rev_b`` is checked with the same bench sources as ``rev_a``, on the RTL
that ``make rtl-rev_b`` writes to ``build/rev_b``. Its cluster
configuration (``signoff/mdd_cluster_rev_b.toml``) sets ``MDD_REV_B`` on the
extra bench. ``make function-rev_b`` ran at 2a0593a (``signoff run
signoff/mdd_cluster_rev_b.toml --only lock,design,bench,coverage,mutants
-j 3``, after the partition's lock and design checks, which passed). All
five checks passed in 113 minutes. The same checks of ``rev_a``'s cluster
configuration, now with flush_grant in its extra bench, ran at 4a96feb on
three cores and passed as well.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rev_b``
     - ``rev_a`` (at 4a96feb)
   * - Bench, twelve runs
     - all pass
     - all pass
   * - Lines
     - 1,627 of 1,627
     - 1,623 of 1,623
   * - Branches
     - 557 of 558
     - 558 of 559
   * - Mutants over all modules (bar 26 of 30)
     - 27 (26 by the design's bench alone)
     - 27 (27)
   * - Mutants in control logic (bar 14 of 20)
     - 17 (16 by the design's bench alone)
     - 17 (17)

The branch left is the reset synchronizer's test-mode bypass, as in
``rev_a``. The draw is made from each expression's own text, so it is
``rev_a``'s outside the arbiters. Where ``rev_a`` drew one mutant in its
rotating arbiters (18, caught), ``rev_b`` draws one in the new arbiters
(21) and one in ``mdd_age_order`` (22). ``rev_a``'s mutants 19 to 21 are
``rev_b``'s 18 to 20 and its 22 to 28 are ``rev_b``'s 23 to 29, while
``rev_a``'s mutant 29 (a descriptor write-data bit, caught) fell out of the
draw. The control draws are the same. Mutant 21 (bit 1 of ``~beaten`` inverted in bank 3's arbiter, feed
6) grants engine 1 when an older request beats it and not when it wins, and
was caught by the random run with seed 1. Mutant 22 (``head_tag > 1`` stuck
at 0 in the round of engine 1, feed 2) swaps the rounds of tags 1 and 4
while the head is 2 to 4, so the order at the banks is wrong but no record
changes. It survived the first run of the check. The replay counter check of
replay_contention now catches it (``feed 2: 7 replays, expected 6``).
Mutant 95 (``retired[1]`` inverted where tag 1's column of the age matrix is
cleared, feed 2) keeps tag 1 from being marked older than tag 4. It
survived the first run as well, and flush_grant's third round now catches it: tag 4's
flush takes tag 1 with it, whose record is then never sent. Both are caught
only by the extra bench, which does not count at a release. The six
survivors are ``rev_a``'s six, with the reasons given above under Mutants
(13 and, renumbered, 23 and 28 over all modules, and 93, 103 and 105 in
control logic).

Hand-made mutants of the two new modules were also run, without the monitor
as on the sign-off's flat netlist, in replay_contention, flush_grant, drain
and conflicts. Each of these was caught by at least one of those runs:

.. list-table::
   :header-rows: 1

   * - Change
     - Caught by
   * - Pair order of engines 0 and 1 inverted
     - replay_contention and drain (no drain in 8,000 and 10,000 cycles)
   * - Head engine taken as the head tag, without the wrap at 3
     - replay_contention (7 replays on feed 3)
   * - Every request of tag 3 to 5 put in the second round
     - replay_contention (7 replays on feed 3)
   * - Grant given while the bank drains
     - drain and conflicts (record mismatch)
   * - The lower engine of a pair never beaten
     - replay_contention, drain and conflicts (record mismatch)
   * - ``head_tag > e`` stuck at 0, for each engine ``e``
     - replay_contention (7 or 8 replays on some feeds)

With the monitor bound, all three variants of the last change also fail the
oldest-first check. The copy of the RTL whose match stage ignores the flush
fails flush_grant through the monitor alone. Without the monitor it passes.
We believe this is because the replayed reader is dispatched again after the
stale key has entered the log, and the dispatch clears the log, while the
stale operand lands in a slot that the new read overwrites. Copies whose
bank read or operand stage ignores the flush were also caught by the
monitor.

All fourteen runs were also run in the four-state simulator with the monitor
bound to every partition, on both steppings, with ``MDD_REV_B`` on for
``rev_b``. All passed, and the oldest-first check held in every run of
``rev_b``. The longest wait of any read at its bank was as follows (the
conflicts row is from ``make monitor-runs`` and ``monitor-runs-rev_b`` with
the replay contention traffic at the run's start).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, ``rev_a``
     - Core cycles, ``rev_b``
     - Longest wait, ``rev_a``
     - Longest wait, ``rev_b``
   * - conflicts
     - 16,268
     - 18,001
     - 7 (age 2)
     - 11 (age 2)
   * - drain
     - 3,642
     - 3,633
     - 12 (age 2)
     - 19 (age 2)
   * - replay_contention
     - 2,625
     - 4,352
     - 6 (age 1)
     - 10 (age 2)
   * - flush_grant
     - 10,125
     - 10,125
     - 0
     - 0
   * - the other ten runs
     - same on both
     - same on both
     - 2 or less
     - 2 or less

The longest waits of ``rev_b`` fall on messages of age 2 to 4, never on the
oldest, and stay far below the derived bound of about 320 cycles (Design
review, row 20). ``rev_b``'s replay_contention is longer only by the
counter reads of its replay check.

.. list-table:: replay_contention over all eight partitions
   :header-rows: 1

   * - Count
     - ``rev_a``
     - ``rev_b``
   * - Replays (flushes) seen at the crossbars
     - 80
     - 48
   * - Replay counter of each partition
     - 9 to 11
     - 6
   * - Reads of replayed messages
     - 584
     - 360
   * - Granted at their first request
     - 344
     - 360
   * - Cycles lost to a younger message
     - 216
     - 0
   * - Cycles lost to an older message
     - 24
     - 0
   * - Cycles blocked by a drain
     - 32
     - 0
   * - Cycles with another request at the bank
     - 464 (408 of a younger message)
     - 240 (240 of a younger message)
   * - Longest wait of a replayed read
     - 2 cycles
     - 0 cycles

No replayed read of ``rev_b`` lost a cycle to a younger message, which is
the purpose of the change. The sign-off's coverage check, which runs the
extra bench on the RTL with the monitor bound, printed the same counts and
flush_grant lines. The flush_grant run passed on both steppings with
the same figures. In every round every partition showed a flush-cycle grant
of the reader's request for key 925 in bank 1, with head tag 0 and no other
request at the bank, no stage check failed, every partition's replay
counter read 1, and every record matched the model. The flushed tag was
granted again 11 cycles after the flushed grant in every round, the
swapped reader of round 1 included, which we take as the shortest that the
prefix pass allows. The four-state reset check also passed on ``rev_b``'s
RTL (925 core samples, no error).

Mutants
~~~~~~~

The cluster's sign-off drew 30 mutants over all modules and 20 in control
logic. The previous version of the bench caught 21 of the 30, where 26 are
needed, and passed the bar of the control draw. We built the bench
against the sign-off's mutated netlist, in which one mutant at a time is
switched on by a plusarg, and ran each survivor with the run aimed at it.
That build, and the copy of the RTL below, used the bench before its last
edits, which changed only the time format of the error line, comments and
the form of one descriptor loop. The six that still survive were run through
all twelve runs. With no mutant on, all twelve runs passed on that build,
and the 36 mutants that the previous bench caught or hung on still fail
their runs.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Result
   * - 4
     - Bit 3 of the write side's first-beat count stuck at 0, feed 6
     - Caught by conflicts, which no longer drains: the count wraps at eight and the write side then sees too many packets in flight.
   * - 5
     - Clock of read-log tag 3, slot 8 held high, feed 3
     - Caught by conflicts (``feed 3: record mismatch``), a 9th read on tag 3.
   * - 7
     - Read-log key compare stuck at 1, feed 0
     - Caught by workload (``feed 0: 40 replays without a key read``).
   * - 13
     - Reset of the cluster registers' access_done lost
     - Survives, and we believe no output can differ. The register follows access_valid, which the same reset clears, so it differs only in the first cycle of a core reset, while the ring node holds core_busy at zero and does not look at it. The cluster ID read right after a core reset was added all the same.
   * - 14
     - Write bit of the field queue head stuck at 1, feed 1, engine 2
     - Caught by conflicts (``feed 1: record mismatch``): field 31 of template 6, which has no operator, wrote key 734.
   * - 15
     - packet_done stuck at 0 at the read side, feed 4
     - Caught by conflicts, which no longer drains: the write side stops at six packets in flight.
   * - 22
     - Load enable of desc_wdata stuck on, feed 6
     - Survives, and we believe no output can differ. desc_wdata takes access_wdata, which changes only when an access starts, a cycle before access_valid. The word is used only with desc_we in the next cycle, when both forms hold the same value.
   * - 27
     - Address bit 0 inverted at dictionary bank 0, feed 4
     - Survives, and we believe no output can differ. Every read, drain and sweep write of the bank passes the same inversion, so each of the 256 words still has exactly one address.
   * - 28
     - Reset of the cluster's link 1 credit register lost
     - Caught by reset_core (``link 1: record without credit``): the credit pulse of the last reset cycle was counted.
   * - 93
     - Even ingress macro read enable stuck at 1 outside header reads, feed 1
     - Survives. The macro then also reads while no chunk is streamed. We found no use of its data that such a read could change, but this was not proved.
   * - 101
     - end_received of slot 1 stuck at 1 in the discard of leftover bytes, feed 5, engine 2
     - Caught by errors, which no longer drains: the discard of a long tail ended before the tail had arrived.
   * - 103
     - Prefix pass limit of six packets in its table stuck open, feed 2
     - Survives, and we believe no output can differ. Every packet in the table is in flight, the write side lets at most six be in flight, and with six in the table none is left in the packet queue.
   * - 105
     - Engine 2's choice bit stuck at 1 for its second drain, feed 1
     - Survives. It differs only when a lower engine offers a drain in the same cycle, and at most one engine offers (Specification, section Retire, commit and drain).
   * - 106
     - Filled bit of read-log tag 5, slot 4 inverted, feed 0
     - Caught by conflicts (``feed 0: record mismatch``), a 5th read on tag 5.

Of the drawn mutants, 27 of the 30 over all modules and 17 of the 20 in
control logic are now caught on this build, against bars of 26 and 14. This
count is ours and not the sign-off's, which was not run again.

A copy of the RTL in which slot 30 of every read log never takes its key,
which leaves the log as short as 30 entries without the overflow mark,
failed the conflicts run on feed 1 (``record 27 differs``, a template 6
message whose slot A held 0 where the model expects ``111e``). This is the
restored read-log depth case. The unmodified RTL passed the same run.

Two of the new checks have not been seen to fail: the cluster ID read in the
first ring cycle after a core reset, and the limit of 4,000 core cycles on
the wait for each link to use the eight credits granted after the second
core reset of the reset_core run.

Partition draw
~~~~~~~~~~~~~~

The partition's own sign-off uses this bench too, with the partition under
test as ``dut.u_feed0``. It draws its mutants over the partition's modules,
and a drawn mutant is switched on in all eight copies, so any feed can show
it. With the bench before the changes below it caught 23 of the 30 mutants
over all modules, where 26 are needed, and 16 of the 20 in control logic
(bar 14). We built the bench against that draw's mutated netlist and ran the
seven survivors with the conflicts and drain runs.

Three additions were made, each at the end of its run and after the run's
existing traffic has drained, so the stimulus before them is unchanged.

* Conflicts rewrites descriptor 21 of template 6 to record into slot C in
  place of field 4, and then sends seven read-log pair packets on every feed
  with field 21 written by the older message, as for fields 4, 8 and 30
  (Read-log depth). A stale 22nd read now shows in the record.
* Conflicts then sends, on every feed, two packets of three pairs in which a
  template 6 message with every field up to 30 absent is followed by one
  with every field present, and a single all-absent message after each
  packet. The reader carries only its header and a one-byte field 31 but
  needs about 32 cycles, so the writer behind it reaches 14 pending entries
  and has to stall until it commits. The bench had no message that
  writes more than 13 keys before.
* Drain adds template 4, a copy of key 740 recorded in slot A. Key 740 is in
  bank 0 with key 612, and the two addresses differ only in bit 5. Three
  rounds on every feed write 740, read 612 through templates 1 and 0, and
  read 740 back.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Result
   * - 4
     - Engine 2's second execution stage accepts a new field while a write
       is held back
     - Caught by conflicts (``feed 3: record mismatch``) in the writer
       messages.
   * - 5
     - Free term of read-log tag 3, slot 21 inverted, so the 22nd key is not
       logged
     - Caught by conflicts (``feed 0: record mismatch``) in the field 21
       pairs.
   * - 14
     - Bit 14 of ``L`` + 1 stuck at 0 where the length field has one byte
     - Survives and cannot be caught. A one-byte length is at most 127, so
       ``L`` + 1 never reaches bit 14 there. Lengths up to 16,383, legal or
       without a stop bit, come in two bytes and take the other branch.
   * - 19
     - Bit 21 of the descriptor write data inverted at engine 1's copy
     - Survives and cannot be caught. Bits 31:17 are stored but not used by
       the decoding, and a descriptor read returns engine 0's copy
       (Interface, section Register ring).
   * - 23
     - Address bit 5 stuck at 0 at dictionary bank 0
     - Caught by drain (``feed 4: record mismatch``) in the key 740 rounds.
   * - 25
     - Engine 1's pending entries advance past the offer every cycle
     - Caught by conflicts (``feed 7: record mismatch``) in the writer
       messages.
   * - 29
     - The search for a committed entry that waits for its drain always
       comes up empty
     - Survives. It differs only when one reader finds a waiting and a
       draining committed entry of one key, which the ordering unit does not
       produce as built (Specification, section Pending-update buffer): the
       next head commits two cycles after the last grant of the previous
       one, when that entry has just left the match. We did not prove this.

Of this draw, 27 of the 30 over all modules are caught on our build, against
the bar of 26. In the control draw, mutant 109 (the field queue's write
position of engine 1 inverted) is now caught as well, by conflicts in the
writer messages, which gives 17 of 20. Every mutant of the draw that the
previous bench caught or hung on still fails its run, and the seven
survivors and the four survivors of the control draw were run through all
twelve runs. The partition's sign-off, run with its bench and mutant checks
only, agrees: both passed, and it lists 14, 19 and 29 and, in the control
draw, 93, 97 and 99 as survivors. We also built the bench against the
cluster draw's mutated netlist (Mutants, above) and ran every mutant again.
There 27 of 30 and 17 of 20 are caught, as before, and the same six survive.
The cluster's sign-off, with the same two checks only, passed both and lists
the same six survivors.

The bench cannot see that a writer message stalled or that a field 21 pair
met in time. Mutants 4, 25 and 5 show that they did on the feeds that caught
them, and the check depends on that timing. The additions lengthen conflicts
from 10,576 to 12,350 core cycles and drain from 3,079 to 3,654. The twelve
runs, built with the simulator against the repository RTL, passed one after
the other in three loops of 29.3, 32.2 and 29.9 s of wall time, on a host
where other jobs kept the load near or above the thread count.

Survivors of the present draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of partition-11 and cluster-route-09 (signoff-08) left five
survivors in the partition's draws and seven in the cluster's; the release
runs (signoff-09), with the bench that followed, leave four in the
partition's at each stepping and the same seven in the cluster's. The
numbers and places below are the sign-off's. The cluster's control draw also keeps 102 (the prefix
pass's limit of six packets in its table stuck open, feed 2) and 104 (engine
2's choice bit stuck at 1 for its second drain, feed 1), which are mutants
103 and 105 of the earlier draw under Mutants, with the reasons given there;
they were not run again. ``rev_b``'s partition keeps 15, 20, 93 and 97, the
forms of ``rev_a``'s 14, 19, 93 and 97, and 19 (bit 2 of the age order's
second round stuck at 0), which lies in ``rev_b``'s own age order and is
described after the tables. Each change was made by hand in a copy of the
RTL in the build folder, as the sign-off's note describes it; the sign-off's
own list of mutants was not read, so where the note leaves the form open
(which reader of an inverted register, which descriptor copy) the forms are
named in the table. A copy that changes no output was run through the twelve
runs and reset_credit, in the four-state event simulator, with every output
of the cluster written at each edge of its clock and compared with the same
trace of the repository RTL. The same trace comparison told the copies of
partition mutants 93 and 99 from the repository RTL in two and four of the
runs. The sign-off ran on the bench before these changes, so its lists still
name them all.

.. list-table:: Cluster draw
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Result
   * - 13
     - Reset of the cluster registers' ``access_done`` lost (the note names
       the core reset net by one of its other loads)
     - Survives, and we believe no output can differ. The register follows
       ``access_valid``, which the same reset clears at its first edge, and
       the core reset synchronizer holds the reset for at least two edges,
       so the register differs only up to the second edge, while the ring
       node is itself in reset and neither completes an access nor takes
       read data. The copy gave the same outputs at every edge.
   * - 16
     - Bit 2 of the hold-off counter ``able_count`` inverted
     - Survives, and no output can differ. Inverted at the register's
       output for every reader, the counter reads 4, 1, 6, 3, 0, 5, 2 and 7
       from reset, so ``core_able`` still rises at the eighth edge, and the
       counter has no other reader. An enumeration of both counters side by
       side over every sequence of the reset found ``core_able`` equal in
       all nine reachable states, and the copy passed the forced
       reset_credit run with the same log as the repository RTL. Inverted
       only at the compare, the hold-off would end at the fourth edge; that
       copy fails the forced run at the releases six and nine cycles late
       (Forced reset synchronizers), which the releases up to four cycles
       late did not show.
   * - 23
     - Load enable of ``desc_addr`` and ``desc_wdata`` stuck at 1, feed 6
     - Survives, and we believe no output can differ. Both registers are
       used only with ``desc_we`` or ``desc_re``, which rise in the cycle
       after ``access_valid``, and at that edge both forms load the same
       access. At other times they reach only the descriptor macros'
       address and write data while the ring does not use the port. The
       copy gave the same outputs at every edge.
   * - 28
     - Address bit 0 inverted at the macro of dictionary bank 0, feed 4
     - Survives, and no output can differ. Every read, drain and sweep
       write of the bank passes the same inversion, so each of the 256
       words still has exactly one address, and the sweep after each core
       reset writes all of them. The copy gave the same outputs at every
       edge.
   * - 93
     - Ingress macro read enable stuck at 1 while no header is read, so
       both macros read in every cycle
     - Survives, and we believe no output can differ. The read data
       register takes the macros' outputs in every cycle, and the header
       stages and the byte queue use it only at the fixed latency after a
       read, before a later read changes the macro output. Data of a cycle
       without a read reaches only chunks of zero bytes and the error
       messages of dropped packets, which use none of its bytes. The copy
       gave the same outputs at every edge. Not proved.

.. list-table:: Partition draw
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Result
   * - 14
     - Bit 14 of ``L`` + 1 stuck at 0 where the length field has one byte
     - Survives and cannot be caught: a one-byte length is at most 127, so
       ``L`` + 1 never reaches bit 14 there. The copy gave the same outputs
       at every edge.
   * - 19
     - Bit 21 of the descriptor write data inverted at the write data pin
       of one engine's descriptor copy
     - Survives, and no output can differ when the pin is engine 1's or
       engine 2's. The engines use only bits 16:0 of a descriptor, and a
       descriptor read returns engine 0's copy (Interface, Register ring).
       The copy with engine 1's pin gave the same outputs at every edge. At
       engine 0's pin the bit shows in every read-back: that copy fails
       reset_ring (``hop 2: descriptor reads 81244004 after ring reset``)
       and reset_core, so the drawn pin is another engine's.
   * - 93
     - ``rq_push`` stuck at 1 in the next state of engine 0's skid valid,
       so a request that waits is requested again from the stale skid once
       granted
     - Caught by the monitor's single-read check in ``make
       replay-contention`` (``engine 0 granted tag 0, operand slot 4, key
       852 twice in a row``), and with the monitor bound also by conflicts,
       drain and random seed 2. The repeated read leaves every record
       right and moves only timing and read-log fill, so the sign-off's
       mutant check, which cannot bind the monitor, still lists it.
   * - 97
     - Bit 14 of the record counter (``16'h0102``) inverted
     - Caught by reset_core (``feed 0: register 0102 reads 16390, expected
       6``) and errors, which now read the three counters of every feed.
       Before, each run read one feed's record counter, whose count was
       even in one run and odd in the other, and a bit inverted in the
       counter's increment or at its output is wrong at only one of the
       two. Copies with the bit inverted at the register's output, in its
       increment and in every cycle, in all eight partitions or in feed 0
       alone, all fail one of the two runs in the four-state event
       simulator. Built with the sign-off's simulator, the three forms in
       all eight partitions fail both runs.
   * - 99
     - ``|grant`` stuck at 1 in the rotating arbiter's pointer update, so
       a cycle without a grant moves the pointer
     - Caught by the monitor's rotating-priority check in ``make
       replay-contention`` (``bank 0 granted 010 to requests 111, not
       engine 2 after engine 1``), and with the monitor bound also by
       conflicts, backlog, drain and random seed 2. Which engine wins
       changes no record (Specification, Bank arbitration), so the
       sign-off's mutant check, without the monitor, still lists it.

Of the ten in the tables, only partition mutant 97 is caught by the design's bench as
the sign-off runs it, in two of the twelve runs; the release runs (signoff-09)
list it as caught. Partition mutants 93 and 99
are caught only by the monitor-bound runs among the own checks, so the
sign-off's draw keeps them as survivors. The other seven change no output
as far as we can tell: 14, 16 and 28 for the reasons given, and 13, 19, 23
and the cluster's 93 as argued above, without a proof.

In the draws of ``rev_b``'s cluster, mutants 23 (the age order's
``late_first`` stuck at 0 in feed 2) and 95 (the ordering unit's
``retired[1]`` inverted in feed 2) were caught in signoff-08 only by the
extra bench's replay_contention and flush_tail runs, so the design's own
bench caught 25 of the 30 over all modules, under the 85% that a release
requires. With the conflicts run beginning with the replay contention
traffic and holding ``rev_b`` to six replays a partition, the release run
of signoff-09 names conflicts as the run that catches both: 26 of 30 and
17 of 20 by the design's own bench. ``make test-replay-count-check`` shows
the replay count failing on ``late_first`` held at 0 in every arbiter.

``rev_b``'s mutant 19 holds ``second_round[2]`` at 0 where the age order
for bank arbiter 0 is formed, so engine 2's request counts as one of the
first round there. Engine 2 is in the second round when it already requests
for its next message (tag 5 with the head at 0 to 2, or tag 2 with the head
at 3 to 5). A pair with engine 2 is then ordered by place in the round and
not by round, or the reverse, so at bank 0 a younger request of engine 2
can beat an older one of engine 0 or 1, or neither is granted. No record
changes (Specification, Bank arbitration), but the grants do, and with them
the cycles at which records leave. The note names line 37, the assignment
that the round compare selects, but leaves the reader open, so we made five
forms by hand in copies of ``rev_b``'s RTL, each feeding arbiter 0 alone,
and two more that change all four arbiters.

.. list-table:: ``rev_b`` partition mutant 19, seed 1
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Result
   * - Round compare, both pairs with engine 2 (bank 0, and all banks)
     - ``make bench-rev_b`` passes. With the monitor, conflicts fails
       (``u_feed0.u_xbar.u_monitor: bank 0 granted 001, not engine 2 with the
       oldest tag 5 (head 2)``) and so does drain (``bank 0 granted 000, not
       engine 0 with the oldest tag 3 (head 1)``). Without it drain takes
       3,637 core cycles instead of 3,628 and conflicts 12,344 instead of
       12,332 (before conflicts began with the replay contention traffic),
       with every record right
   * - Round compare, pair of engines 0 and 2 or of engines 1 and 2 alone
     - ``make bench-rev_b`` passes. Conflicts and drain fail on the
       oldest-first check with the monitor
   * - Value taken when the rounds differ
     - ``make bench-rev_b`` passes. Conflicts and drain fail on the
       oldest-first check with the monitor, and without it drain takes
       3,661 core cycles
   * - Every reader (bank 0, and all banks)
     - ``make bench-rev_b`` passes. Conflicts and drain fail on the
       oldest-first check with the monitor

The three runs of ``make bench-rev_b`` printed the same figures on every
form as on the repository RTL, because none of them brings a request of the
second round to a bank together with one of the first, so their
oldest-first check never sees the round logic. The monitor now counts such
cycles for every engine. On ``rev_b`` conflicts shows 21, 23 and 12 of them
for engines 0 to 2 and drain 219, 215 and 203, while replay_contention,
flush_grant and ring_broadcast show none. ``make monitor-runs-rev_b`` runs
conflicts and drain with the monitor on ``rev_b`` and passes only when
every engine's count is above zero, and ``make monitor-runs`` does the same
on ``rev_a``. Both passed on the repository RTL. The failing case, ``make
test-age-round-check``, runs both on a copy with the round compare form in
all four arbiters and passes only if both fail with the oldest-first
message, which they did. All three targets are in ``make test``. Without
the monitor, workload, conflicts, backlog, links, reset_core, reset_mac,
reset_ring, ring_sweep, errors, drain and random (seeds 1 and 2) passed on
the round compare and value forms at bank 0, as the sign-off's mutant check
found, so the mutant remains a survivor of its draw, like partition mutants
93 and 99. The rate runs, write_rate, record_stall, flush_tail and
reset_credit were not run without the monitor on any form.

The two new monitor checks run wherever the monitor is bound, also in the
sign-off's coverage check of the cluster's second extra bench. Built with
the sign-off's simulator and the monitor bound, replay_contention,
flush_grant, conflicts, drain and the seven runs of the first extra bench
passed on the repository RTL, and replay_contention printed the rotating
check as on.

Earlier fault checks
~~~~~~~~~~~~~~~~~~~~

To see the link and stamp checks fail, an earlier version of the bench was
built once with the strict merge of the earlier RTL in place of the present
one, on the four-engine RTL. The links run failed with
``short packet of feed 1 left after the long packet of feed 0``, and the
other eleven passed (workload message_cycles 32.00 with that merge). A copy
of the RTL whose stamp queues take the time register plus 12 failed the links
run on its first record (``feed 6: receive time 1236 more than 16 core cycles
after the first beat (first beat 1219 ...)``). A copy of the bench with four
workload packets a feed in place of six failed with ``feed 0: fewer than 60
records to measure``. That run also showed that a failing run could go on to
print ``BENCH PASS`` as its last line after ``BENCH FAIL``, because the
simulator finishes only when the test process yields. The final line is now
printed only when nothing failed. The check that link 1 sends while link 0 is
held has not been seen to fail.

With the previous version of the bench, a fault planted in the link merge
(bit 0 of the last record of a packet on feeds 1 and 5 inverted) was caught
by the links run and by the random run with seed 1.

An open miss remains from the first build of the bench. The conflicts run,
then with five packets of ten messages on every feed, failed on feed 0,
record 13, a template 0 message with ``L`` = 3 that the link flagged with
``error`` where the model expects none (slot values equal). The packet's
bytes were not printed at the time. The same stimulus, rebuilt against newer
RTL, passed, so the cause was not found, and that stimulus is no longer part
of the present runs.
