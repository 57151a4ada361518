Run signoff-21: release 2.1 signed off from a clean clone
=========================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
commit c1e99dc placed beside the project's checkout, started with an empty
home. While the partition's sign-off ran, the clone was brought forward to
commit d1d3a67, which adds the record (``runs/signoff.csv``, written from
run signoff-20) and documents and changes no input of a layout stage or of
either sign-off report; the top's layout and sign-off, the own checks and
the hand-off ran at d1d3a67, which the hand-off's manifests name. The run
took 135 minutes, sharing the machine with the top's sign-off of run
signoff-20 and, from its second hour, with a run of ``.ci/run``.

Both levels were built from their RTL. The partition's DEF equals the
working build's (release 2.0's layout), and the top's settle stage wrote a
DEF byte-identical to the working build's build b6 (run alarm-2).

.. code-block:: text

   SIGNOFF PASS vcat_member: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS quinoa_vcat: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup slack, func, slow (ns)
     - +0.279
     - +0.191 (flat +0.191)
   * - Hold slack, fast (ns)
     - +0.130
     - +0.102 (flat +0.103)
   * - Power, workload (mW)
     - 10.60
     - 68.97 (goal 69.2)
   * - Static IR drop
     - 0.029%
     - 0.102%
   * - Synthesis cells (sign-off's count)
     - 3,690
     - 29,977
   * - Flow's timer against sign-off's, largest difference
     - 0.6 ps
     - 5.8 ps

The project's own checks, in the same run:

.. code-block:: text

   flat timing func_slow_1p08V_125C: pass
   flat timing func_fast_1p32V_m40C: pass
   flat timing shift_slow_1p08V_125C: pass
   flat timing shift_fast_1p32V_m40C: pass
   xcheck: 4 passed, 0 failed
   PASS scan_shift vcat_member: 4 chains, 925 scan flops, longest 232
   PASS scan_shift quinoa_vcat: 24 chains, 13171 scan flops, longest 1337
   clock tree func_slow_1p08V_125C: clk 3.424 to 3.952 ns, skew 0.528 ns, FAIL, 2 problems
   clock tree func_fast_1p32V_m40C: clk 1.478 to 1.873 ns, skew 0.395 ns, pass
   correlation: every item of both levels within the 20 ps aim
   channels: 5 of 11 cuts within 70%, overflow 4, FAIL, 7 problems

``make signoff`` exited with 2 on the two listed misses, the clock tree
and the channel cuts (``signoff/pending``). Flat timing's port budgets, at
the slow corner in ``func``:

.. code-block:: text

   copy        clock in slack out slack    input  pin              output  pin              budget
   u_member0   3.602    0.497    0.649    6.137  cfg_addr[0]       5.622  cfg_rdata[5]     met
   u_member1   3.657    0.273    1.812    6.122  scan_in[3]        5.251  wr_data[7]       met
   u_member2   3.806    0.976    0.567    5.503  cfg_wdata[24]     5.626  cfg_rdata[3]     met
   u_member3   3.622    1.427    1.409    4.883  scan_in[2]        5.122  wr_data[21]      met

Every read cycle of the 16 banks met setup; the tightest is +0.335 ns
(bank 2, memory to bank output). The hand-off (``build/handoff``) was
gathered from this run, and the integration notes' generated tables were
written from it with ``make integration-tables``.
