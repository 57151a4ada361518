# Quinoa-VCAT

Quinoa-VCAT is the low-order virtual concatenation deskew unit of an STM-4
Ethernet-over-SDH mapper, in IHP SG13G2 at 125 MHz. It terminates the VC-11
or VC-12 members of four STM-1 tributaries, aligns the members of each group
to the group's most delayed member in sixteen 512x64 deskew banks (750 us of
differential delay), and delivers each group's payload in sequence order to
the GFP decapsulator as 32-bit words. It is built as four copies of the
hardened member partition `vcat_member` and the top `quinoa_vcat`, with a
deskew word width of 64 bits.

![Release 2.0's top, routed: four partitions above the hub strip, sixteen banks in four columns along the south edge (run signoff-12)](doc/images/quinoa_vcat.png)

**Status: release 2.0 is in work and not signed off. Main builds release
2.0: both levels rebuilt from the RTL, with release 1.1's registers folded
into the sources, a flow that times every stage as sign-off does, designed
clock trees and spare cells in the partition. The figures below come from
run signoff-12, `make signoff NUM_THREADS=8` in a clean checkout of commit 772ca42.
It gave SIGNOFF OPEN at both levels: the partition with only the record
of release 1.2's figures open, which `make record` then rewrote from the
run, and the top with its power goal, that record and the levels check,
which follows the partition. The four-state and scan shift checks passed.
Flat timing's partition budgets, the clock measurement and the hand-off
stopped on the partition's spare flip-flops, whose clocks are tied; commit
0a17c48 leaves them out of those scripts, and those checks were run again
on the run's layout with it: flat timing at the release floors and the
hand-off then passed, and the clock measurement gave the figures below. The
correlation missed its aim at one partition input and the channel check
failed, as listed under "Open". The commits after 772ca42 change only the
own checks' scripts, the pending list, the run record, documents and one
rewrite of the clock padding's procedures (commit a4f5ddf), with which the
top of run signoff-12 was built again to the same DEF, byte for byte. The release targets that it misses are listed under
"Open". Releases 1.0, 1.1 and 1.2 are signed off and are built from their
release commits (see "Earlier releases").**

## Targets of release 2.0

| Target | Specification or release target | Measured | Run |
|---|---|---|---|
| Setup slack, `func`, slow (sign-off): partition, top, flat | at least +0.200, +0.150, +0.150 ns | +0.272, +0.345, +0.345 ns | signoff-12 |
| Hold slack, fast, both modes: partition, top, flat | at least +0.050 ns | +0.132, +0.078, +0.082 ns | signoff-12 |
| `pclk` | 20 ns, asynchronous | met (within the top's slack above) | signoff-12 |
| Flow's timer against sign-off's (`make correlate`) | within 20 ps | within 4.9 ps, except 25.1 ps at the partition's `ingress_data[0]` hold, missed | signoff-12 |
| Partition port budgets, all four placements | at least 0.100 ns left | met, tightest output 5.566 of 6.0 ns | signoff-12 |
| Read latency | 7 cycles from every bank | every cycle met from all 16 banks, tightest +0.385 ns (bank 12, memory access) | signoff-12 |
| `clk` insertion at slow, partitions included (`make clock-tree`) | at most 2.30 ns | 2.865 ns, missed | signoff-12 |
| `clk` skew at slow, all sinks | at most 0.45 ns | 0.398 ns | signoff-12 |
| Routed channel cuts (`make channels`); global-route overflow | each at most 70%; none | five cuts over, up to 122.7%, missed; none | signoff-12 |
| Spare cells | every point of each level within 200 um of a group | partition: 8 groups, 154.8 um at most; top: none, missed | signoff-12 |
| Power, workload activity | at most 69.2 mW | 75.02 mW, missed | signoff-12 |
| Scan shift | 25 MHz on both clocks, every chain | setup +7.480 ns (partition), +1.841 ns (top); all 24 chains shifted | signoff-12 |
| Sustained ingress | at least 666 bytes per 1000 cycles | 666.7 in, 649.0 out (bench run `workload`) | signoff-12 |
| Outline and pins | release 1.2's | the same outline, pins, pin order and obstructions as release 1.2's abstract | signoff-12 |
| Partition utilization | 63%, spare cells included | 62.9% placed | signoff-12 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.031%, top 0.132% | signoff-12 |
| `.ci/run` on a clean clone | aim 30 min | 21.7 min (commit 772ca42, beside a sign-off run) | signoff-12 |

Release 1.2's figures, for comparison, are in `doc/release_notes.rst`, in
one table with release 2.0's targets.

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
repair finish views images`, `make flat-timing clock-tree correlate
channels port-loads record integration-tables`, `make test` (every bench
run in both simulators at both widths) and `make model` (protocol models,
outside CI).

## Documents

- `doc/specification.rst`: the plan as a reference manual.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/floorplan.rst`: outline, width, macro placement, track budgets, partition budgets, clock structure, spare cells, grid.
- `doc/integration.rst`: what chip integration receives and must provide.
- `doc/release_notes.rst`: releases 2.0 (in work), 1.2, 1.1 and 1.0.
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
reads alike, so that the flow's timer and sign-off's agree within 5 ps but one partition input (25 ps)
at both levels (20 worst setup and hold endpoints, 5 worst output ports,
every clock pin; `make correlate`); the repair margins derived again with
their sources; designed clock trees at both levels (root, trunk by query on
a non-default rule, taps, the tool's tree for the leaves, padding, memories
0.1 ns ahead) with their measurement over both levels (`make clock-tree`);
the partition's spare-cell groups with their floorplan check; the channel
cut measurement (`make channels`); the partition's write loads from the
routed top (`make port-loads`); the top's outline, pins and pin order
unchanged against release 1.2's hand-off abstract; the 24 scan chains
balanced again; the review of release 2.0's plan (design review, rows 47 to
57); setup and hold of both levels and flat timing at release 2.0's
targets, the partition's outputs and the read cycles of all 16 banks (run
signoff-12).

