Revision B respin trial
=======================

We ran the metal-only respin (``make respin-rsv_sch``, ``make
respin-rsv_slc``) on the routed revision A partitions of ``route-sch-3``
(after its timing ECO) and ``route-slc-4``, to see what the respin needs
from the base while the base can still change. Both bases kept their
checksums while the respins read them. Figures are the flow's own, with
parasitics from its extraction (``6_final.spef``), one corner a session.
Revision B was not run through sign-off, apart from the ``frozen`` check.

Patch
-----

The patch comes from the cone netlists of both revisions and is mapped onto
the spare types alone. Every mapping is proved against the generic patch by
SAT before it counts. The proof was seen to fail on wrong mappings (see
`SAT proof on a wrong mapping`_).

.. list-table::
   :header-rows: 1

   * - Figure
     - SCH
     - slice
   * - registers with a new D
     - 8 (``u_pick.blocked[7:0]``)
     - 4 (``u_resolve.wr_data[31:30]``, ``[63:62]``)
   * - new registers
     - 4 (``u_pick.older_channel[2:0]``, ``older_valid``)
     - none
   * - generic gates
     - 57
     - 58
   * - spare gates used
     - 37: 16 NAND2, 13 INV, 4 AND2, 4 NOR2
     - 41: 10 INV, 9 NAND2, 9 NOR2, 6 XOR2, 4 AND2, 3 OAI22
   * - spare flops used
     - 4
     - none
   * - spare groups touched
     - 9 of 43
     - 7 of 60
   * - distance of a gate from its best place
     - 10.0 um mean, 18.1 um at most
     - 6.7 um mean, 13.7 um at most

The requirements estimate about 25 gates for SCH and 12 for the slice. SCH's
patch is larger because each term of the third-last compare is built from
NAND2, NOR2 and INV, and the new flops' QN outputs need inverters. The
slice rounds at both sample counts, and at 8 samples it must rebuild bit 2
of the alpha total and its carry from the group sums, since the base has no
such net. Only register outputs and D pins serve as patch inputs, because
synthesis keeps no other names.

Spare reach
-----------

Distances are from the middle of each register group to each spare group's
tie cell (``build/flow/LEVEL/respin/spare_reach.txt``).

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Middle (um)
     - Groups within 10 / 20 / 40 um
   * - SCH, whole pick unit (``u_pick.*``)
     - 878
     - (22.6, 40.9)
     - 6 / 10 / 20
   * - SCH, blocked-channel mask
     - 8
     - (35.1, 56.7)
     - 1 / 4 / 18
   * - SCH, every register of the patch
     - 13
     - (34.4, 59.4)
     - 1 / 5 / 17
   * - slice, UNORM averaging (``u_resolve.u_unorm.*``)
     - 92
     - (80.6, 42.1)
     - 4 / 8 / 18
   * - slice, written alpha bits
     - 4
     - (96.6, 61.4)
     - 1 / 3 / 15
   * - slice, every register of the patch
     - 11
     - (87.3, 53.8)
     - 1 / 6 / 18

The groups placed for the respin (``RSV_SPARE_NEAR``) sit at the middle of
the whole unit, which in both partitions is far from the logic that
changes. In SCH the candidate table's flops pull that middle 28 um away
from the mask flops at the east edge, and only 4 groups lie within 20 um of
the mask, where the patch needs 8 groups of gates and 4 flops.

Timing
------

``respin-timing`` times the D pins of the unit, the changed registers and
the spare flops, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - revision A
     - after the respin
   * - SCH pick unit, setup SS
     - 54.5
     - 32.6
   * - SCH blocked-channel mask, setup SS
     - 99.3
     - 32.6
   * - SCH pick unit, setup FF
     - 142.2
     - 140.4
   * - SCH blocked-channel mask, hold FF
     - 30.4
     - 53.1
   * - SCH spare flops, setup SS / hold FF
     - -
     - 699.7 / 28.8
   * - slice UNORM averaging, setup SS
     - 67.8
     - 42.7
   * - slice written alpha bits, setup SS
     - 237.7
     - 119.8
   * - slice written alpha bits, hold FF
     - 16.1
     - 47.3

