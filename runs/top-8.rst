top-8: the top repaired against sign-off's capacitance
=======================================================

The layout of top-7 met the flow's timing by +0.220 ns but missed sign-off
on weak gates with long wires, since sign-off takes the extracted
capacitance 12% higher at the slow corner. A path that the flow met by
0.43 ns missed sign-off by 0.13 ns. Two more misses came from the floorplan.
The APB slave's registers had been placed beside the pocket, where their
``pclk`` tree took 1.58 ns and left ``presetn`` 0.08 ns short at its
synchronizers. A hold buffer for a bank's enable found no room in a 25-row
pair channel and drove the pin from the strip across the bank, with 1.16 ns
of slew against a limit of 0.60 ns.

The fixes, in commit f95a716 (``make LEVEL=quinoa_vcat finish``):

- The repair stage reads the route's parasitics with the capacitance scaled
  by 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads
  them, and repairs with 0.35 ns of setup margin and 0.1 ns of hold margin.
- The APB slave is held in a region at the west end of the strip, near its
  pins.
- The pair channels have 29 rows (109.62 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - Placed (ideal clocks)
     - -0.200
     - -0.717 (before repair)
   * - Clock tree
     - +0.387
     - +0.100
   * - Routed, extracted
     - -0.133
     - +0.066
   * - Repaired and routed again, extracted
     - +0.368
     - +0.099
   * - Sign-off (run signoff-5)
     - +0.052
     - +0.054

The global route exceeded its 30% reserve on 13,088 gcell edges, and 4 had
more wires than free tracks, near the notch's inner corner (2275, 1411 um).
The detailed router left no violation there or elsewhere, and no antenna.
The floorplan check passes with all 24 chains complete.
