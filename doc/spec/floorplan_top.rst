Die floorplan
-------------

The top level is a rectangle of 253.584 by 375.84 um, 1.48 times as tall as
it is wide. The four slices stand in one column, ``u_slc0`` at the north, with a
strip of top area on their west side and ``u_sch`` against the east edge. All
of the top's own logic sits in the area that the partitions leave free: the
west strip, the channels between the slices, the write-mux channel between
the slice column and ``u_sch``, and the lanes along the north and east edges.
The floorplan follows the data flow. Return beats enter at the west edge and
fan out to all four slices along the strip, sectors leave each slice on its
east edge and meet in the write mux, and ``u_sch`` drives the write pins on
the east edge.

The partitions are placed by ``flow/rsv_top/partitions.tcl``, which finds
them by master name and computes every position from the die, the strip width
and the channel widths, so a new partition size moves the floorplan without
hand edits. The script stops the flow when a channel leaves its range, the
east lane gets too narrow or the column no longer fits.

Sizes
~~~~~

The die is derived from the partitions' outlines, 154.548 by 85.86 um for the
slice and 40.608 by 174.15 um for SCH, as their floorplans set them. The width
is the strip, a slice, the write-mux channel and SCH. The height is the slice
column and a lane above it.

The width is fixed by the strip and the partitions at about 254 um, so a die
1.5 times as tall would be 380 um. Four slices alone take 343.4 um of that, and
three channels at the specification's limit of 12 um would make the die
387.6 um tall (1.53). The slice channels are therefore about 8 um, which keeps
the die at 1.48 and still leaves 14 rows between the 2 um row halos for the
buffers of the wires that cross the column. The write-mux channel does not
set the height, so it stays just under 12 um for the write mux.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Across the die, west to east
     - um
     - Reason
   * - core margin
     - 1.080
     - four rows, as in the partitions
   * - west strip
     - 40.392
     - vertical tracks for the return trunk (below)
   * - slice column
     - 154.548
     - slice outline
   * - write-mux channel
     - 11.916
     - the write mux, and the wires between the column and ``u_sch``
   * - ``u_sch``
     - 40.608
     - SCH outline
   * - east lane
     - 5.040
     - port buffers of the 332 write pins, outside the 2 um row halo
   * - die width
     - 253.584
     -

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Up the die, south to north
     - um
     - Reason
   * - south margin
     - 3.456
     - core margin and the rest of the grid snap
   * - four slices and three channels
     - 367.524
     - 4 x 85.86 + 3 x 8.028
   * - north lane
     - 4.860
     - cells that drive ``u_slc0``'s clock, reset and scan pins on its north
       edge
   * - die height
     - 375.840
     -

The core is 4,656 sites by 1,384 rows. Partition origins are snapped to
0.576 um in x and 0.192 um in y. These are common multiples of the M3 to M7
track pitches (0.036, 0.048 and 0.064 um), so every partition pin and supply
strap lies on a top track. The slice height is not a multiple of 0.192 um, so
the column's foot is snapped and the slice pitch is a whole number of steps,
93.888 um, which makes each slice channel 8.028 um wide.

Partition positions
~~~~~~~~~~~~~~~~~~~

All partitions are placed in orientation R0 and fixed (FIRM) before the
standard cells are placed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Instance
     - x (um)
     - y (um)
     - x to (um)
     - y to (um)
   * - ``u_slc0``
     - 41.472
     - 285.120
     - 196.020
     - 370.980
   * - ``u_slc1``
     - 41.472
     - 191.232
     - 196.020
     - 277.092
   * - ``u_slc2``
     - 41.472
     - 97.344
     - 196.020
     - 183.204
   * - ``u_slc3``
     - 41.472
     - 3.456
     - 196.020
     - 89.316
   * - ``u_sch``
     - 207.936
     - 100.032
     - 248.544
     - 274.182

``u_sch`` is centred on the slice column, so its west edge faces ``u_slc1``,
``u_slc2`` and the channel between them. The top area above and below
``u_sch`` is wide (about 57 by 100 um on each side), and takes the command
decoder at the north and the part of the write mux that collects the sectors
of ``u_slc0`` and ``u_slc3``.

West strip
~~~~~~~~~~

