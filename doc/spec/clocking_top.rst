Top clock tree
--------------

``clk`` enters on the north edge near the north-east corner. The top's own
registers and its 15 clock gates get their tree from the tree builder, and
the five partitions get a spine of their own, because the builder balanced
them against the top's flops without their internal insertion delay (394 ps
of spread at SS in ``route-top-3``).

Before the builder runs, the partitions' ``clk`` pins are taken off the net
(``flow/rsv_top/pre_cts.tcl``). After it, ``flow/rsv_top/clock_spine.tcl``
lays ``BUFx12f`` buffers every 45 um from the clock pin west along the north
lane and down the west strip, past the slices' ``clk`` pins on their
north-west corners, with a branch down the write-mux channel to ``u_sch``.

Each partition is then balanced so that its flops see the same clock as the
top's registers. A partition's arrival is the arrival at its ``clk`` pin plus
its own insertion delay, the mean of the minimum and maximum clock-tree arcs
of the pin in its timing view:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition insertion delay (view of ``6_final``)
     - SS
     - TT
     - FF
   * - ``rsv_slc``
     - 266.0 ps
     - 213.1 ps
     - 182.7 ps
   * - ``rsv_sch``
     - 229.8 ps
     - 180.9 ps
     - 153.1 ps

The far slice, ``u_slc3``, is about 480 um of spine from the clock pin, so it
sees about 430 ps at its pin before its own 266 ps. The registers' tree is
therefore delayed at its root by a chain of ``BUFx4`` stages until the latest
partition is slightly early, and every partition is then padded with
``BUFx4`` stages next to its pin until it lies within half a stage of the
registers' mean. The offsets are averaged over SS and FF, because a pad
stage shrinks more at FF (about 14 ps against 25 ps at SS) than a partition's
own tree does.

The builder's tree for the top's registers is balanced at its upper levels,
but the registers lie in narrow bands between the partitions, and some
leaves hang from their parent at the end of a wire over 100 um long. Each
leaf whose registers are early against the 90th percentile of the leaves is
padded with ``BUFx4`` stages at its input, measured again and corrected in
up to three rounds. Before that, clock wires over 50 um get repeaters
(``repair_clock_nets``). A repeater that falls over a partition is moved
into a channel by legalization, and its wires then run far longer than the
balance assumed, which is the weakness of the present tree.

The L2 landing registers are the exception. Their inputs have a minimum
delay of 0 at the registers' mean, so the four landing gates come off the
builder's tree onto the spine and are padded to arrive 20 ps ahead of the
mean. Their setup budget of 424 ps leaves far more than that.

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
at the centroid of the last level. The port buffer reaches the root through
repeaters every 50 um, so no buffer drives a wire across the die. The
partitions build theirs the same way.
