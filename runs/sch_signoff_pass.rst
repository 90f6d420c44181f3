SCH signed off
==============

SCH was rebuilt from its RTL with the fixes of
``sch_fixes_after_signoff.rst`` (run ``route-sch-2``, 5 threads) and routed
with no router violation in seven iterations::

    [INFO DRT-0199]   Number of violations = 7458.
    [INFO DRT-0199]   Number of violations = 840.
    [INFO DRT-0199]   Number of violations = 390.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

A first sign-off attempt stopped at netlist reading, because the
scan-enable tree had named a buffer and its output net alike. The final
report's hook now renames such nets (223 of them), and the final report and
GDS were written again from the routed database. The next run
(``signoff-sch-2``) passed every check and failed only on the four pending
rows that no longer had anything under them. With the rows removed, the whole run
(``signoff-sch-3``, 3 threads, about 34 minutes) gave::

    SIGNOFF PASS rsv_sch: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-sch-1``
     - ``signoff-sch-3``
   * - setup slack at SS, func
     - -7.1 ps
     - +11.1 ps
   * - hold slack at FF, func
     - met
     - +2.6 ps
   * - setup slack at SS, shift
     - met
     - +1,378.6 ps
   * - clock skew / latency at SS
     - -
     - 26.4 / 239.9 ps
   * - IR drop
     - -
     - 2.9 mV (0.41%, limit 0.75%)
   * - DRC / router violations
     - 0 / 0
     - 0 / 0
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - placed cells / synthesized cells
     - -
     - 27,371 / 23,360
   * - utilization (sign-off's figure)
     - -
     - 58.7%

The synthesized netlist grew from 18,162 to 23,360 cells, mostly from the
request queues, which now prepare both outcomes of a pop, and the size check
still passes. Utilization is above the plan's 56% (58.0% by
``scripts/targets``, which leaves out fill, decap and taps; 58.7% by
sign-off's count), so the next SCH floorplan needs about 4% more core area,
or fewer hold buffers. Not run on this database: the flat timing, which
needs the routed slice and top.
