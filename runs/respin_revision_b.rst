Revision B respin of the slice and SCH
======================================

Revision B is the metal-only respin of both partitions on their final
revision A databases, ``route-slc-4`` for the slice and ``route-sch-4`` for
SCH. ``make respin-rsv_slc`` (run ``respin-slc-7``) and ``make
respin-rsv_sch`` (run ``respin-sch-4``) now complete, at 2 threads each and
side by side. Neither base folder was written. The respin itself is
described in the run record "Revision B respin trial". This record covers
the spacing misses next to held nets, which stopped ``respin-slc-6``, and
the sign-off of both partitions.

Spacing misses next to held nets
--------------------------------

The routing session holds every net whose pins did not change as a special
net and routes the changed nets alone. Once every net was plain again, the
respin's design-rule check found 16 misses next to respun nets in the slice
(``respin-slc-6``) and 14 in SCH (first attempt of ``respin-sch-3``), where
the router had reported none. Nearly all were ``Corner Spacing`` on M2 or M3
between a respun net and a held one::

    Corner Spacing: net:_03079_ net:_03898_: (71.8380, 48.6640) - (71.8560, 48.6670) on Layer M3
    Corner Spacing: net:_18448_ net:clknet_leaf_99_clk_regs: (35.6580, 53.7890) - (35.6760, 53.7920) on Layer M3

In the first of these the two wires lie on neighbouring M3 tracks, 18 nm
apart, and the respun wire ends less than 20 nm before the held wire
starts. The kit's ``LEF58_CORNERSPACING`` asks for 20 nm from a convex
corner, so the two line ends sit too close corner to corner.

We ran the router's check (``drt::check_drc``) on one box of the slice
(70 to 98 um by 47 to 72 um) of the same routing twice. With the held nets
still special it found nothing. With them plain again it found the 9 corner
misses of ``respin-slc-6`` that lie in that box. The router, and its check,
keep no corner spacing to the shapes of special nets, and the end-of-line
misses next to held nets (outside that box) point the same way. The
misses are not a property of the base either: the same check over the whole
respun region of revision A gives 2 corner misses among 51 findings, 47 of
them within a single net.

The keep-outs of ``respin-slc-6`` could not cure this. Every attempt routed
all 63 changed nets again from scratch, so a miss that a keep-out removed
came back elsewhere, and the keep-out, a marker box grown by 10 nm, covered
the held net's line end and often the access points of the respun pin as
well. The second attempt left a short between two patch nets next to such a
keep-out.

Fix
---

Each attempt now starts from the routing of the one before. Every net that
came out clean is held, including the respun nets, and both nets of each
miss are ripped and routed again, as are the nets of any violation that the
router leaves. The held neighbour is then a plain net in that attempt, so
the router sees the rule between the two. The pins of a neighbour whose
pins did not change get their revision A VIA12 as their only access point,
so its M1 comes back as it was. ``make`` runs up to 10 attempts (6 in these
two runs), with up to 20 router iterations in each.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Slice nets routed
     - Slice misses after
     - SCH nets routed
     - SCH misses after
   * - 1
     - 63 (the changed nets)
     - 16
     - 71 (the changed nets)
     - 14
   * - 2
     - 22
     - 5
     - 23
     - 8
   * - 3
     - 9
     - 0
     - 8
     - 3
   * - 4
     - 
     - 
     - 5
     - 1
   * - 5
     - 
     - 
     - 2
     - 0

The router ended every attempt with 0 violations (slice: 7, 3 and 2
iterations; SCH: 6, 4, 3, 4 and 5). In all, 79 slice nets and 92 SCH nets
were routed again, 16 and 21 of them neighbours whose pins did not change.
The last check of each partition read::

    [INFO FLW-0998] respun region (55.024 19.33) to (116.912 73.01) um in 30 tiles: 0 design rule violations on respun nets, 119 among held nets alone; 0 router violations; 0 antenna violations; 0 nets to route again
    [INFO FLW-0998] respun region (25.432 29.59) to (40.608 90.02) um in 12 tiles: 0 design rule violations on respun nets, 43 among held nets alone; 0 router violations; 0 antenna violations; 0 nets to route again

The misses among held nets alone are revision A's, since those wires are
attached again unchanged. The slice's count grew with the region, which
the long neighbours (``u_resolve.word_q[18]`` and ``[39]``) widened.

Base layers and scan
--------------------

The V1 check and the base-layer XOR pass on both partitions::

    slice  VIA12: 110626 in the base, 110667 after the respin
           new VIA12: 98 inside M1, 0 outside
           removed VIA12: 57 inside M1, 0 outside
    SCH    VIA12: 81102 in the base, 81143 after the respin
           new VIA12: 127 inside M1, 0 outside
           removed VIA12: 86 inside M1, 0 outside

    slice  19/0    M1 drawing             882427     882468        0
    SCH    19/0    M1 drawing             573500     573541        0
           PASS base XOR: 19 layers equal

