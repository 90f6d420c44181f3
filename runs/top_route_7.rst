Top with its clock gates on the spine: route-top-7 to route-top-10
=================================================================

This session's machine started without the build cache. Both partitions
were rebuilt from synthesis to GDS from the committed files (``make
finish-rsv_slc`` and ``make finish-rsv_sch``, 8 threads each, side by side;
runs ``route-slc-5`` and ``route-sch-5``). Their sign-off runs
(``signoff-slc-4`` and ``signoff-sch-10``, both with ``--record``) read
SIGNOFF PASS with the same figures as ``signoff-slc-3`` and
``signoff-sch-9`` (setup +8.2 and +17.6 ps at SS, hold +4.0 and +4.5 ps at
FF), so the rebuilt databases time as the landed ones did. Their respins
(``respin-slc-8``, ``respin-sch-5``) completed with 0 router violations, and
both revision B runs (``signoff-slc-b-3``, ``signoff-sch-b-3``) read SIGNOFF
PASS.

The top then ran the clock plan of ``runs/top_gate_taps.rst`` (commit
``648df81``): every clock gate a tap of the spine, each gate's branch two
stages deep, and a 35% slew margin in repair.

Trials of the clock plan
------------------------

Before the partitions were routed, the top was run to its clock tree in a
folder of its own on views of the partitions' placed databases
(``trial-top-7a``) and then of their clock-tree databases
(``trial-top-7b``), 4 threads, to find script faults before the real run.

- ``trial-top-7a`` is no guide to timing: a placed partition has no clock
  tree, so its view gives its ``clk`` pin the whole clock net's load
  (1,361 fF at ``u_slc3/clk``), the spine's buffers saw 1,375 fF, and the
  taps came out between 350 and 1,754 ps. The scripts ran through without an
  error.
- ``trial-top-7b`` balanced every tap to within 18 ps (FLW 994: 485.3 to
  502.9 ps at SS), and after the tree's repair gave setup +14.7 ps and hold
  +5.3 ps on placement parasitics with 10 hold buffers.

route-top-7
-----------

``route-top-7`` builds the top from synthesis on views of ``route-slc-5``
and ``route-sch-5``, at 12 threads (the partitions were done, and the
Makefile now pins the top at 12). The whole flow took 55 minutes, detailed
routing 28 of them (120 minutes at 8 threads in ``route-top-6``).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-top-6``
     - ``route-top-7``
   * - tree (placement parasitics)
     - setup -24.9 ps, hold -6.5 ps
     - setup +15.1 ps, hold -6.7 ps; taps 471.4 to 489.1 ps at SS
   * - global routing
     - no overflow; setup -3.7 ps, hold +8.6 ps; 1,313 hold buffers
     - no overflow; setup +7.5 ps, hold +9.1 ps; 325 hold buffers
   * - detailed routing
     - 9,241 to 0 violations in seven iterations, 120 minutes
     - 8,852, 1,188, 702, 73, 8, 5, 5 and 0 in eight iterations, 28 minutes
   * - timing ECO (flow's extraction)
     - 170 cells to SLVT, setup -29.5 ps
     - no swap needed, setup +32.8 ps

Each gate's branch is now two stages below the gate (FLW 1003: the
decoder's gates 17 leaves under two BUFx24 each, 9 inner buffers removed),
and every tap, gate or partition, is balanced on the spine.

signoff-top-6 (sign-off of route-top-7, with ``--record``)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-5`` (``route-top-6``)
     - ``signoff-top-6`` (``route-top-7``)
   * - setup at SS
     - -23.5 ps (63 endpoints)
     - +14.2 ps, pass
   * - hold at FF
     - -1.4 ps (5 endpoints)
     - -3.7 ps (3 endpoints: landed data and tag bits into ``u_slc2``'s
       return pins, and ``l2_1_ret_valid`` into its landing register)
   * - design-rule slew and load
     - 0.338 ns on 5 pins
     - pass
   * - clocks, IR, LVS, routing, benches, mutants
     - pass (DRC failed on M7.W.2)
     - pass
   * - DRC
     - M7.W.2 on 71 straps 0.8 um wide
     - pass (on the 198 of 988 windows that the deck ran)

The gates' enables, which set the setup miss of ``signoff-top-5``, now
pass: the decoder's gates take their clock from the spine at the tap
balance's arrival, and their branch below is two stages deep instead of
the builder's five. Electrical and DRC pass (the M7 straps are now 0.6 um
wide), so their pending rows had to go: sign-off failed ``drc`` and
``electrical`` only on those stale rows, and its verdict was SIGNOFF FAIL
with ``slack`` open. With the rows renewed, ``signoff-top-7`` on the same
database read SIGNOFF OPEN (29 checks passed, ``slack`` open). Hold misses
by -3.7, -1.7 and -0.9 ps::

    Startpoint: gen_port[3].u_return.landed_data[48]$_DFF_P_
    Endpoint: u_slc2 (rising edge-triggered flip-flop clocked by clk)
      0.3330 ^ gen_port[3].u_return.landed_data[48]$_DFF_P_/CLK
      0.3913 v _15487_/Y (INVx8_ASAP7_75t_L), 117.1 fF
      0.2442 ^ u_slc2/clk
      0.1638   library hold time
                                       -0.0037   slack (VIOLATED)

