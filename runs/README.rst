Runs
====

Each row is one run of the layout flow at full size. Slacks are at the slow
corner (setup) and the fast corner (hold) as the flow reports them, with 5%
derates and the specification's uncertainty; the final row of a level uses
the extracted parasitics of its own run. Overflow is the global router's,
DRC the detailed router's violation count. Area is the standard cell and
macro area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, utilization)
   * - member-1
     - 3b38355
     - ``vcat_member``
     - final, GDS, views
     - +1.472
     - 0
     - +0.054
     - 0
     - 0
     - 279,385 (66%)
   * - top-1
     - aff8f3d
     - ``quinoa_vcat``
     - clock tree; detailed route stopped (pin access)
     - -0.555
     - -1.008
     - +0.100
     - 1
     - not routed
     - 3,834,430 (48%)
   * - top-2
     - c8acbb7
     - ``quinoa_vcat``
     - final, GDS with the partitions merged
     - +0.585
     - 0
     - +0.088
     - 2 edges over adjusted capacity, free tracks left
     - 0
     - 3,841,263 (48%)

   * - member-2
     - 0f56f3d
     - ``vcat_member``
     - final, GDS, views; budgets of flat-1, write drivers sized for 0.4 pF
     - +0.254
     - 0
     - +0.070
     - 22 edges over adjusted capacity, free tracks left
     - 0
     - 279,491 (63.6% placed)
   * - top-3
     - 0f56f3d
     - ``quinoa_vcat``
     - final, GDS with the partitions merged; rows 3.4 and 2.2 um clear of macros
     - +0.566
     - 0
     - +0.084
     - 168 edges over adjusted capacity, free tracks left
     - 0
     - 3,885,890 (49%)
   * - member-3
     - f665873
     - ``vcat_member``
     - final, GDS, views; 64-bit ``wr_`` port, 908.16 x 517.86 um at 63.0% placed
     - +0.332
     - 0
     - +0.099
     - none over adjusted capacity
     - 0
     - 287,995 (64%)
   * - top-4
     - working tree before 41172da
     - ``quinoa_vcat``
     - clock tree; global route failed (first floorplan at 64 bits, spine between columns B and C)
     - +0.060
     - 0
     - +0.100
     - 1,451 nets across 966 tracks
     - not routed
     -
   * - top-5
     - working tree before 41172da
     - ``quinoa_vcat``
     - final; spine under the notch, partitions 908.16 um wide
     - +0.338
     - 0
     - +0.064
     - reserve exceeded, free tracks left
     - 0
     - 5,301,456 (67%)
   * - top-6
     - working tree before 41172da
     - ``quinoa_vcat``
     - placement and global route only; four ways of holding the hub in place, all dropped
     - -8.0 to +0.54 (placed)
     -
     -
     - up to 4,294 nets across 1,932 tracks
     - not routed
     -
   * - top-7
     - f665873
     - ``quinoa_vcat``
     - final, GDS with the partitions merged; post-route repair, weakest cells barred
     - +0.220
     - 0
     - +0.082
     - 6,973 edges over adjusted capacity, free tracks left
     - 0
     - 5,321,574 (67%)
   * - top-8
     - f95a716
     - ``quinoa_vcat``
     - final, GDS with the partitions merged; repair against sign-off's capacitance, 29-row pair channels
     - +0.368
     - 0
     - +0.099
     - 13,088 edges over adjusted capacity, 4 without free tracks
     - 0
     - 5,371,984 (68%)
   * - top-9
     - 4ab335b
     - ``quinoa_vcat``
     - final, GDS with the partitions merged; repair with the partition's outputs at their budget
     - +0.367
     - 0
     - +0.100
     - as top-8 (same route)
     - 0
     - 5,371,989 (68%)

   * - eco-1
     - uncommitted
     - ``quinoa_vcat`` ECO
     - ECO stages, routed
     - +0.041
     - 0
     - +0.100
     - n/a
     - 3
     - 5,380,912 (68%)
   * - eco-3
     - uncommitted
     - ``quinoa_vcat`` ECO
     - ECO stages, routed
     - +0.096
     - 0
     - +0.100
     - n/a
     - 0
     - as eco-5
   * - eco-4
     - uncommitted
     - ``quinoa_vcat`` ECO
     - ECO stages, routed
     - +0.105
     - 0
     - +0.100
     - n/a
     - 0
     - as eco-5
   * - eco-5
     - 08557e8
     - ``quinoa_vcat`` ECO
     - ECO stages, routed, GDS
     - +0.354
     - 0
     - +0.097
     - n/a
     - 0
     - 5,381,988 (68%)
   * - lead-a
     - uncommitted
     - ``vcat_member``
     - final, views; release 2.0 flow, tool's tree
     - +0.138
     - 0
     - +0.131
     - none
     - 0
     - 288,004 (64%)
   * - lead-a
     - uncommitted
     - ``quinoa_vcat``
     - final, GDS; tool's tree
     - +0.324
     - 0
     - +0.105
     - 2 edges after incremental routing, free tracks left
     - 0
     - 5,369,048 (68%)
   * - lead-d
     - uncommitted
     - ``vcat_member``
     - final, views; trunk and taps
     - -0.020
     - -0.020
     - +0.101
     - none
     - 0
     - 292,861 (65%)
   * - lead-d
     - uncommitted
     - ``quinoa_vcat``
     - final, GDS; taps padded after routing
     - +0.158
     - 0
     - +0.074
     - none
     - 0
     - 5,429,565 (69%)
   * - lead-g
     - uncommitted
     - ``vcat_member``
     - final, views; earliest inputs at each corner's mean
     - +0.314
     - 0
     - +0.134
     - none
     - 0
     - 290,167 (64%)
   * - lead-g
     - uncommitted
     - ``quinoa_vcat``
     - final, GDS
     - +0.193
     - 0
     - +0.091
     - 3 edges after incremental routing, free tracks left
     - 0
     - 5,426,002 (68%)
   * - lead-i
     - 2946f25
     - ``quinoa_vcat``
     - final, GDS; trunk split at seven loads
     - +0.214
     - 0
     - +0.123
     - none
     - 0
     - 5,418,730 (68%)
   * - lead-j
     - 843fe65
     - ``vcat_member``
     - final, views; taps padded with buffers
     - +0.290
     - 0
     - +0.127
     - none
     - 0
     - 291,669 (65%)
   * - lead-j
     - 843fe65
     - ``quinoa_vcat``
     - final, GDS
     - +0.187
     - 0
     - +0.082
     - none
     - 0
     - 5,423,632 (68%)
   * - signoff-12
     - 772ca42
     - ``vcat_member``
     - final, views, sign-off OPEN (record)
     - +0.272
     - 0
     - +0.132
     - none
     - 0
     - 112,192 cells (62.9% placed)
   * - signoff-12
     - 772ca42
     - ``quinoa_vcat``
     - final, GDS, sign-off OPEN (power, record)
     - +0.345
     - 0
     - +0.078
     - none
     - 0
     - 1,068,500 cells
   * - signoff-15
     - d04e2bd
     - ``quinoa_vcat``
     - final, GDS, sign-off FAIL (record, a pending row that no longer
       fails), clock network of run clock-3
     - +0.113
     - 0
     - +0.103
     - none
     - 0
     - 1,113,810 cells
   * - alarm-1 (r2)
     - 1327e3a (RTL d611f79), eight hub taps
     - ``quinoa_vcat``
     - repair; one tap's routed branches 2.7 times their estimate
     - -2.430
     - -33.690
     - +0.036
     - 41 gcell edges after the repair's route
     - 0
     - 5,664,011 (71%)
   * - alarm-1 (b1)
     - ten hub taps, no rounds
     - ``quinoa_vcat``
     - final, GDS
     - -1.119
     - -2.209
     - +0.079
     - 82 gcell edges after the repair's route
     - 0
     - 5,584,470 (70%)
   * - alarm-1 (release)
     - 4624628
     - ``quinoa_vcat``
     - settle, final, GDS; run signoff-19's layout
     - +0.208
     - 0
     - +0.092
     - as b1
     - 0
     - 5,586,867 (71%)
   * - alarm-2 (b6)
     - c1e99dc
     - ``quinoa_vcat``
     - settle, final, GDS; release 2.1's layout
     - +0.191
     - 0
     - +0.103
     - 4 gcell edges after the route stage's incremental route
     - 0
     - 5,587,108 (71%)

