Yttrialite-TSO specification
============================

Yttrialite-TSO is the transmit segmentation offload of a four-port 100GbE
NIC. The host posts a send descriptor that names a queue, a payload address
and length, and an MSS. The block fetches the payload from host memory in
64-byte blocks, cuts it into segments of at most MSS bytes, puts a rewritten
copy of the queue's header template in front of each, and hands the frames
to the port's MAC with correct lengths, IP IDs, sequence numbers, flags and
checksums. A segment that touches a poisoned block is dropped whole, the
segments after it keep their own sequence numbers, and the host gets one
report per send. No queue ever waits on another queue's poison.

What is seen at the ports and registers is specified in Yttrialite-TSO
interface. This document gives the design behind it and derives its main
sizes and margins. Figures marked as estimates rest on average cell areas,
typical wire delays or the abstract SRAM models, and are replaced by measured
figures once the layout exists.

Levels
------

The design has two levels. The top, ``tso_top``, fetches and reorders the
payload and spreads it over four 128-bit lanes. Each lane feeds one hardened
partition, ``tso_port``, which is placed four times (``u_port0`` to
``u_port3``, one per port). A partition schedules its queues, buffers each
segment until its checksum is summed, rewrites the header and emits one
128-bit word per core cycle.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
   * - top
     - ``tso_top``
     - 1
     - 16,000 cells, 9 SRAMs, the PLL
   * - partition
     - ``tso_port``
     - 4
     - 23,000 cells, 7 SRAMs each

The whole block is then about 108,000 cells, 37 SRAMs and one PLL as placed.

The parameter ``NUM_QUEUES`` gives the queues of each partition. We plan 64
and accept 32 to 64. It is set once, at the first synthesis, to the value
that lands nearest 23,000 cells a partition and 108,000 in all, and stays
fixed afterwards. It sizes the scheduler, the per-queue state bits and the
range behind ``BAD_QUEUE``. The context and template RAMs keep their 64
entries whatever its value.

At the first synthesis with the flow's settings (slow corner, full adder
barred), 64 queues gave 25,905 cells a partition and 32 gave 25,490. Most of
a queue's state lives in the context RAM, so the queue count moves the size
by only 1.6%, far less than the plan expected, and neither value comes near
23,000. We keep the planned 64, since halving the queues would cost the
host half its queues for 415 cells. The whole block then synthesizes to
about 4 x 25,900 + 22,000 = 125,600 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty, setup and hold
     - mode
   * - ``clk_core``
     - PLL output ``u_pll/clk_out``, then the lock gate and the test mux
     - 853 ps
     - 30 ps, 10 ps
     - func
   * - ``clk_fabric``
     - port ``fabric_clk``
     - 1,000 ps
     - 30 ps, 10 ps
     - func
   * - ``clk_ref``
     - port ``ref_clk``
     - 6,400 ps
     - 200 ps, 10 ps
     - func
   * - ``clk_test``
     - port ``test_clk``, at all roots
     - 10,000 ps
     - 200 ps, 10 ps
     - shift
   * - ``macN_clk``
     - generated on each port ``macN_clk`` from ``clk_core``
     - 853 ps
     - as ``clk_core``
     - func

The PLL (``core_pll``) makes the core clock from the 156.25 MHz Ethernet
reference. With the reset value of ``PLL_CFG`` it runs at 156.25 MHz x 15 / 2
= 1.171875 GHz. That is 1.5 times the word rate of 100GbE on a 128-bit bus
(100 Gb/s / 128 = 781.25 MHz), so a partition can run ahead of its MAC and
refill its frame stream after a gap. Timing is closed at 853 ps only.

Inside ``u_clkrst`` the PLL output passes a clock gate whose enable is lock,
taken through a reset synchronizer on the PLL output, and then the test mux,
which selects ``test_clk`` when ``test_mode`` is 1. The synchronizer drops
the enable at once when lock falls and raises it only at an edge of the clock
it gates, so the core does not run on a clock that is out of lock. In shift
``test_mode`` forces the gate open.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - what else holds
   * - ``func``
     - 0
     - 0
     - core from the PLL, fabric and reference from their ports
     - ``scan_out`` is held at 0
   * - ``shift``
     - 1
     - 1
     - ``test_clk`` at the core, fabric and reference roots
     - PLL bypassed, clock gates open through their test enable, all
       resets held inactive

The three functional clocks are mutually asynchronous. Every crossing is one
of the kinds below. Each sits behind one of the common synchronizer or FIFO
wrappers, except the dividers that ``u_cfg`` compares with a ``PLL_CFG`` write
(see `Lock and PLL control`_).

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - kind
     - bound
   * - descriptor FIFOs ``u_desc_fifo[0:3]``
     - fabric, core
     - Gray-pointer FIFO, one per port
     - 853 ps
   * - read requests in ``u_req``
     - core, fabric
     - Gray-pointer FIFO
     - 853 ps
   * - completion notices in ``u_rob``
     - fabric, core
     - Gray-pointer FIFO of tags
     - 853 ps
   * - reorder slots and slot status in ``u_rob``
     - fabric, core
     - two-clock register files, a slot read only after its notice
     - none through the array
   * - reports in ``u_rpt``
     - core, fabric
     - Gray-pointer FIFO
     - 853 ps
   * - PLL settings to ``u_pllctl``
     - fabric, reference
     - request and acknowledge handshake
     - 1,000 ps
   * - dividers into the ``PLL_CFG`` compare in ``u_cfg``
     - reference, fabric
     - quasi-static data without a synchronizer, read only while the
       fabric side is open
     - 1,000 ps
   * - reset causes and lock
     - asynchronous, fabric
     - two-flop synchronizers
     - 1,000 ps
   * - lock to the core clock gate
     - asynchronous, PLL output
     - reset synchronizer
     - 853 ps
   * - core reset and its acknowledgement
     - fabric, core and reference
     - reset synchronizers, two-flop synchronizers
     - 853 ps, 1,000 ps

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
the smaller of the two periods, with ``set_false_path -hold``. An
asynchronous input is bounded by the period of the clock that receives it.
For a Gray pointer the bound keeps the skew between its bits, and the delay
of the data it covers, under one receiving cycle, so the receiver never sees
a pointer ahead of its data. A slot of the reorder buffer is written before
its tag enters the notice FIFO, whose synchronizer takes at least two core
edges, so the core reads a settled slot. We use no clock groups and no
multicycle paths, since either would remove these bounds.

