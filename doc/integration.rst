Integration notes
=================

Chirchiq-RSV is delivered as one hard macro, ``rsv_top``, a rectangle of
253.584 by 375.84 um. It contains four placements of the slice partition
``rsv_slc`` and one of the scheduler partition ``rsv_sch``, so the chip sees
a single block with one clock, one reset and one pair of supplies. The die
carries eight engines, one per group of four L2 slices, and each engine is
placed and connected as described here. What the ports do is given in the
interface specification.

The figures come from the final runs of each level (the slice from
``route-slc-5``, SCH from ``route-sch-5``, the top from ``route-top-14``)
and their sign-off runs, all of which read SIGNOFF PASS in both revisions
in one ``make signoff`` on a clean clone of commit ``4b44218``
(run record *make signoff from a clean clone of 4b44218*). Flat timing across the hierarchy, a
check of the project's own, passes in that run in both modes at both
corners (setup +6.5 ps at SS, hold +3.7 ps at FF).

Hand-off views
--------------

``make handoff`` writes the views of each level and revision under
``build/handoff/REVISION/LEVEL/``, where ``REVISION`` is ``revA`` or
``revB``. The chip needs the top's views. The partitions' views come along
for flat timing of the block and for a later ECO.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top with both partitions' layout merged in
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C) and FF, each written in a timing
       session of its own
   * - ``LEVEL.v``
     - netlist after routing; the top's holds the partitions as instances
   * - ``LEVEL.spef``
     - parasitics of the level's own nets, from the flow's extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode, as the timer holds them on the
       routed database
   * - ``LEVEL_signoff.json``
     - the sign-off report of the level, from a whole run on that GDS

The SDC files give every port delay against a register clock pin near the
mean clock arrival (``-reference_pin``), as the sign-off constraints define
them, so they are only valid together with the netlist of the same level
and revision.

Each Liberty view serves setup and hold at its own corner. The chip reads
``LEVEL_slow.lib`` for both checks at SS and ``LEVEL_fast.lib`` for both at
FF, and applies its own 5% derate to the view's arcs and its own clock
uncertainty, since the views carry neither. The flow writes the views from
the level's own timing of its routed database, as follows.

- Every output has two clock-to-output arcs. The arc with the condition
  ``clk`` follows the latest clock path and register, and the arc with
  ``!clk`` follows the earliest. A timer takes the later of the two for
  setup and the earlier for hold. The conditions only keep the timer from
  merging the two arcs, and no mode holds ``clk`` constant.
- SCH's one combinational arc (``rst_port_n`` to ``wr_valid``) has a
  latest and an earliest table in the same way.
- Every input's setup check counts from the earliest capture clock path and
  its hold check from the latest, with the level's 5% derates.
- Arcs and checks are tables over the clock pin's slew (10 and 60 ps), the
  data pin's slew (5 to 200 ps) and the load (1.4 to 92 fF), so the chip's
  own slews and loads are interpolated rather than assumed.
- Every input pin carries a capacitance range as well as its capacitance.
  The capacitance is the whole net inside the level, and the range runs
  from the near capacitance of the net's pi model to that. A timer reads
  the near figure in early timing and the whole net in late timing, so a
  driver outside is never timed faster in late timing, nor slower in
  early timing, than the net's resistance lets it be.

Which file serves which check:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - SS
     - FF
   * - setup (latest arcs and whole-net pin capacitance, setup tables)
     - ``LEVEL_slow.lib``
     - ``LEVEL_fast.lib``
   * - hold (earliest arcs and near pin capacitance, hold tables)
     - ``LEVEL_slow.lib``
     - ``LEVEL_fast.lib``
   * - parasitics of the level's own nets, for flat timing
     - ``LEVEL.spef``
     - ``LEVEL.spef``

