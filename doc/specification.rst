Specification
=============

Quinoa-VCAT is the low-order virtual concatenation deskew unit of an STM-4
Ethernet-over-SDH mapper. It terminates the VC-11 or VC-12 members of four
STM-1 tributaries, aligns the members of each group to the group's most
delayed member, and delivers each group's payload in sequence order to the GFP
decapsulator. It is built in IHP SG13G2 as two levels: the member partition
``vcat_member``, hardened once and placed four times (``u_member0`` to
``u_member3``), and the top ``quinoa_vcat``. Ports and registers are given in
the interface document.

Data flow
---------

Each partition receives the byte stream of one tributary, checks the VC
overhead of every member, recovers the K4 multiframe, the multiframe indicator
(MFI) and the sequence number (SQ), and packs each member's payload into
deskew words. A word leaves the partition with its time index T, the member's
group, order table slot and ring base.

The top's write lane takes the words of the four partitions and writes each
into its member's ring in the deskew banks. The read scheduler serves each
enabled group once every member of the group has delivered the word of the
group's read time, and reads the members byte by byte in sequence order. The
reassembly register packs the bytes into 32-bit egress words.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - VC-11
     - VC-12
   * - Members per partition
     - 84
     - 63
   * - Bytes per VC multiframe (500 us)
     - 104
     - 140
   * - Payload bytes per VC multiframe, P
     - 100
     - 136
   * - Payload bytes per K4 multiframe (32 VC multiframes, 16 ms)
     - 3200
     - 4352
   * - Words per K4 multiframe at 64 bits, K
     - 400
     - 544
   * - Time index modulus at 64 bits, M = 32 K
     - 12,800
     - 17,408
   * - Ring length R (words)
     - 24
     - 32
   * - Read margin behind the most delayed member (words)
     - 3
     - 4

``DESKEW_WIDTH`` is 64 in this implementation, the planned width; the
floorplan chapter derives the layout for it. At 32, K and M double (M
becomes 25,600 and 34,816) and R stays 24 and 32 words, so the delay range
halves to 375 us. T is 16 bits at both widths. Every comparison of time indices is made
modulo M, and a difference of more than M/2 counts as negative.

Partition
---------

Byte schedule
~~~~~~~~~~~~~

The partition works in a fixed schedule of six cycles. A byte is processed in
one schedule period as a read-modify-write of the member's context. The slots
of the period that the byte does not use serve register accesses. Member
provisioning (``MEMBER_CFG`` and ``MEMBER_LOC``) is held in a row of the pack
memory that the byte pipeline only reads, so a register write never meets a
write-back of the same row.

.. list-table::
   :header-rows: 1

   * - Memory
     - Rows
     - Contents
   * - Context (256x64)
     - 2 per member
     - Framing, BIP-2, signal label, K4 strings, MFI and SQ state, counters
   * - Pack (256x64)
     - 2 per member
     - The partial word, and the provisioning row

Ingress bytes are registered at the pins and dropped while the partition is in
reset or clearing its memories, or when the member number is out of range.

Framing
~~~~~~~

Each member keeps a byte position, counted from V5, and ``IN_FRAME``.

- A byte with ``v5`` set starts a VC multiframe: the position becomes 0 and
  ``IN_FRAME`` is set. If the member was in frame and expected another
  position, the multiframe lock is lost and the BIP-2 of that multiframe is
  not checked.
- A byte without ``v5`` where position 0 is expected, or a byte whose ``k4``
  flag disagrees with the count (position 78 for VC-11, 105 for VC-12),
  clears ``IN_FRAME`` and the multiframe lock.
- Bytes are ignored while ``IN_FRAME`` is clear, except a byte with ``v5``.
- A byte flagged both ``v5`` and ``k4`` clears ``IN_FRAME`` and the
  multiframe lock and starts no multiframe.

J2 and N2 are found by the count (positions 26 and 52, or 35 and 70) and are
not payload.

