Scheduler partition
-------------------

SCH turns a job into source reads and destination writes. It walks the job's
regions, sends each region's descriptor to the slices, and issues the region's
source reads on the four L2 ports. On the way back it takes the slices'
candidate announcements, works out each candidate's destination address and
channel, and picks one candidate per cycle for the write port. The picked
sector comes back from the top's write mux, meets its address in the write
staging and leaves on ``wr_*``. SCH is placed once, as ``u_sch``, next to the
write pins. Its ports are listed under Partition interfaces above.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Module
     - Contents
   * - region walker
     - ``rsv_sch_region_walk``
     - job set-up arithmetic, region stepping, sector counts, admission
   * - region table
     - ``rsv_sch_region_table``
     - eight entries: busy flag, sectors still to write, destination base
   * - read generator
     - ``rsv_sch_read_gen``
     - row and chunk walk, port hash, tags
   * - request queues
     - ``rsv_sch_req_queue`` (x4)
     - four entries of address and tag for each L2 port
   * - destination generator
     - ``rsv_sch_dest_calc`` (x4)
     - one calculator for each slice, three stages
   * - sector scheduler
     - ``rsv_sch_pick``
     - sixteen candidates, channel history, eight credit counters, rotating pick
   * - write staging
     - ``rsv_sch_write_stage``
     - eight-entry address queue, staging and output registers

Job start and region walk
~~~~~~~~~~~~~~~~~~~~~~~~~

``job_start`` is registered once, and the ``cfg_*`` inputs are captured in
the following cycle, which is allowed because they hold for the whole job.
The walker then spends three cycles on set-up. It multiplies the first
region row's top pixel row (``Y0`` rounded down to a multiple of ``TH``) and
the rows above ``Y0`` inside that region row by ``WCOL``, and turns the
products into the source and destination addresses of the first region's
corner. From there every step is an add:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Step
     - Source (sector units)
     - Destination (sector units)
   * - next region in the row
     - ``B * S``
     - ``B`` (linear) or 128 (tiled)
   * - next region row
     - ``WCOL * 128 * S``
     - ``WCOL * 128``

Both destination rows come out the same because ``TH * B`` is 128 bytes in
every format. A region's destination base is the address of its tile's pixel
(0, 0) in the job's swizzle, and its source start is the address of its first
covered row at the region's left edge.

Each region then passes two register stages. The first holds its covered
box in region coordinates (``x_first``, ``x_end``, ``y_first``, ``y_end``)
and the covered block columns and rows. The second holds the sector count of
each slice: a block ``(bx, by)`` belongs to slice ``(bx + by) mod 4`` and
holds two sectors, so for slice ``k`` we add, over the covered block columns,
twice the number of covered block rows with ``by mod 4 = (k - bx) mod 4``. A
region is stepped at most every two cycles, which is far more often than any
region's reads take.

A region is admitted when its table entry (region number modulo 8) is free
and the hand-off register to the read generator is empty. Admission sends
the descriptor (``rgn_valid``, ``rgn_seq``, ``rgn_count``), fills the table
entry with the destination base and the region's total sector count, and
loads the hand-off register. The table entry rule is slightly stricter than
"fewer than eight regions in flight": region ``n + 8`` also waits for region
``n`` itself, which keeps the region number modulo 8 a unique table index.

Read generator
~~~~~~~~~~~~~~

A region's source rows are walked in 256-byte chunks. The source base is a
multiple of 256 bytes and every region row starts on a multiple of 512
bytes, so a chunk is always aligned and holds four 64-byte granules. The
port hash takes ``a[7:6]`` unchanged into the XOR, so the four granules of a
chunk land on four different ports. Each cycle the generator issues the first
sector of every granule, and the next cycle the second. Every port therefore
gets exactly one read per cycle, and the two sectors of a granule reach their
port back to back, which keeps the two beats of an 8-sample RGBA16F pixel
together. Consecutive chunks move along the row, so a port's requests step
through the row's blocks and therefore through the slices.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Format
     - Chunks per region row
     - Cycles per region row
     - Sector ``i`` of a row (``i = 8 * chunk + 2 * granule + half``)
   * - ``B = 4``, 4 samples
     - 2
     - 4
     - pixels ``2i`` and ``2i + 1``, part 0
   * - ``B = 4``, 8 samples
     - 4
     - 8
     - pixel ``i``, part ``i[0]``
   * - ``B = 8``, 4 samples
     - 4
     - 8
     - pixel ``i``, part 0
   * - ``B = 8``, 8 samples
     - 8
     - 16
     - pixel ``i / 2``, part ``i[0]``

