Interface
=========

Quinoa-VCAT has two levels. The top ``quinoa_vcat`` is what chip integration
connects. The member partition ``vcat_member`` is hardened once and placed four
times inside it as ``u_member0`` to ``u_member3``; its ports are internal to the
top but are given here because the partition is signed off on its own.

Bit numbering follows the usual SDH convention where the text speaks of bit 1
to bit 8 of an overhead byte: bit 1 is the most significant bit, ``data[7]``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 125 MHz (8 ns).
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low. At least 16 ``clk`` cycles.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low. At least 16 ``pclk`` cycles.
   * - ``ingN_data`` (N = 0..3)
     - in
     - 8
     - ``clk``
     - Byte of tributary N.
   * - ``ingN_member``
     - in
     - 7
     - ``clk``
     - Member number of the byte, 0 to 83 (VC-11) or 0 to 62 (VC-12).
   * - ``ingN_v5``
     - in
     - 1
     - ``clk``
     - The byte is the member's V5 byte.
   * - ``ingN_k4``
     - in
     - 1
     - ``clk``
     - The byte is the member's K4 byte.
   * - ``ingN_valid``
     - in
     - 1
     - ``clk``
     - The other ``ingN_`` inputs carry a byte in this cycle.
   * - ``egr_data``
     - out
     - 32
     - ``clk``
     - Four payload bytes of one group; the earliest byte is ``egr_data[31:24]``.
   * - ``egr_group``
     - out
     - 6
     - ``clk``
     - Group number of ``egr_data``.
   * - ``egr_valid``
     - out
     - 1
     - ``clk``
     - ``egr_data`` and ``egr_group`` hold a word.
   * - ``egr_ready``
     - in
     - 1
     - ``clk``
     - The GFP decapsulator takes the word in a cycle where ``egr_valid`` and
       ``egr_ready`` are both high.
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB byte address. Bits 1 and 0 are ignored.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control.
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - APB write data.
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - APB read data, valid with ``pready`` in a read transfer.
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Ends the access phase. Every transfer has wait states.
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Error response, valid with ``pready``.
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high, level: ``IRQ_STATUS`` and ``IRQ_ENABLE`` have a
       common bit set.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional operation.
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode: bypasses the reset synchronizers. Held low in
       functional operation.
   * - ``scan_in``
     - in
     - 24
     - by chain
     - Scan chain inputs. Chains 4N to 4N+3 run through ``u_memberN``, chains
       16 to 22 hold the top's ``clk`` flip-flops and chain 23 its ``pclk``
       flip-flops.
   * - ``scan_out``
     - out
     - 24
     - by chain
     - Scan chain outputs, numbered as ``scan_in``. Low while ``scan_en`` is low
       is not guaranteed.

Ingress
-------

Each tributary delivers at most one byte in any six consecutive ``clk``
cycles. A byte with ``ingN_valid`` low is ignored whatever the other inputs
carry. A byte whose member number is at or above the partition's member count
(84 for VC-11, 63 for VC-12) is dropped. Bytes are also dropped while their
partition is in reset or clearing its own memories. A partition's clearing
ends about 260 cycles before ``STATUS.READY`` is set.

The low-order pointer processor has removed V1 to V4. The byte sequence of one
member is therefore its VC-11 or VC-12 multiframe: V5, payload, J2, payload,
N2, payload, K4, payload, repeated. ``ingN_v5`` marks V5 and ``ingN_k4``
marks K4 (see the specification for how they are checked).

.. list-table::
   :header-rows: 1

   * - VC
     - Bytes per multiframe
     - V5
     - J2
     - N2
     - K4
     - Payload bytes
   * - VC-11
     - 104
     - 0
     - 26
     - 52
     - 78
     - 100
   * - VC-12
     - 140
     - 0
     - 35
     - 70
     - 105
     - 136

Egress
------

``egr_data``, ``egr_group`` and ``egr_valid`` come from an eight-entry FIFO and
hold their values until the word is taken. ``egr_ready`` may be held low for
any time. Words of one group leave in the order of the group's payload, and
the words of different groups may interleave. ``egr_valid`` is low while the
``clk`` domain is in reset or clearing its memories.

APB
---

The slave follows AMBA APB with ``pready`` and ``pslverr`` (APB3). Every
register access is carried out in the ``clk`` domain through a four-phase
request and acknowledge handshake, so every transfer has wait states. At the
clock frequencies of the specification a transfer has at most the wait states
below, and up to two more when a synchronizer resolves a cycle late. The
figures include the cycle that a transfer started right after the previous
one waits for its acknowledge to fall. ``pstrb`` and ``pprot`` are not
provided; writes are whole words.

