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
   * - ``tests/cases/long_runs.txt``
     - Plusargs of the runs that are too long for the sign-off set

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
length, one member in most runs, two in ``workload`` and 17 in
``largest_group``, so the
members of a group receive bytes at the same rate and their delays stay
fixed. A run may hold one member's turns after a chosen word, which delays
that member by the length of the hold. Time is
compressed as far as the interface allows. A member sends its first word 160 VC
multiframes after its first V5, about 100,000 cycles for VC-11 and 134,000 for
VC-12 with one member on each bus.

The runs spread their groups and members over the number ranges (groups 0,
3, 6, 7, 11, 18, 24, 31, 33, 37, 40, 44, 51, 52, 57 and 62, members from 1 to
76), because much
of the per-group and per-member logic is replicated and a fault in one copy
shows only when that number carries traffic. Every run reads ``MEMBER_CFG``
and ``MEMBER_LOC`` of one member of each tributary after the power-on reset,
which must read zero once the memories are cleared.

Errors are injected by K4 multiframe number: an inverted alignment bit (frame
3), an MFI string advanced by 11, in one K4 multiframe or in every one from a
chosen K4 multiframe on, an SQ string with bits inverted, one or two inverted
BIP-2 bits in the next V5, and a changed signal label.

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
- Where a run knows the newest word of the group at the end of an alignment
  scan (see ``alignment``), the chunk found must be exactly the one after it.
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

The design description lists the eleven runs of the sign-off set, and
``tests/cases/long_runs.txt`` lists ``largest_group``, which runs only from
``tb/run.sh``. Each run prints ``FIGURE cycles`` and ends with ``BENCH PASS``,
or prints ``BENCH FAIL`` and calls ``$error``. A watchdog in each run ends it
when its cycle budget is spent.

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
       SQ string, three BIP-2 bit errors and a new signal label. Then the
       MFI strings of member 3.4, alone in group 0, move by 11 for good.
       Then ``presetn`` alone in mid-traffic, ``rst_n`` alone in mid-traffic
       with full recovery, and both together.
     - The member out of lock stops, its group realigns and resumes after
       relock with no stale byte. Its status is read every quarter K4
       multiframe through the relock, so ``SQ_ACCEPTED`` may not come early. The single errors stop nobody
       (no jump), ``BIP_ERRORS`` counts three, the label
       changes. Member 3.4 adopts the new phase at the third moved string,
       stops once and its group resumes. ``REALIGNS`` one in each group,
       alarms of tributaries 1 and 3 and ``REALIGN`` set.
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
   * - ``alignment``
     - Group 40 (members 0.5 and 1.70, 14 words apart) and group 18 (member
       2.33) are enabled before their members send, from MFI 18, so that
       their first words lie beyond M/2. Group 62 (member 3.47) flows beside
       them. When a member starts to send, the run holds the group's leader
       after its newest word for four word times (below). Group 7, without
       members, is switched on and off about 150 times while the others flow.
       Then member 2.33 and member 1.70 are stopped by ``MEMBER_CFG`` writes
       in the last four VC multiframes of a K4 multiframe, and restart at the
       next. At 32 bits every tributary also has an idle turn.
     - The first chunk of each of the four alignments is exactly the one
       after the newest word: the leader's last word, which arrived during
       the scan, when the lagging member of group 40 starts, and the first
       word of the restarting member in group 18. ``ENABLE`` of group 7 reads
       back as written. ``REALIGNS`` one in groups 40 and 18, none in the
       others, no overrun.
     - 2, 15
   * - ``handover``
     - Group 21 (four VC-11 members on tributaries 0 and 1, eight at 32
       bits), group 9 (two members on tributaries 2 and 3) and group 50,
       whose two members on tributaries 2 and 3 name group 21's slots and
       rings and send while 50 is disabled. ``egr_ready`` is drawn in blocks
       of eight cycles, high in about one block in four. In each of 24
       rounds group 21's disable is written 0 to 11 cycles after its most
       delayed member completes a word, egress is held from the cycle after
       the write, ``GROUP_CTRL`` is read until ``ACTIVE`` is zero (egress is
       let go after four reads if it is not, and held again once it falls),
       group 50 is configured and enabled, and egress is released 3,000
       cycles later. Group 9 pauses for a word period during each hold.
       Group 50 is then disabled and drained, and group 21 enabled again.
     - Every later word of group 21 carries its own payload, its stream ends
       at a chunk boundary, and no word of it leaves after the eight words
       that the egress FIFO held at the release. ``ALIGNED`` never reads set
       without ``ACTIVE`` (checked on every ``GROUP_CTRL`` read of every
       run). Counts, member status and the interrupt registers at the end.
     - none
   * - ``realign_count``
     - Group 59 with one VC-11 member on each tributary, and the one-member
       groups 4, 17, 28 and 42, one on each tributary. First group 59's
       members miss a V5 together. Then a second set of group 59 members
       takes over, each low group's member misses a V5, and the group 59
       member on the same tributary misses one six cycles later, while the
       alarm counter writes back the low groups.
     - ``REALIGNS`` of group 59 rises by exactly four in both cases, and
       ``GROUP_COUNT`` of all five groups, ``IRQ_STATUS``, the
       ``GROUP_EVENT`` registers and member status match the model.
     - none
   * - ``largest_group`` (long)
     - Group 31 of 64 VC-12 members, 16 on each tributary, with delays of 0
       to 26 words, and groups 3 and 52 of two members each, so that every
       tributary carries 17 members at the full byte rate. A steady window
       of a quarter K4 multiframe with ``egr_ready`` at 90%, then four egress
       stalls of 0.9 times the read margin.
     - Every egress word of the three groups, each group's egress payload at
       least 95% of its ingress payload in the window, no jump, no overrun
       and no realignment, status of all 68 members.
     - 6, 9

