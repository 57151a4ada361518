signoff-10: release 1.2 from a clean checkout of the release commit
===================================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 7bf3931, the release commit, with an empty home folder. It took
105.2 minutes, with a CI run of the same commit beside it for the first 42,
and ended with exit code 0::

    SIGNOFF PASS vcat_member: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quinoa_vcat: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing func_slow_1p08V_125C: pass        (release 1.0's top, four sessions)
    PASS xcheck vcat_member_rtl, vcat_member_netlist, quinoa_vcat_rtl, quinoa_vcat_netlist
    PASS scan_shift vcat_member: 4 chains, 925 scan flops, longest 232, 0 s
    PASS scan_shift quinoa_vcat: 24 chains, 12651 scan flops, longest 1263, 2 s
    SIGNOFF PASS quinoa_vcat_eco: 32 passed; not applicable: rebuilt, faults
    flat timing func_slow_1p08V_125C: pass        (release 1.1's top, four sessions)
    PASS xcheck quinoa_vcat_rtl, quinoa_vcat_netlist (patched RTL)
    PASS scan_shift quinoa_vcat: 24 chains, 12715 scan flops, longest 1323, 3 s
    SIGNOFF PASS quinoa_vcat_timing_eco: 32 passed; not applicable: rebuilt, faults
    flat timing func_slow_1p08V_125C: pass        (release 1.2's top, four sessions,
                                                    floors 0.100 and 0.040 ns)
    PASS xcheck quinoa_vcat_rtl, quinoa_vcat_netlist (patched RTL)
    PASS scan_shift quinoa_vcat: 24 chains, 12715 scan flops, longest 1323, 3 s
    handoff: build/handoff/quinoa_vcat/MANIFEST.txt, 16 files

Release 1.1's two ECO stages took 646 and 1,030 s, release 1.2's extraction
of its start 38 s, its stage 29 s, the extraction of its result 34 s and its
timing report 17 s. Both ECO layouts equal those of the working build byte
for byte (``6_final.def`` compared), so release 1.2's layout is that of run
teco-1, and its four flat timing reports equal teco-1's line for line.

Figures of the four configurations, from their sign-off reports:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - IR drop
     - Frozen figures
   * - ``vcat_member``
     - +0.281
     - +0.132
     - 10.52
     - 0.027%
     -
   * - ``quinoa_vcat`` (release 1.0)
     - +0.122
     - +0.054
     - 67.92
     - 0.125%
     -
   * - ``quinoa_vcat_eco`` (release 1.1)
     - +0.017
     - +0.051
     - 68.47
     - 0.124%
     - 0 moved, 765 added, 168 removed, 71 resized, 4,575 nets
   * - ``quinoa_vcat_timing_eco`` (release 1.2)
     - +0.174
     - +0.051
     - 68.47
     - 0.124%
     - 0 moved, 0 added, 0 removed, 3 resized, 16 nets

Release 1.2's configuration passed its frozen comparison with release 1.1's
routed top (outline, pins, pin order and placement, 0 changes), its ten
goals (the counts above, setup at least +0.100 ns, hold at least +0.040 ns,
power at most 69.2 mW) and its record check, 18 of 18 figures within 2% of
``runs/signoff.csv``. Flat timing with release 1.2's top gave setup
+0.173 ns and hold +0.051 ns in both modes, the partition ports met in all
four placements (tightest output 5.892 ns against 6.0 ns) and every read
cycle of the 16 banks met.

``runs/signoff.csv`` was then written from this run's four sign-off reports
by ``make record``. Against the rows that the release commit held, only
``quinoa_vcat``'s changed, because the working build's report of that
configuration was from an older run (setup +0.0515 ns, run signoff-5).

The hand-off manifest says that the source commit had uncommitted changes:
the chain redraws release 1.2's picture in ``doc/images``, and the PNG
differs from the committed one in its time stamps only. After this run the
picture was taken out of ``make signoff``; ``make teco-doc-image`` draws it.

``.ci/run`` passed on a fresh clone of the release commit in 42.4 minutes on
15 cores, beside this run.