The frame ports are timed to the core clock, and each MAC receives that
clock on ``macN_clk`` beside its frame port. ``macN_clk`` is a branch of the
core tree, balanced so that its edge reaches the pin at the mean clock
arrival at port N's frame-port registers (the ``tx_*`` registers inside
``u_portN``). ``txN_*`` are constrained against that mean arrival, so a MAC
that samples on ``macN_clk`` sees the 340 ps budget. A project check, the MAC
clock check, reads the arrival of ``macN_clk`` at its pin and the mean
arrival at port N's frame-port registers at the slow and the fast corner. It
fails when the two differ by more than 30 ps. It also takes the offset from
the setup slack of ``txN_*`` when ``macN_clk`` is early and from their hold
slack when it is late, and fails on a negative result. In shift
``macN_clk`` carries ``test_clk``.

Data flow and units
-------------------

We follow one send to see how the units fit together. The host posts a
descriptor for port 1, queue 5, 4,000 bytes at MSS 1,448. ``u_cfg`` steers it
into port 1's descriptor FIFO, and the intake of ``u_port1`` records it in
queue 5's context. When the scheduler gives queue 5 its turn, ``u_fetch``
asks for the first segment's 1,448 bytes as one block run of up to 24 blocks.
The top gives each block a tag, sends one read request per block to the host,
and writes each completion into the reorder slot that its tag names. Port
1's sequencer reads the slots in request order and sends four words per block
down lane 1. The partition rotates the payload to sit behind the header,
writes it into the segment buffer while it sums the checksum, and once the
segment is complete it reads the template, rewrites it and sends the frame on
``tx1_*``. The third segment carries the last 1,104 bytes, and after its last
word the report goes back to the host.

Top
~~~

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - job
   * - ``u_cfg``
     - fabric
     - splits the input stream by packet type, writes the top register,
       decides whether a ``PLL_CFG`` write loads, and steers each other
       packet, beats in order, to its port's FIFO
   * - ``u_desc_fifo[0:3]``
     - fabric to core
     - one FIFO of 128-bit packets per port, so a stalled port holds only
       its own FIFO
   * - ``u_req``
     - core, then fabric
     - takes each partition's block runs, gives each block a free tag from a
       128-entry free list, records the tag in the port's in-order list and
       sends ``{address, tag}`` to ``rdreq_*``. The fabric side counts issued
       minus completed blocks from the registered ``rdreq`` and ``cpl``
       handshakes
   * - ``u_rob``
     - fabric write, core read
     - eight ``fakeregfile_128x64`` banks hold 128 slots of 64 bytes, and a
       ninth holds slot status (poison and completion bookkeeping). A written
       slot's tag goes to the core as a notice
   * - ``u_rdarb``
     - core
     - one sequencer per port walks the port's tag list in order, waits for
       the notice, reads status and asks for the four words from bank pairs
       0 to 3. Four round-robin arbiters, one per bank pair, grant one port
       each cycle. The tag is freed after word 3
   * - ``u_xbar``
     - core
     - 4x4 crossbar of 128-bit lanes and the lane pipeline
   * - ``u_rpt``
     - core to fabric
     - merges the four report streams round-robin into one FIFO to
       ``rpt_*``, and offers the ``RESET`` report after a core reset
   * - ``u_pllctl``
     - reference
     - PLL control registers and power-up sequence, loaded from the top
       register through a handshake
   * - ``u_clkrst``
     - all
     - test clock muxes, the lock gate, reset synchronizers and the reset
       controller
   * - ``u_pll``
     -
     - ``core_pll`` black box

Bank pair k holds bytes 16k to 16k+15 of each slot, so one lane word is one
read of one pair. A sequencer reads the status of its next block while the
words of the current block are read, so a port can take a word each cycle.
Each arbiter moves its pointer past the winner in the same cycle. The order
at each shared resource is given in Yttrialite-TSO interface, section Shared
resources.

The read of one word takes 5 core cycles from grant to the partition's input
register.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - register
   * - 0
     - arbiters beside the banks
     - grant drives the bank read address directly
   * - 1
     - bank outputs
     - bank-pair data register
   * - 2
     - inner corner of the L
     - crossbar output register
   * - 3
     - corner of the band
     - lane register
   * - 4
     - band, above the partition's top edge
     - lane register
   * - 5
     - inside the partition
     - input register

The partition returns a credit on ``lane_credit`` for each word that leaves
its input FIFO, and a sequencer asks for a word only while it holds a credit.
The credit loop is as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - grant, one credit spent
   * - 1 to 5
     - read pipeline to the input register
   * - 6
     - word written into the input FIFO
   * - 7
     - word leaves the FIFO, at the earliest
   * - 8
     - ``lane_credit`` register in the partition
   * - 9
     - credit register in the band above the partition
   * - 10
     - credit register at the band's corner, counted at the sequencer

A credit spent at cycle 0 can be spent again at cycle 10, so 10 words must be
in flight to keep one word a cycle on the lane. The pool is 12 words. The two
spare words let a word wait a cycle or two in the FIFO, for instance behind
a segment buffer bank collision, without a bubble on the lane. The input
FIFO therefore holds 12 words, and the top starts with 12 credits.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``u_intake``
     - takes packets from ``desc_*`` and never waits on queue state. A
       packet that breaks a host rule, or an MSS above the bound below, is
       dropped and answered with an error report
   * - ``u_qctx``
     - queue context in a ``fakeram7_64x256``, one entry a queue (active
       send, progress, weight, header length), plus setup-valid and
       template-valid bits in registers
   * - ``u_sched``
     - weighted round-robin over ``NUM_QUEUES`` queues with a two-level
       pointer (groups of 8). It picks the next queue by weight first, then
       waits until the segment buffer has room for that queue's segment
   * - ``u_fetch``
     - turns a segment into a block run on ``rdreq_*`` and a segment record.
       A block shared by two consecutive segments of a queue is fetched once
       and kept in the aligner for the second, when no other queue's segment
       comes between them
   * - ``u_align``
     - the 12-word input FIFO, then a byte rotator that drops the host
       offset and places the payload after the header
   * - ``u_segbuf``
     - four ``fakeram_256x128`` banks, interleaved by word address. Each
       cycle one bank is written and another read, and on a collision the
       read wins while the word waits in a one-word buffer. The checksum is
       summed as words are written, in a two-stage adder tree
   * - ``u_hdr``
     - templates in two ``fakeram_256x128``, and the rewrite of lengths, IP
       ID, sequence number, flags and checksums
   * - ``u_txout``
     - merges the last header word with the first payload word and emits
       ``tx_*`` back to back through a two-word output buffer (see
       `Frame output`_)
   * - ``u_report``
     - one report per send when its end comes back from ``u_txout``, and
       the intake's error reports, in the order they arise

