# Quinoa-VCAT

Quinoa-VCAT is the low-order virtual concatenation deskew unit of an STM-4
Ethernet-over-SDH mapper, in IHP SG13G2 at 125 MHz. It terminates the VC-11
or VC-12 members of four STM-1 tributaries, aligns the members of each group
to the group's most delayed member in sixteen 512x64 deskew banks (750 us of
differential delay), and delivers each group's payload in sequence order to
the GFP decapsulator as 32-bit words. It is built as four copies of the
hardened member partition `vcat_member` and the top `quinoa_vcat`, with a
deskew word width of 64 bits.

![Top at 64 bits, routed: four partitions above the hub strip, sixteen banks in four columns along the south edge (run signoff-6)](doc/images/quinoa_vcat.png)

**Status: release 1.2 is commit 7bf3931. It is a timing ECO on the routed
top of release 1.1 that recovers its setup margin: three gates sized where
they stand, no cell moved, added or removed. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit (run
signoff-10) gave SIGNOFF PASS with the release bars at `vcat_member` and
`quinoa_vcat` (release 1.0), `quinoa_vcat_eco` (release 1.1) and
`quinoa_vcat_timing_eco` (release 1.2, with its frozen check and goals), and
flat timing with each top, the four-state reset check and the scan shift
simulation passed: setup +0.174 ns at sign-off and +0.173 ns flat, hold
+0.051 ns (see "Release 1.2"). The commits after 7bf3931 change only
documents, run records and the removal of the picture from `make signoff`.
Release 1.1 is commit 87f8f82 (run signoff-9) and release 1.0 commit f6d8fdc
(run signoff-7). The open items are listed below, and the release notes are
in `doc/release_notes.rst`.**

## Targets

