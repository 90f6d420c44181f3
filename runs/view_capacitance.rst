Views with pin capacitance ranges, the view check without CRPR, and the run of d2d1b7e
======================================================================================

This record covers the two causes that kept the view check failing on
``route-top-16`` (``release_1_1_attempt.rst``), what was changed for each,
a trial of a clock pin buffer in the partitions that was taken out again,
and one ``make signoff`` on a clean clone of ``d2d1b7e``. Release 1.1 is
not reached: the run's top stopped in its ECO's detailed routing, so the
top has no sign-off in this run, and the views' pessimism left SCH's
``wr_credit`` inputs with hold that the ECO could not mend.

Pin slack with CRPR
-------------------

The check read each pin's slack as OpenSTA's pin property, which on
``route-top-15`` gave 221.4 ps of hold on ``u_slc1/lane_free[1]`` through
the views where ``report_checks -through`` gave 168.3 ps. The cause is
clock reconvergence pessimism removal (CRPR). OpenSTA keeps one arrival
per clock edge at a pin and prunes a much later one, and the required time
that it carries back from an endpoint holds the CRPR credit of the path it
kept. A pin whose own path has less credit then reads the credit of
another path.

``tests/view_check/crpr_vertex_slack.tcl`` shows it on ten cells of a
scalar library of the project's own (``sta``, run in CI as step
``crpr-vertex-slack``). ``launch_near`` shares two 200 ps clock stages with
the capture flop and reaches the AND gate 200 ps before ``launch_far``,
which shares none::

    crpr on  merge/A  hold: pin property  -172.50 ps, worst path  -172.50 ps, property minus path +0.00 ps
    crpr on  merge/B  hold: pin property    17.50 ps, worst path   -22.50 ps, property minus path +40.00 ps
    crpr off merge/A  hold: pin property  -212.50 ps, worst path  -212.50 ps, property minus path +0.00 ps
    crpr off merge/B  hold: pin property   -22.50 ps, worst path   -22.50 ps, property minus path +0.00 ps

A first variant of the netlist, with the late launch on the shared trunk,
read the property 20 ps worse than the path instead, so the error goes
either way. Both readings of the view check (``boundary_slack.tcl``) now
take pin slack with CRPR off and write ``crpr off`` into their boundary
files, which ``compare.py`` requires. Flat timing's own verdict keeps CRPR.
A view holds the partition's clock tree inside its arcs, so a path's
common clock path through a view ends at the partition's clock pin, where
flat it may go on inside: its CRPR credit through a view is never the
larger, and leaving CRPR out of both readings hides no optimism.

Pin capacitance
---------------

A view gave each input pin its net's total capacitance as one lump. From
the top, the net's resistance shields part of it. ``flow/common/pi_model.py``
reduces each input net of the partition's SPEF to the pi model of O'Brien
and Savarino (near capacitance, resistance, far capacitance), with the
loads' pin capacitance from the Liberty, and ``views.tcl`` writes
``rise_capacitance_range`` and ``fall_capacitance_range`` from the near
capacitance to the lump after the pin's capacitance. OpenSTA reads the
smaller figure in early timing and the larger in late timing; a small
netlist with a BUFx4f driving a pin of range 4 to 18 fF read 30.8 ps early
and 54.1 ps late, and 54.1 ps both ways without the range. The pi model's
total equals the lump that ``write_timing_model`` gave on every pin looked
at (slice ``clk`` 17.99 fF). The largest ranges of the slice's SS view of
this run, as ``views.tcl`` logs them::

    [INFO FLW-1061] ret_tag[13]: capacitance 20.45 fF, near 2.62 fF (pi model total 20.45 fF)
    [INFO FLW-1061] ret_tag[12]: capacitance 18.22 fF, near 1.62 fF (pi model total 18.22 fF)
    [INFO FLW-1061] ret_data[207]: capacitance 19.10 fF, near 2.61 fF (pi model total 19.10 fF)
    [INFO FLW-1061] ret_tag[10]: capacitance 18.85 fF, near 2.92 fF (pi model total 18.85 fF)
    [INFO FLW-1061] clk: capacitance 17.99 fF, near 2.77 fF (pi model total 17.99 fF)

