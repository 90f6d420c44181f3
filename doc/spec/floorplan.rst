Floorplan and clocking
----------------------

Both partitions are hardened on their own and placed by the top as fixed
blocks. Each one routes signals on M2 to M6, carries its own power grid up to
M6 and offers its supply on horizontal M6 straps, where the top's M7 lands.
Pins sit on the die edge of the partition that faces the logic at the other
end, so that every boundary wire in the top is as short as the die allows.
The slice is laid out in the order in which data flows through it: lanes in
the west, next to the return pins, the resolve in the middle, the reorder
banks and the drain east of it, and the read-ahead buffer and sector output
against the east edge.

Sizes
~~~~~

Each core is sized from its scan netlist, that is the synthesized netlist with
every flop already replaced by its scan flop, plus 10% for the clock tree and
timing repair, plus the macros. Utilization is the standard-cell area without
fill, decap and tap cells, plus macro area, over the core, and the
specification's targets (52% for the slice, 56% for SCH) apply to the final
routed database. The figures below come from synthesis of the RTL as of the
commit "Give each slice nine scan chains, 52 in all", at the slow corner with
LVT and SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - ``rsv_slc``
     - ``rsv_sch``
   * - cells after synthesis
     - 32,104
     - 23,420
   * - flops
     - 8,424
     - 4,234
   * - cell area after synthesis (um2)
     - 4,825
     - 3,061
   * - scan flop growth, 0.0729 um2 a flop (um2)
     - 614
     - 309
   * - scan netlist plus 10% (um2)
     - 5,983
     - 3,707
   * - macros, two of 8.36 by 33.6 um (um2)
     - 562
     - 0
   * - utilization target
     - 52%
     - 56%
   * - core needed (um2)
     - 12,586
     - 6,619
   * - core (um)
     - 152.388 by 83.70
     - 38.448 by 171.99
   * - core (um2)
     - 12,755
     - 6,613
   * - die, with a margin of 1.08 um (um)
     - 154.548 by 85.86
     - 40.608 by 174.15

The slice core was sized at an earlier synthesis with 25 more flops, and it is
kept while the RTL settles, since the final utilization it gives (51.3%) is
within a point of the target.

Widths are whole sites (0.054 um) and heights whole rows (0.27 um). The slice
keeps the shape of the first estimate (127 by 67 um), about 1.8 times as wide
as tall, which suits a column
of four slices beside a strip and SCH in a die about 1.5 times as tall as
wide. SCH keeps the first estimate's height of 172 um, so it still spans the two middle
slices at mid-height, and takes the extra area in width. The 1.08 um margin
(four rows) between die and core gives every pin room to turn into the core.

The placed figure is checked against these sizes after placement by
``scripts/check_floorplan.tcl``. The placed utilization must lie at or below
the final target and at most 8 points below the target divided by 1.10, so a
core that has grown out of step with the RTL shows up before routing.

Slice floorplan
~~~~~~~~~~~~~~~

The two ``fakeregfile_128x64`` banks sit flush with the north core edge, side
by side and both unrotated (``R0``). Every pin of this macro is on its west
edge, on M4, so the west bank's pins face the resolve, which writes it, and the
east bank's pins face the channel between the two banks. The drain's read data
leave the west bank eastwards over it on M6. The channel is centred at 60% of
the core width, between the resolve and the read-ahead buffer. Rotated
orientations are not used, because they would turn the M4 pins across the M4
tracks.

Both banks stand on a 0.432 um grid from the core's west edge, where the
sites (0.054 um), the M3 tracks (0.036 um) and the M5 tracks (0.048 um) all
repeat, so every pin of either bank sits in the same place among the tracks.
A first layout had the west bank mirrored (``MY``) off that grid, with its pins
facing east, and the detailed router found no path to its pins.

The channel is 18.42 um wide: 14.42 um of rows between two keep-outs of 2 um.
Rows shorter than 14 um next to a macro get no tap cell, and cells in them
would be too far from a tap. The keep-outs are the rows that the tap step cuts
2 um around each macro (``MACRO_ROWS_HALO_X`` and ``_Y``), so no cell blocks
the pin access. Below the banks the full width of the core is free, about
48 um of height, for the resolve-to-drain traffic that goes round them.

Slice pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - Ports
     - Edge
     - Layers
     - Faces
   * - ``ret_data``, ``ret_tag``, ``ret_valid``, ``lane_free``
     - west
     - M4, M6
     - landing flops and credit allocator in the west strip
   * - ``sec_valid``, ``sec_data``
     - east
     - M4, M6
     - write mux, east of the slice column
   * - ``cand_*``, ``pick_*``, ``rgn_*``, ``cfg_*``
     - east
     - M4, M6
     - SCH and, through the write-mux channel, the command decoder
   * - ``clk``, ``rst_n``, ``scan_*``
     - north
     - M5
     - the channel above the slice

The west edge takes 1,096 pins, each L2 port's 256 data bits, 16 tag bits,
valid and lane credit together and in bit order, port 0 at the south. They
use every other track on M4 (0.096 um apart) and on M6 (0.128 um apart), so
that the top's return trunk can turn into every pin, except the M6 tracks
under the M6 supply straps. On
an edge of 85.9 um that gives 1,429 slots, so the pins are spread evenly
over them. The other edges use the same rule with far fewer pins. Pins are
placed by ``flow/rsv_slc/pins.tcl``, which finds the ports by name and the
slots from the routing tracks and the strap pitch.

SCH floorplan
~~~~~~~~~~~~~