The scan shift simulation passes through revision B's chains. The slice
keeps 9 chains of 935 to 936 flops (8,420). SCH has 8 chains of 529 to 533
flops (4,238, revision A's 4,234 and the 4 spare flops that the patch
uses), chain 4 being the longest.

Sign-off's frozen check
-----------------------

The check counts a VIA12 at a place where revision A had none as an M1
change of its net, even when its M1 enclosure lies inside the pin's own M1
and the M1 mask does not change. A spare output has no via in revision A,
so no respin that uses a spare gate can pass ``layer/M1`` as it stands.
The revision B configurations now list in ``frozen.except`` the nets whose
pins the respin changes and on which the check finds such a via, with that
reason. Every other net, the rerouted neighbours among them, stays frozen
on V0 and M1. The excepted nets are covered by the V1 check, which fails
on any VIA12 whose enclosure leaves the cells' M1, and by the base-layer
XOR. We kept M1 in the frozen layers rather than dropping it, so that
sign-off still sees a disturbed held net.

The check fails on a listed name that matches no change, so the list holds
exactly the nets that it reports: 58 changes on the ``eco_*`` and
``spare_*_low`` nets and 10 named nets in the slice, and 64 on the same
groups and 14 named nets in SCH. Changed nets on which every via stays in
place are not listed. The list must be read again after any new respin,
since another route can put a new via on another net.

Timing at the changed logic
---------------------------

``respin-timing`` times the flow's extraction, one corner a session, in the
functional mode.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - revision A
     - revision B
   * - slice UNORM averaging, setup SS (``respin-slc-7``)
     - 67.8
     - 38.0
   * - slice written alpha bits, setup SS
     - 237.7
     - 113.8
   * - slice written alpha bits, hold FF
     - 16.1
     - 47.3
   * - SCH pick unit, setup SS (``respin-sch-4``)
     - 38.1
     - 36.9
   * - SCH blocked-channel mask, setup SS
     - 96.3
     - 40.7
   * - SCH pick unit, hold FF
     - 0.7
     - 0.7
   * - SCH spare flops, setup SS / hold FF
     - -
     - 739.3 / 30.3

The flow's final report gives 16.68 ps of worst setup and 3.44 ps of worst
hold for the slice's revision B (14.86 and 2.47 ps in revision A), and
18.17 and 7.48 ps for SCH in both revisions.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - slice ``respin-slc-6``
     - slice ``respin-slc-7``
     - SCH ``respin-sch-4``
   * - ``make respin-...``
     - did not complete
     - completes, 61 min
     - completes, 47 min
   * - router violations, last attempt
     - 9 when stopped (third attempt)
     - 0
     - 0
   * - misses next to respun nets
     - 16 (first attempt)
     - 0
     - 0
   * - V1 check
     - passes (first attempt)
     - passes
     - passes
   * - base-layer XOR
     - passes (first attempt)
     - passes
     - passes
   * - ``frozen``
     - fails, 57 changes on M1
     - passes, 58 changes excepted
     - passes, 64 changes excepted
   * - scan shift
     - passes
     - passes
     - passes
   * - router time at 2 threads
     - 7 to 10 min an attempt at 3 threads
     - 21 min in 3 attempts
     - 21 min in 5 attempts

Sign-off
--------

