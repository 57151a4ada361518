Run clock-3: a clock network within the power goal, runs e1 to x2
==================================================================

Run signoff-14 drew 74.79 mW at sign-off under the workload's activity,
5.6 mW over the specification's 69.2 mW. The sign-off power report of that
run, split by the workload's activity at each cell's output, puts the whole
difference against release 1.2 in the part of the clock network that runs
at the full clock: the trees behind the clock gates toggle so seldom under
the workload that their 1,384 cells drew 0.12 mW, while the 994 cells
between the ``clk`` pin and the registers, clock gates and memories drew
15.5 mW (release 1.2: 654 cells, 9.5 mW).

.. list-table:: Full-rate clock cells of the top in run signoff-14 (sign-off power report)
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - Trunk (``clk_trunk_*``)
     - 81
     - 2.46
   * - Padding at the taps (``clk_pad_*``)
     - 196
     - 1.16
   * - Taps' trees, hub
     - 595
     - 10.07
   * - Taps' trees, pair channels
     - 122
     - 1.78

In the taps' trees the leaves were mostly ``sg13g2_buf_8`` (305 at 15 uW
each), 71 branches were ``sg13g2_buf_16`` (36 uW each), and 76 cells were
single-load delay levels: each tap's tree waited for the trees behind its
clock gates (0.5 to 0.7 ns of buffers behind each gate) on every branch
that carried ungated registers.

Measurement
-----------

The attempts below rebuilt the top from run signoff-14's placement and
partition. The figures are the power of the full-rate clock network at the
tree stage (estimated wires), typical corner, with the clock's own activity
and the trees behind the gates left out, as ``make clock-power`` measures
it (``scripts/clock_power``; the runs used the same measurement before the
script was committed). On signoff-14's layout it reads 26.55 mW at the
tree stage and 26.97 mW on the final extraction, of which 11.2 mW are the
2,665 full-rate registers' own clock pins; its difference between two
layouts followed sign-off's power check within 0.1 mW in the runs where
both were taken (m8d, m8f).

.. list-table::
   :header-rows: 1

   * - Run
     - Change (each on the one before, unless noted)
     - Trunk / padding / trees (mW)
     - Total (mW)
     - Outcome
   * - signoff-14
     - as built
     - 2.42 / 0.89 / 11.78
     - 26.55
     -
   * - e1
     - leaves ``sg13g2_buf_4``
     - 2.42 / 0.75 / 11.31
     - 25.86
     - not enough
   * - e3
     - from signoff-14: leaves ``buf_2``/``buf_4``, tree ``buf_4``/``buf_8``,
       slew aim 0.15 ns
     - 2.38 / 1.01 / 10.06
     - 24.85
     - the delay levels in the trees grew from 76 to 198 cells
   * - e5
     - from signoff-14: inverters only, slew aim 0.15 ns
     - 2.42 / 1.18 / 9.01
     - 23.97
     - widest tap 0.32 ns
   * - m1
     - e5, and each tap's clock gates on a gate tap of their own beside it
     - 2.96 / 1.13 / 10.12
     - 25.68
     - ``sg13g2_inv_16`` branches, 36 new trunk cells
   * - m3
     - inverters up to ``inv_8``, taps and roots ``sg13g2_buf_4``, delay cells
       in the chains
     - 1.99 / 0.98 / 7.80
     - 22.17
     -
   * - m5
     - leaves ``sg13g2_inv_2``, tree ``sg13g2_inv_4``
     - 2.03 / 0.91 / 6.78
     - 21.03
     -
   * - m8
     - eight hub taps instead of 16
     - 1.71 / 0.70 / 6.19
     - 19.87
     - routed: the chains of the memory and register taps of banks 12 and 13
       landed 250 um from their taps, memory tap 6.24 ns, setup -3.4 ns
   * - m8c
     - a plain buffer first in each chain, routed taps padded by larger delay
       cells in place
     - 1.73 / 0.84 / 6.19
     - 20.07
     - routed: the same two taps late (4.9 and 5.7 ns), chains carried away
       at the tree stage already
   * - m8d
     - chains at the trunk node before each tap, out of the channels
     - 1.22 / 1.64 / 6.19
     - 20.37
     - sign-off power 68.44 mW; setup +0.055 ns, hold +0.030 ns, 12 memory
       inputs of bank 13 over their slew limit; a gate tap's sinks 0.6 ns
       apart after routing
   * - m8f
     - the gate taps' trees of buffers (``buf_4`` to ``buf_16``)
     - 1.22 / 1.68 / 6.77
     - 20.97
     - sign-off power 69.10 mW, setup +0.187 ns, hold +0.102 ns; one memory
       enable of bank 13 at 1.42 ns slew behind a hold buffer carried out of
       the channel, one register output 318 fF
   * - m8g
     - slew and load repaired again after the routed repair's legalization
     - as m8f
     - as m8f
     - sign-off power 69.10 mW; no slew or load over a limit in the flow's
       report, but the nets that the second repair changed left 4 shorts
       near the spine's head and 31 antenna faults after the incremental
       route (also at eight threads, commit 3e23c78)
   * - c2
     - the second repair without margins, and the route stage's antenna
       repair on the nets routed again
     - as m8f
     - as m8f
     - no router violation or antenna fault; flow setup +0.113 ns, hold
       +0.103 ns (commit d04e2bd)
   * - n1
     - m8g's cells without gate taps
     - 1.03 / 0.95 / 6.04
     - 19.33
     - sinks of one tap up to 0.87 ns apart: the builder did not balance the
       gates' trees with the small inverters
   * - n2
     - as n1 with inverters of every size
     - 1.01 / 1.03 / 8.11
     - 21.47
     - widest tap 0.30 ns, over the goal's reach
   * - x1
     - m8f with 16 hub taps
     - 1.47 / 2.08 / 7.44
     - 22.34
     - over
   * - x2
     - m8f with leaves ``inv_2``/``inv_4`` and tree ``inv_4``/``inv_8``
     - 1.21 / 1.69 / 7.56
     - 21.84
     - over

