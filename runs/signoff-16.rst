Run signoff-16: release 2.0 signed off, commit ba41986
======================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout
of commit ba41986 took 36.6 minutes by ``time``, with a CI run of the same
commit beside it for its first 20 (``.ci/run``, 1,231 s, exit 0). The
commit adds only the record, the pending list and a run record to run
signoff-15's commit d04e2bd. Both levels' final DEFs, the flat timing
reports and the channel report equal signoff-15's byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Sign-off with the release bars
     - PASS (30 passed)
     - PASS (31 passed, record 18 of 18, goals 6 of 6)
   * - Setup slack, func, slow (ns)
     - +0.279
     - +0.152
   * - Hold slack, fast, both modes (ns)
     - +0.130
     - +0.103
   * - Power, workload (mW)
     - 10.60
     - 69.10
   * - IR drop
     - 0.029%
     - 0.105%
   * - Flow's timer against sign-off's, largest difference
     - 0.6 ps
     - 9.3 ps

.. code-block:: text

   SIGNOFF PASS vcat_member: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS quinoa_vcat: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing func_slow_1p08V_125C: pass
   flat timing func_fast_1p32V_m40C: pass
   flat timing shift_slow_1p08V_125C: pass
   flat timing shift_fast_1p32V_m40C: pass
   clock tree func_slow_1p08V_125C: clk 3.442 to 4.012 ns, skew 0.570 ns, FAIL, 2 problems
   clock tree func_fast_1p32V_m40C: clk 1.358 to 1.796 ns, skew 0.438 ns, pass
   channels: 6 of 11 cuts within 70%, overflow 0, FAIL, 5 problems
   make: *** [Makefile:222: signoff] Error 1

Both levels passed sign-off with the release bars. Flat timing passed in
both modes with setup +0.152 ns and hold +0.087 ns, every read cycle of the
16 banks met (tightest +0.329 ns, bank 6) and the partition ports in all
four placements (tightest output 5.938 of 6.0 ns, ``u_member1``
``wr_data[63]``, 0.062 ns left against release 2.0's aim of 0.100 ns). The
four-state check, the scan shift of all 24 chains (longest 1,272) and the
correlation record passed. ``make signoff`` exits 2 because two of the
project's own checks fail on release 2.0's missed targets, which the
pending list holds: the clock tree's insertion (4.012 ns against 2.30 ns)
and skew (0.570 ns against 0.45 ns) at slow, and five channel cuts over
70% (gaps between bank columns 121.2% and 115.2%, west channel 99.7%,
pocket 92.0%, hub strip 87.3%). The picture of the README and the
integration notes' generated tables were made from this run (``make
doc-images``, ``make integration-tables``).
