SCH fixes after its first sign-off run
======================================

The first sign-off run of the routed SCH (``signoff-sch-1``) left four
groups open. Each was traced to its cause before the next SCH run, and three
of the four fixes are in the RTL, the testbench or the shared flow scripts,
so they reach the slice and the top as well.

RTL comparison
--------------

The ``rtl`` check paired registers by name and reported 93 RTL registers
without a partner and 472 next states that differ, all behind the pick
unit's credit counters and candidate table. The netlist named
``u_pick.credit_count`` as two words of 32 bits (``credit_count[1][31]``),
where the RTL has eight counters of eight bits. Synthesis maps unpacked
register arrays through its memory passes, which merge and rename the
words, so the comparison matched ``credit_count[1][2]`` of one tool with a
different bit of the other. Every registered unpacked array of the three
levels is now a packed vector (``logic [CHANNELS-1:0][7:0] credit_count``),
which keeps one bit name through every tool. The equivalence of the final
and the synthesized netlist had passed throughout, so only names changed.

Gate-level runs from random starts
----------------------------------

From two of three random starts and from all ones, the slices' assertions
(``half_written_twice`` of a bank) fired in the first cycles. The slice's
local reset is a flop, so from a random start it can read as released
before the reset has reached it, and ``disable iff`` does not hold the
assertion off. The testbench now turns assertions off until ten cycles after
its first reset (``$assertoff``, ``$asserton``). A sim-only "reset seen"
flag in the RTL was tried first, and the ``design`` check rejected it as code
that only one tool reads.

Scan-enable slew
----------------

``repair_design`` left ``scan_en_buffered`` as the stitch made it: 4,245
loads in SCH and 8,458 in the slice on one BUFx4, with slew up to 148 ns.
It does so even with a fanout limit set. ``flow/common/fanout_tree.tcl`` now
builds the tree right after the stitch, with 24 loads a leaf buffer and 6 a
buffer above. On the slice's placed database that cleared every slew and
capacitance miss with 438 buffers (223 in SCH, 192 in the top).

Setup
-----

The SCH clock-tree run of the new netlist (``cts-sch-2``) showed two port
paths after repair::

    Startpoint: rst_port_n (input port clocked by clk)
    Endpoint: wr_valid (output port clocked by clk)
                                 -56.2   slack (VIOLATED)
    Startpoint: req_ready[0] (input port clocked by clk)
    Endpoint: g_port[0].u_queue.entry_data[199]$_DFFE_PP_
                                 -14.6   slack (VIOLATED)

The first is a pin-to-pin path with 114 ps between the input and output
budgets, and it ran through an inverter, an OR3 and a NOR2 of the port
enable as well as both port buffers. ``out_valid`` is set only while the
enable is high, which implies both delayed copies of ``rst_port_n`` at the
next edge, so ``wr_valid`` now ANDs ``out_valid`` with ``rst_port_n`` alone.
The second ran from ``req_ready`` through the pop, the kept valids and the
insert logic into every entry. Each request queue now prepares its next
state for both outcomes of a pop, and ``req_ready`` only selects. The flow's
repair also aims at +15 ps now, because sign-off read the routed SCH 7 ps
worse than the flow did.

One-cycle reset
---------------

The four-state Icarus run with a reset of one cycle left ``wr_valid``
unknown from cycle 70. The credit counters leave reset two edges before the
candidate table, and a pick of a stale entry in between was spent against a
fresh credit. The spend is now masked with SCH's ``rst_n`` and its local
stage. The scheduler's reset section says so.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-sch-1``
     - ``signoff-sch-3``
   * - rtl
     - 472 registers differ
     - passes
   * - gatesim
     - fails from 3 of 4 starts
     - passes
   * - electrical
     - 148 ns slew on scan_en
     - passes
   * - slack, setup at SS
     - -7.1 ps
     - +11.1 ps
   * - four-state, one-cycle reset
     - wr_valid unknown
     - passes
