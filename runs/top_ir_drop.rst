Top's static IR drop: rails cut off at the partitions' halo
============================================================

``signoff-top-1`` measured the top's static drop on the routed database of
``route-top-3``::

    fail drop/VDD: 3.7687 % (at most 1.75), 26.4 mV at place9298 (39.15, 194.67)
    fail drop/VSS: 15.089 % (at most 1.75), 106 mV at clkbuf_leaf_97_clk_regs (127.17, 185.22)

Of the 264 VSS nodes over 1.75%, 200 lie on one row, ``y = 185.22``, from
x = 39.8 to 196.6 um. The VDD nodes over the limit lie at the strip's east
edge (x = 30 to 39.4 um), most of them beside ``u_slc1``.

Cause
-----

The row at 185.22 um is the first row of the channel between ``u_slc2`` and
``u_slc1``. Its VSS rail starts 0.016 um above the partitions' halo of 2 um,
where the top's grid also stopped. The M5 stubs of the channel began at
185.737 um, since pdngen drops a via stack whose enclosure would cross the
halo. The database shows the rail's connections to M5 along its whole
length::

    VSS wire M2 1.080 185.211 205.902 185.229
    VSS via VIA23_1_3_36_36 1.330 ... 39.130 185.206   (strip, 8 stacks)
    VSS via VIA23_1_3_36_36 201.130 185.206           (east of the slices)

So the rail, 0.018 um of M1 and M2, carried the supply of a whole channel
row over 162 um, and the clock buffer in the middle of it sat about 75 um
from the nearest via. The same gap left the strip's last VDD strap at
x = 33.9 um, since the strap at 39.31 um did not fit before the halo at
39.47 um.

Fix
---

``flow/rsv_top/pdn.tcl`` now builds the lower grid for the cells at the
partitions' edges:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top's grid stops 1.7 um from each partition, 0.3 um inside the
       row halo.
     - Every rail of a channel and of the strip gets its via stack to M5,
       and the strip's east edge keeps its last M5 strap.
   * - A VSS and a VDD strap on M7 run 2.2 and 0.8 um inside the strip's
       east edge.
     - The regular M7 pitch left the strip's east edge 8.7 um from a VDD
       strap on M7, reached over M6 only.
   * - Each channel between stacked partitions gets a second M6 pair, half
       a pitch from the regular one, where it fits.
     - The regular pair sits beside one partition in the channel between
       ``u_slc2`` and ``u_slc1``, and the rows at the far side were fed over
       3 um of M5.
   * - M8 and M9 straps are 2.0 um wide instead of 1.6.
     - The strip's busiest rows were about 5 mV down at the west edge of
       the die, before their own grid.

Trials
------

Each trial rebuilt the grid with the changed script on a copy of the routed
database (``6_final.odb`` of ``route-top-3`` with its supply wires removed,
then ``pdngen``), and ran sign-off's ``--only ir`` on that copy with the
top's configuration and the same workload power. Rebuilding with the
script of ``route-top-3`` gave 49,543 VDD and 52,489 VSS shapes against
49,565 and 52,509 in the routed database. In the last trial's run,
sign-off's grid sessions found every shape of VDD and VSS connected
(``PSM-0040``).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst point
   * - ``route-top-3`` (``signoff-top-1``)
     - 3.77%
     - 15.09%
     - VSS, clock buffer in the channel (127.17, 185.22)
   * - halo of 1.7 um
     - 2.37%
     - 1.71%
     - VDD, strip east edge (38.53, 199.53)
   * - and the M7 pair at the strip's edge
     - 1.97%
     - 1.51%
     - VDD, channel mouth (41.23, 188.73)
   * - and the second M6 pair in channels
     - 1.75% (12.3 mV)
     - 1.49%
     - VDD, strip (36.40, 193.59), 0.002% over
   * - and M8 and M9 at 2.0 um
     - 1.60% (11.2 mV)
     - 1.34% (9.4 mV)
     - VDD, strip (36.40, 193.59)

The partitions' own drops (0.70% in the slice, ``signoff-slc-2``, and 0.41%
in SCH, ``signoff-sch-3``) add to these. ``scripts/targets/ir_sum.py`` adds
each rail's worst drop at the top to the worst partition's, against 2.5%.
On the last trial, with ``signoff-slc-2`` and ``signoff-sch-3``::

    rail    top (%)  partition (%) worst in    sum (%) limit (%)
    VDD       1.595          0.696 rsv_slc       2.291      2.50
    VSS       1.340          0.548 rsv_slc       1.888      2.50
    ir_sum: PASS

On ``signoff-top-1`` it fails with 4.464% on VDD and 15.637% on VSS. Its
test, ``tests/targets/run_ir_sum_bad_inputs.sh``, runs it on reports that it
writes itself: one set that sums to 2.49% and passes, and eight broken ones
(over the limit, a rail missing on either side, a check that did not run, an
unparsed figure, a cut or absent file, and swapped levels), each of which
must fail for its own reason.

Sign-off's run on the last trial also failed its pending item, because
nothing fails any longer under ``rsv_top:ir:*``. That row goes once a flow
run with this grid confirms the figures.

Not checked
-----------

The trials changed only the supply wires. Signal routing was not redone, so
the routing, DRC and LVS checks were not run on them. The shorter halo
brings M5 and M6 straps 0.3 um closer to the partitions' edge pins, the edge
straps take two M7 tracks of the strip, and 2.0 um straps on M8 and M9 have
not been through the DRC deck before, so a full flow run and sign-off must
confirm the grid. The M9 pins of the first three trials kept the 1.6 um
width of the routed database, and the last trial replaced them. The rebuild
with the old script was compared by its shapes only, and its drop was not
measured.
