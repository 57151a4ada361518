signoff-6: make signoff from a clean checkout at 64 bits
========================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 4ab335b with an empty home folder. It rebuilt both levels from the
RTL (runs member-3 and top-9), ran the sign-off command on each with the
release bars, then flat timing, the four-state reset check, the scan shift
simulation and the hand-off. It took 30.5 minutes::

    SIGNOFF PASS vcat_member: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, goals, faults
    SIGNOFF PASS quinoa_vcat: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing func_slow_1p08V_125C: pass
    flat timing func_fast_1p32V_m40C: pass
    flat timing shift_slow_1p08V_125C: pass
    flat timing shift_fast_1p32V_m40C: pass
    4 passed, 0 failed                                (four-state reset check)
    PASS scan_shift quinoa_vcat: 24 chains, 12651 scan flops, longest 1263, 2 s

The record check compared 18 figures of each level with ``runs/signoff.csv``
(run signoff-5) and found all within 2%. The partition's lock check had
nothing to compare, because the clone stood where the locked limits could
not be found; the top's run compared them and passed. Run signoff-7
repeats this from the release commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcat_member``
     - ``quinoa_vcat``
   * - Setup slack (ns)
     - +0.281
     - +0.122
   * - Hold slack (ns)
     - +0.132
     - +0.054
   * - Shift setup slack at slow (ns)
     - +7.566
     - +2.808
   * - Clock skew, latency (ns)
     - 0.133, 1.053
     - 0.585, 2.841
   * - Synthesized cells
     - 3,687
     - 27,249 (39,835 with the partitions)
   * - Utilization
     - 64.0%
     - 67.8%
   * - Power on the workload (mW)
     - 10.5
     - 67.9, each partition counted at 10.5
   * - Static IR drop
     - 0.027%
     - 0.125%
   * - Line and branch coverage
     - 99.4%, 98.8%
     - 98.5%, 98.0%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean with the partitions as black boxes

Flat timing linked 72,415 cells. The partition's budgets hold in every
placement::

    partition ports, setup: latest input and longest output against 6.200 and 6.000 ns
      copy        clock in slack out slack    input  pin          output  pin            budget
      u_member0   2.793    0.723    0.807    5.760  cfg_write     5.829  cfg_rdata[2]    met
      u_member1   2.871    0.705    0.689    5.749  scan_in[2]    5.970  scan_out[3]     met
      u_member2   2.792    0.767    1.129    5.718  cfg_write     5.669  cfg_rdata[7]    met
      u_member3   2.873    0.823    0.722    5.643  scan_in[3]    5.950  scan_out[3]     met
    partition ports, hold: earliest input and shortest output against 0.000 and -0.100 ns
      u_member0   1.107    0.213    0.188    0.133  scan_in[3]   -0.008  wr_time[14]     met
      u_member1   1.163    0.167    0.447    0.088  ing_data[7]   0.146  cfg_rdata[1]    met
      u_member2   1.106    0.221    0.171    0.138  scan_in[3]   -0.039  wr_data[46]     met
      u_member3   1.165    0.243    0.382    0.133  ing_k4        0.094  cfg_rdata[31]   met

.. list-table::
   :header-rows: 1

   * - Session
     - Worst slack (ns)
     - Path
   * - ``func``, slow, setup
     - +0.123
     - ``u_group_state.commit_group[0]`` to the clock gate of group 10
   * - ``func``, fast, hold
     - +0.054
     - ``g_bank[5].u_bank.sram_enable`` to ``sram_address[1]`` (scan input)
   * - ``shift``, slow, setup
     - +2.809
     - ``u_apb_bridge.ack_read_data[15]`` to ``u_apb_slave.prdata[15]``
   * - ``shift``, fast, hold
     - +0.054
     - as in ``func``

The farthest bank is bank 0, 2,498 um from the request register at
(2251, 758) um to its memory at (407, 104) um. Its seven read cycles at the
slow corner::

    cycle station                           slack  startpoint -> endpoint
    1     request to spine                  2.356  u_scheduler.request_read_lane[1] -> g_bank[0].u_channel.spine_lane[1]
    2     spine to bank input               6.273  g_bank[0].u_channel.spine_valid -> g_bank[0].u_bank.u_input_gate
    3     bank input to memory              5.778  g_bank[0].u_bank.sram_enable -> memory A_MEN
    4     memory to bank output             0.738  memory A_DOUT[39] -> g_bank[0].u_bank.read_data[39]
    5     bank output to channel return     4.503  g_bank[0].u_bank.read_valid -> g_bank[0].u_channel.return_byte[6]
    6     channel return to hub return      2.498  g_bank[0].u_channel.return_byte[2] -> u_reassembly.hub_byte[2]
    7     hub return to reassembly          5.393  u_reassembly.hub_byte[5] -> u_reassembly.word_data[5]

Every cycle of all sixteen banks is met; the smallest slack of any bank is
the memory access of bank 5, +0.407 ns.

Sign-off notes that were not checks: density was not checked, the kit's
memories are black boxes in DRC and LVS (the partition's too at the top,
which passed in its own run), and power leaves out glitches. The hand-off
gathered 16 files for each level and 8 for flat timing in ``build/handoff``.