The pick loop's worst path runs from the credit input register through the
eligibility, the rotating pick and the credit update::

    Startpoint: u_pick.credit_in[3]$_SDFF_PN0_
    Endpoint: u_pick.credit_nonzero[1]$_SDFF_PN0_
                           54.5   slack (MET)

That is 5.8% of the period, and 10.5% into the mask itself, where the plan
keeps 15% (141 ps) for this change. After the respin the mask is the
loop's worst endpoint, at 32.6 ps (3.5%)::

    _37273_/Y (AOI21x1_ASAP7_75t_L)        34.6  1032.8
    spare_5_inv_b/Y (INVx1_ASAP7_75t_L)     19.6  1052.4
    spare_5_nand_a/Y (NAND2x1_ASAP7_75t_L)  32.4  1084.8
                                            32.6   slack (MET)

With these spare types the OR into each mask bit takes two stages (INV,
NAND2), and the old D driver now drives a wire to a group up to 16 um away.
The flow's final report of SCH reads 0.55 ps of worst setup in both
revisions and 6.56 ps of worst hold after the respin (6.79 ps before). The
slice's reads 15.04 and 2.21 ps (14.86 and 2.47 ps before).

Base-layer check
----------------

No instance was added, removed, moved or resized. We compared name, master,
place and orientation of every instance of ``6_final.odb``: 59,152 in SCH
and 85,182 in the slice, the same in both revisions. In the first respins
(``respin-sch-2``, ``respin-slc-3``) the project's XOR of the two GDS failed
on M1 alone, in both partitions::

    SCH    19/0    M1 drawing     572900     572940      207
    slice  19/0    M1 drawing     882427     882469      279
    FAIL base XOR: 1 of 19 layers differ

Sign-off's ``frozen`` check agreed (155 changes in the slice, 109 in SCH).

Every difference is a VIA12. Its M1 enclosure is 18 by 22 nm and is the
only M1 that the router draws (no net of either partition has an M1 wire).
On a vertical pin bar 18 nm wide it lies inside the cell's M1, but on the
18 nm horizontal bar of a pin it sticks out by 2 nm above and below, and at
the end of a bar by up to 11 nm. A via that comes or goes at such a point
changes M1. The respin's V1 check (``eco/flow/via_check.py``) lists every
VIA12 that one revision has and the other lacks, with the area of its
enclosure that lies outside the cells' M1. On ``respin-slc-3`` it counts
279 such vias, the same as the XOR's 279 pieces::

    VIA12: 110626 in the base, 110668 after the respin
    new VIA12: 198 inside M1, 127 outside
    removed VIA12: 131 inside M1, 152 outside
    removed  24.021 54.855 clknet_0_g_lane\[3\].u_lane.g_entry\[1\].entry_clk outside M1 by 198 nm2
    removed  98.325 64.305 spare_50_low outside M1 by 198 nm2

By net, 191 of the 279 lie on nets whose pins did not change: the router
moved them out of the way of the patch nets (clock trunks among them) and
placed their pin vias again elsewhere. 35 lie on the spare groups' tie
nets, which were ripped whole although they only lose pins, 17 on other
nets whose pins changed, and 36 on the new patch nets.

Routing the changed nets alone
------------------------------

The respin now edits the netlist in one session and routes in another
(``respin-slc-6``):

1. ``respin.tcl`` makes the netlist edits, strips the wires of the 63 nets
   whose pins changed and writes the edited database.
2. ``hold_nets.py`` makes every other net special for the routing session.
   Its wire is copied into special wires, which the router treats as fixed
   shapes, and the wire itself is detached from the net so that it can be
   attached again unchanged. Wire type ``FIXED`` and ``dont_touch`` do not
   stop the router from moving a net.
3. ``pin_access.py`` gives each instance on a changed net an access pattern
   of its own. A pin whose base VIA12 sticks out of its M1 gets that one
   point, so the via comes back where it was (85 pins in the slice). Other
   pins with a base via get it first, then up to 7 points whose enclosure
   lies inside the pin's M1 (136). Spare outputs, which have no base via,
   get those inside points alone (41). The scan flops' pins that have M2 in
   the cell keep M2 access (33).
