Scan order by clock leaf
========================

The slice of ``route-slc-3`` carried 9,854 hold buffers, a fifth of its
cells, and SCH of ``route-sch-2`` 3,060. We counted what each one drives on
the routed databases: in the slice 5,631 scan inputs sat behind hold
buffers, another 3,978 buffers were chained behind those, and only 149 went
to the bank macros, 191 to other cells and 2 to a flop's D input.

One failing scan path, as the flow's repair found it before buffering
(slice, FF, propagated clock)::

    g_lane[0].u_lane.g_entry[3].u_gate.u_icg/GCLK   111.8   launch, entry 3's gate
    clkbuf_leaf_24_..._entry_clk/Y                  179.6
    g_lane[0].u_lane.g_entry[2].u_gate.u_icg/GCLK   132.2   capture, entry 2's gate
    clkbuf_leaf_26_..._entry_clk/Y                  217.7
      clock uncertainty 8.0, reconvergence pessimism -17.0, library hold 5.2

The stitch by location had joined neighbouring flops of two lane entries,
each behind its own clock gate. Their branches part at the first leaf of the
root tree, and the 5% derate on the 80 to 100 ps below that point alone
takes about 10 ps. With the 8 ps uncertainty, 5 ps of library hold and the
flow's 10 ps margin, a clock-to-QN of 30 ps is not enough, so almost every
step between branches got a buffer.

The chains are now cut after the tree (``flow/common/scan_reorder.tcl`` in
the flow's step after the tree, ahead of repair). The tree is walked depth
first from the clock port through buffers and clock gates, each node's
children nearest first, and the flops of a leaf in a nearest-neighbour walk.
That order is cut into chains of equal length, and each chain starts and
ends at the flop nearest its scan_in and scan_out buffer, so the scan ports'
functional paths stay inside one short wire.

Trial on the landed clock-tree databases, with their hold buffers dropped
and the chains reordered (placement parasitics, FF)::

    slice: scan inputs under the 10 ps margin  before 16 (buffered)  after 59, 7 under 0
           8,420 flops in 9 chains, 730 leaf changes, 8,944 stale buffers removed
    SCH:   scan inputs under the 10 ps margin  after 21, 2 under 0
           4,234 flops in 8 chains, 226 leaf changes, 904 stale buffers removed

In the flow (``route-slc-4``, ``route-sch-3``, after the clock tree)::

    slice: [INFO RSZ-0046] Found 265 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 459 hold buffers.
    SCH:   [INFO RSZ-0046] Found 567 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 967 hold buffers.

The repair's message undercounts SCH's buffers (967, against 1,980 hold
buffers counted by name in its clock-tree database). The hold buffers on
the final databases, counted by name:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers, final database, before
     - After
     - Setup at the tree (flow's estimate)
   * - ``rsv_slc``
     - 9,854 (``route-slc-3``)
     - 687 (``route-slc-4``)
     - +17.2 ps
   * - ``rsv_sch``
     - 3,060 (``route-sch-2``)
     - 2,002 (``route-sch-3``)
     - +14.7 ps

SCH's remaining hold buffers are mostly on functional paths into the write
stage and the request queues, not on scan inputs. The flow's 10 ps hold
margin stays on top of the SDC's 8 ps uncertainty: sign-off read the slice's
hold 6 ps below the flow's estimate after the tree (+3.9 against +9.3), and
flat timing reads a block 4 to 6 ps worse than its own run.
