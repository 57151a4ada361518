eco-1: first ECO of release 1.1, cones placed at their neighbours' mean
=======================================================================

The first complete run of the ECO stages on release 1.0's routed top copied the 469 gates and 64 flip-flops
into the database, removed 168 dead gates and placed each new cell at the
mean position of the cells on its nets. The first stage ended 1.06 ns short
at the slow corner, with 62 router violations and 12 antenna nets after its
first detailed route; one round of rerouting the nets of the violations
cleared both. The repair stage stopped after resizing, still 0.55 ns short
of its margin, and the router left 3 violations.

::

    u_apb_bridge.access_address[1]/Q (0.128 pF)          0.924
    _23702_/Y (sg13g2_nand2b_2, 0.195 pF, release 1.0)    0.941
    eco_cell_24/Y (sg13g2_a221oi_1, 0.202 pF)             2.002
    u_registers.access_read_data[3]/D                    -1.07 slack

The read-data cones had been drawn out between the bridge's address
registers in the west and the group event flip-flops in the hub, and gates
of release 1.0 that the new cones reuse drove the new loads over long
wires, which their fixed size could not carry. Sign-off timing of this
layout (``--only slack,electrical,clocks``) read -0.732 ns at
``access_read_data[1]``, 35 endpoints.

Fixes for the next runs: the placer spreads the new cells with the old ones
locked (eco-2), gates of release 1.0 feed their new loads through a buffer
beside them, and the repair may spend area on the new cells (eco-3).
