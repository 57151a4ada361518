eco-4: the router's moved nets join the repair
==============================================

The repair stage now also works on the nets that the router moved, with
release 1.0's routed margin. It added 56 cells and ended at +0.105 ns setup
in the flow, but sign-off still read -0.195 ns on the same time gate path of
release 1.0: its weak ``sg13g2_nand4_1`` drives a net that the router
lengthened from 39 to 55 fF, which no buffer helps, and the layout tool's
repair does not size a locked gate. Fix for eco-5: the repair stage tries
the next drive strength of a slow gate of release 1.0 on a short path in
place, keeps it only where it overlaps no neighbour and the worst slack does
not fall.
