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
SAT before it counts (that proof has not yet been seen to fail on a wrong mapping).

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
and 85,182 in the slice, the same in both revisions. The project's XOR of
the two GDS fails on M1 alone, in both partitions::

    SCH    19/0    M1 drawing     572900     572940      207
    slice  19/0    M1 drawing     882427     882469      279
    FAIL base XOR: 1 of 19 layers differ

Every difference is a piece of a V1 via's M1 enclosure (18 by 11, 9 by 22
or 18 by 7 nm) outside the cell's M1. The router joins each pin of a
rerouted net with a VIA12 whose 18 by 22 nm enclosure often leaves the pin,
for example on a pin's 18 nm horizontal bar. The base has such vias too, so
a net whose wires are ripped loses some and gains others. The pieces sit on
the rerouted nets (75 in SCH, 64 in the slice: the patch, the new flops'
clock leaves and scan nets, the spare groups' tie nets) and on neighbours
that the router moved. Sign-off's ``frozen`` check agrees::

    FAIL  frozen       7 of 8 items passed, 89 s
            fail layer/M1: 109 changes: _00138_ (VIA12 new at 32.733 74.331), ...

That is SCH. The slice lists 155 changes.

``make respin-rsv_top`` copied the top's revision A database of
``route-top-4`` and streamed its GDS again with the respun partitions. The
XOR of the top's two GDS differs in 1,323 M1 pieces, which are the slice's
279 four times and SCH's 207.

ORFS's ``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` set to M1 do
not keep the enclosures inside the cells. On the platform's ``gcd`` (routed
from global routing on, outside this project) 224 of 1,149 VIA12
enclosures left the cell's M1 with the setting and 461 without it.

Scan
----

The scan shift simulation (``scripts/scan/scan_shift.sh`` on each respun
netlist, in a folder of its own) passes. SCH has 8 chains of 529 to 531
flops, 4,238 in all against revision A's 4,234. The slice has 9 chains of
935 to 936 flops, as before, since its patch adds no flop. The trace leaves
every flop named ``spare_*`` out of its count of chained flops, so it would
not notice a used spare flop that is on no chain.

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
- M1 must stay as taped out where the router places V1 vias, and neither
  the base nor the respin can guarantee that with the router settings tried
  here. The respin would have to keep the via of every pin that keeps its
  net, and place each new via where its M1 enclosure lies inside the cell's
  M1, with a check of our own on each access point. Sign-off's ``frozen``
  check lists new and removed VIA12 vias as M1 changes, so the partitions'
  ``[frozen]`` layers also need a decision on V1 vias whose enclosure stays
  inside the cell's M1.

Fixes made to the respin scripts
--------------------------------

- ``spare_reach.tcl`` stopped at its fourth line (``invalid command name
  "double"``).
- The incremental global route started after the netlist edits. It now
  starts ahead of them, so that the router's callbacks see every change.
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
  start, so the retry itself has not run.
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

Not run: sign-off of revision B beyond the ``frozen`` check of the two
partitions, timing and the scan shift of the top's revision B, and the
retry after DRT-1231 in a new session. The SAT proof in ``map_spares.tcl``
has not been seen to fail on a wrong mapping.