Other tries that changed nothing or failed: a larger sink cluster span
(m4: more leaves), gate taps of ``sg13g2_buf_8`` (m6: later, more padding),
a slew aim of 0.2 ns (m11: the route stage's legalizer found 12 sites too
few), the register taps' roots of ``sg13g2_buf_16`` in place of ``buf_4``
(r1, on commit ba41986: the hub's second tap's root had taken 0.88 ns, but
with the larger root that tap's sinks still read 0.54 ns apart after
routing, the taps' means 0.67 ns apart and flow hold +0.074 ns, for 0.12 mW
less; not kept), and laypnr's own tree repair on the routed top (m8e: its round for
``clk`` was undone and setup fell to -0.145 ns). The partition's tree of the
same inverters (p1) saved 0.11 mW a copy and raised its setup slack to
+0.314 ns, but its new timing views moved the top's placement, where the
route stage's legalizer then found 10 sites too few; the partition keeps
its tree.

The partition outputs
---------------------

With the later clock at the partitions' pins the tightest partition output
of run signoff-16 settles 5.938 of 6.0 ns after the top's clock edge, 0.062
ns left against release 2.0's aim of 0.100 ns. One try (p2, on commit
ba41986) padded the four partition taps to 0.08 ns ahead of the latest
register tap, as the memory taps are held 0.1 ns ahead: the partition pins'
clock came 0.08 ns earlier, but the repair stage's route then left 20
shorts and 32 antenna faults at the spine's head and flow setup fell to
-0.188 ns. An antenna repair on the detailed routes with a second route and
the router's own marker mending (``finish_route``) left 19 markers and one
antenna fault; neither change was kept.

What was kept
-------------

- The clock gates of each hub and pair tap stand on a gate tap of their own,
  fed from the same trunk node as the register tap, so that the register
  tap's tree carries registers only and waits for the gates' trees on one
  chain of delay cells at its input instead of on every branch.
- The trees behind the gates are built of ``sg13g2_buf_16`` (they carry a
  clock only while their gate is open), the gate taps' trees of buffers, and
  the register taps' trees of inverters: ``sg13g2_inv_2`` leaves,
  ``sg13g2_inv_4`` branches, a slew aim of 0.15 ns at the registers.
- Tap cells and the trees' roots are ``sg13g2_buf_4``; the hub has eight
  taps.
- The chains at the taps use the library's delay cells (a
  ``sg13g2_dlygate4sd3_1`` takes the power of a ``sg13g2_buf_4`` for five
  times its delay) behind a plain ``sg13g2_buf_8`` that drives the leg's
  wire, stand beside the trunk node before the tap, and are lengthened after
  routing by larger delay cells in place before any new cell is added.
- The routed repair repairs slew and load once more after its legalization,
  without margins, and repairs antennas on the nets that it routes again.

The cost is in the tree's balance: the gate taps and the register taps part
at the trunk node, so a path between a gated and an ungated register of one
unit keeps little of the clock reconvergence credit, and the register taps'
small inverters read up to 0.48 ns apart after routing (hub1). The skew and
insertion figures of the sign-off run are in the README and the pending
list.
