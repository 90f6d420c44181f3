Slice tap setup, port-register skew and the second hold round
================================================================

This record covers the runs that answer the top's four sign-off failures
of ``547aad5`` (``route-top-18``): setup -11.1 ps (revision B -9.1 ps) from
``scan_in[28]`` into ``u_slc3/scan_in[1]``, and port skew 57.7 ps against
the specification's 47.15 ps in both revisions. All runs are on a new
machine, so every level was rebuilt from the RTL. The flow up to detailed
routing is unchanged from ``547aad5``, and its readings equal
``route-top-18``'s (routed setup -15.8 ps, then -3.9 ps after the 15 SLVT
swaps, and the same tap measurement), so the three top-level runs below
differ only in the ECO.

Causes, as read from the runs
-----------------------------

**Setup into u_slc3.** The ECO measures each slice's lateness flat, and on
this database it read ``u_slc3``'s registers 58.1 ps after the top's and
took three of its four pad stages off. Sign-off reads the slice through its
view, where each stage taken off brings the capture clock at every input
pin of the slice forward. The worst setup into ``u_slc3``'s pins, read
through the views on the routed extraction before any edit, was 26.1 ps
at SS: three stages of about 25 ps each were more than it could pay.

**Port skew.** The failing registers are port 0's L2 landing registers.
The landing gates are planned 20 ps ahead of the mean on the mean of the
SS and FF offsets. At global routing port 0's landing gate had 255.8 ps of
tree below its pin at SS and 160.1 ps at FF (the other landing gates 158.8
to 184.6 ps at SS), so its registers sat 27.8 ps early at SS and 12.6 ps at
FF. On the routed extraction, the ECO's first reading of the port
registers (3,325 by the flow's count, which takes every register that a
port reaches through logic) was::

    [INFO FLW-1057] port registers at slow: 3325, mean 651.4 ps, from -57.5 to +35.4 ps, a stage 29.1 ps
    [INFO FLW-1057] port registers at fast: 3325, mean 402.3 ps, from -45.9 to +32.1 ps, a stage 17.0 ps

Sign-off had read 57.7 ps early at ``landed_data[12]`` against a mean of
651.7 ps on ``route-top-18``. At FF the earliest are port 1's landing
registers.

ECO changes
-----------

- ``a36907c``: a tap loses no more pad stages than the worst setup into
  its partition's pins pays for at SS and FF, with 10 ps kept; a leaf whose
  earliest port register is more than 36 ps before the port registers' mean
  at either corner gets ``BUFx4`` stages at its clock input, timed in the
  hold plan as a longer wire into the leaf.
- ``7ec3e02``: a second hold round on the rerouted wires, for endpoints
  under 3 ps.
- ``f703239``: the second round puts only ``HB4xp67`` at a partition's pin,
  and the port pads' nets are renamed apart from the pads before its
  extraction.

The readings that all three runs share::

    [INFO FLW-1052] taps: u_slc2 registers 39.2 ps after the top's, 2 of 6 pad stages of 21.1 ps would come off
    [INFO FLW-1054] taps: u_slc2 setup into its pins 49.0 ps at slow, 1 of 2 stages paid with 10.0 ps kept
    [INFO FLW-1052] taps: u_slc3 registers 58.1 ps after the top's, 3 of 4 pad stages of 21.1 ps would come off
    [INFO FLW-1054] taps: u_slc3 setup into its pins 26.1 ps at slow, 0 of 3 stages paid with 10.0 ps kept
    [INFO FLW-1066] port registers: 33 leaves take pad stages (...)
    [INFO FLW-1038] hold: 113 endpoints planned, 1 of them on paths from a partition

The 33 leaves are 24 of port 0's landing tree and 9 of port 1's, one stage
each. One of ``u_slc2``'s pad stages came off and none of ``u_slc3``'s.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - ECO of
     - Result
   * - ``route-top-19``
     - ``a36907c``
     - ECO reading: setup +0.8 ps, hold -6.3 ps (SCH's ``wr_credit``, which
       sign-off passed on ``route-top-18``). In ``make signoff`` the top's
       sign-off of revision A read setup +0.8 ps and passed ``clocks``, but
       failed ``slack`` on hold at FF: -0.25 ps from port 0's
       ``landed_data[3]`` to ``u_slc3/ret_data[3]``, in both modes. The
       first round had read that endpoint at 8 ps or more, and the reroute
       left it at -0.69 ps. ``make signoff`` was stopped there.
   * - ``route-top-20``
     - ``7ec3e02``
     - The second round took 17 endpoints under 3 ps, placed 11 cells
       (``wr_credit`` pins: no cell fits) and routed 22 nets again. Its
       ``BUFx2`` at ``u_slc3/ret_data[228]``, behind an ``INVx4`` that drives
       all four slices, cut the pin's slew from 42 ps to 12 ps, and the view's
       hold requirement grew by more than the cell's 19.8 ps: the endpoint
       went from +2.1 ps to -6.4 ps at FF. Sign-off's timing checks alone
       (``--only timing``): ``slack`` FAIL, hold -5.97 ps at that endpoint,
       setup +0.8 ps; ``clocks`` PASS.
   * - ``route-top-21``
     - ``f703239``
     - The second round took the same endpoints and put ``HB4xp67`` at the
       four slice pins (``u_slc3/ret_data[3]``, ``[211]``, ``[228]``,
       ``u_slc0/ret_data[429]``); ECO reading setup +0.8 ps, hold -6.3 ps
       (``wr_credit`` only). Sign-off: see below.