The slice's clock port feeds two BUFx24 of the tree, the root about
110 um away along the axes, and its net's pi model has 1.36 kohm between
the near and the far capacitance. The near capacitance is a bound for any
driver, not an estimate for the top's: the top's last clock stage is a
BUFx4, which saw about 12.5 fF flat on ``route-top-16`` (an estimate from
its 36.6 ps flat against 46.3 ps into the 18.3 fF lump, at the BUFx4f
table's slope of about 1.7 ps per fF at SS). The range therefore gives early timing
into a slice's clock and data pins more pessimism than the net holds.

Clock pin buffer, taken out again
---------------------------------

``de7ba9b`` and ``22a2f93`` put a BUFx16f beside each partition's clock
port after the tree, so that the port's net would be a few micrometres
long and its lump exact (2.34 fF in the slice). The first clean run of
``de7ba9b`` stopped in the clock-tree step of SCH, since ``insert_buffer``
refuses the parasitics that the scan reorder leaves stale (EST-0104); the
fix estimates them first. The second (``22a2f93``) routed both partitions
(ECO readings: slice setup +21.4 ps, hold +2.1 ps; SCH +16.7 / +6.1 ps; the
slice's mean clock arrival at SS 287.0 ps, 264.2 ps without the buffer).
But its revision B respins did not converge: SCH still had 4 design-rule
misses on respun nets after 9 of its 10 attempts, and the slice 14 after
its first, where the unchanged partitions take 3 and 5 attempts. Revision
B's frozen lists also name the nets that the respin touches on the
earlier databases. The buffer was taken out (``d2d1b7e``) and that run
stopped. A trial ``make signoff`` of ``67acbbb`` ran beside these only
as far as revision B's respins, which converged as before (SCH 14, 8 and
3 misses in its first three attempts); its partitions' netlists are the
same files as those of the run below.

The run of d2d1b7e
------------------

``make signoff`` started at 02:01 UTC on a clean clone of ``d2d1b7e``, on
15 cores with CI beside it for 14 minutes, and exited with status 2 at
04:51.

Partitions. Both rebuilt from the RTL into the same netlists as the trial
of ``67acbbb`` (``route-slc-9``, ``route-sch-9``; same md5 of
``6_final.v``), with the same ECO readings as ``route-slc-7`` and
``route-sch-7``. Revision B's respins converged in 3 attempts (slice:
16, 5, 0 misses) and 5 (SCH: 14, 8, 3, 1, 0). Sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup at SS
     - Hold at FF
   * - ``rsv_slc``
     - SIGNOFF PASS
     - +8.2 ps
     - +4.0 ps
   * - ``rsv_sch``
     - SIGNOFF PASS
     - +17.6 ps
     - +4.5 ps
   * - ``rsv_slc`` revision B
     - SIGNOFF PASS
     - +9.4 ps
     - +5.0 ps
   * - ``rsv_sch`` revision B
     - SIGNOFF PASS
     - +17.4 ps
     - +4.3 ps

Top (``route-top-17``). The flow read the partitions' views with their
capacitance ranges. After the clock tree, hold repair left -27.8 ps on
``u_sch/wr_credit[1]`` (RSZ-0064: it could not mend every hold check
within its margin), and at global routing the flow read -22.2 ps of setup
and -30.3 ps of hold. The ECO on the routed database read::

    [INFO FLW-0972] timing ECO: 15 cells to SLVT for setup and 2 for slew, setup 10.8 ps (was -12.3), hold -28.9 ps
    [INFO FLW-1052] taps: u_slc1 registers 38.1 ps after the top's, 2 of 10 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc2 registers 38.3 ps after the top's, 2 of 6 pad stages of 21.1 ps come off
    [INFO FLW-1052] taps: u_slc3 registers 46.0 ps after the top's, 2 of 4 pad stages of 21.1 ps come off
    [INFO FLW-1024] u_sch/wr_credit[1]: hold -24.2 ps (FF), -17.0 ps (SS), setup 73.0 ps, BUFx2_ASAP7_75t_L
    [WARNING FLW-1022] u_sch/wr_credit[4]: hold -11.7 ps (FF), -2.6 ps (SS), setup 39.3 ps: no delay cell fits
    [WARNING FLW-1022] u_sch/wr_credit[3]: hold -10.6 ps (FF), 13.2 ps (SS), setup 47.7 ps: no delay cell fits
    [WARNING FLW-1022] u_sch/wr_credit[2]: hold -5.3 ps (FF), 20.2 ps (SS), setup 46.0 ps: no delay cell fits
    [WARNING FLW-1022] u_sch/wr_credit[5]: hold -1.4 ps (FF), 27.4 ps (SS), setup 41.0 ps: no delay cell fits
    [INFO FLW-1038] hold: 646 endpoints planned, 26 of them on paths from a partition
    [INFO FLW-1037] clock: 7 pad stages taken off the taps (slc0 1 slc1 2 slc2 2 slc3 2)

