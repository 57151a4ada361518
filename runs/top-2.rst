top-2: the top routes
=====================

Run top-1 stopped in detailed routing on 104 bank pins and missed by 0.555 ns
after the clock tree. This run (commit c8acbb7,
``make LEVEL=quinoa_vcat NUM_THREADS=8 gate check_floorplan`` and
``make LEVEL=quinoa_vcat finish``) carries the fixes below and reaches the
final database and the GDS with the four partitions merged.

Pin access. The first row of each pin channel had its rail 0.60 um from the
bank's pin edge, and the grid put a full via stack on that rail under every
TopMetal1 strap::

    NEW Metal2 0 + SHAPE STRIPE ( 3374800 200340 ) via2_3_2200_440 ...

The pins without access repeated about every 101 um along a bank, twice the
strap pitch. Rows are now cut back wherever a rail would lie within 2 um of a
memory's pin edge, so the nearest rail is 4.38 um away, and the floorplan
check holds that rule for all 18 memories.

Reset inputs. The three misses were all presetn paths: its arrival starts at
7.154 ns (the 6.0 ns port budget plus the mean ``pclk`` arrival), which left
about 0.5 ns for 1.1 mm of wire to the synchronizer. A placement region of
four rows beside the pin now holds the ``pclk`` and bridge reset
synchronizers and their bypass muxes. The bound itself is unchanged.

Once routed, the gate showed 7,067 unconstrained clock gate test pins, since
the flow leaves ``scan_en`` free and the top's constraints gave it no input
delay; ``scan_en`` and ``scan_mode`` now have the partition's 30% budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-1 WNS (ns)
     - top-2 WNS (ns)
     - top-2 hold (ns)
   * - Placed (ideal clocks)
     - +0.333
     - -0.203
     - -0.565 (before repair)
   * - Clock tree
     - -0.555
     - +0.269
     - +0.100
   * - Routed
     - stopped
     - +0.569
     - +0.100
   * - Final, extracted
     -
     - +0.585
     - +0.088

The router left no violation and no antenna; both grids are connected, and
the floorplan check passes with all 24 chains complete (6,933 flip-flops on
the top's eight chains). The placed figure of -0.203 ns is ``cfg_write``
into ``u_member0`` with ideal clocks, which the clock tree closes.

Not run on this layout: the whole sign-off run (DRC, LVS, IR drop, gate-level
simulation, crossings in both modes), and flat timing across both levels.
presetn keeps only about 0.55 ns of margin, which depends on the region at
its pin.
