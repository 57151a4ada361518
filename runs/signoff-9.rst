signoff-9: release 1.1 from a clean checkout of the release commit
==================================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 87f8f82, the release commit, with an empty home folder. It took
76.9 minutes, with a CI run of the same commit beside it for the first 41,
and ended with exit code 0::

    SIGNOFF PASS vcat_member: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS quinoa_vcat: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing func_slow_1p08V_125C: pass        (release 1.0's top, four sessions)
    PASS xcheck vcat_member_rtl, vcat_member_netlist, quinoa_vcat_rtl, quinoa_vcat_netlist
    PASS scan_shift vcat_member: 4 chains, 925 scan flops, longest 232, 0 s
    PASS scan_shift quinoa_vcat: 24 chains, 12651 scan flops, longest 1263, 2 s
    SIGNOFF PASS quinoa_vcat_eco: 32 passed; not applicable: rebuilt, faults
    flat timing func_slow_1p08V_125C: pass        (the ECO's top, four sessions)
    PASS xcheck quinoa_vcat_rtl, quinoa_vcat_netlist (patched RTL)
    PASS scan_shift quinoa_vcat: 24 chains, 12715 scan flops, longest 1323, 2 s
    handoff: build/handoff/quinoa_vcat/MANIFEST.txt, 16 files

Between signoff-8 (commit 380d97a) and this run only documents, run
records, CI's package list and a make target for a picture changed. Every
sign-off figure of the three configurations equals that of signoff-8 but
the bench's simulation time (41.3, 40.6 and 59.3 s), the ECO's routed
layout is the same byte for byte (``6_final.def`` compared), and the flat
timing reports of both tops are the same line for line, so the tables of
signoff-8 stand for release 1.1.

The same commit passed ``.ci/run`` in a fresh clone in 41.1 minutes on 15
cores, beside this run.