Sign-off of route-top-21
------------------------

``route-top-21`` ran in a second working folder: a clean clone of
``f703239`` whose build held a copy of the top's flow up to detailed
routing from the main folder and links to the partitions' builds, views and
sign-off reports of this session. The phases of ``make signoff`` were run
there by hand, in its order: ``make route-rsv_top`` (the ECO), ``make
finish-rsv_top``, then beside each other the top's sign-off with
``--record``, ``make revision-b-sources respin-rsv_top`` followed by the
revision B top's sign-off with ``--record``, and the checks after sign-off
(``make -k VIEW_SOURCE=6_final check-floorplan-rsv_top signoff-checks
revision-b-checks handoff xor xor-bad-input``). ``make signoff`` as one
command was not run on ``f703239``.

Verdicts::

    SIGNOFF PASS rsv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rsv_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - ``rsv_top``
     - ``rsv_top_b``
   * - setup, func/SS (``u_reset.rst_port_east_n`` to ``u_sch``)
     - +0.8 ps
     - +0.8 ps
   * - hold, func/FF (``gen_port[1].u_return.landed_data[100]`` to
       ``u_slc0``)
     - +4.1 ps
     - +2.4 ps
   * - port skew, SS / TT / FF (limit 47.15 ps)
     - 45.5 / 44.9 / 45.4 ps
     - -
   * - clock slew at TT (limit 60 ps)
     - 37.6 ps
     - -

The port skew's worst register is now port 1's
``landed_data[112]`` (608 ps at SS against a mean of 653.5 ps), with 1.6 ps
to spare; ``scan_in[28]`` into ``u_slc3`` no longer appears among the worst
setup paths. Both margins are thin: setup +0.8 ps on ``u_sch/rst_port_n``
is the path that the ECO's setup swaps already took, and the ECO pads a
leaf only where its own reading puts a port register more than 36 ps from
the mean, which left port 1's ``landed_data[112]`` at 45.5 ps in sign-off.

Checks after sign-off (revision A)::

    FAIL setup/func/SS: WNS -20.70 ps, TNS -703.48 ps, 113 violating endpoints
    FLAT TIMING FAIL

Flat timing: internal paths keep +40.8 ps at SS and hold passes at both
corners (+4.4 ps at FF); the 113 failures are all on paths from input ports,
worst ``l2_0_req_ready`` into ``gen_port[0].u_return.near_full_q``
(-20.7 ps), then ``gen_port[2].u_return.slice_q`` and
``u_decoder.rsp_data``. Flat timing counts those budgets from a slice
register (``u_slc0/g_lane[3].u_lane.g_entry[0].entry_q[173]``), and
``u_slc3`` now keeps the four tap pad stages that flat timing reads
58.1 ps late.

View check (``runs/view_check_revA.txt``): VIEW CHECK FAIL, view minus
flat up to +11.4 ps of setup at SCH's ``wr_credit[2]`` (func/SS), +12.5 ps
at ``u_slc3/scan_in[0]`` (func/FF), +35.5 ps at the top's ``scan_out[42]``,
and SCH's ``wr_addr`` pins unconstrained flat in the shift mode.

Revision B: flat timing FAIL, setup -19.2 ps at SS on 94 input port
paths (internal +28.3 ps, hold +5.0 ps at FF); view check FAIL
(``runs/view_check_revB.txt``).

The view check's bad-input test failed as before: the check already fails
on the original views, so the test cannot show its bad input being caught.

Passed: targets at all three levels, scan shift through every chain of the
slice, SCH and the top (52 chains) in both revisions, the four-state run,
the bad-input tests of the floorplan check, targets (27 cases), IR sum,
scan (2 of 2), four-state, flat timing and the XOR (5 of 5), the hand-off
views of both revisions, and the base-layer XOR of the two top-level GDS
(19 layers equal). The checks' make ended with exit 2 for flat timing and
the view check in both revisions and the view check's bad-input test.

Partitions
----------

In this session's ``make signoff`` (stopped after the top's first
sign-off), the partitions' sign-off passed in both revisions with the
figures of ``runs/signoff.csv`` unchanged: ``rsv_slc`` 27 checks,
``rsv_sch`` 26, ``rsv_slc_b`` 29, ``rsv_sch_b`` 28.
