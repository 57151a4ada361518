corr-1: the layout flow's timer against sign-off's on release 1.1's top
=====================================================================

Run corr-1 times release 1.1's routed top (as rebuilt by ``make``, identical
to the layout of run signoff-9) in the layout tool's timer in six set-ups and
compares each with sign-off's run on the same layout (``make
teco-correlate CORR_NAME=corr-1``, two threads a view). The endpoints are
sign-off's 20 worst setup endpoints and 5 worst output ports at the slow
corner and its 20 worst hold endpoints at the fast corner, all in func mode.

The set-ups:

* ``flow``: the repair set-up of releases 1.0 and 1.1, the flow's extraction
  (a tenth of the LEF's via resistance) with capacitance scaled by 1.12 and
  0.88, the SDC read before the SPEF. This is the state before the fix.
* ``nominal``: the same extraction unscaled.
* ``extracted``: the layout tool's extractor with the LEF's via resistances
  put back, scaled as sign-off scales.
* ``rcx``: the open extractor on the DEF, as sign-off extracts, scaled as
  sign-off scales, the SPEF read before and after the SDC. This is release
  1.2's set-up, after the fix.
* ``spef``: sign-off's own slow and fast SPEF in the flow's session.
* ``signoff``: sign-off's SPEF with the SDC alone, without the flow's scan
  enable and partition output settings.

With sign-off's own SPEF the flow's timer agrees with sign-off, so the whole
difference lies in the parasitics. Stage by stage (last table), 0.178 ns of
the 0.208 ns by which the flow put the group context memory's clock early
lies in one stage, ``clkbuf_3_1_0_clk``, whose input hangs on the trunk net
``clknet_2_0_0_clk``: both extractions give that net 0.24 pF, but the flow's
gives it 971 ohm in 25 resistors and sign-off's 2,449 ohm in 83, the vias
making the difference. Cell delays, slews, derates and the memory's clock
pin agree within a few picoseconds. The flow's extraction put the clock at the
group context memory at 2.61 ns, sign-off at 2.82 ns, and read the leaf net of
that memory's clock at 199 ohm against sign-off's 399 ohm: the platform's RC
script writes 2 ohm into the database's cut layers for Via1 to Via4 (LEF: 20
ohm). With the vias put back, the layout tool's extractor still reads the
clock nets' load 8 to 9% below sign-off's (``clkbuf_2_0_0_clk``: 0.268
against 0.292 pF) and the setup endpoints differ by up to 90 ps. The open
extractor, which the kit's rules are written for, gives sign-off's SPEF byte
for byte apart from the header's capacitance unit, and in the ``rcx`` set-up
the internal setup endpoints agree within 12 ps, the hold endpoints within
1 ps and every clock arrival within 0.5 ps.

The output ports are not aligned by any set-up: their budgets count from the
register that the SDC's ``at_mean_arrival`` picks nearest the mean arrival
over the corners that a session loads (one at sign-off, two in the flow), so
they differ by up to 0.23 ns even with sign-off's SPEF. Their worst slack at
sign-off is 0.617 ns. The ``flow``, ``nominal``, ``extracted``, ``rcx`` and
``spef`` views also time the partition outputs at their budget, which moves
``scan_out[5]`` and ``scan_out[6]`` further.

The tables below are written by ``flow/eco/correlation.py``.

Setup slack (ns) at the slow corner, func mode, of sign-off's worst endpoints:

