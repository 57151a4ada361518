Run signoff-12: release 2.0 from a clean checkout of commit 772ca42
=====================================================================

``make signoff NUM_THREADS=8`` in a clean checkout of commit 772ca42 took 54
minutes, with a CI run of the same commit beside it. Both levels were built
from the RTL with the designed clock trees, the partition's spare cells and
its ingress pins at release 1.2's places.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Sign-off
     - OPEN: record (29 passed)
     - OPEN: levels, goals (power), record (28 passed)
   * - Setup slack, func, slow (ns)
     - +0.272
     - +0.345
   * - Hold slack, fast, both modes (ns)
     - +0.132
     - +0.078
   * - Power, workload (mW)
     - 10.62
     - 75.02 (clock 16.1, memories and partitions 44.2)
   * - IR drop
     - 0.031%
     - 0.132%
   * - Flow's timer against sign-off's, largest difference
     - 25.1 ps (hold of ``ingress_data[0]``), else 1.0 ps
     - 19.2 ps (hold), else 4.9 ps

The record check compared with release 1.2's figures, which ``make record``
replaced with this run's afterwards; ``levels`` at the top follows the
partition's verdict. The power goal of 69.2 mW is missed by 5.8 mW.

Flat timing, the clock measurement and the hand-off failed on the
partition's spare flip-flops, whose clock pins are tied: flat timing found
no mean clock arrival in any copy, the clock measurement 128 sinks without a
clock, and the hand-off 957 scan flops in the partition's netlist against
925 on its chains. Commit 0a17c48 leaves the ``spare_*`` instances out of
the three scripts, and they were run again on this run's layout:

.. code-block:: text

   flat timing func_slow_1p08V_125C: pass
   flat timing func_fast_1p32V_m40C: pass
   clock tree func_slow_1p08V_125C: clk 2.467 to 2.865 ns, skew 0.398 ns, FAIL, 1 problems
   FAIL clk insertion 2.865 ns at u_apb_bridge.access_write_data[21]$_DFF_P_/CLK, over 2.300 ns
   clock tree func_fast_1p32V_m40C: clk 1.098 to 1.409 ns, skew 0.311 ns, pass

Flat timing held setup to +0.345 ns and hold to +0.082 ns against the floors
of +0.150 and +0.050 ns, every partition port budget in all four placements
(tightest output 5.566 of 6.0 ns, in ``u_member1``) and every read cycle of
all 16 banks (tightest +0.385 ns, bank 12's memory access). The four-state
and scan shift checks passed (24 chains, longest 1,272). The channel check
found five cuts over the 70% budget (up to 122.7% between bank columns A
and B) and no global-route overflow. The hand-off abstract of the top has
release 1.2's outline, pins, layers, shapes, pin order and obstructions;
only the pins' antenna figures differ.
