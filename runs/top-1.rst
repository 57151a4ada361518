top-1: first pass of the top to detailed routing
================================================

The top ran from synthesis to detailed routing at full size with the
partition's views from member-1 (commit aff8f3d,
``make LEVEL=quinoa_vcat NUM_THREADS=8 route``, about four minutes).
Synthesis gave about 24,700 cells with 6,933 registers beside the
partitions and 18 memories.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Area (um2, utilization)
   * - Placed
     - +0.333
     - 0
     - -0.574 (before repair)
     -
     - 3,785,833 (48%)
   * - Clock tree
     - -0.555
     - -1.008
     - +0.100
     -
     - 3,834,430 (48%)
   * - Global route
     -
     -
     -
     - 1 gcell edge over by 1 track
     -
   * - Detailed route
     - stopped
     -
     -
     -
     -

Three endpoints miss after the clock tree, all asynchronous reset inputs
under their max-delay bounds::

    u_bridge_reset.first_stage$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.67    8.23   -0.55 (VIOLATED)
    _22481_/A1 (sg13g2_mux2_1)              8.00    8.23   -0.23 (VIOLATED)
    _22386_/A1 (sg13g2_mux2_1)              8.00    8.23   -0.23 (VIOLATED)

The reset pins are on the west edge and the synchronizers (and their
``scan_mode`` bypass muxes) were placed with the logic they reset, far from
the pins. The fix is to hold the synchronizers near the pins.

Detailed routing stopped at pin access::

    [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.g_sram.u_sram.u_macro/A_DOUT[4]
    (RM_IHPSG13_1P_512x32_c2_bm_bist). 104 pins have none ...
    Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The pins lie on the banks' bottom edge in both orientations (N and FS), in
the channels that the bank-register regions fill with rows up to the macro
edge. Nothing was routed, so no DRC count, antenna or grid figure exists for
this run.
