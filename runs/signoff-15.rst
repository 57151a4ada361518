Run signoff-15: release 2.0 with the clock network of run clock-3
=================================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in the working build
of commit d04e2bd took 25 minutes by ``time``. The partition's layout and
views equal run signoff-14's byte for byte (its settings ask for none of
the top's new clock options); the top was built anew from signoff-14's
placement with the clock network of run clock-3.

.. code-block:: text

   SIGNOFF PASS vcat_member: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row quinoa_vcat:goals:power_mw: remove the row
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 69.098, recorded as 74.791 (within 1.5)
   SIGNOFF FAIL quinoa_vcat (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, faults
   flat timing func_slow_1p08V_125C: pass
   flat timing func_fast_1p32V_m40C: pass
   flat timing shift_slow_1p08V_125C: pass
   flat timing shift_fast_1p32V_m40C: pass
   clock tree func_slow_1p08V_125C: clk 3.442 to 4.012 ns, skew 0.570 ns, FAIL, 2 problems
   clock tree func_fast_1p32V_m40C: clk 1.358 to 1.796 ns, skew 0.438 ns, pass
   channels: 6 of 11 cuts within 70%, overflow 0, FAIL, 5 problems

The top met every check and goal but two: the power goal now passes
(69.098 mW against 69.2 mW), so its pending row failed as one that nothing
fails under, and the record still held signoff-13's power. Its setup slack
is +0.152 ns (goal +0.150 ns), hold +0.103 ns, IR drop 0.105%. Flat timing
passed with setup +0.152 ns and hold +0.087 ns, every read cycle of the 16
banks (tightest +0.329 ns, bank 6) and the partition ports in all four
placements (tightest output 5.938 of 6.0 ns, ``u_member1`` ``wr_data[63]``).
The correlation record lies within 0.6 ps at the partition and 9.3 ps at
the top, and the four-state and scan shift checks passed (24 chains,
longest 1,272).

``runs/signoff.csv`` was then written from this run's two reports
(``make record``) and the power row removed from the pending list (commit
ba41986); the clock-tree and channel rows took this run's figures.

An earlier run of commit 3e23c78 in the same build was stopped: that
layout's repair stage had left 4 router shorts and 31 antenna faults, which
the flow's own gate check and sign-off's antenna check failed (run clock-3,
build m8g; commit d04e2bd mends it).