BIP-2 and signal label
~~~~~~~~~~~~~~~~~~~~~~

BIP-2 is computed over every byte of a VC multiframe, V5 included. Bit 1 of
V5 in the next multiframe makes the parity of bits 1, 3, 5 and 7 of all those
bytes even, and bit 2 that of bits 2, 4, 6 and 8. Each received bit that
differs adds one to ``BIP_ERRORS``. A multiframe that was not received whole
and in frame is not checked.

The signal label is V5 bits 5 to 7. A value is accepted after it was received
in five consecutive V5 bytes, and ``SIGNAL_LABEL`` shows it. The signal label
does not gate the member's words.

K4 multiframe
~~~~~~~~~~~~~

Bit 1 of K4 carries a 32-bit string over 32 VC multiframes whose first eleven
bits are the multiframe alignment signal 0111 1111 110. The member shifts K4
bit 1 into an eleven-bit history. While not locked, the first match of the
history marks the current VC multiframe as frame 10 of the K4 multiframe; a
second match exactly 32 VC multiframes later sets ``MF_LOCK``, and a match
elsewhere restarts the search from it. No match at that place, and a loss of
lock, restart the search. While locked, the frame number counts
at each V5, and the history is compared at frame 10. Two consecutive
mismatches clear ``MF_LOCK``. Losing the lock clears ``MFI_ACCEPTED``,
``SQ_ACCEPTED`` and their persistence counts.

MFI and SQ
~~~~~~~~~~

While locked, bit 2 of K4 carries a second 32-bit string: bits 1 to 5 (frames
0 to 4) are the MFI and bits 6 to 11 (frames 5 to 10) the SQ, most
significant bit first. Bits 12 to 32 are ignored.

The MFI is checked when its last bit arrives, at K4 of frame 4.

- Before acceptance, the MFI is accepted at the third of three consecutive
  strings m, m + 1 and m + 2 (modulo 32). ``MFI`` then holds the received
  value. Until then ``MFI`` shows the last string received.
- After acceptance, ``MFI`` advances by one at V5 of every frame 0, whether or
  not the string agrees. A string that disagrees is counted. Three
  consecutive strings that advance by one among themselves but disagree with
  ``MFI`` make the member adopt their phase: ``MFI`` takes the received value,
  ``MFI_ACCEPTED`` stays set and the member stops sending (below). A string
  that agrees with ``MFI`` clears that count, and a disagreeing string that
  does not advance by one from the string before it starts the count again
  at one. A single corrupted string therefore does not stop the member.

The SQ is checked at K4 of frame 10, and a string counts only if the member
was locked through the whole string. A value is accepted after three
consecutive equal strings, which sets ``SQ_ACCEPTED``; a different value
replaces it only after three equal strings of its own.

Sending
~~~~~~~

A member may send when ``ENABLE``, ``IN_FRAME``, ``MF_LOCK``,
``MFI_ACCEPTED`` and ``SQ_ACCEPTED`` are set and the accepted SQ equals
``EXPECTED_SQ``.

- A member that may send starts ``SENDING`` at the V5 byte of frame 0, so its
  first word is word 0 of a K4 multiframe.
- While sending, payload byte b of the K4 multiframe (b = frame x P + payload
  index within the frame) goes into lane b mod W/8 of word b div W/8, lane 0
  being the most significant byte. When the last lane is filled the word is
  sent with T = MFI x K + word number.
- A member stops when it may no longer send, when it adopts a new MFI phase,
  or when ``MEMBER_CFG`` or ``MEMBER_LOC`` of a sending member is written (a
  write to a member that is not sending stops nothing). It then sends an
  invalidate with its group and slot as they were before the change,
  discards the partial word, adds one to ``STOPS`` and pulses ``cfg_alarm``.
  It starts again at the next frame 0 at which it may send.

A word or an invalidate leaves on the ``wr_`` port in the schedule period that
completes it. A period carries at most one byte and one register access, so
at most two transfers leave in any six cycles.

