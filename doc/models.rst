Protocol models
===============

The alignment protocol between the partitions, the write lane, the read
scheduler and register access is checked with two Murphi models before its
RTL is written. The messages model (``model/messages.m``) treats each
transfer as one atomic step and lets the agents interleave in any order. The
pipeline model (``model/pipeline.m``) steps the write lane and the scheduler
one clock cycle at a time with their tables and flip-flops. Both follow the
specification, not the RTL. They are checked with Rumur by ``make -C model``
(also ``make model`` at the top), which runs outside CI.

Scale
-----

Both models run at the smallest size at which the requests of the protocol
collide. Time indices count modulo M = 7 and a ring holds R = 3 words, so the
write window is R - 1 = 2 words. R does not divide M, in the same way that 24
does not divide 25,600. A difference of time indices of more than M/2
(integer division, so 3) counts as behind. An invalid order table entry is the
value M.

Every member completes words at the same rate. A member may fall one word
behind the common frame before the frame waits for it, which lets the words
of one frame period reach the write lane in any order. A member starts at any
time index and keeps that phase against the other members until it stops, so
every differential delay is covered, including delays beyond the ring and
near M/2.

Only differences of time indices matter. Each model therefore keeps its times
relative to the frame phase of the lowest sending member (per group in the
messages model, since the groups never compare each other's times). This
folds states that differ by a constant offset into one, so the times in a
counterexample trace shift by one at each frame step.

A deskew word is read only after it was written since its group last
aligned. The models express this with a tag on each ring word: a word is left
undefined when an alignment starts, unless a chunk in progress still has to
read it, and again after its last read. Each ring word and order table entry
also records the member that wrote it.

.. list-table::
   :header-rows: 1

   * - Model
     - Members
     - Groups
     - Order table slots
     - Byte lanes per word
     - States
     - Time (2 threads)
   * - messages
     - 3
     - 2
     - 2
     - 1
     - 2,239,149
     - 120 s
   * - pipeline
     - 2, and one of a disabled group
     - 1
     - 2
     - 2
     - 2,557,624
     - 117 s

With M = 8 the same models have 3,604,255 and 4,137,408 states and take 197 s
and 191 s, and they pass. M = 7 is kept so that each run stays well inside the
five-minute limit.

Messages model
--------------

Group 0 holds members 0 and 1 in slots 0 and 1. Group 1 holds member 2 and
reuses slot 0 and its ring, as after the reuse of a disabled group's slots.
Software never has both groups enabled.

.. list-table::
   :header-rows: 1

   * - Step
     - Effect
   * - Frame advances
     - Every sending member completes a word.
   * - Member starts
     - A stopped member starts sending from any time index.
   * - Write lane takes a word
     - The write lane handles the member's oldest completed word.
   * - Member stops
     - The member's invalidate reaches the write lane after its last word.
   * - Scheduler clears a slot
     - One order table slot of an aligning group is set invalid.
   * - Scheduler scans a slot
     - The scan takes a valid entry into the newest time index and moves on.
       On the last slot it sets t, p and ``ALIGNED``.
   * - Scheduler checks an entry
     - One member's entry is checked against t. A failed check ends the
       attempt.
   * - Scheduler reads a word
     - One member's word of the chunk is read. After the last member, t and
       p advance.
   * - Software enables a group
     - The group starts an alignment.
   * - Software disables a group
     - The write lane drops the group's words at once. The group goes idle now,
       or at the end of the chunk it is reading.

The write lane handles a word according to the state of the group. A word
that arrives for an enabled group that is neither aligned nor aligning has no
action in the specification and stops the check as an unexpected message.

Pipeline model
--------------

One group of two members is enabled and disabled by register writes. A
member of a second, disabled group still sends words with slot 0 and ring 0
of the first group. Each step of the model is one clock cycle, in which the
following happen in this order:

#. The write lane takes at most one entry (a word, an invalidate or a word of
   the disabled group) and applies the window rule with the group state
   registered at the start of the cycle.
#. The alignment clears or scans one order table slot, or sets t, p and
   ``ALIGNED`` one cycle after the last scan read.
