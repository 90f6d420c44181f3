Top grid sized on the partitions' supply nodes
==============================================

``signoff-top-3`` read the top's static drop on ``route-top-5`` at 2.09% on
VDD and 3.18% on VSS against 1.75%. Every worst node was a slice's own
supply node::

    u_slc3,VSS,M1,118.7460,45.5490,0.022230
    u_slc3,VDD,M1,118.7460,45.9330,0.685380

Cause
-----

Sign-off feeds a partition's current into each of its 16 M6 supply pins per
rail at the point nearest the partition's centre, about 3 mA a pin for a
slice. The nearest VSS strap on M7 was 3.8 um away along a 0.288 um pin,
about 5 ohm, which by itself accounts for 11 mV of the 22 mV::

    M6,118.7460,48.2490,M6,122.5800,48.2490,2.274e-03
    M6,118.7460,42.8490,M6,122.5800,42.8490,1.945e-03

The rest is the mesh between the column's middle and the bumps. The middle
of the slice column lies 19 um from the nearest column of VSS bumps and
6 um from VDD's, and M8, the only layer above the partitions that carries
current across, had 40% of its area in straps.

A second, smaller cause was ``ROW_0`` at the core's foot. The column's foot
leaves one row between the core edge and the slices' halo, and no strap of
the grid reached it, so 30 cells at x = 100 to 130 um read 2.07% on VSS
through 80 um of rail.

Trials
------

Each trial laid the top's grid again on ``route-top-5``'s routed database
(the supply nets' wires and pins removed, ``pdn.tcl`` sourced, ``pdngen``)
and ran sign-off's drop analysis alone on it (``--only ir``). Signal routing
was left as it was, so these databases were judged for drop only.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Grid
     - VDD
     - VSS
   * - as routed (``signoff-top-3``)
     - 2.09%
     - 3.18%
   * - M7 every 5.4 um a net east of the strip
     - 1.69%
     - 2.45%
   * - and M8 2 um at 5 um pitch
     - 1.29%
     - 1.76%
   * - M7 0.8 um at 5.4 um, M8 2 um at 6 um, M9 1.77 um at 50/9 um
     - 1.25%
     - 1.80%
   * - and the M7 pattern phased so that a VSS strap runs over the middle of
       the slice column
     - 1.52%
     - 1.26%
   * - and M7 0.6 um wide instead of 0.8 um (after ``signoff-top-5-drc``)
     - 1.65%
     - 1.32%

The second trial's M8 left 0.5 um between straps, where the rule deck wants
1 um next to metal over 1 um wide (M8.S.8), so it was not used. M8 and M9
both have the deck's 2 um maximum width. The bumps land on M9, and a strap of
each rail must run through every bump centre, which with the rails' bumps
25 um apart allows pair pitches of 50/(2k+1) um only.

Fix
---

``flow/rsv_top/pdn.tcl`` keeps the strip's M7 at 10.8 um and lays the last
trial's grid east of it. ``route-top-6`` was built with the 0.8 um M7
straps, which the rule deck's maximum M7 width of 0.64 um (M7.W.2) rejects,
so the grid now lays 0.6 um straps, the last row of the table. ``flow/rsv_top/partitions.tcl`` cuts ``ROW_0``
under the slice column before the tap cells are placed. These go into
``route-top-6``. Its own sign-off run gives the figures that count, since the
trials kept ``route-top-5``'s cells and wires.