Register access
~~~~~~~~~~~~~~~

``cfg_req`` starts one access. Reads of the context take a free slot of the
schedule; reads and writes of provisioning use the pack memory's free slots.
``cfg_ack`` follows within 14 cycles. Writes to ``MEMBER_STATUS`` and
``MEMBER_COUNT`` are ignored with an OKAY response. An invalidate carries only
its group and slot; the other ``wr_`` fields hold no defined value. ``PART_CFG`` lives in flip-flops; a write
to it while any member of the partition is enabled is refused.

Top
---

Write lane
~~~~~~~~~~

Each partition's ``wr_`` port feeds a two-entry buffer. The write lane takes
at most one entry per cycle, round robin over the four buffers, so a buffer is
served at least once in four cycles and never overflows at two entries in six
cycles. An entry of a group whose ``ENABLE`` is clear is dropped before it
touches anything.

Each group has its read state in flip-flops beside the write lane:
``ENABLE``, ``ACTIVE``, ``ALIGNED``, the alignment scan state, the read time t
(16 bits) and its ring slot p (5 bits).

- An invalidate writes all ones (invalid) into the member's order table slot
  and starts an alignment of the group.
- A word of a group that is not aligned writes T into the member's order table
  slot. Its data is discarded.
- A word of an aligned group with d = (T - t) mod M: if d > M/2 the word is
  behind the read time and is dropped without an alarm. If R - 1 <= d <= M/2
  the word would overwrite data not yet read: it is dropped, the group's
  ``OVERRUNS`` count rises, ``IRQ_STATUS.OVERRUN`` is set and the group
  realigns. Otherwise the word is written to deskew address
  ``base`` + (p + d) mod R and T into the member's order table slot.

The write lane always wins the order table port. A word's order table entry is
written in the cycle its bank write is issued.

Deskew address map
~~~~~~~~~~~~~~~~~~

A deskew address A has 13 bits. The bank is A[3:0] xor A[7:4] and the row is
A[12:4], so consecutive words of a ring fall in consecutive banks. Each
partition needs 84 x 24 = 63 x 32 = 2016 words, and the four need 8064 of the
8192 words.

Alignment
~~~~~~~~~

A group aligns when it is enabled, when an invalidate of one of its members
arrives, and when it overruns. ``ALIGNED`` is cleared at once, so the
write lane stops writing the group's rings. If a chunk of the group is being
read, the rest of the alignment waits until that chunk has ended, because
setting p to zero earlier would let the write lane overwrite words that the
chunk has still to read. The scheduler then writes all ones into the group's
X order table slots. It then scans the slots
until every member's entry is valid, and keeps the newest time index among
them. Every word of the group that the write lane takes during the scan,
up to and including the cycle that sets ``ALIGNED``, also counts towards the
newest time index. t becomes one past the newest, p becomes zero and
``ALIGNED`` is set. Every member then writes from t onward, so every slot that
is read was written after this alignment. An alignment that starts other than
at the group's enable sets ``IRQ_STATUS.REALIGN`` and adds one to
``REALIGNS``.

Group events
~~~~~~~~~~~~

Overruns and realignments are counted per group by one alarm counter. Each
event marks its group as pending, with an overrun flag and a count of
realignments that stops at 511, and the counter takes the lowest pending
group, reads its counts from the group context, adds the pending events and
writes the counts back. A write-back takes five to eight cycles, and the
write lane hands on at most one event a cycle, so a group that waits for the
write-backs of the other 63 groups keeps every realignment. Only a longer
wait, while groups below it have new events, can fill the count. One flag
holds the overruns of a wait of 63 write-backs, because a second overrun
needs a new alignment and R - 1 more words of one member, at least 552
cycles. From release 1.1 the write-back also sets the group's bit in
``GROUP_EVENT_LO`` or ``GROUP_EVENT_HI``, in the same cycle in which the counts
in the group context rise. Only one group is written back at a time. A bit is
cleared by an APB write of 1, and when the write and a set meet in one cycle
the bit stays set.

