Top level
---------

``rsv_top`` owns every pin. Besides the four slices and SCH, it holds four
units of its own: the reset stages, the command decoder at the north edge,
the L2 interface in the west strip and the write mux between the slice column
and SCH. Every output of these units to a pin or a partition comes from a
flop, except that port valid, ready and credit outputs are ANDed with their
edge's port enable (see Reset stages below).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Contents
   * - reset stages
     - ``rsv_top_reset``
     - three port copies, six unit copies, the top's local stage
   * - command decoder
     - ``rsv_top_decoder``
     - packet decode, shadow registers, job checks, two job places, STATUS,
       two-entry response queue
   * - L2 request stage
     - ``rsv_top_l2_request`` (x4)
     - two-entry skid buffer between SCH and the ``l2_n_req_*`` pins
   * - L2 return side
     - ``rsv_top_l2_return`` (x4)
     - 128-entry outstanding FIFO, credit allocator, four lane reservation
       counters, landing flops and tag decode
   * - write mux
     - ``rsv_top_write_mux``
     - the four slices' sector buses merged into one register

Reset stages
~~~~~~~~~~~~

The stages follow the Reset distribution section above. Each copy is its own
flop, marked to be kept through synthesis, so that placement can put it next
to the logic it drives.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Flop
     - Input
     - Drives
   * - ``rst_port_north_q``
     - ``rst_n``
     - the north port enable, the north ``rst_unit_q``
   * - ``rst_port_west_q``
     - ``rst_n``
     - the west port enable, landing valids, the four slice copies of
       ``rst_unit_q``
   * - ``rst_port_east_q``
     - ``rst_n``
     - SCH's ``rst_port_n``, SCH's ``rst_unit_q``
   * - ``rst_unit_slice_q[k]``
     - ``rst_port_west_q``
     - ``rst_n`` of ``u_slc`` k
   * - ``rst_unit_sch_q``
     - ``rst_port_east_q``
     - ``rst_n`` of ``u_sch``
   * - ``rst_unit_top_q``
     - ``rst_port_north_q``
     - ``rst_local_q``
   * - ``rst_local_q``
     - ``rst_unit_top_q``
     - every other register of the top

The ready flop of the command decoder also samples ``rst_n`` directly, so it
acts as a north port copy of its own.

Each edge's port enable is the AND of its first-stage copy and two delayed
copies of it, and ``cmd_ready``, ``rsp_valid``, ``l2_n_req_valid`` and
``l2_n_ret_credit`` are ANDed with it. A port output therefore stays low from
the edge after ``A`` until the first stage has been high for three edges.
This matters for a reset of one or two cycles. The units are reset three
edges after ``A`` (at ``A + 3``), and with only the first stage as the gate a
port would reopen at ``E + 1`` with the stale contents of a unit that had
not been reset yet (for example a response held from before the reset).

With ``A`` and ``E`` as in the interface specification, the landing valids
ignore the pins at edges ``A + 1`` to ``E``, and the top's units are reset at
edges ``A + 3`` to ``E + 2``, together with the partitions' own local stages.
``cmd_ready`` first rises after edge ``E + 3``.

Command decoder
~~~~~~~~~~~~~~~

A packet is decoded in the cycle it is taken, straight from the pins. At the
edge that takes it:

- ``WRITE`` to registers 0 to 5 loads the shadow register. ``WRITE`` to
  ``STATUS`` is ignored and gets no response.
- ``READ``, every error and a rejected ``RESOLVE`` load their answer into
  the response stage, from which it enters the response queue (see Response
  queue below).
- An accepted ``RESOLVE`` loads the queued job place from the shadow
  registers and the packet's tag. A ``WRITE`` taken at the edge before is
  already in the shadow registers and is checked and copied.

The job checks are computed from the shadow register flops, in parallel with
the opcode decode. A job place holds 150 bits: the tag, ``SRC_BASE``,
``DST_BASE``, ``WCOL``, the rectangle, format, samples and swizzle. Both job
registers load through their own clock gate.

Job sequencing
~~~~~~~~~~~~~~