The project's view check compares every partition pin and every engine port
through the views against flat timing of all three levels, at SS and FF in
both modes, and fails when a view reads any pin more than 1 ps better than
flat timing (*Boundary timing of the views against flat timing*). It reads pin slack with
CRPR off in both readings. It does not pass yet: on the last run's top,
read before its ECO's hold cells, SCH's ``wr_credit[0]`` read 24.2 ps
better for setup through the view than flat and ``wr_data[141]`` 18.4 ps
better for hold (run record *Views with pin capacitance ranges*), both on paths to or from
a port of the top whose budgets the two readings count from different
registers. Until the check passes,
the chip should time the engine flat with the netlists and SPEF of all
three levels; the views' figures are not bounds.

The reorder-bank SRAM (``fakeregfile_128x64``) comes from the kit as an
abstract with a typical timing view and no layout. Its cell in the GDS is
empty, so the chip's DRC and LVS must treat it as a black box until a real
macro of the same footprint replaces it.

Outline and pins
----------------

The edges below are those of orientation R0. Pins sit on three edges, and
the south edge has none. Pin shapes are 0.024 um wide and reach
0.084 um into the outline.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 12 40

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span of the pin centres along the edge
   * - ``l2_*`` (four L2 ports)
     - west
     - M4
     - 1,308
     - y = 45.8 to 329.3 um
   * - ``wr_*`` (write port and credits)
     - east
     - M4
     - 332
     - y = 101.3 to 273.5 um, the height of ``u_sch``
   * - ``rst_n``, ``cmd_*``, ``rsp_*``, ``scan_in``, ``scan_out``
     - north
     - M5
     - 301
     - x = 197.1 to 252.5 um, east of the slice column
   * - ``clk``, ``scan_en``
     - north
     - M5
     - 2
     - x = 39.4 to 39.5 um, above the west strip
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - 2
     - vertical straps, 1.6 um wide, one pair every 10 um

The edge and layer of every pin group are fixed by the floorplan. The exact
pin positions come from the pin placer and can move in each run, so the chip
should route to them from the abstract rather than from this table.

The spans were read from the top's abstract in the hand-off of
``route-top-12``; ``route-top-14`` has the same floorplan and pin plan, and
its ECO stage moves no pin. The outline is 253.584 by 375.84 um (95,307 um2,
1.48 times as tall as it is wide), inside the specification's limits of
95,310 um2 and 1.4 to 1.6.

Blockages and keep-outs
-----------------------

The engine uses every routing layer over its whole area. Signals run on M2
to M7, the partitions stop at M6, and M7 to M9 carry the top's power grid,
with M8 and M9 as full-die straps. The abstract therefore blocks M1 to M9
and the Vt layers over the whole outline, and no chip route can cross the
engine. Wires to the engine must arrive on the pin's own layer from outside
the outline.

Inside the macro the top keeps 1.08 um (four rows) between the die edge and
its core, and 2 um of row halo around every partition, so the engine has no
cell at its outline and chip cells may be placed up to it. The pin shapes
lie on the outline, so the chip must leave routing room in front of the
west, east and north edges on M4 and M5.

Port timing
-----------

Every port is registered inside the engine next to its edge. The exceptions
are the valid, ready and credit outputs (``cmd_ready``, ``rsp_valid``,
``l2_n_req_valid``, ``l2_n_ret_credit`` and ``wr_valid``), which pass one AND
gate with their edge's port enable after the flop, and ``wr_credit``, which
goes from the pins straight into SCH. Port delays outside the engine are the
specification's:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Edge
     - Outside, functional mode
     - Outside, shift mode
   * - ``wr_*``
     - east
     - 613 ps
     - 4,000 ps
   * - ``l2_*``
     - west
     - 424 ps
     - 4,000 ps
   * - ``cmd_*``, ``rsp_*``, ``rst_n``
     - north
     - 377 ps
     - 4,000 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 377 ps (40%)
     - 4,000 ps (40%)

