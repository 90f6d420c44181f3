Top clock tree: spine for the partitions
========================================

The stock builder spread the top's arrivals over 394 ps at SS in
``route-top-3``. It put the five partitions' ``clk`` pins on one macro tree
with the 15 clock gates and balanced them as if they were flops, so the
slices' own 266 ps of insertion delay was never counted.

The trials ran the tree step alone on a copy of that run's placed database
(``3_place.odb``, views of ``route-slc-3`` and ``route-sch-2``), with the
chain reorder and hold repair of the step after the tree, at 2 threads.
Figures are at placement parasitics, read again in a fresh session with
``flow/rsv_top/clock_report.tcl``.

First attempt: taps balanced by delay cells
-------------------------------------------

A first script laid two trunks of its own and balanced 33 taps (register
groups, each clock gate, each partition) with ``BUFx2`` delay stages in
front of each tap. It converged in its own session, but the saved database
read in a fresh session put the mean register arrival at 868.7 ps instead of
532.5 ps and port registers 97.5 ps early to 112.5 ps late, with about 900
delay buffers. The stages measured 9 to 14 ps in the session, too short for
the cell. The approach was dropped rather than debugged, because a long
delay line at every tap costs cells and adds on-chip variation.

Adopted: register tree from the builder, spine for the partitions
-----------------------------------------------------------------

The partitions' pins come off the clock net before the builder runs, so it
builds the registers' and clock gates' tree alone. After it, a spine of
buffers runs from the clock pin to the partitions' pins, the registers'
root is delayed until the latest partition is slightly early, and each
partition is padded up to the registers' mean (``pre_cts.tcl`` and
``clock_spine.tcl``). Three trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine
     - Partitions from the mean, SS / FF
     - Port registers, SS / FF
     - Hold buffers
     - Setup after repair
   * - 1
     - ``BUFx16f``, 60 um
     - +4 to +154 / +5 to +69 ps (pads overshot)
     - not read
     - stopped
     - not read
   * - 2
     - ``BUFx24``, 80 um
     - -29.0 to +22.1 / -6.6 to +15.7 ps
     - -46.1 to +43.4 / -43.7 to +44.9 ps
     - 7,331
     - -40.7 ps
   * - 3
     - ``BUFx12f``, 45 um, and ``-balance_levels`` with clusters of 12
     - -15.5 to +13.2 / -12.0 to +8.9 ps
     - -57.8 to +51.2 / -33.3 to +44.1 ps
     - 8,109
     - -15.2 ps

Trial 1 assumed 15 ps a pad stage. A ``BUFx4`` stage gives about 25 ps at
SS and 14 ps at FF, and the script now uses 19.5 ps with a second round that
adds or removes stages. ``-balance_levels`` and smaller leaf clusters made the
registers' own spread and the leaf slew worse (139 ps against 109 ps), so the
flow keeps the builder's defaults with the 45 um spine of trial 3.

The stock tree of ``route-top-3`` read at placement parasitics put the
partitions 11.9 to 75.7 ps early and the port registers 45.0 ps early to
34.6 ps late, so the register tree itself is no better than before. What
changed is the partitions, which were the 394 ps.

Landing taps, leaf balance and hold buffers
-------------------------------------------

Trials 4 to 6 ran the tree step on a new top placement (``cts-top-4`` to
``cts-top-6``, built from views of the partitions' placed databases and
timed at the tree on views of their clock-tree databases, 4 threads), with
the hold repair of the step after the tree. Figures are at placement
parasitics, read again in a fresh session.

Trial 4 took the four L2 landing gates off the builder's tree and hung them
on the spine, padded to arrive 20 ps ahead of the registers' mean, so that
the return inputs' zero minimum delay would need no delay of its own. The
landing registers then sat 24 to 30 ps early at FF, but the hold repair
still inserted 8,329 buffers (23% of the top's instances, taps included), 5,631 of them on
input-port paths. Grouping the registers by the clock gate above them showed
why. The builder's tree for the free registers spread them from 419 to
530 ps at FF, in two groups about 100 ps apart::

    clkbuf_3_0_0_clk_regs   node 392.1 ps   registers 501.3 to 527.4 ps
    clkbuf_3_2_0_clk_regs   node 394.4 ps   registers 418.9 to 430.4 ps

Its third level is balanced, but some leaves hang 108 to 131 um from their
parent at the end of an unbuffered wire, in the west strip and the
north-east corner, where the top's registers lie in narrow bands between
the partitions.

Trials 5 and 6 pad every leaf that is early against the 90th percentile of
the leaves with ``BUFx4`` stages at its input, in up to three rounds
(``clock_spine.tcl``), and let the hold repair take the library's hold
buffers (``HB1xp67`` to ``HB4xp67``, about 30 ps at FF for ``HB4xp67``
against 11 ps for ``BUFx2``), which the platform's dont-use list bars with
the other weak cells.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Free registers at FF
     - Hold buffers (share of instances)
     - Hold, setup after repair
   * - 4 (``cts-top-4``)
     - landing taps
     - 419 to 530 ps
     - 8,329 (23%), 5,631 on port paths
     - -34.0 ps, -20.9 ps
   * - 5 (``cts-top-5``)
     - leaf balance in one pass, hold buffer cells
     - 460 to 533 ps
     - 3,260 (10.4%), 2,164 on port paths
     - -50.6 ps, -28.2 ps
   * - 6 (``cts-top-6``)
     - leaf balance in rounds
     - 470 to 526 ps
     - 3,122 (10.0%), 2,078 on port paths
     - -7.7 ps, -28.0 ps

The one-pass balance overshot by up to 70 ps on some leaves, because a pad
stage in front of a ``BUFx24`` leaf drives its large input, so the rounds
now measure again and add or take off stages.

What is left is mostly at the ports. An input's launch is the reference
register that ``at_mean_arrival`` picks, and OpenSTA gives no common-path
credit between that register's clock path and a capturing register's, so
each input path carries the 5% derate on both clock paths in full. At a
mean insertion of about 767 ps at SS and 487 ps at FF that is about 75 ps
of setup and 47 ps of hold. Worst setup after trial 6, at SS::

    802.5   1226.5  input external delay (reference register, late)
    ...
    116.2   1427.1  _18403_/Y (AND3x1_ASAP7_75t_L)
    130.9   1558.0  hold14149/Y (HB4xp67_ASAP7_75t_L)
     33.1   1610.0  gen_port[1].u_return.slice_q[55]$_DFFE_PP_/D
    685.8   1628.8  clock network delay at the capture register (early)
    -28.0 slack (VIOLATED)

The ``l2_*_req_ready`` inputs reach 256 ``slice_q`` enables and need hold
delay at FF as well, so the window between the two checks is negative at
this insertion delay. A hold buffer cell is slow at SS (131 ps for an
``HB4xp67`` that gives about 30 ps at FF), which the repair accepted here.

Open
----

- The mean insertion delay is about 767 ps at SS, because the far slice's
  pin is 430 ps down the spine and its own tree adds 266 ps. Every port path
  pays the derate on it in full (above). A shorter spine, with the clock pin
  over the slice column instead of near the north-east corner, is the next
  step.
- The ``l2_*_req_ready`` paths into ``slice_q`` and the command paths into
  the decoder's clock gates miss setup by up to 28 ps after the tree.
- Clock slew at TT was not read in these trials.
