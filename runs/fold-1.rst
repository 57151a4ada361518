Run fold-1: the folded RTL against release 1.1
==============================================

Release 2.0's sources are release 1.0's with release 1.1's patches applied
in place: the RTL patch in ``rtl/``, the bench patch in ``tb/`` and in the
top's design file. Applying the two patches of the release 1.2 commit
(7bf3931) to that commit's ``rtl/``, ``tb/`` and ``designs/`` gives files
equal byte for byte to those of commit ee622bd (``diff -r`` finds no
difference; the RTL files' digests hash to d395f677 in both), and
``signoff lock`` passes on the folded bench.

The project's equivalence proof (``tools/equiv.sh``) was also run once
between the folded RTL and release 1.1's routed netlist
(``build/quinoa_vcat_eco/6_final.v`` of the release run signoff-10), with
the partitions and memories compared at their pins and ``scan_en`` and
``scan_mode`` held low:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, scan_mode=0; ...
   boxes, compared at their pins alone: 22

It took under four minutes at four threads. The proof covers the
functional mode only, as every equivalence proof of the project does.
