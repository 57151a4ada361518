Run clock-4: clock gates copied beside their registers (not kept)
=================================================================

Cause looked at
---------------

In run signoff-21 the latest ``clk`` sinks at slow (3.87 to 3.95 ns, about
60 registers) sit behind the group state's time gates
(``u_group_state.g_group[G].u_time_gate``) and bank 7's return registers.
The 22 registers behind one time gate lie up to 1,375 um apart along the
hub strip, and the gate stands at the strip's east end, so the tool's tree
behind it has four levels of ``sg13g2_buf_16`` (group 16: a 940 um wire to
the second level, 0.459 ns). On the placed top, 113 of the 196 clock gates
have registers more than 400 um apart in x.

Change tried
------------

At the tree stage, before the hub's taps take their sinks, each clock gate
on ``clk`` moved to the centre of its registers, and a gate whose registers
lay more than 300 um apart (in x or y) got a copy on the same clock and
enables for each group of them, the groups cut at the widest gap until each
fits: 146 gates, 119 copies. Everything else as commit 82abbb6; the top
built through the final stage from the same placement and partition.

Results
-------

Flow's extraction at the settle stage (slow corner, mean of early and late
arrival, as the flow's tap report gives it), and ``make clock-power`` on
the final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 82abbb6
     - With the copies
   * - Latest tap sink
     - 3.764 ns (``hub3_gates``)
     - 3.743 ns (``hub4``)
   * - Earliest tap sink
     - 3.298 ns (``hub3``)
     - 3.127 ns (``memory4``)
   * - Spread of all tap sinks
     - 0.466 ns
     - 0.616 ns
   * - Setup, hold at the settle stage
     - +0.191, +0.103 ns
     - +0.147, +0.092 ns
   * - Full-rate clock network, typical
     - 25.42 mW (trees 7.50, gates 0.75)
     - 27.14 mW (trees 8.88, gates 0.98)

The trees behind the gates became short, but the gate taps' trees, which
run at the full clock, now reach copies along the whole strip: 1.7 mW more
against the 0.23 mW left to the power goal, while the tree's spread grew
because the taps' padding, set at the tree stage, no longer matched the
routed arrivals. Not kept.

Second build: gates moved, no copies
------------------------------------

The same build with every gate moved to its registers' centre and no
copies (146 gates) gave a full-rate clock network of 24.81 mW (trees 6.95,
gates 0.72; 0.61 mW below commit 82abbb6), setup +0.214 ns and hold
+0.088 ns at the settle stage, but a spread of 0.630 ns over all tap
sinks (3.326 to 3.956 ns). The hub's taps share the strip's sinks by x in
groups of equal count, gates included, so the moved gates shifted the
groups' bounds, and one register tap (``hub2``) took registers from the
spine's foot to its head (y 245 to 759 um). Not kept; the power it saves
would pay for copies of the widest gates only if the hub's taps were
shared by place rather than by count.

A third build moved the gates and split the hub's sinks among the ten taps
by place (each group cut in two across the longer side of its box, in
shares of the count): setup -1.138 ns at the settle stage, one register
tap (``hub2``) spread over 1.2 ns, taps' sinks from 3.607 to 5.298 ns.
Not kept. A build with the split by place alone was stopped in the repair
stage's routing (186 violations at its seventh pass).

Routed padding on the taps' latest sinks
----------------------------------------

A fourth build left the gates as they were and had the repair stage pad
each tap so that its latest sink, rather than its mean, met the latest
register tap's (route stage's extraction). Setup +0.179 ns and hold
+0.106 ns at the settle stage, but a spread of 0.500 ns (3.256 to
3.756 ns): the taps moved by up to 0.15 ns between the route stage's
extraction and the settle stage's, so the padding aimed at arrivals that
no longer held. Not kept.
