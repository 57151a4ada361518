eco-6: the ECO without loops
============================

Run eco-6 is eco-5 with the ECO's own buffers kept out of the step that
joins new loads to buffer trees (commit def04e7). The first stage added 64
flip-flops, 469 gates, 66 buffers beside reused gates, 10 clock leaf
buffers and 11 tree buffers, removed 168 dead gates, and ended 0.548 ns
short in the flow, with two rounds of rerouting after its first detailed
route. The repair stage sized 47 gates of release 1.0 in place, gave 14 a
driving buffer, and ended with setup +0.369 ns and hold +0.099 ns in the
flow, no router violation and no antenna; 3,924 nets were free to change
in it. The structure check found no loop, and the equivalence proof of the
routed netlist against the patched RTL passed. The scan shift simulation
passed all 24 chains (chain 22 of 1,323, 12,715 scan flip-flops), and the
four-state check passed on the patched RTL and its synthesis.

The sign-off command on the ECO's configuration (with ``--record``, without
the release bars) passed 29 checks and failed two::

    FAIL  frozen  placement: 14 changes: _20207_ (was 2347.68 1251.18 R180, is 2346.24 1251.18 R180) ...
    FAIL  goals   cells_moved: 14 (at most 0)
    figures: setup_slack_ns=0.1065 hold_slack_ns=0.051067 power_mw=68.472 cells_added=766
             cells_removed=168 cells_resized=47 nets_rerouted=4444

The 14 are the mirrored gates among the 47 sized in place: a mirrored cell
grows from its origin to the left, so its lower-left corner moved by 0.48
to 0.96 um. Flat timing with this top (``make eco-checks``) met setup
(+0.108 ns) and hold, and every read cycle of all sixteen banks (farthest
bank +0.738 ns), but missed the partition's output budget::

    u_member1   scan_out[3]     6.143   MISSED
    u_member2   cfg_rdata[11]   6.188   MISSED
    u_member3   scan_out[3]     6.172   MISSED

Those nets of release 1.0 run through the hub, where the router moved them
around the new cells, and the ECO's repair stage does not time partition
outputs at their budget as release 1.0's repair stage does. Fixes for the
next run, not yet made: keep a sized mirrored gate's corner, growing it to
the free side, and give the ECO's repair stage the partition-output timing
of release 1.0's repair stage.