The second review's cases are covered as follows. A member word that arrives
during the alignment scan (review row 15) is placed on purpose in
``alignment``, where the leader's words arrive while the scan waits for the
lagging member, and the first chunk must be the one after the newest of
them. A word in the cycle that sets ``ALIGNED`` is left to chance in
``bringup``, where group 57 is realigned seven times at random phases against
its members' words, and in every other alignment with traffic. One corrupted MFI string in an aligned member (row 16) is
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
   * - Words during the scan
     - ``alignment``, with the read time checked exactly
   * - Words in the cycle that sets ``ALIGNED``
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

The specification sets t one past the newest time index among the words that
the write lane takes from the start of the slot clearing up to the cycle that
sets ``ALIGNED``. That cycle is not seen at the ports, and no bound on the
scan's length is given, so a word of the group that arrives soon after the
last member's first word may or may not count. ``alignment`` therefore holds
the leader's turns from the moment the last member starts until four word
times after that member's first word, and the newest word is then known:
the leader's last complete word, or the first word of a restarting member
that is itself the leader. A read time one word early or late fails the run.

The largest group that the register map allows, 64 VC-12 members, runs in
``largest_group``. Its rings are laid out as the interface chapter requires,
at ``RING_BASE`` + 32k for member k, so members k and k + 8 share a bank at
every read position and each bank that a chunk reads serves eight members of
the group. No ring layout puts more members of one group in one bank. With 17
members on each tributary, lock takes five K4 multiframes of 17 turns, about
2.3 million cycles, so the run is not in the sign-off set. ``workload`` adds
four enabled groups of 63 members without traffic, which give the order
table its largest scan load.

Run times
~~~~~~~~~

Cycles of ``clk`` at a deskew width of 64, processor time of each run in the
sign-off bench build (Verilator, cell models from Liberty), and the time of
each run in ``tb/run.sh`` with the kit's models, in both simulators at both
widths. Other sign-off jobs shared the machine during every measurement.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Sign-off (s)
     - Verilator 64 (s)
     - Simulator 64 (s)
     - Verilator 32 (s)
     - Simulator 32 (s)
   * - ``workload``
     - 312,750
     - 6.3
     - 10.5
     - 7.4
     - 10.8
     - 8.3
   * - ``mfi_wrap``
     - 155,282
     - 3.2
     - 5.3
     - 4.2
     - 5.1
     - 5.8
   * - ``bringup``
     - 155,030
     - 3.2
     - 5.8
     - 4.1
     - 7.2
     - 5.1
   * - ``lom_reset``
     - 366,811
     - 8.1
     - 13.0
     - 71.6
     - 14.1
     - 76.9
   * - ``resets``
     - 63,767
     - 1.2
     - 2.7
     - 1.7
     - 2.3
     - 1.8
   * - ``half_range``
     - 112,367
     - 2.5
     - 4.7
     - 3.2
     - 3.6
     - 3.2
   * - ``stalled_chunk``
     - 194,180
     - 4.0
     - 10.1
     - 5.2
     - 6.4
     - 5.0
   * - ``alignment``
     - 125,110
     - 2.5
     - 4.7
     - 3.6
     - 9.6
     - 6.6
   * - ``handover``
     - 322,000 (523,000 at 32 bits)
     - not measured
     - 7.9 to 8.9
     - 10.5
     - 13.1 to 13.6
     - 15.7
   * - ``realign_count``
     - 367,000
     - not measured
     - 9.0 to 10.3
     - 10.7
     - 9.0 to 10.3
     - 13.7
   * - ``largest_group``
     - 2,525,982
     - not run
     - 93.6
     - 58.1
     - 90.2
     - 59.1

