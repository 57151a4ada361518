eco-5: gates of release 1.0 sized in place or given a driving buffer
====================================================================

The repair stage now looks at the paths short of release 1.0's routed margin
(0.35 ns) after its own repair. A slow gate of release 1.0 on them takes the
next drive strength where the larger cell overlaps no neighbour and the
worst slack does not fall (42 gates, most of them ``buf_2`` to ``buf_4``).
A slow gate that cannot grow in place, such as the ``sg13g2_nand4_1`` of
eco-3 and eco-4 with a ``sg13g2_and4_2`` 1.92 um to its right, drives its
whole load through a new ``sg13g2_buf_4`` placed beside it (12 gates).

The detailed route needed two rounds of rerouting the nets of its
violations and antennas and ended clean. Sign-off timing
(``--only slack,electrical,clocks``) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3
     - eco-4
     - eco-5
   * - Flow, repaired (setup, hold, ns)
     - +0.096, +0.100
     - +0.105, +0.100
     - +0.354, +0.097
   * - Sign-off setup at slow (ns)
     - -0.204
     - -0.195
     - +0.094
   * - Sign-off hold at fast (ns)
     - +0.055
     - +0.055
     - +0.051
   * - Cells of release 1.0 moved
     - 0
     - 0
     - 0
   * - Nets that the repair may change
     - 1,247
     - 3,780
     - 3,888

The 42 sized gates keep their place; the frozen comparison counts them as
resized, which none of its kept items forbids.

The whole sign-off run of this layout then stopped at its structure check:
54 combinational loops, each through a buffer that the ECO had placed beside
a reused gate. The step that joins new loads to the nearest net of their
buffer tree had also taken those buffers, and moved some of their inputs
onto their own output nets. Only the copied gates and the new flip-flops
join trees from run eco-6 on.
