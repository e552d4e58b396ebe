Verification
============

The cluster is verified by one self-checking testbench (``mdd_tb``) that
drives ``mdd_cluster`` at its ports only, and by a reference model
(``mdd_ref_pkg``) written from the Interface document. The model decodes
each feed's packets one message at a time, in arrival order, against its own
dictionary, which is the behaviour that the Interface document requires of
every record whatever the timing inside the partition. The bench runs in the
simulator with the SRAM models of ``tb/macros`` and a model of the clock-gate
cell, and it uses plain SystemVerilog (classes and queues, no DPI, no file
output), so the same sources also build in a four-state event simulator.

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
     - Streams frames back to back, repeats unicast frames that come back without ``done`` and broadcasts that come back with ``missed``, reads by a read frame and then fetch frames until ``valid``, and keeps one unicast access for each node at a time because a node holds one read result.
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
number field are all checked. The bench also fails on the following.

* A record on a link that holds no credit, and a record with unknown bits.
* A receive time before the ``time_now`` value of the packet's first beat or
  more than 64 core cycles after it. This bound is the bench's own choice,
  as the Interface document only says that ``pkt_start`` follows some cycles
  after the first beat.
* Records of one packet with different receive times.
* A decrease of (receive time, feed) along a link.
* A record that leaves while another feed of its link holds a packet whose
  first beat came more than 64 cycles before the record's receive time and
  whose records have not all been seen (the long-packet case of the Interface
  document, section Link order).
* ``rx_tready`` high while ``rst_core_n`` or ``rst_mac_n`` is asserted, or
  2 ps after either asserts.
* A beat taken, a record sent or a ring access taken between a core reset's
  assertion and 256 core cycles after its release.
* A ring frame that comes back changed (hop count not less nine, address or
  operation different) and a fetch without ``valid`` whose data is not zero.
* A register value that differs from the scoreboard: cluster and partition
  IDs, descriptor read-back including the stored bits 31:17, packet, record
  and error-record counters of three feeds and the record counter of one
  link for each check.
* Expected records still missing when a run drains, and a run in which no
  record was checked.