.. list-table::
   :header-rows: 1

   * - Registers
     - ``pclk`` wait states, at most
   * - ``ID``, ``STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``MEMBER_SEL``,
       ``GROUP_EVENT_LO``, ``GROUP_EVENT_HI``, ``GROUP_CTRL``
     - 7
   * - ``GROUP_CFG``, ``GROUP_COUNT``
     - 9
   * - ``MEMBER_CFG``, ``MEMBER_LOC``, ``MEMBER_STATUS``, ``MEMBER_COUNT``,
       ``PART_CFG``
     - 13

A transfer ends with ``pslverr`` high, and has no effect, in these cases:

- the ``clk`` domain is in reset or clearing its memories (``STATUS.READY``
  low), or enters reset before it acknowledged the transfer (for a member
  register write see Requests that meet);
- the address is not in the register map;
- a write to ``GROUP_CFG`` of a group whose ``GROUP_CTRL.ENABLE`` or
  ``GROUP_CTRL.ACTIVE`` is set;
- a write to ``PART_CFG`` of a partition in which a member is enabled.

Every other transfer ends OKAY. A write to a read-only register (``ID``,
``STATUS``, ``GROUP_COUNT``) has no effect. A read that ends with ``pslverr``
returns zero on ``prdata``.

Register map
------------

Addresses are byte addresses. Reserved bits read as zero and are ignored on
write. Every register below is in the ``clk`` domain except ``IRQ_STATUS`` and
``IRQ_ENABLE``, which are in the ``pclk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x51560002
     - Design identifier and revision. Bits 15:0 are the revision: 2 from
       release 1.1, 1 in release 1.0.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``READY``: the ``clk`` domain is out of reset and its memories are
       cleared. Bits 5:4 ``DESKEW_WIDTH``: 1 for 32, 2 for 64.
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Event bits, set by the ``clk`` domain and cleared by writing 1. Bits 3:0
       ``MEMBER_ALARM``: a member of partition N stopped sending words. Bit 4
       ``OVERRUN``: a group overran. Bit 5 ``REALIGN``: a group started an
       alignment other than at its enable.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 5:0 enable the ``IRQ_STATUS`` bits of the same number onto ``irq``.
   * - 0x010
     - ``MEMBER_SEL``
     - RW
     - 0
     - Bits 6:0 ``MEMBER``, bits 9:8 ``PARTITION``: the member reached through
       the member window.
   * - 0x018
     - ``GROUP_EVENT_LO``
     - W1C
     - 0
     - Bit G is set for group G (0 to 31) in the cycle in which the group's
       ``OVERRUNS`` or ``REALIGNS`` count rises. Writing 1 clears a bit. From
       release 1.1.
   * - 0x01C
     - ``GROUP_EVENT_HI``
     - W1C
     - 0
     - As ``GROUP_EVENT_LO``, bit G - 32 for groups 32 to 63. From release
       1.1.
   * - 0x020
     - ``MEMBER_CFG``
     - RW
     - 0
     - Window onto the selected member's configuration, see below.
   * - 0x024
     - ``MEMBER_LOC``
     - RW
     - 0
     - Window onto the selected member's ring location.
   * - 0x028
     - ``MEMBER_STATUS``
     - RO
     - 0
     - Window onto the selected member's state.
   * - 0x02C
     - ``MEMBER_COUNT``
     - RO
     - 0
     - Window onto the selected member's counters.
   * - 0x030 + 4N
     - ``PART_CFG`` (N = 0..3)
     - RW
     - 0
     - Bit 0 ``VC11``: partition N carries 84 VC-11 members (1) or 63 VC-12
       members (0). After a change, a member's status and counters hold no
       defined value until it has received a V5 byte.
   * - 0x100 + 4G
     - ``GROUP_CFG`` (G = 0..63)
     - RW
     - 0
     - Bit 0 ``VC11``: the group's type. Bits 6:1 ``MEMBERS``: X - 1, where X
       is the number of members, 1 to 64. Bits 16:8 ``SLOT_BASE``: the group's
       first order table slot. Bits 29:17 ``RING_BASE``: the deskew address of
       the ring of the member with sequence number 0.
   * - 0x200 + 4G
     - ``GROUP_CTRL`` (G = 0..63)
     - RW / RO
     - 0
     - Bit 0 ``ENABLE`` (RW): writing the value that it holds has no effect,
       so a read-modify-write does not realign the group. Bit 8 ``ACTIVE``
       (RO): the scheduler still serves the group. It is set with ``ENABLE``
       and, after ``ENABLE`` is cleared, falls with ``ALIGNED`` once no
       chunk of the group is queued or being read. Bit 9 ``ALIGNED`` (RO):
       the group's read time is set.
   * - 0x300 + 4G
     - ``GROUP_COUNT`` (G = 0..63)
     - RO
     - 0
     - Bits 15:0 ``OVERRUNS`` and bits 31:16 ``REALIGNS``, counting modulo
       2\ :sup:`16`.

