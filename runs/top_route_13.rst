Flat timing's cause at the partition edges, and the ECO trial route-top-13
=========================================================================

Flat timing across the hierarchy failed on ``route-top-12`` (see
``top_route_11.rst``): setup -11.6 ps at SS on five ``scan_in`` ports into
``u_slc3``'s first scan flops in the functional mode, and hold -1.9 ps at
SS on four of ``u_slc2``'s read-ahead bits into the write mux. Sign-off on
the partitions' views read the same paths at +6.3 ps of setup and +15.9 ps
of hold. This record finds why the two readings differ at the partitions'
edges, and tries a top ECO that allows for it (``route-top-13``, the fourth
attempt in the ``flat-timing`` row of ``signoff/pending``).

Why the views read the edges better than flat timing
----------------------------------------------------

The slice's slow view gives ``sec_data[253]`` one clock-to-output arc,
350.1 ps (rise) at 1.44 fF, and the top times hold with that arc as well as
setup. A session on the slice's routed database (``route-slc-5``, its SPEF,
the slice's SDC as the views read it, no derate) reported the path from
``clk`` to ``sec_data[253]`` with a 10 fF load::

    min   clock at u_readahead.sec_data[253]/CLK   233.8 ps   sec_data[253]   348.0 ps (fall)
    max   clock at u_readahead.sec_data[253]/CLK   249.9 ps   sec_data[253]   373.6 ps (rise)

The same register's clock arrives 16 ps later in the latest reading than in
the earliest, with no derate, since the latest reading takes the larger
pin capacitances and slews along the tree (BUFx24 loads of 11.1 against
10.0 fF). The view's arc equals the latest path (about 372 ps at 10 fF), so
hold out of a partition reads better at the top than flat timing reads
it, and so does setup into its pins (that the view's setup constraints
count from the same latest clock path is inferred from the equal gap; those
arcs were not taken apart): 17.8 ps at SS and 12.5 ps at FF on ``u_write_mux.wsec_data[253]``,
17.9 ps at SS on ``scan_in[29]`` into ``u_slc3``. Turning the slice's
derates off when the view is written changed no arc of the view (compared
value by value at SS), so the derate is not the cause.

A flat session on ``route-top-12`` with cells swapped in place (no
rerouting) gave these setup figures on the nine scan inputs into
``u_slc3`` at SS, in ps::

    port           as routed   feed buffers SLVT   feed buffers BUFx12f SLVT
    scan_in[27]       -1.3            9.7                  13.6
    scan_in[28]       -2.8            6.0                  12.8
    scan_in[29]      -11.6           11.0                  15.7
    scan_in[30]       -7.1           14.6                  20.6
    scan_in[35]       -4.7           28.7                  33.0

and ``_13527_`` (the write mux's AO221 for bit 253) at LVT instead of SLVT
gave that bit's hold -1.9 to +3.2 ps.

route-top-13
------------

``RSV_ECO_PARTITION_MARGINS=1 make finish-rsv_top`` on the routed database
of the top (``flow/eco/top_route_eco.tcl``, 12 threads). With the switch,
the ECO:

- gives an endpoint whose hold path starts at a partition's pin a target of
  8 ps plus 18.0 ps at SS and 12.5 ps at FF (the gaps above);
- swaps to SLVT the single-load cells of each path into a partition's pins
  that is under 22 ps of setup at SS, where the endpoint keeps 30 ps of
  hold at both corners.

The log (``5_3_fillcell.log``)::

    [INFO FLW-1038] hold: 237 endpoints planned, 170 of them on paths from a partition
    [INFO FLW-1025] hold: 237 delay cells placed
    [INFO FLW-1030] top ECO: 241 cells added or resized, 487 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1040] partition setup: u_slc3/scan_in[2] at 13.0 ps, hold 168.7 ps
    [INFO FLW-1040] partition setup: u_slc3/scan_in[3] at 17.2 ps, hold 165.1 ps
    [INFO FLW-1040] partition setup: u_slc3/scan_in[8] at 21.2 ps, hold 151.9 ps
    [INFO FLW-1041] partition setup: 3 paths under 22.0 ps, 3 with hold to spare, 14 cells to SLVT
    [INFO FLW-1033] top ECO: setup 13.3 ps, hold 0.6 ps

The stage took 1,413 s (23.5 minutes). The hold of 0.6 ps is on
``gen_port[1].u_return.landed_data[76]``, a landed bit from its port, which
sign-off had read at 10.1 ps on ``route-top-12``. Why it lost
9.5 ps, and whether its nets were among those routed again, was not
traced.

Sign-off's timing groups only (``signoff run signoff/rsv_top.toml --only
slack,electrical,clocks``): slack 30 of 30 items, clocks 10 of 10, setup
+6.3 ps, hold +3.4 ps, SIGNOFF PARTIAL as a partial run is. The full
sign-off was not run on this database.

Flat timing (``scripts/flat_timing/run_flat_timing.sh`` on
``route-top-13``, ``route-slc-5`` and ``route-sch-5``)::

    worst setup crossing in func/SS: -7.97 ps, scan_in[28] -> u_slc3/g_lane[3].u_lane.g_entry[1].entry_q[266]$_DFF_P_/SI
    worst hold crossing in func/SS: 15.35 ps, u_slc3/u_readahead.sec_data[190]$_DFF_P_/QN -> u_write_mux.wsec_data[190]$_DFF_P_/D
    worst hold crossing in func/FF: 3.75 ps, u_sch/u_walk.rgn_count[14]$_SDFFE_PN0P_/QN -> u_slc2/rgn_count_q[2]$_DFF_P_/D
    FAIL setup/func/SS: WNS -7.97 ps, TNS -19.35 ps, 5 violating endpoints
    FLAT TIMING FAIL

Hold now passes in both modes at both corners. Setup is -8.0 ps on five
scan inputs into ``u_slc3``: ``scan_in[28]``'s path read over 22 ps at
the ECO and so kept its LVT buffers, and the flat port budgets now count from a
register 6.7 ps later than on ``route-top-12`` (660.8 against 654.1 ps).
Inside ``u_slc3`` each scan input passes six BUFx2 hold cells (about
130 ps) before its first flop, which the slice's own hold closure put
there.

What stands
-----------

The switch is off by default, so the released top (``route-top-12``) is
built as before. Next: swap every feed buffer of the scan inputs into the
partitions to SLVT whatever its slack (their hold at the slices' pins is
over 150 ps; the table above gives +6.0 ps or better at the old
reference), or upsize them to BUFx12f, and give the partitions' views a
clock-to-output arc from the earliest path for hold, which
``write_timing_model`` does not write.
