signoff-7: release 1.0 from a clean checkout
============================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit f6d8fdc, the release commit, with an empty home folder, where the
locked limits could be compared at both levels. It took 31.2 minutes::

    SIGNOFF PASS vcat_member: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults
    SIGNOFF PASS quinoa_vcat: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing func_slow_1p08V_125C: pass
    flat timing func_fast_1p32V_m40C: pass
    flat timing shift_slow_1p08V_125C: pass
    flat timing shift_fast_1p32V_m40C: pass
    4 passed, 0 failed                                (four-state reset check)
    PASS scan_shift vcat_member: 4 chains, 925 scan flops, longest 232, 0 s
    PASS scan_shift quinoa_vcat: 24 chains, 12651 scan flops, longest 1263, 2 s
    handoff: build/handoff/vcat_member/MANIFEST.txt, 16 files
    handoff: build/handoff/quinoa_vcat/MANIFEST.txt, 16 files
    handoff: build/handoff/flat_timing/MANIFEST.txt, 8 files

Between signoff-6 and this run only documents, run records and the name of
the equivalence target changed. Every sign-off figure of both levels equals
that of signoff-6 but the bench's simulation time (42.0 and 34.2 s, against
36.0 and 32.8 s), and the flat timing reports are the same line for line,
so the tables of signoff-6 stand for release 1.0. The record check found
all 18 figures of each level within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcat_member``
     - ``quinoa_vcat``
     - Flat
   * - Setup slack at slow (ns)
     - +0.281
     - +0.122
     - +0.123
   * - Hold slack at fast (ns)
     - +0.132
     - +0.054
     - +0.054
   * - Static IR drop
     - 0.027%
     - 0.125%
     -
   * - Power on the workload (mW)
     - 10.5
     - 67.9
     -
   * - Farthest bank, worst read cycle
     -
     -
     - bank 0, 2,498 um, +0.738 ns
   * - Tightest partition output (ns, limit 6.0)
     -
     -
     - 5.970, ``u_member1``

The same commit passed ``.ci/run`` in a fresh clone in 30.2 minutes at 4
threads, beside this run.
