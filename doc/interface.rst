Interface
=========

This document gives everything that can be seen at the ports and registers of
the decoder partition (``mdd_decoder``) and the cluster (``mdd_cluster``):
the wire formats, the port timing, the register map, and the outcome wherever
two requests can meet on one address or resource. The reference model and the
testbench are written from it.

The decoded result of a feed never depends on timing. Every record equals the
one that is produced by decoding the feed's messages one at a time, in arrival
order, against a dictionary that each message updates before the next one
starts. Speculation, forwarding and replay inside the partition change only
when a record appears.

Packets
-------

A packet is one UDP payload on the ingress stream. Byte ``i`` of a beat is
``rx_tdata[8*i+7:8*i]``, and byte 0 comes first. Every beat except the last
carries eight bytes, whatever ``rx_tkeep`` says. On the beat with ``rx_tlast``
the valid bytes are the run of ones in ``rx_tkeep`` that starts at bit 0
(``8'h07`` gives three bytes, ``8'h00`` none).

.. list-table:: Packet outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - 1 to 2,048 bytes, ``rx_tuser`` low on the last beat
     - Decoded as messages, one record for each message
   * - ``rx_tuser`` high on the last beat
     - One error record, code 1 (dropped); ``rx_tuser`` on other beats is ignored
   * - More than 256 beats
     - Beats after the 256th are taken and discarded up to ``rx_tlast``; one error record, code 2 (oversize)
   * - No valid byte at all
     - One error record, code 3 (empty)
   * - Open when ``rst_mac_n`` asserts
     - One error record, code 1 (dropped)

Where two rows apply, the one earlier in this order decides: open when
``rst_mac_n`` asserts (code 1), more than 256 beats (code 2), ``rx_tuser``
high on the last beat (code 1), no valid byte (code 3).

The last record of every packet has ``last`` set, so each packet ends with
exactly one record flagged last. A packet starts when its first beat is taken,
and ``pkt_start`` pulses for one core cycle at most 16 core cycles later. A packet's
records never leave before its ``pkt_start``.

Messages
--------

A packet holds messages back to back from byte 0. Integers are stop-bit
encoded: seven bits a byte, most significant group first, and bit 7 set on
the last byte.

.. list-table:: Message layout
   :header-rows: 1

   * - Part
     - Encoding
   * - Length ``L``
     - Stop-bit unsigned, one or two bytes. ``L`` counts the bytes after the length field (the body).
   * - Presence map
     - First part of the body. One to five bytes, up to the first byte with bit 7 set. The 7-bit groups are joined, first group first, into a 35-bit value ``P`` padded with zeros at the right; field ``i`` is present when ``P[34-i]`` is 1. Bits of fields beyond the template's length are ignored.
   * - Template ID
     - One byte. IDs 0 to 7 select a template.
   * - Fields
     - The rest of the body, one field after another as the template's descriptors say.

The following are format errors. Each sets ``error`` with code 0 in the
message's record and changes nothing else about the decoding.

* The length field has no stop bit in its first two bytes. The two bytes give
  ``L`` (14 bits) and the body starts after them.
* The presence map has no stop bit in five bytes. Five bytes are taken.
* The template ID byte has no stop bit.
* A byte beyond the body is read. It reads as ``8'h80`` (zero with the stop
  bit). The body ends at ``L`` bytes or at the end of the packet, whichever
  comes first, so a message cut by the packet end reads ``8'h80`` from there.
* Bytes of the body are left after the last field.
* The template ID is 8 or more. The message then decodes no field, reads and
  writes no key, and its record carries ``ID[2:0]``.

Example. The bytes ``8D 00 00 00 C0 80 ...`` are a message with ``L`` = 13,
a presence map of four bytes whose last group is 7'h40, so that only field 21
is present, template ID 0, and fields from the seventh byte on.

Fields
------

A field is decoded by its descriptor. When it is present it takes its bytes
from the body.

.. list-table:: Field types
   :header-rows: 1

   * - Type
     - Code
     - Value of a present field
   * - unsigned
     - 0, 3
     - Stop-bit integer of 1 to 10 bytes; the low 64 bits of the joined groups
   * - signed
     - 1
     - As unsigned, then sign-extended from its top bit (bit 6 of the first byte)
   * - ASCII
     - 2
     - Bytes up to the stop bit; character ``k`` (bit 7 cleared) goes to bits ``8k+7:8k`` for ``k`` < 8; later characters are dropped

A field with no stop bit in ten bytes takes ten bytes and is a format error.

