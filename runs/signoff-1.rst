signoff-1: first whole sign-off runs
====================================

Both levels were run through the whole sign-off command on the layouts of
member-1 and top-2 (commit fba9333 for the configuration;
``signoff run signoff/vcat_member.toml -j 4 --out build/so_member_full`` and
the same for ``quinoa_vcat``). They were not run through ``make signoff``, so
the partition's report was not where the top's configuration looks for it.

The partition passes 27 checks, among them slack in both modes at all three
corners, DRC, LVS, IR drop, gate-level simulation from random starts,
coverage, crossings, equivalence and the RTL comparison::

    SIGNOFF FAIL vcat_member (not signed off): 27 passed; failed: record;
    open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcat_member``
     - ``quinoa_vcat``
   * - Setup slack (ns)
     - +1.429
     - +0.377
   * - Hold slack (ns)
     - +0.026
     - +0.082
   * - Clock skew (ns)
     - 0.117
     - 0.264
   * - Clock latency (ns)
     - 1.050
     - 2.099
   * - Synthesized cells
     - 3,629
     - 25,239
   * - Utilization
     - 66.0%
     - 48.5%
   * - Power (mW)
     - 10.4
     - not judged
   * - IR drop
     - 0.03%
     - not judged
   * - Throughput (bench)
     - 666.7 bytes per 1000 cycles in, 647.7 out
     - 666.7 in, 648.0 out

The top passes 22 checks, slack, clocks, electrical, crossings, equivalence,
gate-level simulation and coverage among them::

    SIGNOFF FAIL quinoa_vcat (not signed off): 22 passed; failed: mutants,
    rtl, structure, power, ir, drc, lvs, levels, record

- power, ir, drc, lvs and levels stopped on ``macro.report: there is no file
  build/signoff/vcat_member/report.json``, because the partition's run was
  written elsewhere. ``make signoff`` writes it there.
- structure listed ``paddr[0]`` and ``paddr[1]`` as unread inputs. They are the
  byte offset, which the interface ignores, and are now allowed with that
  reason.
- rtl: ``2207 of 6416 registers' next states differ from the RTL``, mostly in
  ``u_group_state`` (1,408), ``u_scheduler``, ``u_alarm_count`` and
  ``u_reassembly``, with 1,038 registers found only in the netlist and 318
  unmatched. The equivalence tool proves the same netlist equal to the RTL,
  so this is the register pairing of the sign-off comparison, not yet
  understood. It is listed as open.
- mutants: the top's run had already caught enough mutants in both draws
  with the bench as it stood then, but its pending row still stood.
- record: neither level has a row in ``runs/signoff.csv`` yet.
