Top on the regional clock tree: route-top-5
===========================================

``route-top-5`` builds the top from synthesis on views of ``route-slc-4``
and ``route-sch-4``, at 8 threads, with the regional clock tree, the
corridor repeaters and the balance again after global routing
(``runs/top_clock_regions.rst``). The first pass stopped on ``EST-0104``
in the step after global routing. That step was fixed (a placement
estimate ahead of the repair) before the run went on from global routing,
so every stage ran with the files of the commit that this record lands
with.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree (placement parasitics)
     - setup -19.5 ps, hold -4.3 ps; taps within 12.3 ps after their pads
   * - global routing (global-route parasitics)
     - no overflow; after the balance and repair, setup +7.9 ps and hold
       +6.1 ps; 30 minutes
   * - detailed routing
     - 8,689, 1,360, 746, 28, 13 and 0 violations in six iterations;
       96 minutes
   * - timing ECO (flow's extraction)
     - 15 cells to SLVT, setup -6.7 ps (was -30.1 ps), hold -54.7 ps

``route-top-4`` had read -272.95 ps of setup and -232.94 ps of hold at
global routing, and -405.2 ps and -304.8 ps after its ECO.

The final step's netlist first lost 43 scan ports. The corridor step had
left ``scan_in[9]`` and 42 more ports on nets of other names (the placer's
and the repeaters'), and ``write_verilog`` drops a port whose net has
another name, although the database connects it. Sign-off's RTL comparison
then failed on 25 slice scan inputs, and the scan trace found 25 chains
without a path::

    fail macros: 25 of 4966 macro inputs differ from the RTL: u_slc3/scan_in[0], ...
    FAIL chain 9 ends after 0 flops at rsv_top.scan_in[9], which reaches no scan input or output

The top's final-report hook now gives each port's net the port's name
before the netlist is written, and the final step was run again on the
same routed database.

Sign-off
--------

Sign-off ran the checks that this build can inform, with ``--only``
(``signoff-top-3``): design, RTL comparison, grid, IR, routing,
parasitics, slack, clocks, electrical and levels::

    SIGNOFF FAIL rsv_top (not signed off): 5 passed; failed: levels; open: ir, slack, clocks, electrical; ...
    fail pending/*: nothing fails under the pending row rsv_top:levels:*: remove the row

The levels check failed only on its stale pending row, since both
partitions' own reports now read PASS, and the row is gone.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-2`` (``route-top-4``)
     - ``signoff-top-3`` (``route-top-5``)
   * - setup at SS
     - -230.9 ps
     - +2.0 ps
   * - hold at FF
     - -140.5 ps (886 endpoints)
     - -6.8 ps (50 endpoints, ``l2_3_ret_tag[13]`` into its landing register)
   * - port-register skew at SS
     - 133.7 ps (553 registers over)
     - 71.1 ps (20 registers over, landing registers of port 0)
   * - clock slew at TT
     - 126.3 ps
     - 133.8 ps at 57 landing-register pins of port 0
   * - design-rule slew at SS
     - 0.575 ns (scan enable tree)
     - 0.416 ns (145 pins, worst ``place8612/Y``)
   * - capacitance
     - 99 fF on 11 pins
     - 93.3 fF on 1 pin
   * - static IR drop, VDD / VSS
     - 2.09% / 3.18%
     - 2.09% / 3.18%
   * - RTL comparison, routing, grid, parasitics, levels
     - RTL, routing and grid pass
     - all pass
   * - hold cells (own count)
     - 3,346
     - 2,969 (12.6%)
   * - placed cells
     - 24,409
     - 23,511

What is left is concentrated on the L2 landing registers (port 0's clock
arrives up to 71 ps early with slow edges, and port 3's tag registers miss
hold) and on the static drop, whose worst node on both rails is each
slice's own supply node at its centre. The landing branches were not
looked into further in this run. The sign-off
analysis feeds a slice's 34.8 mW into its M6 supply pins at the point
nearest the instance's centre, and that current runs 3.8 and 7.0 um along
the pins to the nearest M7 straps::

    M6 118.7460 48.2490 -> M6 122.5800 48.2490   2.274e-03 A
    M6 118.7460 42.8490 -> M6 122.5800 42.8490   1.945e-03 A

M7 straps over the partitions at half the pitch would halve that run. The
worst of the 145 slew misses lie on the landing data nets that run to three
or four slices along the column's west edge, for example ``place8612``, a
``BUFx3`` that drives three slice pins over 234 um. The corridor repeaters
cover two-pin nets only.

The project's own checks on the same databases: the targets pass
(``targets-rsv_top``: outline 1.482, channels 8.0 and 11.9 um, SLVT 9.3% at
the top and 6.9% in all, spares 2.10%), and the scan shift passes through
all 52 chains (467 to 936 flops) of the top with the partitions' netlists.
Flat timing across the hierarchy (``scripts/flat_timing``, with
``route-slc-4`` and ``route-sch-4``) fails by much less than before::

    FAIL setup/func/SS: WNS -39.43 ps, TNS -903.05 ps, 144 violating endpoints
    FAIL hold/func/FF: WNS -3.61 ps, TNS -5.41 ps, 2 violating endpoints
    FAIL hold/shift/FF: WNS -3.61 ps, TNS -3.61 ps, 1 violating endpoints

The worst setup path runs from port 0's landing valid register into the
clock-gate enables of ``u_slc0``'s first lane, and the worst hold paths
from the L2 return inputs into port 3's landing registers. On
``route-top-4`` flat timing read -372.4 ps and -144.2 ps.

Full sign-off
-------------

A full sign-off run on the same databases (``signoff-top-4``, ``-j 6``,
about two hours, 97 minutes of it in DRC) passed every check outside the
four open ones::

    PASS  lvs          7 of 7 items passed, 1988 s
    PASS  mutants      2 of 2 items passed, 2913 s
    PASS  drc          3 of 3 items passed, 5805 s
    SIGNOFF FAIL rsv_top (not signed off): 25 passed; failed: record; open: ir, slack, clocks, electrical; ...

DRC, LVS, the RTL and gate-level benches, mutants, coverage, equivalence,
power, placement, macros, constraints and exceptions pass. ``record``
failed because ``runs/signoff.csv`` still held ``route-top-4``'s figures,
since no run of this build was made with ``--record``.