For port ``n`` the granule is ``n ^ (c[1:0] ^ c[3:2] ^ c[5:4])``, where ``c``
is the chunk's sector address shifted right by three. The read is dropped
when its sector lies outside the row's covered range, which happens only in
the first or last chunk of a partly covered row. The tag is built from the
pixel's region coordinates with the bank layout above. For example, at
``B = 4``, 4 samples, standard-tiled, sector ``i = 5`` of region row ``y = 3``
holds pixels 10 and 11, so ``bx = 1``, ``by = 1``, ``sib = 0``,
``w = {y[0], x[1]} = 3``, the slice is 2 and the bank word is 0x0B.

The generator pushes into the request queues one cycle after it steps. It
steps only while every queue holds at most two entries, which leaves room for
the push already in flight. ``req_valid``, ``req_addr`` and ``req_tag`` come
straight from each queue's head entry. With ``req_ready`` high the queues stay
at one entry and every port transfers one read every cycle, 4.0 reads per
cycle in the unit testbench at every format.

Destination generator
~~~~~~~~~~~~~~~~~~~~~

Each slice has its own calculator, so the four announcements of one cycle
are handled together. The slice names its sector by region number and slice
sector number ``s``, and the calculator inverts the bank layout:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - ``B``
     - Block
     - First pixel in the region (``x``, ``y``)
   * - 4
     - ``by = s[4:1]``, ``bx = (k - by) mod 4``, ``sib = s[0]``
     - standard ``(8 bx + 4 sib, 2 by)``, else ``(8 bx, 2 by + sib)``
   * - 8
     - ``by = s[4:2]``, ``bx = {s[1], (k - by) mod 4}``, ``sib = s[0]``
     - standard ``(4 bx + 2 sib, 2 by)``, else ``(4 bx, 2 by + sib)``

The sector offset from the region base is ``y * WCOL * B + bx`` in linear,
where ``y < 32``, so the only multiply is five bits by twelve. In the tiled
swizzles it is the tile offset's bits 11 to 5. The three stages are decode,
offset (with the region base read from the table), and the 35-bit add with
the channel hash. The sum goes straight into the candidate table.

Sector scheduler
~~~~~~~~~~~~~~~~

The candidate table has sixteen entries. Entry ``e`` holds slot ``e / 4`` of
slice ``e mod 4`` with its address, its channel (one-hot) and its region
number modulo 8. An entry becomes valid when its calculator finishes and is
cleared at the edge where it is picked. A slice can announce a slot again
only after it has seen the pick, so a fill never meets a valid entry.

Each cycle the scheduler works out, in this order:

#. the open channels: a channel is open when it has a credit (the registered
   ready flag, or a credit pulse registered in the previous cycle) and is not
   in the blocked mask;
#. the requests: valid entries whose channel is open;
#. the grant: the first request in rotating order, starting after the entry
   picked last;
#. the picked channel, one-hot, from the grant.

At the same edge the entry is removed, the pointer moves to the granted
entry, ``pick_valid`` and ``pick_slot`` are loaded, the history shifts, and
the channel's ready flag is updated. Every grant bit is an independent check
of the requests that come ahead of it in the current order, so the grant is
a flat AND-OR of the requests. This keeps the loop at about 20 gates. In
the trial synthesis of ``rsv_sch`` (Yosys and OpenSTA, ASAP7 LVT at SS, ideal
clock, no wire load) the loop's worst path arrives at 653 ps and has 247 ps of
slack, 26% of the period. The target is 15% after routing, which has not been
run yet.

The channel history shifts every cycle. A cycle without a pick shifts in an
empty entry, so a job whose last sectors share one channel still ends. The
blocked mask is a register loaded with the channel just picked and the one
picked a cycle before. A channel picked at edge ``p`` is therefore blocked
for the picks at ``p + 1`` and ``p + 2``, and same-channel writes are at least
three cycles apart.

The credit counters count unspent credits, at most 255 for each channel. A
counter takes each pick's spend one cycle late, so its add runs beside the
pick rather than after it. Inside the loop each channel has one ready flag,
loaded with "at least two credits" when the channel was just picked and
"at least one" otherwise.

Write staging
~~~~~~~~~~~~~

