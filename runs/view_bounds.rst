Timing views that bound flat timing: the first pass
===================================================

Release 1.0 and the clean ``make signoff`` of ``4b44218`` were signed off
on partition views that gave each output one clock-to-output arc, from the
latest clock path, and counted each input's checks from one clock path at
ideal slews. The top therefore read hold out of a partition, and setup
into one, up to 17.9 ps better than flat timing (``top_route_13.rst``),
and its ECO padded the 170 paths out of a partition with margins measured
on earlier databases. This record covers the new views, the ECO without
those margins, the view check that compares the views with flat timing,
and what the check found.

The views
---------

``flow/common/views.tcl`` still starts from ``write_timing_model``, and
then writes every timing group again from the view session's own timing:

- Each output gets two clock-to-output arcs, from the latest and from the
  earliest register path. OpenSTA keeps only one of two arcs with the same
  pins and type (a wrapper with both read 233.9 ps for setup and 233.8 ps
  for hold at ``sec_data[253]``), so the arcs carry the conditions ``clk``
  and ``!clk``. With them the wrapper read 233.9 and 222.3 ps.
- Only paths that registers launch count. In a first top trial (on
  ``942c589``, stopped after global routing) SCH's reset reached ``wr_valid``
  through logic, its input-launched path became the earliest arc (74 ps),
  and the top's global route read -114.4 ps of hold at ``wr_valid``.
  Combinational arcs (SCH's ``rst_port_n`` to ``wr_valid``, the only one)
  get their own latest and earliest tables.
- Each input's setup check counts from the earliest capture clock path and
  its hold check from the latest, with the level's derates and without
  clock uncertainty. On the revision B slice at FF, ``scan_in[0]`` went
  from -106.4 to -95.9 ps of setup constraint and from 124.3 to 136.2 ps of
  hold constraint, 10 and 12 ps more pessimistic.
- Tables run over the clock pin's slew (10, 60 ps), the data pin's slew
  (5 to 200 ps) and the load (1.44 to 92.16 fF). A view session takes about
  40 s.

The top's ECO and the shared swap step
--------------------------------------

The post-route swap step (``flow/eco/route_eco.tcl``) gave its 4 ps setup
margin in seconds, so it swapped for negative slack only, and it read the
routed parasitics before nets named like their drivers were renamed. Both
are fixed in the step, which is now the one way for every level, and the
top's ECO calls the same step after its reroute. Both partitions were
rebuilt from their fill stage with it (``route-slc-6``, ``route-sch-6``).
Their flow readings were over the margin already (setup 14.9 and 18.2 ps),
so no cell was swapped for setup, and sign-off read exactly release 1.0's
figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (``signoff-slc-4``, ``signoff-sch-10``)
     - After (``signoff-slc-5``, ``signoff-sch-11``)
   * - ``rsv_slc``
     - setup +8.2 ps, hold +4.0 ps
     - setup +8.2 ps, hold +4.0 ps, SIGNOFF PASS (27 checks)
   * - ``rsv_sch``
     - setup +17.6 ps, hold +4.5 ps
     - setup +17.6 ps, hold +4.5 ps, SIGNOFF PASS (26 checks)

The top's ECO no longer adds the partition margins (18.0 ps at SS and
12.5 ps at FF on hold out of a partition, 18.0 ps on setup into one) and
no longer has its own setup swap. The tap rebalance now measures each
partition's lateness in the run. Two ``sta`` sessions (SS, FF) read the
routed top's netlist and extraction with the partitions' final netlists
and SPEF, and a tap loses the nearest whole number of its pad stages to the
mean lateness of its registers behind the top's own. On ``route-top-15``::

    [INFO FLW-1052] taps: u_sch registers -2.4 ps after the top's, 0 of 8 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc0 registers 9.0 ps after the top's, 0 of 12 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc1 registers 22.5 ps after the top's, 1 of 9 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc2 registers 17.6 ps after the top's, 1 of 5 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc3 registers 24.2 ps after the top's, 1 of 3 pad stages of 21.1 ps come off

The fixed counts from ``route-top-11`` had taken two stages off
``u_slc3``'s tap.