The counts rise, and the ``GROUP_EVENT`` bits are set, when the alarm
counter writes a group's counts back to the group context. That follows the
event that sets ``IRQ_STATUS.OVERRUN`` or ``IRQ_STATUS.REALIGN`` by at least
five cycles, and by up to 64 write-backs of five to eight cycles each after
the later of the event and the last event of any group below it, because the
counter serves the lowest pending group first. Events of
one group that wait together are counted in one write-back and set its bit
once, and a rise of a bit that is already set is merged with it, so
``GROUP_COUNT`` gives the number of events.

A handler clears ``IRQ_STATUS`` first, then reads both ``GROUP_EVENT``
registers and clears them with the values read. An event between the clear of
``IRQ_STATUS`` and the read then raises ``irq`` again, and its bit is either
read or left set. The bit of an event that had set ``IRQ_STATUS`` before the
clear can still be set up to the bound above after it, without a new
interrupt, so a handler that must find every group reads the ``GROUP_EVENT``
registers once more after that time.

Release 1.0 has no ``GROUP_EVENT`` registers, and an access to 0x018 or 0x01C
ends with ``pslverr`` there.

Member registers
~~~~~~~~~~~~~~~~

The member window reaches the member that ``MEMBER_SEL`` names. A member
number at or above the partition's member count reads as zero and ignores
writes, with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Description
   * - ``MEMBER_CFG``
     - 0
     - ``ENABLE``
     - The member may send words. Cleared by reset.
   * -
     - 13:8
     - ``GROUP``
     - The group of the member.
   * -
     - 21:16
     - ``EXPECTED_SQ``
     - The sequence number that the member must carry.
   * - ``MEMBER_LOC``
     - 8:0
     - ``SLOT``
     - The member's order table slot, ``SLOT_BASE`` + ``EXPECTED_SQ`` of its
       group.
   * -
     - 28:16
     - ``RING_BASE``
     - The deskew address of the member's ring, the group's ``RING_BASE`` +
       R x ``EXPECTED_SQ``.
   * - ``MEMBER_STATUS``
     - 0
     - ``IN_FRAME``
     - A V5 byte has been seen and the byte count agrees with the flags.
   * -
     - 1
     - ``MF_LOCK``
     - The K4 bit 1 multiframe is locked.
   * -
     - 2
     - ``MFI_ACCEPTED``
     - The multiframe indicator is accepted.
   * -
     - 3
     - ``SQ_ACCEPTED``
     - A sequence number is accepted.
   * -
     - 4
     - ``SENDING``
     - The member sends words to the top.
   * -
     - 10:8
     - ``SIGNAL_LABEL``
     - The accepted signal label, V5 bits 5 to 7.
   * -
     - 20:16
     - ``MFI``
     - The member's current multiframe indicator.
   * -
     - 29:24
     - ``SQ``
     - The last accepted sequence number, zero before the first acceptance
       and kept when ``SQ_ACCEPTED`` falls.
   * - ``MEMBER_COUNT``
     - 15:0
     - ``BIP_ERRORS``
     - BIP-2 errors, counting bits, modulo 2\ :sup:`16`.
   * -
     - 31:16
     - ``STOPS``
     - Times the member stopped sending, modulo 2\ :sup:`16`.

