Slice detailed routing stopped at the west bank's pins
======================================================

After the clock tree closed (``cts-slc-3``), the slice was global-routed with
no overflow on any layer (24.7% of the resources used, 305,020 um of wire)
and 2.8 ps of setup slack at the flow's estimate. The detailed router then
failed in its first iteration on every pin of the west bank, the one placed
mirrored (MY) so that its pins face the east bank across the channel::

    Failed to find a path between pin g_bank\[0\].u_bank.u_ram.u_ram/rdata_out[0] and source aps:
    ( 630 671 3 ) (Idx) / ( 83790 51228 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_bank.rd_data\[0\] in worker of routeBox ( 79800 47880 ) ( 83790 51870 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_4_clk in worker of routeBox ( 79800 79800 ) ( 83790 83790 ).

Every failing access point lies at x = 83.79 um, the mirrored bank's pin
edge, and none lies on the east bank (R0), whose pins the router reached.
The global router saw no congestion there, so the fault is local to the
mirrored macro's pin access: the access points that the router found cannot
leave the pin, which points at the macro grid's M5 straps over the pin
column or at the M4 pins being off the track grid once mirrored. The run was
stopped after the first iteration.

Not yet done: a look at the access points and the M5 straps over the west
bank in the database, and a trial with both banks in R0 or the macro grid's
straps kept clear of the pin edges. Until the slice routes, it has no GDS
and no timing views from a routed database.

Cause and fix
-------------

The database showed the mirrored bank off the track pattern that the east
bank had. Both banks now stand unrotated (R0), with their pins on their west
edges, on a 0.432 um grid from the core's west edge, where sites, M3 and M5
tracks all repeat. The floorplan check holds both pin edges to that grid and
was seen to fail on the old database::

    FAIL bank pins do not both face west: g_bank\[0\].u_bank.u_ram.u_ram has its pins on its east edge, g_bank\[1\].u_bank.u_ram.u_ram on its west edge

The next run (``route-slc-2``, 8 threads) got past the first iteration
without DRT-0255, but its violations fell only slowly::

    [INFO DRT-0199]   Number of violations = 15115.
    [INFO DRT-0199]   Number of violations = 2667.
    [INFO DRT-0199]   Number of violations = 2026.
    ...
    [INFO DRT-0199]   Number of violations = 706.

Of the 802 left after the fifth iteration, 696 named a bank's read-data
nets, and nearly all lay on M5 and M4 along the two pin columns
(``Lef58EolKeepOut``, short and spacing markers at x = 74.93 and 101.71 um).
The pin-access step explained it::

    #macroGenAp            = 1890
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 210

The banks sit flush with the core's north edge, and that puts every M4 pin
12 nm off the M4 tracks (centre at 51.240 um, tracks at 51.228 and 51.276),
so no track ends on a pin and the router reaches each pin through a V4 via
onto M5, where the column of 0.144 um-spaced pins crowds. With both banks
moved down 12 nm, pin access found 210 planar access points and no via
ones. ``flow/rsv_slc/detail_route.tcl`` now makes that move before detailed
routing, and the run was started again from global routing's database
(``route-slc-3``). The next floorplan should place the banks on the M4
tracks in the first place.

``route-slc-3`` started detailed routing from the same global route with
the banks on the tracks, and converged::

    [INFO DRT-0199]   Number of violations = 14367.
    [INFO DRT-0199]   Number of violations = 1699.
    [INFO DRT-0199]   Number of violations = 1074.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 98 minutes at 8 threads, on a machine shared with
SCH's sign-off, the top's runs and CI. Fill, the final report and GDS
followed. The flow's final report, with its own extraction at the slow
corner, gives::

    tns max 0.00
    wns max 0.00
    worst slack max 29.19
    setup violation count 0
    hold violation count 0

The routed slice holds 45,015 cells (fill, decap and taps aside), 57.4% of
its core against the plan's 52%, 5.4% of them SLVT. The picture is
``rsv_slc_routed.png``. The scan shift ran through all nine chains of
its final netlist (935 to 936 flops each, no mismatch, ``make
scan-rsv_slc``). Not run on it before this revision was committed:
sign-off, the partition's views from the routed database and the flat
timing.
