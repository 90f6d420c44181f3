The engine's mean clock arrival, and make signoff of 3ff9997
==============================================================

This record covers the repair of the top's flat timing miss of
``069823e`` (``route-top-21``: setup -20.7 ps in revision A and -19.2 ps in
revision B, all on paths from input ports) and one ``make signoff`` on a
clean clone of ``3ff9997``, whose run is ``route-top-23``.

Cause
-----

Port budgets count from the mean clock arrival at all of the engine's
registers (integration notes, Port timing). Flat timing takes that mean
over every register of the engine, the slices' and SCH's included. The
top's sign-off reads the partitions through their views and takes it over
the top's own registers (the register that ``at_mean_arrival`` picks). The
two references agree only where the partitions' registers arrive, on the
whole, with the top's. Where they are later, flat timing's input port
paths lose that much setup against sign-off's reading; where they are
earlier, its output port paths do, and those have more to spare.

The ECO of ``f703239`` decided each tap from the flat reading of its own
slice (``u_slc3``'s registers 58.1 ps after the top's) and then paid for
the stages from the setup into the slice read through the views, read
before the scan feeds were resized (26.1 ps into ``u_slc3``'s pins). So
``u_slc3`` kept all four stages and ``u_slc2`` lost one, the engine's mean
stayed about 22.5 ps after the top's at SS, and flat timing's input port
paths lost that much setup against sign-off's reading of the same paths.
The ECO also planned its port budgets on an SDC read before extraction,
whose mean-arrival register was picked on unextracted wires
(``wsec_data[0]``) rather than the one sign-off picks on the routed tree.

Repair (``3ff9997``)
--------------------

- The scan feeds are resized to ``BUFx12f`` SLVT first, so that the setup
  that pays for a tap's stages counts their gain.
- Each level's mean register arrival is read flat on the routed extraction
  (one ``sta`` session a corner, ``flow/eco/tap_offsets.tcl``). Pad stages
  come off the latest slice's tap, one at a time and within what the setup
  into that slice's pins through the views pays for with 10 ps kept, until
  the engine's mean at SS is no later than the top's (``FLW-1068``; if the
  setup pays for too few stages, ``FLW-1070`` warns with the offset that
  flat timing will read).
- The SDC is read again after each extraction, so that the port budgets of
  the ECO count from the register that sign-off picks (``FLW-1069``).
- After the second hold round the engine's mean is read flat again on the
  new wires (``FLW-1072``), and the setup swaps to SLVT take the port paths
  to that offset beyond their 4 ps margin. A swap that leaves an endpoint
  under 3 ps of hold worse than before is taken back (``FLW-1071``).

The rule and its reason stand in ``flow/eco/top_route_eco.tcl`` and in the
top's clocking notes (After routing).

Runs
----

``route-top-22`` ran ``3ff9997``'s ECO in a second working folder on the
top of ``route-top-21`` up to detailed routing. The machine was shut down
during the ECO's detailed routing, and nothing of that run was kept; its
readings up to there equal those of ``route-top-23`` below.

``route-top-23`` is the top of one ``make signoff`` on a clean clone of
``3ff9997``, made into a new folder on a machine with no build folder from
earlier sessions, with the locked limits copied in beside the tracked ones
(they were equal). Every level was built from the RTL. The clone had no
shared lock folder next to it, so sign-off's ``lock`` check reads N/A in
every run. ``make signoff`` ran on the machine's 15 cores from 12:20 to
17:31 UTC (5 hours 11 minutes) and exited with status 2. Nothing was run by
hand in the clone. Beside it ran CI on a second clone of ``3ff9997``
(19 steps passed, 24 minutes, at the lowest priority), and, once each
revision's top had its final netlist, flat timing of the functional mode
alone, from the working tree (the same scripts) into a folder of its own,
to read the result early; the figures below are those of ``make
signoff``'s own flat timing.

Timeline (UTC, from the times of the build's files): both partitions'
GDS by 13:28; the top's floorplan 13:32, clock tree 13:44, global route
14:28, detailed route 14:58, the ECO stage 14:58 to 15:45, GDS 15:51; the
partitions' sign-off reports 13:38 to 14:05, the top's 16:18 and its
revision B's 16:45; the checks after sign-off until 17:31.

The ECO stage (route-top-23)
----------------------------

From ``5_3_fillcell.log``::

    [INFO FLW-1069] constraints: port budgets count from u_write_mux.wsec_valid$_SDFF_PN0_/CLK
    [INFO FLW-1045] scan feeds: 44 paths into the partitions, 38 with hold to spare, 176 buffers to BUFx12f SLVT
    [INFO FLW-1052] taps: u_sch, 4234 registers, -4.1 ps (SS) and -1.8 ps (FF) after the top's, 9 pad stages
    [INFO FLW-1052] taps: u_slc0, 8422 registers, +6.2 ps (SS) and -2.5 ps (FF) after the top's, 13 pad stages
    [INFO FLW-1054] taps: u_slc0 setup into its pins 34.6 ps at slow, 0 of 13 stages paid with 10.0 ps kept
    [INFO FLW-1052] taps: u_slc1, 8422 registers, +10.3 ps (SS) and +9.9 ps (FF) after the top's, 9 pad stages
    [INFO FLW-1054] taps: u_slc1 setup into its pins 141.6 ps at slow, 4 of 9 stages paid with 10.0 ps kept
    [INFO FLW-1052] taps: u_slc2, 8422 registers, +39.8 ps (SS) and +38.7 ps (FF) after the top's, 6 pad stages
    [INFO FLW-1054] taps: u_slc2 setup into its pins 85.7 ps at slow, 2 of 6 stages paid with 10.0 ps kept
    [INFO FLW-1052] taps: u_slc3, 8422 registers, +57.1 ps (SS) and +59.1 ps (FF) after the top's, 4 pad stages
    [INFO FLW-1054] taps: u_slc3 setup into its pins 42.2 ps at slow, 1 of 4 stages paid with 10.0 ps kept
    [INFO FLW-1068] taps: engine's mean +22.5 ps (SS) and +21.1 ps (FF) from the top's before, -1.6 and +7.5 ps after taking off (slc1 1 slc2 2 slc3 1)
    [INFO FLW-1066] port registers: 33 leaves take pad stages (...)
    [INFO FLW-1038] hold: 56 endpoints planned, 0 of them on paths from a partition
    [INFO FLW-1030] top ECO: 266 cells added or resized, 378 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1038] hold: 1 endpoints planned, 0 of them on paths from a partition
    [INFO FLW-1072] taps: engine's mean +1.3 ps (SS) and +8.8 ps (FF) from the top's on the new wires
    [INFO FLW-1071] round 0: 16 paths under 4.0 ps, 49 cells to SLVT, 1 taken back for hold
    [INFO FLW-1071] round 0: 1 paths under 5.3 ps, 6 cells to SLVT, 0 taken back for hold
    [INFO FLW-1035] setup: 55 cells to SLVT
    [INFO FLW-1033] top ECO: setup 1.0 ps, hold 0.7 ps

(The FF readings of ``FLW-1054`` are left out: 229 to 315 ps at every
slice.) The plan took one stage off ``u_slc3``, the one that its setup
paid for, two off ``u_slc2`` and one off ``u_slc1``. With the scan feeds
resized first, the setup into ``u_slc3``'s pins was 42.2 ps (26.1 ps on
``route-top-21``, read before the resize), enough for one stage. The
engine's mean moved from +22.5 ps to -1.6 ps at SS by the plan, which
subtracts the stages' delays read before any edit, and read +1.3 ps on the
final wires, after the port pads, the hold cells and the reroute; no stage
is taken off after that reading. The ECO read +0.7 ps of hold at SCH's
``wr_credit[3]`` (FF, no delay cell fits); sign-off reads no hold under
+3.7 ps at the top, so the ECO's reading there is pessimistic by at least
3 ps, as on ``route-top-18``.