The global routes had left every endpoint at +9.1 ps of hold or more, with
the flow's 10 ps margin, so on these nets the routed wiring took 13 ps or
more of hold away. The landed bits run from the strip's landing registers
to all four slices on nets of up to 117 fF, which the global routes
underestimate most.

Flat timing across the hierarchy (``run_flat_timing.sh`` on the final
netlists and SPEF of ``route-top-7``, ``route-slc-5`` and ``route-sch-5``)
fails::

    FAIL setup/func/SS: WNS -96.54 ps, TNS -672.75 ps, 8 violating endpoints
    FAIL hold/func/FF: WNS -8.94 ps, TNS -144.98 ps, 39 violating endpoints
    FAIL hold/shift/FF: WNS -8.94 ps, TNS -21.89 ps, 3 violating endpoints

The setup miss is one net, ``gen_port[3]``'s landed bit 184 into
``u_slc0``'s lane entries: the flat run reads 526.8 ps of wire delay and
1,575 ps of slew from ``place8920`` (BUFx5, 112.5 fF) to ``u_slc0``'s input
buffer, where sign-off on the partitions' views reads the top's slew and
setup inside their limits. The flat run is right on that net: the section
on ``route-top-10`` below finds the cause. The hold misses are the landed bits into the slices and
SCH's pick valid into ``u_slc2``'s read-ahead stage.

Hold margin at the landed bits: route-top-8 and route-top-9
----------------------------------------------------------

Both runs started from ``route-top-7``'s clock-tree database in folders of
their own, so that ``signoff-top-6`` could read ``route-top-7`` meanwhile,
and changed only the repair after global routing
(``flow/rsv_top/global_route_balance.tcl``; commits ``84cc3e5`` and
``cdb42fb``): the capture ends of the landed bits got more hold uncertainty
for that repair alone, with ``set_clock_uncertainty -hold`` on their pins
(a trial on ``route-top-7``'s routed database showed that this moves
exactly those checks by the amount given).

.. list-table::
   :header-rows: 1

   * - Run
     - Extra hold uncertainty
     - Global routing
     - End
   * - ``route-top-7``
     - none
     - setup +7.5 ps, hold +9.1 ps, 325 hold buffers
     - routed, signed off
   * - ``route-top-8``
     - 12 ps at the slices' clock pins and the 1,104 landing registers
     - setup -12.4 ps, hold +8.1 ps; 1,545 endpoints under the margin
     - stopped in detailed routing
   * - ``route-top-9``
     - 12 ps at the slices' clock pins, 4 ps at the landing registers
     - setup -12.4 ps, hold +6.5 ps, 382 hold buffers
     - detailed routing killed for memory beside two sign-off runs

On ``route-top-8`` the repair put up to three HB4xp67 on the L2 inputs into
the landing valid registers (101, 94 and 62 ps at SS on ``l2_1_ret_tag[1]``
into ``landed_valid[1]``), and that path fell to -27 ps on the
placement estimate. ``route-top-9`` kept the landing registers at 4 ps and
still ended at the same -12.4 ps, so the setup loss comes with the extra
margin at the slices' pins: a hold buffer on a landed bit delays it into
all four slices, as one net feeds them all. Both runs were judged at
global routing as worse than ``route-top-7``, and the flow went back to
``route-top-7``'s (commit ``3252056``).

Slew at the slices' return pins: route-top-10
---------------------------------------------

