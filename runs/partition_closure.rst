Partitions rebuilt with chains by clock leaf, and the timing ECO
================================================================

Both partitions were built again from synthesis with the chain reorder,
the scan-enable trees and the spares of commit ``2707aa3``
(``route-slc-4`` at 8 threads, ``route-sch-3`` at 4). An identical earlier
attempt of each had been stopped in detailed routing when its session
ended, and its figures up to global routing were the same.

.. list-table::
   :header-rows: 1

   * - Figure, final database
     - ``route-slc-3`` (before)
     - ``route-slc-4``
     - ``route-sch-2`` (before)
     - ``route-sch-3``
   * - placed cells
     - 45,015
     - 35,957
     - 27,371
     - 26,403
   * - hold buffers
     - 9,854
     - 687 (1.9%)
     - 3,060
     - 2,002 (7.6%)
   * - utilization (``make targets``)
     - 57.4%
     - 52.3%
     - 58.0%
     - 57.0%
   * - spares
     - 1.59%
     - 2.17%
     - 1.85%
     - 2.12%
   * - setup at SS, flow's extraction
     - +29.2 ps
     - +14.9 ps
     - +11.6 ps
     - -5.7 ps, +0.5 ps after the ECO
   * - router violations
     - 0
     - 0
     - 0
     - 0

Both detailed routes ended with no violation (slice 6,146 s for the whole
flow, SCH 5,170 s). ``make targets`` and ``make scan`` pass at both levels:
nine slice chains of 935 and 936 flops and eight SCH chains of 529 and 530
shift without a mismatch.

SCH's setup miss after routing
------------------------------

SCH came out of detailed routing at -5.7 ps, against +13.7 ps at global
routing. The worst path is an input::

    612.95  873.29 v input external delay        (req_ready[3], 65% budget)
     29.42  958.21 v place2785/Y (BUFx24_ASAP7_75t_SL)   120 loads, 77 fF
     69.48 1027.69 v _38137_/A3 (AO32x1_ASAP7_75t_SL)    210 ps of slew
     -5.74 slack (VIOLATED)

The net from ``place2785`` to the request queues' entries gained about 20 ps
in detailed routing. The fix is an ECO on the routed database,
``flow/eco/route_eco.tcl``, which the flow's fill step runs. It swaps cells
on every path under 4 ps of setup to their SLVT twins, which share
footprint and pins, so no wire changes::

    [INFO FLW-0970] routed database: setup -5.7 ps
    [INFO FLW-0971] round 0: 4 paths under 4.0 ps, 8 cells to SLVT
    [INFO FLW-0972] timing ECO: 8 cells to SLVT for setup and 1 for slew, setup 0.5 ps (was -5.7), hold 6.8 ps

The resizer was tried first and failed on the routed database in two ways:
without global routes its first resize crashed in the router's callbacks
(``GRouteDbCbk::instItermsDirty``), and with ``global_route
-start_incremental`` it stopped on RSZ-0074 for the nets that it changed.

Sign-off
--------

The first sign-off of the new SCH (``signoff-sch-5``, stopped) failed
routing with 6,536 Min_Area faults on M2 and 1,609 corner-spacing faults on
M3. The ECO had run ``extract_parasitics`` in the session whose database the
fill step writes, and extraction drops the router's patches. The ECO now
extracts from a copy in a session of its own, and routing passes.

``signoff-sch-6`` and ``signoff-sch-7`` then failed only on design-rule slew
at FF: a ``BUFx10`` that drives 72 loads reached 0.324 ns at the far loads
against the library's 0.32 ns, and 0.3215 ns after the ECO moved it to SLVT.
The flow's own extraction reads about 20 ps less on that net (303.6 ps),
so neither its repair before routing nor the ECO's 10% margin caught it.
Every other check of ``signoff-sch-7`` passes, among them setup and hold at
every corner and mode, LVS, routing, equivalence, the grid and coverage.

The slice's sign-off (``signoff-slc-3``) ends in SIGNOFF PASS, with 27
checks passed and the rest not applicable. The final figures of both
levels, from sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-slc-3``
     - ``signoff-sch-7``
   * - setup at SS
     - +8.2 ps
     - +2.8 ps
   * - hold at FF
     - +4.0 ps
     - +5.3 ps
   * - clock latency, skew, slew
     - 293 ps, 45.6 ps, 31.5 ps
     - 240 ps, 26.8 ps, 27.7 ps
   * - port-register skew
     - 26.5 ps
     - 16.7 ps
   * - static IR drop
     - 0.69%
     - 0.40%
   * - utilization (sign-off's count)
     - 52.7%
     - 57.7%
   * - verdict
     - SIGNOFF PASS
     - FAIL on slew only, open in ``signoff/pending``

Not done
--------

- SCH's slew miss needs a stronger driver or a split net, which the ECO
  can't make without new wires. A slew margin for SCH's repair before
  routing is the next step, and it means a new SCH run.
- SCH keeps 2,002 hold buffers. Most sit on its inputs, whose minimum delay
  of 0 at the registers' mean meets the 5% derate on both clock paths in
  full (about 25 ps at FF), since OpenSTA gives no common-path credit
  against the reference register.
