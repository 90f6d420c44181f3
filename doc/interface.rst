Chirchiq-RSV interface specification
====================================

Chirchiq-RSV resolves a 4- or 8-sample color surface into a single-sample
surface. It is set up and started by packets on the command port, reads the
source through four L2-slice ports and writes the result through one credited
write port. This document gives everything that can be seen at those ports,
fully enough to build a checker from. Internal structure is in the
specification (*Chirchiq-RSV specification*).

Every port is synchronous to ``clk``. A transfer on a valid/ready port happens
at a rising edge where both are high. A pulse on a credit wire counts once for
each rising edge at which it is high. Widths are in bits, and addresses are
byte addresses unless stated otherwise.

Ports
-----

``n`` is the L2 port, 0 to 3. Edges are those of the die.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - north
     - clock, 943 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - north
     - synchronous reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - north
     - command handshake
   * - ``cmd_data[127:0]``
     - in
     - north
     - command packet
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - north
     - response handshake
   * - ``rsp_data[63:0]``
     - out
     - north
     - response packet
   * - ``l2_n_req_valid``, ``l2_n_req_ready``
     - out, in
     - west
     - read request handshake
   * - ``l2_n_req_addr[34:0]``
     - out
     - west
     - sector address (byte address bits 39 to 5)
   * - ``l2_n_req_tag[15:0]``
     - out
     - west
     - request tag, returned unchanged with the data
   * - ``l2_n_ret_valid``
     - in
     - west
     - a return beat is on ``l2_n_ret_data`` and ``l2_n_ret_tag``
   * - ``l2_n_ret_data[255:0]``
     - in
     - west
     - the 32 bytes of the requested sector, byte 0 in bits 7 to 0
   * - ``l2_n_ret_tag[15:0]``
     - in
     - west
     - the tag of the request
   * - ``l2_n_ret_credit``
     - out
     - west
     - return credit, one beat a pulse
   * - ``wr_valid``
     - out
     - east
     - a write is on ``wr_addr``, ``wr_data`` and ``wr_strb``
   * - ``wr_addr[34:0]``
     - out
     - east
     - sector address of the write
   * - ``wr_data[255:0]``
     - out
     - east
     - the 32 bytes of the sector, byte 0 in bits 7 to 0
   * - ``wr_strb[31:0]``
     - out
     - east
     - byte strobes, all ones with every write
   * - ``wr_credit[7:0]``
     - in
     - east
     - write credits, bit ``c`` returns one credit of channel ``c``
   * - ``scan_en``
     - in
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in[51:0]``, ``scan_out[51:0]``
     - in, out
     - north
     - scan chains; ``scan_out`` is low in the RTL, before scan insertion

Command packets
---------------

A packet is taken when ``cmd_valid`` and ``cmd_ready`` are both high. Bits 7
to 0 hold the opcode and bits 31 to 16 a tag that the response carries back.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode
     - Name
     - Fields and action
   * - 0x01
     - ``WRITE``
     - ``cmd_data[15:8]`` register, ``cmd_data[95:64]`` value. Writes the
       shadow register. No response.
   * - 0x02
     - ``READ``
     - ``cmd_data[15:8]`` register. Responds with the register's value.
   * - 0x03
     - ``RESOLVE``
     - Checks the shadow registers and queues a job made from them. Responds
       when the job ends, or at once with an error.

Any other opcode, and a ``WRITE`` or ``READ`` to a register that the table
below does not list, gets a response with status 2 and has no other effect.
``cmd_data`` bits that this table does not name are ignored.

The decoder holds one running job and one queued job. While both places are
full, ``cmd_ready`` is low for every packet, so that it never depends on the
packet offered. Otherwise a packet is taken in the cycle it is offered, unless
the response port is backed up (see below). A ``WRITE`` to ``STATUS`` has no
effect and no response.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``rsp_data[7:0]``
     - opcode of the packet answered
   * - ``rsp_data[15:8]``
     - status: 0 done, 1 rejected job, 2 unknown opcode or register
   * - ``rsp_data[31:16]``
     - the packet's tag
   * - ``rsp_data[63:32]``
     - register value for ``READ``, the job's sector count for ``RESOLVE``
       with status 0, and 0 otherwise

Responses leave in the order in which their causes happen. A ``READ`` or an
error is answered after its packet is taken, and a job is answered after its
last sector has left the write port. A ``READ`` that follows a ``RESOLVE``
can therefore be answered first, and the tag tells them apart. A packet taken
at the edge where a job's last write leaves may be answered before or after
that job.

The answer to a packet is formed at the edge where the packet is taken, so a
``READ`` returns the value that the register held before that edge, and
``STATUS`` shows the jobs as they were before that edge. For example, a
``STATUS`` read taken at the edge after an idle engine accepts a ``RESOLVE``
shows bit 1 (queued) and not bit 0. The answer enters the response queue one
cycle later, except that an answer to a packet taken after a job's last write
stays behind that job's response while that response waits (see below). For a
packet taken at edge ``t``, the response can therefore be taken at edge
``t + 2`` at the earliest.

