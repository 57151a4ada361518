signoff-4: both levels signed off
=================================

Both levels were rebuilt at commit 0f56f3d (layouts member-2 and top-3) and
run whole with ``--record``, the partition first, so that the top's levels
check reads its report::

    signoff run signoff/vcat_member.toml -j 6 --record
    SIGNOFF PASS vcat_member: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

    signoff run signoff/quinoa_vcat.toml -j 8 --record
    SIGNOFF PASS quinoa_vcat: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The figures were written to ``runs/signoff.csv``.

Changes since signoff-3, each from a report:

- The partition's port budgets (run flat-1).
- The top's rows keep 3.4 um beside and 2.2 um beyond every macro, and the
  partition's Metal5 obstructions are 0.1 um wider (the DRC of signoff-3).
  The DRC of this run found no error, and its well rules found nothing in
  the banks either.
- A first run of the top on the new halos failed the electrical check: two
  write enables of bank 11 at 0.813 ns of slew (limit 0.595), driven by a
  hold delay cell placed beyond the bank, and ``u_member0/wr_data[9]`` at
  313 fF against its port buffer's 300 fF, a write bus of the west column
  that crosses the east column with no place for a buffer. The router stage
  now repairs slew and load again after hold repair, with 10% margins, and
  the partition's write outputs are constrained with a 0.4 pF load. The
  stronger drivers took the partition's placed utilization to 65.1%, so its
  core is now sized at 61.5% of the synthesized area, 844.80 x 532.98 um,
  and places at 63.6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcat_member``
     - ``quinoa_vcat``
   * - Setup slack (ns)
     - +0.446
     - +0.448
   * - Hold slack (ns)
     - +0.080
     - +0.065
   * - Clock skew, latency (ns)
     - 0.117, 0.993
     - 0.243, 2.169
   * - Synthesized cells
     - 3,628
     - 25,239 (37,345 with the partitions)
   * - Utilization
     - 64.6%
     - 49.0%
   * - Power on the workload (mW)
     - 10.3
     - 63.5, each partition counted at 10.3
   * - Static IR drop
     - 0.024%
     - 0.067%
   * - Line and branch coverage
     - 98.2%, 98.2%
     - 98.6%, 97.9%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean

The router's last lines for top-3 (``build/quinoa_vcat/logs/5_route.log``)::

    [INFO GRT-9010] 168 gcell edges exceed the adjusted capacity by 170 tracks; all have free tracks.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3424986 um.
    Total number of vias = 298619.

Own checks on the same layouts: flat timing (run flat-2), the four-state
reset check and the scan shift simulation through all 24 chains passed. The
kit's well rules on the top's whole GDS, memories included, found no error,
and a stricter copy of the kit's antenna deck, which counts no diode that
only a higher metal joins, found none on the top's GDS.

Not checked: metal density (sign-off notes that density was not checked,
and the flow places no metal fill), the inside of the kit's memories, which
sign-off takes as black boxes, and the IR drop with real supply pads, since
sign-off feeds each level over its own top straps.

Clean checkout
--------------

``make signoff NUM_THREADS=8`` in a fresh clone of commit 60b33ba, with an
empty build folder, rebuilt both levels to GDS and repeated the layouts
above exactly. It took 44.6 minutes and ended with::

    SIGNOFF PASS vcat_member: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, goals, faults
    SIGNOFF PASS quinoa_vcat: 30 passed; not applicable: lock, frozen,
    rebuilt, faults
    flat timing func_slow_1p08V_125C: pass
    flat timing func_fast_1p32V_m40C: pass
    flat timing shift_slow_1p08V_125C: pass
    flat timing shift_fast_1p32V_m40C: pass
    PASS scan_shift quinoa_vcat: 24 chains, 10377 scan flops, longest 975, 1 s

The record check passed at both levels (18 of 18 figures within 2% of
``runs/signoff.csv``), and ``make handoff`` gathered the views in
``build/handoff``. The lock check was not applicable in the fresh clone; in
the working checkout it passed.
