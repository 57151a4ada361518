# Quinoa-VCAT

Quinoa-VCAT is the low-order virtual concatenation deskew unit of an STM-4
Ethernet-over-SDH mapper, in IHP SG13G2 at 125 MHz. It terminates the VC-11
or VC-12 members of four STM-1 tributaries, aligns the members of each group
to the group's most delayed member in sixteen 512x64 deskew banks (750 us of
differential delay), and delivers each group's payload in sequence order to
the GFP decapsulator as 32-bit words. It is built as four copies of the
hardened member partition `vcat_member` and the top `quinoa_vcat`, with a
deskew word width of 64 bits.

![Release 2.0's top, routed: four partitions above the hub strip, sixteen banks in four columns along the south edge (run signoff-16)](doc/images/quinoa_vcat.png)

**Status: release 2.0 is signed off at both levels with the release bars:
`make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` in a clean checkout of
commit ba41986 (run signoff-16) gave SIGNOFF PASS at `vcat_member` and
`quinoa_vcat`, and the figures below come from that run. The commits after
ba41986 change documents and move the tree builder's own options into the
tools' hook (`tools/cts.tcl`); both levels built from them equal the
release's layouts byte for byte. Main builds release
2.0: both levels rebuilt from the RTL, with release 1.1's registers folded
into the sources, a flow that times every stage as sign-off does, designed
clock trees and spare cells at both levels. Flat timing, the four-state and
scan shift checks and the correlation record pass. Three release targets
are missed and listed under "Open": the clock tree's insertion and skew,
five channel cuts, and the 0.100 ns left on the tightest partition output.
Releases 1.0, 1.1 and 1.2 are signed off and are built from their release
commits (see "Earlier releases").**

## Targets of release 2.0

| Target | Specification or release target | Release 1.2 | Release 2.0 | Run |
|---|---|---|---|---|
| Setup slack, `func`, slow (sign-off): partition, top, flat | at least +0.200, +0.150, +0.150 ns | +0.281, +0.174, +0.173 ns | +0.279, +0.152, +0.152 ns | signoff-16 |
| Hold slack, fast, both modes: partition, top, flat | at least +0.050 ns | +0.132, +0.051, +0.051 ns | +0.130, +0.103, +0.087 ns | signoff-16 |
| `pclk` | 20 ns, asynchronous | met | met (within the top's slack above) | signoff-16 |
| Flow's timer against sign-off's (`make correlate`) | within 20 ps | up to 286 ps (releases 1.0 and 1.1), ports up to 230 ps | partition within 0.6 ps, top within 9.3 ps | signoff-16 |
| Partition port budgets, all four placements | at least 0.100 ns left | met, tightest output 5.892 of 6.0 ns | met, tightest output 5.938 of 6.0 ns (`u_member1` `wr_data[63]`): 0.062 ns left, missed | signoff-16 |
| Read latency | 7 cycles from every bank | met, tightest +0.412 ns | every cycle met from all 16 banks, tightest +0.329 ns (bank 6, memory access) | signoff-16 |
| `clk` insertion at slow, partitions included (`make clock-tree`) | at most 2.30 ns | 3.394 ns | 4.012 ns, missed | signoff-16 |
| `clk` skew at slow, all sinks | at most 0.45 ns | 0.756 ns | 0.570 ns, missed | signoff-16 |
| Routed channel cuts (`make channels`); global-route overflow | each at most 70%; none | up to 135%; 4 gcell edges | five cuts over, up to 121.2%, missed; none | signoff-16 |
| Spare cells | every point of each level within 200 um of a group | none | partition: 8 groups, 154.8 um at most; top: 50 groups, 196.8 um at most | signoff-16 |
| Partition utilization | 63%, spare cells included | 62.2% placed | 63% placed | signoff-16 |
| Power, workload activity | at most 69.2 mW | 68.47 mW | 69.10 mW | signoff-16 |
| Scan shift | 25 MHz on both clocks, every chain | all 24 chains shifted | setup +7.721 ns (partition), +2.940 ns (top); all 24 chains shifted | signoff-16 |
| Sustained ingress | at least 666 bytes per 1000 cycles | met | 666.7 in, 649.0 out (bench run `workload`) | signoff-16 |
| Outline and pins | release 1.2's | the reference | the same outline, pins, pin order and obstructions as release 1.2's abstract | signoff-12 |
| Static IR drop | 3% per rail, 1.5% per level | within the limits | partition 0.029%, top 0.105% | signoff-16 |
| `.ci/run` on a clean clone | aim 30 min | 40.6 min | 20.5 min (commit ba41986, beside a sign-off run) | signoff-16 |

Release 1.2's insertion and skew are measured as release 2.0's are, over
both levels with sign-off's parasitics and the late derate (release notes,
release 2.0).

## RTL

The RTL is that of the freeze at commit 955171f (`DESKEW_WIDTH` = 64) with
release 1.1's change of the register file folded in (commit ee622bd,
release 1.1's ECO, proved equivalent to release 1.1's routed netlist in run
fold-1). An RTL change needs a reason from a report, a review or a failing
test.