The decoder holds at most two unsent responses, counting an answer that has
been formed and not yet queued. A job's response that would make a third
waits, and the job keeps its job place, and counts as running, until its
response is queued. ``cmd_ready`` is low while two responses are held, and
while a job's response waits. For example, a stream of ``READ`` packets with
``rsp_ready`` always high is taken in two cycles of every three, because each
answer is held for two cycles.

Registers
---------

Registers are 32 bits wide. ``WRITE`` changes the shadow copy, and
``READ`` returns it. A ``RESOLVE`` copies all shadow registers into the job,
so a write after the ``RESOLVE`` packet never changes a queued or running job.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Index
     - Name
     - Fields
   * - 0
     - ``SRC_BASE``
     - source surface base address, bits 39 to 8
   * - 1
     - ``DST_BASE``
     - destination surface base address, bits 39 to 8
   * - 2
     - ``SURFACE``
     - bits 8 to 0: width in columns of 32 pixels (``WCOL``, 1 to 511);
       bits 29 to 16: height in pixels (``H``)
   * - 3
     - ``RECT_X``
     - bits 13 to 0: first column ``X0``; bits 29 to 16: end column ``X1``
       (exclusive)
   * - 4
     - ``RECT_Y``
     - bits 13 to 0: first row ``Y0``; bits 29 to 16: end row ``Y1``
       (exclusive)
   * - 5
     - ``FORMAT``
     - bits 1 to 0: pixel format (0 RGBA8, 1 RGB10A2, 2 RGBA16F); bit 4:
       samples (0 for 4, 1 for 8); bits 9 to 8: destination swizzle (0 linear,
       1 standard-tiled, 2 display-tiled)
   * - 6
     - ``STATUS``
     - read only: bit 0 a job is running, bit 1 a job is queued, bits 31 to
       16 the number of jobs ended since reset (wraps)

All registers read 0 after reset. Unnamed bits are written as given and read
back, and have no effect.

Job checks
----------

A ``RESOLVE`` is rejected with status 1, and nothing is read or written, when
any of these hold for the shadow registers. ``W = 32 * WCOL`` is the surface
width in pixels, ``B`` the bytes per pixel (4 for RGBA8 and RGB10A2, 8 for
RGBA16F), and the block is 8 by 2 pixels at ``B = 4`` and 4 by 2 at ``B = 8``.

- format 3, swizzle 3, or ``WCOL`` of 0;
- ``X0 >= X1`` or ``Y0 >= Y1`` (an empty rectangle);
- ``X0`` or ``X1`` not a multiple of the block width, or ``Y0`` or ``Y1`` odd;
- ``X1 > W`` or ``Y1 > H``.

A rejected ``RESOLVE`` takes no job place and is answered at once.

Surfaces
--------

``S`` is the number of samples. The source holds each pixel's samples
together, sample 0 first, each sample ``B`` bytes, in rows of ``W`` pixels::

    src(x, y, s) = SRC_BASE * 256 + (y * W + x) * B * S + s * B

In a sample, RGBA8 holds R, G, B and A in bytes 0 to 3. RGB10A2 holds R in
bits 9 to 0, G in 19 to 10, B in 29 to 20 and A in 31 to 30. RGBA16F holds R,
G, B and A as IEEE 754 binary16 in bits 15 to 0, 31 to 16, 47 to 32 and 63 to
48. Every value is little-endian.

The destination holds one value a pixel in the same format. Its address
depends on the swizzle. For the tiled swizzles the surface is cut into tiles
of 4 KB, 32 by 32 pixels at ``B = 4`` and 32 by 16 at ``B = 8``, stored row by
row, ``WCOL`` tiles to a row. ``TH`` is the tile height::

    linear:  dst(x, y) = DST_BASE * 256 + (y * W + x) * B
    tiled:   dst(x, y) = DST_BASE * 256 + ((y / TH) * WCOL + x / 32) * 4096 + off(x % 32, y % TH)

Source and destination addresses are taken modulo 2^40.

The offset inside a tile is a bit interleave of ``x`` and ``y``. Each row of
the table gives the offset's bits 11 down to 2 (``B = 4``) or 11 down to 3
(``B = 8``). The lower bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Swizzle and size
     - Offset bits, from bit 11 down
   * - standard, ``B = 4``
     - y4 x4 y3 x3 y2 x2 y1 y0 x1 x0 (sector of 4 by 2 pixels)
   * - standard, ``B = 8``
     - x4 y3 x3 y2 x2 y1 x1 y0 x0 (sector of 2 by 2 pixels)
   * - display, ``B = 4``
     - y4 y3 y2 x4 y1 x3 y0 x2 x1 x0 (sector of 8 by 1 pixels)
   * - display, ``B = 8``
     - y3 y2 x4 x3 y1 x2 y0 x1 x0 (sector of 4 by 1 pixels)

For example, at ``B = 4`` standard-tiled, pixel (5, 3) of a tile has
offset bits y1 = 1, x2 = 1, y0 = 1 and x0 = 1, which is byte 0x074.

Resolve
-------

Each destination channel is computed from the same channel of the pixel's
``S`` samples.

UNORM channels (RGBA8, and all four channels of RGB10A2) are the sum of the
samples divided by ``S``, rounded down.

