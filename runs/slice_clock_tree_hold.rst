Slice clock tree stopped on hold buffers
========================================

The first clock-tree run of the slice stopped in hold repair::

    [INFO RSZ-0046] Found 10093 endpoints with hold violations.
            0 |  ...  | -50.636 | -105176.844 | g_lane[0].u_lane.g_entry[2].entry_q[12]$_DFF_P_/D
        final |  ...  | -19.204 |   -1589.830 | rgn_count_q[4]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Almost every failing endpoint was a lane entry fed from ``ret_data``. The
partition's SDC gave every functional input an earliest arrival of 0 ps at
the mean clock arrival, while the lane entries sit behind clock gates and
are clocked about 30 ps after the mean. With the 10 ps hold margin each of
the 4,320 lane flops needed a delay on its input, and 7,246 buffers did not
finish the job.

An input of the slice is always driven by a flop of the top or of SCH, which
is clocked near the same mean arrival and sits at least one channel or the
strip away. The slice's functional inputs now have an earliest arrival of 80
ps, and hold on the wires between the levels is closed at the top against
the slice's timing view, where the real wire delay is known. Scan inputs keep
0 ps.

The second run (``cts-slc-2``) started from 5,765 failing endpoints at -40
ps instead of 10,093 at -51 ps. What was left were scan paths between flops
on gated and free clock branches, and the bank macros' write-data pins, which
need about 50 ps of hold::

    [INFO RSZ-0046] Found 5765 endpoints with hold violations.
            0 |  ...  | -40.107 | -19779.504 | g_lane[3].u_lane.g_entry[2].entry_q[265]$_DFF_P_/SI
        final |  ...  |   0.024 |      0.000 | u_readahead.cand_slot[1]$_SDFFE_PN0P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Hold was met in the last pass, but the repair stops with an error once it
has added 20% of the instance count as buffers. The cap is now 35% for the
hold repair after the tree. The same run also left 42 ps of setup on the
clock-gate enables of the lane entries (``u_gate.u_icg/ENA``), whose check is
against the gate's early clock. The return valids and tags, which decode
into those enables, now have half the cycle outside the slice instead of 65%,
while the return data keeps 65%.

With both changes the third run (``cts-slc-3``) finished the tree and its
repair with 2.8 ps of setup slack and 8.8 ps of hold slack at the flow's
estimate, and no setup violation left on the clock-gate enables::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 5758 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9381 hold buffers.
    worst slack max 2.78
    worst slack min 8.76

The 9,381 hold buffers bring the slice to 44,142 cells, and they are the
weakest point of this run. Most of them sit on scan paths, where the chains
stitched by location step between flops on gated and free clock branches.
Stitching each chain along one clock branch at a time, so that a chain
crosses between branches only a few times, is the next change to try.