Records
-------

- ``member-1.rst``: the partition's first full pass.
- ``top-1.rst``: the top's first pass, stopped at detailed routing.
- ``top-2.rst``: the top's first routed pass.
- ``signoff-1.rst``: the first whole sign-off runs of both levels.
- ``signoff-2.rst``: the partition signed off.
- ``signoff-3.rst``: the top's first complete sign-off run, failed on DRC.
- ``flat-1.rst``: flat timing, the partition's first budgets missed.
- ``flat-2.rst``: flat timing of the final layouts.
- ``signoff-4.rst``: both levels on the final layouts.
- ``member-3.rst``: the partition at 64 bits.
- ``top-4.rst``: the first floorplan at 64 bits, stopped in global routing.
- ``top-5.rst``: the spine under the notch and wider partitions; the top routes.
- ``top-6.rst``: holding the hub's logic in place, four trials dropped.
- ``top-7.rst``: the top at 64 bits with the post-route repair.
- ``top-8.rst``: the repair against sign-off's capacitance, the APB slave at its pins.
- ``signoff-5.rst``: both levels signed off at 64 bits.
- ``flat-3.rst``: flat timing at 64 bits, one output budget missed.
- ``top-9.rst``: the top held to its share of the partition's outputs.
- ``signoff-6.rst``: make signoff from a clean checkout at 64 bits, with the release bars.
- ``signoff-7.rst``: release 1.0, make signoff from a clean checkout of the release commit.
- ``eco-1.rst``: release 1.1's first ECO, new cones placed at their neighbours' mean.
- ``eco-2.rst``: the placer spreads the new cells, stopped after the first stage.
- ``eco-3.rst``: buffers beside reused gates; a path of release 1.0 lengthened by the router.
- ``eco-4.rst``: the router's moved nets join the repair.
- ``eco-5.rst``: gates of release 1.0 sized in place or given a driving buffer; sign-off timing met, loops through the ECO's buffers.
- ``eco-6.rst``: the ECO without the loops; frozen placement and flat timing missed.
- ``eco-7.rst``: sized gates keep their corner, partition outputs held to their budget; release 1.1's layout.
- ``signoff-8.rst``: release 1.1, make signoff from a clean checkout, with the release bars.
- ``signoff-9.rst``: release 1.1, make signoff from a clean checkout of the release commit.
- ``corr-1.rst``: the layout flow's timer against sign-off's on release 1.1's top.
- ``teco-1.rst``: release 1.2's timing ECO, three gates sized; release 1.2's layout.
- ``signoff-10.rst``: release 1.2, make signoff from a clean checkout of the release commit.
- ``fold-1.rst``: release 2.0's folded RTL against release 1.1's, equal file for file and proved equivalent to its routed netlist.
- ``clock-1.rst``: release 2.0's designed clk trees, runs lead-a to lead-d.
- ``channels-1.rst``: routed channel cuts against the track budget; soft blockages over the bus channels failed the global route (lead-e).
- ``signoff-11.rst``: release 2.0's first sign-off run, from a clean checkout of commit ec64af4.
- ``signoff-12.rst``: release 2.0 from a clean checkout of commit 772ca42.
- ``clock-2.rst``: the clock network's power, seven rebuilds of the top's tree, none kept.
- ``channels-2.rst``: the hub placed in two steps against the channel cuts, not kept.
- ``signoff-13.rst``: release 2.0 with the top's spare cells, from a clean checkout of commit 36aeeea.
- ``signoff-14.rst``: release 2.0 with the release bars, from a clean checkout of commit 5212186; the top open on its power goal.
- ``clock-3.rst``: a clock network within the power goal: the full-rate clock network's power split, rebuilds e1 to x2, gate taps and inverter trees kept.
- ``signoff-15.rst``: release 2.0 with run clock-3's clock network, in the working build of commit d04e2bd; the record written from it.
- ``signoff-16.rst``: release 2.0, make signoff with the release bars from a clean checkout of the release commit ba41986.
- ``signoff-17.rst``: release 2.0 again, from a clean clone on the present machine; the partition that release 2.1 keeps.
- ``alarm-1.rst``: the top rebuilt with the mended scheduler and alarm counter: builds r1 to c1, ten hub taps, the rounds and settle stages.
- ``signoff-18.rst``: release 2.1's top, partial sign-off runs in the working build; the record written from them.
- ``signoff-19.rst``: release 2.1, the top's sign-off with the release bars and the own checks at commit ed1d075, failed on levels (the partition's report predates the RTL change).
- ``alarm-2.rst``: the top rebuilt with the partition output budgets in every routed stage, the alarm counter's gate open during reset, the region bound and the settle stage's clock steps: builds b1 to b6.
- ``signoff-20.rst``: release 2.1's sign-off runs in the working build: the partition failed and then passed, the top failed and then failed only on the record, which was written from it.
- ``signoff-21.rst``: release 2.1, make signoff with the release bars from a clean clone of the release commit d1d3a67; the figures of the README.
- ``clock-4.rst``: four top builds against the clock's skew, none kept: clock gates copied beside far-apart registers (1.7 mW more at the full clock), gates moved without copies (0.61 mW less, spread 0.630 ns), the hub's taps split by place (setup -1.138 ns), routed padding on the taps' latest sinks (spread 0.500 ns).

``signoff.csv`` holds the figures that sign-off's record check compares,
written by ``make record`` from run signoff-20's reports: the partition's
(the same as run signoff-15 gave) and the top's of release 2.1.
