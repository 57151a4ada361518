signoff-3: the top's first complete sign-off run
================================================

The top's configuration now lists the registers of ``u_group_state``,
``u_alarm_count``, ``u_egress_fifo`` and ``u_reassembly`` as retimed. The
sign-off RTL comparison names the elements of an unpacked array by a flat
index (``u_group_state.phase[57]``) and synthesis names them by element
(``u_group_state.phase[28][1]``), so 519 registers on each side found no
partner and 2,207 registers that read them were reported as different. The
equivalence tool proves the same netlist equal to the RTL register by
register (``make equivalence``). With the list, ``signoff run --only rtl`` on the
layout of top-2 passed; a first try without ``u_alarm_count`` left its 80
registers unpaired.

The whole run ``signoff run signoff/quinoa_vcat.toml -j 8 --record`` at
commit 0ef6927, on the layouts of member-1 and top-2 with the partition's
report of signoff-2, ran every check for the first time::

    SIGNOFF FAIL quinoa_vcat (not signed off): 29 passed; failed: drc;
    not applicable: frozen, rebuilt, faults, record

Setup and hold slack were +0.377 ns and +0.082 ns, the IR drop passed and the
workload's power was 64.3 mW with each partition counted at its own 10.4 mW.
The DRC found four rules broken in the top's own shapes::

    fail rule/M5.e: 5 of 'M5.e Min. space of Metal5 lines if, at least one
        line is wider than 0.195 um and the parallel run is more than 1.0 um
        is 0.24 um' at (1045.29, 1928.85) ...
    fail rule/NBL.c: 4 of 'Min. PWell width between nBuLay regions
        (different net) is 3.2 um' at (3130.28, 191.68) ...
    fail rule/NBL.d: 29 of 'Min. PWell width between nBuLay and NWell
        (different net) is 2.2 um' at (3130.28, 192.48) ...
    fail rule/NW.b1: 528 of 'Min. PWell width between NWell regions
        (different net) is 1.8 um' at (1988.04, 1054.62) ...

- M5.e: a top wire ran 0.22 um beside a wide Metal5 strap of ``u_member1``.
  The partition's abstract gave the strap's exact outline, and the router
  keeps only the plain spacing from an obstruction. The abstract's Metal5
  obstructions are now 0.1 um wider on each side.
- NW.b1, NBL.c, NBL.d: rows ended 1.0 um beside a memory and 0.5 um beyond
  its far edge, so a cell's NWell stood 1.2 um and 0.45 um from the memory's
  NWell and buried layer. Sign-off checks the kit's memories as black boxes,
  so it takes their wells for other nets. The kit's own deck run on the
  whole GDS, memories included (``tables=nwell nbulay``), found 1,354 NW.b
  errors (same net, 0.62 um) at the same row ends. The top's rows now keep
  3.4 um from a memory's sides and 2.2 um from its edges, and the floorplan
  check holds every macro to a 2.2 um keep-out. With that layout the same
  deck found no error.

Most NW.b1 items lay inside eight of the sixteen banks, between the array's
NWell columns. Sign-off's copy of the layout had those columns in the top
cell for those eight banks only. The top's GDS has no shape of its own there
(checked by reading it); the cause inside sign-off was not looked into, and
the next run shows whether they remain.

Flat timing on these layouts (run flat-1) then failed on the partition's
port budgets, which changed the partition before the next run.
