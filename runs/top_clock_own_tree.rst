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

Open
----

- The mean insertion delay is now about 720 ps at SS, because the far slice's
  pin is 430 ps down the spine and its own tree adds 266 ps. The 5% derate
  on that depth costs the interface paths to the partitions.
- The L2 landing flops still need hold delay: their inputs have an earliest
  arrival of 0 ps at the mean, and they are clocked up to 45 ps after it at
  FF. Most of the 7,331 hold buffers sit on them.
- Clock slew at the leaves was 109 ps at SS (landing flops), over the 60 ps
  planned at TT. Slew at TT was not read in these trials.