4. ``route_patch.tcl`` routes the changed nets with ``detailed_route
   -no_pin_access``, so that the router reads these points from the
   database. Pin access itself cannot run there: its writer stops on the
   pins of special nets (``[ERROR DRT-0300] Preferred access point is not
   found``).
5. ``hold_nets.py release`` turns the held nets back into plain nets with
   their own wires, ``via_check.py`` fails on any VIA12 that changes M1,
   and ``respin_check.tcl`` runs the router's design-rule check
   (``drt::check_drc``) on the region of the changed nets, with every net
   plain. A check of the whole slice at once ran out of memory (38 GB), so
   it runs in tiles of 12 um.

The router does not keep corner or end-of-line spacing to the shapes of
special nets. The second attempt of ``respin-slc-5`` ended with 0
violations from the router and 18 such misses on the check, each between a
respun net and a held net, for example::

    Corner Spacing: net:_03046_ net:eco__04_: (85.6000, 50.5440) - (85.6030, 50.5620) on Layer M2
    Lef58EolKeepOut: net:_00327_ net:net2679: (92.0120, 34.6680) - (92.0420, 34.6860) on Layer M2

Each of them, and each violation that the router leaves, becomes a
blockage (10 nm larger on each side) for the next attempt, and the
blockages are removed before the database is written. ``make`` tries up to
six times.

Result
------

``respin-slc-6`` ran ``make respin-rsv_slc`` with the stage above. Its
first attempt routed the 63 nets with 0 violations after 7 iterations
(103, 16, 11, 2, 1, 1, 0), and the V1 check passed::

    VIA12: 110626 in the base, 110667 after the respin
    new VIA12: 98 inside M1, 0 outside
    removed VIA12: 57 inside M1, 0 outside
    PASS V1 check: no via changes M1

The check then found 16 corner and end-of-line misses next to respun nets
(and 47 among held nets alone, which the base has too), and 0 antenna
violations. The keep-outs did not converge. The second attempt (16
keep-outs) left one short between two patch nets after 10 iterations::

    violation type: Short
        srcs: net:eco__00_ net:eco__04_
        bbox = (85.3870, 50.5620) - (85.4870, 50.5800) on Layer M2

and the third (17 keep-outs) still had 9 violations at its fifth
iteration, when we stopped the run. The same short had stopped
``respin-slc-5``, next to a keep-out at the corner of ``eco__04_``.

The flow's finishing steps (fill, final, report, GDS) were then run by hand
on the first attempt's database, which the loop had written before it
failed, and the results were copied to ``build/flow/rsv_slc/results/asap7/rsv_slc/revb``,
where the sign-off configuration of revision B reads them. On that
database:

.. list-table::
   :header-rows: 1

   * - Check
     - ``respin-slc-3``
     - ``respin-slc-6``, first attempt
   * - XOR of M1 (pieces)
     - 279
     - 0 (``PASS base XOR: 19 layers equal``)
   * - V1 check: vias that change M1
     - 279 (127 new, 152 removed)
     - 0 (98 new and 57 removed, all inside the cells' M1)
   * - nets rerouted
     - 192
     - 63, the changed nets alone
   * - router violations
     - 0
     - 0
   * - ``drt::check_drc`` next to respun nets
     - not run
     - 16 (corner and end-of-line spacing to held nets)
   * - antenna violations
     - 0
     - 0
   * - ``frozen``, ``layer/M1``
     - 155 changes
     - 57 changes, every one a VIA12 inside its pin's M1
   * - scan shift
     - passes, 9 chains of 935 to 936 flops
     - passes, 9 chains of 935 to 936 flops, 8,420 flops
   * - router time
     - 59 min at 4 threads
     - 7 min at 3 threads

The corner misses are the open item. A router that kept those rules to
special nets would need no keep-outs. Lengthening every held M2 and M3
shape by 13 nm at each end (the 31 nm end-to-end spacing less the 18 nm
that the router keeps) did not help: on the same edited database that
route (route trial D) still had 15 violations at its eighth iteration and
was stopped, since the longer ends crowd the base vias that the respin
keeps. Keep-outs placed on the respun side of each miss alone, clear of
the pins' access points, are the next thing to try.

Sign-off's ``frozen`` check
---------------------------

In our runs the check counted a VIA12 at a place where the base had none
as an M1 change, whatever its enclosure, under the net that owns it. A via
that stayed where it was while its pin moved to another net (a spare input
leaving the tie net) was not counted. With every base via kept in place
(route trial C) the check read::

    FAIL  frozen       7 of 8 items passed, 132 s
            fail layer/M1: 41 changes: eco__00_ (VIA12 new at 85.185 48.915), eco__01_ (VIA12 new at 85.077 42.345), ...

These 41 are the vias on the outputs of the 41 spare gates that the patch
uses. A spare output is unconnected in revision A, so it has no via, and
every one of these lies inside its pin's M1. No respin that uses a spare
gate can pass ``layer/M1`` as the check reads it, while the XOR and our own
V1 check pass. The decision belongs to the sign-off configuration: either
V1 vias inside a cell's M1 are allowed (by ``except`` on the patch nets,
with that reason) or the ``frozen`` layers stop at V0 and the XOR stands for
M1.