==================================================  ============  ======  =======  =========  ======  ======  =======
endpoint                                            sign-off run  flow    nominal  extracted  rcx     spef    signoff
==================================================  ============  ======  =======  =========  ======  ======  =======
u_registers.access_read_data[31]$_DFFE_PP0P_/D      +0.017        +0.180  +0.318   -0.012     +0.009  +0.009  +0.009 
u_group_state.g_group[10].u_time_gate.u_cell/GATE   +0.102        +0.226  +0.466   +0.024     +0.103  +0.103  +0.103 
u_group_state.g_group[59].u_time_gate.u_cell/GATE   +0.134        +0.205  +0.416   +0.047     +0.133  +0.133  +0.134 
u_registers.access_read_data[5]$_DFFE_PP0P_/D       +0.238        +0.306  +0.679   +0.184     +0.239  +0.239  +0.239 
u_scheduler.pick_group[0]$_DFF_P_/D                 +0.241        +0.296  +0.465   +0.181     +0.241  +0.241  +0.241 
u_scheduler.state_time[5]$_DFF_P_/D                 +0.252        +0.487  +0.885   +0.215     +0.253  +0.253  +0.253 
u_registers.access_read_data[8]$_DFFE_PP0P_/D       +0.254        +0.249  +0.704   +0.181     +0.255  +0.255  +0.255 
u_group_state.g_group[59].time_value[5]$_DFF_P_/D   +0.254        +0.349  +0.562   +0.175     +0.253  +0.253  +0.253 
u_registers.access_read_data[7]$_DFFE_PP0P_/D       +0.258        +0.356  +0.473   +0.237     +0.258  +0.258  +0.258 
u_apb_bridge.ack_error$_DFFE_PP0P_/D                +0.261        +0.413  +0.859   +0.214     +0.261  +0.261  +0.261 
u_registers.access_read_data[23]$_DFFE_PP0P_/D      +0.264        +0.402  +0.529   +0.222     +0.252  +0.252  +0.252 
u_registers.access_read_data[4]$_DFFE_PP0P_/D       +0.264        +0.270  +0.721   +0.181     +0.264  +0.264  +0.264 
u_write_lane.decide_time[15]$_DFFE_PP_/D            +0.277        +0.309  +0.723   +0.228     +0.276  +0.276  +0.276 
u_scheduler.state_position[3]$_DFF_P_/D             +0.281        +0.487  +0.921   +0.242     +0.281  +0.281  +0.281 
u_group_state.g_group[60].u_time_gate.u_cell/GATE   +0.284        +0.570  +0.782   +0.208     +0.283  +0.283  +0.283 
u_registers.access_read_data[3]$_DFFE_PP0P_/D       +0.285        +0.316  +0.557   +0.206     +0.285  +0.285  +0.285 
u_group_state.g_group[46].time_value[8]$_DFF_P_/D   +0.292        +0.365  +0.619   +0.202     +0.293  +0.293  +0.293 
u_group_state.g_group[46].time_value[10]$_DFF_P_/D  +0.297        +0.376  +0.620   +0.213     +0.297  +0.297  +0.298 
u_group_state.g_group[14].u_time_gate.u_cell/GATE   +0.314        +0.427  +0.672   +0.241     +0.312  +0.312  +0.312 
u_group_state.g_group[62].u_time_gate.u_cell/GATE   +0.325        +0.362  +0.585   +0.239     +0.325  +0.325  +0.326 
scan_out[22]                                        +0.617        +0.917  +1.238   +0.612     +0.516  +0.612  +0.516 
scan_out[5]                                         +1.158        +0.390  +0.608   +0.271     -0.012  +0.276  +0.930 
scan_out[6]                                         +1.186        +0.561  +0.771   +0.495     +0.204  +0.492  +0.959 
scan_out[21]                                        +1.208        +1.451  +1.766   +1.318     +0.982  +1.317  +0.982 
scan_out[7]                                         +1.304        +0.558  +0.752   +0.493     +0.191  +0.478  +1.077 
worst setup slack                                   +0.017        +0.180  +0.318   -0.012     -0.012  +0.009  +0.009 
==================================================  ============  ======  =======  =========  ======  ======  =======

Hold slack (ns) at the fast corner, func mode, of sign-off's worst endpoints:

