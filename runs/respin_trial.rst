Revision B respin, first trial on SCH
=====================================

``make respin-rsv_sch`` ran on SCH's routed revision A database of
``route-sch-3`` (after its timing ECO), at 2 threads, and wrote the
``revb`` variant beside it. The slice's trial was still running when this
record was written, and its figures are not here.

The patch is small. ``patch_cones.py`` compared the two revisions' cone
netlists and found 8 changed registers (``u_pick.blocked[0..7]``), 4 new
ones (``u_pick.older_valid`` and ``u_pick.older_channel[0..2]``) and 57
generic gates around 17 anchors. Mapped onto the spare types, it took 41
spare cells, the four flops among them, each within 19 um of the registers
it serves (``reports/.../revb/respin_spares.txt``)::

    u_pick.older_channel[2]      spare_20_flop             0.8 um
    u_pick.older_valid           spare_23_flop             6.0 um
    NAND2x1_ASAP7_75t_L _32_     spare_20_nand_a           4.3 um
    AND2x2_ASAP7_75t_L _30_      spare_19_and              7.1 um

Six spare groups lie within 10 um of the middle of the pick unit's 878
registers, and one within 10 um of the 8 changed ones. The respun nets
routed with no violation after four passes of the detailed router, and the
instance count of the two databases is the same (0 added, removed, moved or
changed).

Timing at the pick unit, from ``make respin-timing-rsv_sch``, a corner a
session, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Registers
     - Revision A, setup SS / hold FF
     - Revision B, setup SS / hold FF
   * - pick unit (878)
     - +54.5 / +7.4 ps
     - +32.6 / +7.1 ps
   * - changed registers (8)
     - +99.3 / +30.4 ps
     - +32.6 / +53.1 ps
   * - new registers on spares (4)
     - -
     - +699.7 / +28.8 ps

The plan keeps 15% of the period (141 ps) in the pick loop for this change.
The base has 54.5 ps there, less than the plan, and the respun pick unit
still meets setup with 32.6 ps at SS.

What failed
-----------

The project's base-layer XOR of the two GDS (``scripts/xor/base_xor.py``)
fails. Every layer up to V0 is equal, but M1 differs in 207 places, between
(18.0, 10.5) and (36.5, 129.3) um. A metal-only respin must keep M1 as
taped out, so this trial is not yet a valid revision B. The differences lie
where the spares were rewired, so the router's pin access on the spares'
M1 pins is the likely cause; it was being investigated when this was
written.

Not run: the slice's respin to its end, sign-off of either revision B
configuration, the scan shift through revision B's chains, and the top's
revision B.
