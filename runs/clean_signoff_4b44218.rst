make signoff from a clean clone of 4b44218 (route-top-14)
=========================================================

Commit ``4b44218`` turns the top ECO's partition margins on by default and
sends every single-load buffer on a scan input's path into a partition to
BUFx12f SLVT (the fifth attempt on the ``flat-timing`` row, see below). It
also runs the top's revision B sign-off after the other sign-off runs of
``make signoff``'s second phase, since two top-level sign-off runs beside
the partitions' had filled the machine's memory in the release run
(``release_1_0.rst``). This record says what one ``make signoff`` on a
clean clone of that commit ran and what came out.

The run
-------

The clone was made into a new, empty folder on a machine with no build
folder from earlier sessions and no shared lock folder next to the clone
(so sign-off's ``lock`` check reads N/A there; ``signoff lock`` in the
working tree read ``LOCK PASS``, 0 of 3 locked files missing or changed).
``make signoff`` ran on the machine's 15 cores from 09:08 to 12:37 UTC
(3 hours 29 minutes) and exited with status 0. Nothing was run by hand in
the clone, and no other heavy job ran on the machine meanwhile.

Timeline (UTC): SCH's GDS by 09:33 and the slice's by 10:02; the top's
floorplan 10:03, clock tree 10:14, global route 10:38, detailed route
11:01, the ECO stage 11:01 to 11:20, GDS 11:23; every sign-off run had
ended by 12:25; the own checks, the hand-off and the XOR ended 12:37.

The respin loop of revision B (``mk/respin.mk``) routed each partition's
respun region again until its own check passed: SCH's first attempt left
14 design-rule violations on respun nets, the slice's 8 and then 3, each
reported by ``FLW-0999`` and followed by the next attempt, as the loop is
built to do; the respun databases that it kept passed sign-off below.

The top's ECO stage (route-top-14)
----------------------------------

From ``5_3_fillcell.log``::

    [INFO FLW-1038] hold: 237 endpoints planned, 170 of them on paths from a partition
    [INFO FLW-1044] scan feeds: u_sch/scan_in[7] at 286.3 ps keeps its buffers, hold 17.8 ps
    [INFO FLW-1045] scan feeds: 44 paths into the partitions, 37 with hold to spare, 171 buffers to BUFx12f SLVT
    [INFO FLW-1028] scan enable: 3 loads moved, 4 leaf buffers to BUFx8
    [INFO FLW-1037] clock: 4 pad stages taken off the taps (slc1 1 slc2 1 slc3 2)
    [INFO FLW-1025] hold: 237 delay cells placed
    [INFO FLW-1030] top ECO: 410 cells added or resized, 695 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1039] partition setup: no path into a partition's pins under 22.0 ps
    [INFO FLW-1033] top ECO: setup 13.2 ps, hold 3.7 ps

Seven of SCH's eight scan inputs kept their buffers, since their hold at
SCH's pins is under 30 ps (17.8 to 25.2 ps); their setup there is over
277 ps. The stage took 19 minutes. The hold plan's counts equal those of
``route-top-13`` (237 endpoints, 170 from a partition), which ran the
stage with the margins on the routed database of ``route-top-10``.

Verdicts
--------

Each sign-off ran whole, from make, with ``--record``. The counts leave out
``lock`` (N/A in the clone). ``runs/signoff.csv`` changed only in the
top's rows of both revisions (cell area 4,098.06 to 4,133.47 um2, setup,
hold, power and wire length); every partition figure equals the one
committed from ``signoff-slc-4``, ``signoff-sch-10``, ``signoff-slc-b-3``
and ``signoff-sch-b-3``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 14 14

   * - Level
     - Revision
     - Verdict
     - Setup at SS
     - Hold at FF
   * - ``rsv_slc``
     - A
     - SIGNOFF PASS, 26 checks
     - +8.2 ps
     - +4.0 ps
   * - ``rsv_sch``
     - A
     - SIGNOFF PASS, 25 checks
     - +17.6 ps
     - +4.5 ps
   * - ``rsv_top``
     - A
     - SIGNOFF PASS, 28 checks
     - +5.7 ps
     - +3.7 ps
   * - ``rsv_slc``
     - B
     - SIGNOFF PASS, 28 checks
     - +9.4 ps
     - +5.0 ps
   * - ``rsv_sch``
     - B
     - SIGNOFF PASS, 27 checks
     - +17.4 ps
     - +4.3 ps
   * - ``rsv_top``
     - B
     - SIGNOFF PASS, 29 checks
     - +5.7 ps
     - +3.7 ps

