# Quinoa-VCAT

Quinoa-VCAT is the low-order virtual concatenation deskew unit of an STM-4
Ethernet-over-SDH mapper, in IHP SG13G2 at 125 MHz. It terminates the VC-11
or VC-12 members of four STM-1 tributaries, aligns the members of each group
to the group's most delayed member in sixteen 512x64 deskew banks (750 us of
differential delay), and delivers each group's payload in sequence order to
the GFP decapsulator as 32-bit words. It is built as four copies of the
hardened member partition `vcat_member` and the top `quinoa_vcat`, with a
deskew word width of 64 bits.

![Release 2.1's top, routed: four partitions above the hub strip, sixteen banks in four columns along the south edge (run signoff-21)](doc/images/quinoa_vcat.png)

**Status: release 2.1 is signed off at both levels: `make signoff
NUM_THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of commit d1d3a67
(run signoff-21) gave SIGNOFF PASS for `vcat_member` and for `quinoa_vcat`,
goals and record included. Release 2.1 mends two faults of release 2.0's top (a
chunk of a disabled group read after its `ACTIVE` fell, and `REALIGNS`
losing realignments beyond three) and states ten rules of the interface as
the design behaves. The top is rebuilt from the mended RTL with ten hub
taps and two more routed stages (rounds and settle); the partition is
release 2.0's, unchanged to the byte. Flat timing, the four-state and scan
shift checks and the correlation record pass, and the partition's outputs
keep their budget with room. Two release targets stay missed and are
listed under "Open": the clock tree's insertion and skew, and the channel
cuts. Releases 1.0 to 2.0 are built from their release commits (see
"Earlier releases"). The figures below come from run signoff-21.**

## Targets of release 2.1

| Target | Specification or release target | Release 2.0 | Release 2.1 | Run |
|---|---|---|---|---|
| Setup slack, `func`, slow (sign-off): partition, top, flat | at least +0.200, +0.150, +0.150 ns | +0.279, +0.152, +0.152 ns | +0.279, +0.191, +0.191 ns | signoff-21 |
| Hold slack, fast, both modes: partition, top, flat | at least +0.050 ns | +0.130, +0.103, +0.087 ns | +0.130, +0.102, +0.103 ns | signoff-21 |
| Flow's timer against sign-off's (`make correlate`) | within 20 ps | partition 0.6 ps, top 9.3 ps | partition 0.6 ps, top 5.8 ps | signoff-21 |
| Partition port budgets, all four placements | at least 0.100 ns left | tightest output 5.938 of 6.0 ns, missed | tightest output 5.626 of 6.0 ns (`u_member2` `cfg_rdata[3]`), met; latest input 6.137 of 6.2 ns (`u_member0` `cfg_addr[0]`) | signoff-21 |
| Read latency | 7 cycles from every bank | met, tightest +0.329 ns | every cycle met from all 16 banks, tightest +0.335 ns (bank 2, memory to bank output) | signoff-21 |
| `clk` insertion at slow, partitions included (`make clock-tree`) | at most 2.30 ns | 4.012 ns, missed | 3.952 ns, missed | signoff-21 |
| `clk` skew at slow, all sinks | at most 0.45 ns | 0.570 ns, missed | 0.528 ns, missed | signoff-21 |
| Routed channel cuts (`make channels`); global-route overflow | each at most 70%; none | five cuts over, up to 121.2%, missed; none | six cuts over, up to 134.8%, missed; 4 gcell edges after the route stage's incremental route | signoff-21 |
| Spare cells | every point of each level within 200 um of a group | partition 8 groups, 154.8 um; top 50 groups, 196.8 um | the same groups | signoff-21 |
| Power, workload activity | at most 69.2 mW | 69.10 mW | 68.97 mW | signoff-21 |
| Scan shift | 25 MHz on both clocks, every chain | all 24 chains shifted | all 24 chains shifted, longest 1,337 | signoff-21 |
| Sustained ingress | at least 666 bytes per 1000 cycles | 666.7 in, 649.0 out | 666.7 in, 649.0 out (bench run `workload`) | signoff-21 |
| Outline and pins | release 1.2's | the same as release 1.2's abstract | unchanged floorplan | signoff-21 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.029%, top 0.105% | partition 0.029%, top 0.102% | signoff-21 |
| `.ci/run` on a clean clone | aim 30 min | 20.5 min | 24.9 min on a clean clone of commit 3d5c030 on 15 cores, passed (release 2.1's sources took 88.1 min on commit 9dfb20a) | |

## RTL

The RTL is that of the freeze at commit 955171f (`DESKEW_WIDTH` = 64) with
release 1.1's change of the register file folded in (commit ee622bd,
release 1.1's ECO, proved equivalent to release 1.1's routed netlist in run
fold-1) and release 2.1's mends of the scheduler, the group state and the
alarm counter (commits d611f79 and 90d7db4), which the bench runs
`handover` and `realign_count` find on release 2.0's RTL and sign-off's
gate-level runs from random starts find on the first mend. An RTL change
needs a reason from a report, a review or a failing test.

## Earlier releases

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 1.0 | f6d8fdc | signoff-7 | both levels from the RTL |
| 1.1 | 87f8f82 | signoff-9 | group event registers, a functional ECO on release 1.0's routed top |
| 1.2 | 7bf3931 | signoff-10 | a timing ECO on release 1.1's routed top, three gates sized |
| 2.0 | ba41986 | signoff-16 | both levels rebuilt from the RTL, designed clock trees and spare cells |

Each is rebuilt by `make signoff SIGNOFF_FLAGS=--release` in a checkout of
its commit (release 1.2's run builds all three). The ECO stages of releases
1.1 and 1.2 (scripts, patches and sign-off configurations) stand in the
tree, listed in `eco/README.rst`, outside the build and CI; they run at
commits 87f8f82 (release 1.1) and 7bf3931 (release 1.2). Release 2.0's sign-off was
repeated on this project's present machine from a clean clone of ba41986
(run signoff-17, the same figures as signoff-16). A run of releases 1.0 to
1.2 fails its lock check, since the locked testbench holds later bench
changes. The run records and figures of those releases are in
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
simulation chain runs `signoff run --only lock,design,bench,coverage` and
`signoff run --only mutants` on each level, beside the four-state reset
check followed by the bench run `largest_group` (64 members), all five at
once. The layout chain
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
repair rounds settle finish views images`, `make flat-timing clock-tree clock-power correlate
channels port-loads record integration-tables`, `make test` (every bench
run in both simulators at both widths) and `make model` (protocol models,
outside CI).

## Documents

- `doc/specification.rst`: the plan as a reference manual.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/floorplan.rst`: outline, width, macro placement, track budgets, partition budgets, clock structure, spare cells, grid.
- `doc/integration.rst`: what chip integration receives and must provide.
- `doc/release_notes.rst`: releases 2.1, 2.0, 1.2, 1.1 and 1.0.
- `doc/eco.rst`: the ECOs of releases 1.1 and 1.2 and the correlation that led to release 2.0's timing.
- `doc/verification.rst`: the bench runs and what they cover; `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review table.
- `eco/README.rst`: the ECO files of releases 1.1 and 1.2, kept outside the build and CI.
- `scripts/*/README.rst`: the project's own checks (flat timing, clock tree, correlation, channel cuts, four-state, scan shift) and the hand-off.

## Closed and open

Closed in release 2.1: a disabled group's chunk is no longer read after its
`ACTIVE` falls, and `ALIGNED` falls with `ACTIVE` (bench run `handover`);
`REALIGNS` counts every realignment of a group that waits behind the other
groups' write-backs (bench run `realign_count`); both runs fail on release
2.0's RTL in both simulators at both widths; the alarm counter's waiting
counts clear from any starting state (sign-off's gate-level runs from
random starts failed on the first mend, run signoff-20); the specification
and the interface state the mended behaviour, the APB wait-state maxima,
the reset race of a member write and ten further rules, and the reset
crossing's reason names the partitions' reset synchronizers; the top
rebuilt from the mended RTL with ten hub taps and the rounds and settle
stages (runs alarm-1 and alarm-2), the partition outputs timed at their
budget in every routed stage, so that the tightest output keeps 0.374 ns of
its 6.0 ns budget (release 2.0: 0.062 ns); setup, hold and power within
release 2.0's goals; the sign-off of both levels with the release bars
from a clean clone (run signoff-21); the ECO files of releases 1.1 and 1.2
back in the tree, outside the build and CI.

Closed since release 2.1, without a change of RTL or layout: `.ci/run`
within its 30 min aim (24.9 min on a clean clone of commit 3d5c030, layout
chain 20.1 min; 88.1 min on commit 9dfb20a), the simulation chain running
five parts side by side (per level the sign-off subset without the mutants,
and the mutants alone, and the four-state check with the largest group's
run); the interface's bound on a group event's write-back, which now counts from the
last event of a lower group as the specification does, and the cause of the
bench's miss in `group_events` at 32 bits (verification chapter).

Closed in release 2.0: release 1.1's RTL and bench folded into the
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
the first two:
- `clk` insertion is 3.952 ns and skew 0.528 ns at slow over both levels,
  against 2.30 and 0.45 ns. The power goal keeps the register taps' trees
  of the smallest inverters and the taps waiting on delay-cell chains for
  the gate taps (run clock-3); ten hub taps in place of eight were needed
  once the alarm counter grew (run alarm-1). Copies of the clock gates
  beside their far-apart registers shortened the trees behind the gates
  but added 1.7 mW at the full clock (run clock-4).
- Six channel cuts are over the 70% track budget: the two gaps between
  bank columns (131.8% and 134.8%), the pocket beside `u_member3` (109.6%),
  the west channel beside `u_member2` (100.3%), the hub strip (88.8%) and
  the spine at the top of the banks (72.5%); the route stage's incremental
  route left 4 gcell edges over (run signoff-21). Soft blockages over the
  bus channels failed the global route (run channels-1), and a two-step
  placement of the hub moved the excess to the spine and the gaps (run
  channels-2).
- The top closes only through the rounds and settle stages: the repair
  stage's estimates lead repaired nets round the memory rows, and the pair
  channel of banks 12 and 13 is full, so that a larger cell there pushes
  its neighbours over the bank row (run alarm-1). The settle stage's clock
  steps (registers moved to a leaf on their side, full-rate buffers taken
  down a size, leaves sized against a slow-corner bound that stands for
  sign-off's typical-corner limit) are aimed at what these layouts showed
  (run alarm-2); its reroute of the router's last violations took two
  attempts in one build.
- The power of 68.97 mW leaves 0.23 mW to the 69.2 mW goal; a rebuild from
  a small RTL change moved the clock tree's power by 0.3 mW (run alarm-2).
- The latest partition input settles at 6.137 of its 6.2 ns budget
  (`u_member0` `cfg_addr[0]`), 0.063 ns from it (flat timing, run
  signoff-21).
- Compiling the bench takes about 15 min on one core, since its single
  initial block makes Verilator inline every test into one procedure; the
  bench is locked, so CI's simulation chain (24.9 min on commit 3d5c030)
  is bound by six such compiles side by side.
- The alarm counter serves the lowest pending group first, so a group whose
  lower groups keep having events can wait for more than 63 write-backs;
  its count of realignments then stops at 511 (specification, group
  events).
- The bench's run `group_events` fails at a width of 32 in both simulators
  ("jump from chunk with no realignment expected"), with release 2.0's RTL
  too: at 32 bits the scheduler cannot keep up with its groups' members of
  whole tributary rate, which overrun; the sign-off set runs at 64 bits,
  where it passes. While a chunk waits for egress credit, the scheduler's commit step can hold up every
  other group's checks and alignments (verification chapter, misses and
  weaknesses).
- The top's spare cells take 1.72% of its standard-cell area, under the
  "about 3%" that the requirement gives beside its 200 um rule (floorplan
  chapter, spare cells).
- The top's repair still adds 0.15 ns to the partition outputs (design
  review, row 55).
- Two other kinds of register with a reset sit behind clock gates that stay
  shut during reset: each group's `newest_valid_flag` in the group state and
  the APB slave's `prdata`. From a random start they keep their value until
  their gate first opens; sign-off's gate-level runs from random starts
  pass with them, as they did in release 2.0.
- Older items that stand: metal density is not checked and no fill is
  placed; the kit's memories are black boxes in sign-off's DRC and LVS; IR
  drop was analysed for each level over its own straps; no tester patterns
  were generated; the bench's misses and surviving mutants are listed in
  `doc/verification.rst`; the constraints set no slew limit on clock paths.
