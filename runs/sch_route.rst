SCH routed to GDS
=================

SCH was taken from its placed database through the clock tree, global and
detailed routing, fill and GDS by the project's flow, at 4 threads. The flow
inputs that changed since (the hold-buffer cap after the tree and the scan
stitch's first chain) act only on the slice and the top, so the committed
files rebuild this database.

The clock tree's repair met setup and added 1,537 hold buffers, and global
routing left no overflow. The detailed router converged in five iterations::

    [INFO DRT-0199]   Number of violations = 7944.
    [INFO DRT-0199]   Number of violations = 747.
    [INFO DRT-0199]   Number of violations = 476.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

It took 78 minutes, most of the whole run. The flow's final report, with
parasitics from its own extraction at the slow corner, gives::

    wns max -6.66
    tns max -68.13
    hold violation count 0
    clk period_min = 949.66 fmax = 1053.01

.. list-table::
   :header-rows: 1

   * - Figure
     - placed (``place-sch-1``)
     - routed (``route-sch-1``)
   * - setup WNS / TNS at SS (ps)
     - -36.3 / -5,382
     - -6.7 / -68
   * - hold violations
     - not timed
     - 0
   * - router violations
     - -
     - 0

The remaining misses are on the same kind of path as at placement, from
``req_ready`` into the request queues. These are the flow's figures. The
sign-off run of this database is recorded in the runs table when it ends,
and its misses go into ``signoff/pending``.

The routed layout is ``rsv_sch_routed.png``, the flow's own picture.
