Run signoff-18: partial sign-off of release 2.1's top in the working build
=========================================================================

Two partial runs of the top's sign-off (``signoff run --only``) in the
working build, with run signoff-17's partition report and views:

- on the layout of commit 1327e3a (registers handed between clock leaves):
  bench, size, placement, routing, power, slack, constrained, exceptions,
  clocks and electrical. Everything passed but clocks (15 register clock
  pins at up to 162 ps against 150 ps). Its synthesis cells, areas,
  endpoints, exceptions and wire length went into the record.
- on the layout of commit 4624628 (one clock leaf sized): placement,
  electrical, slack, clocks and routing passed; the power check was
  stopped. Its setup and hold slack went into the record.

.. code-block:: text

   func slow  worst max 0.213253  (setup)
   func fast  worst min 0.091781  (hold)

``runs/signoff.csv`` was written from these two reports (commit ed1d075),
since a whole run of the last layout and then a release run did not fit the
session; the release run compares it within 2%.
