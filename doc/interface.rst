Yttrialite-TSO interface
========================

This document gives what is seen at the ports of ``tso_top`` and of the
partition ``tso_port``, the packet and report formats, the one top
register, and the rules the host must keep. A bench can be written from it
alone. Byte ``k`` of a bus always lies in bits ``[8k+7:8k]``. Multi-byte
header fields are big-endian (network order) within the frame. Every
valid/ready interface transfers one word in each clock cycle in which both
``valid`` and ``ready`` are 1 at the rising edge. Once raised, ``valid`` and
its data stay unchanged until the transfer, except when a reset begins
(see `Resets`_).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 1.0 GHz
   * - ``ref_clk``
     - in
     - 1
     -
     - 156.25 MHz Ethernet reference, PLL input
   * - ``test_clk``
     - in
     - 1
     -
     - 100 MHz scan clock, used only when ``test_mode`` is 1
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset request, active low
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - reference-domain reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 128
     - fabric
     - descriptors and configuration packets
   * - ``cpl_valid``, ``cpl_tag``, ``cpl_data``, ``cpl_poison``
     - in
     - 1, 7, 512, 1
     - fabric
     - host read completions, one 64-byte block a beat, no ready
   * - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_data``
     - out, in, out
     - 1, 1, 96
     - fabric
     - host read requests, one 64-byte block each
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - out, in, out
     - 1, 1, 64
     - fabric
     - send reports and error reports
   * - ``txN_valid``, ``txN_ready``, ``txN_data``, ``txN_bytes``,
       ``txN_start``, ``txN_end``, ``txN_error`` (N = 0 to 3)
     - out, in, out, out, out, out, out
     - 1, 1, 128, 5, 1, 1, 1
     - core
     - frame stream of port N
   * - ``macN_clk`` (N = 0 to 3)
     - out
     - 1
     - core
     - core clock forwarded to the MAC of port N
   * - ``macN_rst_n`` (N = 0 to 3)
     - out
     - 1
     - core
     - reset to the MAC of port N, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects scan shift; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - test
     - scan enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - test
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

The core clock (1.171875 GHz, 853 ps) is made inside the block by the PLL
from ``ref_clk``. The three input clocks are asynchronous to each other and
to the core clock. The frame ports are timed to the core clock, which each
MAC receives on ``macN_clk``. ``macN_clk`` is taken from the core clock tree
at the same insertion delay as the frame port registers, so a MAC samples
``txN_*`` and drives ``txN_ready`` on its rising edge.

Packets on ``desc_data``
------------------------

Every packet starts with a command beat. Bits ``[127:124]`` give its type,
``[123:122]`` the port and ``[121:116]`` the queue. Bits ``[79:64]`` are a
host cookie, which comes back in every report that the packet causes.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats
     - handled by
   * - 1
     - send descriptor
     - 1
     - partition of its port
   * - 2
     - queue setup
     - 1
     - partition of its port
   * - 3
     - template write
     - 9 (command and 8 data beats)
     - partition of its port
   * - 4
     - register write
     - 1
     - top
   * - 0, 5 to 15
     - unknown
     - 1
     - partition of its port, answered with error ``BAD_TYPE``

The top passes every packet except a register write, beats in order, to
the partition named by its port field. Beats enter a two-beat buffer and
leave it in order, each to its port's descriptor FIFO. A beat whose port
FIFO is full waits in the buffer and holds the beats behind it, whatever
their port, and ``desc_ready`` falls once two beats wait. Beats already in
a port's FIFO wait for that port alone.

