Chirchiq-RSV specification
==========================

Chirchiq-RSV is the MSAA resolve engine of a desktop GPU. It reads 4- or
8-sample color surfaces from four L2 slices, averages the samples of each
pixel, and writes the single-sample result to the memory fabric as whole
32-byte sectors. It runs on one clock, ``clk``, at 943 ps (1.06 GHz) in ASAP7,
and is built as two hardened partitions inside a top level:

- ``rsv_slc``, the slice, placed four times (``u_slc0`` to ``u_slc3``). It holds
  the input queue, the resolve and the reorder bank with two
  ``fakeregfile_128x64`` macros.
- ``rsv_sch``, the scheduler partition, placed once (``u_sch``). It holds the
  read generator, the destination generator, the sector scheduler and the
  write staging.
- ``rsv_top``, which owns the pins and holds the command decoder, the L2
  interface with its return crossbar, the write mux and the reset
  distribution.

What the ports do is specified in *Chirchiq-RSV interface specification*. This document covers
the units, the interfaces between the levels, the floorplan and the clocking.

Data flow
---------

A job is set up by ``WRITE`` packets and started by ``RESOLVE``. The command
decoder copies the shadow registers into the job queue, and when the engine is
idle it makes the oldest queued job active and pulses ``job_start`` to SCH.

SCH walks the job's regions in row order. For each region it first sends a
region descriptor to the four slices, then issues the region's source reads,
up to one per L2 port per cycle, through the top's request stage. Each read
carries a tag that names the destination slice, the bank word, the part and
the region number (*Chirchiq-RSV interface specification*, L2 ports).

The top lands each return beat in flops at the west edge, looks up the slice
in its tag, and sends the beat with a per-slice valid to all four slices. Each
slice writes the beats addressed to it into the lane of that port, resolves
one beat per cycle and writes the result into the bank of the region's
parity. A sector whose eight 32-bit halves are all written is ready. Ready
sectors are drained, one word per cycle, into a read-ahead buffer of four
slots. A slot is announced to SCH as a candidate when the drain reserves it,
and its last word is in place before SCH can pick it.

Every cycle SCH's scheduler picks at most one of the sixteen candidates. The
chosen slice sends the sector's data, which is registered once in the top's
write mux and twice in SCH before it leaves the write port with its address.
When the last sector of a job has left the write port, SCH pulses
``job_done``, the command decoder queues the response, and the next job may
start.

Reset distribution
------------------

``rst_n`` is registered three times before it reaches the units, so that all
units leave reset at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Stage
     - Where
     - Drives
   * - ``rst_port_q``
     - top, one copy at each of the north, west and east edges
     - port logic: ready, valid and credit outputs (gated with it), return
       landing flops, write-credit counters
   * - ``rst_unit_q``
     - top, one copy for each partition instance and one for the top
     - the ``rst_n`` input of each partition
   * - ``rst_local_q``
     - inside each partition and in the top
     - every other register

With ``A`` and ``E`` as in the interface specification, port logic is held in
reset at edges ``A + 1`` to ``E`` and counts from ``E + 1``. Units are held in
reset at edges ``A + 3`` to ``E + 2`` and run from ``E + 3``.

The port outputs are gated by a port enable at each edge, which is the first
stage ANDed with two delayed copies of itself. It is low from ``A`` until
the first stage has been high for three edges, which is never before the
units have been reset, however short the reset. The scheduler partition makes
its own enable for ``wr_valid`` from ``rst_port_n``.

Partition interfaces
--------------------

Every partition output comes straight from a flop. Every partition input goes
through at most a few gates before its first flop, except where the table
says otherwise.