Scan
----

The scan shift simulation (``scripts/scan/scan_shift.sh`` on each respun
netlist, in a folder of its own) passes. SCH has 8 chains of 529 to 531
flops, 4,238 in all against revision A's 4,234. The slice has 9 chains of
935 to 936 flops, as before, since its patch adds no flop. The trace leaves
every flop named ``spare_*`` out of its count of chained flops, so it would
not notice a used spare flop that is on no chain. On the slice of
``respin-slc-6`` it passes again (``PASS scan rsv_slc: 9 chains of 935 to
936 flops``).

What the base needs
-------------------

- SCH's pick loop must keep more setup slack at SS. The base has 54.5 ps in
  the loop and 99.3 ps into the mask, where the plan keeps 141 ps, and the
  trial spends 67 ps of it. The slice's alpha path keeps 119.8 ps after the
  respin and needs nothing more.
- The respin's spare groups must sit next to the registers that change, not
  at the middle of the unit. In SCH that means the mask and history flops
  (``u_pick.blocked*``, ``u_pick.last_*``) with at least 8 groups, since
  the patch takes 16 NAND2 at two a group and 4 flops at one a group. In the slice it means
  the path from the alpha sums to ``u_resolve.wr_data``, with at least 6
  groups for its 6 XOR2 at one a group.
- Nothing more for M1: the respin keeps every base via in place and puts
  new ones inside the pins' M1, so the base can stay as it is.

Fixes made to the respin scripts
--------------------------------

- ``spare_reach.tcl`` stopped at its fourth line (``invalid command name
  "double"``).
- The incremental global route started after the netlist edits. It then
  started ahead of them, and since ``respin-slc-4`` the routing session
  runs a global route of its own on the changed nets alone.
- A new flop's scan enable pin joined its net without that net being
  routed again.
- Every patch cell was sent to the middle of all the patch's registers.
  Each now settles at the mean of its nets' other pins, and the cells on an
  old or new D net take their spares first. In a trial on SCH's clock-tree
  database (placement parasitics) this raised the mask's setup after the
  respin from 12.2 to 24.1 ps.
