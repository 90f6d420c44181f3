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
