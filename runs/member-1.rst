member-1: first full pass of the partition
==========================================

The partition ran from synthesis through routing, the GDS and its timing
views at full size in one pass of about ten seconds (commit 3b38355,
``make LEVEL=vcat_member views``, four threads).

Synthesis gave 3,631 cells with 861 registers and 253,000 um2, of which the
two 256x64 memories are 186,361 um2. The plan had estimated 21,000 cells
for the partition. The difference is the member state, which the design
keeps in the context and pack memories (two rows per member) rather than in
flip-flops. The outline was therefore sized from the synthesized area at the
specified 63% utilization, not from the plan's 0.8 mm2: 844.80 x 521.64 um
(0.44 mm2), with the two memories across the north and south edges facing
the logic between them.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
   * - Placed
     - +1.389
     - 0
     - -0.526 (before repair)
     - 64%
   * - Clock tree
     - +1.432
     - 0
     - +0.100
     - 66%
   * - Routed
     - +1.237
     - 0
     - +0.100
     - 66%
   * - Final, extracted
     - +1.472
     - 0
     - +0.054
     - 66%

The worst setup paths run from the memories' outputs into the holding
registers through two to four cells. The router left no violation and no
antenna, and both supply grids are connected. The floorplan check passes
(utilization 64.5% placed, memory orientation and keep-outs, pin sides,
four chains of 216, 216, 216 and 213 flip-flops on ``clk``), the early
sign-off run passes its constraint checks, and the final netlist was proved
equal to the RTL.

Not yet run on this layout: the whole sign-off run, with its DRC, LVS,
IR drop and gate-level simulation. Hold at the fast corner is only 54 ps,
which leaves little for flat timing at the top.