A turn is one segment, and a weight gives 1 to 16 turns a round, as in
"Arbiters and shared resources" (section Weighted round-robin) and in
"Digital IC front-end study notes: arbitration polling (1)" (section 2,
weight polling). Shares are therefore counted in segments, not bytes. Picking
the queue first and then waiting for room keeps a queue with a large MSS from
being passed over, at MAC rate, by queues whose smaller segments always fit
first.

A segment whose blocks include a poisoned one is dropped before its header is
read. Its buffer space is released, and the next segment keeps its own
sequence number and IP ID.

Frame output
~~~~~~~~~~~~

``u_txout`` takes header words and payload words from two small FIFOs and
joins the last header word of a frame with its first payload word where the
header does not end on a word boundary. Each word it emits is written into
one of two word registers, chosen in turn by a write pointer, and ``tx_*``
show the register that a read pointer selects. A word is emitted only while
the buffer is not full, which is read from a register. With ``tx_ready``
held at 1 the buffer holds one word, and in each cycle one word is sent and
the next is written, so the port sends a word every cycle. While
``tx_ready`` is 0, ``tx_valid`` and its word stay as they are and at most
one more word is written.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - changes on
   * - ``entry_0``, ``entry_1``
     - 153 each: data, byte count, start, end, send end, queue, segment
       count
     - start and end to 0
     - emit, the one that ``write_pointer`` selects
   * - ``write_pointer``
     - 1
     - 0
     - emit
   * - ``read_pointer``
     - 1
     - 0
     - transfer
   * - ``tx_valid``, ``buffer_full``
     - 1, 1
     - 0
     - emit or transfer, but not both
   * - ``done_valid``, ``ends_kept``
     - 1, 2
     - 0
     - emit of the first word of a send's last frame, transfer of a send's
       last word, a dropped send's end leaving the frame FIFO

We built the buffer this way for the timing of ``tx_ready``. A transfer
only moves the read pointer, the occupancy (``tx_valid`` and
``buffer_full``) and the count of send ends, so ``tx_ready`` reaches six
flops and never the word registers' enables. The skid buffer that came
before loaded its 153-bit output word on every transfer, and ``tx_ready``
drove those enables through a buffer tree of about 290 ps at SS in the
layouts of the second closure pass (see `Partition port budgets`_). The
large fanout now belongs to the read pointer, whose paths to the ``tx_*``
outputs have the 433 ps that the output budget leaves. The start and end bits are reset so that ``tx_start`` and
``tx_end`` are known from reset on, while the other bits of the word
registers have no reset.

A send's end goes to ``u_report`` when the send's last word is transferred.
``u_report`` offers room for four ends (``done_room``). Room for an end is
kept from the first word of the send's last frame until its last word is
transferred (``ends_kept``, at most 2), and that first word is emitted only
while the room is larger than the ends kept plus the one being passed on
(``done_valid``). The FIFO of ends in ``u_report`` therefore never
overflows, however long ``tx_ready`` or ``rpt_ready`` stays 0. Reports that
are not taken stop a port's frames only before a frame's first word.

A frame's first word is emitted when all of these hold: the frame is at the
head of the frame FIFO, its first header word is at the head of the header
FIFO, its first payload word is at the head of the payload FIFO, the output
buffer is not full, and, for a send's last frame, the report room above is
kept. When the previous frame's last payload word has been taken, the
payload FIFO holds no other frame's word, so its head is this frame's first
payload word. That word can come late: where the entries after a segment
were dropped, the segment buffer's reader spends a cycle on each dropped
entry and one more starting the next segment. From the first payload word
on, the reader stays on the frame's segment, and its four credits cover the
four cycles from a payload word taken to the next word in the FIFO, so the
other payload words follow one a cycle. The header unit's credits do the
same for the header words, and the intake holds a template beat back in
each cycle in which the header unit reads a header word from the same
template RAM. Once the first word has been emitted, the frame's words
follow one a cycle while ``tx_ready`` is 1.

A send whose last segment is dropped has no last word. When ``u_report``
takes that drop from ``u_hdr``, the send's end enters the frame FIFO in
the segment's place, as an entry without words, and ``u_report`` takes
the drop only while that FIFO has room. At the head of the FIFO the entry
waits until the output buffer is empty and the room check above passes,
and then goes to ``u_report`` in place of a transfer. Its ``DONE`` therefore
follows every frame of the send, as any other ``DONE`` does, and a core
reset that cuts one of those frames also loses the ``DONE``. The wait
falls between frames, and only after such a send.

Buffer sizes
~~~~~~~~~~~~

The reorder buffer has one 64-byte slot per tag, 128 x 64 bytes = 8 KB. That
is eight register files of 128 x 64 bits (1 KB each), two per bank pair. The
number of tags comes from the host latency that must be covered, which is
derived under `Throughput`_.

The segment buffer is four RAMs of 256 x 16 bytes, 16,384 bytes or 1,024
words. A frame's header carries the checksum of its payload, so a segment
must be complete in the buffer before its first word leaves. To send frames
back to back, the next segment fills while the current one leaves, so the
buffer must hold two of the largest segments. A segment's space counts from
frame byte 0, so the header's bytes are reserved even though the header
itself comes from the template RAM. Two segments fit when

  2 x (mss + header_length) <= 16,384, that is mss + header_length <= 8,192.

This is the MSS bound that the intake enforces. With the longest header of
128 bytes it gives mss <= 8,064, the largest MSS that is legal for every
header length. A segment then takes at most 512 of the 1,024 words.

The templates are 64 x 128 bytes = 8,192 bytes, 512 words, which fill the two
256 x 128 RAMs. A template write is one command beat and eight data beats of
16 bytes. The context RAM gives each of the 64 queues one 256-bit entry.

Reset and lock
--------------

What the ports see during a core reset, and the minimum low time of each
reset input, are given in Yttrialite-TSO interface, section Resets. Here we
give the sequence inside.

Each reset input is active low, asserted asynchronously and released
through a synchronizer in its own domain. Control registers take the reset
and data registers take none. In shift ``test_mode`` holds all resets
inactive, ``macN_rst_n`` included.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

