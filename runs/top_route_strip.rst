Top on the 40 um strip
======================

The top was rebuilt on the 40 um west strip (die 253.584 by 375.84 um) and
on views of the partitions' clock-tree databases (run ``route-top-1``,
4 threads). Placement and the clock tree ran in ``build/flow/rsv_top``,
global routing from the clock-tree database in a work area of its own, so
that the views rewritten for SCH's sign-off did not restart the flow.

Clock tree
----------

With real partition trees in the views (294 ps of insertion in the slice
view at SS, 270 ps in SCH's), the tree builder balanced the top's registers
with 78 delay buffers, against 722 on the placed views. Repair then left::

    final |   4 |  477 |  27 |  14 |  46 | +0.0% |  -26.630 | ... | 192 | u_decoder.rsp_tail_q\[40\]$_DFFE_PP_/D
    final |   1 |    3 |   0 | +1.4% | -114.758 | -16373.825 | gen_port[0].u_return.reserved_q[4]$_SDFFE_PN0P_/SI
    worst slack max -27.08
    worst slack min -114.50

Setup misses only on the command path into the decoder's response queue, as
at placement before. Hold misses on the top's own scan paths in the L2
return units, where repair inserted three buffers in 6,000 iterations and
gave up. The shift paths there run between the gated landing branch and
the free branch of the tree. Neither was diagnosed further in this run.

Global routing
--------------

With the wider strip the global router nearly converged::

    Total          4968922       1405023           28.28%             1 /  7 / 43

against 6,347 of overflow after 10 passes on the 30 um strip. The 7 edges
left in the congestion report lie at the north end of the strip and over
the west edge of ``u_slc0`` and ``u_slc1`` (x = 20 to 60 um, y = 275 to
300 um). ``-allow_congestion`` let the first route through, but the
incremental route after repair_design takes no such option and stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The run ended there, after 48 minutes of global routing. Not run: detailed
routing, fill, GDS and sign-off of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-top-early`` (30 um strip)
     - ``route-top-1`` (40 um strip)
   * - setup WNS after the clock tree
     - -1,707 ps (placed views)
     - -27.1 ps
   * - hold WNS after the clock tree
     - -4,121 ps (no insertion delay)
     - -114.5 ps
   * - global-route overflow
     - 6,347 after 10 passes
     - 43 after 30 passes