646 delay cells (254 on ``route-top-16``), 26 of them on paths from a
partition (0), and 7 pad stages off (3). The ``wr_credit`` nets run about
9.5 fF inside SCH with a near capacitance of 1.3 fF, so their hold reads
the top's driver into 1.3 fF. Four of them kept a hold miss at FF with no
delay cell that leaves 20 ps of setup. The slices' registers read later
against the top's because their clock pins' early capacitance is 2.8 fF
against a lump of 18.0 fF.

The ECO's detailed routing then stopped after 16 minutes with DRT-1231
(``gen_port[0].u_return.head_q[0]$_SDFFE_PN0P_/SE`` has no access point),
on a pin of a net that the ECO had not touched: the trap that ``signoff
help closing`` describes for an ECO on a routed block (section asap7, at
20,000 cells and more). The top's flow failed there, and
every later phase that needs the top (its sign-off in both revisions,
flat timing, the view check, the hand-off of the top, the XOR) failed for
the missing database. Where they had their inputs, the own checks passed: targets
of both partitions, scan shift through every chain of both partitions in
both revisions, four-state, and the bad-input tests of scan (2 of 2),
four-state and the XOR (5 of 5 cases). The targets of the top, IR sum and
the floorplan check of the top did not run for want of the top.

View check before the ECO's hold cells
--------------------------------------