The queued job moves to the active place at the first edge at which no job
is active or the active job ends. ``job_start`` is high for the cycle after
that edge, and the ``cfg_*`` outputs to SCH and the slices hold the job from
the same cycle until the next job moves in. The active job ends at the edge
at which its response enters the response queue, which is normally the edge
that samples ``job_done``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event (one job running, one queued)
   * - ``u``
     - samples ``job_done`` with ``job_sectors``; the response is queued, the
       jobs-ended count steps and the queued job becomes active
   * - ``u + 1``
     - SCH samples ``job_start`` and the new ``cfg_*``
   * - ``u + 1``
     - a ``RESOLVE`` offered in the cycle before can be taken, because one
       job place is free again

If the response has no room at ``u`` (see Response queue), the count of
sectors is held in a register of its own and the job stays active
(``STATUS`` bit 0) until the response enters the queue. The next job
therefore never starts before the previous response is queued.

Response queue
~~~~~~~~~~~~~~

The queue has two entries of 64 bits, and ``rsp_data`` comes from the head
flop. A packet's answer is registered in a 64-bit stage at the edge that
takes the packet and normally enters the queue at the next edge. Up to two
responses can enter at one edge, the job's and the staged answer, and the
job's goes first.

The job's response enters when the queue (after this edge's pop), the stage
and a packet taken at this edge leave room for it. That is, the entries left
in the queue, one for a full stage and one for a packet of any opcode taken
at this edge must add up to at most one. Otherwise the job's response waits
as described above. A staged answer never passes a waiting job response. At
the edge that samples ``job_done`` the job's response is not waiting yet, so
an answer already in the stage (from a packet taken at the edge of the job's
last write) enters even when the job's response has no room.

For example, with one job running and the queue empty, let the job's last
write leave at edge ``W``, a ``READ`` be taken at ``W`` and another at
``W + 1`` (the edge that samples ``job_done``), and ``rsp_ready`` be low at
``W + 2``. At ``W + 1`` the answer of ``W`` enters and the job's response
waits. At ``W + 2`` one entry is free, but the answer of ``W + 1`` stays in
the stage behind the waiting job. At ``W + 3`` the head leaves, and the job's
response and then the answer of ``W + 1`` enter.

A job's response can therefore wait while the queue has a free entry, so the
ready flop counts the queue, the stage and a waiting response.

Command handshake
~~~~~~~~~~~~~~~~~

``cmd_ready`` comes straight from the flop ``ready_all_q``, which is high when
``rst_n`` is high, the unit is out of reset, the queue, the stage and a
waiting job response will hold fewer than two responses between them, and at
most one job place will be full. It samples
``rst_n`` from the pin, so it is its own north copy of the first reset stage.
The handshake never depends on the packet offered, which keeps every path
from an input pin to an output pin out of the block.

L2 request stage
~~~~~~~~~~~~~~~~

Each port has an output register that drives ``l2_n_req_addr`` and
``l2_n_req_tag`` and a skid register behind it, 51 bits each, loaded through
per-entry clock gates. ``req_ready[n]`` to SCH is a flop that is high while
the skid register is empty, so SCH can issue one request per cycle and a
stall at the pin costs at most one entry. ``l2_n_req_valid`` comes from a flop
that is set only while fewer than 128 reads will be outstanding after the
edge, so a raised valid stays high until it is taken. A request taken from
SCH at edge ``t`` is on the pins from the cycle after ``t`` when the output
register was free.

Outstanding FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request taken at the pins pushes its slice (tag bits 1 to 0) into a
128-entry FIFO of 2-bit entries. Three pointers of 8 bits (7 index bits and a
wrap bit) walk it: the tail, the credit pointer and the head. Entries between
head and credit pointer have a credit and have not landed. Entries between
credit pointer and tail have no credit yet.

At most one credit is granted per cycle. A credit is granted at an edge when
the credit pointer is behind the tail and the lane (slice at the credit
pointer, this port) has room, and the grant then:

- adds one to that lane's reservation counter,
- advances the credit pointer,
- sets the credit flop, so ``l2_n_ret_credit`` is high for the next cycle.

The slice at the credit pointer is kept in a flop, read one entry ahead, so
the grant does not wait for the 128-way read. An entry pushed at edge ``t``
can be credited at edge ``t + 1`` at the earliest.

Each of the sixteen reservation counters (slice ``k``, port ``n``) counts
from 0 to ``IQ_DEPTH`` in 3 bits. It steps down on every ``lane_free[n]``
pulse of slice ``k``, and a pulse in the current cycle already counts as room
for the grant at the next edge. The loop from a freed lane entry to its next
write is then:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - ``c``
     - slice ``k`` frees an entry of lane ``n``; ``lane_free[n]`` is high for
       the next cycle
   * - ``c + 1``
     - the credit for that entry is granted
   * - ``c + 2``
     - the L2 samples ``l2_n_ret_credit``
   * - ``c + 3``
     - the earliest beat on the pins is landed
   * - ``c + 4``
     - the slice writes the beat into its lane

