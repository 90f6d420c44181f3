Early top run on views of the placed partitions
===============================================

The top was taken through its clock tree and into global routing on the
partitions' views from their placed databases of the previous pass, with
the 30 um west strip, to find the top's own problems while the partitions
were being rebuilt (run ``route-top-early``, 4 threads). The views came from
databases that the committed files no longer make, so no figure here stands
for the design. The run was stopped in global routing.

Clock tree
----------

The first attempt balanced the top's register tree against the partitions'
clock pins and inserted 722 delay buffers. Repair after the tree then
started from -1,707 ps of setup. The placed views carry the partitions'
unbuffered clock nets as their insertion delay::

    timing_type : max_clock_tree_path;
    cell_rise(scalar) { values("638.80475"); }

so the tree builder delayed every top register by about 640 ps. A second
attempt with ``-no_insertion_delay`` gave up the balance and ended at
-3,746 ps of setup and -4,121 ps of hold, both at partition pins. Views of
placed partitions are not fit for the top's clock tree. The routed top is
therefore built on views of the partitions' clock-tree databases (4_cts),
whose insertion delay is that of a real tree, and signed off on views of the
routed partitions.

Global routing
--------------

With 0.45 of M2 and 0.25 of M3 to M7 held back, the global router was still
running its extra passes after ten of 30 when the run was stopped. The
congestion report of pass 10 gave 6,347 of overflow, 3,884 of it on edges
with no capacity left::

    ('Vertical congestion', x 20-40, y 175-200)  955
    ('Vertical congestion', x 20-40, y 200-225)  784
    ('Vertical congestion', x 20-40, y 250-275)  708
    ('Vertical congestion', x 40-60, y 200-250)  616

Nearly all of it is vertical, in the west strip and just east of it over the
slices' west edges, between y = 175 and 300 um, where the strip's cells
crowd together (see ``rsv_top_placed.png``). Over a slice only M7 is left
for the top, so a wire that changes its y there has a single layer. The
strip's 1,400 vertical tracks after derating do not hold the 1,088 trunk
bits beside the pin access of the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - this run
   * - setup WNS after the tree, insertion delay balanced
     - -1,707 ps (repair stopped)
   * - setup / hold WNS after repair, no insertion delay
     - -3,746 / -4,121 ps
   * - global-route overflow after 10 extra passes
     - 6,347

The strip is now 40 um wide (about 1,950 derated tracks) and the die
253.584 um wide. Not run: detailed routing, fill and GDS of this floorplan.
