Run signoff-17: release 2.0 again on the present machine
=======================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 6b9ac95 (release 2.0's layouts; the commits after ba41986 change
documents and the tools' hook) outside the project's folder, so that the
lock check had nothing to compare (N/A). Both levels passed sign-off, and
every figure equals run signoff-16's.

.. code-block:: text

   SIGNOFF PASS vcat_member: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS quinoa_vcat: 30 passed; not applicable: lock, frozen, rebuilt, faults
   clock tree func_slow_1p08V_125C: clk 3.442 to 4.012 ns, skew 0.570 ns, FAIL, 2 problems
   channels: 6 of 11 cuts within 70%, overflow 0, FAIL, 5 problems

The partition of this run is the one that release 2.1 keeps: its final
DEF, GDS, netlist, abstract and timing views equal those that release
2.1's flow builds, byte for byte. Release 2.1's top sign-off reads this
run's partition report and views.
