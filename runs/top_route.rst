Top routed to GDS, and its first sign-off run
=============================================

``route-top-3`` (commits ``b3a683b`` to ``57b09a5``, 8 threads) took the top
from its clock tree to GDS. After global routing, with no overflow, the top's
own step repaired slew, capacitance and setup (477 buffers, 135 resizes) and
left::

    worst slack max -126.02
    worst slack min -136.39

at global-route parasitics, the setup miss on the scan ports to and from the
far slices. Detailed routing ended with no violation::

    [INFO DRT-0199]   Number of violations = 9295.
    [INFO DRT-0199]   Number of violations = 1373.
    ...
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The first GDS merge left the partitions as empty cells, because the flow had
not been given their GDS. With the partitions' final GDS and the bank macro
allowed empty (as in the slice), the merge passed. The routed top is
``rsv_top_routed.png``.

Sign-off
--------

``signoff-top-1`` (8 threads, 64 minutes) ran every check, both modes, and
ended with::

    SIGNOFF FAIL rsv_top (not signed off): 21 passed; failed: rtl, structure, crossings, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

LVS, equivalence, the bench on the netlist, gate-level simulation, mutants
and coverage passed, and DRC found nothing on the 198 windows of 988 that
sign-off drew. Levels failed because SCH's sign-off report predates the
decoder change, which SCH's run also reads. SCH was run again
(``signoff-sch-4``, SIGNOFF PASS with the same figures), and ``--only
levels`` on the top then passed. Structure and
crossings failed on items that are not faults of the layout: 64 reserved
``cmd_data`` bits that no opcode reads, six bits of the response's status
field that its values never set, and SCH's tied outputs, which its timing
view leaves unclocked. They are now listed in the top's sign-off
configuration, and ``--only structure,crossings`` on the same database
passes. The other misses stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS, func
     - -54.7 ps on 291 endpoints (``l2_1_req_ready`` into the request skid's
       clock gate), -3.3 ps into ``scan_out[27]``
   * - hold at FF, func
     - -122.9 ps on 1,827 endpoints (L2 landing flops)
   * - port-register skew at SS
     - 109.6 ps against 47.2 ps
   * - clock slew at TT
     - 231.6 ps against 60 ps on 15 pins
   * - slew, capacitance
     - 2.1 ns at the scan-enable tree's upper buffers, 98.3 fF on 4 outputs
   * - static IR drop
     - 3.77% on VDD, 15.1% on VSS, against 1.75%
   * - RTL comparison
     - 2,355 of 3,753 registers differ; 565 reset flops of the RTL without a
       partner in the netlist, not yet diagnosed

The setup, hold and clock misses follow from the tree described in
``top_clock_tree.rst``: the project's own clock check reads 394 ps of skew at
SS and 266 ps at FF on the final database. The scan-enable slew comes
from the tree's root net: the port buffer in the north-east corner drives
the six upper buffers of the tree, up to 300 um away, with no buffer between,
and no repair split that net. The tree script needs a root placed at the
centre of its upper buffers. The VSS drop, whose worst point is a clock
buffer in the channel between ``u_slc1`` and ``u_slc2``, was not diagnosed
in this pass.

Own checks on the same databases
--------------------------------

- Scan shift through all 52 chains of the top with the partitions'
  netlists (Icarus, 1,192 cycles): pass.
- Targets: outline 1.48 and channels of 8.0 and 11.9 um pass, SLVT 5.0% of
  all cells passes. Spares are 1.27% of the top's cells against 1.5 to 2.5%,
  since the hold buffers came after them.
- Flat timing across the hierarchy: setup -105.1 ps at SS (``scan_in[27]``
  into the first scan flop of ``u_slc3``, 876 endpoints), hold -122.3 ps at
  FF (1,975 endpoints). Across a partition's edge the worst hold at FF is
  -96.9 ps, from the top's reset stage into ``u_slc0``. The script also
  reported the shift run at FF as stopped early, although that session's
  results end with its completion mark, written a second before the
  summary. The script's wait for its sessions is suspect, and this is listed
  as a weakness of the check.

Cells placed: 31,618 in the top, 239,049 with four slices and SCH.
