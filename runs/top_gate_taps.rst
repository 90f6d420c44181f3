Top clock gates on the spine (prepared, not yet run)
====================================================

What ``signoff-top-5`` (on ``route-top-6``) left open in setup: input ports
into the clock-gate enables (``cmd_data[3]`` into the decoder's queued gate,
-23.5 ps; ``rsp_ready`` into the active gate, -11.6 ps) and the L2 ready
inputs into the return slices (-10.7 ps). Read from the flow's estimate on
``route-top-6``: each gate's own builder subtree is deep (the decoder's
gates drive 150 registers through 51 buffers, the landing gates up to 272
registers through up to 158 buffers), so a gate's clock pin arrives 90 to
190 ps before its registers, and that early arrival comes straight off
the enable's setup budget.

Change in ``flow/rsv_top`` (committed with this record):

- every clock gate of the top, not only the landing gates, is a tap of the
  spine and is balanced against its own registers (``rsv_is_clock_gate``,
  ``rsv_gate_registers``);
- each gate's branch is rebuilt two stages deep (``rsv_flatten_gate``): the
  builder's inner buffers go, one BUFx24 per group of leaves within 50 um
  drives the leaves, and registers hung directly on the gated clock get a
  leaf of their own;
- the unloaded-cell sweep is one procedure, run above the region roots and
  again after the gates move to the spine;
- design-rule repair keeps 35% below the slew limit instead of 25%
  (``SLEW_MARGIN``): sign-off read 665 to 800 ps at the far end of the landed
  data bits from the strip to the slices' return pins, where the flow's
  estimate was inside its target, with a sign-off over flow ratio up to 1.41.

Not run: this session's machine started without the build cache, so both
partitions were rebuilt from synthesis to GDS first (``make finish-rsv_slc``
and ``make finish-rsv_sch``, 8 threads each, side by side; both reached
``6_final``). The top's run on them (``route-top-7``) was started and
stopped in synthesis when the session reached its landing time. The change
is therefore untried: the next top run is judged after the clock tree
(gate enable slack, skew at the port registers, hold buffer count, FLW 1001
to 1004 in the CTS log) before it goes on to global routing.
