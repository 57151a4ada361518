Run signoff-14: release 2.0 with the release bars, commit 5212186
=================================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout
of commit 5212186 took 33 minutes by ``time``, with a CI run of the same
commit beside it (``.ci/run``, 20.5 min, exit 0). The commit adds only the
record, the pending list and documents to run signoff-13's commit, and the
top's final DEF equals signoff-13's byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Sign-off with the release bars
     - PASS (30 passed)
     - FAIL: goals (power); 30 passed, record 18 of 18
   * - Setup slack, func, slow (ns)
     - +0.279
     - +0.246
   * - Hold slack, fast, both modes (ns)
     - +0.130
     - +0.106
   * - Power, workload (mW)
     - 10.60
     - 74.79
   * - IR drop
     - 0.029%
     - 0.142%
   * - Flow's timer against sign-off's, largest difference
     - 0.6 ps
     - 14.0 ps

.. code-block:: text

   SIGNOFF PASS vcat_member: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 74.791 (at most 69.2) [open: ...]
   SIGNOFF FAIL quinoa_vcat (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   flat timing func_slow_1p08V_125C: pass
   flat timing func_fast_1p32V_m40C: pass
   flat timing shift_slow_1p08V_125C: pass
   flat timing shift_fast_1p32V_m40C: pass
   clock tree func_slow_1p08V_125C: clk 2.340 to 2.772 ns, skew 0.432 ns, FAIL, 1 problems
   clock tree func_fast_1p32V_m40C: clk 1.036 to 1.328 ns, skew 0.292 ns, pass
   channels: 6 of 11 cuts within 70%, overflow 0, FAIL, 5 problems

The release bars allow nothing open, so the top's pending power goal fails
them. Flat timing, the four-state and scan shift checks, the correlation
record and the hand-off passed with signoff-13's figures (runs/signoff-13).
The clock measurement missed the 2.30 ns insertion target and the channel
check five cuts, both listed in the pending list. The picture of the
README and the integration notes' generated tables were made from this run
(``make doc-images``, ``make integration-tables``).