#. The chunk check reads one order table entry.
#. The read in the request register issues to its bank, or waits.
#. The next read of the chunk is loaded into the request register. t and p
   advance when the last read of a chunk is loaded.
#. An alignment trigger from the write lane, then a register write, takes
   effect for the next cycle.

Only the stalls and bypasses that the specification states are modeled.

.. list-table::
   :header-rows: 1

   * - Conflict
     - Rule in the model
   * - Write lane and scheduler on the order table port
     - The write lane wins. A clear, scan or check that loses retries the same
       slot in the next cycle.
   * - Bank write and bank read in one cycle
     - The write wins when both use one bank, and always when they use one
       address. The read stays in the request register.
   * - Egress credit
     - A read is loaded only in a cycle with credit. Credit is free to be
       absent for any number of cycles.
   * - Word of the group in the cycle that sets ``ALIGNED``
     - The word sees ``ALIGNED`` clear, sets its entry and counts towards the
       newest time index.
   * - Alignment trigger in the cycle that sets ``ALIGNED``
     - The trigger wins and the alignment starts again.

The read pipeline behind the request register is not modeled. Reads and
writes pass stations 0 to 2 in step, so a bank sees them in the order in
which they left the request register.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every byte read comes from a ring word written since the last
       alignment, by the member being read, with the chunk's time index.
   * - Ownership
     - Every order table entry that a scan or a check uses was written by the
       member that owns the slot.
   * - Order
     - Consecutive chunks of one alignment have consecutive time indices.
   * - No lost word
     - A word written into a ring never overwrites a word that has not been
       read.
   * - Consistency
     - An enabled, aligned group has a valid entry for every member. A word
       never arrives for an enabled group that is neither aligned nor aligning.
   * - Progress
     - From every state, each group can still reach a chunk read.

The progress property holds in a state where a chunk is being read, so it
would not catch a group that hangs inside a chunk. The pipeline model
finishes every chunk by its own rule, and the RTL must do the same.

Decisions
---------

The specification is silent on the following points. The models take the
choice below, and the specification and interface documents should state it.

* An alignment triggered while a chunk of the group is being read clears
  ``ALIGNED`` at once, so the write lane stops writing the ring. The chunk is
  read to its end with the t and p it started with, and the clearing of the
  order table slots starts at the chunk boundary. Setting ``ENABLE`` while
  ``ACTIVE`` is still set after a disable is handled in the same way.
* An alignment triggered while the scheduler checks the group's entries
  abandons the check.
* The newest time index counts every word of the group that the write lane
  takes from the start of the clearing up to and including the cycle that
  sets ``ALIGNED``. Words taken while clearing are harmless to count.
* The scan waits at a slot until its entry is valid.
* The chunk check accepts an entry only when it is valid and less than R - 1
  words beyond t (see the first finding below).
* t and p advance when the last read of a chunk is loaded into the request
  register, which may then still wait for its bank.
* A register write takes effect at the end of its cycle. A word taken in the
  same cycle sees the old ``ENABLE``.
* The order table slots and rings of a group may be given to another group
  only after the group's ``ACTIVE`` has fallen. Until then its last chunk can
  still be reading them.
* ``ACTIVE`` falls when the last read of the chunk has left the request
  register. A group that takes over the rings cannot then overwrite a word
  still waiting for its bank. The pipeline model lets the group go idle when
  that read is loaded, which is safe there because no other group uses the
  rings. The models do not cover a second group in this case (see below),
  and the time that an APB write and an alignment take covers it by a wide
  margin.

Findings
--------

Each finding, and the progress check, has a switch in its model that restores
the behaviour without the fix. ``make -C model`` builds every such variant
and fails unless the variant fails.

