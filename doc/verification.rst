Verification
============

The engine is verified at its pins by one self-checking testbench,
``rsv_tb``, which holds ``rsv_top`` once as ``dut``. It plays the command
processor, the four L2 slices and the fabric, and compares everything the
engine does against a reference model written from the interface
specification. The bench never looks inside the design. Properties that
cannot be seen at the pins are asserted in the RTL by its authors and are
listed at the end.

The same bench tests both partitions where they stand: the sign-off
configurations of ``rsv_slc`` and ``rsv_sch`` run it with the instance
``dut.u_slc0`` or ``dut.u_sch``.

Reference model
---------------

The model is a SystemVerilog package, ``model/rsv_model_pkg.sv``, so that the
bench can use it without DPI or files. It contains:

- the resolve of one pixel for every format and sample count: UNORM sums
  divided by the sample count and rounded down, and the FP16 tree with an
  11-bit significand rounded to nearest even after every add, an unbounded
  exponent, an exact division and one final rounding to binary16;
- the source and destination addresses of every swizzle, the region, slice,
  bank word and tag of every source sector, and the L2 port and write channel
  hashes;
- the job checks;
- a job object that builds, for an accepted job, the expected destination
  image (every covered sector with its 32 bytes) and the expected set of
  source reads with their tags.

The FP16 path works on exact integers in units of 2^-24. Every partial sum of
the tree is a multiple of 2^-24 and eight samples of 65504 stay below 2^43,
so a 64-bit integer holds every value without loss. A result that rounds to
zero from a nonzero sum keeps the sign of the sum, as IEEE 754 rounding
gives it.

The source surface is a hash of the byte address, so no memory image is
stored. Sectors whose address has bit 38 set clear bit 14 of every half-word,
which keeps RGBA16F samples finite for the runs that want ordinary numbers.
A test can also override single sectors, which the FP16 run uses to place
special values.

Model check
~~~~~~~~~~~

``model/resolve_vectors.py`` computes resolved pixels independently, with
Python fractions for the tree and numpy's binary16 conversion for the final
rounding. It wrote ``tests/cases/resolve_vectors.hex``: 2,010 pixels, 391
RGBA8, 428 RGB10A2 and 1,191 RGBA16F, biased towards zeros of both
signs, subnormals, the largest finite values, infinities, NaNs and narrow
exponent bands that make the adds round. ``model/rsv_model_check.sv`` runs
the package over the file::

    python3 model/resolve_vectors.py --count 2000 tests/cases/resolve_vectors.hex
    verilator --binary --top-module rsv_model_check model/rsv_model_pkg.sv model/rsv_model_check.sv
    obj_dir/Vrsv_model_check

