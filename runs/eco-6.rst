eco-6: the ECO without loops
============================

Run eco-6 is eco-5 with the ECO's own buffers kept out of the step that
joins new loads to buffer trees (commit def04e7). The first stage added 64
flip-flops, 469 gates, 66 buffers beside reused gates, 10 clock leaf
buffers and 11 tree buffers, removed 168 dead gates, and ended 0.548 ns
short in the flow, with two rounds of rerouting after its first detailed
route. The repair stage sized 47 gates of release 1.0 in place, gave 14 a
driving buffer, and ended with setup +0.369 ns and hold +0.099 ns in the
flow, no router violation and no antenna; 3,924 nets were free to change
in it. The structure check found no loop, and the equivalence proof of the
routed netlist against the patched RTL passed. The scan shift simulation
passed all 24 chains (chain 22 of 1,323, 12,715 scan flip-flops), and the
four-state check passed on the patched RTL and its synthesis.
