Earlier ECOs
============

The files below are the ECO stages of releases 1.1 and 1.2, as they stand
at commit 7bf3931 (release 1.2). Releases 2.0 and 2.1 are laid out afresh
from the RTL, into which release 1.1's RTL and bench changes are folded, and
need none of them. They are kept in the tree for reference and are outside
the build and CI: the Makefile of this checkout includes neither
``eco/eco.mk`` nor ``eco/timing.mk``, and no target reads the other files.

They run at their release commits, where the Makefile includes them:

- release 1.1, commit 87f8f82: the functional ECO (the group event
  registers) on release 1.0's routed top, ``make signoff
  SIGNOFF_FLAGS=--release`` (run signoff-9);
- release 1.2, commit 7bf3931: the same and the timing ECO on release
  1.1's routed top (three gates sized), ``make signoff
  SIGNOFF_FLAGS=--release`` (run signoff-10), which builds releases 1.0,
  1.1 and 1.2.

The ECO chapter of the documents describes both.

.. list-table::
   :header-rows: 1

   * - Files
     - Use at release 1.2
   * - ``eco/eco.mk``, ``eco/rtl.patch``, ``eco/tb.patch``
     - release 1.1's ECO: the RTL and bench changes as patches applied to a
       copy of the sources, the ECO stage, its routing and checks
   * - ``eco/timing.mk``
     - release 1.2's timing ECO, its correlation and checks
   * - ``flow/eco/``
     - the ECO stages' settings and helper scripts (cones of the changed
       logic, changed cells, correlation, routing, pictures)
   * - ``flow/stages/function_eco.tcl``, ``flow/stages/function_eco_repair.tcl``
     - the functional ECO's placement and repair
   * - ``flow/stages/timing_eco.tcl``, ``flow/stages/timing_eco_report.tcl``
     - the timing ECO and its report
   * - ``designs/quinoa_vcat_eco.json``
     - the patched design's description for sign-off
   * - ``signoff/quinoa_vcat_eco.toml``, ``signoff/quinoa_vcat_eco.removed.toml``,
       ``signoff/quinoa_vcat_timing_eco.toml``
     - the ECO levels' sign-off configurations
   * - ``tools/eco_repair.tcl``
     - the layout tool's repair setting for the ECO's cells