``route-top-15`` is the top rebuilt from synthesis on the new views, with
this ECO, in the working build of ``4b44218`` advanced to ``ca84a03``
(12 threads, beside other runs). Global routing read setup -8.4 ps and
hold +1.3 ps. The ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-top-14`` (margins)
     - ``route-top-15`` (bounded views)
   * - ECO delay cells
     - 237
     - 249
   * - of them on paths out of a partition
     - 170
     - 0
   * - scan-feed buffers to BUFx12f SLVT
     - 171
     - 167
   * - pad stages off the taps
     - 4 (fixed counts)
     - 3 (measured)
   * - hold cells of the top
     - 3,852 of 27,889 (13.8%)
     - 3,574 of 27,588 (13.0%)
   * - ECO's reading, setup / hold
     - +13.2 / +3.7 ps
     - +14.3 / -2.4 ps

The hold of -2.4 ps is on SCH's ``wr_credit[7]``, one of eight
``wr_credit`` inputs that now read -2.4 to +8.0 ps of hold at FF, since
their hold checks count from SCH's latest capture clock. They had 44 to
59 ps of setup, and the ECO kept 30 ps of setup after an estimated 30 ps
per delay cell, so none got a cell. The ECO now keeps 20 ps (``a4fd203``).

The view check
--------------

``scripts/view_check`` reads every partition pin and every engine port in
two ways, through the views and flat, at SS and FF in both modes, and
fails where a view reads more than 1 ps better than flat
(``scripts/view_check/README.rst``). Its bad-input test (30 ps taken off
``cand_valid``'s arc) fails the check and names the four slice pins.

On the views of release 1.0 (the revision B build of ``4b44218``) it read
up to +49.2 ps of setup and +33.1 ps of hold at the slices' pins and
+260.5 ps of hold at the engine's ports. On ``route-top-15`` with the new
views, func mode, in ps (view minus flat, positive where the view is
optimistic):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``rsv_slc`` pins
     - +17.1 (``u_slc2/rgn_seq[0]``)
     - +57.7 (``u_slc1/lane_free[1]``)
     - +18.1
     - +12.4
   * - ``rsv_sch`` pins
     - +15.3
     - +9.9
     - +18.1
     - +7.9
   * - engine ports
     - +30.4 (``scan_out[14]``)
     - +11.1
     - +46.7
     - +6.1

VIEW CHECK FAIL. Two causes were found and neither is mended yet.

- The check reads each pin's slack as OpenSTA's pin property, and that
  property does not follow the worst path through a pin. On
  ``u_slc1/lane_free[1]`` at SS the property reads 221.4 ps of hold
  through the views, at the pin and at its loads alike, where
  ``report_checks -through`` the same pin reads 168.3 ps on the earliest
  arc. Flat, the property reads 163.8 ps and the path 158.3 ps. The worst
  pins of the table are therefore not path slacks, and the check must
  read paths through each pin instead.
- A real difference remains at the clock pins. Through the view, the top's
  last pad stage in front of ``u_slc1/clk`` drives the view's lumped pin
  capacitance (18.3 fF) and takes 46.3 ps. Flat, it drives the slice's
  clock net with its resistance and takes 36.6 ps. So the view launches
  about 10 ps late, which is optimistic for hold out of the partition and
  pessimistic for setup. The path through ``lane_free[1]`` reads 168.3 ps
  through the view and 158.3 ps flat, of which 1.3 ps is the arc itself.

The setup gap on ``rgn_seq[0]`` (SCH into every slice, over a long net
with 117 to 158 ps of slew at the slice pins) was not traced.

What ran and what did not
-------------------------

- The partitions' ECO stage, sign-off, and the top's flow ran in the
  working build named above, not from a clean clone. The top's sign-off was
  not run on ``route-top-15``.
- The view check on ``route-top-15`` ran through ``make view-check`` with
  flat timing in the same folder (305 s flat, 47 s views).
- A ``make signoff`` on a clean clone of ``a3347ef``, advanced to
  ``a4fd203`` during its top's global placement, is recorded in
  ``release_1_1_attempt.rst``.