It reported 2,010 vectors checked and no mismatch. An earlier file of 6,010
vectors from the same script also matched. The bench also checks the
model at time zero in every run against hand-derived values: four samples of
20000.0 give 0x4CE2, samples 1.0, 1.0, 1.0 and 2^-11 give 0x3A00 (0.75, the
tree's sum of 3.0 divided by four), and pixel (5, 3) of a standard-tiled tile
at 4 bytes lies at offset 0x074.

Two points of the interface specification were settled while the model was
written. Its example in Resolve gives 1.0 (0x3C00) for samples 1.0, 1.0, 1.0
and 2^-11, which does not follow from the rule it states. The model follows
the rule. Its offset table in Surfaces lists the low bits of a standard tile
at 4 bytes as y1 x1 y0 x0, which disagrees with its own example and with the
slice bank layout (``w = {y[0], x[1]}``). The model follows the example, so a
sector holds two rows of 16 bytes (bits 5 down to 2 are y1 y0 x1 x0), and
the RTL agrees.

Testbench
---------

The clock period comes from ``+period_ns``. All bench inputs change at the
falling edge, and every check samples at the rising edge, so the bench never
races the design's sampling edge. Each run ends with ``BENCH PASS``, or prints
``BENCH FAIL`` with the cycle and the reason and stops with ``$error`` or
``$fatal``. A watchdog stops any run after 25,000 cycles (the workload takes
about 6,600), and every wait for a job has its own limit.

Command driver
~~~~~~~~~~~~~~

The driver writes a job's six registers and sends ``RESOLVE``. The unnamed
bits of ``SURFACE``, ``RECT_X``, ``RECT_Y`` and ``FORMAT`` are filled at
random, since they must have no effect. The bench keeps its own copy of the
shadow registers, decides from it whether a ``RESOLVE`` is rejected, and
builds the job's model when the packet is taken. Every response is matched
to its cause by opcode and tag, and its status and data are compared.

L2 model
~~~~~~~~

Each port accepts requests against its own ``req_ready`` and returns beats in
request order with the tag unchanged, only against return credits and one
beat per credit. The latency, jitter, stall windows and return rate are set
per port by each run. The workload uses 96 cycles of latency with the ports
always ready.

Fabric model
~~~~~~~~~~~~

The fabric keeps the engine's credit count of each channel, gives credits by
pulses (never more than 255 unspent), and checks every write.

Checks at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Check
   * - Command and response
     - Every response matches an answer that is due, in the order of the
       causes (packet taken, or job's last write). ``READ`` returns the
       shadow value. ``STATUS`` is checked exactly where the job state has
       been settled for 16 cycles, and otherwise its count lies between the
       jobs ended 16 cycles earlier and those ended by then. Unknown opcodes
       and registers get status 2, rejected jobs status 1, both with data 0.
       A job's answer carries its sector count and comes after its last
       write, with all its source sectors read. A packet other than
       ``RESOLVE`` is taken in the cycle it is offered when no answer is due.
       A ``RESOLVE`` is never taken while two accepted jobs have not ended.
       At most two answers to packets are unsent.
   * - L2 requests
     - Each request is on the port given by its address hash, reads a source
       sector of the running or queued job that has not been read before,
       and carries the tag of the specification's bank layout. No read of a
       job comes before the previous job's last write, and no read is for a
       region eight or more ahead of the oldest region not yet written. At most 128 reads are
       outstanding on a port, and the return credits given on a port never
       exceed its requests.
   * - Writes
     - Every write has a credit of its channel and all strobes set, comes at
       least three cycles after the last write to its channel, belongs to the
       oldest job that has not ended, hits a covered sector that was not
       written before, and carries the model's 32 bytes. A job ends when all
       its covered sectors are written.
   * - Reset
     - ``cmd_ready``, ``rsp_valid``, the request valids, the return credits
       and ``wr_valid`` are low at edges ``A + 1`` to ``E``. ``cmd_ready`` is
       high at some edge up to ``E + 8``. Credit pulses at ``E + 1`` count,
       and a command offered at ``E + 1`` is taken or held.
   * - End of run
     - Every answer was sent and every read was answered.

Runs
----

Every run is one ``+test`` entry of the bench. The ten runs take about 4
seconds of Verilator time together, of which the workload takes 1.1.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Answers
   * - ``workload``
     - A 4-sample RGBA8 job of 512 by 32 pixels and an 8-sample RGBA16F job
       of 256 by 32 pixels, 16 full regions each, linear, L2 always ready at
       96 cycles, credits plentiful. Prints ``sectors_per_cycle_4x`` and
       ``sectors_per_cycle_8x``: the sectors written between the first write
       of region 1 and the last write of the second-to-last region, over the
       cycles of that window. Also the activity for power.
     - Design review, rows 5, 6 and 7
   * - ``matrix``
     - One job for each of the 18 formats, sample counts and swizzles, with
       random aligned rectangles that cover regions in part, surfaces 2 to 4
       columns wide, and L2 latencies of 20 to 50 cycles with jitter.
     - Formats and swizzles, partly covered regions
   * - ``fp16``
     - RGBA16F at 4 and 8 samples in every swizzle, with samples drawn per
       pixel channel from patterns: equal large values, 65504 with -65504,
       1.0 with 2^-11, all -0, mixed zeros, infinities of one and of both
       signs, NaNs, sums that underflow, subnormal sums, and random values.
     - Design review, row 3
   * - ``credits``
     - A job whose 16 sectors all fall on channel 0, fed one credit at a
       time after 1,500 cycles of starvation, with each credit spent within
       13 cycles. A job whose last row is one channel and the single-channel
       job again with plenty of credits. A job fed in bursts up to 255
       credits a channel, with long droughts between.
     - Design review, row 1; credit starvation and bursts
   * - ``backpressure``
     - ``req_ready`` low 40 to 70% of cycles per port, ``rsp_ready`` low half
       the time and held low for 300 cycles, returns at 60% with up to 80
       cycles of jitter, one port stalled for 500 cycles, credits trickled.
       Four jobs, including the 8-sample RGBA16F pixel that spans two beats,
       and register reads in between.
     - Back-pressure on every port
   * - ``latency``
     - L2 latency of 600 cycles, an 8-sample RGBA8 job and a 4-sample RGBA16F
       job, data checks only.
     - Design review, row 7
   * - ``config``
     - Reads of every register after reset, writes and read-back, unknown
       opcodes and registers, each job check broken on its own (format 3,
       swizzle 3, ``WCOL`` 0, empty in x and in y, unaligned ``X0``, ``X1``,
       ``Y0`` and ``Y1``, past the width and the height, and a 2-pixel ``X0``
       at 8 bytes), with no traffic allowed. Then accepted edge cases and an
       aligned rectangle covering part of one region.
     - Design review, row 4; configuration errors
   * - ``queue``
     - Job A (RGBA8) with job B (RGBA16F, 8 samples) queued, the next job's
       registers written while both are held, a ``STATUS`` read, and a third
       ``RESOLVE`` that must wait. A's last credit is held for 400 cycles.
     - Design review, row 12; reconfiguration
   * - ``reset``
     - Reset for four cycles during a job's reads and writes, with commands,
       return beats and credits offered throughout. At ``E + 1`` a register
       write and a credit on every channel, then a job fed exactly its
       credits, channel 0 late. Then a two-cycle reset with answers waiting
       behind a stalled response port, and a final job.
     - Design review, row 2; reset
   * - ``regions``
     - A 1024 by 2 pixel RGBA8 job (32 regions) with port 0 stalled for
       2,000 cycles. A job from x = 24 to 95, y = 0 to 1, with the port of
       region 0's first beat at 400 cycles. The same shape at 8 samples in
       RGBA16F.
     - Design review, rows 10 and 11

Results
-------

Results of ``signoff run`` with ``--only design,bench`` on the three
configurations, with the RTL that has the port enable in its reset stages, and
of the bench built directly with Verilator 5.046 on the same sources. The
design check passed at every level, and the bench gave the same result at
every level:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Result
     - Cause as seen at the pins
   * - ``workload``
     - pass
     - ``sectors_per_cycle_4x`` 0.9606 (limit 0.98), ``sectors_per_cycle_8x``
       0.5006 (limit 0.49). Reads run at four a cycle without a gap, and
       the 4-sample job loses single write cycles, about one in 25.
   * - ``matrix``, ``fp16``, ``backpressure``, ``config``, ``queue``
     - fail
     - After a second ``RESOLVE`` is taken, the next ``WRITE`` or ``READ`` is
       held with ``cmd_ready`` low until the running job ends, although no
       answer is due. The interface specification (Command packets) takes
       every packet but ``RESOLVE`` in the cycle it is offered. With that one
       check switched off in a scratch build, the first four runs passed, and
       ``queue`` stalled because its register writes stayed held.
   * - ``credits``
     - pass
     - A credit on the pin was spent within 7 cycles at most.
   * - ``latency``, ``reset``, ``regions``
     - pass
     - No error.

Before the port enable, ``reset`` failed: after the two-cycle reset,
``rsp_valid`` rose at ``E + 1`` with the answer to a ``READ`` taken before
the reset.

Not covered
-----------

- The respun revision (third-last channel in the pick, RGB10A2 alpha rounded
  half up) has no bench switch yet. Its same-channel spacing of four cycles
  and its alpha rule need a model change that goes with the revision.
- Scan ports are held at 0. Scan shift is simulated by its own script.
- The limit of two unsent answers is checked for packet answers only, since
  a job that ends while two are held may have to wait at the write port.
- ``STATUS`` running and queued bits are checked only where the job state has
  been settled for 16 cycles.
- A ``WRITE`` to ``STATUS``, and a rejected ``RESOLVE`` offered while both
  job places are full, are not sent, because the specification does not give
  their outcome.

The following properties are internal and rest on assertions in the RTL,
not on this bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Where it is seen
   * - Input lane occupancy never above ``IQ_DEPTH``
     - assertion in the slice lanes
   * - A pick reaches the write pins within 9 cycles
     - assertion in SCH; the bench sees only credit to write (13 cycles)
   * - A returned credit is usable within 4 cycles of its pin
     - assertion in SCH; the bench bounds credit to write
   * - A picked candidate is removed in the same cycle
     - assertion in SCH; the bench sees no sector written twice
   * - Region numbers and bank state per region
     - assertions in the slice; the bench checks tags and data
