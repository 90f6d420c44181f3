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

It reported 2,010 vectors checked and no mismatch, also after the final
clamp to infinity was taken out of the model (no average exceeds 65504). An
earlier file of 6,010 vectors from the same script also matched.

The bench also checks the model at time zero in every run against the
examples of the interface specification (Resolve and Surfaces): four
samples of 20000.0 give 0x4CE2, samples 1.0, 1.0, 1.0 and 2^-11 give 0x3A00
(0.75, the tree's sum of 3.0 divided by four), and pixel (5, 3) of a
standard-tiled tile at 4 bytes lies at offset 0x074. At 4 bytes a
standard-tiled sector therefore holds two rows of 16 bytes, because offset
bits 5 down to 2 are y1 y0 x1 x0.

Testbench
---------

The clock period comes from ``+period_ns``. All bench inputs change at the
falling edge, and every check samples at the rising edge, so the bench never
races the design's sampling edge. Each run ends with ``BENCH PASS``, or prints
``BENCH FAIL`` with the cycle and the reason and stops with ``$error`` or
``$fatal``. A watchdog stops any run after 25,000 cycles (the workload takes
about 6,500), and every wait for a job has its own limit.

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
per port by each run, and a run can add latency to single source sectors.
Such a late beat also holds back every later beat of its port. The workload
uses 96 cycles of latency with the ports always ready.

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
       A ``WRITE`` to ``STATUS`` gets no answer. A job's answer carries its
       sector count and comes after its last write, with all its source
       sectors read. No packet is taken while two accepted jobs have not
       ended, or while two answers are held. Every other packet is taken in
       the cycle it is offered (see below).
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

Job places and held answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder's two job places and its two answer slots cannot be seen
directly, and the interface specification gives no latency from a job's
last write to its answer entering the response queue. The bench therefore
allows 16 cycles for it, the same settling time as for ``STATUS``, and counts
as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Count
     - Rule at the pins
   * - Places surely full
     - Two accepted jobs have not made their last write. No packet of any
       kind may be taken.
   * - Answers surely held
     - Answers to packets taken earlier, plus answers of jobs that made
       their last write more than 16 cycles ago, all still unsent. At two,
       no packet may be taken.
   * - Places possibly full
     - Jobs whose answer is unsent and that have not made their last write,
       or made it within 16 cycles.
   * - Answers possibly held
     - Every unsent answer whose cause has happened.

An answer that the decoder has formed and not yet queued is among the
answers surely held, since its packet was taken at an earlier edge, so the
counts need no change for the response stage. While a job's answer waits,
``cmd_ready`` is low. The possible answers count is then at two or more,
because the job's answer and at least one held answer are due.

A packet that is offered and not taken is an error unless one of the two
possible counts is at two. For example, with job A running, job B queued
and the response port idle, a ``WRITE`` may wait until 16 cycles after A's
last write. If instead A runs alone and two ``READ`` answers are stuck
behind ``rsp_ready`` when A ends, A keeps its place until the port moves.
The possible answers count then stays at two, so the bench accepts that
wait however long it is.

Past the 16 cycles, an ended job whose answer is still unsent has either
queued its answer or found two answers ahead of it, which holds the port
anyway. So the allowance never hides a port held for no reason for longer
than 16 cycles.

Runs
----

Every run is one ``+test`` entry of the bench. The ten runs take about 4
seconds of Verilator time together, of which the workload takes about 1.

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
       columns wide, and L2 latencies of 20 to 50 cycles with jitter. Every
       second job has address bit 39 set in its destination, and every third
       in its source.
     - Formats and swizzles, partly covered regions, the top address bit
   * - ``fp16``
     - RGBA16F at 4 and 8 samples in every swizzle, with samples drawn per
       pixel channel from patterns: equal large values, 65504 with -65504,
       1.0 with 2^-11, all -0, mixed zeros, infinities of one and of both
       signs, NaNs, sums that underflow, subnormal sums, subnormal averages
       that fall on a tie (2.5 units of 2^-24, which must give 2), and random
       values.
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
     - Reads of every register after reset, writes and read-back, two
       ``WRITE`` packets to ``STATUS`` followed by a read of every register,
       unknown opcodes and registers, each job check broken on its own
       (format 3, swizzle 3, ``WCOL`` 0, empty in x and in y, unaligned
       ``X0``, ``X1``, ``Y0`` and ``Y1``, past the width and the height, and a
       2-pixel ``X0`` at 8 bytes), with no traffic allowed. Then accepted edge
       cases and an aligned rectangle covering part of one region.
     - Design review, row 4; configuration errors; ``WRITE`` to ``STATUS``
   * - ``queue``
     - Job A (RGBA8) with job B (RGBA16F, 8 samples) queued and A's last
       credit held for 400 cycles. Meanwhile a ``WRITE`` to ``STATUS``, a
       rejected ``RESOLVE``, the next job's registers, a ``STATUS`` read and
       a third ``RESOLVE`` are offered, and none may be taken until A ends.
       Then a job whose answer finds two ``READ`` answers held behind a
       stalled response port, with a ``RESOLVE`` offered that must wait
       for the port. Last, 60 ``READ`` packets back to back across a job's
       final writes, so that a packet answer and the job's answer reach the
       response queue together.
     - Design review, row 12; job places and the response queue;
       reconfiguration
   * - ``reset``
     - Reset for four cycles during a job's reads and writes, with commands,
       return beats and credits offered throughout. At ``E + 1`` a register
       write and a credit on every channel, then a job fed exactly its
       credits, channel 0 late. Then a two-cycle reset with answers waiting
       behind a stalled response port. Then eight one-cycle resets while
       every slice drains, each one cycle later in the drain than the last,
       with the next job's first register write at ``E + 1``, and a final job.
     - Design review, row 2; reset
   * - ``regions``
     - A 1024 by 2 pixel RGBA8 job (32 regions) with port 0 stalled for
       2,000 cycles. A job from x = 24 to 95, y = 0 to 1, with the port of
       region 0's first beat at 400 cycles. The same shape at 8 samples in
       RGBA16F. Last, an 8-sample RGBA8 job of 64 by 8 pixels (two regions)
       run twice, the second time with the beat of pixel (47, 22) 200
       cycles late, so that a reused bank sector gets its last half-word
       long after the other seven.
     - Design review, rows 10 and 11; reuse of reorder-bank sectors

Results
-------

Results of ``signoff run`` with ``--only design,bench`` on the three
configurations, and of the bench built directly with Verilator 5.046 on the
same sources, after the command-port checks were brought up to the current
interface specification (Command packets, Responses). The design check
passed at every level, and every run passed at every level. After the bank
reuse jobs were added to ``regions``, every run passed again at every level,
as the mutant checks require of the unmutated design, and in the direct
Verilator build:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Result
     - Notes
   * - ``workload``
     - pass
     - ``sectors_per_cycle_4x`` 1.0000 (limit 0.98), ``sectors_per_cycle_8x``
       0.5006 (limit 0.49), 6,450 cycles.
   * - ``matrix``, ``fp16``, ``backpressure``, ``config``
     - pass
     - These failed on the earlier rule, which took every packet but
       ``RESOLVE`` at once. The decoder holds every packet while both job
       places are full, as the interface specification states (Command
       packets).
   * - ``queue``
     - pass
     - The packets offered while both places are full are held for the
       400 cycles of A's missing credit and taken within a cycle of A's
       answer. The ``RESOLVE`` behind the stalled answers was held for 300
       cycles after the job ended.
   * - ``credits``
     - pass
     - A credit on the pin was spent within 7 cycles at most.
   * - ``latency``, ``reset``, ``regions``
     - pass
     - No error.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Each level's configuration draws its mutants from its own modules and runs
the whole bench against each one. The slice and SCH draws mutate the one
instance that the configuration names (``dut.u_slc0`` or ``dut.u_sch``).
Every figure below comes from ``signoff run signoff/<level>.toml`` with
``--only mutants -j 4`` or ``--only coverage -j 4``. The bar is 26 of 30
mutants drawn over all modules and 14 of 20 in control logic.

CI runs the mutant check of every level on each landing. The three run side
by side with four threads each while the slice flow runs, and the top's
coverage follows the slice's mutants. CI prints the wall time of each, which
will be longer than the times below, since those were taken one check at a
time.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 22 14

   * - Run
     - All modules
     - Control logic
     - Survivors
     - Wall time
   * - ``rsv_top``, command-port checks updated
     - 27 of 30
     - 19 of 20
     - 17, 24, 29, 92
     - 5 min
   * - ``rsv_top``, with the ``matrix`` and ``fp16`` additions below
     - 29 of 30
     - 19 of 20
     - 29, 92
     - 13 min (2 cores)
   * - ``rsv_slc``, before the bank reuse jobs
     - 25 of 30 (fail)
     - 18 of 20
     - 0, 6, 17, 20, 25, 101, 107
     - 233 s
   * - ``rsv_slc``, with the bank reuse jobs in ``regions``
     - 26 of 30
     - 18 of 20
     - 0, 6, 17, 25, 101, 107
     - 248 s
   * - ``rsv_sch``, same sources
     - 26 of 30
     - 18 of 20
     - 0, 8, 27, 31, 94, 103
     - 265 s
   * - ``rsv_top``, same sources
     - 29 of 30
     - 19 of 20
     - 29, 92
     - 477 s

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Coverage, same sources
     - Lines
     - Branches
     - Wall time
   * - ``rsv_slc``
     - 100% (405)
     - 100% (109)
     - 109 s
   * - ``rsv_sch``
     - 100% (538)
     - 100% (173)
     - 112 s
   * - ``rsv_top``
     - 100% (1,128)
     - 100% (370)
     - 116 s

Mutant numbers belong to their own level's draw, so slice mutant 17 and top
mutant 17 are different changes.

Top-level survivors
^^^^^^^^^^^^^^^^^^^

Two tests were added for top-level survivors. Mutant 17 cleared bit 39 of
the destination address in one slice's address path. No job had that bit
set, so ``matrix`` now sets it in the source and destination bases. Mutant
24 rounded every tie of the final FP16 rounding up. Ties only occur for
subnormal averages, since dividing a normal sum by 4 or 8 is exact, so the
``fp16`` run now draws a pattern whose average is 2.5 units of 2^-24, which
must round to 2. The one coverage miss of that time was a job's answer and a
``READ`` answer entering an empty response queue together, which the
back-to-back ``READ`` packets at the end of ``queue`` now reach.

Mutant 29 of an earlier draw cannot be seen at the pins. It changes the
priority between two candidates of the write pick. The interface
specification leaves the order of writes free, and the channel spacing and
credit checks still hold.

The current draw leaves two survivors in the control set before the case
below was added (``signoff run signoff/rsv_top.toml --only mutants -j 4``
on the RTL of 7266947, which is unchanged since 7b78c29):

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Place
     - Change
   * - 92
     - ``rtl/slc/rsv_slc_drain.sv``, line 103
     - The local reset is stuck inactive for ``fill_valid`` of slice 2's
       drain (``u_slc2.u_drain``). ``read_valid_q`` in the same block keeps
       its reset. Sign-off names the net ``u_slc2.g_bank[0].u_bank.rst_local_n``
       because one flop (``rst_local_q``) resets the whole slice.
   * - 93
     - ``rtl/sch/rsv_sch_pick.sv``, line 92
     - The fill condition of entry 13 (slice 1, slot 3) is stuck at 1 for
       ``entry_region`` only, so ``entry_region[13]`` loads slice 1's
       ``fill_region`` at every edge. ``entry_addr[13]`` and
       ``entry_channel[13]`` still load on a fill alone.

**Mutant 93.** ``fill_region`` of a slice holds the region of the last
sector that the slice announced. A picked entry's region travels with its
address through the write staging, and when the sector leaves it counts one
sector off that region in the region table. With the mutant, entry 13
retires the region of slice 1's latest announcement. The two differ only
when slice 1 announces a sector of another region (modulo 8) while slot 3
waits. Slot 3 is reserved only when slots 0 to 2 are busy, and no run made
slice 1 move its other slots into a new region while slot 3 held a sector.
A scratch probe on the unchanged RTL found no pick of entry 13 in that
state in any of the ten runs.

We added that state to the end of ``credits``:

1. A two-cycle reset clears the credits left from the bursts.
2. A 4-sample RGBA8 job of 1,024 by 2 pixels, linear, gets no credits for
   600 cycles. Each of its 32 regions holds two sectors of each slice, so
   slice 1 fills slots 0 and 1 from region 0 and slots 2 and 3 from
   region 1.
3. For 500 cycles every channel gets up to four credits, except the
   channels of slice 1's region 1 sectors (5 and 7 at these bases). A
   setup check stops the run if a region 0 sector of slice 1 is on either
   of them. Slots 0 and 1 move on to regions 2 and later, while slot 3 keeps its
   region 1 sector.
4. Credits then flow on every channel, and the job must end within 3,000
   cycles.

With the mutant, slot 3's sector retires region 6, the region of slice 1's
last announcement in this run, instead of region 1. Region 1 keeps one
sector outstanding, so its table entry is never freed, region 9 is never
admitted and the job is never answered::

    BENCH FAIL cycle 6908: no end after 3000 cycles: 1 answers and 1 jobs outstanding

This was seen with the mutant applied by hand to a copy of the RTL and the
RTL's assertions left out, as sign-off builds its mutants. The unchanged
RTL passes, and the probe sees exactly one pick of entry 13 in the state,
at cycle 3934. Seeds 1 to 6 gave the same result. The case adds 1,598
cycles to ``credits`` (2,793 to 4,391), well under a tenth of a second of
Verilator time.

Sign-off's own run agrees. With this bench, ``signoff run
signoff/rsv_top.toml --only mutants -j 2`` on the same RTL catches mutant 93
in ``credits`` with the line above. The draw then gives 30 of 30 over all
modules and 19 of 20 in control logic, and 92 is the one survivor (659 s).

**Mutant 92.** No pin can see this mutant, for these reasons:

1. ``fill_valid`` drives only the read-ahead slots. There it opens the
   clock gate of word ``fill_word`` of slot ``fill_slot``, and it sets
   ``full_q``, which only the RTL's assertions read. Sign-off mutates the
   RTL without its assertions, so ``full_q`` is removed and the word write
   is the one load left.
2. The mutant differs from the design only at the first edge at which the
   slice's local reset is low. There ``fill_valid`` takes ``read_valid_q``
   instead of 0. ``read_valid_q`` is reset at that edge, so ``fill_valid``
   is 0 in both from the next edge on. When ``read_valid_q`` was high, the
   mutant writes the word read in flight into its slot at the next edge. Nothing else
   changes.
3. A slot reaches a pin only through ``sec_data``, which loads only while
   the slice's registered pick (``pick_valid_q``) is high. SCH and every
   slice take their local reset from the third reset stage, so SCH's
   candidate table (``entry_valid``) and the slot state are reset at the
   same edge. After it, a slot can be picked only once it has been reserved
   and announced again.
4. A reservation is registered one edge after the reset at the earliest,
   and the four words of the new sector are written three to six edges
   after that, before SCH can pick the slot. So every word of a picked slot
   was written after the extra word, and ``sec_data``, ``wr_data`` and every
   other pin are as without the mutant.

Step 4 is the design's own ordering (the last word lands one edge before
SCH's earliest pick), which every data check of the bench relies on. We also
ran the mutant, applied by hand to slice 2 alone with the assertions left
out, against the unchanged RTL. In each of the ten runs every output pin
had the same value in every cycle. The extra fill happened nine times in
``reset`` (its first reset and the eight one-cycle resets, which were added
for this mutant) and once in every other run, at the first reset after a
random start. Sign-off's proof leaves the mutant undecided, so it stays a
survivor and is listed under Not covered.

Slice survivors
^^^^^^^^^^^^^^^

Slice mutant 20 kept one half-word flag (word 91, half 1) of the odd bank
from being cleared when the drain takes its sector. The next region that
uses the sector then finds that half already marked as written. The flag
only matters when that half-word is the last of its sector to arrive, and
with the L2 ports answering at an even pace it never was. At 8 samples and
4 bytes each beat carries one pixel, which is one half-word, so the second
job of the bank reuse pair in ``regions`` delays the beat of pixel (47, 22)
by 200 cycles. That pixel lands in word 91, half 1 of slice 0, region 1.
With the mutant the sector is drained with the first job's pixel in bytes 28
to 31 and the bench reports the data mismatch::

    BENCH FAIL cycle 4027: sector 003a000b5 bytes 28 to 31 are 74a36d52, expected 88537e5d

The remaining slice survivors cannot change any pin of the engine:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no pin can see it
   * - 0
     - leading-zero count of the second FP16 add ignores sum bit 1
     - The count differs only when bit 1 is the sum's leading bit. The second
       add's operands come from first-level adds, so each is zero or has a
       significand of at least 1024. In units of the sum's bit 0, exponents
       that are equal or one apart give a multiple of 8 or of 4, and a larger
       gap gives more than 2^12, so the leading bit is never bit 1.
   * - 17
     - bit 7 of the second FP16 add's exponent stuck at 0
     - The exponent is biased by 79. A nonzero sum of four binary16 values
       is at least 2^-24 (55) and below 2^18 (97), and zeros, infinities and NaNs
       carry 0, so bit 7 is never set.
   * - 6
     - bit 3 of the region announced with an odd-bank candidate stuck at 1
     - SCH reads bits 2 to 0 of ``cand_seq`` only, because at most eight
       regions are in flight.
   * - 25
     - half 0 flag of word 25 in the odd bank always set
     - Both halves of a word are written together except at 8 samples and
       4 bytes. There, half 0 is the even pixel of a pair whose two source
       sectors share a 64-byte granule. They are read through one L2 port,
       even pixel first, and reach the resolve through one input lane in
       that order, so half 1 is always written after half 0 and the sector
       cannot be ready early.
   * - 101
     - the even bank's ready signal ignored in the drain's bank choice
     - The drain takes from the odd bank first whenever it has a ready
       sector, instead of from the older region. Only the order of writes
       changes, and the interface specification leaves it free. The region
       window still advances, because every region drains in the end.
   * - 107
     - candidate slot, region and sector registers loaded every cycle
     - SCH samples them only with ``cand_valid``, which follows the same
       reservation that loads them in the unchanged design.

Checks beside the bench
-----------------------

The RTL's assertions judge nothing until ten cycles after the bench's first
reset (``$assertoff`` until then). Gate-level runs start from random states,
and a slice's local reset is a flop that can read as released before the
reset has reached it.

Four checks of the project's own cover what neither the bench nor the
sign-off command sees. Each was seen to fail on a broken input by its test
under ``tests/``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it does
     - Broken input that fails it
   * - four-state run (``make fourstate``)
     - Icarus runs ``rsv_top`` from a four-cycle and a one-cycle reset with
       ten commands, and holds 63 control outputs to 0 or 1 in every cycle
       after the first reset edge, and each port's data to known values
       while its valid is high.
     - RTL with the reset of the decoder's response count removed
   * - scan shift (``make scan-LEVEL``)
     - traces every chain of a final netlist from ``scan_in`` to
       ``scan_out`` and shifts a pattern through it in Icarus, with
       ``scan_en`` high and cell models built from the Liberty; a chain of
       more than 1,000 flops fails.
     - one flop's SI moved to another chain, and one clock gate's SE tied
       low
   * - flat timing (``make flat-timing``)
     - times ``rsv_top`` with the partitions' final netlists and SPEF in
       OpenSTA, each mode at SS and FF, with 5% OCV.
     - a missing, foreign or cut SPEF, a netlist that does not link, a
       session that exits before its completion mark, and a second run in a
       folder that is in use
   * - targets (``make targets-LEVEL``)
     - utilization, outline and channels, SLVT share, spare pool and clock
       arrival and skew on a final database.
     - 25 edited copies of databases (``tests/targets/``)
   * - IR sum (``make ir-sum``)
     - each rail's static drop at the top plus the worst partition's, from
       the three levels' sign-off reports, against 2.5%.
     - eight broken or out-of-limit report sets
       (``tests/targets/run_ir_sum_bad_inputs.sh``)

.. include:: revision_b_verification.rst

Not covered
-----------

- Revision B's bench is checked on RTL only. Its gate-level, equivalence and
  layout checks wait for the respun databases (section Revision B).
- Scan ports are held at 0 in the bench. Scan shift is simulated by its own
  check (above).
- Top mutant 92, the lost reset of ``fill_valid`` in slice 2's drain,
  changes no pin (section Top-level survivors) and survives in both
  revisions. The bench cannot tell whether the word read in flight at a
  reset is dropped or written, so that reset is checked only by reading the
  RTL.
- The bench allows 16 cycles from a job's last write to its answer being
  queued, and from a change of job state to ``STATUS`` showing it, because
  the specification gives neither latency.
- ``STATUS`` running and queued bits are checked only where the job state has
  been settled for 16 cycles. The running bit of a job whose answer waits
  for room cannot be read, because ``cmd_ready`` is low for as long as it
  waits.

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
