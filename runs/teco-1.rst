teco-1: release 1.2's timing ECO on release 1.1's routed top
============================================================

Run teco-1 is the first run of the timing ECO stage (``make teco-route``,
commit b2f0fe4, eight threads), on release 1.1's routed top as ``make``
rebuilds it. The start was extracted by the open extractor as sign-off
extracts it (23 s), and the stage took 16 s, the extraction of its result
23 s and the timing report 15 s.

In the stage's timer the start had four endpoints under the 0.150 ns target
(``reports/6_teco.before.rpt``): the port ``scan_out[5]`` at -0.012 ns, with
the partition outputs held to their budget, which the stage leaves to
sign-off as the plan says, and the three paths of the plan at +0.009, +0.103
and +0.133 ns. One round sized a gate on each, and a second found nothing
left under the target:

.. code-block:: text

   timing eco: round 1, max_cap34789 from sg13g2_buf_2 to sg13g2_buf_16, u_registers.access_read_data[31]$_DFFE_PP0P_/D at 0.211 ns
   timing eco: round 1, rebuffer27390 from sg13g2_buf_2 to sg13g2_buf_4, u_group_state.g_group[10].u_time_gate.u_cell/GATE at 0.237 ns
   timing eco: round 1, rebuffer23400 from sg13g2_inv_4 to sg13g2_inv_8, u_group_state.g_group[59].u_time_gate.u_cell/GATE at 0.171 ns
   timing eco: added 0 removed 0 resized 3 moved 0, 6 nets routed again

``max_cap34789`` drives the 0.22 pF input of ``max_length35002`` and its
own second load; at drive 16 its output slew falls enough that the rest of
the path needs no change. No buffer and no clock change was needed, and the
router left no violation and no antenna, so the plan's second round of moves
was not needed and is not scripted.

The routed result, extracted again and timed with the partitions as their
views give them, as at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (flow's old set-up)
     - Release 1.1 (new set-up)
     - teco-1 (new set-up)
     - teco-1 at sign-off
   * - Setup slack, slow
     - +0.180 ns
     - +0.009 ns
     - +0.173 ns
     - +0.174 ns
   * - Hold slack, fast
     - +0.098 ns
     - +0.051 ns
     - +0.051 ns
     - +0.051 ns
   * - Worst setup endpoint
     - ``access_read_data[31]``
     - ``access_read_data[31]``
     - group 59's clock gate enable
     - group 59's clock gate enable (``access_read_data[31]`` +0.219 ns)

The rerouting cost nothing measurable: the sizing left the group 59 enable at
+0.171 ns and the routed result reads it at +0.173 ns, so the plan's 30 ps
allowance was not used. Setup at the fast corner is +1.392 ns and hold at
the slow corner +0.245 ns.

Sign-off of ``signoff/quinoa_vcat_timing_eco.toml`` on this layout (38
minutes at eight threads, DRC 2,248 s of it) passed 31 checks: the frozen comparison with
release 1.1's routed top (outline, pins, pin order and placement, 0 changes),
the goals (0 cells moved, 0 removed, 0 added, 3 resized, 16 nets routed
again, setup +0.174 ns, hold +0.051 ns, power 68.47 mW), DRC, LVS, antenna,
equivalence and the bench, coverage and mutants of the patched RTL. It
failed only the record check, because ``runs/signoff.csv`` had no row for the
new configuration yet. Sign-off counts 16 nets routed again where the stage
counts 6: the router moved 10 neighbouring nets to make way.

The stage run again at four threads in a folder of its own gave the same
``6_final.def`` and ``6_final.v`` byte for byte.

Flat timing with release 1.2's top (``make teco-checks``) passed all four
sessions with the floors of +0.100 and +0.040 ns: setup +0.173 ns on the
group 59 enable, hold +0.051 ns in both modes, the partition ports met in
all four placements (tightest output 5.892 ns against 6.0 ns) and every read
cycle of the 16 banks met (tightest +0.412 ns). The four-state check and the
scan shift of all 24 chains passed (chain 22 of 1,323 flip-flops).
``.ci/run`` on a clean clone of commit 93e9eaa passed in 36.6 minutes.

The equivalence proof of the routed netlist against release 1.1's patched
RTL passed (``make teco-equivalence``, exit 0, no difference found).