The figures of this section are release 1.0's; those of release 1.1's top
are under "Release 1.1". All figures here come from run signoff-6: `make
signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` in a clean checkout of
commit 4ab335b, which built the layouts of runs member-3 and top-9. Run
signoff-7, from the release commit f6d8fdc, which changed only documents,
run records and the name of a make target, gave the same figures. The runs are recorded in `runs/`, and
the sign-off figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk` at slow, 1.08 V, 125 C | 8.0 ns, setup uncertainty 240 ps | setup slack: partition +0.281 ns, top +0.122 ns, flat +0.123 ns | signoff-6 |
| Hold at fast, 1.32 V, -40 C | 50 ps uncertainty | hold slack: partition +0.132 ns, top +0.054 ns, flat +0.054 ns | signoff-6 |
| `pclk` | 20 ns, asynchronous | met (within the top's slack above) | signoff-6 |
| Scan shift | 25 MHz on both clocks | setup +7.566 ns (partition), +2.808 ns (top); all 24 chains shifted in simulation | signoff-6 |
| Sustained ingress | at least 666 bytes per 1000 cycles | 666.7 in, 649.0 out (bench run `workload`) | signoff-6 |
| Read latency | 7 cycles from every bank | every cycle met from all 16 banks in flat timing; farthest bank 0, 2,498 um from the request register, worst cycle +0.738 ns (memory access) | signoff-6 |
| Outline | the die plan's L; bounding box at most 8,020,403 um2 | 3400.32 x 2358.72 um less a 1131.84 x 945.00 um notch: 8,020,403 um2 box, 6.951 mm2 L | signoff-6 |
| Partition utilization | 63% | 62.2% placed, 64.0% after the clock tree and repairs | signoff-6 |
| Channels between partitions | at most 30 um | 29.28 and 29.82 um | signoff-6 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.027%, top 0.125% (workload activity, each level fed over its own straps) | signoff-6 |
| Partition port budgets | hold in all four placements | met in all four at both corners and modes; tightest output 5.970 ns against 6.0 ns | signoff-6 |
| Cells | 21,000 per partition, 26,000 top (plan's estimates) | 3,687 per partition, 27,249 top (synthesis) | signoff-6 |

## RTL freeze

The RTL is frozen at commit 955171f with `DESKEW_WIDTH` = 64. Its logic is
that of the first freeze (commit 3b38355) with the width set to 64 (commit
6331e3b); commit 955171f changed only the simulation checks. The outline is
fixed with it: the top's bounding box is 3400.32 x 2358.72 um with the
framer's notch of 1131.84 x 945.00 um at the north-east corner, an L of
6.951 mm2, and the partition is 908.16 x 517.86 um, 62.2% placed. From here
on an RTL change needs a reason from a report, a review or a failing test.

## Release 1.1

Release 1.1 adds the registers `GROUP_EVENT_LO` and `GROUP_EVENT_HI`,
which name the groups whose overrun or realignment counts rose, and raises
`ID` to revision 2 (interface chapter). It is made as a functional ECO on
the routed top of release 1.0; the partition is unchanged. The RTL and bench
changes are patches in `eco/` that `make` applies to a copy in `build/eco`,
so the frozen RTL, constraints and layout scripts of release 1.0 stay as they
are, and `make LEVEL=... finish` still rebuilds release 1.0 exactly. The ECO
plan, its stages and its frozen table are in `doc/eco.rst`; its sign-off
configuration is `signoff/quinoa_vcat_eco.toml`.

`make eco-route` synthesizes the patched RTL, finds the 33 changed and 64
new registers by comparing next-state functions with release 1.0, copies
their fan-in cones into release 1.0's routed database by name, removes the
168 gates left dead, places the new cells with every old cell locked, joins
the clock, reset and scan enable trees, stitches the new flip-flops into
chain 22, routes incrementally, and repairs from the extracted wires with
the partition outputs held to their budget (run eco-7). `make eco-finish`
writes the GDS.

![Release 1.1's top, routed: release 1.0's layout with the ECO's cells added (run eco-7)](doc/images/quinoa_vcat_eco.png)

All release 1.1 figures come from run signoff-8 (`make signoff
SIGNOFF_FLAGS=--release NUM_THREADS=8` in a clean checkout of commit
380d97a), which built the layout of run eco-7; run signoff-9, from the
release commit 87f8f82, gave the same figures and the same layout. Release
1.0's figures come from run signoff-6.

| Target | Specification | Release 1.1 (ECO) | Release 1.0 | Run |
|---|---|---|---|---|
| `clk` setup at slow | 8.0 ns, 240 ps uncertainty | top +0.017 ns; flat +0.009 ns | top +0.122 ns; flat +0.123 ns | signoff-8 |
| Hold at fast | 50 ps uncertainty | top +0.051 ns; flat +0.051 ns | top +0.054 ns; flat +0.054 ns | signoff-8 |
| Frozen items | outline, pins, pin order, placement | all kept: 0 changes; 168 removed dead gates excepted by name | | signoff-8 |
| Cells moved, added, removed | 0 moved; within the plan's bounds (1,000, 200) | 0 moved, 765 added, 168 removed, 71 resized in place | | signoff-8 |
| Nets routed again | at most 6,000 | 4,575 | | signoff-8 |
| Scan chains | every flip-flop on a chain | chain 22 of 1,323, 12,715 scan flops, all 24 shifted | 1,259 and 12,651 | signoff-8 |
| Partition port budgets | hold in all four placements | met in all four; tightest output 5.892 ns against 6.0 ns | tightest 5.970 ns | signoff-8 |
| Read latency | 7 cycles from every bank | every cycle met, farthest bank +0.738 ns | +0.738 ns | signoff-8 |
| Power | | 68.5 mW (workload activity) | | signoff-8 |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 13 items; 98.6% / 98.0%; 28/30 and 19/20 | 12 items; 98.5% / 98.0%; 28/30, 19/20 | signoff-8 |

Against release 1.0, the top's setup margin fell from +0.122 to +0.017 ns
at sign-off and from +0.123 to +0.009 ns in flat timing, on a path that the
ECO made: the group context memory's read data through the patched read
multiplexer to `u_registers.access_read_data`. The layout tool's timer puts
the clock's arrival at that memory 0.21 ns earlier than sign-off, so the
repair stage read the path at +0.18 ns and left it (run eco-7). Hold fell by
0.003 ns; the tightest partition output gained 0.078 ns.

Release 1.0 itself is still built from this checkout: `make LEVEL=vcat_member
views` and `make LEVEL=quinoa_vcat finish` rebuild its two levels exactly,
and `signoff run signoff/vcat_member.toml` and `signoff/quinoa_vcat.toml`
sign them off; `make signoff` does both before it builds the ECO on release
1.0's routed top. A checkout of commit f6d8fdc builds release 1.0 alone.

## Release 1.2

Release 1.2 changes only timing. The layout flow's timer read release 1.1's
clock tree up to 0.24 ns earlier than sign-off, because the flow extracted
every via with a tenth of the technology LEF's resistance (run corr-1). Its
stage (`make teco-route`) therefore extracts release 1.1's routed top as
sign-off does, which brings the flow's timer within 12 ps of sign-off on the
worst setup endpoints and 1 ps on the worst hold endpoints, then sizes the
gates of the paths under 0.150 ns where they stand, routes the changed nets
again and times the result from a fresh extraction. The plan, its review
(design review, rows 35 to 46), the result and the frozen table are in the
ECO chapter; the configuration is `signoff/quinoa_vcat_timing_eco.toml`.

![Release 1.2's top: the cells that release 1.1 added or sized in orange, the three gates that release 1.2 sized in red rings (run teco-1)](doc/images/quinoa_vcat_timing_eco.png)

All three releases' figures come from run signoff-10: `make signoff
SIGNOFF_FLAGS=--release NUM_THREADS=8` in a clean checkout of the release
commit 7bf3931, which rebuilt releases 1.0 and 1.1 unchanged and built
release 1.2's layout equal byte for byte to run teco-1's.

| Target | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Setup slack at sign-off, `func`, slow (at least +0.100 ns for 1.2) | +0.174 ns | +0.017 ns | +0.122 ns | signoff-10 |
| Setup slack, flat timing (at least +0.100 ns) | +0.173 ns | +0.009 ns | +0.123 ns | signoff-10 |
| Hold slack at sign-off and flat, fast, both modes (at least +0.040 ns) | +0.051 ns | +0.051 ns | +0.054 ns | signoff-10 |
| Partition outputs, all four placements | met, tightest 5.892 of 6.0 ns | met, 5.892 ns | met, 5.970 ns | signoff-10 |
| Read cycles of all 16 banks | met, tightest +0.412 ns | met | met | signoff-10 |
| Power, workload activity (at most 69.2 mW) | 68.47 mW | 68.47 mW | | signoff-10 |
| Scan shift, both levels, all 24 chains | pass | pass | pass | signoff-10 |
| Frozen against the previous release | 0 moved, 0 added, 0 removed, 3 resized, 16 nets routed again | 0 moved, 765 added, 168 removed, 71 resized, 4,575 nets | | signoff-10 |

## Use

Tools the project needs: the synthesis, layout, simulation and equivalence
tools named with their versions and steps in [tools/README.rst](tools/README.rst),
OpenROAD (pictures, and release 1.2's extraction), KLayout, Verilator, the
z3 solver (for the ECO's cone extraction), Rumur (for `make model`),
ImageMagick (for `make doc-images`, `make eco-doc-image` and `make
teco-doc-image`) and the sign-off command `signoff`.

The test command, which CI runs:

    make ci

It first synthesizes both levels and patches the ECO's sources, then runs
two chains side by side. The simulation chain runs `signoff run --only
lock,design,bench,coverage,mutants` on the partition and on the ECO's patched
sources, `lock,design,bench` on release 1.0's top, the four-state reset check
and the bench run `largest_group` (64 members, about 100 s). The layout
chain builds both levels of release 1.0 through detailed routing (and
the partition's views) with the routed gate, the floorplan and scan check,
the early sign-off run and the equivalence proof; the scan shift
simulation; release 1.1's ECO stages through routing and repair; and then,
side by side, release 1.1's routed gate, early sign-off run, equivalence
proof, four-state check and scan shift, and release 1.2's stage with its
routed gate, early sign-off run and equivalence proof. `.ci/run` gives the layout chain up to eight threads and the
simulation chain the cores left over (at least two).

`make signoff` builds both levels of release 1.0 to GDS, runs the sign-off
command on each (partition first; `SIGNOFF_FLAGS=--release` for a release),
then flat timing, the four-state and scan shift checks, then the ECO
(`make eco-finish`), its routed gate and equivalence proof, the sign-off
command on the ECO, flat timing, the four-state and scan shift checks with
the ECO's top, then release 1.2 in the same way (`make teco-finish`, its
gate, equivalence and picture, the sign-off command on
`signoff/quinoa_vcat_timing_eco.toml`, flat timing held to +0.100 and
+0.040 ns, the four-state and scan shift checks), and gathers the hand-off
views with release 1.2's top (`make handoff`) in `build/handoff`. Other targets: `make LEVEL=... synth floorplan
place cts route repair finish views images`, `make eco-sources eco-synth
eco-route eco-finish eco-exceptions eco-bench eco-checks eco-doc-image`, `make
teco-correlate teco-route teco-finish teco-checks teco-doc-image record`, `make test`
(every bench run of release 1.0 in both simulators at both widths), `make
integration-tables` and `make model` (protocol models, outside CI).

## Documents

- `doc/specification.rst`: the plan as a reference manual.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/floorplan.rst`: outline, width, macro placement, track budgets, partition budgets, grid.
- `doc/integration.rst`: what chip integration receives and must provide.
- `doc/release_notes.rst`: releases 1.0, 1.1 and 1.2.
- `doc/eco.rst`: the ECOs of releases 1.1 and 1.2, the correlation of the flow's timer with sign-off's, their stages and frozen tables.
- `doc/verification.rst`: the bench runs and what they cover; `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review table.
- `scripts/flat_timing/README.rst`, `scripts/xcheck/README.rst`, `scripts/scan_shift/README.rst`, `scripts/handoff/README.rst`: the project's own checks and the hand-off.

## Closed and open

Closed: specification, interface, review tables of both floorplans;
protocol models (both pass, every broken variant fails); RTL of both levels
at 64 bits, frozen; reference model and self-checking bench (nine runs,
passing in both simulators at both widths); both levels through routing and
GDS with the partitions merged at the top; sign-off of both levels (SIGNOFF
PASS with the release bars) from a clean checkout with `make signoff`; flat
timing across both levels with the partition's budgets met in all four
placements and every read cycle of all sixteen banks met; four-state reset
check and scan shift through all 24 chains; coverage and mutants in CI;
hand-off views, integration notes and release notes. Release 1.1:
specification of the group event registers, their review (design review,
rows 26 to 34), RTL and bench patches, the ECO stages through routing,
repair and GDS, the ECO's own sign-off configuration with its frozen table
and goals, SIGNOFF PASS of the ECO'd top with the release bars from a clean
checkout with `make signoff` (with release 1.0's levels rebuilt and signed
off unchanged), flat timing with the ECO's top, the four-state and scan
shift checks on it, and its hand-off and integration tables. Release 1.2:
correlation of the flow's timer with sign-off's and its cause (run corr-1),
the plan and its review (design review, rows 35 to 46), the timing ECO stage
(run teco-1), its own sign-off configuration with its frozen table and goals,
flat timing held to the release floors, the four-state and scan shift checks,
the hand-off with release 1.2's top, and the four small findings of release
1.1's review (runs/signoff.csv written from the sign-off reports of all four
configurations, a missing router report fails the ECO routing, the picture
marks the ECOs' cells, and the new stage counts its changes against its
start as sign-off does).

Open:
- The release 1.1 repair sizes 71 gates of release 1.0 in place, each
  keeping its lower-left corner, and gives 13 a driving buffer, so some
  paths of release 1.0 run through other cells in release 1.1. The stage's
  own log counts 72, taking in one buffer that its repair had added and
  then sized; its script stays frozen, and release 1.2's stage counts as
  sign-off does.
- Releases 1.0 and 1.1 were repaired in a timer that read via resistance at
  a tenth of the LEF's (run corr-1). Their scripts stay frozen; their
  sign-off figures are sign-off's own and are met, but the flow's reports
  of those stages read clocks up to 0.24 ns early and hold up to 0.12 ns
  better than sign-off.
- The top's output ports are not correlated between the flow and sign-off:
  the SDC's reference register is picked over the corners that a session
  loads, so port budgets differ by up to 0.23 ns (run corr-1). Release
  1.2's stage leaves ports to sign-off, where the worst has 0.617 ns.
- The partition's timing views were written with the same low via
  resistance, so top sign-off reads the partitions' outputs early; flat
  timing, which reads each copy's sign-off extraction, is the check of the
  partition ports.
- CI takes longer than its 30 minute aim: `.ci/run` on a clean clone of
  commit 93e9eaa, which builds release 1.2 as well, passed in 36.6 minutes
  on 15 cores, on the release commit 7bf3931 in 42.4 minutes beside the
  release run, and on commit 36c5295 in 40.6 minutes alone, against 41.1 minutes at release 1.1 (commit 87f8f82). Release
  1.1's two ECO stages take about 28 minutes of it, most of that in three
  detailed routes of the whole top; their scripts stay frozen. Release 1.2's
  stage, its extractions and its timing report take under 2 minutes, and its
  checks run beside release 1.1's.
- Release 1.2's hold slack, +0.051 ns, is 11 ps over its target. The
  worst hold path is release 1.0's scan data input of bank 5
  (`g_bank[5].u_bank.sram_address[1]`), which no ECO touched.
- Release 1.2's stage has no buffer step and no second round of moves: the
  plan had both for a path that sizing leaves short, and sizing alone met
  the targets, so neither was scripted (ECO chapter).
- Run signoff-10's hand-off manifest notes uncommitted changes, because the
  chain redrew release 1.2's picture, whose PNG differs only in its time
  stamps; `make signoff` no longer draws it (commit df0bb47).
- Release 1.2's sizing procedures repeat those of release 1.1's repair
  stage (`duplicates` lists the pair), since release 1.1's scripts stay
  frozen.
- The ECO's repair stage holds the partition outputs to their budget with
  a copy of release 1.0's block (flow/eco/settle.tcl), since release 1.0's
  layout scripts stay frozen.
- The patched bench was run at 64 bits only, in both simulators; release
  1.1 is built at 64 bits.
- None of the mutants drawn for the ECO fell in the new register logic;
  two broken copies of it were tried instead (verification chapter).
- Metal density is not checked and no metal fill is placed; sign-off notes
  that density was not checked. The chip places fill.
- The kit's memories are black boxes in sign-off's DRC and LVS.
- IR drop was analysed for each level over its own straps, not with the
  chip's supply pads.
- Release 1.0's top has a small setup margin at sign-off (+0.122 ns), and
  flat timing leaves 0.030 ns of the partition's output budget in its
  tightest copy (0.108 ns with release 1.1's top).
- The top's global route had more wires than free tracks on 4 gcell edges
  at the notch's inner corner, and some routed cuts exceed the 70% track
  budget (floorplan chapter); the detailed router left no violation.
- No tester patterns were generated; capture was not simulated.
- Misses and weaknesses of the bench, and the mutants that survive with
  their reasons, are listed in `doc/verification.rst`.
- The constraints set no slew limit on clock paths, so no clock slew script
  was written; the clock pins are held to the library's limits by sign-off's
  electrical check.