One controller in ``u_clkrst``, clocked by the fabric clock, owns the core
reset. Its causes are ``core_rst_n``, ``fabric_rst_n``, ``ref_rst_n``, lock
low, a PLL settings load, and a PLL restart that ``u_pllctl`` has not yet
acknowledged. A settings load is a ``PLL_CFG`` write that ``u_cfg`` finds
different from the dividers, so it starts in the fabric domain. The reset
inputs enter through reset synchronizers on the fabric clock and are
registered once, and lock and the acknowledgement through two-flop
synchronizers. A cause is therefore seen
first in the fabric domain, and the fabric halves of the crossings close
before the core halves are cleared. Cleared the other way round, a core
write pointer at 0 facing an old fabric read pointer shows an old report or
request as new, and ``desc_ready`` stays 1 for two or three fabric edges
after the core has gone. The fabric halves are cleared at the first fabric
edge of the hold, when the core reset is already asserted, so no core half
reads while a fabric pointer goes back to zero.

A core half then still compares its own cleared pointer with the old fabric
pointer in its two-flop synchronizer until the core clock has run two edges,
and after a loss of lock or at power-up that clock may not have run at all.
The controller therefore asks the core domain to show that it has. It raises
a request once the fabric halves are cleared, a two-flop chain on the core
clock answers two core edges later, and the answer returns through a
synchronizer. The chain is cleared at once while the request is low, so
whatever its power-up state it answers only core edges that followed the
request. The request falls when the hold ends, and rises again only once
the fabric has seen the answer fall.

.. list-table::
   :header-rows: 1

   * - step
     - fabric edge
     - action
   * - 1
     - F
     - a cause is registered in the fabric domain, one fabric edge after a
       reset input falls and at most three after lock falls
   * - 2
     - F+1
     - ``desc_ready``, ``rdreq_valid`` and ``rpt_valid`` are registered to 0,
       and the fabric halves of all crossing FIFOs stop with their pointers
       held
   * - 3
     - F+2
     - the core reset is asserted. It clears the core control registers of
       the top at once, and each partition's through ``rst_n``. All
       ``macN_rst_n`` fall with it
   * - 4
     - while held
     - completions still write their slots and are counted, and post no
       notice, because the notice FIFO's fabric half is closed. The fabric
       halves are cleared at the first edge of the hold, and the controller
       then asks the core domain to show that the core clock has run
   * - 5
     - release
     - when all causes are gone, a PLL restart has been acknowledged, lock
       is 1, the issued-minus-completed count is 0 and the core domain has
       answered, the controller releases the core reset
   * - 6
     - after release
     - once the fabric sees the core running, the fabric halves open and
       ``u_rpt`` offers the ``RESET`` report. ``desc_ready`` stays 0 until
       that report is taken

``fabric_rst_n`` clears the fabric logic at once, the controller included.
The controller leaves its own reset with the core reset asserted, so the
fabric halves and the core are cleared together. ``fabric_rst_n`` also
clears the issued-minus-completed count, since the host is reset with it and
no completion of an earlier request arrives afterwards.

The answer comes two core edges after the request, and the core's reset
synchronizer releases two core edges after the controller. From the first
core edge in reset to the release of the core's reset synchronizer there
are therefore at least four core edges, whatever the power-up state. That
covers the synchronous clear of the frame ports (three), and every core
half sees the cleared fabric pointers before it leaves reset. The controller
sees the core running (step 6) through a register on the core clock that the
core reset clears at once and that is set at the first core edge after the
release. Waiting for a count of 0 means that no tag is reused
while its completion is in flight. No block is then outstanding, so nothing
reaches the fabric halves in the few fabric edges between the core's release
and their opening, and both halves of each FIFO start empty. Each partition
raises ``desc_ready`` once its own reset synchronizer has released.

Reports and setups after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset ``u_rpt``'s fabric half offers one ``RESET`` report
before any other, and the controller holds ``desc_ready`` at 0 until that
report is taken. The report ends every send accepted before the reset, which
would otherwise be lost with no report at all and leave its queue waiting.
The core reset clears each queue's setup-valid and template-valid bits, so
the host writes each queue's setup and template again, and the intake answers
a descriptor to a queue without both with ``NO_SETUP``.

Frame ports in a reset
~~~~~~~~~~~~~~~~~~~~~~

A core reset can cut a frame in the middle. The top drives ``macN_rst_n`` to
each MAC from the core reset synchronizer. It falls asynchronously with the
core reset, even when the core clock has
stopped, and rises at a core edge after the core reset is released. The MAC
ends any open frame with an error when ``macN_rst_n`` falls and takes no word
while it is low.

``tx_valid`` in the partition, and the output buffer's pointers and full
flag behind it, take a synchronous reset from a two-flop synchronizer of ``rst_n``. So
``txN_valid`` falls at a core clock edge, within three core cycles of the
core reset, and not in the middle of a cycle. When lock loss has stopped
the clock, ``txN_valid`` keeps its value until the clock returns and falls at
the first edges after relock, while the core reset and ``macN_rst_n`` are
still asserted. ``macN_clk`` keeps running through a core reset unless lock
loss has stopped the core clock, so the MAC sees ``macN_rst_n`` rise at a
clean edge.

Lock and PLL control
~~~~~~~~~~~~~~~~~~~~

``ref_rst_n`` and a settings load are causes like the others, so the core is
in reset before ``u_pllctl`` moves anything. ``ref_rst_n`` reaches
``u_pllctl`` through a two-flop synchronizer on ``ref_clk``, at least one
reference period (6.4 ns) after it falls, while the core reset is asserted
within three fabric edges (3 ns). A settings load reaches it from the
controller through a synchronizer as well. While held, ``u_pllctl`` turns the
PLL off and acknowledges once lock has gone. When the hold ends, it fetches
``PLL_CFG`` through the handshake, drives the dividers and turns the PLL on
a few reference cycles later. Its outputs are registers on ``ref_clk``, so
the PLL's control window (150 ps setup, 100 ps hold) holds. The controller
counts a restart as pending from the cause until the acknowledgement, and
releases the core only after lock has returned. Loss of lock closes the clock
gate at once and starts a core reset through the lock synchronizer. With the
core clock stopped, the core control registers are cleared by the
asynchronous assertion alone.

The dividers are registers of ``u_pllctl`` on ``ref_clk``. They take no
fabric reset and change only while ``u_pllctl`` is held, when they return to
15, 2, and at the end of a fetch. Every ``PLL_CFG`` write sets the fabric
register, and ``u_cfg`` raises ``pll_load`` only when the written bits
``[11:0]`` differ from ``{reference_divider, feedback_divider}``. The compare
is made against the dividers rather than the register, because a fabric reset
alone sets the register to 15, 2 and leaves the PLL as it was, and a write of
15, 2 must then still load. An ignored write still sets the register, since
the next ``ref_rst_n`` fetches it.