Looking for the cause on ``route-top-7``'s routed database with the flow's
SPEF, the landed bit that the flat run flagged reads 536.9 ps of wire delay
and 1,605 ps of slew at ``u_slc0/ret_data[952]``: one BUFx5 at (40, 186) um
drives the bit to all four slices, from y = 82 to 363 um. Neither the
flow's repair nor sign-off's electrical check saw it, because the
partitions' views, written by ``write_timing_model``, give their input pins
no slew limit. A library default (``default_max_transition``), tried
first on that database, was applied to their output pins only and flagged
8 of SCH's outputs (up to 480 ps, ``u_sch/rgn_seq[3]``). With
``max_transition : 320`` on every input pin, the same database reads 2,349
pins over the limit, 2,346 of them the slices' return pins (up to
1,614 ps).

``flow/common/views.tcl`` now writes that limit, the kit's 320 ps, on every
input and output pin of the views (commit ``047fa55``), and
``route-top-10`` builds the top from synthesis on such views of
``route-slc-5`` and ``route-sch-5``, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-top-7``
     - ``route-top-10``
   * - placement repair
     - 540 buffers in 449 nets
     - 814 buffers in 468 nets
   * - tree (placement parasitics)
     - setup +15.1 ps, hold -6.7 ps
     - setup +8.1 ps, hold -8.5 ps; taps 469.5 to 488.6 ps at SS
   * - global routing
     - setup +7.5 ps, hold +9.1 ps; 325 hold buffers
     - no overflow; 1,704 buffers in 1,132 nets for slew, 1,019 hold
       buffers; setup -8.5 ps, hold +2.2 ps
   * - detailed routing
     - 8 iterations to 0 violations, 28 minutes
     - 9,543, 1,506, 1,090, 34, 1, 1 and 0 in seven iterations, 25 minutes
   * - timing ECO (flow's extraction)
     - setup +32.8 ps
     - setup +19.3 ps, no swap needed
   * - cells, hold cells, spares
     - 24,190; 2,941 (12.2%); 2.04%
     - 27,656; 3,615 (13.1%); 1.93%

Sign-off of ``route-top-10`` (``signoff-top-8``, with ``--record``, on
views that limit every pin's slew):

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-7`` (``route-top-7``, views without pin limits)
     - ``signoff-top-8`` (``route-top-10``)
   * - setup at SS
     - +14.2 ps
     - -0.1 ps on 1 endpoint (``cmd_data[4]`` into the queued gate's enable)
   * - hold at FF
     - -3.7 ps on 3 endpoints
     - -7.7 ps on 13 endpoints (landed bits into the slices' return pins)
   * - design-rule slew at SS
     - pass (the slices' pins unlimited)
     - 13 pins of the scan-enable net over, up to 0.479 ns at
       ``u_slc1/scan_en``
   * - clocks: port-register skew at SS, clock slew at TT
     - 34.3 ps, 37.2 ps
     - 38.9 ps, 34.6 ps
   * - static IR drop, VDD / VSS
     - 1.65% / 1.32%
     - 1.65% / 1.32%
   * - DRC, LVS, RTL comparison, benches, mutants, coverage
     - pass
     - pass
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF OPEN (``slack``, ``electrical``)

The slices' return pins now pass the slew limit: the repair buffered
1,132 nets at global routing, and the flat run's setup miss on the landed
bits is gone (flat setup -21.0 ps, on ``cmd_data[4]`` into the queued
gate's enable and the decoder's registers; hold -11.0 ps on 63 landed bits
into the slices' lane entries, -8.6 ps in the shift mode). What stays open
is small on setup and larger on hold: the landed bits now carry
repeaters, and the repair at global routing added 1,019 hold buffers
(325 on ``route-top-7``), yet the routed wiring still took hold from the
bits into ``u_slc3``. The 13 slew misses are all on the scan-enable net:
``u_slc1/scan_en`` (0.479 ns, now limited by the views) and the scan
enables of ``gen_port[2]``'s landing registers and gate (up to 0.390 ns),
which ``route-top-7`` kept under the limit.

The project's own checks on ``route-top-10``: the targets pass at every
level (outline 1.482, SLVT 8.3% at the top and 6.8% in all, spares
1.93%), the scan shift passes through all 52 chains (1,192 cycles), and the
base XOR of the revision A and B top GDS through M1 is empty.

``route-top-10`` is the top's database from here on; ``route-top-7``'s
sign-off stands as the record of the clock plan alone.
