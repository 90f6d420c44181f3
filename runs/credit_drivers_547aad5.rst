Credit pin drivers, the narrower crossing entry, and the run of 547aad5
=====================================================================

This record covers one ``make signoff`` in the working build of
``547aad5`` on a new machine, so every level was rebuilt from the RTL. The
commit gives SCH's ``wr_credit`` pins a fixed driver at the top, lets the
top's ECO retry its detailed routing on DRT-1231, and narrows the top's
static crossing entry to the four tied bits of ``rgn_count``. The
partitions pass sign-off in both revisions as before. The top routed
clean and its crossing check passes in both revisions, but its sign-off
fails in both revisions on one setup path and on port skew, both at the
slice taps that the ECO made earlier.

Credit pin drivers
------------------

On ``route-top-17`` four of SCH's ``wr_credit`` inputs kept a hold miss at
FF with no delay cell that kept 20 ps of setup. These pins come straight
from the ports. Inside SCH their nets load up to 9.5 fF with a near
capacitance of 1.3 fF, and the hold repair had put small cells right at
the pins. A ``BUFx12f`` now drives each pin from the east lane, placed after
global placement and marked do not touch through the flow's repair steps.
The ECO clears the mark, puts a pin's delay cell ahead of the driver, and
may swap the driver to SLVT.

The first start of this run stopped at the placed-design gate with 16
open supply pins, because ``global_connect`` skips a cell that is already
marked do not touch. The drivers are now connected first and marked after.