## Earlier releases

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 1.0 | f6d8fdc | signoff-7 | both levels from the RTL |
| 1.1 | 87f8f82 | signoff-9 | group event registers, a functional ECO on release 1.0's routed top |
| 1.2 | 7bf3931 | signoff-10 | a timing ECO on release 1.1's routed top, three gates sized |

Each is rebuilt by `make signoff SIGNOFF_FLAGS=--release` in a checkout of
its commit (release 1.2's run builds all three). Such a run now fails only
its lock check: the locked testbench is release 2.0's, which holds release
1.1's bench changes folded into `tb/`, so the bench of releases 1.0 to 1.2
no longer matches it. The run records and figures of those releases are in
`runs/` and `doc/release_notes.rst`.

## Use

Tools the project needs: the synthesis, layout, simulation and equivalence
tools named with their versions and steps in [tools/README.rst](tools/README.rst),
OpenROAD (extraction of the routed stages, sign-off's timer in the
correlation, pictures), KLayout, Verilator, Rumur (for `make model`),
ImageMagick (for `make doc-images`) and the sign-off command `signoff`.

The test command, which CI runs:

    make ci

It synthesizes both levels, then runs two chains side by side. The
simulation chain runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the four-state reset
check and the bench run `largest_group` (64 members). The layout chain
builds both levels through detailed routing (and the partition's views)
with the routed gate, the floorplan and scan check, the early sign-off run
and the equivalence proof, and then the scan shift simulation. `.ci/run`
gives the layout chain up to eight threads and the simulation chain the
cores left over.

`make signoff` builds both levels to GDS, runs the sign-off command on each
(partition first; `SIGNOFF_FLAGS=--release` for a release), then the
project's own checks (flat timing, the four-state and scan shift checks,
the clock tree's insertion and skew over both levels, the correlation record
of each level and the channel cuts), and gathers the hand-off views in
`build/handoff`. Every step runs, and the target fails at the end if any
failed. Other targets: `make LEVEL=... synth floorplan place cts route
repair finish views images`, `make flat-timing clock-tree clock-power correlate
channels port-loads record integration-tables`, `make test` (every bench
run in both simulators at both widths) and `make model` (protocol models,
outside CI).

## Documents

- `doc/specification.rst`: the plan as a reference manual.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/floorplan.rst`: outline, width, macro placement, track budgets, partition budgets, clock structure, spare cells, grid.
- `doc/integration.rst`: what chip integration receives and must provide.
- `doc/release_notes.rst`: releases 2.0, 1.2, 1.1 and 1.0.
- `doc/eco.rst`: the ECOs of releases 1.1 and 1.2 and the correlation that led to release 2.0's timing.
- `doc/verification.rst`: the bench runs and what they cover; `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review table.
- `scripts/*/README.rst`: the project's own checks (flat timing, clock tree, correlation, channel cuts, four-state, scan shift) and the hand-off.

## Closed and open

Closed in release 2.0 so far: release 1.1's RTL and bench folded into the
sources, with the lock check passing and the folded RTL proved equivalent
to release 1.1's routed netlist (run fold-1); `make ci`, `.ci/run` and
`make signoff` on release 2.0; the flow timing every stage with the LEF's
via resistances and every routed stage from the open extractor, the
partition's views from that extraction, and port budgets that every session
reads alike, with the earliest input times offset by the reference
register's early derate, so that the flow's timer and sign-off's agree
within 9.3 ps at both levels (20 worst setup and hold endpoints, 5 worst
output ports, every clock pin; `make correlate`); the repair margins derived
again with their sources; designed clock trees at both levels (root, trunk
by query on a non-default rule, taps, the tool's tree for the leaves,
padding, memories 0.1 ns ahead) with their measurement over both levels
(`make clock-tree`); at the top, the clock gates on gate taps of their own,
the register taps' trees of small inverters and delay-cell chains at the
trunk nodes, which brought the power with the workload's activity from
74.79 to 69.10 mW, within the 69.2 mW goal (run clock-3, with the
full-rate clock power measurement `make clock-power`); spare-cell groups at both
levels with their floorplan check (reach, contents, ties, kept boxes); the
channel cut measurement (`make channels`); the partition's write loads from
the routed top (`make port-loads`); the top's outline, pins and pin order
unchanged against release 1.2's hand-off abstract; the 24 scan chains
balanced again; the review of release 2.0's plan (design review, rows 47 to
57); setup and hold of both levels and flat timing at release 2.0's
targets, the partition's outputs within their budgets and the read cycles
of all 16 banks; the sign-off of both levels with the release bars (run
signoff-16).