===================================================  ============  ======  =======  =========  ======  ======  =======
endpoint                                             sign-off run  flow    nominal  extracted  rcx     spef    signoff
===================================================  ============  ======  =======  =========  ======  ======  =======
g_bank[5].u_bank.sram_address[1]$_DFF_P_/SCD         +0.051        +0.098  +0.099   +0.050     +0.051  +0.051  +0.051 
g_bank[2].u_channel.spine_data[39]$_DFF_P_/SCD       +0.061        +0.168  +0.167   +0.062     +0.062  +0.062  +0.062 
g_bank[4].u_bank.sram_write$_DFF_P_/SCD              +0.074        +0.121  +0.125   +0.072     +0.074  +0.074  +0.074 
g_bank[3].u_channel.spine_data[42]$_DFF_P_/SCD       +0.085        +0.198  +0.198   +0.087     +0.085  +0.085  +0.085 
g_bank[4].u_bank.read_data[32]$_DFF_P_/SCD           +0.092        +0.140  +0.144   +0.089     +0.092  +0.092  +0.092 
g_bank[2].u_bank.sram_address[7]$_DFF_P_/SCD         +0.096        +0.210  +0.213   +0.098     +0.096  +0.096  +0.096 
g_bank[3].u_channel.spine_data[34]$_DFF_P_/SCD       +0.097        +0.215  +0.232   +0.101     +0.097  +0.097  +0.097 
u_group_state.g_group[19].time_value[4]$_DFF_P_/SCD  +0.108        +0.112  +0.109   +0.101     +0.108  +0.108  +0.108 
g_bank[3].u_channel.spine_data[37]$_DFF_P_/SCD       +0.108        +0.223  +0.235   +0.111     +0.108  +0.108  +0.108 
g_bank[3].u_channel.spine_data[33]$_DFF_P_/SCD       +0.111        +0.232  +0.251   +0.113     +0.110  +0.110  +0.111 
g_bank[2].u_channel.spine_lane[1]$_DFF_P_/SCD        +0.112        +0.221  +0.220   +0.112     +0.112  +0.112  +0.112 
g_bank[12].u_bank.read_data[20]$_DFF_P_/SCD          +0.115        +0.116  +0.114   +0.115     +0.115  +0.115  +0.115 
g_bank[12].u_bank.read_data[25]$_DFF_P_/SCD          +0.116        +0.117  +0.115   +0.115     +0.116  +0.116  +0.116 
g_bank[12].u_bank.read_data[21]$_DFF_P_/SCD          +0.117        +0.117  +0.116   +0.116     +0.117  +0.117  +0.117 
g_bank[3].u_channel.spine_data[40]$_DFF_P_/SCD       +0.118        +0.231  +0.230   +0.119     +0.118  +0.118  +0.118 
g_bank[2].u_bank.sram_data[41]$_DFF_P_/SCD           +0.118        +0.228  +0.232   +0.119     +0.119  +0.119  +0.119 
g_bank[12].u_bank.read_data[24]$_DFF_P_/SCD          +0.119        +0.119  +0.118   +0.118     +0.119  +0.119  +0.119 
g_bank[12].u_channel.spine_data[19]$_DFF_P_/SCD      +0.119        +0.117  +0.115   +0.118     +0.119  +0.119  +0.119 
g_bank[12].u_bank.read_data[23]$_DFF_P_/SCD          +0.120        +0.119  +0.118   +0.118     +0.120  +0.120  +0.120 
g_bank[12].u_bank.read_data[30]$_DFF_P_/SCD          +0.120        +0.121  +0.120   +0.119     +0.120  +0.120  +0.120 
worst hold slack                                     +0.051        +0.098  +0.099   +0.050     +0.051  +0.051  +0.051 
===================================================  ============  ======  =======  =========  ======  ======  =======

The signoff view against sign-off's run: largest difference of a register's clock arrival from sign-off's figure, which is without the late derate, times 1.05: 2.9 ps over 9015 registers.

