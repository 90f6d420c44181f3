Top on routed partition views, and its clock tree
=================================================

The top was rebuilt on views of the routed partitions (``6_final``), each
corner written in a session of its own, since views of the partitions'
clock-tree databases had given it partition latencies that the routed
partitions no longer have.

``route-top-2``
---------------

This run used the decoder of ``cts-top-1``. The incremental routes after
repair now allow congestion like the first route, and M5 to M7 are derated
by 0.15 instead of 0.25. Global routing then converged with no overflow::

    Total          5232675       1353474           25.87%             0 /  0 /  0

After the clock tree, repair left 36 ps of setup miss on 169 endpoints
(decoder paths and ``u_slc3/scan_in[2]``) and 91 ps of hold miss after 755
hold buffers. At global-route parasitics the picture was much worse. Repair
there began at -165 ps of hold and -178,000 ps in total, on
``u_decoder.queued_job_q`` and the L2 landing flops, and gained about 10 ps of
total slack a second. The run was stopped in that repair after about 40
minutes.

The clock arrivals at global-route parasitics (slow corner, mean of each
leaf) explain it::

    free register leaves        727 to 911 ps
    decoder's gated branches    869 to 881 ps
    request units' branches     875 to 931 ps
    L2 landing branches         865 to 1,037 ps

The tree builder puts the top's 15 clock gates on the partitions' tree, whose
sinks are balanced against the partitions' insertion delay, and the free
registers on a tree of their own, started behind 14 delay buffers. In the
builder's own estimate the two met. With routed wires, the long branches of
both trees across the die added up to 180 ps that the builder did not see
(one free leaf sat 156 ps after its parent). The landing flops capture the
L2 return pins, whose hold budget counts from the mean arrival, so nearly
every return input needed hold delay.

``cts-top-3`` and ``route-top-3``
---------------------------------

``cts-top-3`` added the decoder's response stage and buffered the tree's
long branches every 40 um (``CTS_BUF_DISTANCE``). Setup after the tree then
missed on 5 endpoints instead of 169, all on the scan input of ``u_slc3``
(``scan_in[29]`` to ``u_slc3/scan_in[2]``, -55 ps; the flow times it at
943 ps, as sign-off's functional mode does through the partition's view).
Hold repair stopped on RSZ-0060 at its cap of 35% of the instances, after
9,720 buffers, with -68 ps left.

``route-top-3`` raised the cap to 60% at the top and skips repair after
global routing, which at this tree would take hours. Hold repair after the
tree inserted 11,757 buffers and left::

    worst slack max -55.69
    worst slack min 9.26

These figures use placement parasitics, which ``route-top-2`` showed to be
optimistic for this tree. The run went on to GDS (``top_route.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-top-2``
     - ``cts-top-3``
     - ``route-top-3``
   * - setup WNS after the tree (endpoints)
     - -36.0 ps (169)
     - -55.5 ps (5)
     - -55.7 ps
   * - hold WNS after the tree
     - -91.0 ps
     - -68.5 ps (stopped)
     - +9.3 ps
   * - hold buffers after the tree
     - 755
     - 9,720
     - 11,757
   * - global-route overflow
     - 0
     - -
     - 0

The tree itself is the open cause: the clock gates belong on the register
tree, and the branches across the die need balancing on routed wires. That
needs a tree built by the project's own script rather than the stock
builder, and is left for the next pass.
