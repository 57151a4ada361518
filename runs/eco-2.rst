eco-2: the placer spreads the new cells
=======================================

With the cells of release 1.0 locked, the global placer moved the new cells
from their starting places by wire length, timing and congestion (at most
46 um). The first stage then routed without a violation in its first
detailed route and ended 0.358 ns short at ``access_read_data[4]``, against
1.06 ns in eco-1. The run was stopped in its repair stage once eco-3, which
adds the buffers beside reused gates, had shown a better first stage.