Input and output delays are maxima, and the minimum outside delay is 0 ps on
every port. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs see
10 fF. The write port gets 65% of the period outside because the fabric's
write crossbar spends most of the cycle on its own wire and arbitration.

Delays count from the mean clock arrival at the engine's registers, not
from the ``clk`` pin. A chip register that drives or captures an engine port
must therefore be clocked at about the engine's insertion delay after the
edge at the engine's ``clk`` pin. For example, with the figure below, the
chip's flop that drives ``l2_0_ret_data`` at SS must see its clock about
615 ps after the engine's ``clk`` pin does, and its data must then
reach the pin within 424 ps of that.

Clock
-----

There is one clock, ``clk``, at 943 ps in functional mode and 10 ns in scan
shift. Each partition has its own tree from its ``clk`` pin, and the top's
tree drives those pins and the top's own registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at SS
     - ``rsv_top``
     - ``rsv_slc``
     - ``rsv_sch``
   * - mean insertion delay to the registers
     - 615 ps
     - 293.0 ps
     - 240.5 ps
   * - skew at the port registers (limit 47.2 ps)
     - 43.8 ps
     - 26.5 ps
     - 23.4 ps
   * - run
     - ``clean-top``
     - ``signoff-slc-4``
     - ``signoff-sch-10``

