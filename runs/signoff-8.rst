signoff-8: release 1.1 from a clean checkout
============================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 380d97a with an empty home folder. It rebuilt release 1.0's two
levels, signed them off, ran flat timing, the four-state check and the scan
shift on them, then built the ECO on release 1.0's routed top (run eco-7),
signed it off with its own configuration, ran flat timing, the four-state
check and the scan shift with the ECO's top, and gathered the hand-off with
the ECO's top. It took 78.0 minutes, the first 40 of them beside a CI run of
the same commit, and ended with exit code 0::

    SIGNOFF PASS vcat_member: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS quinoa_vcat: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing func_slow_1p08V_125C: pass        (release 1.0's top, four sessions)
    4 passed, 0 failed                            (four-state reset check)
    PASS scan_shift vcat_member: 4 chains, 925 scan flops, longest 232, 0 s
    PASS scan_shift quinoa_vcat: 24 chains, 12651 scan flops, longest 1263, 3 s
    build/quinoa_vcat_eco/6_eco.odb: done in 603 s
    build/quinoa_vcat_eco/6_final.odb: done in 1007 s
    SIGNOFF PASS quinoa_vcat_eco: 32 passed; not applicable: rebuilt, faults
    flat timing func_slow_1p08V_125C: pass        (the ECO's top, four sessions)
    PASS xcheck quinoa_vcat_rtl, PASS xcheck quinoa_vcat_netlist (patched RTL)
    PASS scan_shift quinoa_vcat: 24 chains, 12715 scan flops, longest 1323, 3 s
    handoff: build/handoff/quinoa_vcat/MANIFEST.txt, 16 files

The ECO's run included its frozen comparison (outline, pins, pin order and
placement, 0 changes beyond the 168 removed gates listed by name), its goals
(cells moved 0 of at most 0, removed 168 of 200, added 765 of 1,000, nets
routed again 4,575 of 6,000) and the record check (18 figures within 2% of
``runs/signoff.csv``). The layout that it built is byte for byte that of run
eco-7 in the working build (``6_final.def`` compared), and its flat timing
reports equal those of eco-7 line for line. Release 1.0's figures equal
those of signoff-6 and signoff-7.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcat_member``
     - ``quinoa_vcat`` (1.0)
     - ``quinoa_vcat_eco`` (1.1)
     - Flat, 1.1
   * - Setup slack at slow (ns)
     - +0.281
     - +0.122
     - +0.017
     - +0.009
   * - Hold slack at fast (ns)
     - +0.132
     - +0.054
     - +0.051
     - +0.051
   * - Static IR drop
     - 0.027%
     - 0.125%
     - 0.124%
     -
   * - Power on the workload (mW)
     - 10.5
     - 67.9
     - 68.5
     -
   * - Cell area (um2)
     - 102,791
     - 993,353
     - 1,003,026
     -
   * - Lines / branches covered
     - 99.4% / 98.8%
     - 98.5% / 98.0%
     - 98.6% / 98.0%
     -
   * - Mutants caught, all / control
     - 86.7% / 95.0%
     - 93.3% / 95.0%
     - 93.3% / 95.0%
     -
   * - Farthest bank, worst read cycle
     -
     -
     -
     - bank 0, 2,498 um, +0.738 ns
   * - Tightest partition output (ns, limit 6.0)
     -
     -
     -
     - 5.892, ``u_member1``

The ECO's setup margin and its cause are given in run eco-7.
