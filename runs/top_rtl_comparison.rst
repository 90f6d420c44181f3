Top's RTL comparison and the merged reset flops
================================================

Sign-off's random RTL comparison failed on the top in ``signoff-top-1``, and
again on the same database with ``--only rtl`` (snapshot of ``route-top-3``,
201 s)::

    fail outputs: 10 of 602 outputs differ from the RTL: cmd_ready, l2_0_req_valid, l2_0_ret_credit, ...
    fail registers: 2355 of 3753 registers' next states differ from the RTL: ...
    fail macros: 12 of 4966 macro inputs differ from the RTL: u_slc3/cfg_format[0], ...
    note: 1 registers of the RTL have no partner: gen_port[0].u_request.rst_n

Its ``points.txt`` lists 565 registers as ``unmatched``, which is where the
earlier reading of 565 registers without a partner came from. Only one
register has no partner, and it is named by one of its output net's aliases
after flattening (``gen_port[0].u_request.rst_n`` is ``rst_local_q`` of
``u_reset``). The 565 are the registers whose start state follows from it.

Cause
-----

``rsv_top_reset`` keeps every reset copy as its own flop, but only the
copies with ``(* keep *)`` survived synthesis. Three flops without it have
the same input as another flop, and Yosys merged them. In the final netlist
(and already in ``1_2_yosys.v``):

.. list-table::
   :header-rows: 1

   * - RTL register
     - Its input
     - Merged into
   * - ``port_north_delay_q[0]``
     - ``rst_port_north_q``
     - ``rst_unit_top_q``
   * - ``port_west_delay_q[0]``
     - ``rst_port_west_q``
     - ``rst_unit_slice_q[0]`` (``rst_slice_n[0]``)
   * - ``rst_local_q``
     - ``rst_unit_top_q``
     - ``port_north_delay_q[1]``, once the first merge made its input equal

So the top's own units take their reset from the north port-enable chain::

    SDFHx1_ASAP7_75t_L \u_reset.port_north_delay_q[1]$_DFF_P_  (.CLK(clknet_leaf_77_clk_regs),
        .QN(_03703_),
        .D(\u_reset.rst_unit_top_q ),

and ``_03703_`` drives both the port-enable gates and the buffers of
``rst_local_n``. Logically nothing changes, since equal flops stay equal
after the first cycle. But the comparison starts both designs from random
matching states, where the RTL's copies differ. The port enables and the
local reset then differ in the first cycle, and with them every output gated
by a port enable (``cmd_ready``, ``rsp_valid``, the request valids and return
credits), the decoder's configuration outputs into the partitions, and the
registers of the decoder, the L2 units and the write mux. The partitions pass
because no two flops of their reset stages share an input.

Trial
-----

The merges were undone by an OpenROAD script on a copy of the routed
database: a flop for ``rst_local_q`` that takes the ``rst_local_n`` buffers,
then flops for ``port_north_delay_q[0]`` and ``port_west_delay_q[0]`` with an
inverter each into the second delay stage, and the port-enable gates moved
onto them. Each copy was run through ``--only rtl`` against the unchanged
RTL:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outputs differing
     - Registers differing
     - Macro inputs differing
     - Without partner
   * - ``route-top-3`` as routed
     - 10 of 602
     - 2,355 of 3,753
     - 12 of 4,966
     - 1
   * - ``rst_local_q`` split off
     - 10 of 602
     - 2,212 of 3,757
     - 0
     - 0
   * - all three split off
     - 0
     - 1 of 3,759 (``u_decoder.stage_valid_q``)
     - 0
     - 0

Fix
---

The cause is in the project: the RTL asks for separate flops and does not
mark three of them. Putting ``(* keep *)`` on the ``always_ff`` of
``port_north_delay_q``, ``port_west_delay_q`` and ``rst_local_q`` in
``rtl/top/rsv_top_reset.sv``, as on the other copies there, keeps them at
synthesis. It changes no logic, and the RTL freeze allows it with this
report as the reason. The top must then be synthesized and laid out again.

Not run
-------

The top was not synthesized again with the attribute, so the trial rests on
netlist edits. One register, ``u_decoder.stage_valid_q``, still differs on
the edited netlist and was not diagnosed. Sign-off's other checks were not
run on the edited copies, which are not placed legally.
