Run alarm-1: the top rebuilt with the mended scheduler and alarm counter
=======================================================================

Release 2.1 mends two faults of release 2.0's top: a chunk of a group could
be queued after the group's ``ACTIVE`` had fallen, and ``REALIGNS`` lost the
realignments of a group beyond three that waited together. The second mend
gives each group a waiting count of nine bits behind a clock gate of its
own (64 clock gates and 576 more flip-flops than the two-bit counts), and
a shared incrementer with a read multiplexer over the 64 counts. Synthesis
of the top went from 27,887 cells (3,112,700 um2) to 30,616 cells
(3,155,601 um2); the partition is unchanged. Each attempt below rebuilt the
top at eight threads from its synthesis, on this machine, beside run
signoff-17 (release 2.0 rebuilt here, equal to run signoff-16).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Outcome
   * - r1
     - a nine-bit incrementer in each group
     - 31,866 cells; global route failed (1,940 nets across the hub strip's
       west half against 1,401 tracks)
   * - r2
     - one shared incrementer (the committed RTL)
     - routed; setup -1.90 ns at the route stage and -2.43 ns after the
       repair stage. The counter took the strip's east end by the hub
       memories, the group state moved 200 um west, and hub tap 1, which
       covered x = 368 to 2,025 um, reached 5.34 ns at one register where
       the tree's branch was routed 3.5 mm for 1.3 mm of estimate
   * - f1
     - release 2.0's alarm counter with the scheduler's mend alone
     - detailed placement failed (DPL-0036, one write lane register in the
       west channel): the floorplan leaves little room to any change
   * - a1, a2
     - the counter's cells held in a region beside the north-east
       partition (its flip-flops alone, then with the logic that feeds only
       them, 3,837 cells)
     - a1: global route failed at the region's edge (1,462 nets); a2: the
       region was 87% full and the write lane moved east, so the hub
       strip's west half overflowed
   * - a3, c1
     - the region in the strip under the south-west partition, with a
       spare-cell group between its halves (c1: the counts and their
       multiplexers alone)
     - placement setup -3.41 and -1.08 ns: the write lane moved east and
       the register file west; given up at placement
   * - b1
     - r2 with ten hub taps in place of eight
     - setup -1.12 ns after the repair stage, nine ends under zero. The
       repair stage met +0.15 ns on its estimates before its hold repair;
       the worst end, the scheduler's bank request, lost 1.1 ns when a
       repair buffer was legalized on the hub floor above bank 13 and its
       net was routed 925 um round the bank
   * - b2
     - b1 with a second setup repair after the hold repair's legalization
     - setup -1.42 ns: the estimates again saw no detour
   * - b1 and a routed ECO
     - the two buffers of the bank request moved back to their driver
     - the ECO stage's own repairs moved 55 other ends; not kept
   * - b1 and the layout tool's routed repair
     - rounds of repair, each routed and extracted again (margin 0.2 ns,
       then 0.5 ns), in a session that read the constraints before any
       extraction
     - -0.27 and -0.31 ns on the flow's extraction at the scan input of
       ``u_member1``, +0.20 ns on the tool's own
   * - b1, rounds on the repair stage's extraction
     - the constraints read as the repair stage reads them, on its
       extraction with the clocks propagated (margin 0.4 ns, hold 0.1 ns)
     - setup +0.059 ns, hold +0.105 ns, no router violation; the tool's
       own extraction stopped at +0.20 ns on a bank's read path, while the
       register file's paths read 0.1 to 0.15 ns worse on the flow's
   * - b1, rounds and settle
     - sizing alone on the flow's extraction, margin 0.25 ns (28 cells)
     - setup +0.209 ns, hold +0.105 ns, gates pass; at sign-off 9 register
       clock pins of group 41's time register read 228 ps of slew (limit
       150 ps): one register stood across bank row D from its clock leaf,
       whose wire ran 1.9 mm for 0.3 mm
   * - settle, registers across a memory row
     - such registers moved to the nearest leaf of their tree on their side
       (3 pins)
     - group 41 passed; eight scheduler registers on an inverter leaf of
       hub tap 2 read 154 ps, and the write lane's moves broke the
       fanout limit of 8 (added: leaves with room only)
   * - settle, leaves over the slew bound
     - the driver of each leaf over 0.24 ns at the slow corner sized up
       (two leaves)
     - clocks passed; the larger driver pushed a tie cell of bank 12 out of
       the full pair channel onto the hub floor, 0.49 ns of slew at the
       memory's test input (a repair of wire length after it put the bank
       request 0.46 ns late, taken back)
   * - settle, registers handed to neighbouring leaves
     - a quarter of an over-slew leaf's registers to the nearest leaf
       within 250 um
     - the taking leaves went over: 15 pins at 162 ps; taken back
   * - settle, one leaf sized
     - the bound at 0.245 ns, so that only the leaf at 0.256 ns grows
     - setup +0.213 ns, hold +0.092 ns, clocks, electrical and slack pass:
       commit 4624628

Numbers are the flow's reports of each build unless named as sign-off's.
The working build of the last rows ran the settle stage and the finish by
hand on the rounds stage's database, after the settings' comments had
changed: the layout stages' databases are not byte-identical from run to
run, so the flow would have rebuilt the top from its floorplan. The DEFs
of every stage that was compared (placement, tree, routes, repair) were
identical between runs of the same inputs. CI builds the top from scratch
through the settle stage and its gate.
