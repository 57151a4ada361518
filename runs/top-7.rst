top-7: the top at 64 bits, repaired after routing
=================================================

Between top-5 and this run the layout of the top stayed the same, and three
changes to the flow made its closure repeatable (commit f665873,
``make LEVEL=quinoa_vcat finish``).

With the partition's new views, the route stage of the top read -2.405 ns
once its wires were extracted, on 1,287 endpoints, mostly the clock gate
enables and scan state of the group state::

    remap22541/Y (sg13g2_inv_1)        0.282 pF  1.763 ns slew  1.250 ns
    max_length29920/X (sg13g2_buf_1)   0.168 pF  1.060 ns slew  0.972 ns
    u_group_state.g_group[0].u_time_gate.u_cell/GATE   slack -2.405

The repairs before routing had judged those nets from the global route's
estimate and left inv_1 and buf_1 cells on 0.2 to 0.3 pF of strip wiring.
With both cells barred at the top the route stage read -0.028 ns on one
endpoint. The new repair stage then repairs setup and hold against the
extracted wires and routes again only what it changed (83 cells). Wires are
also held to 800 um between repeaters, after a 2 mm net on one buffer read
2.9 ns of slew at sign-off, against 1.3 ns in the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - Placed (ideal clocks)
     - +0.454
     - -0.716 (before repair)
   * - Clock tree
     - +0.228
     - +0.100
   * - Routed, extracted
     - -0.028
     - +0.072
   * - Repaired and routed again, extracted
     - +0.220
     - +0.082

The router left no violation and no antenna; the floorplan check passes
with all 24 chains complete. The global route exceeded its 30% reserve on
6,973 gcell edges, all with free tracks left, mostly in the hub strip.