Verdicts
--------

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
     - +1.0 ps
     - +3.7 ps
   * - ``rsv_slc_b``
     - B
     - SIGNOFF PASS, 28 checks
     - +9.4 ps
     - +5.0 ps
   * - ``rsv_sch_b``
     - B
     - SIGNOFF PASS, 27 checks
     - +17.4 ps
     - +4.3 ps
   * - ``rsv_top_b``
     - B
     - SIGNOFF PASS, 29 checks
     - +1.0 ps
     - +2.1 ps

The counts leave out ``lock`` (N/A in the clone); the top's revision A
also lists ``frozen`` as N/A, as on every run of revision A.
``runs/signoff.csv`` changed only in the top's rows of both revisions;
every partition figure equals the committed one. The top's worst setup is
``u_reset.rst_port_east_n`` into ``u_sch/rst_port_n`` (+1.0 ps at SS, the
path that the ECO's swaps already took), its worst hold port 1's
``landed_data[100]`` into ``u_slc0/ret_data[356]`` (+3.7 ps, revision B
+2.1 ps at FF). Port skew is 44.9 / 44.4 / 45.1 ps at SS / TT / FF
against the specification's 47.15 ps, and the clock slew 37.6 ps at TT.

Checks after sign-off
---------------------

Flat timing, the test of this repair, which failed on ``069823e``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Figure
     - ``route-top-21`` (A / B)
     - ``route-top-23`` A
     - B
     - Limit
   * - setup at SS, worst (func)
     - -20.70 / -19.17 ps
     - +2.60 ps
     - +1.65 ps
     - 0
   * - setup at SS, internal paths
     - +40.8 / +28.3 ps
     - +52.99 ps
     - +28.27 ps
     - 0
   * - hold at FF (func / shift)
     - +4.4 / +5.0 ps (func)
     - +4.36 / +7.63 ps
     - +4.93 / +7.74 ps
     - 0
   * - verdict
     - FAIL / FAIL
     - FLAT TIMING PASS
     - FLAT TIMING PASS
     -

The worst flat setup is still on paths from input ports, now with 2.6 ps
(revision B 1.65 ps) to spare; flat timing took its port budgets at SS
from ``u_slc2/g_lane[1].u_lane.g_entry[3].entry_q[240]`` (revision A).
The worst crossing into a partition is SCH's ``wr_credit[6]`` pin at SS
(+22.6 ps setup) and ``u_decoder.cfg_x0[3]`` into SCH at FF (+12.0 ps
hold).

View check, both revisions (``runs/view_check_revA.txt``,
``runs/view_check_revB.txt``): VIEW CHECK FAIL. View minus flat, worst
in any session:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - ``route-top-21`` A
     - ``route-top-23`` A
     - ``route-top-23`` B
   * - slices' pins
     - +12.5 ps
     - +4.9 ps (``u_slc1/rgn_seq[0]``, func/FF)
     - +6.2 ps (``u_slc3/scan_in[0]``, func/FF)
   * - SCH's pins
     - +15.5 ps
     - +8.3 ps (``rst_port_n``, shift/SS)
     - +9.2 ps (``scan_in[5]``, func/FF)
   * - the top's ports
     - +35.5 ps
     - +35.5 ps (``scan_out[42]``, func/FF)
     - +35.5 ps (``scan_out[42]``, func/FF)

and SCH's ``wr_addr`` pins are unconstrained flat in the shift mode in
both revisions. At the partitions' pins the excess fell as the engine's
mean moved by about 21 ps; at ``scan_out[42]`` it did not move, so that
figure has another cause, which is not yet traced. The view check's
bad-input test failed as before: the check already fails on the original
views (``u_slc*/cand_valid`` setup -19.4 ps through the original view),
so the test cannot show its bad input being caught.

Passed: the top's floorplan check, targets at all three levels and the IR
sum, scan shift through every chain of the slice, SCH and the top (52
chains) in both revisions, the four-state run, the bad-input tests of the
floorplan check, targets (27 cases), IR sum, scan (2 of 2), four-state,
flat timing (6 cases) and the XOR (5 of 5), the hand-off of both
revisions, and the base-layer XOR of the two top-level GDS (19 layers
equal). The make of the checks ended with errors in ``view-check``,
``view-check-bad-input`` and ``revision-b-view-check`` only, which
``signoff/pending`` lists.

Hand-in
-------

From this run the project keeps ``runs/signoff.csv`` (changed only in the
top's rows of both revisions), ``runs/view_check_revA.txt`` and
``runs/view_check_revB.txt`` (written by the run) and the top's layout
picture ``runs/rsv_top_routed.png`` (the flow's final routing picture).
The targets' figures of the partitions equal those of ``route-slc-5`` and
``route-sch-5``; the top's changed in its SLVT share (8.3%, 2,509 of
30,315 cells) and spares (1.76%).