Both partitions were run through the whole sign-off at 2 threads each
(``signoff-slc-b-1`` and ``signoff-sch-b-1``), against their patched RTL
synthesized with the flow's settings (``make revision-b-synth-rsv_slc`` and
``-rsv_sch``). Every check passes except ``record``, which cannot run
because ``runs/signoff.csv`` has no rows for revision B yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rsv_slc_b: run once with --record, and commit it
    SIGNOFF FAIL rsv_slc_b (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rsv_sch_b (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

Neither revision B is signed off until a run with ``--record`` writes
those rows. The main figures of these runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice, ``signoff-slc-b-1``
     - SCH, ``signoff-sch-b-1``
   * - setup slack, worst corner (ps)
     - 9.4
     - 17.4
   * - hold slack, worst corner (ps)
     - 5.0
     - 4.3
   * - registers proved equal to the synthesized netlist
     - 8,420 of 8,420
     - 4,238 of 4,238
   * - ``frozen``, changes excepted on M1
     - 58
     - 64
   * - nets rerouted, as ``frozen`` counts them
     - 77
     - 91
   * - DRC violations (deck), router violations
     - 0, 0
     - 0, 0
   * - static IR drop (%)
     - 0.69
     - 0.52
   * - power on the workload (mW)
     - 34.86
     - 11.84
   * - mutants caught (%)
     - 86.7
     - 90.0
   * - revision B goal
     - 465 and 493 alpha halves at 4 and 8 samples
     - closest writes of one channel 4 cycles apart

Sign-off's DRC deck ran on 36 of each die's 144 windows, as it does for
revision A. We did not check which windows those were, so the respun region
rests on the router's own check above, which covers it whole.

Not run
-------

The ``record`` rows of revision B were not written, so neither partition
has SIGNOFF PASS yet. The top's revision B (``make respin-rsv_top``) was
not streamed again with these partitions, and its sign-off, flat timing
across it and its scan shift were not run.

The respin's own check failed on real misses in every attempt but the
last. Every attempt ended with 0 router violations, so its branch for
violations that the router leaves was tried on SCH's final routing with a
made-up router report of one short between ``eco__24_`` and ``net2953``.
It failed and named both nets for the next attempt::

    [INFO FLW-0998] respun region (25.432 29.59) to (40.608 90.02) um in 12 tiles: 0 design rule violations on respun nets, 43 among held nets alone; 1 router violations; 0 antenna violations; 2 nets to route again
    [ERROR FLW-0999] the respun routing breaks 0 design rules, 1 router rules and 0 antenna rules

Top level
---------

``make respin-rsv_top`` (run ``respin-top-2``) wrote the top's revision B
GDS from ``route-top-6`` with the respun partitions merged in. The
project's XOR of the two top-level GDS through M1 is empty::

    19/0    M1 drawing           15087737   15088352        0
    compared 19 layers in 174.6 s
    PASS base XOR: 19 layers equal

A sign-off run of the top's revision B on views of the respun partitions
(``signoff-top-b-1``, with ``--only``) passes design, grid, parasitics,
corners, routing and clocks, and reads the same setup and slew misses as
revision A (``runs/top_route_6.rst``) with hold at -3.0 ps on 7 endpoints
(-1.4 ps on 5 in revision A). Two checks could not run::

    error run: frozen.start is the final layout itself
    error run: macro.report: there is no file build/signoff/rsv_slc_b/report.json

The top's own database is the same in both revisions, since only the
partitions inside change, so the frozen comparison refuses it. The drop
analysis wants the partitions' revision B reports at sign-off's default
folder, and the partitions' runs wrote theirs elsewhere. The top's
revision B was not run through the other checks, flat timing or the scan
shift.

Top level, on route-top-7
-------------------------

The respins were run again on the rebuilt partitions (``respin-slc-8`` on
``route-slc-5``, ``respin-sch-5`` on ``route-sch-5``), both with 0 router
violations, and both revision B runs read SIGNOFF PASS (``signoff-slc-b-3``,
``signoff-sch-b-3``, with ``--record``).

The top's revision B database is no longer a copy of revision A's, which
sign-off's frozen check refused as the final layout itself. ``make
respin-rsv_top`` now reads revision A's routed DEF onto the abstracts of the
respun partitions and writes a database of its own
(``eco/flow/top_revb.tcl``), then streams the GDS with the respun
partitions' GDS merged in (``respin-top-3``, on ``route-top-7``)::

    [INFO FLW-1011] top revision B: 136546 instances, 26703 nets from 6_final.def
    compared 19 layers in 87.7 s
    PASS base XOR: 19 layers equal

Sign-off of the top's revision B (``signoff-top-b-2``, with ``--record``)
passed 29 checks, the frozen comparison with revision A (26 items: no
change to ports, netlist, clock tree, placement, base layers, pins, pin
order or outline), DRC, LVS, IR (1.65% / 1.32%), the levels check on both
partitions' revision B reports, the benches (the eligibility and rounding
targets among them), mutants and coverage among them. It failed ``slack``
only: hold -5.3 ps at FF on 9 endpoints, the landed bits into ``u_slc2``'s
return pins that miss by -3.7 ps in revision A, where the respun slice's
view asks 1.5 ps more hold time (165.3 against 163.8 ps at
``u_slc2/ret_data[816]``). The pending row for it was written after that
run, so its verdict reads SIGNOFF FAIL rather than OPEN.

On ``route-top-10``, the top's database from then on, ``make
respin-rsv_top`` (``respin-top-4``) wrote 140,584 instances and 30,132 nets
from revision A's DEF, and the base XOR of the two GDS through M1 is empty
again. Its sign-off (``signoff-top-b-3``, with ``--record``) read SIGNOFF
OPEN: 28 checks pass, frozen (every item unchanged), levels, DRC, LVS and
IR (1.65% / 1.32%) among them, and ``slack`` (setup -0.1 ps, hold -9.3 ps
on 18 endpoints) and ``electrical`` (the 13 scan-enable pins) stay open as
in revision A.

