Top clock tree by region
========================

In ``route-top-4`` the builder made one tree over all the top's registers.
Its upper buffers and the repeaters on its long wires fell over the slice
column, legalization moved them into channels, and two of their wires added
235 ps to the write mux's capture clock after global routing. Sign-off read
-230.9 ps of setup, -140.5 ps of hold and 133.7 ps of port-register skew
(``signoff-top-2``).

The trials below ran the top from pin placement to the tree on views of
``route-slc-4`` and ``route-sch-3``, at 4 threads (``cts-top-9b`` at 3).
Figures are at placement parasitics, read again in a fresh session with
``flow/rsv_top/clock_report.tcl``.

Change
------

- ``clk`` and ``scan_en`` enter above the west strip instead of the
  north-east corner, so the spine runs down the strip by the slices' clock
  pins without first crossing the die along the north lane.
- The registers and clock gates are split by region (west strip, corner above
  SCH, mux channel), each on a root buffer at their middle, and the builder
  makes one tree per region inside its corridor (``pre_cts.tcl``).
- The spine has two trunks, down the strip and along the north lane into the
  mux channel. Region roots, partition pins and landing gates are taps on
  it, joined along the corridors, and every tap is padded up to the latest
  (``clock_spine.tcl``). The generic repeater step is gone.
- Clock gates move to the middle of their registers as ``ICGx4``, and leaf
  clusters hold at most 16 sinks within 25 um.
- The scan enable gets a tree per region, and two-pin wires between the
  partitions and the ports or each other get repeaters along the corridors
  (``global_place.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - ``cts-top-7`` (``route-top-4``)
     - ``cts-top-8``
     - ``cts-top-9a``
     - ``cts-top-9b``
   * - change
     - one tree, repeaters
     - regions, spine
     - and ICGx4 at the middle
     - and leaf clusters of 16 in 25 um
   * - all registers' arrival
     - 419 to 530 ps at FF
     - 605.7 to 667.7 ps
     - 516.8 to 571.7 ps
     - 509.0 to 569.6 ps
   * - port registers from their plan
     - not read
     - -18.0 to +42.8 ps
     - -11.9 to +31.0 ps
     - -17.5 to +29.9 ps
   * - partitions from the registers' mean
     - not read
     - -21.7 to +13.2 ps
     - -3.7 to +15.8 ps
     - -1.6 to +17.8 ps
   * - clock slew at register pins, SS and FF
     - not read
     - 104.3 ps
     - 104.3 ps
     - 65.3 ps
   * - hold buffers after the tree
     - 3,349
     - 2,624
     - 2,421
     - 626
   * - setup, hold after repair (flow's session)
     - -49.1 ps, met
     - -39.1, +1.3 ps
     - -14.5, -1.7 ps
     - -8.5, -4.2 ps

In ``cts-top-8`` the landing gates (``ICGx1``) sat up to 130 um from the
root of their branch and drove that wire with 162 ps of slew, and the
builder's clusters joined 17 landing registers over 134 um on one leaf::

    gen_port[2].u_return.u_landing_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)  161.7  59.0
    clkbuf_0_gen_port[2].u_return.landing_clk/Y (BUFx24_ASAP7_75t_L)    17.7  76.2
    NET clknet_leaf_8_gen_port\[2\].u_return.landing_clk x 35.856-38.772 y 91.53-225.72

Both are fixed in ``cts-top-9b``, whose settings the flow keeps. Its worst
setup path is ``scan_in[27]`` into ``u_slc3`` (+3.3 ps), which in
``cts-top-8`` crossed the slice column in one 290 ps wire; the corridor
repeaters were added after these trials. Its worst hold is ``wr_credit[1]``
into ``u_sch`` (-9.2 ps), which the flow's repair after global routing
takes.

The partitions sit 10 to 20 ps after the registers' mean at FF. The mean
includes the 1,088 landing registers, which are 20 ps early by plan, so
about 6 ps of that is the plan's own.

Global routing
--------------

``grt-top-10`` took the settings of ``cts-top-9b`` and the corridor
repeaters on to global routing, with the flow's own repair after it. The
first global route had no overflow, but the repair started from -141.5 ps
and stayed at -129 ps for over 3,000 iterations, so it was stopped. A
session of our own on the same global routes showed why. The clock wires in
the strip ran slower than the placement estimate, so the balance no longer
held::

    partitions from the registers' mean, SS:  -64.5 to +58.5 ps   (placement: -2.6 to +16.8)
    all registers, SS:                        518.9 to 683.9 ps   (placement: 508.8 to 571.8)
    clock slew at register pins:              189.9 ps            (placement: 66.1)

The input ports count from the registers' mean, which moved 95 ps later,
while the decoder's clock gate stayed put, so its enable from ``cmd_data``
lost 110 ps. The long nets of the landing data to three or four slices ran
mostly on M2 and M3 in the congested strip, up to 684 ps where placement
had estimated 175 ps.

The top therefore balances its leaves and taps again on the global routes,
in its own step after global routing (``global_route_balance.tcl``), and
repairs only after that. In ``grt-top-11`` the balance ran, but the repair
stopped at once on ``EST-0104`` (inconsistent parasitics state), since the
pads had come in through the database. A placement estimate before the
global-route estimate clears that state (tried in a session of our own on
the same database), and the step now makes one.

The top's run of record, ``route-top-5``, built on the views of
``route-slc-4`` and ``route-sch-4``, gave at the tree and at global
routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree (placement parasitics)
     - after global routing (global-route parasitics)
   * - leaves, region W / NE / M
     - 417.7 to 439.4 / 355.0 to 376.0 / 418.4 to 423.6 ps
     - 505.1 to 524.2 / 423.0 to 443.9 / 429.0 to 433.3 ps
   * - taps before and after their pads
     - 272.1 to 469.9, then 466.1 to 478.4 ps
     - 430.4 to 536.1, then 526.7 to 539.5 ps
   * - pad stages added
     - 62 at leaves
     - 75 at leaves, and the taps' own
   * - setup, hold after repair
     - -19.5 ps, -4.3 ps
     - +7.9 ps, +6.1 ps
   * - hold buffers inserted
     - 1
     - 633
   * - overflow
     - -
     - 0

The repair after global routing found 710 slew violations (600 buffers),
473 setup endpoints, from -44.4 ps, and 389 hold endpoints, from -27.7 ps.