Slice (``rsv_slc``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock; reset from ``rst_unit_q``
   * - ``cfg_format[1:0]``, ``cfg_samples8``
     - in
     - format and sample count of the active job, constant while it runs
   * - ``ret_valid[3:0]``
     - in
     - bit ``n``: the beat on port ``n`` is for this slice
   * - ``ret_data[1023:0]``
     - in
     - port ``n``'s beat in bits ``256n + 255`` to ``256n``, shared by all slices
   * - ``ret_tag[63:0]``
     - in
     - port ``n``'s tag in bits ``16n + 15`` to ``16n``, shared by all slices
   * - ``lane_free[3:0]``
     - out
     - bit ``n``: lane ``n`` released one entry (one pulse per entry)
   * - ``rgn_valid``
     - in
     - a region descriptor
   * - ``rgn_seq[4:0]``, ``rgn_count[5:0]``
     - in
     - its region number and the number of its sectors in this slice (0 to 32)
   * - ``cand_valid``
     - out
     - a read-ahead slot was reserved for a sector, whose data is in place
       before the earliest pick
   * - ``cand_slot[1:0]``, ``cand_seq[4:0]``, ``cand_sector[4:0]``
     - out
     - the slot, and the region number and slice sector of its sector
   * - ``pick_valid``, ``pick_slot[1:0]``
     - in
     - SCH picked this slot
   * - ``sec_valid``, ``sec_data[255:0]``
     - out
     - the picked sector, two cycles after the pick
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, in, out
     - scan

Scheduler partition (``rsv_sch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock; reset from ``rst_unit_q``
   * - ``rst_port_n``
     - in
     - the east copy of ``rst_port_q``, for the write-port logic
   * - ``job_start``
     - in
     - pulse: the ``cfg_*`` inputs hold a new active job
   * - ``cfg_src_base[31:0]``, ``cfg_dst_base[31:0]``
     - in
     - ``SRC_BASE`` and ``DST_BASE``
   * - ``cfg_wcol[8:0]``
     - in
     - ``WCOL``
   * - ``cfg_x0[13:0]``, ``cfg_x1[13:0]``, ``cfg_y0[13:0]``, ``cfg_y1[13:0]``
     - in
     - the rectangle
   * - ``cfg_format[1:0]``, ``cfg_samples8``, ``cfg_swizzle[1:0]``
     - in
     - format, sample count and swizzle
   * - ``job_done``
     - out
     - pulse: the job's last sector has left the write port
   * - ``job_sectors[31:0]``
     - out
     - sectors written by the job, valid with ``job_done``
   * - ``req_valid[3:0]``, ``req_ready[3:0]``
     - out, in
     - read requests, one handshake per L2 port; ``req_ready`` comes from a
       flop in the top
   * - ``req_addr[139:0]``, ``req_tag[63:0]``
     - out
     - port ``n``'s sector address in bits ``35n + 34`` to ``35n``, its tag in
       ``16n + 15`` to ``16n``
   * - ``rgn_valid``, ``rgn_seq[4:0]``
     - out
     - region descriptor, sent to all four slices
   * - ``rgn_count[23:0]``
     - out
     - slice ``k``'s sector count in bits ``6k + 5`` to ``6k``
   * - ``cand_valid[3:0]``, ``cand_slot[7:0]``, ``cand_seq[19:0]``, ``cand_sector[19:0]``
     - in
     - the four slices' candidate announcements, slice ``k`` in field ``k``
   * - ``pick_valid[3:0]``, ``pick_slot[1:0]``
     - out
     - one-hot slice and slot of this cycle's pick
   * - ``wsec_valid``, ``wsec_data[255:0]``
     - in
     - the picked sector from the top's write mux
   * - ``wr_valid``, ``wr_addr[34:0]``, ``wr_data[255:0]``, ``wr_strb[31:0]``
     - out
     - the write port, from flops
   * - ``wr_credit[7:0]``
     - in
     - the write credits, straight from the pins
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan

Regions in flight
-----------------

Regions are numbered modulo 32 in the tag and in the descriptors. A region
enters flight when its descriptor is sent and leaves when SCH has written all
of its sectors. Region ``n`` is admitted only after region ``n - 8`` has left
flight, so at most eight regions, and at most four of each parity, are in
flight, and a region number never repeats while its earlier holder is still
in flight. Regions can leave flight out of order, because the scheduler picks
sectors of several regions. A
region with no covered sector in a slice still gets a descriptor, with a
count of 0.

Each slice has two banks, one for even and one for odd region numbers. A bank
works on one region at a time, its current region, which is the oldest region
of its parity whose descriptor has arrived and whose sectors have not all been
drained from the bank. A beat is written to the bank only when its region
number equals the current region of its bank. Otherwise it waits at the head
of its lane. Because every port returns in order and every lane is written by
one port, the older region's beats are ahead of the waiting beat in every
lane, so the older region always completes and the bank cannot deadlock.

A slice decides that a region is drained from the count in its descriptor, so
it never confuses a sector that the region does not cover with one whose
beats are late.

Slice bank layout
-----------------

A region is cut into blocks of 8 by 2 pixels (``B = 4``) or 4 by 2 pixels
(``B = 8``), each holding two destination sectors in every swizzle. With
block coordinates ``bx`` and ``by`` inside the region, the block belongs to
slice ``(bx + by) mod 4``. Each slice therefore owns 16 blocks, 32 sectors
and 128 words of 64 bits of every region, which is one bank.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - ``B``
     - Block coordinates
     - Bank word address, bit 6 down to bit 0
   * - 4
     - ``bx = x[4:3]``, ``by = y[4:1]``
     - ``by[3:0]``, ``sib``, ``w[1:0]``
   * - 8
     - ``bx = x[4:2]``, ``by = y[3:1]``
     - ``by[2:0]``, ``bx[2]``, ``sib``, ``w[1:0]``

``sib`` is the sector in its block and ``w`` the word in its sector, which is
destination byte offset bits 4 to 3 of the sector:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Swizzle
     - ``B = 4``
     - ``B = 8``
   * - linear and display
     - ``sib = y[0]``, ``w = x[2:1]``
     - ``sib = y[0]``, ``w = x[1:0]``
   * - standard
     - ``sib = x[2]``, ``w = {y[0], x[1]}``
     - ``sib = x[1]``, ``w = {y[0], x[0]}``

At ``B = 4`` a bank word holds a horizontal pixel pair (even ``x`` in bits 31
to 0). At ``B = 8`` it holds one pixel. The slice sector number is bits 6 to
2 of the word address. The drain reads a sector's words in order of ``w``,
so bank word ``w`` lands in ``sec_data`` bits ``64w + 63`` to ``64w`` and the
sector's bytes come out in destination order.

Beat to word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Format and samples
     - What a beat holds and writes
   * - ``B = 4``, 4 samples
     - two pixels (``x`` even and ``x + 1``); writes one whole word
   * - ``B = 4``, 8 samples
     - one pixel; writes half ``x[0]`` of a word (part = ``x[0]``)
   * - ``B = 8``, 4 samples
     - one pixel; writes one whole word
   * - ``B = 8``, 8 samples
     - half a pixel (part 0 holds samples 0 to 3, part 1 samples 4 to 7); the
       two beats are consecutive requests on one port, and part 1 writes the
       whole word

Sizes and input-queue depth
---------------------------

The input-queue depth ``IQ_DEPTH`` is the one parameter that the plan leaves
open (3 to 6 entries). It was meant to bring the placed total nearest
113,000 instances once the first synthesis was in. The first Yosys mapping of
each level, with ABC against the LVT slow corner, gave these counts at depth
4:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Cells
     - Copies
     - Placed equivalent
   * - ``rsv_slc``
     - 28,093
     - 4
     - 112,372
   * - ``rsv_sch``
     - 18,162
     - 1
     - 18,162
   * - ``rsv_top`` own logic
     - 12,965
     - 1
     - 12,965
   * - total
     -
     -
     - 143,499

The slice alone was also mapped at each allowed depth. The other levels were
mapped at depth 4 only, since the depth changes only a few counter bits in
the top.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``IQ_DEPTH``
     - 3
     - 4
     - 5
     - 6
   * - ``rsv_slc`` cells
     - 26,406
     - 28,093
     - 30,032
     - 31,788
   * - total with four slices
     - 136,751
     - 143,499
     - 151,255
     - 158,279

Every depth is above the 113,000 estimate, because the slice is about 28,000
cells rather than 20,000. Most of the difference is in its registers (8,449
flops at depth 4: the lanes hold 4,320, the FP16 resolve pipeline and the
read-ahead buffer most of the rest) and in the sixteen FP16 adders.

Depth 3 is the one nearest the estimate, but it misses both throughput
limits. The testbench's workload gave 0.8416 sectors per cycle at 4 samples
and 0.4854 at 8 samples with depth 3, against 1.0000 and 0.5006 with depth 4
(limits 0.98 and 0.49). At depth 3 a lane runs full while a port's beats
arrive in bursts of two, and a full lane stops the whole port's return
credits. ``IQ_DEPTH`` is therefore 4, and the design stands at about 143,000
instances against the estimate of 113,000. These counts come from synthesis,
before scan, tree and repair buffers; the placed counts are in the runs table.

Planned size per level
~~~~~~~~~~~~~~~~~~~~~~

The planned size is the placed count of the final databases, with the
cells that the flow adds counted apart from the synthesized logic. The
classes follow the names that each flow step gives its cells
(``scripts/targets/cell_counts.tcl``). Physical cells (taps, fill and
decap) and the macros are left out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Class
     - ``rsv_slc``
     - ``rsv_sch``
     - ``rsv_top``
   * - flops (scan flops)
     - 8,420
     - 4,234
     - 3,741
   * - logic
     - 22,197
     - 17,148
     - 10,643
   * - port buffers
     - 1,373
     - 1,015
     - 1,781
   * - scan enable tree
     - 459
     - 242
     - 244
   * - clock tree
     - 1,451
     - 429
     - 861
   * - hold buffers
     - 687 (1.9%)
     - 2,087 (7.9%)
     - 3,852 (13.8%)
   * - other repair buffers
     - 590
     - 796
     - 6,234
   * - spares
     - 780 (2.17%)
     - 559 (2.11%)
     - 533 (1.91%)
   * - placed cells
     - 35,957
     - 26,510
     - 27,889

With four slices the design places 198,227 cells, against the estimate
of about 113,000 and the 143,499 of the first synthesis. The figures come
from the final databases of ``route-slc-5``, ``route-sch-5`` and
``route-top-14``, as ``make targets`` counted them in the clean
``make signoff`` of 4b44218 (run record *make signoff from a clean clone of
4b44218*). The top's clock class holds the
region roots, the spine, its pads and the leaf pads, and its repair class
the corridor repeaters on the wires to the partitions (the scan inputs'
among them, at BUFx12f SLVT since ``route-top-14``). SCH keeps more hold
buffers than the slice, because its 1,015 inputs have a minimum delay of
0 at the registers' mean and each one carries the 5% derate on both clock
paths (about 25 ps at FF). The top's hold cells include the 237 delay
cells of its ECO stage, 170 of them on paths out of a partition, which
allow for the gap between the partitions' views and flat timing
(run record *Flat timing's cause at the partition edges*).

RTL freeze and die outline
--------------------------

The RTL of both partitions (``rtl/common``, ``rtl/slc``, ``rtl/sch``) is
frozen as of commit ``283d9cb``. The first full pass called for the last
changes: registered arrays as packed vectors so that the RTL comparison pairs
registers by name, selects and assertion guards that Icarus reads, the
credit spend masked until the candidate table has been reset, and SCH's two
port paths (run record *SCH fixes after its first sign-off run*). A later change to these
files needs a reason from a report, a review finding or a failing test, and
goes into ``runs/`` with it.

The top's RTL (``rtl/top``) is frozen as of commit ``125e89b``. Its last
change came from the command path, which missed setup from the ``cmd_*``
pins through the decoder into the response queue, by 27 ps after the clock
tree of ``cts-top-1`` and by 36 to 58 ps in ``route-top-2``. The decoder now
registers a packet's answer in a one-entry stage and queues it one cycle
later, so the opcode decode no longer reaches the response queue or the
active job's clock gate (run record *Response stage in the command decoder*). After the clock
tree of ``cts-top-3`` no decoder path missed setup. The interface
specification gives the new response timing. The same rule as for the
partitions applies to later changes.

One change has been made under that rule since. Three reset copies in
``rsv_top_reset`` had no keep attribute, so synthesis merged them into other
copies, and sign-off's RTL comparison then started the RTL's separate flops
and the netlist's one flop in different states (run record *Top's RTL comparison and the merged reset flops*).
They now carry ``(* keep *)``, which changes no function.

The outline follows from the partitions' outlines and the channels:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 18 28

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - Utilization, final database
   * - ``rsv_slc``
     - 154.548
     - 85.860
     - 13,269
     - 57.4% (``route-slc-3``)
   * - ``rsv_sch``
     - 40.608
     - 174.150
     - 7,072
     - 58.0% (``route-sch-2``)
   * - ``rsv_top``
     - 253.584
     - 375.840
     - 95,307
     - die 1.48 times as tall as wide

.. include:: spec/slice.rst
.. include:: spec/scheduler.rst
.. include:: spec/top.rst
.. include:: spec/floorplan.rst
.. include:: spec/floorplan_top.rst
.. include:: spec/clocking_top.rst
