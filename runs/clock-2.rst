Run clock-2: the clock network's power, runs exp-a to exp-h
============================================================

Run signoff-12 drew 75.02 mW at sign-off under the workload's activity,
5.8 mW over the specification's 69.2 mW. The top's own cells drew 32.55 mW
of it and each partition 10.62 mW. Against release 1.2's routed top, timed
by the same script with the flow's extraction and default activity, the
difference lies in the clock network alone:

.. list-table::
   :header-rows: 1

   * - Clock network cells of the top
     - Release 1.2 (mW)
     - signoff-12 (mW)
   * - Tree builder's cells (``clkbuf_*``)
     - 10.03
     - 13.3
   * - Trunk (``clk_trunk_*``)
     - none
     - 2.4
   * - Padding (``clk_pad_*``)
     - none
     - 1.4

The tree builder put 1,487 ``sg13g2_buf_16`` into the taps' trees, against
176 in release 1.2, and the taps' trees took 553 mm of wire, against
317 mm for release 1.0's whole tree (tree stage's log). Each tap's tree is
built after the trees behind its clock gates and pads its own registers'
branches to the gates' time, and the cells are sized for the builder's
slew aim of 0.084 ns, the library's pace.

The attempts below rebuilt the top from signoff-12's placement, with the
partition of signoff-12 unless noted; power is sign-off's ``power`` check
(``--only power``), the top's own cells, and the latest and the widest tap
come from ``reports/6_final.taps.rpt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top's cells (mW)
     - Widest spread in a tap (ns)
     - Latest tap sink (ns)
     - Flow setup, top (ns)
   * - signoff-12
     - as built
     - 32.55
     - 0.254
     - 2.729
     - +0.345
   * - exp-e
     - gates' and taps' trees in one build
     - 31.49
     - 1.121
     - 3.224
     - +0.084
   * - exp-d
     - one build, slew aim 0.15 ns
     - 31.09
     - 1.304
     - 3.361
     - +0.215
   * - exp-f
     - one build, leaves ``buf_4``, roots ``buf_8``, slew aim 0.15 ns
     - 29.40
     - 1.595
     - 3.859
     - -0.013
   * - exp-g
     - two builds, as exp-f, taps ``buf_8``, delay gates in the padding
     - 30.43
     - 0.235
     - 4.118 (``memory6``)
     - -0.969
   * - exp-h
     - two builds, as exp-f, taps ``buf_8``
     - 31.02
     - 0.221
     - 3.846 (``memory6``)
     - -0.652

One build of the gates' and the taps' trees took the wire down to 310 mm,
but the builder no longer balanced the gated registers against the others,
as run clock-1 had already found: sinks of one tap lay up to 1.6 ns apart.
With two builds, the smaller cells made the taps' trees about 0.35 ns
later at the tree stage, the padding grew by 40% to follow, and after
routing the memory tap of the pair of banks 12 and 13 read 1.4 ns later than
its padded time, which broke the read cycle of bank 13. Delay gates in the
padding chain (exp-g) overshot the same tap by more. Runs exp-a and exp-b
(larger sink clusters with slew aims of 0.15 and 0.20 ns) left the
builder's cells and levels as they were: the library's fanout limit of 8
binds the leaves, and the gates' trees kept three to five levels.

A seventh rebuild (exp-k) fed the clock gates of each tap from a trunk
node of their own beside the tap, driven from the tap's parent, so that the
tap's own tree carried registers only. The register taps' trees came out at
three levels and about 0.4 ns, the gates' trees kept their three to five
levels, the latest tap at the tree stage moved from about 2.27 to 2.20 ns,
and the taps' trees kept 553 mm of wire. The padding that the register taps
then needed grew to 252 cells, and the route stage's legalizer found 7
sites too few in the channels; the run was not taken further.

None of the changes was kept: the flow still builds signoff-12's tree, and
the power goal stays open with its cause in the pending list. A tree that
meets it needs the gated registers' trees balanced by the builder at
smaller cells, or the clock gates fed ahead of their taps, so that the
taps' own trees need no padding levels.
