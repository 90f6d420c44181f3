Top clock tree
--------------

``clk`` and ``scan_en`` enter on the north edge above the west strip, where
most of their loads lie. Over a partition the top has no rows, so a buffer
placed there is moved into a channel by legalization and its wires detour.
Every clock buffer of the top therefore sits in a corridor: the west strip,
the north lane above the slice column, the mux channel between the slice
column and ``u_sch``, and the corner above ``u_sch``.

The top's registers and its 15 clock gates are split by region before the
tree builder runs (``flow/rsv_top/pre_cts.tcl``): the west strip, the corner
above ``u_sch`` and the mux channel. Each region's sinks hang on a
``BUFx12f`` root at their middle, and the builder makes one tree per region
inside it, with leaf clusters of at most 16 sinks within 25 um. Each clock
gate is moved to the middle of its registers and sized to ``ICGx4`` first,
since the gates drove their branches from up to 130 um away. The five
partitions' ``clk`` pins are taken off the net, because the builder would
balance them against the top's flops without their own insertion delay.

After the tree, ``flow/rsv_top/clock_spine.tcl`` lays ``BUFx12f`` buffers
every 45 um from the clock pin in two trunks: one down the west strip past
the slices' ``clk`` pins on their north-west corners, and one east along the
north lane and down the mux channel to ``u_sch`` and the mux channel's
region root. Every partition pin, region root and landing gate is a tap on
the nearest trunk buffer, joined through a branch along the corridors where
it is more than 30 um away.

Each tap is then balanced so that the flops below it see the same clock. A
tap's arrival is the arrival at its pin plus the delay below it: for a
partition, its own insertion delay, and for a region root or a landing gate,
the mean arrival of its registers measured from its pin. A partition's
insertion delay is the mean clock arrival at its registers, which the
session that writes each timing view records beside the Liberty file
(``rsv_slc_slow.latency`` and so on). The view itself gives only the
earliest and the latest register, and their middle is not the mean from
which the partition's port budgets count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition insertion delay (view of ``6_final``)
     - SS
     - TT
     - FF
   * - ``rsv_slc``
     - 264.2 ps
     - 208.9 ps
     - 177.2 ps
   * - ``rsv_sch``
     - 225.4 ps
     - 177.3 ps
     - 150.3 ps

Every tap is padded with ``BUFx4`` stages next to its pin up to the latest
tap, measured again and corrected in up to four rounds. The offsets are
averaged over SS and FF, because a pad stage shrinks more at FF (about 14 ps
against 25 ps at SS) than a partition's own tree does.

Before that, every leaf whose sinks span more than 20 um is split into
groups of at most 20 um, each driven by a copy of the leaf buffer at its
middle. The landing registers stand in columns along the slices' west edges,
and the builder had put 16 of them over 65 um on one leaf whatever its
cluster diameter, which gave 134 ps of clock slew at TT. Inside each region,
and below each landing gate, every leaf whose registers are early against
the 90th percentile of the group's leaves is then padded the same way at its
input.

The L2 landing registers are the exception among the taps. Their inputs
have a minimum delay of 0 at the registers' mean, so the four landing gates
come off their region's tree onto the spine and are padded to arrive 20 ps
ahead of the mean. Their setup budget of 424 ps leaves far more than that.

After routing
~~~~~~~~~~~~~

The top's ECO on the routed database (``flow/eco/top_route_eco.tcl``)
reads the clock again on the routed extraction and changes it in two
ways before it plans its hold cells, which then see both changes:

- Port budgets count from the mean clock arrival at all of the engine's
  registers (integration notes, Port timing). Flat timing takes that mean
  over the slices' registers too; sign-off reads the partitions through
  their views and takes it over the top's own registers. The two readings
  give the same reference only where the partitions' registers arrive, on
  the whole, with the top's; a later engine mean costs flat timing's input
  port paths, which have the least setup to spare, and an earlier one its
  output paths. The ECO therefore reads each level's
  mean register arrival flat, on the routed extraction, and takes pad
  stages off the latest slice's tap, one at a time, until the engine's
  mean at SS is no later than the top's. Each stage taken off brings the
  partition's capture clock forward by the stage's delay, so a tap loses
  no more stages than the worst setup slack into its partition's pins,
  read through the views at SS and FF after the scan feeds are resized,
  pays for with 10 ps kept.
- A leaf whose earliest port register lies more than 36 ps before the
  port registers' mean at SS or FF gets ``BUFx4`` stages in front of its
  clock input (``clk_port_pad_*``), as many as bring it inside 36 ps
  without taking its latest port register more than 36 ps after the mean.
  The landing gates' lead of 20 ps is kept on the mean of the corners, and
  a landing tree that is deeper than the others is early by more at SS
  than at FF.

The ECO reads the SDC again on each new extraction, so that its port
budgets count from the register that sign-off takes as the mean. After
the first hold round and its routing, it extracts the new wires and plans
hold once more for the endpoints under 3 ps. At a partition's pin that
second round places ``HB4xp67`` only, since a sharper input slew raises
the view's hold requirement by more than a ``BUFx2`` adds. Last, it reads
the engine's mean against the top's flat once more and swaps cells to
SLVT on the paths under 4 ps of setup, and on the port paths that flat
timing's reference costs, by that much more; a swap that leaves an
endpoint under 3 ps of hold, worse than before, is taken back.

Plan and budget
~~~~~~~~~~~~~~~

The specification's limit for the registers on port paths is 5% of the
period (47.2 ps) from the mean register arrival, at every corner. The plan
after the tree, at placement parasitics, keeps part of it for routing:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure after the tree, placement parasitics
     - Plan
   * - port registers from their planned arrival (the mean, or 20 ps ahead
       of it for the L2 landing registers), SS and FF
     - at most 25 ps
   * - partition pin plus the partition's own delay, from the mean arrival
     - at most 10 ps, averaged over SS and FF
   * - clock slew at register pins, TT
     - at most 60 ps

``flow/rsv_top/clock_report.tcl`` reports these figures for every loaded
corner and counts each one over the plan.

Scan enable
~~~~~~~~~~~

The scan enable's tree is built from its loads up: ``BUFx4`` leaves of at
most 24 loads, ``BUFx8`` levels of at most 6 above them, and a ``BUFx8`` root
at the centroid of the last level. The partitions build theirs that way.
At the top the loads are first split by the same regions as the clock's, and
each region gets its own tree, fed from the port's buffer through ``BUFx8``
repeaters every 50 um along the corridors.

Wires to the partitions
~~~~~~~~~~~~~~~~~~~~~~~

Two-pin nets between a partition pin and a port, a port's buffer or
another partition's pin, longer than 60 um, get ``BUFx6f`` repeaters every
50 um along the corridors after global placement, so that no such wire
crosses the slice column unbuffered. The scan ports' wires to the
partitions are among them.

SCH's ``wr_credit`` pins are each driven by a ``BUFx12f`` placed just east
of SCH, whose cell and output net the flow's repair steps leave alone.
Inside SCH these nets load up to 9.5 fF, of which a driver can see as
little as 1.3 fF, and the view gives early timing the smaller and late
timing the larger. Behind a small driver that range took more from the
window between hold and setup than a delay cell could fit, so delay cells
for these pins go ahead of the ``BUFx12f``.