The eight runs of the sign-off set took 31 s of processor time together, and
the sign-off bench check, whose limit is 40 s, passed. Most of the time is
spent on member lock, 160 VC multiframes of each member's bytes. In
``stalled_chunk`` two member restarts wait for the next K4 multiframe, up to
27,000 cycles each. At 32 bits ``alignment`` runs with an idle turn on every
tributary and takes about twice the cycles. ``lom_reset`` is slow in the
simulator because of its random start. ``largest_group`` takes about 94 s in
Verilator at 64 bits, and runs only from ``tb/run.sh`` and ``make test``.

Running the bench
-----------------

``tb/run.sh`` builds the bench with Verilator and runs every entry of the
design description's plusargs list and of ``tests/cases/long_runs.txt``, then
does the same in the team's four-state simulator, first at a deskew width of
32 (``+define+VCAT_DESKEW_32`` for the RTL and the bench) and then at 64, the
default. It adds the kit's SRAM models, the core behavioural model with
``FUNCTIONAL``, and the standard cell models for the clock gate. Builds and
logs go to ``build/tb/``. It prints one PASS or FAIL line per run and a final
line such as ``36 passed, 0 failed``, and exits non-zero on any failure.
``make test`` runs it whole. Arguments narrow it to one tool, one width or
one run, for example ``tb/run.sh verilator 64 largest_group``.

A run passes when its last line is ``BENCH PASS`` and the simulator exits with
zero, so a failed assertion in the RTL fails the run. The run marked with
``+verilator+rand+reset+2`` starts from random state in Verilator. The
simulator takes its random-start option from ``SIM_RANDOM_START`` in the make
include, with ``SEED`` replaced by the run's seed. Without it the run starts
from unknown values and its line says so.

The RTL assertions are evaluated in every run of both simulators. Each module
that holds assertions arms them once its synchronized reset has been low at
four ``clk`` edges in a row. A random start draws the synchronizer stages as
well, two in the top and four in a partition, whose reset passes the top's
synchronizer and its own. Drawn lows followed by a drawn high give a false
reset pulse before the pin's reset arrives. Arming on that pulse let the
partition's concurrent assertions judge random state in ``lom_reset``, which
is why the simulator's random-start run once dropped the design's
assertions. Four low edges in a row include the pin's own reset. The arming
flags and the checks are simulation code that drives no port, so synthesis,
which ignores the assertions, removes them. With ``$onehot(phase)`` in
``vcat_member`` inverted on purpose, every run of the sign-off set failed on
that assertion in both simulators, ``lom_reset`` included, and passed again
with it restored.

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
- The newest word of an alignment is known from the ports only when no word
  of the group arrives between the last member's first word and the end of
  the scan, whose length the specification does not bound.
  ``alignment`` makes that interval free of words by holding the leader, as
  described under Runs.
- The scheduler's round robin is not checked at egress. Chunks wait in a
  queue of two after their checks, and the checks run ahead of the reads, so
  a group can send two chunks in a row while others wait:
  a trial of ``alignment`` with three groups after an egress stall gave the
  order 62, 18, 40, 62, 18, 18, 40. The interface leaves the interleaving of
  different groups free.