Open (each with its figure in `signoff/pending` where sign-off or an own
check measures it):
- Release 2.0 is not signed off: run signoff-12 gave SIGNOFF OPEN at both
  levels, with the record of release 1.2's figures, which `make record`
  replaced from that run, and the items below.
- `clk` insertion is 2.865 ns at slow over both levels, against 2.30 ns:
  four to five trunk stages and four to five levels below each tap at 0.13
  to 0.3 ns a stage; padding to the latest tap keeps the skew at 0.398 ns
  but cannot lower the latest (run clock-1).
- The partition's correlation misses its 20 ps aim by 5 ps at one input's
  hold (`ingress_data[0]`), where the flow times the earliest inputs from a
  register's clock and sign-off from the plain mean; the flow is the more
  pessimistic.
- Power with the workload activity is 75.02 mW against 69.2 mW; the
  designed tree, its padding and release 1.1's registers are the likely
  causes, and no net-by-net analysis was made.
- The top has no spare cells: with the plan's 64 groups its sign-off
  electrical check failed at bank 13 (floorplan chapter, spare cells). The
  rule stays open with it (design review, rows 48 and 56).
- Five channel cuts stay over the 70% track budget (west channel beside
  `u_member2`, pocket, hub strip, the two gaps between bank columns); soft
  blockages over the bus channels failed the global route (run channels-1),
  and the gaps have no spacing that meets the budget inside the outline.
- The top's repair still adds 0.15 ns to the partition outputs (design
  review, row 55).
- Older items that stand: metal density is not checked and no fill is
  placed; the kit's memories are black boxes in sign-off's DRC and LVS; IR
  drop was analysed for each level over its own straps; no tester patterns
  were generated; the bench's misses and surviving mutants are listed in
  `doc/verification.rst`; the constraints set no slew limit on clock paths.
