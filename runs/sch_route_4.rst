SCH rebuilt for design-rule slew: route-sch-4
=============================================

``signoff-sch-7`` failed SCH on one check: design-rule slew at FF on 10
loads of ``place2840``, a ``BUFx10`` net of 72 loads, at 0.3215 ns against
the library's 0.32 ns. The flow's own extraction read that net about 20 ps
lower, so neither the repair before routing nor the timing ECO's swap to
SLVT saw it.

Change
------

- Design-rule repair keeps a tenth below the slew limit (``SLEW_MARGIN =
  10`` in ``flow/rsv_sch/config.mk``).
- The spare groups for revision B sit at the blocked-channel mask and the
  last-pick registers (6 and 3 groups) instead of the middle of the whole
  pick unit, which lay 28 um away (``runs/respin_trial.rst``).
- The flow runs at 8 threads, the count that the Makefile now pins for
  every level (``route-sch-3`` ran at 4).

The run took 59 minutes from synthesis to GDS, 35 of them in detailed
routing, which ended with no violation. The ECO still found the same net
close to the limit and swapped its driver to SLVT::

    [INFO FLW-0973] place2840 drives net2839 at 295.7 ps of slew, now BUFx10_ASAP7_75t_SL
    [INFO FLW-0972] timing ECO: 0 cells to SLVT for setup and 1 for slew, setup 18.2 ps (was 18.2), hold 7.5 ps

Sign-off
--------

``signoff-sch-8`` passed every check but ``electrical``, which failed only
because ``signoff/pending`` still held the slew row. With the row removed,
``signoff-sch-9`` gave::

    SIGNOFF PASS rsv_sch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-sch-3`` (``signoff-sch-7``)
     - ``route-sch-4`` (``signoff-sch-9``)
   * - verdict
     - FAIL (slew)
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +2.8 ps, +5.3 ps
     - +17.6 ps, +4.5 ps
   * - static IR drop
     - 0.40%
     - 0.52%
   * - placed cells, utilization (own count)
     - 26,403, 57.0%
     - 26,510, 57.1%
   * - hold cells (own count)
     - 2,002
     - 2,087 (7.9%)
   * - spares
     - 2.12%
     - 2.11%
   * - SLVT share
     - not read
     - 5.6%

The project's own checks on the same database pass: ``targets-rsv_sch``
(utilization 57.1% against 56% +/- 2, SLVT, spares and clock tree) and the
scan shift through all 8 chains (529 to 530 flops).

The hold cells stay at 7.9%, most of them on the input ports, whose
minimum delay of 0 at the registers' mean arrival meets the capture clock's
5% late derate. A larger minimum input delay would move that delay to the
top, but it changes the port budgets and SCH's utilization, so it was not
tried in this run.
