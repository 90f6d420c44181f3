Top placement on the partitions' placed views
=============================================

The top was placed through the Makefile on the die derived from the placed
partitions: 243.216 by 375.84 um (1.545 times as tall as wide), a west strip
of 30.024 um, slice channels of 8.028 um and an 11.916 um channel for the
write mux. The partitions' LEF and Liberty views were written from their
placed databases, one corner per session, so every figure here rests on
ideal partition clocks and placement wire estimates and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS
     - -47.9 ps / -4,742 ps
   * - global-route overflow after 10 passes, strip / die
     - 692 / 1,437
   * - overflow in the slice channels / write-mux channel
     - 9, 2, 0 / 49
   * - slice west edge
     - 1,096 pins on 85.86 um, 12.8 per um; 75% of every other M4 track, 64% on M6
   * - top's own cells
     - 18,518 (3,738 flops, 403 spares), taps aside
   * - all levels placed
     - 4 x 32,891 + 23,873 + 18,518 = 173,955 cells
   * - design utilization
     - 70% of the core

All 156 failing endpoints start at the ``cmd_*`` ports and run through about
ten gates of the command decoder into its response queue. Every other group
meets (L2 inputs +118 ps, write outputs +29 ps, register to register +235
ps, paths into the partitions +65 ps). The miss is 5.1% of the period, at the
edge of what placement allows. The fix is in the RTL: land ``cmd_valid`` and
``cmd_data`` in a register at the north edge and decode from it, with
``cmd_ready`` allowing for the packet in that register. It was not made in
this run.

The overflow gathers where the return trunk turns into the west pins of
``u_slc0`` and ``u_slc1`` (y from 175 to 300 um). A trial with 12 um slice
channels (die 243 by 388 um) gave -33.9 ps and an overflow of 647 in the
strip and 1,631 in the die, so wider channels do not help. A 50-pass global
route was stopped after 35 passes, so the final overflow is not known.

Not run: the top's clock tree and routing.
