signoff-5: both levels signed off at 64 bits
============================================

Both levels were run whole with ``--record`` on the layouts of commit
f95a716 (runs member-3 and top-8), the partition first::

    SIGNOFF PASS vcat_member: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record
    SIGNOFF PASS quinoa_vcat: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The figures were written to ``runs/signoff.csv``. The top's DRC took 2,416 s
of the top's 45 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcat_member``
     - ``quinoa_vcat``
   * - Setup slack (ns)
     - +0.281
     - +0.052
   * - Hold slack (ns)
     - +0.132
     - +0.054
   * - Shift setup slack at slow (ns)
     - +7.566
     - +2.823
   * - Clock skew, latency (ns)
     - 0.133, 1.053
     - 0.592, 2.841
   * - Synthesized cells
     - 3,687
     - 27,249 (39,835 with the partitions)
   * - Utilization
     - 64.0%
     - 67.8%
   * - Power on the workload (mW)
     - 10.5
     - 67.9, each partition counted at 10.5
   * - Static IR drop
     - 0.027%
     - 0.125%
   * - Line and branch coverage
     - 99.4%, 98.8%
     - 98.5%, 98.0%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean with the partitions as black boxes

Sign-off notes that were not checks: density was not checked, the kit's
memories are black boxes in DRC and LVS, and power leaves out glitches.
Flat timing on these layouts is run flat-3.