The dividers reach the compare without a synchronizer. ``u_cfg`` takes a beat
only while the fabric side is open, and the fabric side opens only after the
fetch, the enable and lock, so the dividers stand still whenever they are
read, except in the first case under `Known limitations`_. The path is
bounded at 1,000 ps by the reference-to-fabric maximum delay. Release 1.1
adds the compare as an ECO on the routed top of release 1.0. The RTL change
is a patch applied to a copy of the sources, and an ECO script places and
routes the changed logic in 1.0's routed database. From release 1.2 the
compare is part of the sources, and the top is laid out with it from
synthesis on.

Minimum lengths
~~~~~~~~~~~~~~~

The controller holds the core reset on its own once it has started, so a
reset input needs to last only until its effect has reached each domain it
clears. A longer input only lengthens the reset.

.. list-table::
   :header-rows: 1

   * - input
     - what it must reach
     - time needed
     - interface minimum
   * - ``core_rst_n``
     - registered, fabric halves closed and core reset asserted (3 fabric
       edges), ``tx_valid`` cleared (3 core cycles)
     - 3 ns + 2.6 ns = 5.6 ns
     - 16 ns
   * - ``fabric_rst_n``
     - fabric logic and core reset at once, ``tx_valid`` cleared (3 core
       cycles)
     - 2.6 ns
     - 16 ns
   * - ``ref_rst_n``
     - core reset asserted (3 fabric edges), seen in the reference domain
       (3 reference edges), ``u_pllctl`` cleared and the PLL turned off
       (1 reference edge)
     - 19.2 ns + 6.4 ns = 25.6 ns
     - 51.2 ns

Each minimum leaves at least half again the time needed.

Known limitations
~~~~~~~~~~~~~~~~~

Three hazards of release 1.0 remain open, and release 1.1 does not change
them.

* A fabric reset at its minimum length right after a loading write clears
  the controller's restart bookkeeping, so the core can leave reset while
  ``u_pllctl`` is still turning the PLL off, and a second core reset and
  ``RESET`` report follow the relock.
* A fabric reset during the settings fetch lets the handshake's answer side
  capture the register again while ``u_pllctl`` samples it, so the PLL can
  start with a mix of old and reset divider bits.
* A zero divider never locks, so the core stays in reset with
  ``desc_ready`` at 0 until ``fabric_rst_n`` and then ``ref_rst_n`` bring
  the PLL back to 15, 2.

Floorplan
---------

Coordinates are in um from the lower-left corner of the die, x to the east
and y to the north.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a rectangle at 54% utilization, counted as cells, taps and
macros over the core area.

.. list-table::
   :header-rows: 1

   * - content
     - area (um\ :sup:`2`)
   * - 23,000 cells at about 0.18 um\ :sup:`2` (estimate)
     - 4,140
   * - taps, about 5,000 of 0.029 um\ :sup:`2` (518 rows of 0.27 um, a tap
       every 25 um and one at each end)
     - 150
   * - six 256x128 RAMs, 16.72 x 84 um each
     - 8,427
   * - one 64x256 RAM, 33.25 x 46.8 um
     - 1,556
   * - total
     - 14,273
   * - core area at 54% (14,273 / 0.54)
     - 26,431

An ASAP7 flop is 0.29 um\ :sup:`2` and the common gates are 0.04 to
0.13 um\ :sup:`2`. A datapath of this kind, with its wide registers,
rotator muxes and checksum adders, averages about 0.18 um\ :sup:`2` a cell.
The first synthesis replaces this estimate.

The height comes from the macro column at the frame output. The header pair
(84 um) sits at the bottom edge and the context RAM (46.8 um) above it, with
a 7 um pin channel between them, so the column is 84 + 7 + 46.8 = 137.8 um
and the partition is 140 um tall. The width is then 26,431 / 140 = 188.8 um,
which we round to 190 um. At 190 x 140 um the utilization is 14,273 / 26,600
= 53.7%.

The floorplan script sizes the outline from the synthesized netlist. Sized
from its cells at 54%, the first routed partition ended at 56.1%: the clock
tree, timing repair and hold buffers added about 585 um\ :sup:`2`, 12% of the
logic's area. The script therefore counts the logic 12% larger, so that the
routed partition, not the synthesized one, lands at 54%.

The macros are R0 or MY only, with their pins (on the west edge in R0) facing
the logic that uses them. The six 84 um RAMs stand as three back-to-back
pairs, 6 x 16.72 = 100.3 um wide. The segment buffer's two pairs lie between
the lane input on the top edge and the frame output on the bottom edge, the
header pair is next to the frame output, and the context RAM (33.25 um wide,
the width of a pair) stands above the header pair beside the scheduler. With
four pin channels of 7 um the pairs take 128.3 um of the 190, and the logic
gets the rest. The stock 10 um macro halo does not fit in this height, so the
floorplan script sets 7 um halos itself.

All pins except ``tx_*`` are on the top edge, 414 of them on 190 um, and
``tx_*`` (138 pins) are on the bottom edge. The partition routes on M1 to
M6.

Top outline
~~~~~~~~~~~

The four partitions sit in a row along the bottom edge. Between them are
plain channels of 10 um, within the 12 um limit, which hold only repeaters
and the ``macN_clk`` branches, and a 10 um strip is left at each end. That
makes the die

  4 x 190 + 3 x 10 + 2 x 10 = 810 um wide,

and partition ``u_portN`` spans x = 10 + 200N to 200 + 200N.

Under the partitions an 8 um strip holds the frame-port buffers, so the
partitions span y = 8 to 148, and above them a 40 um band carries the lanes.
The bottom arm of the L is therefore

  8 + 140 + 40 = 188 um tall.

The PCIe controller takes the top-right quarter, so the L is 810 x 376 um
(twice 188) with a notch of 405 x 188 um, from x = 405 to 810 and y = 188 to
376. The L has 304,560 - 76,140 = 228,420 um\ :sup:`2`. The partitions take
4 x 26,600 = 106,400 um\ :sup:`2`. The top's own cells take about
2,880 um\ :sup:`2` (16,000 at 0.18 um\ :sup:`2`), its nine register files of
8.36 x 33.6 um take 2,528 um\ :sup:`2`, and the PLL with its ring takes
65 x 65 = 4,225 um\ :sup:`2`. Together that is under a tenth of the remaining
122,020 um\ :sup:`2`, so the outline is set by the partition row and the
PCIe quarter, not by the top's logic.