.. list-table::
   :header-rows: 1

   * - Variant
     - Model
     - Rule removed
     - Check that fails
   * - ``messages-check-half-range``, ``pipeline-check-half-range``
     - both
     - The chunk check accepts entries up to M/2 beyond t, as the
       specification says.
     - Data (word not written since alignment)
   * - ``messages-align-in-chunk``, ``pipeline-align-in-chunk``
     - both
     - An alignment may complete while a chunk is being read.
     - No lost word
   * - ``messages-reuse-active``
     - messages
     - Software enables a group on the slots of a group that is still
       ``ACTIVE``.
     - No lost word
   * - ``messages-keep-disabled``, ``pipeline-keep-disabled``
     - both
     - The write lane handles words of a disabled group.
     - Ownership
   * - ``messages-scan-words-uncounted``, ``pipeline-scan-words-uncounted``
     - both
     - Words taken during the scan do not count towards the newest time
       index.
     - Data (word not written since alignment)
   * - ``pipeline-set-word-uncounted``
     - pipeline
     - The word taken in the cycle that sets ``ALIGNED`` does not count.
     - Data (word not written since alignment)
   * - ``pipeline-window-r``
     - pipeline
     - Words up to R - 1 beyond t are written.
     - No lost word
   * - ``pipeline-no-window``
     - pipeline
     - Words up to M/2 beyond t are written (no overrun in mid-chunk).
     - No lost word
   * - ``pipeline-no-entries-unaligned``
     - pipeline
     - Words of a group that is not aligned do not set their entries.
     - Progress

The assertions on the writer and the time index of a ring word, the order of
chunks and the consistency invariant have not fired in any variant. They
stay as checks.

Chunk check over half the range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a fault in the specification. A member that lags the leading member
by M/2 - 1 words when its group aligns has an entry e that counts as behind
the newest time index N, because (e - N) mod M = M/2 + 1. The group aligns to
t = N + 1. Then (e - t) mod M = M/2, which does not count as behind, so the
check accepts the lagging member although it has written nothing since the
alignment. The chunk reads stale bank data for that member. The member's own
words stay behind t and are dropped, so every chunk passes until t reaches
e, which takes about M/2 chunks (256 ms).

The fix is to accept an entry only when (e - t) mod M < R - 1, the same bound
as the write window. Every entry written since the alignment satisfies it. A
member outside the range then keeps the check failing, the leading member
overruns and the group realigns, which is what a delay beyond the ring must
give.

Testbench run. A VC-11 group of two members in partitions 0 and 1, at a
width of 32 bits (M = 25,600, K = 800). Member 1 carries an MFI 16 below that
of member 0, and its payload bytes arrive one word (four payload bytes)
earlier than those of member 0, so that its time index lags by 12,799 words.
A second run has the bytes in phase, so that the lag is exactly 12,800. In
both runs no egress word of the group may appear, and ``OVERRUNS``,
``REALIGNS``, ``IRQ_STATUS.OVERRUN`` and ``IRQ_STATUS.REALIGN`` must rise.

Alignment during a chunk
~~~~~~~~~~~~~~~~~~~~~~~~

The specification lets a chunk run to its end but does not hold back an
alignment meanwhile. A chunk can stall on egress credit for any time. If an
invalidate, an overrun or a disable followed by an enable starts an alignment
in that time, the alignment can complete and set p to zero. The write lane
then writes the slots again and overwrites words that the chunk has still to
read. The fix is the first decision above.

Testbench run. A VC-12 group of eight members runs with data on egress, so
that a chunk is eight egress words. ``egr_ready`` is held low until the
egress FIFO is full, which stalls the scheduler inside a chunk, and the run is
repeated with the stall starting at each of the eight words of a chunk. While
``egr_ready`` is low, ``GROUP_CTRL.ENABLE`` is cleared and set again, and
``egr_ready`` stays low for 200 more words of member traffic. Every byte of
the stalled chunk must match the time index of that chunk. ``ALIGNED`` must
read as zero until the chunk has left, and the group must then resume at a
later time index. A second run stops member 1 in the same window by
corrupting two K4 bit 1 strings, and expects ``REALIGNS`` to rise.

Reuse of the slots of an active group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface refuses a ``GROUP_CFG`` write to a group that is ``ACTIVE``,
but nothing keeps software from enabling another group on the same slots and
rings meanwhile. The new group's words then overwrite the last chunk of the
old group. The interface should state that the slots and rings of a group may
be given to another group only after its ``ACTIVE`` has fallen.

