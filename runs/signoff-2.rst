signoff-2: the partition is signed off
======================================

After the bench's survivors got better tests (mutants caught: 26 of 30 and
18 of 20 in control logic), a whole run with ``--record`` at the partition
passed 28 checks and wrote its figures to ``runs/signoff.csv``; its one
failure was the pending row for the missing record. With that row removed,
the whole run ``signoff run signoff/vcat_member.toml -j 12`` at commit
d821368 on the layout of member-1 gave::

    SIGNOFF PASS vcat_member: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults

Its main figures are those of signoff-1 (setup +1.429 ns, hold +0.026 ns,
IR drop 0.03%), with 10.4 mW on the workload. The report is in
``build/signoff/vcat_member``, where the top's configuration reads it. The
top has not been run again since.