The error-record counter (``16'h0103``) is taken to count every record with
``error`` set, format errors included. The Interface document does not say
this in so many words.

A watchdog ends every run after 40 us of simulated time. Every bench wait
also has its own limit in core or ring cycles.

The model checks itself at the start of every run against hand-computed
cases from the Interface document: the stop-bit, signed and ASCII encoders,
the example message of section Messages, each type, each operator present
and absent, a key used twice in one message, overrun, underrun, template ID
9, a template ID, length field and presence map without stop bit, a field
without stop bit in ten bytes, a message cut by the end of the packet, a
template shortened and then lengthened by later descriptor writes, and the
dropped, oversize and empty outcomes.

Runs
----

The simulator runs from about 1,100 to 1,600 core cycles a second of wall
time with all eight partitions in RTL, and loading one descriptor over the
ring takes 80 ns (94 core cycles). The runs are kept to a few thousand core
cycles each and templates to few descriptors, so that all twelve finish in
the time allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``test=workload``
     - One 24-field template of copy fields. Every feed at line rate, two packets of 20 messages of 14 bytes (6-byte header, fields 0 to 2 and five of the other 21 present with one byte each, the rest absent and not recorded). Reads the cluster ID and one partition ID.
   * - ``test=conflicts``
     - Copy then delta on one key in one message, an increment chain across messages, a 32-field delta template whose field 0 reads the key that field 31 of the previous message writes, while fields 1 to 30 read the keys that the previous message writes at the same position, and a three-field template that reads and writes keys of the other three. Two packets of eight messages on every feed.
   * - ``test=backlog``
     - Feeds 0 and 4 each get 80 back-to-back short messages of an 8-field template whose every field writes (increment and delta, mostly absent).
   * - ``test=links``
     - Link 0 credits withheld while link 1 drains, then released. A 2,010 to 2,043-byte packet on feed 0 and, 20 MAC cycles later, a short one on feed 1, whose record must wait. Then traffic with credit stalls on both links.
   * - ``test=reset_core``
     - ``rst_core_n`` for five cycles with feed 0 in mid-packet and ``rx_tvalid`` held on every feed, a ring read issued at the release, then a second core reset with the feeds idle followed by a packet and a ring read right after the sweep.
   * - ``test=reset_mac``
     - ``rst_mac_n`` for four MAC cycles with feed 0 in mid-packet under full traffic. The next packet's first beat is offered throughout.
   * - ``test=reset_ring``
     - ``rst_ring_n`` for three ring cycles in mid-frame, during reads of three partitions and a broadcast write. Frames are sent again from the first ring cycle after.
   * - ``test=ring_sweep``
     - A core reset held for 28 ring cycles while a template is written by broadcast and two partition IDs are read. Traffic then uses the new template.
   * - ``test=errors``
     - Dropped (``rx_tuser`` on the last beat), oversize (feeds 0 and 1), empty, a message cut by the packet end and the seven format-error cases, mixed with good messages.
   * - ``test=drain``
     - Messages that write three keys of bank 0, then zero to four filler messages, most of which read eight keys of bank 0, then a message that reads the written keys.
   * - ``test=random +seed=1``, ``+seed=2``
     - Four random templates of one to seven fields on twelve keys, random presence, values, gaps and malformed messages, empty and dropped packets, random credit stalls and one hold of a link.

Figures
-------

The workload run prints ``FIGURE message_cycles``, the largest over the
partitions of the mean number of core cycles between message records on the
links, measured over the middle half of each feed's records, and
``FIGURE engines`` from the partition ID register. The product of the two has
a goal of 24 or less. The backlog run prints ``FIGURE backlog_cycles`` in the
same way for feeds 0 and 4. Every run prints ``FIGURE cycles``, its length in
core cycles. No figure decides whether a run passes.

Not covered
-----------

* Scan and test mode. ``scan_en`` and ``test_mode`` stay low.
* Combined resets (a MAC reset during a core reset, or a packet that is both
  cut by a core reset and open at a MAC reset).
* A packet with both ``rx_tuser`` on the last beat and more than 256 beats,
  whose outcome the Interface document does not order.
* A message whose length field runs past the end of the packet. The model
  reads ``8'h80`` there and flags a format error, which is one reading of the
  Interface document, section Messages.
* A template that has never had a descriptor with ``last`` written has 32
  fields. Every run writes one for each template it uses, so this case and
  a template shortened by a later write are only checked in the model's own
  cases, not against the RTL.
* Descriptor writes while a feed carries traffic on the same template.
* The limit of six packets in flight is reached only when the decoders fall behind, and
  the bench does not check which beat is held back.
* The counters are read for three feeds and one link in each check, not all
  of them, and the replay counter is not checked.
* Throughput is measured over short runs, so the figures carry start-up and
  drain effects.
* The workload template's recorded fields 0 to 2 share their keys among all
  messages. These keys are written and never read, so no replay can come of
  them, but the keys of messages in flight are not fully disjoint.

Results
-------

The twelve runs were built with the simulator (``--binary --timing``)
against the RTL in the repository at the time of writing and run four at a
time on the build host. All of them passed. The table gives each run's length
and its checked records.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Records (with ``error``)
     - Figures
   * - workload
     - 6,046
     - 320 (0)
     - message_cycles 31.20, engines 4
   * - conflicts
     - 7,678
     - 128 (0)
     -
   * - backlog
     - 4,540
     - 160 (0)
     - backlog_cycles 21.18
   * - links
     - 4,153
     - 200 (0)
     -
   * - reset_core
     - 5,277
     - 100 (0)
     -
   * - reset_mac
     - 2,725
     - 127 (7)
     -
   * - reset_ring
     - 5,816
     - 44 (0)
     -
   * - ring_sweep
     - 4,458
     - 77 (0)
     -
   * - errors
     - 3,392
     - 159 (60)
     -
   * - drain
     - 3,966
     - 318 (0)
     -
   * - random, seed 1
     - 3,322
     - 110 (9)
     -
   * - random, seed 2
     - 4,130
     - 105 (13)
     -

The measured message_cycles of 31.20 with four engines gives 125, against the
goal of 24. A build of the previous RTL gave 18.25 (73) with the same
stimulus. The workload run passes whatever the figure.

With the previous RTL, the twelve runs one after the other took 48 seconds
of wall time on the build host, which is more than the 40 seconds that the
sign-off bench check allows, so that check is expected to fail on a host of
this speed. An earlier measurement, with the runs two at a time, summed to 36
seconds of processor time, so the host's load matters. The conflicts run is the longest,
because its 32-field template takes 32 ring writes and its messages replay
often. The counter reads at the end of most runs cost about 750 core cycles
each and are the next thing to trim.

The errors and reset_core runs were also run in the four-state event
simulator and passed with the same record counts and lengths (3,392 and
5,277 core cycles). The other runs were not run there.

The bench was run against a copy of the RTL with one fault planted in the
link merge, which inverts bit 0 of the last record of a packet on feeds 1
and 5 when that bit is set. The links run and the random run with seed 1
failed on the first such record, with the packet's bytes and both records
printed. An earlier, weaker planted fault (the same bit inverted only when
the receive time's low six bits were 17) was not caught by the workload,
conflicts, links, drain or errors runs, because few packets met its
condition.

An open miss remains from the first build of the bench. The conflicts run,
then with five packets of ten messages on every feed, failed on feed 0,
record 13, a template 0 message with ``L`` = 3 that the link flagged with
``error`` where the model expects none (slot values equal). The packet's
bytes were not printed at the time. The same stimulus, rebuilt against newer
RTL, passed, so the cause was not found. The run was later cut to two
packets on every feed to save time, so that stimulus is no longer part of
the present runs.