Testbench run. Group 0 (eight VC-12 members in partitions 0 and 1) runs.
``egr_ready`` is held low until the scheduler stalls inside a chunk, as in
the previous run, and ``GROUP_CTRL.ENABLE`` of group 0 is cleared.
``ACTIVE`` must stay set and a ``GROUP_CFG`` write to group 0 must end with
``pslverr``. After ``egr_ready`` is released, ``ACTIVE`` must fall once the
chunk has left, and the chunk must be complete and correct. Group 1 is then
provisioned with the ``SLOT_BASE`` and ``RING_BASE`` of group 0 and enabled
(see the next run).

Words of a disabled group
~~~~~~~~~~~~~~~~~~~~~~~~~

The model confirms that the write lane must drop every entry of a disabled
group before it touches the order table or a bank. Without that, a member of
the disabled group writes its time index into a slot that the new owner
uses, and the new owner's check or scan accepts it.

Testbench run. Continuing from the previous run, the members of group 0 stay
enabled and sending after group 0 is disabled. Group 1 has one member in
partition 2 on the slots and rings of group 0. Group 1 must align and deliver
only its member's payload. A member of group 0 is then disabled (it sends an
invalidate for group 0), and group 1 must not realign (``REALIGNS`` of group
1 unchanged).

Words during the scan and in the cycle that sets ALIGNED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model confirms both parts of the rule on the newest time index. A word
that the write lane takes after the scan has read its member's slot, or in
the cycle that sets ``ALIGNED``, sets its entry while its data is discarded.
If it does not count, t can equal its time index, and the first chunk reads
that member's ring slot, which was never written.

Testbench run. A VC-12 group of two members with member 0 leading by two
words, each member taking every byte slot of its partition, so that it
completes a word every 24 cycles. The group is disabled and enabled again 24
times, with the enable shifted by one ``clk`` cycle each time against the
completion of a word of member 0, so that the alignment scan and the setting
of ``ALIGNED`` meet that word in every cycle. Every egress word after each
alignment must be correct.

Write window of R - 1
~~~~~~~~~~~~~~~~~~~~~

The model confirms the R - 1 limit, for a reason beside the read margin. t
and p advance when the last read of a chunk is loaded, and that read may then
wait for its bank behind a write. A word R words beyond the old t is R - 1
beyond the new t and would go to the slot that the waiting read still needs.
With a limit of R - 1 that word overruns. Without any limit the model shows
the original fault, a slot overwritten in mid-chunk.

Testbench run. A VC-11 group of two members runs with ``egr_ready`` held low,
so that t stays put while the members advance. The word of the leading member
at d = 22 is written with no alarm, and the word at d = 23 is dropped and
raises ``OVERRUNS``. The chunk that was stalled and the chunk after it must be
correct in every lane.

Left out
--------

* One group in the pipeline model, so the round robin between groups and a
  check that moves on to the next group are not covered.
* Groups of at most two members, and two byte lanes per word.
* Member provisioning changes (``MEMBER_CFG`` and ``MEMBER_LOC`` writes). A
  stop for any reason is one invalidate.
* The two-entry write buffers, their round robin and their overflow. Delivery
  to the write lane is free in time within the rate limit above.
* The stations behind the request register, the egress FIFO and the
  reassembly register. Credit is free.
* Member rates that drift against each other. A member's phase changes only
  when it stops and starts again.
* A second group taking over the rings while the last read of a chunk still
  waits in the request register.
* The Rumur progress property does not separate a group that hangs inside a
  chunk. A progress property that does (a chunk read with the group aligned)
  took over five minutes to prove and was dropped.

Running
-------

``make -C model`` builds each model with Rumur, compiles the verifier with
``-O2 -mcx16`` and runs it on two threads. A model fails when the verifier
reports an error or runs longer than 300 s. The variants above then run and
must each fail. The logs are in ``build/model``. ``make -C model models`` and
``make -C model variants`` run either part.
