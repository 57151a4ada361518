# Quinoa-VCAT

Quinoa-VCAT is the low-order virtual concatenation deskew unit of an STM-4
Ethernet-over-SDH mapper, in IHP SG13G2 at 125 MHz. It terminates the VC-11
or VC-12 members of four STM-1 tributaries, aligns the members of each group
to the group's most delayed member in sixteen deskew banks, and delivers each
group's payload in sequence order to the GFP decapsulator as 32-bit words.
It is built as four copies of the hardened member partition `vcat_member`
and the top `quinoa_vcat`, with a deskew word width of 32 bits.

![Top, routed, with the four partitions and sixteen banks (run top-2)](doc/images/quinoa_vcat.png)

**Status: the partition `vcat_member` is signed off (SIGNOFF PASS at commit
d821368, run signoff-2); the top is not.** Both levels route
at full size, and the top's GDS has the partitions merged. The top's first
whole sign-off run (`runs/signoff-1.rst`) passed 22 checks, with the RTL
comparison, the recorded figures and the checks that need the partition's
report still open.

## Targets

Figures come from commit 3b38355 (partition, run member-1), commit c8acbb7
(top, run top-2) and the sign-off runs of commit fba9333 (signoff-1); the
runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk` at slow, 1.08 V, 125 C | 8.0 ns, setup uncertainty 240 ps | sign-off setup slack: partition +1.429 ns, top +0.377 ns (both modes, three corners) | signoff-1 |
| Hold at fast | 50 ps uncertainty | sign-off hold slack: partition +0.026 ns, top +0.082 ns | signoff-1 |
| `pclk` | 20 ns, asynchronous | met (within the top's slack above) | signoff-1 |
| Sustained ingress | at least 666 bytes per 1000 cycles | 666.7 in, 648.0 out (bench run `workload`) | signoff-1 |
| Read latency | 7 cycles from every bank | held by an RTL assertion in every bench run; flat timing not run | bench |
| Outline | the die plan's L, at most 7.0 mm2 | 6.951 mm2 (3400.32 x 2358.72 um less a 1131.84 x 945.00 um notch) | top-2 |
| Partition utilization | 63% | 64.5% placed, 66% routed | member-1 |
| Channels between partitions | at most 30 um | 29.28 and 29.82 um | top-2 |
| Static IR drop | 1.5% per level | partition 0.03% (sign-off); top not judged yet, 0.97% by the flow's own analysis at default activity (estimate) | signoff-1, floorplan chapter |
| Cells | 21,000 per partition, 26,000 top (plan's estimates) | 3,631 per partition, about 24,700 top | synthesis |

## Use

Tools the project needs: the synthesis, layout, simulation and equivalence
tools named with their versions in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, Rumur (for `make model`), ImageMagick (for
`make doc-images`) and the sign-off command `signoff`.

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, both
levels through detailed routing (and the partition's views) with the routed
gate, the floorplan and scan check, the early sign-off run and the
equivalence proof at both levels, and the four-state reset check and scan
shift simulation. Other targets: `make LEVEL=... synth
floorplan place cts route finish views images`, `make test` (every bench run
in both simulators at both widths), `make model` (protocol models, outside
CI), `make signoff` (every level from a clean checkout, outside CI).

## Documents

- `doc/specification.rst`: the plan as a reference manual.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/floorplan.rst`: outline, width decision, macro placement, track budgets, grid.
- `doc/verification.rst`: the bench runs and what they cover; `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review table.

## Closed and open

Closed: specification, interface, review table; protocol models (both pass,
every broken variant fails); RTL of both levels; reference model and
self-checking bench (seven runs, passing); synthesis of both levels; both
levels through routing and GDS, with the partition's timing views, the
floorplan, scan, early sign-off and equivalence checks.

Open:
- Top sign-off (`runs/signoff-1.rst`): no recorded figures yet; the RTL
  comparison fails on register pairing (2,207 of 6,416 registers) although
  the equivalence tool proves the netlist equal; power, IR drop, DRC, LVS and
  levels were not judged in that run because the partition's report was
  written elsewhere, and the top has not been run since the partition
  passed. `make signoff` has not been run as a whole.
- Flat timing across both levels, the clock-tree slew measurement and a
  check of the partition's port budgets in its four placements are not
  written yet.
- A group of 63 members is not driven with traffic, because it needs about
  2.2 million cycles to lock. Misses and weaknesses are listed in
  `doc/verification.rst`.
- The team simulator's random start also randomizes the RTL assertions'
  guard, so the bench's random-start run fails there before the first reset
  (`make test`); the sign-off simulator passes it.