Mutant testing
--------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, once for the top and once for the partition, whose mutants sit
in ``u_member0`` of the same bench. The draw depends only on each
expression's text, so the same mutants return while the RTL stays as it is.
Every survivor was traced to the port behaviour it changes where it has one,
and the bench gained the check or stimulus that shows it:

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
   * - Context row write-back that takes the row of the wrong byte
     - ``workload``, and two members on every tributary for six VC
       multiframes at the start of ``resets``, then the status of all eight.
       With one member on a tributary the rows of consecutive bytes belong
       to the same member, and the fault does not show.
   * - Newest-word flag of group 18 stuck at one (top)
     - ``alignment`` enables group 18 with its first word beyond M/2 of
       zero, so a stale newest time of zero sets t to 1 and the group never
       delivers. The exact read time check catches a later t as well.
   * - Alignment start of group 40 taken from the wrong write lane event
       (top, control)
     - ``alignment`` realigns group 40 from a member's invalidate, with the
       leader held, and the group must resume at the exact chunk.
   * - APB update of ``GROUP_CTRL`` done without the grant of the group
       state port (top)
     - ``ENABLE`` of group 7 written and read back about 150 times in
       ``alignment`` while three groups flow.
   * - An MFI phase adopted without stopping the member (partition, control)
     - Member 3.4 in ``lom_reset`` adopts a phase 11 K4 multiframes away and
       must count one stop, raise its tributary's alarm and realign its
       group.

Results of the sign-off mutant check at a deskew width of 64, with the bench
as it stood when the width changed, before ``alignment`` and the other
changes above, and with this bench:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Limit
     - Earlier bench
     - This bench
   * - ``quinoa_vcat``
     - all
     - 85%
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - ``quinoa_vcat``
     - control
     - 70%
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - ``vcat_member``
     - all
     - 85%
     - not measured
     - 26 of 30 (86.7%)
   * - ``vcat_member``
     - control
     - 70%
     - not measured
     - 19 of 20 (95%)

These survivors are left, with the reason:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - BIP-2 parity bit inverted in the framing row (top), last MFI string
       bit inverted in the tracking row (partition)
     - The bit is rewritten with every byte of the member. Between the byte
       that sets it and the byte that uses it lie 104 or 140 bytes, or 32
       VC multiframes of them, always an even number, so the inversions
       cancel.
   * - Partition register decode of register 2 as ``PART_CFG``, and a write
       to ``MEMBER_STATUS`` taken as a read (partition, the second in
       control)
     - The top never sends member 127 to a partition, and ends writes to
       ``MEMBER_STATUS`` and ``MEMBER_COUNT`` itself.
   * - Command register clock gate always open, its test enable inverted
       (partition)
     - The top changes the shared ``cfg_`` bus only when it starts an access,
       and only one access is in flight at a time.
   * - APB slave, the wait for the previous acknowledge (top)
     - At the specified clocks the acknowledge is seen low again before the
       earliest access phase that APB allows after the previous transfer, so
       the wait state is not entered. The back-to-back transfers of
       ``bringup`` do not reach it either.
   * - Scheduler round robin, the last group served taken in the cycles
       without a pick instead of at the pick (top, control)
     - The choice still rotates over every pending group, so each is
       served, and only the order of chunks of different groups changes,
       which the interface leaves free. The bench cannot check the round
       robin at egress (see Decisions of the bench).
   * - Multiframe search, the lock condition stuck at true (partition)
     - In the netlist that the check mutates, this condition drives only
       the clearing of the miss flag in the search branch. The lock, the
       search flag and the frame number still take the true condition.
       The miss flag is set only while locked, and every loss of lock and
       the memory clearing reset it, so it is already zero wherever the
       mutant acts and no output changes. The proof that would replace the
       mutant cannot see this, because the flag is held in the context
       memory, which the proof cuts out. Stuck at true in every use, as
       the source reads, the condition locks a member at its first K4 byte,
       and every run fails on it.

Misses and weaknesses
---------------------

With the RTL of this checkout every run passes in Verilator and in the
four-state simulator at a width of 64, ``largest_group`` included. At a
width of 32 one run is a miss in both simulators:

- ``group_events`` fails with "group 45 word 192: jump from chunk 38592
  with no realignment expected", and the same for group 30. It fails in the
  same way with release 2.0's RTL and bench, so it is older than this
  release's changes. The cause is the scheduler's weakness at 32 bits with
  one member on each tributary (weaknesses of the bench, below): groups 45
  and 30 each have one member with its tributary's whole byte rate, and
  group 13 one on each of the other two tributaries. With that provisioning
  alone, every tributary at one byte in six and egress always ready, all
  three groups overrun at 32 bits and none does at 64 bits. The sign-off set
  runs at 64 bits, where the run passes.

Weaknesses of the design that the bench showed:

- While a checked chunk of one group waits in the scheduler's commit step
  for a place in the queue, behind a chunk that waits for egress credit,
  the checks, invalidations and alignments of every other group wait too,
  for as long as egress is held. ``handover`` pauses group 9 during each
  hold for that reason.
- A chunk that fits the empty egress FIFO whole is read before anything can
  overwrite its rings, so a late chunk of a disabled group shows at the
  ports only when the FIFO is partly full; ``handover`` draws
  ``egr_ready`` in blocks of eight cycles to make that so.

Weaknesses of the bench:

- The read time of an alignment is checked exactly only in ``alignment``,
  and only where the run holds the leader. Elsewhere the first word after an
  alignment is accepted at any chunk in a window of about 2R words, and a t
  that is too early shows only through a stale byte.
- A word in the cycle that sets ``ALIGNED`` is left to chance, since the
  bench cannot see that cycle.
- The read margin is counted in words, and the bench compresses time until a
  member's word takes as little as 25 cycles. The unit's own path from a
  word's arrival to its chunk read then costs about two words. A trial of
  ``workload`` with one member on each tributary at a width of 32, where the
  26-word member has a margin of four such words, overran in the steady
  window with ``egr_ready`` at 90%. ``workload`` keeps two members on each
  tributary, which doubles the word time, and the trial is not in the set.
- The scheduler spends several cycles on each chunk check, so with one
  member on each tributary at a width of 32 it could not keep up with three
  flowing groups and a fourth switched on and off. ``alignment`` gives every
  tributary an idle turn at 32 bits for that reason. At real member rates a
  member completes a word only every few thousand cycles.
- Overruns are checked as at least one, not as an exact count.
- ``IRQ_STATUS`` and ``GROUP_COUNT`` are compared only at quiet points, and
  ``GROUP_CTRL.ALIGNED`` only where it must be zero.
- The throughput figure is the ingress rate that the bench offers, since the
  interface cannot hold ingress back. The check that the unit keeps up is the
  egress payload count and the absence of any jump in the window.
- The largest group, 64 members, runs only in ``largest_group``, outside the
  sign-off set. The largest group of the sign-off set has eight members.
- The scheduler's round robin between groups is not checked.
- The sign-off set runs the RTL from zeros, apart from ``lom_reset``. The
  alarm counter's waiting counts of release 2.1's first RTL sat behind a
  clock gate that stayed shut during reset, so a simulation whose
  synchronized reset started low never cleared them; only sign-off's
  gate-level runs, which simulate the top's RTL around the partition's
  netlist from three random starts, showed it (``GROUP_EVENT_HI`` read
  0x1ffffffc after reset). The gate is now open while the reset is
  asserted. Sign-off's bench check, which runs the set on the RTL in
  Verilator, passed on the earlier RTL (run signoff-20).
- Scan, the partition's ``cfg_`` and ``wr_`` ports, and the first-send timing
  of each member are not checked.
- ``half_range`` sees a chunk check that passes only through egress words. A
  scheduler that passed a check but then read nothing would go unseen.
- ``stalled_chunk`` places the scheduler inside a chunk from the egress FIFO
  depth of eight that the interface chapter gives. It makes two stall points
  at a width of 32, where a chunk of three members is three words, and five
  at 64. A stall between chunks is not made.
- The member in ``stalled_chunk`` is stopped by a ``MEMBER_CFG`` write, not
  by a loss of multiframe, which would take five K4 multiframes to recover.
- Slots and rings given to another group while the old one is still
  ``ACTIVE`` have no defined outcome, so no run tries it.
- ``handover`` lands its disables in a window of offsets after a member's
  word (1 to 6 cycles at 64 bits, 5 to 10 at 32) that follows the unit's
  present pipeline; a change of that latency by more than a few cycles
  could let the run pass a scheduler that queues a chunk after ``ACTIVE``
  falls. Its pause of group 9 assumes VC-11 members.
