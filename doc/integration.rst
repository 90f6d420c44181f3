Integration notes
=================

Chirchiq-RSV is delivered as one hard macro, ``rsv_top``, with the two
partition masters ``rsv_slc`` and ``rsv_sch`` inside it. The die carries eight
engines, one per group of four L2 slices. This note lists what the chip needs
to know to place and connect one engine.

Clock and reset
---------------

The engine has one clock, ``clk``, at 943 ps in functional mode and 10 ns in
scan shift. It enters at the north edge.

``rst_n`` is synchronous and active low, and must be shared with the L2 port
logic of the engine's four slices and with the fabric's write port. The
engine drops every credit and every outstanding read when it is reset, so the
L2 and the fabric must drop theirs at the same edge. A transfer that completes
at the edge that first samples ``rst_n`` low may be lost. The exact cycles are
given in the interface specification (Reset).

The engine cannot be reset alone while its L2 slices and the fabric keep
running: a return beat or a write credit for a request made before the reset
would be counted against the new state.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Edge
     - Input and output delay outside the engine
   * - ``wr_*``
     - east
     - 613 ps (65% of the period)
   * - ``l2_*``
     - west
     - 424 ps
   * - ``cmd_*``, ``rsp_*``, ``clk``, ``rst_n``
     - north
     - 377 ps
   * - ``scan_*``
     - north
     - 40% of the period in each mode

Every port is registered inside the engine next to its edge, except the
``cmd_ready``, ``rsp_valid``, ``l2_n_req_valid`` and ``l2_n_ret_credit``
outputs, which pass one AND gate with the first reset stage after their flop.
Delays are counted from the mean clock arrival at the engine's port
registers.

Test
----

Scan is full scan with 52 chains, ``scan_in[51:0]`` to ``scan_out[51:0]`` at
the north edge, shifted at 100 MHz with ``scan_en`` high. Every clock gate is
open while ``scan_en`` is high. Chains 0 to 35 run through the four slices
(nine each, slice 0 first), chains 36 to 43 through the scheduler partition,
and chains 44 to 51 through the top's own logic.

Power
-----

The engine's supplies are ``VDD`` and ``VSS``, fed from the chip's bumps on M9.
Its static IR-drop budget is 2.5% per rail, of which 1.75% is spent in the
top's grid and 0.75% inside each partition. Each of the eight SRAMs is
counted at 1.5 mW.