The top of revision A: port-register skew 43.8 ps at SS (limit 47.2 ps),
clock slew 34.6 ps at TT (limit 60 ps), static drop 1.65% on VDD (limit
1.75%), zero DRC violations beyond the stock markers, 27,889 placed cells.

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` (``scripts/flat_timing/run_flat_timing.sh`` on the
top's, the slice's and SCH's final netlists and SPEF, 198,235 cells)::

    mode   corner check    WNS (ps)     TNS (ps)  violators  internal (ps)   ports (ps)
    func   SS     setup        6.54         0.00          0          52.98         6.54
    func   SS     hold         8.55         0.00          0          13.83         8.55
    func   FF     setup      136.87         0.00          0         434.07       136.87
    func   FF     hold         3.66         0.00          0           3.66        13.94
    shift  SS     setup     5445.22         0.00          0        9111.55      5445.22
    shift  SS     hold        32.85         0.00          0          32.85        36.85
    shift  FF     setup     5628.42         0.00          0        9491.07      5628.42
    shift  FF     hold         5.29         0.00          0           5.29        13.81

    u_slc3   func   SS            16.46        13.83
    worst setup crossing in func/SS: 10.58 ps, wr_credit[5] -> u_sch/u_pick.credit_in[5]$_SDFF_PN0_/D
    worst hold crossing in func/SS: 13.83 ps, u_slc3/u_readahead.sec_data[190]$_DFF_P_/QN -> u_write_mux.wsec_data[190]$_DFF_P_/D
    worst hold crossing in func/FF: 4.08 ps, gen_port[0].u_return.landed_data[15]$_DFF_P_/QN -> u_slc2/g_lane[0].u_lane.g_entry[2].entry_q[15]$_DFF_P_/D
    FLAT TIMING PASS

The scan inputs into ``u_slc3``, at -11.6 ps on release 1.0 and -8.0 ps on
``route-top-13``, now read +16.5 ps at the worst crossing into that slice,
and hold passes in both modes at both corners. In the same run the script's
bad-input test (``tests/flat_timing/run_bad_input.sh``: a missing, a wrong
and a short SPEF, an unlinked netlist, a session that ends early, a
folder in use) saw the script fail on each of its six cases.

The project's other checks
--------------------------

From the same ``make signoff``: the targets of every level pass
(utilization 52.3% slice and 57.1% SCH against 52% and 56% within 2
points; outline 253.584 by 375.840 um, 1.482 tall over wide; channels 8.0
and 11.9 um; SLVT 6.8%, 5.6% and 8.7% at the top, 6.9% over the whole
design; spares 2.17%, 2.11% and 1.91%); the IR sum (VDD 2.336%, VSS 1.984%
against 2.5%); the scan shift through all 52 chains of both revisions;
the four-state run; each check's bad-input test, which failed as it
should; the hand-off of all six views (revisions A and B of the three
levels); and the base-layer XOR of the two top-level GDS (19 layers
equal). Hold cells are 3,852 of the top's 27,889 cells (13.8%, against
13.3% on ``route-top-12``, from the ECO's 170 extra delay cells on paths
out of the partitions).

What stands
-----------

- The upsizing takes every slice scan input's buffers to BUFx12f SLVT, not
  only those into ``u_slc3`` that needed it: 171 buffers, the top's SLVT
  share from 8.3% to 8.7% and its power from 187.82 to 187.87 mW (sign-off's
  power figure).
- The partition margins (18.0 ps at SS, 12.5 ps at FF) come from the gaps
  measured on ``route-top-12`` and ``route-slc-5``; another routing of the
  slice would need them measured again. The views still give one
  clock-to-output arc from the partition's latest clock path, which
  ``write_timing_model`` does not let the project change.
- Flat timing ran on revision A only. ``make signoff``'s checks of
  revision B are its sign-off runs and the scan shift of its three levels;
  the respun slice's sign-off reads setup and hold above revision A's and
  SCH's within 0.2 ps of them, but flat timing of revision B was not run.
