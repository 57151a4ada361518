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

**Status: release 1.0 is commit f6d8fdc. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit (run
signoff-7) gave SIGNOFF PASS at both levels with the release bars, and flat
timing, the four-state reset check and the scan shift simulation passed.
The open items are listed below, and the release notes are in
`doc/release_notes.rst`.**

## Targets

All figures come from run signoff-6: `make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release` in a clean checkout of commit 4ab335b, which built
the layouts of runs member-3 and top-9. Run signoff-7, from the release
commit f6d8fdc, which changed only documents, run records and the name of
a make target, gave the same figures. The runs are recorded in `runs/`, and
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

## Use

Tools the project needs: the synthesis, layout, simulation and equivalence
tools named with their versions and steps in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, Rumur (for `make model`), ImageMagick (for
`make doc-images`) and the sign-off command `signoff`.

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, both levels through detailed routing (and the partition's views)
with the routed gate, the floorplan and scan check, the early sign-off run
and the equivalence proof at both levels, the four-state reset check, the
scan shift simulation, and the bench run `largest_group` (64 members, about
100 s).

`make signoff` builds both levels to GDS, runs the sign-off command on each
(partition first; `SIGNOFF_FLAGS=--release` for a release), then flat
timing (`make flat-timing`), the four-state and scan shift checks, and
gathers the hand-off views (`make handoff`) in `build/handoff`. Other
targets: `make LEVEL=... synth floorplan place cts route repair finish views
images`, `make test` (every bench run in both simulators at both widths),
`make integration-tables` and `make model` (protocol models, outside CI).

## Documents

- `doc/specification.rst`: the plan as a reference manual.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/floorplan.rst`: outline, width, macro placement, track budgets, partition budgets, grid.
- `doc/integration.rst`: what chip integration receives and must provide.
- `doc/release_notes.rst`: release 1.0.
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
hand-off views, integration notes and release notes.

Open:
- Metal density is not checked and no metal fill is placed; sign-off notes
  that density was not checked. The chip places fill.
- The kit's memories are black boxes in sign-off's DRC and LVS.
- IR drop was analysed for each level over its own straps, not with the
  chip's supply pads.
- The top's setup margin at sign-off is small (+0.122 ns) and flat timing
  leaves 0.030 ns of the partition's output budget in the tightest copy.
- The top's global route had more wires than free tracks on 4 gcell edges
  at the notch's inner corner, and some routed cuts exceed the 70% track
  budget (floorplan chapter); the detailed router left no violation.
- No tester patterns were generated; capture was not simulated.
- Misses and weaknesses of the bench, and the mutants that survive with
  their reasons, are listed in `doc/verification.rst`.
- The constraints set no slew limit on clock paths, so no clock slew script
  was written; the clock pins are held to the library's limits by sign-off's
  electrical check.