RGBA16F channels are summed in a fixed tree. At ``S = 4`` the sum is
``(s0 + s1) + (s2 + s3)``, and at ``S = 8`` it is
``((s0 + s1) + (s2 + s3)) + ((s4 + s5) + (s6 + s7))``. Every add is exact
and then rounded to nearest, ties to even, to an 11-bit significand with an
unbounded exponent, so no partial sum overflows or becomes subnormal. The sum
is then divided by ``S`` exactly and rounded once, to nearest even, to
binary16, with subnormal results as IEEE 754 gives them. The special cases are:

- any sample a NaN, or a sum of +infinity and -infinity anywhere in the tree:
  the result is the quiet NaN 0x7E00;
- otherwise any infinite sample: infinity of that sign;
- a zero sum: +0, unless every sample is -0, which gives -0;
- a nonzero sum whose average rounds to zero: a zero with the sum's sign.

The average never exceeds 65504 in magnitude, so the final rounding cannot
overflow. For example, four samples of 20000.0 (0x4CE2) give 20000.0, and
samples 1.0, 1.0, 1.0 and 2^-11 give 0.75 (0x3A00), because 1.0 + 2^-11 is a
tie that rounds to the even value 1.0.

Order of reads and writes
-------------------------

The job covers the rectangle ``X0 <= x < X1``, ``Y0 <= y < Y1``. It is cut into
regions, which are the 4 KB tiles above (32 by 32 pixels at ``B = 4``, 32 by
16 at ``B = 8``), whether or not the swizzle is tiled. Regions are numbered
from 0 in row order over the rectangle. Reads of a later region may be issued
before earlier regions are written, and up to eight regions can be in flight.

Each source sector that holds a sample of a covered pixel is read exactly
once. The order of reads within a region, the choice of L2 port and the order
of writes are free, except for the L2 port rule below. Each covered
destination sector is written exactly once with all strobes set, and no other
address is written. Two jobs never overlap at the write port: every write of
a job comes after every write of the job before it, and no read of a job is
issued before the job before it has ended.

A job's source and destination must not overlap. If they do, the written data
is undefined.

L2 ports
--------

A sector is read through the L2 port given by its byte address ``a``::

    n = a[7:6] ^ a[9:8] ^ a[11:10] ^ a[13:12]

so the two sectors of a 64-byte granule go to the same port. The engine keeps
at most 128 reads outstanding on each port.

The tag carries the destination of the beat:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tag bits
     - Field
   * - 1 to 0
     - destination slice
   * - 8 to 2
     - word of the slice's reorder bank
   * - 9
     - part: the pixel half at 8 samples and ``B = 4``, the beat of the pixel
       at 8 samples and ``B = 8``, else 0
   * - 14 to 10
     - region number, modulo 32
   * - 15
     - 0

The L2 returns the beats of each port in the order of its requests on that
port, each with its tag unchanged. After reset the L2 holds no return credit.
Each pulse of ``l2_n_ret_credit`` allows one beat on port ``n``, in any cycle
after the pulse. The engine never gives more credits than it has outstanding
reads on the port.

Write port
----------

A write is a whole sector. ``wr_valid`` is high for one cycle per write, and
``wr_strb`` is all ones with it. Each write needs a credit of its channel::

    c = a[7:5] ^ a[10:8] ^ a[13:11] ^ a[16:14] ^ a[19:17]

where ``a`` is the write's byte address. Credits are zero after reset, and the
fabric advertises its buffers by pulses on ``wr_credit``. The fabric never
holds more than 255 unspent credits of one channel at the engine. A pulse at edge
``t`` can be spent by the scheduler's pick from edge ``t + 4`` on, and a pick
reaches ``wr_valid`` at most 9 cycles later. So a sector that waits for
nothing but a credit of its channel is written at edge ``t + 13`` at the
latest. Two writes to the same channel are at least
three cycles apart (``wr_valid`` at edges ``t`` and ``t + 3`` at the
closest).

Reset
-----

``rst_n`` is sampled at each rising edge of ``clk``. Let ``A`` be the first
edge that samples it low and ``E`` the first edge after ``A`` that samples it
high.

- At edge ``A`` the inputs must still follow the port rules (a return beat at
  ``A`` needs a credit, for example). A transfer that completes at edge ``A``
  (a command, a response, a request, a return beat, a credit pulse or a
  write) may be lost.
- From edge ``A`` on, ``cmd_ready``, ``rsp_valid``, ``l2_n_req_valid``,
  ``l2_n_ret_credit`` and ``wr_valid`` are low until after edge ``E``.
  Commands, returns, credits and responses presented at edges ``A + 1`` to
  ``E`` are ignored.
- Every register, job, credit, queued response and outstanding read is
  dropped. The L2 and the fabric share this reset, so neither keeps a credit
  or a beat across it.
- Credit pulses on ``wr_credit`` that are high at edge ``E + 1`` or later
  are counted. A command offered from edge ``E + 1`` on is taken or held,
  never lost, and ``cmd_ready`` rises within eight cycles of edge ``E``.

There is one clock domain and one reset, and no part of the engine can be reset
alone.