Read scheduler
~~~~~~~~~~~~~~

The scheduler serves enabled, aligned groups round robin, one chunk at a time.
A chunk is one read time t of one group. Before a chunk the scheduler reads
the group's context and checks that every member's order table entry e is
valid and lies in the write window, (e - t) mod M < R - 1; a check that fails
moves on to the next group. The window bound matters for a member that lagged
the leader by about M/2 at the alignment: its old entry is not behind t by
the half-range rule, but nothing of it was written since the alignment. Such
a member keeps the check failing until the leading member overruns and the
group realigns. A chunk is read as 4X single-byte reads at 32 bits (8X at 64): lane 0 of the
members in SQ order, then lane 1, and so on. Member k is read at deskew
address ``RING_BASE`` + R k + p. At the end of the chunk t and p advance by
one. A chunk, once started, runs to its end. The scheduler issues a read only
against credit in the eight-entry egress FIFO, counting the words in flight.

The checks run ahead of the reads. Checked chunks wait in a queue of two,
which holds at most one chunk of each group, and the next check may run while
a chunk is being read. A group is visited only when a word, an invalidate or
an enable has touched it since its last failed check or scan, so enabled
groups without traffic cost the read port nothing, and the invalidation of a
group's slots runs in bursts of eight slots per visit.

Clearing ``ENABLE`` takes effect at the next chunk boundary. A check of the
group that is running is abandoned and nothing more of the group is queued.
``ACTIVE`` and ``ALIGNED`` fall together once the scheduler's visit of the
group has ended and no chunk of it is queued or being read, so a group that
reads ``ACTIVE`` as zero reads its rings and order table slots no more.
Setting ``ENABLE`` again while ``ACTIVE`` is still set starts an alignment
that waits for that boundary in the same way.

The protocol models (see the models chapter) settle the remaining order of
events: an alignment trigger during a chunk check abandons the check, words
count towards the newest time index from the start of the slot clearing, the
scan waits at a slot until its entry is valid, t and p advance when the last
read of a chunk is loaded into the request register, and when an alignment
trigger and the setting of ``ALIGNED`` fall in one cycle the trigger wins.

Read latency
~~~~~~~~~~~~

A read takes exactly seven cycles from the scheduler's request register to the
reassembly register, from every bank, when no write holds its bank.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Station
     - Placed at
   * - 0
     - Request register
     - Hub
   * - 1
     - Spine register
     - Spine, at the bank's channel
   * - 2
     - Bank input register
     - Bank pins
   * - 3
     - SRAM access
     - Bank
   * - 4
     - Bank output register
     - Bank pins
   * - 5
     - Channel return register
     - Spine
   * - 6
     - Hub return register
     - Hub
   * - 7
     - Reassembly register
     - Hub

Writes use stations 0 to 2. A write wins its bank; a read to that bank in the
same cycle waits one cycle and is issued again from the request register. The
byte lane is selected after the bank output register, so the return path is
eight bits wide. An assertion in the RTL holds the latency at seven cycles.

Throughput
~~~~~~~~~~

Every payload byte costs one bank write (as an eighth of a word at 64 bits)
and one bank read. At full STM-4 load the reads are 4 x 1/6 x 136/140 = 0.648
per cycle against one read port, and writes average 0.08 per cycle at 64 bits
(0.16 at 32).
The sustained figure that the testbench measures is the ingress rate in bytes
per thousand cycles, whose bound at full load is 666.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 125 MHz
     - 25 MHz
     - Everything but the APB slave
   * - ``pclk``
     - 50 MHz
     - 25 MHz
     - APB slave, its half of the handshake, ``IRQ_STATUS``, ``IRQ_ENABLE``

The two clocks are asynchronous. Setup uncertainty is 240 ps and hold
uncertainty 50 ps on both clocks in both modes.

Resets
~~~~~~