With the top stopped, the view check was run outside ``make signoff`` on
what the ECO had written before its hold cells: the routed top after its
15 SLVT swaps (``5_2_taps/rsv_top.v`` and ``5_2_top_eco.spef``, the pair
that the ECO's own tap sessions read), the partitions' final netlists and
SPEF, the partitions' views of the run, and engine views written by the
hand-off rules from the routed database before those swaps
(``5_2_route.odb`` with the same SPEF), all in a folder of its own
(``HANDOFF_FLOW`` pointed at it). Flat sessions took 201 s and the view
sessions 36 s. The summary, in ps (view minus flat, positive where the view
reads better)::

    session   level          check    pins  over  view-flat      view      flat  worst pin
    func/SS   rsv_slc        setup    5528    12     +14.67    187.35    172.68  u_slc0/scan_in[1]
    func/SS   rsv_slc        hold     5528    36      +6.63    333.76    327.13  u_slc3/scan_out[6]
    func/SS   rsv_sch        setup    1031    34     +24.24     54.08     29.84  u_sch/wr_credit[0]
    func/SS   rsv_sch        hold     1031   300     +18.39    143.71    125.32  u_sch/wr_data[141]
    func/SS   rsv_top ports  setup    1816   616    +313.48    437.50    124.02  scan_out[32]
    func/SS   rsv_top ports  hold     1816  1190    +184.46    281.51     97.05  l2_2_ret_data[23]
    func/FF   rsv_slc        setup    5528    16     +22.63    332.65    310.02  u_slc0/scan_in[2]
    func/FF   rsv_slc        hold     5528    36     +14.36    136.41    122.05  u_slc1/scan_out[8]
    func/FF   rsv_sch        setup    1031    33     +25.73    165.91    140.18  u_sch/wr_credit[0]
    func/FF   rsv_sch        hold     1031   300     +17.86     77.80     59.94  u_sch/wr_data[141]
    func/FF   rsv_top ports  setup    1816   616    +241.31    466.63    225.32  scan_out[28]
    func/FF   rsv_top ports  hold     1816  1190    +131.70    145.21     13.51  l2_2_ret_data[39]

VIEW CHECK FAIL. Beside these, the check failed on slice ``scan_in`` pins
that read no arrival on either side in the functional mode (4,934 failing
lines in all). Neither that nor engine ports hundreds of ps apart was seen
on ``route-top-15``, and neither was traced before this record: the
engine's view came from a database without the swaps that the flat
netlist has, and the pair of netlist and SPEF was the ECO's, not a final
database, so part of it may be of this setup. The partition pins are read
on the same netlist both ways. They show that the capacitance ranges and
the reading without CRPR did not make the views bound flat timing: SCH's
``wr_credit[0]`` reads 24 ps better for setup through the view, and its
``wr_data[141]`` 18 ps better for hold, while the same ranges make SCH's
``wr_credit`` hold 10 to 25 ps worse through the view than the ECO could
mend.

Three of the worst pins were then traced with ``report_checks -through``
in both readings at SS (CRPR off, the sessions' own scripts). All three
worst paths run to or from a port of the top, and the port budgets count
from different registers in the two readings. The SDC takes as
``-reference_pin`` the register nearest the mean clock arrival among the
registers it sees. Through the views that is a top register
(``gen_port[2].u_return.landed_data[145]``, clock at 681.3 ps); flat it is
a register inside a slice (``u_slc2/...small_sig_q[8]``, 715.6 ps), since
flat timing sees the partitions' registers too:

.. list-table::
   :header-rows: 1

   * - Pin, check
     - Path
     - Port delay's reference, view / flat
     - Slack, view / flat
   * - ``u_sch/wr_credit[0]``, setup
     - input port ``wr_credit[0]`` into SCH
     - input delay ends at 1294.3 / 1328.6 ps
     - 54.08 / 29.84 ps
   * - ``u_sch/wr_data[141]``, hold
     - SCH out to output port ``wr_data[141]``
     - output delay at 604.7 / 632.3 ps
     - 143.71 / 125.32 ps
   * - ``u_slc0/scan_in[1]``, hold
     - input port ``scan_in[1]`` into the slice
     - input delay ends at 596.7 / 624.3 ps
     - 78.57 / 116.95 ps

The partition pins' worst readings above are therefore of port paths
whose budgets count from different clocks, not of the views' arcs; the
same difference of 28 to 34 ps lies under the engine ports' figures, with
the reference arrival that the engine reading adds taken from flat's
slice register. The capture side of ``wr_credit[0]`` shows the range at
work: SCH's clock pin is reached 6.6 ps earlier through the view
(377.4 ps against 384.0 ps after the edge), since the last BUFx4 drives
1.67 fF there against 7.19 fF flat. The check must compare port paths
with one reference in both readings (for instance, flat taking the
register that the view reading takes) before its figures say anything
about the views; that was not done in this session.

What was not run
----------------

The top's sign-off in either revision, flat timing of either revision on
a final top, the view check inside ``make signoff``, the top's targets,
IR sum, scan shift and floorplan check, the hand-off of the top and the
XOR. CI passed on a clean clone of ``d2d1b7e`` with only ``PATH`` set and
an empty HOME: 17 steps (the new ``crpr-vertex-slack`` among them) in
822 s, beside this run's top.

Next
----

1. Make the top ECO's detailed routing survive DRT-1231, as ``signoff
   help closing`` describes: destroy the wires of the nets whose pins have no access
   point and route again.
2. Give both readings of the view check one reference register for the
   port budgets, then read the partition pins and the engine ports again
   on a final database; trace the slice ``scan_in`` pins that read no
   arrival in the functional mode.
3. Narrow the early capacitance: the near capacitance is a bound for any
   driver, and leaves the top's last BUFx4 into a slice's clock pin about
   16 ps early (an estimate from ``route-top-16``'s stage delays and the
   BUFx4f table's slope, about 1.7 ps per fF at SS, not a measurement). Buffering each partition input at its pin makes the lump
   exact, but changes the partitions' routing, so revision B's respin and
   its frozen lists must then be made again.
