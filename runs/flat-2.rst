flat-2: flat timing of the final layouts
========================================

``make flat-timing`` on the sign-off outputs of runs member-2 and top-3
(commit 0f56f3d, the partition with the budgets of flat-1, 844.80 x 532.98
um) linked 56,708 cells and passed in all four sessions. Every driver with a
load had parasitics; the 93 without drive nothing (unread memory outputs and
``paddr[1:0]``).

.. list-table::
   :header-rows: 1

   * - Session
     - Worst slack (ns)
     - Path
   * - ``func``, slow, setup
     - +0.448
     - ``u_scheduler.engine_group[3]`` to ``u_group_state.phase[48][1]``
   * - ``func``, fast, hold
     - +0.065
     - ``g_bank[15].u_bank.sram_data[10]`` to the bank memory's ``A_DIN[10]``
   * - ``shift``, slow, setup
     - +5.140
     - ``u_apb_bridge.ack_error`` to ``u_apb_slave.prdata[21]``
   * - ``shift``, fast, hold
     - +0.065
     - as in ``func``

The partition's budgets hold in every placement::

    partition ports, setup: latest input and longest output against 6.000 and 5.600 ns
      copy        clock in slack out slack    input  pin            output  pin
      u_member0   2.089    1.755    2.180    4.893  ing_data[5]     3.812  cfg_rdata[12]  met
      u_member1   2.118    2.288    3.284    3.943  cfg_wdata[5]    3.442  cfg_rdata[23]  met
      u_member2   2.163    1.566    2.321    5.071  ing_data[5]     3.571  scan_out[3]    met
      u_member3   2.092    1.993    2.381    4.430  ing_data[6]     3.503  scan_out[0]    met
    partition ports, hold: earliest input and shortest output against 0.000 and -0.100 ns
      u_member0   0.856    0.326    0.230    0.215  scan_in[3]      0.003  scan_out[0]    met
      u_member1   0.865    0.173    0.194    0.098  ing_data[0]     0.020  wr_data[13]    met
      u_member2   0.869    0.250    0.252    0.158  scan_in[3]     -0.002  wr_slot[2]     met
      u_member3   0.845    0.334    0.172    0.221  ing_member[1]   0.001  wr_data[30]    met

The farthest bank is now bank 15, 2,015 um from the request register, with
bank 0 at 1,958 um. Its seven read cycles at the slow corner::

    cycle station                           slack  startpoint -> endpoint
    1     request to spine                  4.634  u_scheduler.request_read_row[4] -> g_bank[15].u_channel.spine_row[4]
    2     spine to bank input               6.300  g_bank[15].u_channel.spine_valid -> g_bank[15].u_bank.u_input_gate
    3     bank input to memory              5.937  g_bank[15].u_bank.sram_write -> memory A_WEN
    4     memory to bank output             0.535  memory A_DOUT[23] -> g_bank[15].u_bank.read_data[23]
    5     bank output to channel return     5.034  g_bank[15].u_bank.read_lane[1] -> g_bank[15].u_channel.return_byte[3]
    6     channel return to hub return      3.024  g_bank[15].u_channel.return_byte[6] -> u_reassembly.hub_byte[6]
    7     hub return to reassembly          6.284  u_reassembly.hub_byte[0] -> u_reassembly.assembly[0]

At the fast corner the same cycles hold by +0.371, +0.133, +0.088, +2.171,
+0.288, +0.855 and +0.267 ns. Over all sixteen banks the worst cycle is the
memory access, +0.535 to +0.766 ns, which has no wire; the longest wire, the
channel return of cycle 6, keeps at least +2.699 ns (bank 0).

Not run: the typical corner, which sign-off runs for each level alone.