SCH has no macro. Its east edge carries the write port (``wr_*``) and
``rst_port_n``, the east copy of the port reset. The west edge carries what
goes to the slices, the write mux and the request stage: ``wsec_*``,
``cand_*``, ``pick_*``, ``rgn_*`` and ``req_*``. The north edge carries
``clk``, ``rst_n``, the scan ports and the job ports of the command decoder,
which sits in the top area above SCH.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 12 50

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, to the rails by stacked vias
   * - M5 over a bank
     - vertical
     - 0.12
     - 2.7
     - straps that land on the bank's horizontal M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps, and the partition's supply pins

Pitches are per VDD and VSS pair, 0.072 um apart on M5 and 0.096 um apart on
M6. The static IR drop inside each partition is held to 0.75% per rail, which
is its share of the specification's 2.5% (the top takes 1.75%). Each bank is
counted at 1.5 mW.

Clocking
~~~~~~~~

There is one clock, ``clk``, with a period of 943 ps in functional mode and
10 ns in scan shift. Every partition builds its own tree from its ``clk``
pin, and the top balances the partitions' pins against its own registers
using the insertion delay that each partition's timing view reports. Timing
views are written without a driving cell on the inputs, because
``write_timing_model`` would fold that cell's delay into every arc.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - setup uncertainty
     - 28 ps
   * - hold uncertainty
     - 8 ps
   * - derate on cells and nets
     - 0.95 early, 1.05 late
   * - derate on the bank macros
     - 0.90 early, 1.10 late, since they have a typical view only
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF
   * - drive and load at every port
     - ``BUFx4_ASAP7_75t_L``, 10 fF

The constraints are in ``constraints/``, one file a level, in ps and fF. The
mode comes from sign-off (``func`` or ``shift``), which holds ``scan_en`` at
0 or 1 by case analysis. The flow reads the same file with no mode and so
times the functional mode (``scan_en`` at 0); the scan flops' SI checks
stand in that mode too, so shift paths get hold repair together with the
functional ones. Port delays count from the mean clock arrival at the
registers, so each file is read again once the tree is built and before any
timing repair.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's: 613 ps outside the block for the
write port, 424 ps for the L2 ports and 377 ps for the command and response
ports, the clock and the reset, and 40% of the period for scan and for every
port in shift mode. The partitions' budgets are the project's own. They are
the share of the period that lies outside the partition, and they follow from
what each side needs:

- An output leaves a flop through at most one buffer, which took up to 140 ps
  at SS in the placed slice, so a partition keeps 25% of the period (236 ps)
  for it and budgets 75% outside.
- An input passes at most a few gates before its first flop, so a partition
  keeps 35% (330 ps) and budgets 65% outside.

Between two partitions the top then has 943 - 236 - 330 - 28 = 349 ps of wire
for the longest such route, which runs about 200 um from SCH at mid-height to
the far end of the slice column. From a top flop to a partition input it has
613 ps, less the flop's clock-to-output, for up to 300 um of return trunk.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Ports
     - Outside (share)
     - Outside at 943 ps
   * - partition inputs not listed below
     - 65%
     - 613 ps
   * - partition outputs not listed below
     - 75%
     - 707 ps
   * - SCH ``wr_credit``
     - 70%
     - 660 ps
   * - SCH ``rst_port_n``
     - 10%
     - 94 ps
   * - scan ports of both partitions
     - 40%
     - 377 ps

The write port is consistent with the top's budget. SCH drives ``wr_*`` from
flops next to its east edge, so its 75% leaves it at most 943 - 707 - 28 =
208 ps from clock to pin. The top adds the short wire through its east lane
and still meets its own 613 ps outside with about 90 ps to spare.
``wr_credit`` comes straight from the pins, so SCH gets the top's 613 ps plus
about 50 ps for that lane.

``rst_port_n`` is the one input that reaches an output in the same cycle,
because it gates ``wr_valid`` (see Reset distribution). Its flop sits in the
top's east lane, next to SCH's east edge, so its budget covers only that flop's
clock-to-output and a short wire, and SCH keeps 943 - 94 - 707 - 28 = 114 ps
for the gate and the buffers between the two pins. The same shares hold in
shift mode, as fractions of 10 ns.

Scan and spares
~~~~~~~~~~~~~~~

Synthesis maps every flop to ``DFFHQNx*``, and after the floorplan each is
replaced by the ``SDFHx*`` of the same drive and Vt, under the same instance
name. ``SE`` goes to ``scan_en``. After global placement the flops are
stitched by location into nine chains in the slice and eight in SCH, which
keeps every chain under about 1,000 flops (936 in the slice, 530 in SCH). The
core is cut into one vertical strip a chain, each with the same flop count, and each chain runs down the west
half of its strip and back up the east half, so it starts and ends near the
north edge, where ``scan_in`` and ``scan_out`` are. ``SDFH`` has only ``QN``,
so every stage inverts. The scan ports get port buffers of their own at this
step, since they drive nothing when the flow's port buffering runs.

About 2% of the instances are added as spare cells after global placement,
in groups on a grid that has the core's aspect ratio. A group holds a scan
flop, two each of NAND2, NOR2 and INV, and one each of AOI22, OAI22, XOR2,
AND2 and BUF, with a tie cell of its own that holds every input and the
flop's clock low. The gates are marked dont_touch. The flops are not, because
the tree builder stops on a dont_touch flop. A metal-only change later joins a
spare flop to the nearest clock leaf and chain.

Vt mix
~~~~~~

LVT is the primary Vt and gives the flops and the clock tree. SLVT may be
used by synthesis and repair on at most 25% of the cells.