- The slice's first respin stopped in detailed routing on a scan-enable pin
  of an untouched flop::

      [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_entry\[1\].entry_q\[130\]$_DFF_P_/SE does not have access point

  A second route in the same session reached 5,071 violations in its first
  pass, where the first route had 185, and was stopped. The session now
  writes out such nets, and ``make`` starts a new session that rips them as
  well (``RSV_ECO_RIP_NETS``). ``respin-slc-3`` was given the net from the
  start, so the retry itself never ran. The routing session no longer
  computes pin access, so the retry was dropped. ``RSV_ECO_RIP_NETS`` still
  names nets to route again.
- The routing moved to a session of its own, with every unchanged net held
  and the access points of the changed pins chosen by the respin
  (`Routing the changed nets alone`_).
- The slice's unit for the reports is the UNORM averaging, where its spares
  were placed.
- ``respin-rsv_top`` is new. Its first run stopped because the flow's GDS
  step logs into a folder that it does not create.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
     - Time
   * - ``respin-sch-1``
     - SCH
     - routed, 0 router and 0 antenna violations; its base was rebuilt
       afterwards, so it was not compared
     - 52 min at 4 threads (router 39 min)
   * - ``respin-sch-2``
     - SCH
     - routed, 0 router and 0 antenna violations; XOR fails on M1
     - 93 min at 2 threads (router 75 min)
   * - ``respin-slc-1``
     - slice
     - stopped on DRT-1231
     - 52 min at 2 threads
   * - ``respin-slc-2``
     - slice
     - second route in the same session, stopped at 5,071 violations
     - about 50 min at 2 threads
   * - ``respin-slc-3``
     - slice
     - routed with the scan-enable net ripped, 0 router and 0 antenna
       violations; XOR fails on M1
     - 75 min at 4 threads (router 59 min)
   * - ``respin-top-1``
     - top
     - stopped in the GDS step (no log folder)
     - 1 min
   * - ``respin-top-2``
     - top
     - GDS streamed with the respun partitions; XOR fails on M1
     - 1 min
   * - ``respin-slc-4``
     - slice
     - changed nets alone, on the base's access points; stopped at 2
       violations after 11 iterations
     - router 12 min at 3 threads
   * - route trial A
     - slice
     - on ``respin-slc-4``'s database, one access point a pin; stopped at
       18 violations after 8 iterations
     - router 22 min at 3 threads
   * - route trial B
     - slice
     - base via first, then points inside the pin; 0 violations after 7
       iterations, V1 check passes (137 new and 63 removed vias, all
       inside M1), 7 corner-spacing misses in one tile of the check,
       ``frozen`` 61 changes
     - router 9 min at 3 threads
   * - route trial C
     - slice
     - every base via held to its place; 1 short left between two patch
       nets at ``spare_39_oai`` after 7 iterations, V1 check passes (41 new
       vias, all inside M1, none removed), ``frozen`` 41 changes
     - router 10 min at 3 threads
   * - ``respin-slc-5``
     - slice
     - ``make`` with every base via held and the pins next to a router
       violation freed; 4 attempts, the last left 1 short between two
       patch nets
     - 51 min at 3 threads
   * - ``respin-slc-6``
     - slice
     - ``make`` with base vias outside the pins held and the others first;
       first attempt 0 router violations, XOR and V1 check pass, 16
       corner misses on the check; second attempt left 1 short, third
       stopped at 9 violations
     - 34 min at 3 threads until stopped (router 7 to 10 min an
       attempt), then 8 min of finishing steps
   * - route trial D
     - slice
     - on ``respin-slc-6``'s edited database, held M2 and M3 shapes 13 nm
       longer at each end; 15 violations at the eighth iteration, stopped
     - router 11 min at 3 threads

SAT proof on a wrong mapping
----------------------------

A scratch copy of ``map_spares.tcl`` swapped NAND2 with NOR2 and AND2 with
XOR2 in every candidate mapping, after ABC and ahead of the proof, and ran
on the slice's patch of ``respin-slc-5``. The proof dropped every one::

    subset AND2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L ... , +strash;dc2;dch -f;map -a;topo: not equivalent, dropped
    ERROR: TCL interpreter returned an error: none of 24 mappings of the patch onto the spare types is equivalent to it

The unchanged script on the same patch kept its mapping (41 cells from at
least 6 groups, no candidate dropped). The copy was not committed.

Not run
-------

The run record "Revision B respin of the slice and SCH" follows on from
here. There the corner misses are traced to the router's handling of
special nets, the keep-outs are replaced, and both respins complete on
their final bases. What follows was the state at the end of this trial.

Revision B of the slice is not finished: ``make respin-rsv_slc`` did not
complete in ``respin-slc-6``, and the database that passes the XOR still
has 16 corner and end-of-line misses. ``respin-timing`` was not run on it,
so it has no timing figures. SCH's respin was not run again on the new
stage, because SCH's new base (``route-sch-4``) was not final in time. Not
run either: sign-off of revision B beyond ``frozen``, and timing and the
scan shift of the top's revision B.

