Verification
============

The unit is verified at its top level by the self-checking testbench
``quinoa_vcat_tb``, written from the specification and the interface chapter
without reference to the RTL's internals. It drives the four ingress buses with
generated member byte streams, provisions and reads the unit over APB, and
checks every egress word against a reference model. The bench instantiates the
design once as ``dut``, overrides no parameter, reads no internal signal and
writes no file.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/quinoa_vcat_tb.sv``
     - Top module: clocks, resets, the design, ingress pacing, egress sink,
       register and provisioning tasks, the verdict
   * - ``tb/vcat_tb_tests.svh``
     - The runs, included into the top module
   * - ``tb/vcat_tb_apb.sv``
     - APB master
   * - ``tb/vcat_tb_pkg.sv``
     - Sizes, register map, payload function and error log
   * - ``tb/vcat_member_stream.svh``
     - Stream generator of one member
   * - ``tb/vcat_member_model.svh``
     - Reference model of one member's receive side
   * - ``tb/vcat_ref_model.svh``
     - Reference model of the unit: members, groups, registers, interrupts
   * - ``tb/vcat_scoreboard.svh``
     - Egress check of one group
   * - ``tb/run.sh``
     - Builds and runs every run in Verilator and in the simulator at both
       deskew widths

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` takes its period from ``+period_ns`` (8 ns). ``pclk`` runs at 20 ns
with a 3.3 ns offset, so its edges move against those of ``clk``. Both resets
are low from time zero, ``presetn`` for 18 ``pclk`` cycles and ``rst_n`` for 20
``clk`` cycles plus the rest of the ``presetn`` time. Nothing is judged before
the reset has been low for three ``clk`` edges, so a run from a random or
all-ones start passes on the same terms.

Stimulus
~~~~~~~~

Each member stream is the byte sequence of its VC multiframes: V5, payload,
J2, payload, N2, payload, K4, payload. Byte index 0 of a stream is V5 of frame 0
of a chosen K4 multiframe, so the starting MFI is chosen per group. V5 carries
the BIP-2 of the previous multiframe and the member's signal label. K4 bit 1
carries the alignment signal 0111 1111 110 in frames 0 to 10 and zeros after
it. K4 bit 2 carries the MFI and SQ strings, and random bits in frames 11 to
31, which the unit must ignore. J2, N2 and the other K4 bits are random.

A payload byte is a hash of the group's seed, the member's SQ and the byte's
absolute payload index, counted over all K4 multiframes since the stream's
origin. A stale, misplaced or repeated byte therefore differs from the expected
one with a probability of 255 in 256, and a 32-bit word with a probability
close to one.

A differential delay of d words is made by starting the member's stream
``round(d x W/8 x B / P)`` bytes late, where W is ``DESKEW_WIDTH``, B the
bytes and P the payload bytes of a VC multiframe. A negative delay makes a
member lead. Bytes before a stream's start, and before a chosen quiet point,
are random and carry no flags, so the member stays out of frame until its
first V5 after that point.

Each tributary serves a round of members, one byte every six cycles, which is
the full STM-4 byte load. Every tributary of a run has a round of the same
length, one member in most runs and two in ``workload``, so the members of a
group receive bytes at the same rate and their delays stay fixed. Time is
compressed as far as the interface allows. A member sends its first word 160 VC
multiframes after its first V5, about 100,000 cycles for VC-11 and 134,000 for
VC-12 with one member on each bus.

The runs spread their groups and members over the number ranges (groups 0,
6, 11, 18, 24, 33, 37, 40, 44, 51 and 57, members from 1 to 76), because much
of the per-group and per-member logic is replicated and a fault in one copy
shows only when that number carries traffic. Every run reads ``MEMBER_CFG``
and ``MEMBER_LOC`` of one member of each tributary after the power-on reset,
which must read zero once the memories are cleared.

Errors are injected by K4 multiframe number: an inverted alignment bit (frame
3), an MFI string advanced by 11, an SQ string with bits inverted, one or two
inverted BIP-2 bits in the next V5, and a changed signal label.

Reference model
~~~~~~~~~~~~~~~

Every byte that the bench drives while ``STATUS.READY`` is known to be set
also goes to the model of its member, which follows the specification's rules
for framing, BIP-2, signal label, K4 multiframe lock, MFI and SQ acceptance
and sending. The model gives the expected ``MEMBER_STATUS`` and
``MEMBER_COUNT``, and an invalidate wherever the member stops sending. The
unit model adds provisioning, group enable and activity, the realignment count
of each group, ``IRQ_STATUS`` and ``IRQ_ENABLE``, and the expected ``pslverr``
of every access.

Every register read is compared with the model under a mask. The mask leaves
out the MFI field of ``MEMBER_STATUS``, which may be one either side of the
model's value because it steps once per K4 multiframe. It leaves out
``GROUP_CTRL.ALIGNED`` of an enabled group, and ``ACTIVE`` of a disabled group
until a read has seen it fall. ``IRQ_STATUS`` and ``GROUP_COUNT`` are compared
exactly only at quiet points.

Ingress is held from the release of ``rst_n`` until the bench has read
``READY``, so that the model sees exactly the bytes that the unit accepts.
Bytes driven while ``rst_n`` is low must be dropped.

Egress check
~~~~~~~~~~~~

The expected payload stream of a group is its members' payload interleaved
byte by byte in SQ order, word time by word time: chunk t holds lane 0 of
members 0 to X-1 at word t, then lane 1, and so on. Each egress word is the
next four bytes of that stream, the earliest in ``egr_data[31:24]``. The
scoreboard applies these rules:

- The first word after a group's enable may start any chunk t from the newest
  word of the group's members less 2R + 16 up to one past the oldest newest
  word. Later words narrow the candidates until one is left.
- After that, every word must continue the stream: no byte may be lost,
  repeated or reordered, and no stale byte may appear.
- The stream may jump forward only at a chunk boundary, and only while a
  realignment is expected: after an invalidate that the model predicts, after
  a stall past the read margin, or after a reset. The next chunk must lie
  beyond the last one delivered.
- After a disable, the group's stream must end on a chunk boundary once
  ``ACTIVE`` has fallen and the egress FIFO has drained, and no word of the
  group may follow.
- A word with unknown bits, of a group that is not enabled, or of a group
  whose members never send, is an error.

The sink also checks that ``egr_data`` and ``egr_group`` hold while
``egr_valid`` waits for ``egr_ready``, that ``egr_valid`` is never unknown
after reset, and that it is low from the third ``clk`` edge of ``rst_n`` on.
A group that is flowing must keep its egress within R words of its slowest
member.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

The outcomes given in the specification (Clocks, resets and modes) and in the
interface chapter (Requests that meet) are checked exactly:

- While the ``clk`` domain is in reset or clearing, every transfer ends with
  ``pslverr`` and ``prdata`` zero, and a write has no effect.
- A transfer in flight at ``rst_n`` ends either OKAY with all of the data of
  the register read, or with ``pslverr`` and zero. A write in it takes effect
  exactly when it ends OKAY, shown on ``IRQ_ENABLE``, which ``rst_n`` keeps.
- A transfer in flight at ``presetn`` is abandoned. A write in it may land or
  not. The first transfer after the reset returns its own register's value,
  never the data of the abandoned access, and ``IRQ_ENABLE`` and
  ``IRQ_STATUS`` read zero.
- The access after a reset starts in the first ``pclk`` cycle after the reset
  ends, and must end: after ``rst_n`` with ``pslverr``, after ``presetn``
  alone with the register's value.
- Every transfer must see ``pready`` within 600 ``pclk`` cycles.

Each reset is held at its minimum length: ``rst_n`` 16 ``clk`` cycles and
``presetn`` at least 16 ``pclk`` cycles.

Runs
----

The design description lists seven runs. Each prints ``FIGURE cycles`` and ends
with ``BENCH PASS``, or prints ``BENCH FAIL`` and calls ``$error``. A watchdog
in each run ends it when its cycle budget is spent.

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Drives
     - Checks
     - Review rows
   * - ``workload``
     - Full STM-4 load: two VC-12 members on each tributary, all eight in
       group 44 with delays of 0 to 26 words, starting MFI 20. Register traffic
       at the full byte rate during the steady window: status and counters of
       the active members, group state, and provisioning of members without
       traffic, each read back. Then four enabled groups of 63 members that
       never become ready, and eight egress stalls of 0.9 times the read margin
       of the 26-word member.
     - Every egress word. ``FIGURE ingress_bytes_per_kcycle`` over 12,000
       steady cycles (bound 666) and ``FIGURE egress_bytes_per_kcycle``.
       Egress payload at least 95% of the ingress payload in the window. No
       jump, overrun or realignment, refused ``PART_CFG`` writes while members
       are enabled.
     - 6, 7, 9
   * - ``mfi_wrap``
     - Groups 40 and 11, each of two VC-11 members across four tributaries,
       at 10 and 19 words of delay, from MFI 25, so that both align before the MFI wrap and
       read across it. Egress stalls of 0.9 times the read margin every 1,000
       to 1,500 cycles, until 4,000 cycles after the most delayed member has
       wrapped. Then ``egr_ready`` is held low from inside a chunk of the
       19-word group for R + 8 word times.
     - Every egress word through the wrap. No overrun or realignment before
       the long stall. After it: no corrupted word, a jump at a chunk boundary
       in both groups, ``OVERRUNS`` at least one, ``REALIGNS`` equal to
       ``OVERRUNS``, ``IRQ_STATUS.OVERRUN`` and ``REALIGN``, ``irq`` high,
       then clear.
     - 1, 3, 6
   * - ``bringup``
     - Group 37 enabled before its members lock, its second member (3.11)
       locking about 20 VC multiframes later. Group 57 (members 2.31 and
       1.76) enabled only after both of its members send, the leader 17 words
       ahead. Six disables and enables of group 57 at random phases. Refused
       and ignored accesses, and three pairs of back-to-back transfers. Then
       group 37 is disabled in mid-traffic and its member 0.10 is disabled by
       a ``MEMBER_CFG`` write. Group 57 is moved onto group 37's order table
       slots and rings by ``MEMBER_LOC`` writes to its sending members.
     - Every egress word, no stale byte at any alignment. ``GROUP_CFG`` of an
       enabled group refused and unchanged, ``PART_CFG`` refused, unmapped
       addresses refused with zero data, ``ID`` unchanged by a write, the
       member window out of range reads zero and ignores writes with OKAY.
       The member out of frame reads ``IN_FRAME`` clear. Group 37 ends on a
       chunk boundary. The location writes hold against the byte pipeline
       over six read-backs. Group 57 is undisturbed by the disabled group's
       words in its slots. The disabled member stays stopped and its
       neighbour goes on sending. At the end ``MEMBER_STATUS`` and
       ``MEMBER_COUNT`` of all 84 members of tributary 2, which carries one
       register stop.
     - 2, 7, 15, 17
   * - ``lom_reset``
     - Random start state. A VC-11 group of three (group 24) and a group of
       one (group 0). Two
       alignment mismatches in a row on one member, and single errors on the
       others: one alignment mismatch, one corrupted MFI string, one corrupted
       SQ string, three BIP-2 bit errors and a new signal label. Then
       ``presetn`` alone in mid-traffic, ``rst_n`` alone in mid-traffic with
       full recovery, and both together.
     - The member out of lock stops, its group realigns and resumes after
       relock with no stale byte. Its status is read every quarter K4
       multiframe through the relock, so ``SQ_ACCEPTED`` may not come early. The single errors stop nobody
       (``STOPS`` zero, no jump), ``BIP_ERRORS`` counts three, the label
       changes. ``REALIGNS`` one, alarm of tributary 1 and ``REALIGN`` set.
       ``presetn``: no jump, the interrupt registers clear, the first access
       is served. ``rst_n``: egress goes quiet, the first access is refused,
       ``IRQ_ENABLE`` is kept, provisioning reads zero, the groups recover.
     - 2, 5, 16, 18
   * - ``resets``
     - No traffic. ``rst_n`` asserted every 11 ns across a read of
       ``GROUP_CFG``, a write of ``IRQ_ENABLE`` and a read of ``MEMBER_CFG``.
       ``presetn`` across a ``MEMBER_CFG`` read and a ``GROUP_CFG`` write.
       Both resets across a ``GROUP_CFG`` read. Each reset is followed by an
       access in the first ``pclk`` cycle after it ends.
     - The outcomes of Resets and crossings above, with both outcomes seen in
       every ``rst_n`` sweep.
     - 4, 5, 18
   * - ``half_range``
     - Groups 6 and 33, each of two VC-11 members, whose second member
       carries an MFI 16 below the first, which is M/2 at either width. In
       group 6 its bytes arrive one word early, so it lags by M/2 - 1 words
       (12,799 at 32 bits). In group 33 they arrive in phase and the lag is
       exactly M/2.
       Both groups are enabled before their members send.
     - No egress word of either group. ``OVERRUNS`` at least one and
       ``REALIGNS`` equal to it in both groups, ``IRQ_STATUS`` 0x30 and
       ``irq`` high, both bits set again after a clear. ``ACTIVE`` falls
       after the disable. At the end ``GROUP_CTRL`` and ``GROUP_COUNT`` of
       all 64 groups, so an alarm counted in the wrong group shows.
     - 2, 3
   * - ``stalled_chunk``
     - Group 18 of three VC-12 members (0.29, 1.1 and 2.36) and a spare
       group 51 of one member (3.28). The scheduler is stopped inside a chunk
       (below), and meanwhile group 18 is disabled and enabled again, once
       for each word inside a chunk. Then member 1.1 is stopped by a
       ``MEMBER_CFG`` write in the same window. Then group 18 is disabled in
       a stalled chunk, and after ``ACTIVE`` has fallen its first slot and
       ring go to group 51, while the members of group 18 go on sending.
       Member 0.29, which holds that slot, is then stopped by a
       ``MEMBER_CFG`` write.
     - Every byte of the stalled chunk. ``ALIGNED`` zero with ``ENABLE`` and
       ``ACTIVE`` set from the trigger until egress resumes, then a jump
       straight after the stalled chunk to a later one, and ``ALIGNED`` set
       again. No overrun, ``REALIGNS`` counts the stop alone. After the
       disable ``ACTIVE`` stays set and ``GROUP_CFG`` is refused, and the
       stream ends exactly at the end of the stalled chunk. Group 51 delivers
       only its own member's payload, and does not realign on the
       invalidate of a group 18 member that names its slot. ``STOPS`` of
       each member stopped by a write counts that stop.
     - 3, 7, 17

The second review's cases are covered as follows. A member word that arrives
during the alignment scan (review row 15) can occur at every alignment with
traffic flowing, most often in ``bringup``, where group 57 is realigned seven
times at random phases against its members' words. A slot left unwritten by
such a race holds an older word, or the unwritten contents of a bank, and shows
as a stale byte. One corrupted MFI string in an aligned member (row 16) is
injected in ``lom_reset`` on two members. Words of a member of a disabled
group in slots that another group now uses (row 17) are the last phases of
``bringup`` and ``stalled_chunk``. An APB read acknowledged just before ``rst_n`` (rows 5 and 18)
is the ``rst_n`` read sweep of ``resets``, which demands the whole register
value or ``pslverr`` with zero.

The protocol models' findings are covered as follows:

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
   * - Chunk check over half the range
     - ``half_range``
   * - Alignment during a chunk
     - ``stalled_chunk``, the enable and member stop phases
   * - Reuse of the slots of an active group
     - ``stalled_chunk``, the last phase, which follows the rule
   * - Words of a disabled group
     - ``bringup`` and ``stalled_chunk``, the last phases
   * - Words during the scan and in the cycle that sets ``ALIGNED``
     - ``bringup`` and every other alignment with traffic, by chance
   * - Write window of R - 1
     - ``mfi_wrap``, an overrun after a stall past the read margin, without
       the word at which it starts

In ``stalled_chunk`` the scheduler is stopped at a chosen word w of a chunk
c with no later chunk ready. The members' byte streams pause once each has
completed word c, which leaves gaps on their tributaries, and ``egr_ready``
falls when the word eight egress words before word w of chunk c is at the
head of egress, so that the eight-entry egress FIFO fills up to word w. The
check of chunk c + 1 then fails, and an alignment has nothing to wait for but
chunk c. After the trigger the members resume and run R + 8 words while
``egr_ready`` stays low, which overwrites every slot of the stalled chunk if
the alignment completes early. Stalls at word 0 of a chunk are not made,
because the scheduler is then between chunks and an alignment may complete
at once.

The largest group carries eight VC-12 members, two on each tributary, in
``workload``. A group of 63 members would need 63 / 4 members on each bus and
about 2.2 million cycles to lock, which the run time does not allow. The four
enabled groups of 63 members without traffic give the order table its largest
scan load instead.

Run times
~~~~~~~~~

Cycles of ``clk`` at a deskew width of 32, and processor time of each run in
the sign-off bench build (Verilator, cell models from Liberty), measured while
other sign-off jobs shared the machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
   * - ``workload``
     - 309,000
     - 8.2
   * - ``mfi_wrap``
     - 154,000
     - 3.6
   * - ``bringup``
     - 169,000
     - 8.8
   * - ``lom_reset``
     - 367,000
     - 8.9
   * - ``resets``
     - 53,000
     - 1.1
   * - ``half_range``
     - 109,000
     - 3.2
   * - ``stalled_chunk``
     - 194,000
     - 5.9

The seven runs took 39 to 40 s of processor time together in two such
measurements, and the sign-off bench check, whose limit is 40 s, passed both
times. On an idle machine the same runs took 34 to 37 s
before the register sweeps of ``bringup`` and ``half_range`` were added, which
cost about 20,000 cycles. Any further run must therefore be short. The bench
build of ``tb/run.sh``, with the kit's SRAM and clock gate models, is about a
third slower. Most of the time is spent on member lock, 160 VC multiframes of
each member's bytes. In ``stalled_chunk`` two member restarts wait for the
next K4 multiframe, up to 27,000 cycles each.

Running the bench
-----------------

``tb/run.sh`` builds the bench with Verilator and runs every entry of the
design description's plusargs list, then does the same in the team's
four-state simulator, first at a deskew width of 32 and then at 64
(``+define+VCAT_DESKEW_64``). It adds the kit's SRAM models, the core
behavioural model with ``FUNCTIONAL``, and the standard cell models for the
clock gate. Builds and logs go to ``build/tb/``. It prints one PASS or FAIL
line per run and a final line such as ``28 passed, 0 failed``, and exits
non-zero on any failure. Arguments narrow it to one tool, one width or one
run, for example ``tb/run.sh verilator 64 mfi_wrap``.

A run passes when its last line is ``BENCH PASS`` and the simulator exits with
zero, so a failed assertion in the RTL fails the run. The run marked with
``+verilator+rand+reset+2`` starts from random state in Verilator. The
simulator takes its random-start option from ``SIM_RANDOM_START`` in the make
include, with ``SEED`` replaced by the run's seed, and drops the design's own
assertions in that run (see Misses and weaknesses). Without it the run starts
from unknown values and its line says so.

Decisions of the bench
----------------------

The specification leaves these points open. The bench takes the reading that
a user of such a block would expect:

- MFI acceptance needs three strings in a row, each one more than the one
  before it. SQ and MFI strings count only while the member was locked
  before the K4 byte that ends them, so the string that completes at the
  locking frame does not count. Either reading sends the first word in the
  fifth K4 multiframe after the first V5.
- During the multiframe search, the frame number counts at every V5 from the
  first match. A framing loss ends the search.
- The signal label counts every V5 byte, in frame or not.
- A write to a read-only register ends OKAY and has no effect. Only the cases
  listed in the interface chapter end with ``pslverr``.
- ``GROUP_COUNT`` counts over the life of the group context. Enabling a group
  clears neither count, and ``REALIGNS`` equals the invalidates that reached
  the group while it was enabled plus its overruns.
- An APB access phase that the slave first sees after its own reset has
  ended, because the setup phase fell in the reset, must still complete.
- Setting ``ENABLE`` while ``ACTIVE`` is still set starts an alignment at the
  group's enable, so it adds nothing to ``REALIGNS`` and does not set
  ``IRQ_STATUS.REALIGN``. The egress stream of the old alignment goes on to
  the end of its chunk and then jumps.
- With two members exactly M/2 apart, either may count as the newest, since
  neither difference exceeds M/2. Both choices must end in an overrun and no
  egress word.

Mutant testing
--------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, at the top level and again with the partition netlist in place
of the four partitions. The draw depends only on each expression's text, so
the same mutants return while the RTL stays as it is. Every survivor of the
first measurement was traced to the port behaviour it changes, and the bench
gained the check or stimulus that shows it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Check
   * - Per-group state, alarm counting or ``ACTIVE`` of one group
     - Groups spread over the range, and ``GROUP_CTRL`` and ``GROUP_COUNT``
       of all 64 groups at the end of ``half_range``
   * - Per-member sending or stop flags of one member number
     - Members 1, 28, 29, 36, 63 and 76 carry traffic, ``STOPS`` read after
       every register stop, all 84 members of one tributary read in
       ``bringup``
   * - ``ENABLE`` ignored by the send decision
     - A sending member disabled in ``bringup`` must stay stopped
   * - ``IN_FRAME`` stuck at one
     - A member read during its quiet bytes in ``bringup``
   * - A partial memory clearing
     - Provisioning read back after power-on, and after ``rst_n`` in
       ``lom_reset``
   * - SQ accepted one string early after a relock
     - Status of the relocking member read every quarter K4 multiframe in
       ``lom_reset``

Results of the sign-off mutant check before and after these changes:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Limit
     - Before
     - After
   * - ``quinoa_vcat``
     - all
     - 85%
     - 23 of 30 (76.7%)
     - 26 of 30 (86.7%)
   * - ``quinoa_vcat``
     - control
     - 70%
     - 12 of 20 (60%)
     - 19 of 20 (95%)
   * - ``vcat_member``
     - all
     - 85%
     - 20 of 30 (66.7%)
     - 26 of 30 (86.7%)
   * - ``vcat_member``
     - control
     - 70%
     - passed
     - 18 of 20 (90%)

These survivors are left, with the reason:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - BIP-2 parity bit inverted in the framing row (top), MFI history bit
       inverted in the tracking row (partition)
     - The bit is rewritten with every byte of the member. Between the byte
       that sets it and the byte that uses it lie 104 or 140 bytes, or 32
       VC multiframes of them, always an even number, so the inversions
       cancel.
   * - Multiframe search, a miss flag cleared while out of lock (partition)
     - The flag is already clear whenever the member is out of lock.
   * - Partition register decode of register 2 as ``PART_CFG``, and a write
       to ``MEMBER_STATUS`` taken as a read (partition)
     - The top never sends member 127 to a partition, and ends writes to
       ``MEMBER_STATUS`` and ``MEMBER_COUNT`` itself.
   * - Command register clock gate always open (partition)
     - The top changes the shared ``cfg_`` bus only when it starts an access,
       and only one access is in flight at a time.
   * - APB slave, the wait for the previous acknowledge (top)
     - At the specified clocks the acknowledge is seen low again before the
       earliest access phase that APB allows after the previous transfer, so
       the wait state is not entered. The back-to-back transfers of
       ``bringup`` do not reach it either.
   * - Newest-word flag of group 18 stuck at one (top)
     - Not caught. It can only move the read time of an alignment later,
       and the bench accepts any later chunk after an alignment.
   * - Alignment start of group 40 taken from the wrong write lane event
       (top, control)
     - Not caught, and not traced further.
   * - APB update of ``GROUP_CTRL`` done without the grant of the group
       state port (top)
     - Not caught. The first measurement caught it in ``workload`` before
       the group numbers changed. No run reads ``ENABLE`` back after writing
       it while the scheduler is busy.
   * - An MFI phase adopted without stopping the member (partition, control)
     - Not caught. No run carries three shifted MFI strings, which would
       need about six K4 multiframes of one member.

Misses and weaknesses
---------------------

With the RTL of this checkout every run passes in Verilator and in the
four-state simulator at both widths. No run is listed as a miss.

The four-state simulator's random start draws every variable of the design,
including the flag that arms the RTL assertions after the first reset. With
the flag drawn high, the assertions in ``u_member2`` failed at the first
``clk`` edge of ``lom_reset``, before reset had reached the partition, while
the bench itself passed. The make include therefore tells the simulator to
drop the design's own assertions in its random-start run. They are still
evaluated in that run by Verilator, whose random start keeps the flag's
initial value, and in every other run of both simulators.

Weaknesses of the bench:

- The RTL assertions are not evaluated in the four-state simulator's
  random-start run.
- The alignment scan race of review row 15 is left to chance. The bench
  cannot see the scan, so it cannot place a word inside it on purpose.
- The first word after an alignment is accepted at any chunk in a window of
  about 2R words, so t is not checked to be exactly one past the newest word.
  A t that is too early shows only through a stale byte.
- Overruns are checked as at least one, not as an exact count.
- ``IRQ_STATUS`` and ``GROUP_COUNT`` are compared only at quiet points, and
  ``GROUP_CTRL.ALIGNED`` only where it must be zero.
- The throughput figure is the ingress rate that the bench offers, since the
  interface cannot hold ingress back. The check that the unit keeps up is the
  egress payload count and the absence of any jump in the window.
- The largest real group has eight members, not 63.
- Scan, the partition's ``cfg_`` and ``wr_`` ports, and the first-send timing
  of each member are not checked.
- In the four-state simulator, ``lom_reset`` starts from unknown values
  rather than random ones until the make include gives ``SIM_RANDOM_START``.
- ``half_range`` sees a chunk check that passes only through egress words. A
  scheduler that passed a check but then read nothing would go unseen.
- ``stalled_chunk`` places the scheduler inside a chunk from the egress FIFO
  depth of eight that the interface chapter gives. It makes two stall points
  at a width of 32, where a chunk of three members is three words, and five
  at 64. A stall between chunks is not made.
- The member in ``stalled_chunk`` is stopped by a ``MEMBER_CFG`` write, not
  by a loss of multiframe, which would take five K4 multiframes to recover.
- ``ALIGNED`` of a disabled group whose last chunk is stalled is not checked.
  The specification has it fall with ``ACTIVE`` at the chunk boundary, and
  nothing outside the unit depends on it.
- Slots and rings given to another group while the old one is still
  ``ACTIVE`` have no defined outcome, so no run tries it.

Coverage
--------

Sign-off measures line and branch coverage over all runs together, with
each module's instances counted once. CI runs it on every landing. In run
signoff-4 the partition's bench reached 98.2% of lines and 98.2% of
branches, and the top's 98.6% and 97.9%, against the bar of 90%. No
exclusion is used.
