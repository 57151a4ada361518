top-6: holding the hub in place
===============================

Global routing of top-5 still ran over its reserve in the strip under the
east column and in the pair channels of column C next to the spine. The
strip's congested gcells were mostly the group state's nets
(``u_group_state.g_group[N].time_value`` and its gated clocks): that register
file has little to anchor it and had settled under the partitions, far from
the scheduler. Four ways of holding the hub's logic at the spine's head were
tried at placement and global routing, and all were dropped:

- A partial placement blockage of 15% over the strip and the west channel:
  the legalizer takes such a blockage as hard and moved cells up to
  2,857 um, which gave -8.0 ns at placement.
- Hard blockages there and over the spine, leaving bands of three rows for
  repeaters: the hub's logic then spilled into the pair channels, and
  720 nets had to leave the upper channels of columns A and B across 431
  tracks.
- Pair channels of 33 rows in place of 25, for more east-west tracks: the
  same channel area still had to pass 808 nets across 509 tracks.
- A placement region over the pocket, the space under the notch and the
  strip's last 600 um for every hub cell: the region held 64% of its area in
  cells, the repairs' new buffers fell outside every group and were carried
  up to 1.6 mm, and global routing failed across the bank rows.

What stayed: the unnamed logic between a bank's own cells, such as the byte
lane select, joins the bank's placement region, and cells that the repairs
add inside a region join its group before each legalization. Every trial
was judged at placement or global routing; none went to detailed routing.
