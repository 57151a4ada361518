Run clock-1: designed clk trees, runs lead-a to lead-d
=======================================================

Both levels of release 2.0 from the folded RTL, with the flow timing its
routed stages from the open extractor, first with the tool's tree alone
(lead-a) and then with the trunk and taps of the floorplan chapter, changed
step by step. The figures are the mean and latest clock arrival at the
sinks of each tap at the slow corner, midway between early and late, from
the repair stage's extraction (``reports/5_repair.taps.rpt``).

lead-a, the tool's tree alone, gave setup +0.324 ns and hold +0.105 ns in
the flow's final timing of the top, and the partition's mean clock arrival
was 0.93 ns. With a first trunk of repeaters every 500 um (lead-b), the taps'
own trees spread by up to 0.8 ns inside a tap, because the trees behind the
clock gates were built in the same call as the taps' trees and not
balanced against them:

.. code-block:: text

   tap                  mean earliest   latest  sinks
   pair0               2.098    1.422    2.236    472
   hub0                1.530    0.974    1.904    854

Building the gates' trees first cut that spread to under 0.05 ns. A
``sg13g2_buf_16`` stage took 0.15 to 0.27 ns at slow on 500 um and about the
same on 1,200 um, so the repeaters went to at most 1,300 um apart, and the
branches took the wire of the last main repeater instead of a buffer of
their own at each branch point (lead-c). The partition's own trunk of three
register taps raised its mean arrival to 1.34 ns and its setup to -0.148 ns;
its registers lie within 800 um of the pin, so its root carries the tool's
tree directly, with the memories on a tap beside the root (1.01 ns).

lead-d took the taps of a row with one pair straight from the main line and
padded the taps again after routing, because the tree stage's estimate had
read the eastern taps, behind the longest main-line nets, up to 0.37 ns
early:

.. list-table::
   :header-rows: 1

   * - Run
     - Register taps, mean (ns)
     - Latest sink (ns)
     - Memory taps (ns)
     - Flow setup / hold, top (ns)
   * - lead-b
     - 2.17 to 2.52
     - 2.84
     - 2.00 to 2.14
     - +0.280 / +0.097
   * - lead-c
     - 2.08 to 2.42
     - 2.60
     - 1.97 to 2.10
     - +0.342 / +0.103
   * - lead-d
     - 2.48 to 2.84
     - 2.89
     - 2.32 to 2.57
     - +0.158 / +0.074

The register taps of lead-d lie within 0.36 ns of each other and the memory
taps 0.16 to 0.51 ns ahead of the latest, but the insertion is 0.6 ns over
the target of 2.30 ns: the trunk to the farthest taps has four to five
stages (about 1.1 ns) and the taps' trees four to five levels with a clock
gate (about 1.1 ns). The post-route padding moves every tap towards the
latest, so it shrinks the skew and not the insertion.

Sign-off's timing of lead-d read the pocket's clock 0.6 ns earlier than the
flow (1.101 against 1.708 ns at ``u_member1/clk``): each trunk buffer and its
output net had one name, and sign-off's timer took the SPEF's nodes of that
net for pins of the buffer and dropped its parasitics (``STA-1652 ... pin
clk_trunk_hub1_0:8 not found``). The nets are named ``clknet_trunk_*`` since
commit ec64af4.
