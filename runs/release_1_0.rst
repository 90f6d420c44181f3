Release 1.0: make signoff from a clean clone
============================================

Release 1.0 is commit ``4960d45`` (tag ``v1.0``). This record says what
was run on a clean clone of it, what ran by hand and why, and what came
out. The clone was made into an empty folder with no build folder and no
shared lock folder next to it (so sign-off's ``lock`` check read N/A), on
the machine's 15 cores, and ``make signoff`` was started at 02:54 UTC.

What make signoff runs
----------------------

Since ``0d3f724`` the target rebuilds and judges both revisions in phases,
so that no two flows ever work in one level's folder at once:

1. both partitions' flows to GDS side by side (``make -j2``), their
   floorplan checks, and the partitions' views for the top and for
   sign-off;
2. with ``make -j4``: the top's flow on the partitions' routed views, the
   partitions' sign-off, their revision B synthesis, respin and sign-off,
   then the top's sign-off and its revision B database and sign-off;
3. the project's own checks of both revisions, the hand-off views and the
   base-layer XOR.

Attempts
--------

- A clone of ``0d3f724`` (01:33 UTC) stopped in phase 2: under ``make -j4``
  the flow's own Makefile looked for ``2_1_floorplan.sdc``, which the
  floorplan's database rule writes, before that rule had run ("No rule to
  make target"). ``4960d45`` runs the flow's Makefile at ``-j1``. That run
  was stopped at 02:53.
- The clone of ``4960d45`` (02:54 UTC) is the release run. One sign-off
  process of the stopped run outlived the stop: it holds absolute paths,
  and at 02:54:35 to 02:54:45 it wrote its crash reports into the new
  clone's ``build/signoff/rsv_slc`` and removed four slice rows from the
  new clone's ``runs/signoff.csv``. make's slice sign-off then stopped with
  ``SIGNOFF ERROR: build/signoff/rsv_slc holds files that signoff did not
  write``, and the top's sign-off, which depends on it, was not started by
  make.

What ran by hand in the release clone
-------------------------------------

So the release does not rest on one make invocation's exit status. With
the same command lines as the Makefile's, in the same clone:

- 04:18: ``signoff run signoff/rsv_slc.toml --record`` after removing the
  stray folder (SIGNOFF PASS).
- 05:03: the partitions' own checks by their make targets
  (``targets-rsv_slc``, ``targets-rsv_sch``, ``scan-rsv_slc``,
  ``scan-rsv_sch``, ``fourstate``, the bad-input tests, and revision B's
  ``revision-b-scan-rsv_slc`` and ``revision-b-scan-rsv_sch``). Those
  targets ran the flow's finish step, which streamed both partitions' GDS
  again (the flow's GDS rule depends on a phony check, so it is never up to
  date): the geometry comes from the same DEF, but the file is not the one
  that the slice's and SCH's sign-off had read, and the hand-off refused
  it. ``targets-bad-inputs`` ran before the top's database existed and
  failed; it passed when run again at 05:20.
- 05:20, once the top's flow had finished: the top's sign-off
  (``signoff run signoff/rsv_top.toml --record``), and the top's own checks
  by their recipes (floorplan check, targets, scan shift through the 52
  chains, flat timing, and the bad-input tests).
- 05:29: the slice's and SCH's sign-off again, on the GDS of 05:03, and the
  stop of the top-level ``make signoff`` before its phase 3, whose checks
  would have streamed the GDS once more. Phase 2's make ran on: it built
  the top's revision B database and started its sign-off, which the
  kernel's out-of-memory killer stopped while four sign-off runs shared the
  machine's 47 GB.
- 05:54: the top's sign-off again. The run of 05:20 had judged ``levels``
  before the partitions' new runs existed and failed it alone ("no run of
  its own has judged this GDS").
- 06:24: the top's revision B sign-off again
  (``signoff run signoff/rsv_top_b.toml --record``).
- The rest of phase 3 by its targets or recipes: ``ir-sum``, revision B's
  scan shift at the top (``scripts/scan/scan_shift.sh`` on the three
  revision B netlists), ``handoff``, ``xor`` and ``xor-bad-input``.

The Makefile after the release (``bc63279``) makes the own checks depend
on each level's final database, so that they no longer run the finish
step.

The release run reproduces the earlier runs
-------------------------------------------

Every figure that the sign-off runs recorded (``--record``) equals the one
committed from ``signoff-slc-4``, ``signoff-sch-10``, ``signoff-slc-b-3``,
``signoff-sch-b-3``, ``signoff-top-10`` and ``signoff-top-b-5``: the
clone's ``runs/signoff.csv`` has no change against ``4960d45`` after the
runs. The top's ECO stage wrote the same log as on ``route-top-12``::

    [INFO FLW-1021] 71 endpoints under 8.0 ps of hold at either corner
    [INFO FLW-1025] hold: 67 delay cells placed
    [INFO FLW-1030] top ECO: 71 cells added or resized, 147 nets to route again
    [INFO FLW-1033] top ECO: setup 11.4 ps, hold 3.9 ps

and the targets, scan shift and flat timing gave the same figures as on
``route-slc-5``, ``route-sch-5`` and ``route-top-12``.

Timeline (UTC): partitions' synthesis 02:55, SCH's GDS 03:49, the slice's
final report 03:44; the top's synthesis 03:50 and its GDS 05:19 (the ECO stage
included); partitions' respins 04:05 (SCH) and 04:08 (slice).