The strip holds the L2 request output stage, the return landing flops, the
outstanding FIFOs and the credit allocator, next to the ``l2_*`` pins. It also
carries the return trunk. Every one of the 1,088 return bits (four ports of
256 data and 16 tag bits) goes from its landing flop to the same pin on the
west edge of all four slices, so every bit runs the full height of the column
and crosses the strip's middle. The trunk is vertical, so it uses M3, M5 and
M7:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Pitch (um)
     - Tracks in 40 um
     - Other use in the strip
   * - M3
     - 0.036
     - 1,122
     - cell pin access
   * - M5
     - 0.048
     - 841
     - supply straps, 0.384 um in 5.4 um
   * - M7
     - 0.064
     - 631
     - supply straps, 1.088 um in 10.8 um
   * - total
     -
     - 2,594
     -

With the global router's derating of 25% on M3 to M7, about 1,950 tracks
remain for 1,088 trunk bits and the request and credit wires. A first strip of
30 um (1,400 tracks after derating) left the global router with 6,347 of
vertical overflow after ten of its extra passes, nearly all of it in the strip
and at the slices' west edges between y = 175 and 300 um, where the strip's
cells crowd the pin-access tracks (run ``route-top-early``). The strip was
widened by 10 um for the routed top. The slices take
their return pins on the west edge on M4 and M6, on every other track, so the
trunk turns into each slice on the layer of the pin. Horizontal wires can
only cross the column in the slice channels and the north lane, because over
a partition the top has M7 alone. The 212 request wires from ``u_sch`` to the
request stage therefore run west through the slice channels.

The strip is judged by global-route overflow. ``scripts/top_strip_report.tcl``
reports it for the strip, each channel, each slice and the whole die, together
with the pin density on each slice's west edge.

Pins
~~~~

Pins are placed by the pin placer after a first global placement, within the
edge regions below, so that each pin lands near the logic that uses it. Pins
are on M4 along the west and east edges and on M5 along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Ports
     - Edge
     - Region
   * - ``l2_*`` (1,308 pins)
     - west
     - the whole edge
   * - ``wr_*`` (332 pins)
     - east
     - the height of ``u_sch``
   * - ``clk``, ``rst_n``, ``cmd_*``, ``rsp_*``, ``scan_*`` (303 pins)
     - north
     - from 1 um east of the slice column to 1 um from the north-east corner

The north pins stay east of the slice column because a pin above a slice
could only reach its logic on M7, and the pins are on M5.

Power grid
~~~~~~~~~~

The partitions carry their own grid up to M6, with horizontal M6 straps as
supply pins. The top adds its rails and M5 and M6 straps in its own area, and
M7 to M9 over the whole die. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where and how it is joined
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails in the top's rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - top area only, to the rails by stacked vias
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - top area only
   * - M7
     - vertical
     - 0.544
     - 10.8
     - west strip, to the top's M6
   * - M7
     - vertical
     - 0.6
     - 5.4
     - east of the strip, to the top's M6 and to each partition's M6 supply
       pins, with a VSS strap over the middle of the slice column
   * - M8
     - horizontal
     - 2.0
     - 6
     - whole die, VDD centred at y = 12.5 + 6k um, VSS 3 um above
   * - M9
     - vertical
     - 1.77
     - 50/9
     - whole die, VDD centred at x = 12.5 + 50k/9 um, VSS 25/9 um to the
       east

Pitches are per VDD and VSS pair. M7 may be 0.64 um wide at most in the
rule deck (M7.W.2), which the LEF does not say. M8 and M9 are at the rule
deck's largest width (2 um) and its 1 um spacing for wide metal, as far as the bumps allow.
A strap of each rail must run through every bump centre, and with the two
rails' bumps 25 um apart in x that leaves M9 pair pitches of 50/(2k+1) um.
The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 a
cut pitch of 0.114 um, because the arrays that the grid generator makes by
default break the rule deck's via spacing.

Sign-off feeds a partition's current into each of its M6 supply pins at the
point nearest the partition's centre. The middle of the slice column lies
19 um from the nearest VSS bumps and 6 um from VDD's, so the slices' own
nodes set each rail's worst drop. The grid was sized on route-top-5's routed
database with the grid alone laid again, through sign-off's drop analysis:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Grid
     - VDD
     - VSS
   * - M7 10.8 um, M8 and M9 10 um (route-top-5, signoff-top-3)
     - 2.09%
     - 3.18%
   * - M7 5.4 um east of the strip
     - 1.69%
     - 2.45%
   * - and M8 6 um, M9 50/9 um, M7 0.8 um wide
     - 1.25%
     - 1.80%
   * - and a VSS strap over the column's middle
     - 1.52%
     - 1.26%
   * - and M7 0.6 um wide, the deck's limit (M7.W.2)
     - 1.65%
     - 1.32%