Writing ``MEMBER_CFG`` or ``MEMBER_LOC`` of a member that is sending stops it:
it sends an invalidate for its old group and slot and restarts as described in
the specification. Software must keep ``SLOT`` and ``RING_BASE`` consistent
with the group as given above; other values give wrong data on egress for the
groups whose slots or rings are touched, but never stop the unit. Order table
slots and rings may be given to another group only after the group that held
them reads ``ACTIVE`` as zero, because its last chunk may still be reading
them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A member register write and a byte of the same member in the partition
     - The write and the byte take different slots of the partition's
       six-cycle schedule. A byte whose context was read before the write
       completes uses the old configuration; the next byte uses the new one.
       Provisioning is held in pack-memory rows that the byte pipeline only
       reads, so the write is never undone.
   * - A member register read and the byte pipeline
     - The read waits for a free slot and returns the state after the last
       completed byte of that member.
   * - APB access and the scheduler on the group context
     - The scheduler's read at a chunk start has priority, then an alarm's
       count update, then APB. An APB access waits at most two cycles.
       Configuration and counters are written with separate bit masks, so
       neither overwrites the other.
   * - ``GROUP_CTRL.ENABLE`` cleared while a chunk of the group is being read
     - The chunk is read to its end; ``ACTIVE`` falls at the chunk boundary.
       Words of the group that reach the write lane after the write are
       dropped.
   * - The write lane and a scheduler check on the order table
     - The write lane always wins the port. The check resumes at the slot
       that it lost.
   * - A bank read and a bank write to the same bank
     - The write wins; the read waits one cycle and is issued again. A read
       never overtakes the write of the word that it reads.
   * - Two or more partitions with words for the write lane
     - One bank write per cycle, round robin over the four write buffers.
   * - An APB transfer and ``rst_n``
     - A transfer that the ``clk`` domain acknowledged before the reset ends
       OKAY with the data that it read. A transfer not yet acknowledged ends
       with ``pslverr``. A member register write in it may already have taken
       effect in its partition, and a stop of a sending member that it caused
       sets ``IRQ_STATUS.MEMBER_ALARM``. Any other write in it has no effect.
   * - An APB transfer and ``presetn``
     - The transfer in flight is abandoned. The ``clk`` domain completes or
       drops the access but suppresses its acknowledge, and the first transfer
       after the reset is not completed by it.
   * - A count rise of group G and a write of 1 to its ``GROUP_EVENT`` bit in
       the same cycle
     - The bit stays set, so that the event is not lost. A count rise in any
       later cycle sets the bit again.
   * - Count rises of two or more groups in one cycle
     - Cannot happen: the alarm counter writes one group's counts at a time,
       at least five cycles apart. Each write-back sets its own group's bit.
       An overrun and a realignment of one group that wait together set it
       once.
   * - An overrun or realignment while ``rst_n`` is asserted
     - It is not counted and sets no ``GROUP_EVENT`` bit: the ``clk`` domain,
       its alarm counter and both ``GROUP_EVENT`` registers are held in reset.
   * - An APB access in the first ``pclk`` cycle after ``rst_n`` ends
     - It ends with ``pslverr`` until ``STATUS.READY`` is set, as every access
       to a ``clk`` register. After that the ``GROUP_EVENT`` registers read
       zero until the first count rise.
   * - An APB access in the first cycle after ``presetn`` ends
     - It waits until the ``clk`` side's acknowledge of the abandoned transfer
       has fallen, then proceeds. ``presetn`` leaves both ``GROUP_EVENT``
       registers as they were, except that a clearing write that the ``clk``
       side had already started when ``presetn`` fell may still take effect.

Partition ports
---------------

Every partition port is registered inside the partition, at its pins. Each
partition's ``rst_n`` comes from a reset synchronizer of its own in the top
(``g_member_reset``), which releases on the same ``clk`` edge as the top's
``clk`` domain, and the partition passes it through a second synchronizer.
A partition therefore leaves reset two ``clk`` cycles after the top. Nothing
reaches it in those cycles: its register accesses are refused until the
memories are cleared, hundreds of cycles later, and the write lane takes
words only from a partition that sends them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Clock and reset of the partition.
   * - ``ing_data``, ``ing_member``, ``ing_v5``, ``ing_k4``, ``ing_valid``
     - in
     - 8, 7, 1, 1, 1
     - Ingress, as ``ingN_``.
   * - ``wr_valid``
     - out
     - 1
     - A member word or an invalidate, for one cycle.
   * - ``wr_kind``
     - out
     - 1
     - 0 for a word, 1 for an invalidate.
   * - ``wr_group``
     - out
     - 6
     - Group of the member.
   * - ``wr_slot``
     - out
     - 9
     - Order table slot of the member.
   * - ``wr_base``
     - out
     - 13
     - Ring base of the member (words only).
   * - ``wr_time``
     - out
     - 16
     - Time index T of the word (words only).
   * - ``wr_data``
     - out
     - ``DESKEW_WIDTH``
     - The word; the earliest byte in the most significant lane (words only).
   * - ``cfg_req``
     - in
     - 1
     - A register access, for one cycle. At most one is outstanding.
   * - ``cfg_write``
     - in
     - 1
     - The access is a write.
   * - ``cfg_addr``
     - in
     - 9
     - Bits 8:2 the member (127 for ``PART_CFG``), bits 1:0 the register:
       0 ``MEMBER_CFG``, 1 ``MEMBER_LOC``, 2 ``MEMBER_STATUS``,
       3 ``MEMBER_COUNT``.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - The access is complete, for one cycle.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data with ``cfg_ack``. For a write, bit 0 is set when the write was
       refused.
   * - ``cfg_alarm``
     - out
     - 1
     - A member of the partition stopped sending, for one cycle.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The partition's four scan chains.

A partition sends at most two ``wr_`` transfers in any six cycles: the word or
invalidate of a byte, and the invalidate of a register write.