Largest difference from sign-off (ps): slack of the register, memory and partition endpoints and of the output
ports against sign-off's run; clock arrival against the signoff view

=========  ===========  ==========  ==========  ==========================  =============================================  ==================  ================================================
view       setup slack  hold slack  port slack  memory/partition clock pin  at                                             register clock pin  at                                              
=========  ===========  ==========  ==========  ==========================  =============================================  ==================  ================================================
flow       286          121         768         -222                        g_bank[15].u_bank.g_sram.u_sram.u_macro/A_CLK  -243                g_bank[10].u_bank.sram_data[15]$_DFF_P_/CLK     
nominal    640          141         620         -308                        g_bank[15].u_bank.g_sram.u_sram.u_macro/A_CLK  -355                g_bank[10].u_bank.sram_data[14]$_DFF_P_/CLK     
extracted  90           7           886         +27                         g_bank[6].u_bank.g_sram.u_sram.u_macro/A_CLK   +31                 g_bank[7].u_channel.return_byte[3]$_DFFE_PP_/CLK
rcx        12           0           1170        +0                          -                                              -0                  g_bank[0].u_bank.read_data[27]$_DFF_P_/CLK      
spef       12           0           882         +0                          -                                              +0                  -                                               
signoff    12           0           227         +0                          -                                              +0                  -                                               
=========  ===========  ==========  ==========  ==========================  =============================================  ==================  ================================================

Launch clock path of u_group_context.u_macro/A_CLK, stage by stage (ns, pF), flow view against signoff view:

=============================  ========  ===========  ==========  =============  ============  ===============
point                          cap flow  cap signoff  delay flow  delay signoff  arrival flow  arrival signoff
=============================  ========  ===========  ==========  =============  ============  ===============
clk                            0.0339    0.0334       0.0442      0.0415         0.0442        0.0415         
clkbuf_0_clk/X                 0.1126    0.1102       0.1509      0.1533         0.1951        0.1948         
clkbuf_1_0_0_clk/X             0.1205    0.1174       0.2059      0.2085         0.4011        0.4033         
clkbuf_2_0_0_clk/X             0.2974    0.2921       0.2446      0.2333         0.6457        0.6365         
clkbuf_3_1_0_clk/X             0.0073    0.0069       0.2775      0.4553         0.9232        1.0918         
clkbuf_4_2_0_clk/X             0.0229    0.0224       0.1592      0.1621         1.0824        1.2539         
clkbuf_5_3_0_clk/X             0.2317    0.2288       0.1855      0.1754         1.2679        1.4293         
clkbuf_6_7_0_clk/X             0.0226    0.0226       0.1611      0.1781         1.4290        1.6074         
clkbuf_7_9_0_clk/X             0.1621    0.1625       0.1450      0.1378         1.5740        1.7451         
clkbuf_8_13_0_clk/X            0.1630    0.1593       0.1903      0.2063         1.7643        1.9514         
clkbuf_9_19_0_clk/X            0.0431    0.0427       0.1555      0.1668         1.9198        2.1182         
clkbuf_10_19_0_clk/X           0.1158    0.1149       0.1448      0.1448         2.0646        2.2629         
clkbuf_11_20_0_clk/X           0.0096    0.0094       0.1561      0.1640         2.2207        2.4269         
clkbuf_12_40_0_clk/X           0.0341    0.0332       0.1234      0.1223         2.3441        2.5492         
clkbuf_13_36__f_clk/X          0.0097    0.0094       0.1272      0.1283         2.4713        2.6775         
clkbuf_leaf_284_clk/X          0.0548    0.0550       0.1391      0.1375         2.6104        2.8149         
u_group_context.u_macro/A_CLK  -         -            0.0019      0.0057         2.6122        2.8206         
=============================  ========  ===========  ==========  =============  ============  ===============

``flow/eco/correlation.py`` exits 1 on a table with a line it cannot parse
and on a view whose table is missing; both were tried on a copy of this run's
folder.