The band (y = 148 to 188) holds the lane registers of cycles 3 and 4, the
output registers of the descriptor FIFOs, the registers that take each
partition's block runs, reports and credits, and the report merge. Its width
follows from the wires that run along it. On each side of the corner they
are two lanes (2 x 131), two descriptor streams (2 x 130), two block-run
streams (2 x 74), two report streams (2 x 66) and a few credits and readies,
about 810 in all. In 40 um, M4 (0.048 um pitch) and M6 (0.064 um pitch)
offer 833 + 625 = 1,458 horizontal tracks, so the band's long layers are
about 55% full, with M2 left for local wiring.

The descriptor FIFOs keep their storage and pointers at the corner, where the
fabric tree is, and only their core-side output registers sit in the band
above each partition, one hop away like the lanes.

The reorder banks, the arbiters and the crossbar sit at the inner corner of
the L, in the upper arm just west of the notch's vertical edge and above the
band. ``cpl_*`` enter on that edge next to the banks.

The PLL (45 x 45 um) sits at the top-left corner at x = 10 to 55, y = 321 to
366, so its 10 um keep-out ring (65 x 65 um) stays on the die. The ring holds
no cell. No wire crosses the PLL outline except VDDA and VSS, and the PLL's
own signal nets enter the ring only from the east, straight to its pins.
``u_clkrst``'s core mux and gate and ``u_pllctl`` sit just east of the ring,
and ``ref_clk`` enters on the top edge beside them.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - bottom, under each partition's ``tx_*`` pins
     - ``txN_*``, ``macN_clk``, ``macN_rst_n``
     - 4 x 140
   * - notch, vertical inner edge (x = 405)
     - ``cpl_*``
     - 521
   * - notch, horizontal inner edge (y = 188)
     - ``desc_*``, ``rdreq_*``, ``rpt_*``, ``fabric_clk``
     - 295
   * - top, east of the PLL ring
     - ``ref_clk``
     - 1
   * - left
     - resets, ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 46

The top routes signals on M1 to M7, and M8 and M9 carry power.

Read pipeline against the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage of the read pipeline is one register-to-register path within the
853 ps period less 30 ps of uncertainty, 823 ps. We estimate a repeated wire
on M4 to M7 at about 65 ps per 100 um at the slow corner (a ``BUFx4`` every
100 um driving 15 fF of wire and the next buffer), a flop's clock-to-output
at 55 ps and its setup at 20 ps, and a bank's clock-to-output at 218 ps with
50 ps setup from its abstract model.

.. list-table::
   :header-rows: 1

   * - cycle
     - path
     - longest wire
     - estimate at SS
   * - 0
     - arbiter pointer, 4-way grant and address mux to the bank pins
     - 40 um
     - 55 + 160 + 26 + 50 = 291 ps
   * - 1
     - bank output to the bank-pair data register
     - 20 um
     - 218 + 13 + 20 = 251 ps
   * - 2
     - 4-to-1 crossbar select to the output register at the inner corner
     - 60 um
     - 55 + 40 + 39 + 20 = 154 ps
   * - 3
     - down into the band's corner
     - 40 um
     - 55 + 26 + 20 = 101 ps
   * - 4
     - along the band to above the partition (300 um to ports 0 and 3,
       100 um to ports 1 and 2)
     - 300 um
     - 55 + 195 + 20 = 270 ps
   * - 5
     - band register to the partition's input register
     - 30 um
     - within the 200 ps input budget below

Every stage uses under 300 ps of the 823 ps (estimate), so the five cycles
are set by the places of the registers rather than by timing. The register
above each partition gives the four partitions the same short hop into their
lane pins, which is what lets one set of port budgets hold in all four
contexts.

Clock tree
----------

``clk_core`` leaves the PLL's east edge at the top-left corner, far from most
of its loads. After the mux and gate a trunk runs east along the top arm,
clear of the keep-out, to the inner corner (about 345 um), and down into the
band (about 175 um). There it splits to the four partition clock pins, the
top's core registers at the corner and in the band, and the four
``macN_clk`` branches. The wire from the PLL to the clock pins of ports 0 and
3 is about 820 um, and to ports 1 and 2 about 620 um, so the tree delays the
inner branches by about 130 ps (estimate) to match.

The top's tree reaches each partition's ``clk`` early by the partition's own
insertion delay, taken from its timing view, so that the band's lane
registers and the partitions' input registers are clocked together. Port
budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), so the trunk's length is not charged to them, but the
tree must bring all port registers near the mean. Each ``macN_clk`` branch
leaves the band above ``u_portN``, runs down the channel on the partition's
west side to the bottom edge, and is balanced to the mean arrival at port
N's frame-port registers (see `Clocks and modes`_). Hold on ``txN_ready``
needs delay cells, since its input delay may be 0.

The fabric tree is local to the inner corner, where all fabric logic sits.
The reference tree feeds the PLL reference pin and ``u_pllctl``, so the PLL
control window is timed in both modes. In shift ``test_clk`` enters each
root, and the top's trees keep their functional shape.

Partition port budgets
----------------------

A partition's port budgets follow from what meets each port at the top. Of
the 853 ps period, 30 ps is uncertainty, so 823 ps are shared between the two
levels on each port path. All budgets count from the mean clock arrival at
the registers, at both levels.

Each band port meets a top register in the band right above the partition.
The top's share of such a path is a band register's clock-to-output (60 ps
with derate), up to 60 um of band wire with its buffers (60 ps) and 30 ps of
skew between the two trees around the mean, which we double because the band
is placed after the partition. These parts come to 180 ps. The constraints
give the top 300 ps, as input delay on the band inputs and output delay on
the band outputs, so 120 ps of the top's share is margin, and the partition
keeps 823 - 300 = 523 ps on each path.

The frame ports go straight to the die's ``txN_*`` pins through a port buffer
and under 20 um of wire, with no top register. At the top they have the
340 ps budget, and the port buffer and wire take about 50 ps at the slow
corner, so the partition's ``tx_*`` output budget is 390 ps and 433 ps stay
inside it.

``tx_ready`` comes the other way, and at first got the same 390 ps. At the
top it counts from a top register at the mean arrival, whose clock path and
the partition's share no point that the timer credits, so the 5% derates
fall on both whole clock paths (about 850 ps at SS), and the top's tree
scales differently from the partition's between the corners. In the top's
sign-off runs its setup on ``txN_ready`` came out 63 ps below the
partition's own slack at SS and its hold 46 ps below the partition's at FF,
and no delay at the top could mend hold at FF without breaking setup at SS.
The partition therefore takes ``tx_ready`` at the larger input delay in the
table below. That shortens its paths from ``tx_ready`` to the port registers,
and the top's repair puts the delay cells for hold on ``txN_ready``, as the
plan foresaw. The steps to that figure are in the run record Second pass: top
timing closure, flat timing and forwarded clocks.

