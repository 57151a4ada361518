Run signoff-19: release 2.1's top with the release bars, failed on levels
=========================================================================

``signoff run signoff/quinoa_vcat.toml -j 8 --release`` in the working
build at commit ed1d075, with run signoff-17's partition (its layout, views
and report, which release 2.1's flow builds byte for byte), then
``make -k own-checks FLAT_SETUP_MIN=0.150 FLAT_HOLD_MIN=0.050``. A CI run
of commit 4624628 (``.ci/run`` on a clean clone) shared the machine.
``make signoff`` from a clean checkout was not run for release 2.1: the
top's layout took the session's time.

The top's sign-off failed one check, ``levels``: the partition's report,
from run signoff-17 on release 2.0's sources, lists the top's RTL among its
inputs through the bench, and that RTL changed. Every other check passed,
the goals (setup +0.213 ns, hold +0.092 ns, power 69.17 mW) and the record
(18 of 18) included. The partition's sign-off was not run again on release
2.1's sources in this session.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail vcat_member: build/signoff/vcat_member/report.json says PASS, but changed since: rtl/vcat_alarm_count.sv, rtl/vcat_group_state.sv, rtl/vcat_scheduler.sv, rtl/quinoa_vcat.sv
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL quinoa_vcat (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Top
   * - Setup slack, func, slow (ns)
     - +0.213 (flat +0.208)
   * - Hold slack, fast (ns)
     - +0.092 (flat +0.092)
   * - Power, workload (mW)
     - 69.17 mW
   * - IR drop
     - partition 0.029%, top 0.13%
   * - Flow's timer against sign-off's, largest difference
     - 4.9 ps (partition 0.6 ps)

.. code-block:: text

   flat timing func_slow_1p08V_125C: FAIL, 2 problems
   flat timing func_fast_1p32V_m40C: pass
   flat timing shift_slow_1p08V_125C: pass
   flat timing shift_fast_1p32V_m40C: pass
   clock tree func_slow_1p08V_125C: clk 3.399 to 4.032 ns, skew 0.633 ns, FAIL, 2 problems
   clock tree func_fast_1p32V_m40C: clk 1.475 to 1.814 ns, skew 0.339 ns, pass
   channels: 5 of 11 cuts within 70%, overflow 82, FAIL, 7 problems
   PASS scan_shift quinoa_vcat: 24 chains, 13171 scan flops, longest 1337, 2 s

Flat timing met setup (+0.208 ns, floor 0.150) and hold (+0.092 ns, floor
0.050) in both modes, and every read cycle of the 16 banks (tightest
+0.208 ns, bank 13, memory to bank output). Its slow-corner report fails
on two partition output budgets:

.. code-block:: text

   copy        clock in slack out slack    input  pin          output  pin            budget
   u_member1   3.577    0.321    0.834    6.115  scan_in[3]    6.024  wr_group[5]    MISSED
   u_member3   3.660    0.533    0.718    5.633  scan_in[0]    6.443  wr_data[47]    MISSED

The CI run's clean clone of commit 4624628 built the top's settle stage
to a DEF byte-identical to the working build's (setup +0.208 ns, hold
+0.092 ns in the flow's gate), and proved both levels equivalent to their
RTL. The four-state checks and the correlation record passed; the correlation
of the top is within 4.9 ps on every item.
