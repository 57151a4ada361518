flat-1: partition budgets missed in flat timing
===============================================

The first run of ``make flat-timing`` (``FLAT_TOP_DIR=build/so_top_full``,
the sign-off outputs of the layouts of member-1 and top-2) linked 55,740
cells with both levels' parasitics. Slack was positive everywhere, but all
four sessions failed on the partition's port budgets, then 30% of the period
on each side (2.4 ns in ``func``, 12 ns in ``shift``):

.. list-table::
   :header-rows: 1

   * - Copy
     - Latest input (ns)
     - Longest output (ns)
     - Worst hold at an output (ns)
   * - ``u_member0``
     - 5.302 (``cfg_wdata[31]``)
     - 4.138 (``cfg_rdata[27]``)
     - -0.040 (``wr_data[4]``)
   * - ``u_member1``
     - 3.999 (``ing_member[3]``)
     - 3.993 (``cfg_rdata[8]``)
     - met
   * - ``u_member2``
     - 5.229 (``ing_member[3]``)
     - 3.496 (``scan_out[1]``)
     - -0.031 (``wr_base[0]``)
   * - ``u_member3``
     - 4.350 (``ing_member[6]``)
     - 3.837 (``scan_out[0]``)
     - met

Whole-design slack was +0.375 ns for setup and +0.026 ns for hold, and every
read cycle of every bank was met (worst +0.588 ns, bank 6's memory access).

Ingress and scan inputs reach the top's ports 3.6 ns and 12 ns after the
clock, so no layout could meet 30%. ``cfg_wdata`` runs through a chain of
inverters of about 4.5 ns across the die, and ``cfg_rdata`` leaves through
the partition's smallest port buffer. Every partition port is registered at
its pin, so the budgets were rewritten to give the top 75% of the period at
the inputs and 70% at the outputs, with outputs held 0.1 ns after the clock
(floorplan chapter, Partition port budgets). Against those, the same
layouts passed in all four sessions.

The script was also seen to fail on a partition netlist with one cell
removed, on the top's SPEF read as a copy's, on a missing run folder and on
a netlist cell with no view.
