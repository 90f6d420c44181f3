Top placement on outline views
==============================

Before the partitions had views, the top floorplan was tried on stand-in
LEF and Liberty views with the planned partition outlines and ports, and the
real top RTL. All figures here are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS at SS
     - Overflow, strip / die
   * - 8 um channels, die 215.4 x 308 um
     - +19 ps / 0
     - 334 / 40,358 (3 router passes)
   * - 11.9 um channels, die 217.8 x 320 um
     - -35 ps / -3,328 ps
     - 172 / 27,299 (3 passes); 47 / 1,989 (10 passes)

The strip stayed nearly clean. Almost all the overflow came from wires that
cross the slice column near SCH and from the write-mux channel, which is why
the channels were widened to 11.9 um, inside the 12 um limit. Routability-
driven placement had not converged after 8 minutes with 65% of the tiles
marked congested, so the top places timing-driven at a density of 0.5 and
is judged by the global router's overflow.

The worst setup path ran from ``cmd_data[3]`` through about ten gates of the
command decoder with no register at the port. The slice west edge carried
1,096 pins, about 15.9 per um, using 93% of every other M4 track and 79% on
M6.

These outlines are now stale: the partitions placed larger (154.5 by 85.9 um
and 40.6 by 174.2 um), and the top is re-derived from them.