Open (each with its figure in `signoff/pending` where sign-off or an own
check measures it); `make signoff` ends with its own checks' failures on
the first two, although both levels pass sign-off:
- `clk` insertion is 4.012 ns and skew 0.570 ns at slow over both levels,
  against 2.30 and 0.45 ns (fast: 1.358 to 1.796 ns). The power goal took
  the register taps' trees down to the smallest inverters, which spread up
  to 0.48 ns inside a tap after routing, and the register taps wait on
  delay-cell chains for the gate taps, whose sinks sit behind the clock
  gates' trees (run clock-3). The tree of the earlier builds met the skew
  (0.432 ns) at 2.772 ns insertion but drew 74.79 mW (runs clock-1,
  clock-2). No rebuild of runs clock-2 and clock-3 met the power goal and
  the tree's targets together.
- Five channel cuts stay over the 70% track budget (the two gaps between
  bank columns, 121.2% and 115.2%; the west channel beside `u_member2`,
  99.7%; the pocket, 92.0%; the hub strip, 87.3%). Soft blockages over the
  bus channels failed the global route (run channels-1); a two-step
  placement of the hub brought the west channel and the pocket within
  budget but broke the memories' slew limit and moved the excess to the
  spine and the gaps (run channels-2).
- The tightest partition output, `u_member1`'s `wr_data[63]`, settles 5.938
  ns after the clock edge at the top against its 6.0 ns budget: 0.062 ns
  left, under the 0.100 ns that release 2.0 aims at (flat timing of run
  signoff-16; 5.669 ns with the earlier tree). The later clock at the
  partitions' pins (3.70 to 3.84 ns) moved it; flat timing passes. One try
  with the partition taps 0.08 ns ahead broke the repair stage's route
  (run clock-3, p2).
- The repair stage's incremental route is sensitive to the layout: in
  builds m8g and p2 of run clock-3 it left shorts and antenna faults near
  the spine's head that the flow's gate check and sign-off fail; the
  release's layout has none.
- The top's setup slack at sign-off, +0.152 ns, and flat, +0.152 ns, lie
  2 ps above release 2.0's +0.150 ns: the gate taps and register taps part
  at the trunk node, so paths between gated and ungated registers of one
  unit keep little clock reconvergence credit (run clock-3).
- The power of 69.10 mW leaves 0.10 mW to the goal; a metal-only change
  that adds clock-network cells can pass it.
- The top's spare cells take 1.72% of its standard-cell area, under the
  "about 3%" that the requirement gives beside its 200 um rule: the rule is
  met with 50 groups, and more groups near the spine's head pushed the
  memories' hold buffers out of their channel (floorplan chapter, spare
  cells).
- The middle rows of the pair channel of banks 12 and 13 are the top's
  fullest: 95.8% placed with the spare cells and 92.0% without, in the
  spare cells' trial builds of signoff-12's flow. Delay cells placed there
  were carried 250 um away, and a hold buffer carried out of it left bank
  13's memory enable 1.42 ns of slew, so the chains stand at the trunk nodes
  and the routed repair repairs slew once more after legalizing (run
  clock-3); sign-off's slew limits at those memories pass.
- The top's repair still adds 0.15 ns to the partition outputs (design
  review, row 55).
- Older items that stand: metal density is not checked and no fill is
  placed; the kit's memories are black boxes in sign-off's DRC and LVS; IR
  drop was analysed for each level over its own straps; no tester patterns
  were generated; the bench's misses and surviving mutants are listed in
  `doc/verification.rst`; the constraints set no slew limit on clock paths.