One cycle after a pick the picked entry's address and region are read from
the table, which has not changed yet, and are written into an eight-entry
queue. Each queue entry has its own clock gate, enabled only in the cycle it
is written, following The Benefits of Using Clock Gating in the Design of
Networks-on-Chip, Section V. When ``wsec_valid`` arrives, the sector and the
queue head are registered together, and the next edge loads the output
registers, retires one sector of its region and counts it for
``job_sectors``. The staging and output data registers have one clock gate
each.

Cycle counts
~~~~~~~~~~~~

Edges are numbered from the event in the first column.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - From
     - Edge
     - To
   * - ``cand_valid`` loaded in the slice at edge ``t``
     - ``t + 5``
     - earliest pick of that slot
   * - pick (``pick_valid`` loaded) at edge ``p``
     - ``p + 5``
     - ``wr_valid`` loaded
   * - credit pulse sampled at edge ``t``
     - ``t + 1``
     - earliest pick that spends it
   * - credit pulse sampled at edge ``t``
     - ``t + 6``
     - earliest write that spends it
   * - last ``wr_valid`` of a job loaded at edge ``w``
     - ``w + 1``
     - ``job_done`` loaded
   * - ``job_start`` sampled at edge ``s``
     - ``s + 11``
     - first read transfer, with ``req_ready`` high

A slice announces a slot when it reserves it, before the data arrives, and
its last word is written at ``t + 6``. The first row of the table is
therefore a minimum that the slice relies on, and an earlier pick would copy
the sector out before it is complete.

The last row holds for every job, whether it was queued or started on an
idle engine. After edge ``s`` the job takes one edge in each of the
configuration capture, the walker's three set-up cycles, the bounds and count
stages, the admission hand-off register, the read generator's load and
generate stages and the request queue write, and the read is transferred at
the next edge. SCH samples ``job_start`` one edge after the job becomes
active in the top, and the top's request stage adds one edge before the
pins. With every ready high, the first read is therefore taken at the pins
13 edges after the edge at which the job becomes active.

The pick-to-pin count of 5 is made of the slice's two cycles, the top's write
mux register and SCH's two registers. It is fixed as long as those latencies
are, and every same-channel spacing at the pick carries over to the write
port unchanged. The address queue holds eight picks, so the count can grow to
9 without overflow. Credits are faster than the interface requires
(``t + 4`` and ``t + 13``).

Reset
~~~~~

SCH registers ``rst_n`` once and resets every register from that stage,
except the write-port logic, which runs on ``rst_port_n``: the registered
``wr_credit``, the credit counters, the spend register and the ready flags.
``wr_valid`` is gated with a port enable, ``rst_port_n`` ANDed with two
delayed copies of itself, and its register is cleared while the enable is
low. It is therefore low from the first cycle that the port reset is
asserted until the staging behind it has been reset, even after a reset of
one cycle. Credit pulses
are counted from the first edge at which ``rst_port_n`` is high, while the
rest of SCH is still in reset. After a reset of one cycle the candidate table
is reset two edges after the credit counters, so a stale entry can still be
picked in between. Such a pick spends no credit, because the spend is masked
with SCH's ``rst_n`` and its local stage until the table has been reset.
The four-state run with a one-cycle reset found this window.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - candidate table
     - 16 entries of 35 + 8 + 3 bits and a valid bit
   * - credit state
     - 8 counters of 8 bits, 8 spend bits, 8 ready flags, 8 input flops
   * - region table
     - 8 entries of 35 + 8 bits and a busy bit
   * - request queues
     - 4 ports x 4 entries of 51 bits
   * - write staging
     - 8 x 38-bit address entries, 256 + 38 staging bits, 256 + 35 output bits
   * - clock gates
     - 10: eight queue entries, staging, output

The synthesized partition has about 18,200 cells, of which about 4,200 are
flops (the ``rsv_sch`` trial synthesis with Yosys on ASAP7 LVT at SS, before
scan insertion).

Late change
~~~~~~~~~~~

The respin blocks the third-last pick as well. It adds a 4-bit history entry
(valid and channel) after the last pick, and its decoded channel is ORed into
the blocked mask's next value. All of it sits in the history always block of
``rsv_sch_pick``. Same-channel writes are then at least four cycles apart.

Checks in the RTL
~~~~~~~~~~~~~~~~~

The RTL carries these assertions: the grant is one-hot and picks only a
valid entry; a fill never meets a valid entry, so no candidate is picked
twice; every pick has a credit of its channel and an unblocked channel;
credit counters never pass 255; same-channel writes at the port are at least
three cycles apart; every pick reaches ``wr_valid`` within 9 cycles; the
write staging never takes data without an address; a region is allocated
only when free and retired only when busy.