The frame output's two-word buffer (see `Frame output`_) has since taken
``tx_ready`` off the word registers. It now reaches six flops a few gates
from the pin, and the top must land it between their hold and their setup.
At 390 ps synthesis let the longest of those paths grow to 410 ps at SS
while the shortest stayed at one gate, so the partition's view asked 112 ps
of hold at FF and the top met neither setup nor hold. The partition
therefore keeps 565 ps, which holds its paths short, and takes ``tx_ready``
with a minimum delay of -10 ps, so that it pads its own shortest paths a
little. The top's flow holds ``txN_ready`` a further 5 ps for the forwarded
clock, which can land late as well as early. The steps are in the run record
Third pass: hold repair volume, the frame ports' ready window and margins.

The table gives the functional mode.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - meets at the top
     - delay, max (ps)
     - delay, min (ps)
     - left to the partition (ps)
   * - ``lane_valid``, ``lane_data``, ``lane_poison``, ``lane_last``,
       ``desc_valid``, ``desc_data``, ``rdreq_ready``, ``rpt_ready``
     - in
     - band registers
     - 300
     - 0
     - 523
   * - ``desc_ready``, ``rdreq_valid``, ``rdreq_data``, ``rpt_valid``,
       ``rpt_data``, ``lane_credit``
     - out
     - band registers
     - 300
     - 0
     - 523
   * - ``tx_ready``
     - in
     - ``txN_ready`` (340 ps outside the die) through the port buffer and
       the hold delay cells
     - 565
     - -10
     - the rest of 823
   * - ``tx_valid``, ``tx_data``, ``tx_bytes``, ``tx_start``, ``tx_end``,
       ``tx_error``
     - out
     - port buffer to ``txN_*`` (340 ps outside the die)
     - 390
     - 0
     - 433
   * - ``scan_in``, ``scan_en``
     - in
     - the top's scan wiring from the left edge
     - 300
     - 0
     - 523
   * - ``scan_out``
     - out
     - the top's scan wiring to the left edge
     - 300
     - 0
     - 523
   * - ``rst_n``
     - in
     - the core reset from ``u_clkrst``
     - bounded by 853 ps, no hold check
     -
     -
   * - ``test_mode``
     - in
     - the ``test_mode`` port
     - constant in each mode
     -
     -

The scan ports carry no function in this mode, but they run through the band
and stay timed like it. ``rst_n`` goes to the partition's own reset
synchronizer alone. ``tx_error`` is tied low inside the partition, and the
top holds ``u_portN/tx_error`` at 0 by case analysis in both modes, so its
pin times nothing at the top.

In shift every signal port of the partition, ``rst_n`` and the functional
ports included, takes 2,000 ps for its maximum delay and 0 for its minimum
against ``clk_test``, the same as the top's scan ports. That leaves 8 ns of
the 10 ns period for the wire from the left edge to port 3. The top's shift
constraints cut the check from ``clk`` to ``tx_ready`` on the partition's
timing view, because ``tx_ready`` ends only on D pins of scan flops inside the
partition, which ``scan_en`` deselects in shift.

Drivers and loads
~~~~~~~~~~~~~~~~~

Both levels take the same boundary. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, in both modes, in the
partition's constraints as in the top's. In the top the real driver and load
of each partition pin are the band's cells and the port buffers, and these
meet the pin through the partition's own port cells. The partition's
floorplan puts a buffer on every signal port, and its repair keeps them, so
an input pin loads one buffer input and an output pin is driven by one
buffer.

How the top holds them
~~~~~~~~~~~~~~~~~~~~~~

The top's constraints set no delay on the partition's pins. The top's
sign-off times each path through a partition with the partition's timing
view of that corner (SS, TT or FF), and flat timing times it with the
partition's netlist and parasitics in each of the four placed contexts.
Each timing view is written in a session of one corner from the partition's
functional constraints without the ``set_driving_cell`` lines, since the
view would otherwise count the driver of the clock port into every arc. The
4 fF loads stay in.

The top's functional constraints give ``txN_ready`` 340 ps and a minimum of
0 against the mean arrival of ``clk_core``. The layout flow reads a few lines
more than sign-off, among them a minimum input delay of -5 ps on
``txN_ready``, so that repair holds those paths 5 ps beyond what sign-off
asks for a forwarded clock that lands early. Flat timing then shows whether the budgets hold in all four contexts.
It reports the worst setup and hold slack through each partition's input and
output pins, in both modes at SS and FF.

Power
-----

VDD and VSS run as M8 and M9 straps over the whole L, fed at modeled bump
sites. At any strap pitch under 45 um a strap would cross the PLL, so the VDD
straps stop at the PLL outline, and only VDDA and VSS cross it. A partition
has M1 rails and M5 and M6 straps, with its supply pins on M6. The top's own
rows take the same M1 rails and M5 and M6 straps, and M7 straps join these
and the partitions' M6 pins to M8 and M9. The SRAMs' supply pins are on M4
and are joined from the M5 straps above them.

VDDA comes from two dedicated bumps over the PLL, straight down on M9 to the
PLL's own M9 pins, and never touches the core grid. The PLL draws 4 mW, or
5.7 mA at 0.7 V. Within 2% (14 mV) that allows 14 / 5.7 = 2.4 ohm from the
bumps to the pins, far above what a few um of M9 has.

The drops of the two levels add, because a cell in a partition sees the
top's drop at the partition's M6 pins plus the partition's own. We split the
2.5% limit on VDD and VSS as follows, at the typical supply of 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop
     - fed at
   * - partition
     - 0.5%
     - 3.5 mV
     - its M6 supply pins
   * - top
     - 2.0%
     - 14.0 mV
     - the modeled bumps on M9
   * - sum
     - 2.5%
     - 17.5 mV
     -

The partition gets the small share because its grid is short and dense and
is fed from M7 over its whole area. The top carries the current of the
whole block from the bump sites through M9, M8 and M7 down to each
partition. VDDA is held to 2.0% at the top.

For IR analysis each 256x128 RAM counts 3 mW and each other SRAM 1.5 mW. A
partition's RAMs draw 6 x 3 + 1.5 = 19.5 mW, 78 mW for all four, and the
top's nine register files 13.5 mW. The PLL counts 4 mW on VDDA only.

Scan
----