A lane sees about a quarter of its port's beats, so four entries cover the
four-edge loop and every port can return one beat per cycle.

Landing and tag decode
~~~~~~~~~~~~~~~~~~~~~~

Each port has four valid flops, one per slice, set from ``l2_n_ret_valid``
and the tag's slice bits at the pin, and held low by the west port copy.
Slice ``k`` gets ``ret_valid[n]`` from the flop of port ``n`` and slice
``k``. The 256 data and 16 tag bits of each port load through one clock gate
enabled by ``l2_n_ret_valid`` and fan out to all four slices as ``ret_data``
and ``ret_tag``. The head of the FIFO pops at the edge after the beat lands.

Write mux
~~~~~~~~~

The four ``sec_data`` buses are ANDed with their ``sec_valid`` and ORed into
one 256-bit register, which loads through a clock gate when any slice is
valid. ``wsec_valid`` is the OR of the four valids, registered. A sector on a
slice's ``sec_*`` in the cycle before edge ``t`` is on ``wsec_*`` in the
cycle after ``t``.

Partition connections
~~~~~~~~~~~~~~~~~~~~~

No partition instance has a parameter override.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Signal
     - Connection
   * - ``cfg_format``, ``cfg_samples8``
     - active job, to SCH and every slice
   * - ``rgn_valid``, ``rgn_seq``
     - SCH to every slice
   * - ``rgn_count[6k+5:6k]``
     - SCH to slice ``k``
   * - ``cand_*`` field ``k``
     - slice ``k`` to SCH
   * - ``pick_valid[k]``
     - SCH to slice ``k``
   * - ``pick_slot``
     - SCH to every slice
   * - ``scan_in[9k+8:9k]``, ``scan_out[9k+8:9k]``
     - slice ``k``, for ``k`` of 0 to 3
   * - ``scan_in[43:36]``, ``scan_out[43:36]``
     - SCH
   * - ``scan_in[51:44]``, ``scan_out[51:44]``
     - the top's own chains, stitched at scan insertion; ``scan_out[51:44]``
       is low in the RTL
   * - ``scan_en``
     - every partition and the test enable of every top clock gate

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Rule
   * - ``outstanding_limit``
     - no port has more than 128 reads outstanding
   * - ``issue_below_limit``
     - a request is never taken at the pins with 128 outstanding
   * - ``credit_needs_request``
     - a credit is granted only with an uncredited outstanding read
   * - ``credit_within_outstanding``
     - the credit pointer stays between head and tail
   * - ``landed_was_credited``
     - a landed beat has a credited FIFO entry
   * - ``landed_matches_head``
     - a landed beat's slice equals the slice at the FIFO head
   * - ``credit_slice_tracks_fifo``
     - the read-ahead slice equals the FIFO entry at the credit pointer
   * - ``lane_limit``
     - no lane reservation counter exceeds ``IQ_DEPTH``
   * - ``lane_free_reserved``
     - ``lane_free`` never arrives for a lane with no reservation
   * - ``landed_one_slice``
     - a port's landed beat goes to at most one slice
   * - ``one_sector_per_cycle``
     - at most one slice's ``sec_valid`` is high in a cycle
   * - ``job_done_when_active``
     - ``job_done`` comes only for an active job whose response is not
       already waiting
   * - ``resolve_has_place``
     - a ``RESOLVE`` is accepted only with a free job place

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Flops
     - Largest parts
   * - reset stages
     - 10
     -
   * - command decoder
     - 676
     - shadow 192, job places 300, responses 128
   * - L2 request stage (x4)
     - 106 each
     - two 51-bit entries
   * - L2 return side (x4)
     - 581 each
     - landing 276, FIFO 256, pointers 32
   * - write mux
     - 257
     -
   * - total
     - 3,691
     -

A trial synthesis of the top's own logic (Yosys 0.69 with ORFS's speed
script for ABC, ASAP7 LVT SS Liberty, partitions as black boxes, no
placement) gave 12,965 cells, of which 3,707 are flops and 15 are clock
gates, against the plan's estimate of 13,000.
