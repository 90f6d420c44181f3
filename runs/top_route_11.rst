Top timing ECO on the routed database: route-top-11 and route-top-12
====================================================================

``route-top-10`` left sign-off three misses (``signoff-top-8``): hold
-7.7 ps at FF on 13 landed bits into the slices' return pins, setup
-0.1 ps at SS on the decoder's queued gate enable, and slew up to 0.479 ns
on 13 pins of the scan-enable net. ``route-top-11`` is ``route-top-10``
through detailed routing, with a new stage after it: the top's own timing
ECO on the routed database (``flow/eco/top_route_eco.tcl``, the fill step's
hook at the top; the partitions keep ``flow/eco/route_eco.tcl`` and their
stamps). ``make finish-rsv_top`` redid the top from the fill step on, at 12
threads.

Why the flow's routed reading differed from sign-off
----------------------------------------------------

The swap step that every level runs after detailed routing read
``route-top-10`` at setup +19.3 ps and hold -50 ps, where sign-off read
-0.1 ps and -7.7 ps. A session of the project's own on the same database
and the flow's final SPEF, one corner at a time, gave sign-off's figures to
the hundredth of a picosecond (-7.73 ps at FF, -0.11 ps at SS), so the
extraction was not at fault. Two causes were found:

- The scan-enable tree names each buffer and its output net alike, and so
  does the top's clock spine (``clk_spine_w_1`` is both). In the routed
  database before the final report, which renames those nets, the timer
  reads such SPEF nodes as the buffer's pins (STA-1652, "pin not found",
  over a thousand times), and those nets lose their parasitics: the spine's
  stages read 9 to 12 ps at FF instead of 27 to 33 ps, and
  ``u_slc0/ret_data[65]`` read -44.6 ps of hold where it has +34.9 ps.
- The routed step reads the SDC written by the flow, with scan_en free, and
  ``route_eco.tcl`` passes its slack bound to ``find_timing_paths`` in
  seconds while the command takes ps, so it swaps only for negative slack.
  That script is left as it is, since a change would redo both partitions'
  fill steps; the weakness is listed here and in the top ECO's comments.

The ECO stage
-------------

The stage renames the nets apart first (``flow/common/net_names.tcl``),
reads the SDC again in sign-off's functional mode with the tree built, runs
the swap step, and extracts the routed wires once per corner. Then, with
every endpoint read before any edit:

- hold: a delay cell in front of each endpoint under 8 ps at FF, placed next
  to the endpoint's pin, where the endpoint's setup slack at SS keeps 30 ps
  after the cell. The landed bits run from the strip to all four slices;
  a cell at one slice's pin delays that slice alone, where a hold buffer at
  the driver (the repair's) delays all four. The target of 8 ps covers the
  3.3 ps by which flat timing read hold inside the slices worse than the
  views at their pins on ``route-top-10``. 175 endpoints were under it;
  171 got a cell (132 BUFx2, 39 HB4xp67), and 4 with under 8 ps of setup
  room kept their slack (6.6 to 7.7 ps of hold, so they pass).
- slew: a scan-enable load near the limit (288 ps) more than 60 um from its
  leaf buffer moves to the nearest other leaf, and a leaf buffer that keeps
  or takes such a load goes from BUFx4 to BUFx8. ``u_slc1/scan_en`` hung on
  a leaf 250 um away (0.462 ns), a landing gate's SE on one 144 um away
  (0.373 ns), and one landing register on one 74 um away; those three moved,
  and four leaf buffers grew.
- routing: the 171 new cells and 4 resized ones are legalized with every
  other cell locked, the wires of the 352 changed nets are taken out, and
  the global and detailed routers route them again: 2,802, 242, 140, 2 and
  0 violations, 18 minutes of the stage's 21.
- setup: on the new extraction, the cells of each path under 4 ps at SS go
  to SLVT (8 cells, among them the queued gate's ICG).

The stage's own reading after it: setup +13.1 ps at SS, hold +5.7 ps at
FF, no slew or load violator.

A first trial of the stage on a copy of ``route-top-10``'s routed database,
with a hold target of 5 ps, placed 61 cells and ended at hold +0.8 ps; one
BUFx2 gained only 0.4 ps there, on a pin whose rerouted net came out
shorter, so the stage now uses a BUFx2 only within 4 ps of the target.

Layout: a stale technology file
-------------------------------

The base-layer XOR of the first revision B database against the new
revision A GDS failed on 15 of 19 layers: every mirrored cell of revision
A's GDS stood one row below its place. The merge log read "Macro not found
in LEF file" for every master: ``route-top-10`` had been built in a folder
of its own and then moved into ``build/flow/rsv_top``, and the flow's
``klayout.lyt`` still named the LEFs relative to the old folder, so the GDS
writer placed dummy macros. The file was made again by the flow, the GDS
streamed again, and the XOR then passed (``xor-top-5``: 19 layers equal).
The sign-off run started on the bad GDS was stopped before it recorded
anything.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-8`` (``route-top-10``)
     - ``signoff-top-9`` (``route-top-11``, with ``--record``)
   * - setup at SS
     - -0.1 ps
     - +7.2 ps
   * - hold at FF
     - -7.7 ps on 13 endpoints
     - +5.7 ps
   * - design-rule slew and load
     - 13 scan-enable pins up to 0.479 ns
     - pass
   * - port-register skew at SS, clock slew at TT
     - 38.9 ps, 34.6 ps
     - 42.6 ps, 34.6 ps
   * - static IR drop
     - 1.65%
     - 1.65%
   * - DRC, LVS, benches, mutants, coverage, RTL comparison
     - pass
     - pass
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS (29 checks pass)

Revision B's top was then made again from the new revision A DEF
(``make respin-rsv_top``, ``respin-top-5``), its base XOR is empty, and its
sign-off (``signoff-top-b-4``, with ``--record``) reads SIGNOFF PASS: 30
checks pass, the frozen comparison with revision A among them, setup
+7.2 ps and hold +5.1 ps.

Own checks on route-top-11
--------------------------

- Targets pass at every level: 27,827 cells at the top, SLVT 8.3%, spares
  1.92% (533, 41 of them scan flops, in all four bands).
- Hold cells at the top: 3,786 of 27,827 (13.6%), 171 of them the ECO's.
- Scan shift passes through all 52 chains (1,192 cycles).
- Flat timing still fails, closer: setup -14.6 ps at SS (17 endpoints,
  ``cmd_data[4]`` into the queued gate's enable and the decoder's
  ``surface_q``), hold -3.0 ps at FF in the functional mode (3 endpoints,
  landed bits into ``u_slc3``'s lane entries); the shift mode passes
  (+0.06 ps).

Why flat timing still misses
----------------------------

Flat, the port budgets count from the register nearest the mean arrival of
every register, the slices' 33,688 among them; sign-off counts from the
top's. A session on the flat netlists (the flat script's loading, then the
mean of each register's earliest and latest arrival) read these means:

.. list-table::
   :header-rows: 1

   * - Group
     - FF (ps)
     - SS (ps)
   * - top registers
     - 377.6
     - 614.0
   * - ``u_sch``
     - 382.2
     - 616.2
   * - ``u_slc0``
     - 373.1
     - 613.3
   * - ``u_slc1``
     - 392.4
     - 631.2
   * - ``u_slc2``
     - 408.9
     - 645.7
   * - ``u_slc3``
     - 417.2
     - 650.2

The taps were balanced at global routing (``u_slc0`` to ``u_slc3`` within
7 ps at SS), and the routed spine then delays the southern slices more:
``u_slc3`` runs 36 to 40 ps behind the top's registers. That puts the flat
reference about 17 ps (FF) to 24 ps (SS) behind sign-off's, which is the
whole setup miss on ``cmd_data[4]``, and it costs the landed bits into
``u_slc2`` and ``u_slc3`` their hold.

A what-if on the routed database (sign-off's functional mode, with the
delay of the pad stages set to zero by ``set_assigned_delay``) tried taking
pads out of the late taps. One pad from each slice's tap kept setup and
hold in the functional mode (hold from the slices into the top +10.6 ps at
FF, +9.3 ps at SS), but moves the slices only about 15 to 25 ps; one from
``u_slc1`` and two from ``u_slc2`` and ``u_slc3``, which would match the
flat means, put hold from those slices into the top at -2.7 ps (FF) and
-13.6 ps (SS), and setup from the top into a slice at +3.9 ps. One pad from ``u_slc1``'s
tap, one from ``u_slc2``'s and two from ``u_slc3``'s kept every check of
the functional and shift modes in the same what-if: hold from the slices
into the top +10.6 ps at FF and +9.3 ps at SS, setup from the top into
``u_slc3`` +3.9 ps at SS.

route-top-12: the late taps lose pad stages
-------------------------------------------

``route-top-12`` runs the ECO stage again on ``route-top-10``'s routed
database with that rebalance in it: the pad stages to come off
(``tap_pads`` in ``flow/eco/top_route_eco.tcl``: ``u_slc1`` 1, ``u_slc2``
1, ``u_slc3`` 2, from the flat means above) are timed as gone while the
hold repair is planned, hold is planned at both corners (sign-off checks
it at each), and the stages are then taken out with the other edits, their
clock nets routed again with the rest. The counts are the flat means'
offsets, since the views' recorded insertion overstates the slices' own in
the top by 13 to 22 ps; they belong to this database and are to be measured
again on any other.

- 71 endpoints under 8 ps at either corner; 67 delay cells (56 BUFx2,
  11 HB4xp67), the same scan-enable moves and resizes, 4 pad stages off,
  147 nets routed again (violations 574, 158, 104, 2, 0), 1 cell to SLVT.
  The stage's reading: setup +11.4 ps, hold +3.9 ps.
- 27,719 cells, 3,682 hold cells (13.3%), spares 1.92%, SLVT 8.3%;
  targets pass, the scan shift passes through all 52 chains, and the base
  XOR of the two revisions' top GDS is empty (``respin-top-6``).
- Sign-off (``signoff-top-10``, with ``--record``) reads SIGNOFF PASS, 29
  checks: setup +6.3 ps at SS, hold +3.9 ps at FF (+14.4 ps at SS),
  port-register skew 43.7 ps at SS, clock slew 34.6 ps at TT, static drop
  1.65% (VDD) and 1.32% (VSS), DRC and LVS clean. Revision B: ``signoff-top-b-5`` reads SIGNOFF PASS, 30 checks, the frozen comparison with revision A among them, setup +6.7 ps and hold +3.9 ps.
- Flat means after it, in ps:

  .. list-table::
     :header-rows: 1

     * - Group
       - FF
       - SS
     * - top registers
       - 378.4
       - 615.2
     * - ``u_slc0``
       - 373.1
       - 613.3
     * - ``u_slc1``
       - 380.3
       - 609.7
     * - ``u_slc2``
       - 395.8
       - 623.2
     * - ``u_slc3``
       - 390.0
       - 603.4

  The slices now lie within 23 ps of each other at FF and 20 ps at SS
  (44 and 37 ps before), and within 17 ps of the top's registers.
- Flat timing (``flat-top-12``) still fails, on other paths: setup
  -11.6 ps at SS on 5 endpoints, all ``scan_in`` ports into ``u_slc3``'s
  first scan flops in the functional mode, whose capture is now 47 ps
  earlier; hold -1.9 ps at SS on 4 endpoints, ``u_slc2``'s read-ahead
  sector bits into the write mux, which the stage's reading on the views
  did not put under its 8 ps target, so they got no delay cell. Hold at FF and both shift-mode checks
  pass.

The scan-input paths are the finding of the closure issue's fourth item:
in the functional mode ``scan_en`` is held at 0, and the slice's first scan
flop takes its SI pin's setup check all the same. The next step is
structural: buffer the chain inputs along their route, or end the top's
chain feed next to the slice's scan pins, rather than an exception.