Each partition has 4 chains and the top has 4, shifted at 100 MHz from
``test_clk``. ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` reach the chains
of ``u_portN``, and bits 19 to 16 are the top's own. The partition's chains
are in one clock domain. The top's chains pass between the core, fabric and
reference trees, and a lockup latch joins two trees wherever a chain crosses
from one to the other. The latch holds the bit for half a cycle, so a flop on
a later tree still takes the old bit.

No chain ends on a synchronizer's first stage. That flop must drive only its
second stage and a nearby scan input, because a long wire to a scan output
would load the node that has to resolve metastability. In ``func``
``scan_out`` is gated by ``test_mode`` and stays 0.

Throughput
----------

A partition emits one 128-bit word a cycle within a frame. At a small MSS the
time it spends on each segment limits it instead, to one segment every 42.2
core cycles at MSS 64 (see `Segment rate at a small MSS`_). The requirement
we size for is a 64 KB send alone on its port, at an MSS of 1,448, which
must leave within 4,500 core cycles of its first completion.

The send makes 65,536 / 1,448 = 45 full segments (65,160 bytes) and one of 376
bytes. With a 54-byte IPv4 and TCP header a full frame is 1,502 bytes, 94
words, and the last is 430 bytes, 27 words, so 45 x 94 + 27 = 4,257 words
leave. The lane carries 65,536 / 16 = 4,096 words for them, because each block
is fetched once even where two segments share it, for a send alone on its
port. The frames leave back to back only if the lane is busy 4,096 / 4,257 =
96% of the time, which the credit pool and the overlapped status read allow.
That leaves 4,500 - 4,257 = 243 cycles for the first segment to arrive, be
summed and start.

.. list-table::
   :header-rows: 1

   * - first segment, from its first completion (estimate)
     - core cycles
   * - slot write and notice through the Gray FIFO
     - 4
   * - status read and first grant
     - 2
   * - read pipeline to the input register
     - 5
   * - input FIFO and rotator
     - 2
   * - 91 payload words into the segment buffer
     - 91
   * - checksum adder tree and fold
     - 3
   * - template read and rewrite
     - 5
   * - merge and first word out
     - 2
   * - total
     - 114

The send should then end near 114 + 4,257 = 4,371 cycles, about 130 under the
target (estimate).

Tags and host latency
~~~~~~~~~~~~~~~~~~~~~

The 4,257 cycles need 1,024 blocks, one every 4,257 / 1,024 = 4.16 cycles. A
tag is busy from its allocation until its last word is read, and by Little's
law a lone port's 104 tags keep up while that time stays under
104 x 4.16 = 433 cycles, about 370 ns. The request path, the notice and the
reads take about 20 cycles (estimate), so the host's own latency could reach
about 350 ns at a steady rate. We state the covered host latency as 300 ns
(352 cycles), from request transfer to completion beat, and keep the rest
for the spread of completion times, since one late completion holds all
later slots of its port. The workload run measures the 64 KB send at that
latency.

A port is held to 56 tags while another port waits for tags or holds any.
56 leaves each of the other three ports 24 tags, a 1,448-byte segment at any
alignment (128 - 3 x 24 = 56). Every port also keeps 8 tags that no other
port can take. A port that holds 8 or more gets another only while the tags
in use, with a port below 8 counted as 8, are fewer than 128. Alone, a port
therefore holds up to 104 tags, and three busy ports share 120 beside an
idle one. The 56-tag cap alone was not enough for the
throughput target, because at a 400 ns tag lifetime (469 cycles) 56 tags
carry the 968 blocks after the first 56 in 968 / 56 x 469 = 8,100 cycles.
The limit of 104 rather than 128 keeps the fix for a late completion. A port
that starts while another holds 104 tags gets its 8 reserved tags at once,
and every tag the other port frees from then on. Even when the other port
is stalled on a late completion and frees nothing, the new port keeps
moving on its 8 tags.

Four ports at the MAC rate (two thirds of a word a cycle each) need 0.67
blocks a cycle together, which 128 tags carry only for a tag lifetime up to
128 / 0.67 = 192 cycles (164 ns). At the covered 300 ns, with a lifetime of
about 372 cycles, the block carries about 128 / 372 = 0.34 blocks a cycle,
about half of four ports at MAC rate.

The workload run counts from the first ``cpl_valid`` beat of the send to the
transfer of the last word of its last frame. It uses a payload address
aligned to 64 bytes, the 54-byte IPv4 and TCP header, a host latency of
300 ns, ``tx_ready`` held at 1 and no traffic on the other ports, and prints
``FIGURE send64k_cycles N``. The bench also counts lane idle cycles while a
port has words waiting.

Segment rate at a small MSS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between frames a partition spends time on each segment that does not shrink
with the segment, so at a small MSS the segment rate limits a port rather
than the word rate. The bench's ``small_mss_rate`` run measures it at MSS 64
with the 54-byte IPv4 and TCP header, where a frame is 118 bytes, eight
words. Each port in the run gets two 16 KB sends on two queues (512
segments), with payloads aligned to 64 bytes, the host at 300 ns answering in
request order and ``tx_ready`` held at 1. Port 0 runs alone first, then all
four ports run together. Once a port has sent 32 frames, the bench counts its
frames, words and core cycles over 8,000 fabric cycles (9,375 core cycles).
The run fails if a port runs out of frames before the window closes, so the
count always comes from a busy port.

.. list-table::
   :header-rows: 1

   * - ports busy
     - port
     - segments
     - words
     - core cycles
     - cycles a segment
     - words a cycle
   * - 1
     - 0
     - 222
     - 1,776
     - 9,375
     - 42.2
     - 0.19
   * - 4
     - each of 0 to 3
     - 222
     - 1,776
     - 9,375
     - 42.2
     - 0.19

The figures are those of the run on commit f9aa628. The window can cut a
segment at either end, so the rate is good to about 0.2 cycles a segment. A
port moves one segment every 42.2 core cycles, about 28 million segments a
second, and each of the four ports keeps that rate with the others busy, so
nothing that they share limits them at this size. At 0.19 words a cycle a
port uses under a third of the two thirds of a word a cycle that its MAC
takes.

Only MSS 64 was measured, with one header length, aligned payloads, one host
latency and two queues of equal weight a port. The rate at other MSS values,
offsets, header lengths and weights, and with ``tx_ready`` held low at times,
is not measured. If each segment keeps taking about 42 cycles, frames of 43
words or more, an MSS above about 620 bytes with this header, would leave
back to back (estimate). The workload run's frames at MSS 1,448 do, but the
MSS at which the limit moves from segments to words has not been measured.
