Top on the final partitions: route-top-4
========================================

``route-top-4`` builds the top on views of the partitions' final databases
(``route-slc-4``, ``route-sch-3``) with the spine, the landing taps and the
leaf balance of ``clock_spine.tcl``, at 8 threads. SCH's view was written
before its timing ECO moved one more buffer to SLVT for slew. The view
written after it differs in the last digits of a few arcs (for example
-79.676 against -79.686 ps), so a rebuild from the commit runs the top
again.

Clock tree
----------

The first tree of this run (``cts-top-7``) put the free registers' leaves
within 26 ps of each other at placement parasitics, with 3,349 hold buffers
(10.4% of its instances, taps included) and hold met after the tree. Setup missed by 49.1
ps, on the ``scan_in`` inputs into ``u_slc3`` (a wire of 281 ps not yet
buffered) and on the command inputs into the decoder's response queue and
clock gates (-41 ps), which carry the 5% derate on an insertion delay of
about 760 ps at SS.

Global routing
--------------

With the flow's repair after global routing restored, that stage read
-233 ps of hold at the write mux's and the L2 request units' gated registers
(1,530 endpoints) and gained a few picoseconds a minute, so it was stopped.
A session of our own on the same database, routed globally with the same
layers, read -45 ps at worst and +12.6 ps on the write-mux path that the
stage reported, before and after the same repair commands. The cause of the
difference was not found. The top went back to its own repair step
(design rules and setup), and the tree was built again with
``repair_clock_nets -max_wire_length 50`` ahead of the leaf balance and
clock nets on M5 and above.

The stage then ended with no overflow, and with the figures that the
global routes give::

    worst slack max -272.95
    worst slack min -232.94

The worst hold path shows why. The repeaters that ``repair_clock_nets``
put on the register tree's root nets land over the partitions, and
legalization moves them into the channels, so some of their nets run far::

    48.71   64.61   24.01  362.92 ^ wire10423/Y (BUFx6f_ASAP7_75t_SL)
           383.36  128.07  490.99 ^ wire10422/A (BUFx12f_ASAP7_75t_SL)
    44.14   65.22   23.03  615.48 ^ wire10392/Y (BUFx6f_ASAP7_75t_SL)
           320.79  106.97  722.45 ^ wire10391/A (BUFx6f_ASAP7_75t_SL)

Two wires add 235 ps at SS to the capture clock of the write mux, which
the placement estimate had balanced. The top's clock needs buffers placed
only in the strip, the lanes and the channels, along routes that stay there,
which the generic repeater step does not do.

Detailed routing, ECO and sign-off
----------------------------------

Detailed routing took 91 minutes at 8 threads and ended with no violation
after seven iterations (9,598 after the first). The timing ECO then swapped
1,970 cells to SLVT for setup and two drivers for slew, and gained 4 ps::

    [INFO FLW-0970] routed database: setup -409.2 ps
    [INFO FLW-0972] timing ECO: 1970 cells to SLVT for setup and 2 for slew, setup -405.2 ps (was -409.2), hold -304.8 ps

Sign-off ran the checks that this build can inform, with ``--only``
(``signoff-top-2``): design, RTL comparison, grid, IR, routing, parasitics,
slack, clocks, electrical and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-1`` (``route-top-3``)
     - ``signoff-top-2`` (``route-top-4``)
   * - setup at SS
     - -54.7 ps
     - -230.9 ps (``scan_in[28]`` into ``u_slc3``)
   * - hold at FF
     - -122.9 ps
     - -140.5 ps (the decoder's queued job)
   * - port-register skew at SS
     - 109.6 ps
     - 133.7 ps
   * - clock slew at TT
     - 231.6 ps
     - 126.3 ps
   * - scan-enable slew
     - 2.1 ns
     - 0.575 ns
   * - static IR drop, VDD / VSS
     - 3.77% / 15.1%
     - 2.09% / 3.18%
   * - RTL comparison
     - fails (565 registers unpartnered)
     - passes
   * - routing, grid
     - pass
     - pass
   * - hold buffers
     - 11,757
     - 3,346

The RTL comparison passes since the reset copies keep their own names, and
the grid that stops inside the rows' halo took most of the VSS drop away.
The worst drop now lies beside ``u_slc3`` at (118.7, 45.9) um and was not
looked into. The levels check fails because SCH's own report reads FAIL on
its slew row.

The project's own checks on the same databases: the scan shift passes
through all 52 chains (467 to 936 flops) of the top with the partitions'
netlists, and the outline and channel targets pass. Flat timing across the
hierarchy (``scripts/flat_timing``) reads, in the four sessions:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional, SS
     - -372.4 ps (88 endpoints)
     - -138.2 ps
   * - functional, FF
     - -191.5 ps (1 endpoint)
     - -144.2 ps (1,226 endpoints)
   * - shift, SS
     - +5,396.6 ps
     - -31.7 ps (14 endpoints)
   * - shift, FF
     - +5,549.9 ps
     - -80.2 ps (47 endpoints)

That run's verdict lines were lost, because it shared its log with a second
run that stopped on the folder's lock, and its results were read from the
run folder.

Not done
--------

- DRC, LVS, the bench on the netlist, mutants, coverage and the other
  checks of a full sign-off were not run on this build.
- A tree with buffers only in the strip, the lanes and the channels, and
  the clock pin over the slice column, is the next run.
- The spares came to 2.61% of the top's cells, and are sized at 2.5% of the
  placed count for the next run.