Readings on ``route-top-18`` (the ECO's own extraction, then sign-off)::

    [INFO FLW-1064] credit pin drivers: 8 BUFx12f at SCH's wr_credit pins
    [WARNING FLW-1022] u_sch/wr_credit[3]: hold -6.6 ps (FF), 16.4 ps (SS), setup 42.6 ps: no delay cell fits
    [WARNING FLW-1022] u_sch/wr_credit[1]: hold -4.7 ps (FF), 15.8 ps (SS), setup 48.0 ps: no delay cell fits
    [INFO FLW-1033] top ECO: setup -5.9 ps, hold -6.5 ps
    sign-off, func/FF: wr_credit[3] -> u_sch  +3.2 ps hold (worst of the level)

Sign-off reads the worst hold of the top at +3.2 ps, on ``wr_credit[3]``,
about 10 ps better than the ECO's reading. The window at these pins did not
widen: ``wr_credit[1]`` read 73.0 ps of setup and -24.2 ps of hold on
``route-top-17`` and reads 48.0 ps and -4.7 ps now, so the strong driver
moved the window rather than opened it. A trial of the ECO in a scratch
folder, with a BUFx2 ahead of the driver wherever the library's 34 ps at SS
left 4 ps of setup, planned cells for four of the pins and was stopped
before it routed, since sign-off had already passed their hold. Its script
is not committed.

Top ECO
-------

The ECO planned 99 delay cells (646 on ``route-top-17``), 25 of them on
paths from a partition, and its detailed routing ended with no violation
at the first attempt. So the DRT-1231 retry was not exercised in this run.
The tap measurement took five pad stages off::

    [INFO FLW-1052] taps: u_slc2 registers 39.2 ps after the top's, 2 of 6 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc3 registers 58.1 ps after the top's, 3 of 4 pad stages of 21.1 ps come off

Sign-off of the top
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Verdict
     - Failed items
   * - ``rsv_top``
     - SIGNOFF FAIL
     - slack: setup -11.1 ps at SS, ``scan_in[28]`` to ``u_slc3/scan_in[1]``
       (3 of 12,383 endpoints, 18.2 ps in all); clocks: port skew 57.7 ps
       at SS against 47.15 ps (``gen_port[0].u_return.landed_data[12]`` at
       594 ps, mean 651.7 ps, 94 of 2,840 port registers over)
   * - ``rsv_top`` revision B
     - SIGNOFF FAIL
     - slack: setup -9.1 ps at SS on the same path (3 endpoints, 15.6 ps in
       all); clocks: port skew 57.7 ps as in revision A. The frozen
       comparison with revision A (26 of 26) and the levels check passed.

Both failures sit at the slice taps that the ECO shortened. The ECO reads
each slice's lateness flat, from the partitions' netlists, while sign-off
reads the slices through their views, whose clock pin carries a
capacitance range (2.8 to 18.0 fF). With three of its four pad stages off,
the capture clock of ``u_slc3`` arrives early through the view, and the
scan input path into it, already on ``BUFx12f`` SLVT feeds, misses setup.
This is the cause read from the reports. No run tested it. Flat timing
of the same databases agrees: it reads the worst path from ``scan_in[28]``
into ``u_slc3`` at +3.9 ps of setup where sign-off reads -11.1 ps.

Own checks after sign-off
-------------------------

Flat timing across the hierarchy, revision A::

    func   SS     setup       -2.76        -2.76          1          52.99        -2.76  146.962
    func   FF     hold         4.36         0.00          0           4.36         8.39  155.626
    FAIL setup/func/SS: WNS -2.76 ps, TNS -2.76 ps, 1 violating endpoints

The one miss is ``l2_0_req_ready`` into
``gen_port[0].u_return.near_full_q``, an input port path, whose budget
counts flat from a slice register
(``u_slc3/g_lane[0].u_lane.g_entry[1].entry_q[14]``) and in sign-off from
a top register. Targets passed at all three levels, and scan shift
through the top's 52 chains and the four-state run passed.

The view check (revision A) still fails. Through the views against flat,
the worst pins are::

    func/SS   rsv_sch        hold     1031    16      +7.29     33.22     25.93  u_sch/wr_credit[2]
    func/FF   rsv_sch        setup    1031    36      +7.44    546.66    539.22  u_sch/req_valid[1]
    func/FF   rsv_slc        setup    5552    40      +4.87    684.85    679.98  u_slc1/rgn_seq[0]
    shift/SS  rsv_sch        hold      146    16     +12.54     38.47     25.93  u_sch/wr_credit[2]

SCH's pins read up to 7.3 ps too good in the functional mode, against
24.2 ps on ``route-top-17``. In the shift mode the 20 ``wr_addr`` pins of
SCH are timed through the views and unconstrained flat (40 FAIL lines),
which was not traced. Revision B's view check fails the same way.

The view check's bad-input test failed. It shortens a slice's
clock-to-output arc and expects the check to fail on ``cand_valid`` for
that reason, but the check already fails on the original views, so the
test could not show it::

    FAIL u_slc0/cand_valid: setup through the original view '-19.38' ps, failing through the short one 'not named'
    original view: exit status 1 (VIEW CHECK FAIL)

Revision B's flat timing passed (setup +2.7 ps at SS, hold +5.4 ps at FF).
The bad-input tests of the floorplan check, targets, IR sum, scan, the
four-state run, flat timing and the XOR passed, the hand-off views of
both revisions were written, and the base-layer XOR of the two top-level
GDS found all 19 layers equal. The first start of ``make signoff`` was
stopped after the top's placed-design gate failed. The second, on the
partitions' flows built just before in the same folder, ended with exit 2
after 3 h 37 min.

Crossings
---------

The static entry now names ``u_sch.wr_strb`` and ``u_sch.rgn_count[0]``,
``[6]``, ``[12]`` and ``[18]``. Sign-off's crossing check read every other
bit of ``rgn_count`` as a register output of SCH's view::

    PASS  crossings    3 of 3 items passed, 65 s      (rsv_top)
    PASS  crossings    3 of 3 items passed, 66 s      (rsv_top_b)

Partitions and CI
-----------------

Both partitions rebuilt with sign-off figures equal to the last run's:
``rsv_slc`` +8.2 / +4.0 ps, ``rsv_sch`` +17.6 / +4.5 ps, and in revision B
+9.4 / +5.0 ps and +17.4 / +4.3 ps, all SIGNOFF PASS. The revision B
respins converged, SCH after misses of 14, 8, 3, 1 and 0 design rules and
the slice after 16, 5 and 0.

CI on a clean clone of ``603a355`` with an empty HOME passed 19 steps in
24 min 35 s, at the lowest priority beside this run. Its new steps::

    STEP early-rsv_sch: PASS
    STEP check-floorplan-rsv_sch: PASS
    STEP check-floorplan-bad-input: PASS

The bad-input test of the floorplan check, on SCH's global placement::

    ok       pass  good             check_floorplan rsv_sch: PASS
    ok       fail  pin_side         FAIL pin wr_valid is on the left edge, planned right
    ok       fail  chain_fork       FAIL chain 0 forks after 0 flops
    ok       fail  routing_layer    FAIL MAX_ROUTING_LAYER is M7, not M6