Verdicts
--------

Each sign-off ran whole in the release clone, with ``--record``. The
counts leave out ``lock``, which reads N/A in a clone without the shared
lock folder (it passed in the earlier runs, whose counts are one higher).

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 14 14 18

   * - Level
     - Revision
     - Verdict
     - Setup at SS
     - Hold
     - Earlier run, same figures
   * - ``rsv_slc``
     - A
     - SIGNOFF PASS, 26 checks (04:18 and again 05:29)
     - +8.2 ps
     - +4.0 ps
     - ``signoff-slc-4``
   * - ``rsv_sch``
     - A
     - SIGNOFF PASS, 25 checks (from make, and again 05:29)
     - +17.6 ps
     - +4.5 ps
     - ``signoff-sch-10``
   * - ``rsv_top``
     - A
     - SIGNOFF PASS, 28 checks (05:54; the run of 05:20 failed only
       ``levels``, since the partitions' GDS had been streamed again)
     - +6.3 ps
     - +3.9 ps
     - ``signoff-top-10``
   * - ``rsv_slc``
     - B
     - SIGNOFF PASS, 28 checks (from make)
     - +9.4 ps
     - +5.0 ps
     - ``signoff-slc-b-3``
   * - ``rsv_sch``
     - B
     - SIGNOFF PASS, 27 checks (from make)
     - +17.4 ps
     - +4.3 ps
     - ``signoff-sch-b-3``
   * - ``rsv_top``
     - B
     - SIGNOFF PASS, 29 checks (06:24, by hand; make's run was stopped by the out-of-memory killer)
     - +6.7 ps
     - +3.9 ps
     - ``signoff-top-b-5``

The base-layer XOR of the two top-level GDS (``make xor``) compared 19
layers in 89 s: ``PASS base XOR: 19 layers equal``; its bad-input test
passed 5 of 5 cases.

Own checks
----------

Every own check below ran in the release clone on the release build:

- floorplan check: both partitions pass; the top's failed on the clock and
  scan-enable pins (see above) and passes with the check of ``bc63279``;
- targets of every level pass (utilization 52.3% and 57.1%, outline
  253.6 x 375.8 um at 1.48, channels 8.0 and 11.9 um, SLVT 6.8% in all,
  spares 2.17%, 2.11% and 1.92%); the drop summed over the levels is
  2.34% on VDD and 1.98% on VSS against 2.5% (``ir_sum: PASS``);
- scan shift: 9 chains in the slice, 8 in SCH and 52 at the top with the
  partitions' netlists, in both revisions, all pass;
- four-state Icarus run: pass;
- flat timing: FAIL, as on ``route-top-12``: setup -11.61 ps at SS on five
  scan inputs into ``u_slc3``, hold -1.93 ps at SS on four of ``u_slc2``'s
  read-ahead bits (``signoff/pending``);
- the bad-input tests of targets (27 cases), the drop sum, scan (2 of 2
  faults), four-state, flat timing (6 cases) and the XOR: each check failed
  as it should;
- ``make handoff``: the six level and revision views were written.