Both resets are active low and asserted asynchronously at the pins. Inside
the block each passes through a reset synchronizer that both asserts and
releases the domain's reset on the domain's own clock edge, so every path
from the reset into the domain is timed. ``scan_mode`` bypasses the
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Two synchronizer stages, three ``pclk`` cycles for the ``pclk`` side to
       see ``READY`` fall, and margin.
   * - ``presetn``
     - 16 ``pclk`` cycles
     - The longest register access in the ``clk`` domain (about 18 ``clk``
       cycles) plus both synchronizers, so that the ``clk`` side sees the
       request withdrawn before any new request.

A reset of the ``clk`` domain alone clears the partitions, the write lane,
the scheduler, the egress FIFO and every ``clk`` register, ``GROUP_EVENT_LO``
and ``GROUP_EVENT_HI`` included. Ingress bytes are
dropped, ``egr_valid`` is low and every APB transfer ends with ``pslverr``
until ``READY`` is set again. ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their
values.

A reset of the ``pclk`` domain alone clears ``IRQ_STATUS``, ``IRQ_ENABLE`` and
the APB slave. Traffic goes on, and the ``GROUP_EVENT`` registers keep their
values and go on being set. ``IRQ_STATUS`` records no event that occurs while
``presetn`` is asserted or in the two ``clk`` cycles after its release.

APB handshake
~~~~~~~~~~~~~

The ``pclk`` side holds the access (address, direction, write data) and
raises a request level. The ``clk`` side synchronizes it, carries out the
access and raises an acknowledge level with the read data and status. The
``pclk`` side synchronizes the acknowledge, ends the transfer, and withdraws
the request; the ``clk`` side then drops the acknowledge, and the next
transfer waits until the ``pclk`` side has seen it fall.

The acknowledge, its read data and status, and the request synchronizer in
the ``clk`` domain are reset by ``presetn`` (through its own synchronizer on
``clk``) and not by ``rst_n``. A transfer acknowledged before ``rst_n`` thus
ends OKAY with the data it read, and one not yet acknowledged ends with
``pslverr`` when the ``pclk`` side sees ``READY`` fall. After ``presetn`` the
``pclk`` side waits for the acknowledge to be low before it accepts a request,
and the ``clk`` side raises an acknowledge only while the request is still
high, so a late acknowledge never completes a new transfer.

Events from the ``clk`` domain reach ``IRQ_STATUS`` through a four-phase
handshake for each bit, so that events are merged but never lost, and none is
seen because of a reset of either side.

Memory clearing
~~~~~~~~~~~~~~~

SRAMs are not reset. After ``rst_n`` is released the ``clk`` domain clears
one row per cycle: the partitions their context and pack memories (256 rows),
the top its order table to all ones (512 rows) and its group context to zero
(64 rows). ``READY`` is set when the longest clearing ends. The deskew banks
are not cleared; a bank word is read only after it was written since its
group last aligned.

Scan and clock gating
---------------------

Every flip-flop of the function is scanned; the spare flip-flops of the
spare-cell groups (floorplan chapter) are on no chain until a change puts
them to use. Flip-flops are replaced by scan flip-flops after
the floorplan, and chains are stitched by placement after the first global
placement. A chain holds flip-flops of one clock only and never ends on a
synchronizer's first stage. The partition has four chains; the top has seven
``clk`` chains and one ``pclk`` chain, and passes each partition's chains to
its own ports.

Register groups with a common enable are clocked through the clock gate
wrapper, whose test enable is ``scan_en``. The alarm counter's gates of the
pending events are also open while ``rst_n`` is asserted, so that those
registers clear from any starting state in simulation too, where a reset
that is low from the start acts only on a clock edge.

Floorplan
---------

The floorplan, its track budgets and its derived sizes are in the floorplan
chapter.

Verification
------------

The reference model and the self-checking testbench are written from this
specification. Counterexamples of the protocol models each became a testbench
run. The test plan is in the verification chapter.