Send descriptor (type 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - legal values
   * - ``[115:102]``
     - ``mss``, bytes of payload per segment
     - at least 64, and ``mss + header_length`` at most 8,192
   * - ``[101:85]``
     - ``length``, bytes of payload in the send
     - 1 to 65,536
   * - ``[84:80]``
     - reserved, ignored
     -
   * - ``[79:64]``
     - ``cookie``
     - any
   * - ``[63:0]``
     - ``address``, host byte address of the first payload byte
     - any alignment

Queue setup (type 2):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[115:112]``
     - ``weight``
     - turns per round, minus one (0 to 15 gives 1 to 16)
   * - ``[111:104]``
     - ``header_length``
     - bytes of header template used, 14 to 128
   * - ``[103:97]``
     - ``l3_offset``
     - byte offset of the IP header in the template
   * - ``[96:90]``
     - ``l4_offset``
     - byte offset of the TCP or UDP header in the template
   * - ``[89]``
     - ``ipv6``
     - 0 IPv4, 1 IPv6
   * - ``[88]``
     - ``udp``
     - 0 TCP, 1 UDP

The partition does not check the geometry. For the frames below to be
correct the host keeps ``l3_offset + 20 <= l4_offset`` (IPv4) or
``l3_offset + 40 <= l4_offset`` (IPv6, no extension headers), and
``l4_offset + 20 <= header_length`` (TCP) or ``l4_offset + 8 <=
header_length`` (UDP). Outside these the header fields are not specified,
while frame lengths, the report and other queues and ports are as above.

Template write (type 3): the command beat is followed by exactly eight data
beats. Data beat ``i`` holds template bytes ``16i`` to ``16i+15``. The
template is the first frame's header as the host would build it, with the
initial IPv4 identification and TCP sequence number in place. Its length,
total length and checksum fields are ignored and rewritten. The top steers
all nine beats to the same port.

Register write (type 4): bits ``[115:108]`` give the register address and
``[31:0]`` the value. A write to an unused address is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset value
   * - 0x00
     - ``PLL_CFG``
     - ``[7:0]`` feedback divider, ``[11:8]`` reference divider
     - 15, 2

The PLL runs at ``156.25 MHz * feedback / reference``. The reset value gives
1.171875 GHz. Values other than the reset value are for test only, since
timing is closed at 853 ps alone. Both dividers must be nonzero, and a test
value must keep the core clock at or above the fabric clock (feedback /
reference at least 6.4), since completions have no ready and the core takes
one completion notice a cycle. With a zero divider (feedback 0 or reference
0) the PLL never locks, the core stays in reset and ``desc_ready`` stays 0.
The block then recovers only through ``fabric_rst_n``, which sets
``PLL_CFG`` back to 15, 2, followed by ``ref_rst_n``, which makes the PLL
fetch it.

The PLL runs with the dividers that it fetched from ``PLL_CFG`` at its last
start. Every write to ``PLL_CFG`` writes the register, and its bits
``[11:0]`` are compared with those dividers.

* A write that differs from the dividers is a PLL settings load. It resets
  the core (see `Resets`_) and relocks the PLL with the new dividers, as
  every ``PLL_CFG`` write did in release 1.0. A ``RESET`` report follows,
  and the host writes each queue's setup and template again (host rule 2).
* A write equal to the dividers loads nothing. There is no core reset and
  no report, ``desc_ready`` does not fall for it, and sends on every port
  go on.

A register write never waits on a port FIFO. It waits only behind an
earlier beat that does, which the host sees as ``desc_ready`` at 0. A
``PLL_CFG`` write taken at fabric edge A with nothing ahead of it is decided
at A+1. A loading write then closes the fabric side. Beats taken at A+1 and
A+2 are lost, as in release 1.0, and ``desc_ready`` is 0 after A+2 until the
``RESET`` report has been taken.

The host tells the two outcomes apart by ``desc_ready``. After a
``PLL_CFG`` write it offers no beat at the next two fabric edges at which
``desc_ready`` is 1. If ``desc_ready`` is 0 after the second of them, the
write loads and a ``RESET`` report follows. If it is 1, the write was
ignored. These two edges are A+1 and A+2, unless the write waits behind a
beat for a full port FIFO, which shows as ``desc_ready`` at 0 at A+1.

There are no register reads. The PLL's frequency can be seen as the period
of ``macN_clk``, which is 6.4 ns x reference / feedback. What each reset does
to the register and to the dividers is given in `Resets`_. In the table
below D is the dividers that the PLL runs with, X and Y are other values,
and T is a test value.

.. list-table::
   :header-rows: 1

   * - case
     - outcome at the ports
   * - D, written while sends run on all four ports
     - Ignored. No report, ``desc_ready`` does not fall for the write, and
       every send completes.
   * - X
     - Loads. One ``RESET`` report, and the PLL runs X.
   * - X, then X again at A+1 or A+2
     - The first loads and the second is lost. One ``RESET`` report, and
       the PLL runs X.
   * - X, then X again after the ``RESET`` report
     - The first loads and the second is ignored.
   * - X at A, then Y at A+1
     - X loads and Y is lost. The PLL runs X.
   * - D at A, then Y at A+1
     - D is ignored, and Y is decided at A+2 and loads.
   * - ``fabric_rst_n`` alone while the PLL runs T, then 15, 2
     - The reset sets the register to 15, 2 and leaves the PLL at T. The
       write differs from T, so it loads and the PLL runs 15, 2.
   * - ``fabric_rst_n`` alone while the PLL runs T, then T
     - Ignored. The register holds T again, so a later ``ref_rst_n`` keeps
       the PLL at T.
   * - ``fabric_rst_n`` alone while the PLL runs T, then ``ref_rst_n`` with
       no write between
     - The PLL fetches 15, 2 and runs it.
   * - ``ref_rst_n`` alone, then D
     - The reset makes the PLL fetch the register, which holds D. The write
       is ignored.
   * - power-up, then 15, 2
     - Ignored, since the PLL already runs 15, 2.

Host rules
----------

1. A queue runs one send at a time. The host posts a queue's next
   descriptor, setup or template only after that queue's report.
2. After every core reset (a report with code ``RESET``) the host writes
   each queue's setup and template again before its next descriptor. A
   descriptor to a queue without both since the last core reset is
   answered with ``NO_SETUP``.
3. Every completion answers one request of the same tag, once. A tag is
   not completed before it was requested.
4. The host takes reports. A report that is not taken holds the reports
   behind it, and after a core reset holds ``desc_ready`` at 0. It may
   also hold a port's next frame, but never a frame that has started.

A descriptor, setup or template to a queue with a send in progress
breaks rule 1 and is dropped with an error report (``BUSY``). Ports and
other queues keep moving in every case.

Read requests and completions
-----------------------------

``rdreq_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[57:0]``
     - block number (host byte address divided by 64)
   * - ``[64:58]``
     - tag
   * - ``[66:65]``
     - port that asked for the block
   * - ``[72:67]``
     - queue that asked for the block
   * - ``[95:73]``
     - reserved, 0

A tag is in use from its request until the core has read its slot. At most
128 tags are in use. A port may hold at most 56 tags while any other port
has blocks waiting for a tag or holds one itself. Every port keeps 8 tags
that no other port can take. A port that holds 8 or more gets another only
while the tags in use, with a port below 8 counted as 8, are fewer than 128.
Alone, a port may hold up to 104, and a port that starts gets its 8 without
waiting for another port to free a tag. Which free tag is given is not
specified. The host answers each request with one completion beat
(``cpl_tag``, ``cpl_data`` with block byte ``k`` in ``[8k+7:8k]``,
``cpl_poison`` for the whole block), in any order and at any time after the
request. A 64 KB send meets its cycle target while the other ports are idle
and the host answers every request at the same latency (request transfer to
completion beat), up to 300 ns. Where the latencies differ, the count also
holds the wait from the first completion to the last completion of the
first segment. With every port busy, the 128 tags carry the four ports at
the MAC rate only while a tag lives up to about 164 ns (Yttrialite-TSO
specification, section Tags and host latency).

Frames
------

A send of ``length`` bytes at ``mss`` makes ``n = ceil(length / mss)``
segments. Segment ``i`` (from 0) carries payload bytes ``i*mss`` to
``min((i+1)*mss, length) - 1`` of the send, read from ``address + i*mss``
onward. Its payload length is ``P_i``. Its frame is the first
``header_length`` bytes of the template, rewritten as below, followed by
the segment's payload.

Frame words leave on ``txN_data`` with byte 0 of the frame in byte 0 of the
first word. ``txN_start`` marks the first word and ``txN_end`` the last.
``txN_bytes`` gives the valid bytes of a word (16 on every word but the
last, 1 to 16 on the last, always counted from byte 0). Bytes above the
count are not specified. Once a frame's first word has been transferred,
``txN_valid`` stays 1 until its last word has been transferred, so the
frame leaves at one word a cycle while ``txN_ready`` is 1. A frame may
wait before its first word. Frames of one queue leave in segment order and
are never interleaved word by word with other frames. ``txN_error`` is 0 on
every frame this design sends, since a poisoned segment is dropped before
its first word. It is reserved for a frame that must be discarded.

Rewrites for segment ``i`` of ``n``, with ``H = header_length``,
``L3 = l3_offset`` and ``L4 = l4_offset``:

.. list-table::
   :header-rows: 1

   * - header
     - field (template bytes)
     - value
   * - IPv4
     - total length (``L3+2``, ``L3+3``)
     - ``H - L3 + P_i``
   * - IPv4
     - identification (``L3+4``, ``L3+5``)
     - template value ``+ i``, modulo 2^16
   * - IPv4
     - header checksum (``L3+10``, ``L3+11``)
     - ones' complement of the ones' complement sum of the 16-bit words
       from ``L3`` to ``L4-1``, with this field as 0. An odd last byte is
       summed as the high byte of a word whose low byte is 0
   * - IPv6
     - payload length (``L3+4``, ``L3+5``)
     - ``H - L3 - 40 + P_i``
   * - TCP
     - sequence number (``L4+4`` to ``L4+7``)
     - template value ``+ i*mss``, modulo 2^32
   * - TCP
     - flags (``L4+13``)
     - FIN (bit 0) and PSH (bit 3) kept only in the last segment, CWR
       (bit 7) kept only in the first, other bits unchanged
   * - TCP
     - checksum (``L4+16``, ``L4+17``)
     - ones' complement of the sum of the pseudo-header, bytes ``L4`` to
       ``H-1`` with this field as 0, and the payload
   * - UDP
     - length (``L4+4``, ``L4+5``)
     - ``H - L4 + P_i``
   * - UDP
     - checksum (``L4+6``, ``L4+7``)
     - as for TCP, and 0xFFFF where the result is 0

The pseudo-header is, for IPv4, the source and destination addresses
(``L3+12`` to ``L3+19``), a zero byte, the protocol (6 for TCP, 17 for
UDP, from the setup's ``udp`` bit) and the L4 length ``H - L4 + P_i`` as 16
bits. For IPv6 it is the addresses (``L3+8`` to ``L3+39``), the L4 length as
32 bits and the next header (6 or 17) as 32 bits. An odd byte at the end of
the payload is summed as the high byte of a word whose low byte is 0. All
other template bytes are sent as written.

Poison: a segment is dropped whole when any 64-byte host block holding one
of its payload bytes was completed with ``cpl_poison`` 1. A block shared by
two segments drops both. A dropped segment sends nothing, uses no
sequence number or identification of its own (the next segment keeps
``i``), and does not delay other queues.

Scheduling
----------

Each partition serves its queues by weighted round-robin with one segment
as a turn. A queue is eligible while it has a send with segments left. The
pointer stays on a queue for up to ``weight + 1`` consecutive turns and
then moves to the next eligible queue in increasing order, wrapping. A
queue that runs out of segments passes the pointer on at once. The next
queue is chosen first, and its segment then waits for room in the segment
buffer. Over a round in which every queue stays eligible, queue ``q``
sends exactly ``weight_q + 1`` segments. Shares are therefore counted in
segments, not bytes. The bench checks frame order within each queue and
the shares over whole rounds, and the interleaving between queues is
otherwise not checked.

Reports
-------

``rpt_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:60]``
     - code
   * - ``[59:58]``
     - port
   * - ``[57:52]``
     - queue
   * - ``[51:40]``
     - segments sent
   * - ``[39:28]``
     - first dropped segment, 0xFFF for none
   * - ``[27:16]``
     - segments dropped
   * - ``[15:0]``
     - cookie of the packet (bits ``[79:64]`` of its command beat)

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - ``DONE``
     - a send ended: its last segment left or was dropped. It comes after
       the last word of every frame of the send has been transferred
   * - 1
     - ``BUSY``
     - descriptor, setup or template to a queue with a send in progress
   * - 2
     - ``BAD_MSS``
     - ``mss`` below 64, or ``mss + header_length`` above 8,192, where a
       queue without a setup counts as ``header_length`` 0
   * - 3
     - ``BAD_LENGTH``
     - ``length`` 0 or above 65,536
   * - 4
     - ``NO_SETUP``
     - descriptor to a queue without setup and template since the last
       core reset
   * - 5
     - ``BAD_QUEUE``
     - setup or template to a queue not below ``NUM_QUEUES``
   * - 6
     - ``BAD_TYPE``
     - unknown packet type
   * - 7
     - ``RESET``
     - a core reset ended; every earlier send is lost

Error reports carry segments sent 0, first dropped 0xFFF and segments
dropped 0. A ``RESET`` report has every field 0 except its code. Checks are
made in the order of the codes above (``BUSY`` first). ``DONE`` reports of
one queue leave in the order of its sends. An error report leaves when its
packet is refused, so a ``BUSY`` report comes before the ``DONE`` of the
send that was running. Reports of different queues and ports are merged in
an order that is not specified.

Resets
------

All reset inputs are active low and asynchronous. The core logic is reset
by one core reset, which has these causes: ``core_rst_n`` low,
``fabric_rst_n`` low, ``ref_rst_n`` low, PLL lock low, and a PLL settings
load (a ``PLL_CFG`` write that differs from the dividers the PLL runs with).

.. list-table::
   :header-rows: 1

   * - input
     - minimum low time
   * - ``fabric_rst_n``
     - 16 fabric cycles (16 ns)
   * - ``core_rst_n``
     - 16 fabric cycles (16 ns)
   * - ``ref_rst_n``
     - 8 reference cycles (51.2 ns)

A core reset runs as follows.

1. The cause is registered in the fabric domain at the first fabric edge
   after a reset input falls (``ref_rst_n`` as the others) and at most
   three edges after lock falls. A settings load is decided at the edge
   after its write is taken (A+1 in `Packets on desc_data`_). At the next
   fabric edge ``desc_ready``, ``rdreq_valid``
   and ``rpt_valid`` fall, even in the middle of an offered transfer, and
   the fabric halves of every crossing FIFO stop, with their pointers
   held. With ``fabric_rst_n`` this happens at once. A cause that arises
   while a core reset is ending starts the sequence again from here.
2. Only then is the core reset asserted. Every ``macN_rst_n`` falls at
   once, and the core registers, every ``txN_valid`` among them, are
   cleared within 4 core clock edges. Both halves of every crossing FIFO
   are cleared by the core reset, so neither half can read a pointer of
   the other that went back to zero. After a loss of lock the core
   clock is stopped, so ``txN_valid`` falls at the first edges after
   relock, while ``macN_rst_n`` is already 0. A frame in progress is cut
   without ``txN_end``, and the MAC ends it as it handles its own reset.
3. While the core is in reset, completions still write their slot and are
   counted, and post no notice. Sends accepted earlier are lost, and a
   packet cut by the reset (a template with some data beats taken, for
   example) is lost whole.
4. The core reset ends when every cause is gone, lock is 1 and every
   requested block has completed. ``macN_rst_n`` then rise, and the fabric
   side opens.
5. The fabric side offers one ``RESET`` report on ``rpt_*``.
   ``desc_ready`` stays 0 until that report has been taken, and the first
   beat taken after it starts a packet.

``ref_rst_n`` and a PLL settings load first reset the core as above, then
the PLL controller, whose outputs change only at ``ref_clk`` edges. The PLL
relocks, taking up to 32 reference cycles. Loss of lock stops the core
clock at once and starts a core reset. ``fabric_rst_n`` also clears the
fabric logic and the outstanding count, since the host is reset with it.

``PLL_CFG`` is a fabric register, and the dividers that the PLL runs with
are held in the reference domain. Each reset acts on them as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - ``PLL_CFG``
     - dividers the PLL runs with
   * - ``fabric_rst_n`` alone
     - 15, 2
     - unchanged
   * - ``ref_rst_n``
     - unchanged
     - fetched from ``PLL_CFG``, then the PLL relocks
   * - ``core_rst_n``
     - unchanged
     - unchanged
   * - loss of lock
     - unchanged
     - unchanged, and the PLL relocks with them
   * - power-up, all three resets asserted
     - 15, 2
     - 15, 2

All three resets must be asserted together at power-up. A fabric reset alone
can leave ``PLL_CFG`` different from the dividers, and a later ``ref_rst_n``
would then move the PLL to the register's value. A driver therefore writes
``PLL_CFG`` after every fabric reset, with the dividers it wants the PLL to
run with. That write loads only where the PLL runs with other dividers.

Resets of the partition
-----------------------

The partition's ``rst_n`` is the core reset, asserted and released by the
top. It clears every queue's state, including the setup and template
valid bits, and the partition raises ``desc_ready`` once its own reset
synchronizer has released. The outputs ``desc_ready``, ``rdreq_valid``,
``rpt_valid`` and ``lane_credit`` fall by the second core edge after
``rst_n`` falls, and ``tx_valid`` within three.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - who meets there
     - outcome
   * - tags
     - four ports' block runs
     - one tag a cycle, ports served round-robin, caps and reserved tags as
       above
   * - reorder slots
     - completions and core reads
     - slot = tag; a slot is read only after its notice, and its tag is
       freed after the last word is read
   * - bank pairs 0 to 3
     - four port sequencers
     - one port per pair a cycle, round-robin, pointer moves past the
       winner in the same cycle
   * - status RAM read port
     - four port sequencers
     - one read a cycle, round-robin
   * - segment buffer banks
     - aligner write and frame read
     - on one bank in one cycle the read wins and the word waits in a
       one-word buffer
   * - queue context RAM
     - intake and scheduler
     - intake wins the cycle, the scheduler retries
   * - template RAMs
     - template writes and header reads
     - a header read for a frame being sent wins, and the template beat
       waits in the partition, at most eight core cycles a frame. Otherwise
       the write wins the cycle. A template is never written while its
       queue is busy
   * - report stream of a partition
     - intake errors and send reports
     - in the order they arise; order between queues not specified
   * - top report FIFO
     - four partitions
     - round-robin; order between ports not specified

Partition ports (``tso_port``)
------------------------------

The partition runs on one clock, the core clock on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, core reset (active low)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 128
     - packets of this port, beats as on ``desc_data``
   * - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_data``
     - out, in, out
     - 1, 1, 72
     - block run: ``[57:0]`` first block number, ``[65:58]`` block count
       (1 to 255), ``[71:66]`` queue
   * - ``lane_valid``, ``lane_data``, ``lane_poison``, ``lane_last``
     - in
     - 1, 128, 1, 1
     - block words in run order, four a block, no ready; ``lane_poison``
       on every word of a poisoned block, ``lane_last`` on word 3
   * - ``lane_credit``
     - out
     - 1
     - one pulse for each word that leaves the input FIFO; the top starts
       with 12 credits. The words of a segment's last block that follow its
       payload leave only when the next segment starts, so an idle
       partition can hold up to three credits
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - out, in, out
     - 1, 1, 64
     - reports, format as above; the port field holds the port bits of the
       packet's command beat
   * - ``tx_valid``, ``tx_ready``, ``tx_data``, ``tx_bytes``,
       ``tx_start``, ``tx_end``, ``tx_error``
     - out, in, out, out, out, out, out
     - 1, 1, 128, 5, 1, 1, 1
     - frame stream, as ``txN_*``

Lane word ``j`` of a block carries block bytes ``16j`` to ``16j+15``. The
partition never has more than 12 words in flight to it, and the top
delivers a port's blocks in the order its runs asked for them.