.. list-table:: Operators (``D`` is the dictionary value of the field's key)
   :header-rows: 1

   * - Operator
     - Code
     - Present
     - Absent
   * - none
     - 0
     - value = decoded
     - value = 0
   * - copy
     - 1
     - value = decoded, ``D`` = value
     - value = ``D``
   * - increment
     - 2
     - value = decoded, ``D`` = value
     - value = ``D`` + 1, ``D`` = value
   * - delta
     - 3
     - value = ``D`` + decoded as signed, ``D`` = value
     - value = ``D``, ``D`` = value

Arithmetic wraps at 64 bits. An absent field takes no byte. A delta field
is decoded as signed whatever its type. Two fields of one message may name
the same key; the later one sees the earlier one's value.

The dictionary holds 1,024 keys of 64 bits and is zero after a core reset.
Key ``k`` lives in bank ``k[1:0]`` at address ``k[9:2]``.

Requests at a dictionary bank
-----------------------------

Each of the four banks serves one access a core cycle. In one cycle a bank
can be wanted by a read from each of the three engines and by the drain of a
committed value. During the sweep after a core reset the bank takes neither.
After it, a drain always takes the bank first, and otherwise one read is
served. In ``rev_a`` the engines take turns in rotating priority, starting
after the engine served last. A read that is not served is tried again in
the next cycle.

Oldest message first (``rev_b``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``rev_b`` the read of the message that arrived first is served. Among the
messages in flight, the oldest has age 0 and a message's age is its tag's
distance from the head tag, ``(tag - head_tag) mod 6``.

.. list-table:: Requests that meet at one bank in ``rev_b``
   :header-rows: 1

   * - Requests in the cycle
     - Served
   * - A drain and any reads
     - The drain
   * - Reads of several messages
     - The read of the oldest message
   * - A read of a replayed message and reads of messages that arrived after it
     - The replayed message, which keeps its age through the replay
   * - A read of a message flushed in this cycle and a read of one that is not
     - The read of the message that is not flushed

Outcomes of the two steppings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the same input, both steppings give the same records, in the same order
on each feed, the same dictionary and the same values in registers
``16'h0101`` to ``16'h0103``. The replay count (``16'h0104``), the cycle in
which each record leaves, and with it the order in which records of
different feeds share a link, can differ.

Descriptors and templates
-------------------------

Each partition holds 256 descriptors of 32 bits. Template ``t`` is
descriptors ``32t`` to ``32t+31``; field ``i`` uses descriptor ``32t+i``. A
template's length is the position, plus one, of the latest descriptor write
to that template with ``last`` set. A write with ``last`` clear leaves the
length as it is. Like the descriptors, the lengths keep their values through
a core reset and are undefined after power-up until the template is written.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - op
     - Operator, as above
   * - 3:2
     - type
     - Field type, as above
   * - 13:4
     - key
     - Dictionary key
   * - 15:14
     - slot
     - 0 record slot A, 1 slot B, 2 slot C (low 32 bits), 3 not recorded
   * - 16
     - last
     - Last field of the template
   * - 31:17
     -
     - Stored and read back, otherwise unused

A field's value goes to its record slot; a later field of the same message
overwrites an earlier one. Slots that no field writes are zero.

Records
-------

.. list-table:: Partition record ``rec_data[189:0]``
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 189
     - last
     - Last record of its packet
   * - 188
     - error
     - Format error, or a packet without decodable messages
   * - 187:186
     - code
     - 0 format, 1 dropped, 2 oversize, 3 empty
   * - 185:183
     - template
     - Template ID, bits 2:0
   * - 182:174
     - index
     - Message number within its packet, from 0, modulo 512
   * - 173:160
     - length
     - ``L`` of the message
   * - 159:96
     - slot A
     -
   * - 95:32
     - slot B
     -
   * - 31:0
     - slot C
     -

An error record for a packet (codes 1, 2 and 3) has ``last`` and ``error``
set, its code, and zeros elsewhere. Its packet decodes no message.

.. list-table:: Link record ``recN_data[255:0]``
   :header-rows: 1

   * - Bits
     - Meaning
   * - 255:192
     - Receive time: ``time_now`` as registered in the cycle when the packet's ``pkt_start`` reached the cluster
   * - 191:190
     - Feed number within the link (feed ``4N+f`` gives ``f``)
   * - 189:0
     - The partition's record

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``, ``clk_mac``, ``clk_ring``
     - in
     -
     - south
     - Clocks
   * - ``rst_core_n``, ``rst_mac_n``, ``rst_ring_n``
     - in
     - async
     - south
     - Resets, active low, asserted asynchronously, released synchronously inside
   * - ``rx_tvalid``, ``rx_tdata[63:0]``, ``rx_tkeep[7:0]``, ``rx_tlast``, ``rx_tuser``
     - in
     - ``clk_mac``
     - south
     - AXI4-Stream ingress
   * - ``rx_tready``
     - out
     - ``clk_mac``
     - south
     - Beat taken when ``rx_tvalid`` and ``rx_tready`` are high at a rising edge
   * - ``pkt_start``
     - out
     - ``clk_core``
     - north
     - One-cycle pulse for each packet
   * - ``rec_valid``, ``rec_data[189:0]``
     - out
     - ``clk_core``
     - north
     - One record in each cycle with ``rec_valid`` high
   * - ``rec_credit``
     - in
     - ``clk_core``
     - north
     - One credit in each cycle with ``rec_credit`` high
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``clk_ring``
     - west
     - Register ring from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``clk_ring``
     - east
     - Register ring to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - shift
     - south
     - Test controls; both low in functional mode
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - shift
     - south
     - Chains 0 to 7 on ``clk_core``, 8 on ``clk_mac``, 9 on ``clk_ring``

The partition starts with no credit. It sends a record only while it holds a
credit, and each record spends one. The receiver grants its buffer depth
after reset as credit pulses, and one more for each record it frees. At most
15 credits may be outstanding.

Every input and output except clocks, resets and test ports is registered
next to its pin, apart from ``rx_tready``, which is a register ANDed with the
two reset synchronizers of the MAC clock domain.

Ingress flow control
--------------------

``rx_tready`` is high when the write side can take a beat. It is low while
``rst_mac_n`` or ``rst_core_n`` is asserted, from the first instant of the
assertion, and stays low after a core reset until the dictionary sweep has
ended. It is also low when the buffer has no free word, or at the first beat
of a packet when six packets are already in flight. A packet is in flight
from its first beat until its last record has left on ``rec_valid``. The
write side keeps room for a first beat two beats ahead, so ``rx_tready`` can
also be low for a beat inside a packet when, with that packet, six packets
are in flight as the write side counts them. That count lags the last record
by a few MAC cycles. The source must hold a beat, as AXI4-Stream requires,
until it is taken.

A packet is decoded only after its last beat has been taken (store and
forward). Packets of one feed are decoded and recorded in arrival order.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - clocks, resets
     - in
     -
     - south
     - As the partition
   * - ``rx_tvalid[7:0]``, ``rx_tdata[511:0]``, ``rx_tkeep[63:0]``, ``rx_tlast[7:0]``, ``rx_tuser[7:0]``, ``rx_tready[7:0]``
     - in, out
     - ``clk_mac``
     - south
     - Feed ``f`` uses bit ``f`` and bits ``64f+63:64f`` and ``8f+7:8f``
   * - ``time_now[63:0]``
     - in
     - ``clk_core``
     - east
     - Time bus, registered at the pin
   * - ``rec0_valid``, ``rec0_data[255:0]``, ``rec0_credit``
     - out, out, in
     - ``clk_core``
     - north
     - Link 0, feeds 0 to 3
   * - ``rec1_valid``, ``rec1_data[255:0]``, ``rec1_credit``
     - out, out, in
     - ``clk_core``
     - north
     - Link 1, feeds 4 to 7
   * - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``
     - in, out
     - ``clk_ring``
     - east
     - Register ring; it enters and leaves the cluster at the east edge
   * - ``scan_en``, ``test_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     - shift
     - south
     - Chains 0 to 9 run through the eight partitions in order; 10 and 11 hold the top's ``clk_core`` registers, 12 its ``clk_ring`` registers

The links follow the partition's credit rule: each starts with no credit,
the order-book block grants its buffer depth after reset, and at most 15
credits may be outstanding on a link. A credit pulse counts when it is high
at the fourth rising ``clk_core`` edge after ``rst_core_n`` rises or at a
later one. A pulse at an earlier edge can be lost, and the link is then one
credit short until its next core reset. A record launched at the last
``clk_core`` edge before ``rst_core_n`` falls is still valid at the next
edge, and the receiver may take it or not.

Link order
----------

Feeds 0 to 3 always use link 0 and feeds 4 to 7 link 1, so the records of
one feed leave in order on one link, and their receive times never fall.
Among the feeds of a link that have a record ready at the top, the one with
the oldest receive time sends first, and the lower feed on equal times. The
merge does not wait for a feed that has no record ready, so a record can
leave ahead of an older packet of another feed that is still being received
or decoded. For example, a 2,048-byte packet on feed 0 that starts at time
100 gives its first record at least 768 cycles later, and a 14-byte packet
that starts on feed 1 at time 110 gives its record well before that: the
record of time 110 leaves first. The order-book block must therefore not
assume that times rise across feeds. The two links are independent:
withholding credits on one never stops the other.

Register ring
-------------

The ring carries frames of eight bytes, one byte a ring cycle on
``ring_in_data`` with ``ring_in_frame`` high for all eight. Frames may follow
each other without a gap. Each node passes the ring through two register
stages, one at its input pins and one at its output pins.

After ``rst_ring_n`` rises the master must keep ``ring_in_frame`` low for at
least four ring cycles (the first four rising edges of ``clk_ring``). A
node's reset synchronizer holds it in reset for two or three edges after the
release, and the node then counts bytes only after it has seen
``ring_in_frame`` low at an edge out of reset. A frame that starts earlier is
dropped, together with any frame that follows it without a gap.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Hop count
   * - 1
     - Opcode: bits 1:0 operation (0 none, 1 write, 2 read, 3 fetch), bit 4 broadcast, bit 5 missed, bit 6 valid, bit 7 done
   * - 2, 3
     - Address, high byte first
   * - 4 to 7
     - Data, most significant byte first

Each node passes the hop count on less one, modulo 256, so a frame sent with
hop count 0 comes back with ``8'hF7``. The node that receives hop
count 0 is addressed. The cluster's own node is first (hop 0), then
``u_feed0`` to ``u_feed7`` (hops 1 to 8). A broadcast write addresses every
partition whatever the hop count, and the cluster's node passes it on
unchanged but for the hop count.

An addressed node that can take the frame sets ``done`` and carries it out.
It takes every frame addressed to it, also frames that follow without a gap,
and cannot take one only while its core clock domain is in reset or sweeping
the dictionary. The cluster's node, which has no sweep, takes frames from
the eighth ``clk_core`` edge after its core reset has ended. A node that cannot take a frame passes it on with
``done`` as it came, and a partition that cannot take a broadcast write sets
``missed``. Taking frames back to back needs ``clk_core`` to run at more than
twice the frequency of ``clk_ring`` (Specification, Ring node). The ring
master repeats a unicast frame that comes back without ``done``, and a
broadcast that comes back with ``missed``. A repeated broadcast write is
harmless.

A write takes effect in the core clock domain a few ring cycles later. A read
fetches the register into the node, and a later fetch frame returns it in
bytes 4 to 7 with ``valid`` set, after which ``valid`` is cleared in the
node. A new read withdraws a result that was not fetched, so a fetch returns
only the latest read's result. A fetch that finds no completed read returns
``valid`` clear and data zero, and so does one that comes before the latest
read has completed. An access that is still in progress when the core domain
enters reset is dropped: a write taken just before a core reset either takes
effect or not, and the master must check or repeat it.

.. list-table:: Partition registers
   :header-rows: 1

   * - Address
     - Access
     - Content
   * - ``16'h0000`` to ``16'h00FF``
     - read, write
     - Descriptors; a write goes to all engines' copies, a read returns engine 0's
   * - ``16'h0100``
     - read
     - ``32'h4D44_0000`` plus the number of engines
   * - ``16'h0101``
     - read
     - Packets whose last record has left
   * - ``16'h0102``
     - read
     - Records sent
   * - ``16'h0103``
     - read
     - Records sent with ``error`` set, format errors included
   * - ``16'h0104``
     - read
     - Replays
   * - others
     - read
     - Zero; writes are ignored

.. list-table:: Cluster registers
   :header-rows: 1

   * - Address
     - Access
     - Content
   * - ``16'h0000``
     - read
     - ``32'h4D43_0008``
   * - ``16'h0001``
     - read
     - Records sent on link 0
   * - ``16'h0002``
     - read
     - Records sent on link 1
   * - others
     - read
     - Zero; writes are ignored

Counters wrap at 32 bits and are cleared by the core reset. A descriptor
write while the feed carries traffic takes effect from some field on; which
field is free, so templates are changed only while their feed is idle.

Resets
------

Each clock domain can be reset alone. No port takes a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears every message in flight, the record queues, the credits, the counters and, at the cluster, the stamp queues, record FIFOs and merges. Keeps the descriptors. Then writes zero to all 1,024 keys in 256 cycles (the sweep). Until the sweep ends, ``rx_tready`` is low, no record is sent and a partition's ring node takes no frame. If a packet was open on the ingress when the reset asserted, its remaining beats are taken and discarded up to and including ``rx_tlast`` after the sweep; otherwise the next beat starts a new packet. No error record is sent for the packet that the reset cut.
   * - ``rst_mac_n``
     - Holds ``rx_tready`` low. Ends the open packet, if any, as dropped, so it still gives one error record. Leaves the buffer, the packets already received and the decoding alone. The next beat after the reset starts a new packet.
   * - ``rst_ring_n``
     - Drops the frame in progress and any access not yet handed to the core domain.

A core reset is assumed to come with the whole cluster's ``rst_core_n``, so
stamps and packets stay paired. A partition comes out of reset with no
credit and the cluster's record FIFOs grant theirs after reset.

Scan and test
-------------

With ``test_mode`` high, the reset synchronizers pass their reset inputs
straight through, and every register but the synchronizers' own two stages
is on a scan chain. Chain lengths and polarities are listed in the
Specification (Clocks, resets and test). ``scan_en`` high
shifts the chains at up to 100 MHz; every clock then runs at 10 ns.
``scan_out`` is low in the RTL and driven once the chains are stitched.
