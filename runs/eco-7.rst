eco-7: sized gates keep their corner, partition outputs at their budget
======================================================================

Run eco-7 is eco-6 with two changes to the ECO's repair stage (commit
82f2227): each partition output is timed as if it settled as late as the
partition's output budget allows, as in release 1.0's repair stage, and a
gate of release 1.0 sized in place keeps its lower-left corner and must stay
inside its row. The first stage's inputs did not change, so its layout is
that of eco-6.

A first try of the repair stage stopped at the placement check: two sized
gates grew past the end of their row once they grew to the right. The row
test was added and the stage run again (18.5 min at eight threads, most of it
in three detailed routes of 5 to 7.5 minutes each; the second and third
routed again the nets of 5 router violations and 5 antennas, then of 7 and 3).

Flow figures of the repair stage: 71 gates of release 1.0 sized in place
(the stage's log says 72: the count takes in one buffer that the same
stage's repair had added), 13 given a driving buffer, 143 cells added,
resized or moved in the stage, 3,957 nets routed again in both stages, setup
+0.318 ns with the partition outputs at their budget (nominal extraction),
hold +0.098 ns, no router violation and no antenna.

The sign-off command on the ECO's configuration (``make eco-signoff``,
without the release bars, 44 minutes, DRC 2,630 s of it) passed 30 checks,
the frozen comparison's four items and every goal among them. It failed
only on the two rows of ``signoff/pending`` under which nothing failed any
longer; the rows were removed in commit 380d97a::

    PASS  frozen  outline, pins, pin_order, placement: 0 changes
    PASS  goals   cells_moved 0 (at most 0), cells_removed 168 (200),
                  cells_added 765 (1000), nets_rerouted 4575 (6000)
    PASS  record  18 of 18 items
    figures: setup_slack_ns=0.017043 hold_slack_ns=0.050844 power_mw=68.472
             cells_resized=71 synth_cells=27865

The worst setup path at sign-off is new: the group context memory's read
data (``u_group_context.u_macro/A_DOUT[63]``) through two buffers of the ECO's
repair and the patched read multiplexer to
``u_registers.access_read_data[31]``, +0.017 ns. The flow's timer read it at
+0.180 ns with the scaled parasitics, because it puts the clock's arrival at
that memory 0.21 ns earlier than sign-off does (2.61 against 2.82 ns) and the
capture flip-flop's 0.13 ns earlier; the repair, whose margin is 0.35 ns,
did not reach it further.

Flat timing with this top (``make flat-timing`` on the sign-off run's
layout) passed in all four sessions::

    func slow   setup +0.009 ns (the path above)
    func fast   hold  +0.051 ns
    partition outputs: 5.646, 5.892, 5.682, 5.684 ns against 6.0 ns
    read path: every cycle of all 16 banks met; bank 0 worst cycle +0.738 ns

Against release 1.0 (run signoff-6: flat setup +0.123 ns, hold +0.054 ns,
tightest output 5.970 ns) setup lost 0.114 ns on the new read path above,
hold lost 0.003 ns, and the tightest partition output gained 0.078 ns.

The patched bench was also run in the team's four-state simulator at 64
bits, from the patched copy that ``make eco-sources`` writes (``tb/run.sh
simulator 64`` there, with the simulator and its random-start option from
the make include)::

    PASS simulator 64 workload                              15.1 s
    PASS simulator 64 lom_reset                             97.4 s   (random start)
    PASS simulator 64 group_events                          18.3 s
    PASS simulator 64 largest_group                         66.0 s
    10 passed, 0 failed
