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
``req_ready`` into the request queues.

The first whole sign-off run of this database (``signoff-sch-1``) passed
lock, design, bench, coverage, size, equiv, crossings, placement, grid,
routing, power, ir, drc (no marker outside the rules that stock blocks also
break), lvs, parasitics, corners, clocks, sdc, constrained and exceptions.
These failed, and stand in ``signoff/pending``:

- slack: -7.1 ps at SS on 41 of 8,478 endpoints, from ``req_ready[1]`` into
  the request-queue entries.
- electrical: the ``scan_en`` net that the scan stitch adds after global
  placement reaches 4,245 scan-enable pins with no buffer, a slew of up to
  148 ns. The flow's repair runs before the stitch.
- gatesim: the bench passes on the synthesized and the final netlist from
  the first random start, and fails from two other starts and from all ones.
  The failures are assertions in the slices' RTL (``half_written_twice`` of a
  bank) that fire in the first cycles, before the reset has reached the
  slices' local stage.
- rtl: 3 of 601 outputs and 472 of 4,239 registers differ in the random
  comparison with the RTL, and 93 registers of the pick unit's candidate
  table have no partner in the netlist. Not yet diagnosed.

The structure check also listed SCH's 36 tied outputs (``wr_strb`` and the
low bit of each slice's sector count) and 8 unread candidate region bits.
Both are intended, and they are now allowed with their reasons in the
configuration.

The routed layout is ``rsv_sch_routed.png``, the flow's own picture.