The top's tree is a spine with taps, built from the floorplan, with each
partition's pin padded so that its own mean insertion delay lands on the
top's mean (the specification, section Top clock tree). After routing, the
top's ECO reads each level's mean register arrival flat and takes pad
stages off the latest slices' taps until the mean over all of the engine's
registers is no later than the mean over the top's own, so that the port
budgets below count from nearly the same time in flat timing and
through the views; a tap loses no more stages than the setup into its
slice through its view pays for (the top's clocking notes, After routing).
On ``route-top-23`` one stage came off ``u_slc1``'s tap, two off
``u_slc2``'s and one off ``u_slc3``'s. The engine's mean, +22.5 ps from the
top's at SS before, was planned at -1.6 ps and read +1.3 ps (SS) and
+8.8 ps (FF) on the final wires, after the hold cells and the reroute (run record *The engine's
mean clock arrival, and make signoff of 3ff9997*).
The top's Liberty view carries the tree's
insertion delay as the model's clock latency, so chip timing with that view
sees it without further constraints.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled at every rising
edge of ``clk`` and timed like the north data inputs (377 ps outside), so an
asynchronous source needs a synchronizer on the chip side. The engine has no
asynchronous reset, because the kit's scan flops have none.

``rst_n`` must be shared with the L2 port logic of the engine's four L2
slices and with the fabric's write port, which must drop their credits and
outstanding beats at the same edge. The engine cannot be reset alone while
they keep running, because a return beat or a write credit from before the
reset would be counted against the new state.

With ``A`` the first edge that samples ``rst_n`` low and ``E`` the first edge
after it that samples it high, the engine behaves as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Behaviour
   * - ``A``
     - Inputs follow the port rules. A transfer that completes at this edge
       may be lost.
   * - ``A`` on
     - ``cmd_ready``, ``rsp_valid``, ``l2_n_req_valid``, ``l2_n_ret_credit``
       and ``wr_valid`` are low until after ``E``.
   * - ``A + 1`` to ``E``
     - Inputs are ignored.
   * - ``E + 1`` on
     - ``wr_credit`` pulses are counted, and a command is taken or held.
   * - by ``E + 8``
     - ``cmd_ready`` is high.

A reset of a single cycle is enough. The interface specification (Reset)
gives the full rules.

Power
-----

The supplies are ``VDD`` and ``VSS``, 0.7 V nominal, with timing closed at
0.63 V at SS. The supply pins are the M9 straps of the top's grid, fed
through bumps 16 um across that sit on those straps:

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Rail
     - Bump centres (um, from the macro's lower left corner)
     - Count
   * - VDD
     - (12.5 + 50i, 12.5 + 50j), i = 0 to 4, j = 0 to 7
     - 40
   * - VSS
     - (37.5 + 50i, 37.5 + 50j), i = 0 to 3, j = 0 to 6
     - 28

The specification allows 2.5% of static IR drop per rail inside the engine,
counted from these bumps against 0.7 V. The drops of the levels add, so the
budget is shared out as 0.75% inside each partition and 1.75% in the top's
grid. The chip's package and bump drop comes on top of this and is the
chip's own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``rsv_slc``
     - 0.75%
     - 0.69%
     - 0.67%
     - ``signoff-slc-4``
   * - ``rsv_sch``
     - 0.75%
     - 0.52%
     - 0.41%
     - ``signoff-sch-10``
   * - ``rsv_top``
     - 1.75%
     - 1.65%
     - 1.32%
     - ``signoff-top-10``

Each rail's drops add up to at most 2.34% on VDD and 1.98% on VSS over
the levels (the top's and the worst partition's), against the 2.5% of the specification. The engine drew
187.8 mW at TT on the testbench's sustained workload (``signoff-top-10``),
of which each slice took 34.8 mW (``signoff-slc-4``) and SCH 11.8 mW
(``signoff-sch-10``).

Scan
----

The engine has full scan on 52 chains, ``scan_in[51:0]`` to
``scan_out[51:0]`` at the north edge. Shift runs at 100 MHz with ``scan_en``
high, and every clock gate is open while it is. In functional mode
``scan_en`` must be held low.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Chains
     - Level
     - Order
   * - 0 to 35
     - the four slices, nine each
     - ``u_slc0`` first
   * - 36 to 43
     - ``u_sch``
     -
   * - 44 to 51
     - the top's own logic
     -

Chains hold 467 to 936 flops (``route-slc-5``, ``route-sch-5``,
``route-top-14``), and a shift
through every chain of the top with the partitions' netlists passes. The
scan flops (``SDFH``) have only an inverted output, so each stage inverts
the shifted bit, and the pattern tool must take each chain's polarity from
the netlist. Spare flops are not on any chain in revision A.

Revisions
---------

Revision A is the base layout. Revision B is a metal-only respin of it, with
two functional changes. Both ship, and the hand-off holds both.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Revision A
     - Revision B
   * - write channel spacing (SCH)
     - writes to one channel at least three cycles apart
     - at least four cycles apart, since a sector whose channel matches the
       third-last issued one is also ineligible
   * - RGB10A2 alpha (slice)
     - the 2-bit alpha average rounds down
     - rounds half up, at 4 and 8 samples
   * - scan chains
     - as above
     - spare flops that the changes use join the nearest chain, so some
       chains are longer
   * - layout
     - base
     - devices and every layer through M1 unchanged, instances neither added
       nor moved; only the partitions' metal above M1 and vias from V1 change,
       and the top's own cells and wiring are those of revision A
   * - outline, pins, abstract
     - as above
     - the same
   * - timing views, SPEF, netlists
     - base
     - rewritten from the respun partitions

A chip can take either revision without a change to its floorplan or its
connection to the engine. Its timing must be checked again with the
revision B views. The throughput targets and every sign-off limit are the
same for both. The ATE patterns differ, because chains and logic differ. The
base-layer XOR of the two top-level GDS, every layer through M1 compared flat
by ``scripts/xor/base_xor.py``, must come back empty.

Estimates
---------

The SRAM model has a typical view only. Its arcs carry a derate of 10% at
every corner, and every figure that rests on it is an estimate: timing
through the reorder banks, the slices' and the top's timing views, power and
IR drop. The specification sets 1.5 mW per bank as the estimate for the IR
analysis, while the power report of ``signoff-slc-2`` counts 14.7 mW for the
two banks of a slice from the kit's typical model, so the power figures above
are estimates as well. The workload's activity comes from a
simulation without cell delays, which leaves glitch power out.
