Port outputs after a short reset
================================

The testbench's reset run failed on the first full RTL::

    BENCH FAIL cycle 1555: response 0010f80201160002 with nothing to answer

After a reset of two cycles, ``rsp_valid`` rose at edge ``E + 1`` with the
answer to a ``READ`` taken before the reset. Port outputs were gated with the
first reset stage alone, which is high again one edge after ``rst_n``, while
the units behind the ports are reset three edges after the reset edge
``A``. A reset of one or two cycles therefore reopened the ports before the
decoder had dropped its queue. The same held for ``cmd_ready`` (a packet could
be taken and then lost), the L2 valids and credits, and ``wr_valid``.

Each edge now gates its port outputs with a port enable, the first stage
ANDed with two delayed copies of itself, and SCH makes its own for
``wr_valid`` and clears the ``wr_valid`` register while it is low. A port
output is then low from the edge after ``A`` until the units have been reset,
however short the reset. The reset run passes, and a later version of it
adds eight one-cycle resets in mid-traffic, each a cycle later than the last.
