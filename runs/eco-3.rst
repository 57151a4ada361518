eco-3: buffers beside reused gates of release 1.0
=================================================

66 gates of release 1.0 whose nets the new cones reuse now feed the new
loads through a buffer placed beside them, and the layout tool's repair may
spend area on the new cells. The first stage met setup in the flow
(+0.093 ns) with no router violation or antenna after its first detailed
route, and the repair stage ended at +0.096 ns setup and +0.100 ns hold.
The layouts at six and eight threads were identical.

Sign-off timing (``--only slack,electrical,clocks,frozen,goals``) passed
the frozen comparison (168 removed gates excepted) and the electrical
checks, and found setup -0.204 ns on a path of release 1.0 that the ECO
does not touch::

    u_group_state.commit_group[0]/Q to u_group_state.g_group[45].u_time_gate/GATE
    _22188_/Y (sg13g2_nand4_1)   release 1.0: 39 fF, 0.92 ns   eco-3: 55 fF, 1.23 ns

The router had moved that net around the new cells in the hub, and the repair
stage could not change it because it held every net that the ECO had not
touched. Fix for eco-4: the first stage lists every net whose wiring the
router changed (2,519 beyond the 1,220 that the ECO touched), and the repair
stage may buffer them, with release 1.0's routed margin of 0.35 ns.