Bumps
~~~~~

Supply enters through bumps on M9, 16 um across, with each rail's bumps
50 um apart in both directions and the two rails offset by 25 um:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Rail
     - Bump centres (um)
     - Count
   * - VDD
     - (12.5 + 50i, 12.5 + 50j), i = 0 to 4, j = 0 to 7
     - 40
   * - VSS
     - (37.5 + 50i, 37.5 + 50j), i = 0 to 3, j = 0 to 6
     - 28

Every bump lies wholly on the die. The next column of VSS bumps, at
x = 237.5 um, would reach 2.3 um past the east edge, so VSS has one column
fewer than VDD.

The M9 straps are laid so that a strap of the bump's own rail runs through
the centre of every bump. The top's share of the static IR drop is the
specification's 1.75% per rail, and it is computed from these bump positions
as the feed points, not from every strap end. A bump is represented by three
points on its strap, at its centre and 8 um above and below, because a single
point overstates the drop of a thin M9 strap under a 16 um pad.

Placement of the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own cells are placed in one region with the partitions fixed, at a
target density of 0.5, timing-driven but not routability-driven. The placer's
congestion estimate spreads each net evenly over its bounding box, and the
request wires between the strip and ``u_sch`` span the whole slice column,
where the top has M7 alone. The placer then keeps inflating cells for
congestion that the router never sees, so we judge congestion by the global
router's overflow instead.

Rows are cut 2 um around every partition, so no cell sits against a
partition's pins. After global placement the top's flops are stitched into its
own eight chains (``scan_in[51:44]`` to ``scan_out[51:44]``) by location, and
spare groups of about 2% of the top's cells, each with one scan flop, are set
on a grid over the core. A group whose site falls on a partition moves to the
top area just below it, so most groups end up in the channels. The partitions'
chains pass through the RTL's ``scan_in`` and ``scan_out`` wiring and are not
touched by the top flow.

Partition views
~~~~~~~~~~~~~~~

The top reads each partition through its views: a LEF abstract, and a Liberty
timing model for the slow, the typical and the fast corner. The flow times the
top at the slow and fast corners, and sign-off also reads the typical view.
``make views`` writes them with
``flow/common/views.tcl`` from the partition's newest database, or from the
stage that ``VIEW_SOURCE`` names (``3_place``, ``4_cts``, ``5_route`` or
``6_final``). Each corner is written in an openroad session of its own,
because with both corners loaded the fast view gets the slow clock-to-output
and hides hold misses at the top. The partition's SDC is read with
``RSV_TIMING_VIEW`` set, so that no driving cell is counted into the arcs.
The abstract blocks M1 to M6 over the whole partition, which leaves the top
M7 alone there.

An output that the partition ties to a constant has no arc in the timing
model, and the top would take it for an unconstrained endpoint. The view
therefore gives such an output its constant as its Liberty function, as a tie
cell has. In SCH these are ``wr_strb`` (all ones) and bits 0, 6, 12 and 18 of
``rgn_count`` (zero, since a slice's sector count is always even).

While the views come from placed partitions, with ideal clocks and wires
estimated from placement, every top timing figure that rests on them is an
estimate. The clock insertion delay of each partition enters the views only
from its clock-tree database on. The top's own flow is built on views of the
routed partitions (``6_final``), because views of the clock-tree databases
gave it partition latencies that the routed partitions no longer have. CI
builds the top on views of the placed partitions.

Floorplan checks
~~~~~~~~~~~~~~~~

``make check-floorplan-rsv_top`` runs ``scripts/top_check_floorplan.tcl`` on
the placed top. It holds the database and the flow's settings to these
targets:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - outline
     - height between 1.35 and 1.65 times the width
   * - west strip
     - at least ``TOP_STRIP_WIDTH`` (40 um) from the core edge to the column
   * - slice and write-mux channels
     - wider than the two row halos (4 um), at most 12 um
   * - partitions
     - four ``rsv_slc`` in one column and one ``rsv_sch``, R0 and fixed
   * - pins
     - every pin on its edge in the table above, at or below M7, north pins
       east of the column, supply pins on M9
   * - partition pins
     - at or below M6
   * - scan
     - ``scan_in[35:0]`` reach the slices' chains and ``scan_in[43:36]``
       SCH's; chains 44 to 51 run through every top scan flop that is not a
       spare, each at most 1,000 flops long; spare flops have their clocks
       tied off
