Top with split leaves and the resized grid: route-top-6
=======================================================

``route-top-6`` builds the top from synthesis on views of ``route-slc-4``
and ``route-sch-4``, at 8 threads, with four changes against
``route-top-5``:

- the grid sized on the slices' supply nodes and ``ROW_0`` cut under the
  slice column (``runs/top_grid_partition_nodes.rst``);
- every register group spread over more than 20 um split off its leaf, and
  registers that the builder hung on an upper buffer given leaves of their
  own, with each landing gate's leaves balanced as a group;
- partitions balanced on the mean clock arrival at their registers, which
  the view sessions now write beside the Liberty files (264.2 ps for the
  slice and 225.4 ps for SCH at SS);
- a 25% slew margin in design-rule repair, and a second repair after hold.

The first tree of this run balanced the leaves by padding the driver of
each register, and some of those drivers were upper buffers of the builder's
tree, which moved their whole branch (port 0's landing leaves spread from
56 to 65 ps, port 3's from 63 to 80 ps, and 114 ps of clock slew at SS on a
level-1 buffer spanning 123 um). The balance now pads a driver only when it
feeds registers alone, and the run went on again from the tree with that
fix. The floorplan and placement were made again as well, since the grid
script's date had changed, with the same files.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-top-5``
     - ``route-top-6``
   * - tree (placement parasitics)
     - setup -19.5 ps, hold -4.3 ps
     - setup -24.9 ps, hold -6.5 ps; port registers -25 to +32 ps from
       their plan at SS, clock slew 35.9 ps (was -37 to +69 ps and 113.8 ps
       before the fix)
   * - global routing
     - no overflow; setup +7.9 ps, hold +6.1 ps; 633 hold buffers
     - no overflow; setup -3.7 ps, hold +8.6 ps; 1,313 hold buffers
   * - detailed routing
     - 8,689 to 0 violations in six iterations, 96 minutes
     - 9,241, 1,357, 866, 41, 8, 8 and 0 in seven iterations, 120 minutes
   * - timing ECO (flow's extraction)
     - 15 cells to SLVT, setup -6.7 ps
     - 170 cells to SLVT, setup -29.5 ps (was -36.8 ps)

Sign-off
--------

Sign-off ran every check, DRC in a run of its own beside the rest
(``signoff-top-5`` with ``--record``, ``signoff-top-5-drc``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-3/4`` (``route-top-5``)
     - ``signoff-top-5`` (``route-top-6``)
   * - setup at SS
     - +2.0 ps
     - -23.5 ps (63 endpoints, clock-gate enables at the region roots)
   * - hold at FF
     - -6.8 ps (50 endpoints)
     - -1.4 ps (5 endpoints, port 2's landing data into ``u_slc3``)
   * - clocks: port-register skew at SS and clock slew at TT
     - 71.1 ps and 133.8 ps, open
     - 39.9 ps and 35.0 ps (limits 47.2 and 60 ps), pass
   * - design-rule slew at SS
     - 0.416 ns on 145 pins
     - 0.338 ns on 5 pins
   * - capacitance
     - 93.3 fF on 1 pin
     - pass
   * - DRC
     - pass
     - M7.W.2 on 71 M7 straps 0.8 um wide
   * - static IR drop, VDD / VSS
     - 2.09% / 3.18%
     - 1.52% / 1.27%, pass

DRC failed on one rule, the M7 straps that the resized grid lays 0.8 um
wide east of the strip, where the deck allows 0.64 um::

    fail rule/M7.W.2: 71 of 'Max. horizontal width of M7 : 640nm' at (226.75, 187.89) in rsv_top, ...
    M7.W.2 226.346 1.449 227.146 374.337

The drop trials had been judged by sign-off's drop analysis alone, which
reads no width limit, and the LEF gives M7 no maximum width. The grid now
lays them 0.6 um wide (``flow/rsv_top/pdn.tcl``), which needs a new top
run.

The clock and drop rows pass, and their pending rows are gone. Setup got
worse where the plan did not look: the leaf pads raised the registers' mean
arrival to 684.4 ps at SS in sign-off, 48.5 ps later than on
``route-top-5``, and the
reference of every input budget with it. A clock gate at a region root
keeps its own arrival, about 250 ps ahead of the mean, so an input into its
enable lost what the pads added::

    Startpoint: cmd_data[3] (input port clocked by clk)
    Endpoint: u_decoder.u_queued_gate.u_icg
      0.7279 ^ gen_port[2].u_return.slice_q[99]$_DFF_P_/CLK   (reference)
      1.4199 ^ u_decoder.u_queued_gate.u_icg/CLK
                                        -0.0235   slack (VIOLATED)

Every cell on these paths is already SLVT, so the ECO's swaps cannot reach
them. Next, the leaves should be balanced to their median rather than
their 90th percentile, with the rest made up at the taps, or the gates at
the region roots given a lead of their own. The 1,313 hold buffers at
global routing (3,736 hold cells in all, 15.1% of the top's 24,778 cells,
against 2,969 and 12.6% before) come from the same later mean, since the
inputs' minimum delay of 0 counts from it.

Own checks
----------

The targets pass (outline 1.482, channels 8.0 and 11.9 um, SLVT 9.5% at the
top and 6.9% in all, spares 1.99%, insertion delay 728.2 ps mean at SS).
The scan shift passes through all 52 chains of the top with the
partitions' netlists. Flat timing across the hierarchy still fails::

    FAIL setup/func/SS: WNS -35.37 ps, TNS -1686.17 ps, 200 violating endpoints
    FAIL hold/func/FF: WNS -7.96 ps, TNS -67.94 ps, 19 violating endpoints
    FAIL hold/shift/FF: WNS -0.37 ps, TNS -0.37 ps, 1 violating endpoints

The worst setup path runs from port 0's landing data into ``u_slc0``'s lane
entry registers, and the worst hold paths from port 2's landing data into
``u_slc3``.
