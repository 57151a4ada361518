top-5: spine under the notch, wider partitions
==============================================

The partition's logic strip beside its memories was widened from 40.32 to
103.68 um, which makes it 908.16 x 517.86 um at the same 63% and raises the
hub strip to 304 um. The spine moved between the third and fourth columns,
under the notch, with the order table 20 um east of it on the strip's floor
and the group context along the notch's floor. The top routed without
violation and, once extracted, met setup by +0.338 ns and hold by +0.064 ns.

Two faults of the flow showed on the way. After detailed routing the stage
report used the global route's estimate and read 20 hold misses of -0.22 ns
on scan data pins, behind a clock net that the router had rerouted; the
extracted wires showed none. The route stage now extracts before it reports.
A repeat of the run with the netlist of the new synthesis names (the same
logic) then missed setup by 3.97 ns on the scan enable pins of the bank
registers: the flow times ``scan_en`` at the 8 ns clock, though sign-off
holds it at 0 in ``func`` and times it at 40 ns in ``shift``, and its repair
had strung buffer_1 cells across congested channels. The flow now gives paths
from the scan enable five cycles, the shift period.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-5
   * - Hub strip height
     - 228 um
     - 304 um
   * - Global route
     - failed
     - routed; reserve exceeded, free tracks left
   * - Routed, setup and hold (extracted)
     -
     - +0.338 ns, +0.064 ns
   * - Router violations
     -
     - 0