- A wait longer than 63 write-backs, in which one group could overrun
  twice, is not made.

Coverage
--------

Sign-off measures line and branch coverage over all runs together, with
each module's instances counted once. CI runs it on every landing. In run
signoff-6 the partition's bench reached 99.4% of lines and 98.8% of
branches, and the top's 98.5% and 98.0%, against the bar of 90%. No
exclusion is used.

Release 1.1
-----------

Release 1.1 ran the bench from a patched copy of ``tb/`` on the patched RTL
of the ECO; release 2.0 has both patches folded into ``tb/`` and ``rtl/``,
and its sign-off runs of both levels (runs signoff-12 to signoff-16) run the
bench, coverage and mutants on the folded sources. The reference model holds both ``GROUP_EVENT`` registers and
``ID`` revision 2, and every run reads both registers where it checks
``IRQ_STATUS``. The model predicts the registers from the ports alone. A bit
of a group without a count rise must read exactly as predicted. A predicted
rise must read set once the write-back bound of 500 cycles has passed,
unless a clear came after it. A clear that may have landed inside a pending
window leaves that bit open until the first read after the bound, and later
reads must agree with it. A ``GROUP_COUNT`` read that differs from one taken
after the bit's last clear proves a rise since that clear.

``group_events`` (seed 10, about 643,000 cycles) overruns group 13 and
realigns group 45 in mid-traffic while group 30 keeps flowing, and reads
exactly those two bits. It clears half the set bits and then the rest in
each round until every one of the 64 bits has been set and cleared. It aims
24 clears at the count write-backs of group 13 (low register) and of group
52 (high register), from the regular spacing of the overruns and the
``irq`` rise that follows each write-back, and moves the aim towards the
write-back after each read. The register file's assertion fails the run if
a set that meets a clear is lost, and with ``+event_meeting`` the run fails
if no clear met a set. It then asserts ``presetn`` alone for 16 ``pclk``
cycles with a read in the first cycle after (the bits are kept and go on
being set), ``rst_n`` alone for 16 ``clk`` cycles in mid-traffic with an
access in the first ``pclk`` cycle after (``pslverr``, and both registers
read zero once ``READY`` is set), and both resets together at their minimum
lengths.

Two broken copies of the patched RTL were tried: with the clear winning over
the set, the register file's assertion failed the run ("a group event set in
the cycle of its clearing write was lost"); with the neighbouring group's bit
set, the bench failed on the first read after the overrun.

The patched bench's ten runs at 64 bits, ``largest_group`` included, also
passed in the team's four-state simulator (``tb/run.sh simulator 64`` in the
patched copy), with ``lom_reset`` started from a random state by the
simulator's random-start option (run eco-7); the patched bench was not run at 32 bits,
since release 1.1 is built at 64 only. The four-state reset check
(``make eco-own-checks``) started the patched RTL and its synthesis from an
all-unknown state and found no control output unknown (run signoff-8).

In the ECO's sign-off runs of the sources, all 13 bench items passed, lines
and branches were covered to 98.6% and 98.0%, and 28 of 30 mutants over all
modules and 19 of 20 in control logic were caught. None of the 50 mutants
drawn fell in the new logic, so the two broken copies above stand in for
it. The new register logic is covered in full.

Weaknesses of the release 1.1 bench:

- A clear that meets the set cannot be seen at the ports, since the
  interface does not give the cycle in which a write takes effect. Only the
  register file's assertion and the ``+event_meeting`` check see it.
- While a group may still be overrunning, its bit is checked only where a
  count rise proves it set; a bit set without a rise goes unseen until the
  group stops.
- A rise counts as late only after 500 cycles, which is looser than the
  interface's bound when few groups are pending.
- The first read after a clear that may have met a pending rise is accepted
  either way, so one lost rise there would pass.
- ``rst_n`` or ``presetn`` during a clearing write to the ``GROUP_EVENT``
  registers is not tested.
- The aim of the clears relies on ``irq`` following each write-back after a
  fixed delay and on the overruns coming at a regular spacing.
- The runs of the sign-off set take about 86 s together in Verilator, over
  the 40 s at which the sign-off command warns that the netlist simulations
  and mutants become slow; ``group_events`` is the longest at about 28 s,
  and ``handover`` and ``realign_count`` added about 20 s.
