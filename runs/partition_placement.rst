First placement of the partitions
=================================

Both partitions were synthesized, floorplanned and placed by the project's
flow from the RTL of "Give each slice nine scan chains, 52 in all", at 4
threads. Timing is at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsv_slc``
     - ``rsv_sch``
   * - cells after synthesis
     - 32,104 (8,424 flops)
     - 23,420 (4,234 flops)
   * - cells placed, taps aside
     - 32,893 (1,888 taps)
     - 23,873 (1,593 taps)
   * - spare cells
     - 702
     - 507
   * - SLVT share
     - 7.2%
     - 3.4%
   * - die (um)
     - 154.548 x 85.86
     - 40.608 x 174.15
   * - placed utilization (final target)
     - 47.8% (52%)
     - 52.0% (56%)
   * - setup WNS / TNS
     - 0 / 0 (worst endpoint +47 ps)
     - -36.3 / -5,382 ps
   * - global-route overflow
     - 0
     - 0
   * - scan chains
     - 9 of 936 flops
     - 8 of 529 to 530 flops

The partitions came out larger than the plan's outlines (127 by 67 um and 33
by 172 um), because the slice maps to about 32,000 cells with scan flops
rather than 20,000. The cores were sized from the scan netlist plus 10% for
tree and repair growth, so the placed utilization sits below the final
targets, which are measured on the routed database.

The first slice placement used eight scan chains. The floorplan check
stopped it::

    FAIL chain 0: 1056 flops, over 1000

Nine chains per slice now hold 936 flops each, and the top's scan ports grew
to 52 chains.

SCH's worst paths run from ``req_ready[n]`` through about 300 ps of logic into
the request-queue entries. The 36 ps are within the 5% allowed at placement,
and the path is the first candidate for an RTL change if repair after the
tree does not close it.

Not checked here: timing after the clock tree, hold, routing.
