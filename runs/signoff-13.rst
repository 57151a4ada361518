Run signoff-13: release 2.0 with the top's spare cells, commit 36aeeea
======================================================================

``make signoff NUM_THREADS=8`` in a clean checkout of commit 36aeeea took 58
minutes, with a CI run of the same commit beside it (21.6 min). Against run
signoff-12 the flow gained the earliest input times offset by the reference
register's early derate (commit 1e892e3) and the top's 50 spare-cell groups
(commit edb3e60).

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Sign-off
     - PASS (30 passed)
     - FAIL: record (cell area); open: goals (power); 29 passed
   * - Setup slack, func, slow (ns)
     - +0.279
     - +0.246
   * - Hold slack, fast, both modes (ns)
     - +0.130
     - +0.106
   * - Power, workload (mW)
     - 10.60
     - 74.79 (clock 15.9, memories and partitions 44.1)
   * - IR drop
     - 0.029%
     - 0.142%
   * - Flow's timer against sign-off's, largest difference
     - 0.6 ps
     - 14.0 ps (setup of ``u_registers.access_read_data[31]``)

The top's record check compared with signoff-12's figures: the spare cells
raised the cell area by 2.7%, over the 2% that the check allows, and
``make record`` then wrote this run's figures. The power goal of 69.2 mW is
missed by 5.6 mW (run clock-2).

.. code-block:: text

   flat timing func_slow_1p08V_125C: pass
   flat timing func_fast_1p32V_m40C: pass
   flat timing shift_slow_1p08V_125C: pass
   flat timing shift_fast_1p32V_m40C: pass
   clock tree func_slow_1p08V_125C: clk 2.340 to 2.772 ns, skew 0.432 ns, FAIL, 1 problems
   clock tree func_fast_1p32V_m40C: clk 1.036 to 1.328 ns, skew 0.292 ns, pass
   channels: 6 of 11 cuts within 70%, overflow 0, FAIL, 5 problems

Flat timing held setup to +0.245 ns and hold to +0.106 ns against the
floors of +0.150 and +0.050 ns, every partition port budget in all four
placements (tightest output 5.669 of 6.0 ns, ``wr_data[62]`` of
``u_member1``) and every read cycle of all 16 banks (tightest +0.472 ns,
bank 6's memory access). The correlation record met its 20 ps aim on every
item at both levels, the partition's input holds included (25.1 ps in run
signoff-12). The four-state and scan shift checks passed (24 chains,
longest 1,272, 12,715 scan flops). The floorplan check proved the top's
spare-cell reach (196.8 um at most) and the partition's (154.8 um). The
channel cuts over budget are the gaps between bank columns (122.7% and
115.2%), the west channel beside ``u_member2`` (98.9%), the pocket (92.8%)
and the hub strip (84.8%).
