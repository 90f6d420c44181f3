Top clock gates on the spine
============================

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

Not run in the session that wrote it: that session's machine started
without the build cache, so both partitions were rebuilt from synthesis to
GDS first, and the top's run was stopped in synthesis at the landing time.

The next session ran it as ``route-top-7`` and ``route-top-10``
(``runs/top_route_7.rst``): on the tree, setup came to +15.1 ps where
``route-top-6`` had -24.9 ps, and sign-off read the gate enables passing
(setup +14.2 ps at SS on ``route-top-7``).
