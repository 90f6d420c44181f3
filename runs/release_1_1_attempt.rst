An attempt at release 1.1: make signoff on a clean clone of a3347ef
====================================================================

``make signoff`` started at 18:59 UTC on a clean clone of ``a3347ef``
(the bounded views, the view check, flat timing of revision B, the top's
ECO without margins, the fixed swap step and the bench case for mutant
93), on 15 cores beside the top trial ``route-top-15`` in another build.
It did not end as a release run. This record says what ran, what it gave
and why it stopped.

What happened
-------------

The top trial showed, during the run, that eight ``wr_credit`` inputs of
SCH kept up to -2.4 ps of hold after the ECO, because the ECO kept 30 ps
of setup under each delay cell (``view_bounds.rst``). The fix
(``a4fd203``, 20 ps kept) was pulled into the clone at 20:18, while its
top was in global placement, so that the top's ECO stage would read it.
Every file read before that point is the same in both commits, and the
ECO stage did run with the new file. But the ECO's content stamp had been
written from the old file when the top's flow started, so the next phase
of ``make signoff`` (revision B's top sign-off, 22:14) found the stamp
stale and deleted the top's routed results from the ECO stage on, as the
Makefile does when a stage's inputs change. Revision B's top sign-off then
stopped on its frozen check, which reads revision A's final database, and
the run was stopped at 22:15.

The lesson is plain: a clone under ``make signoff`` is never advanced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup at SS
     - Hold at FF
     - Notes
   * - ``rsv_slc`` (``route-slc-7``)
     - SIGNOFF PASS, 26 checks
     - +8.2 ps
     - +4.0 ps
     - equal to ``signoff-slc-5``
   * - ``rsv_sch`` (``route-sch-7``)
     - SIGNOFF PASS, 25 checks
     - +17.6 ps
     - +4.5 ps
     - equal to ``signoff-sch-11``
   * - ``rsv_slc`` revision B
     - SIGNOFF PASS, 28 checks
     - +9.4 ps
     - +5.0 ps
     - equal to ``clean-slc-b``
   * - ``rsv_sch`` revision B
     - SIGNOFF PASS, 27 checks
     - +17.4 ps
     - +4.3 ps
     - equal to ``clean-sch-b``
   * - ``rsv_top`` (``route-top-16``)
     - SIGNOFF PASS, 28 checks
     - +14.3 ps
     - +3.3 ps
     - port skew 45.0 ps, clock slew 35.1 ps, IR 1.65%, 187.6 mW
   * - ``rsv_top`` revision B
     - not judged
     - -
     - -
     - stopped on the missing revision A database

The slice and SCH came out of the same files as ``route-slc-6`` and
``route-sch-6`` and read the same figures. In the top's ECO
(``route-top-16``)::

    [INFO FLW-1052] taps: u_slc1 registers 22.5 ps after the top's, 1 of 9 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc2 registers 17.6 ps after the top's, 1 of 5 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc3 registers 24.2 ps after the top's, 1 of 3 pad stages of 21.1 ps come off
    [INFO FLW-1038] hold: 254 endpoints planned, 0 of them on paths from a partition
    [INFO FLW-1045] scan feeds: 44 paths into the partitions, 34 with hold to spare, 167 buffers to BUFx12f SLVT
    [INFO FLW-1025] hold: 254 delay cells placed
    [INFO FLW-1033] top ECO: setup 14.3 ps, hold 1.7 ps

Against ``route-top-14`` (margins), the top gained 8.6 ps of setup at
sign-off (+14.3 against +5.7 ps) and lost 0.4 ps of hold (+3.3 against
+3.7 ps). Port skew rose from 43.8 to 45.0 ps of its 47.2 ps limit.

After the stop
--------------

In the same clone, with nothing else changed, the top was finished again
from its routed database (``make finish-rsv_top``: the ECO's log lines
equal the first pass, setup 14.3 ps and hold 1.7 ps), and the remaining
checks were run by hand, one ``make`` or ``signoff`` command each:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/rsv_top.toml`` on the finished top
     - SIGNOFF PASS, 29 checks, setup +14.3 ps, hold +3.3 ps, port skew
       45.0 ps, IR 1.65%
   * - ``signoff run signoff/rsv_top_b.toml``
     - SIGNOFF PASS, 30 checks, setup +14.3 ps, hold +3.3 ps
   * - ``make flat-timing`` (revision A)
     - PASS: setup +12.8 ps and hold +3.0 ps at SS, hold +4.4 ps at FF
   * - ``make revision-b-flat-timing``
     - PASS: setup +9.6 ps and hold +1.5 ps at SS, hold +5.4 ps at FF
   * - ``make view-check``, ``make revision-b-view-check``
     - VIEW CHECK FAIL in both (``view_check_revA.txt``,
       ``view_check_revB.txt``, written by the check)
   * - ``make targets-rsv_top``
     - PASS: 27,593 cells, 3,579 hold cells (13.0%), SLVT 8.8%, spares
       1.93%
   * - ``make scan-rsv_top``
     - PASS: 52 chains of 467 to 936 flops

Not run after the stop: the partitions' targets and scan, the IR sum, the
four-state run, the bad-input tests, the hand-off and the base-layer XOR.
The revision B top was respun from the first pass of the top's final
database; its frozen check compared it with the second pass and passed.
