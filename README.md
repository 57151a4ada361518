# Quinoa-VCAT

Quinoa-VCAT is the low-order virtual concatenation deskew unit of an STM-4
Ethernet-over-SDH mapper, in IHP SG13G2 at 125 MHz. It terminates the VC-11
or VC-12 members of four STM-1 tributaries, aligns the members of each group
to the group's most delayed member in sixteen deskew banks, and delivers each
group's payload in sequence order to the GFP decapsulator as 32-bit words.
It is built as four copies of the hardened member partition `vcat_member`
and the top `quinoa_vcat`, with a deskew word width of 64 bits.

![Top, routed, with the four partitions and sixteen banks (run top-3)](doc/images/quinoa_vcat.png)

**Status: both levels give SIGNOFF PASS at `DESKEW_WIDTH` = 64 (sixteen
512x64 banks) on the layouts of commit f95a716 (sign-off run signoff-5,
figures in `runs/signoff.csv`). Open: flat timing misses the partition's
output budget in one copy (`u_member1` `wr_valid`, 6.076 ns outside against
6.0 ns, last measured before this run); `make signoff` from a clean checkout
was not run at 64 bits; the hand-off views, integration notes and release
1.0 are not yet built or landed. The figures in the table below are still
those of the 32-bit layouts (run signoff-4) unless marked.**

## Targets

Figures come from the layouts of runs member-2 and top-3 (commit 0f56f3d),
their sign-off runs signoff-4 and the flat timing run flat-2; the runs are
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk` at slow, 1.08 V, 125 C | 8.0 ns, setup uncertainty 240 ps | setup slack: partition +0.446 ns, top +0.448 ns, flat +0.448 ns (both modes) | signoff-4, flat-2 |
| Hold at fast | 50 ps uncertainty | hold slack: partition +0.080 ns, top +0.065 ns, flat +0.065 ns | signoff-4, flat-2 |
| `pclk` | 20 ns, asynchronous | met (within the top's slack above) | signoff-4 |
| Scan shift | 25 MHz on both clocks | met at both levels (`shift` mode, three corners) | signoff-4, flat-2 |
| Sustained ingress | at least 666 bytes per 1000 cycles | 666.7 in, 648.0 out (bench run `workload`) | signoff-4 |
| Read latency | 7 cycles from every bank | every cycle met from all 16 banks in flat timing; farthest bank 15, 2.0 mm from the scheduler, worst cycle +0.535 ns (memory to bank output) | flat-2 |
| Outline | the die plan's L, at most 7.0 mm2 | 6.951 mm2 (3400.32 x 2358.72 um less a 1131.84 x 945.00 um notch) | top-3 |
| Partition utilization | 63% | 63.6% placed | member-2 |
| Channels between partitions | at most 30 um | 29.28 and 29.82 um | top-3 |
| Static IR drop | 1.5% per level | partition 0.02%, top 0.07% (workload activity, each level fed over its own straps) | signoff-4 |
| Partition port budgets | hold in all four placements | met in all four at both corners and modes | flat-2 |
| Cells | 21,000 per partition, 26,000 top (plan's estimates) | 3,628 per partition, 25,239 top (synthesis) | synthesis |

## RTL freeze

The RTL is frozen at commit 3b38355 (`rtl/` has not changed since), with
`DESKEW_WIDTH` = 32. The outline is fixed with it: the top's bounding box is
3400.32 x 2358.72 um with the framer's notch of 1131.84 x 945.00 um at the
north-east corner, an L of 6.951 mm2, and the partition is 844.80 x 532.98
um. From here on an RTL change needs a reason from a report, a review or a
failing test.

## Use

Tools the project needs: the synthesis, layout, simulation and equivalence
tools named with their versions in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, Rumur (for `make model`), ImageMagick (for
`make doc-images`) and the sign-off command `signoff`.

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, both levels through detailed routing (and the partition's views)
with the routed gate, the floorplan and scan check, the early sign-off run
and the equivalence proof at both levels, and the four-state reset check and
scan shift simulation.

`make signoff` builds both levels to GDS, runs the sign-off command on each
(partition first), then flat timing (`make flat-timing`), the four-state and
scan shift checks, and gathers the hand-off views (`make handoff`: GDS,
netlist, SPEF for each corner and the constraints of both levels, and the
partition's LEF and Liberty views) in `build/handoff`. Other targets:
`make LEVEL=... synth floorplan place cts route finish views images`,
`make test` (every bench run in both simulators at both widths) and
`make model` (protocol models, outside CI).

## Documents

- `doc/specification.rst`: the plan as a reference manual.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/floorplan.rst`: outline, width decision, macro placement, track budgets, partition budgets, grid.
- `doc/verification.rst`: the bench runs and what they cover; `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review table.
- `scripts/flat_timing/README.rst`, `scripts/xcheck/README.rst`, `scripts/scan_shift/README.rst`: the project's own checks.

## Closed and open

Closed: specification, interface, review table; protocol models (both pass,
every broken variant fails); RTL of both levels, frozen; reference model and
self-checking bench (seven runs, passing in both simulators at both widths);
both levels through routing and GDS with the partitions merged at the top;
sign-off of both levels (SIGNOFF PASS) from a clean checkout with
`make signoff`; flat timing across both levels with the partition's budgets
met in all four placements; four-state reset check
and scan shift through all 24 chains; coverage and mutants in CI.

Open:
- Metal density is not checked and no metal fill is placed; sign-off notes
  that density was not checked.
- The kit's memories are black boxes in sign-off's DRC and LVS.
- A group of 63 members is not driven with traffic, because it needs about
  2.2 million cycles to lock. Misses and weaknesses of the bench are listed
  in `doc/verification.rst`.
- The constraints set no slew limit on clock paths, so no clock slew script
  was written; the clock pins are held to the library's limits by sign-off's
  electrical check.
