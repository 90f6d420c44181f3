Revision B
----------

Revision B is the metal-only respin of revision A with two changes. In SCH
a sector is also ineligible when its channel is that of the pick three
cycles back, so same-channel writes move from three to four cycles apart.
The history still shifts every cycle and an idle cycle shifts in an empty
entry, so a job whose last sectors share one channel still ends. In the
slice the 2-bit alpha of RGB10A2 rounds half up instead of being truncated,
at both sample counts.

The frozen RTL, model and bench stay as they are, so that make still builds
revision A. ``make revision-b-sources`` copies them to ``build/revision_b``
and applies the patches in ``eco/`` with ``--fuzz=0``, so a patch that no
longer fits the frozen files exactly stops the build. The copy is made again
only when the frozen files, the patches or the makefile change.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Change
   * - ``eco/rtl/sch_third_last_channel.patch``
     - ``rsv_sch_pick`` keeps a second history entry (valid and channel, four
       flops) and ORs its decoded channel into the blocked mask. The entry's
       channel has no reset, because its valid bit qualifies it. The write
       staging gains an assertion on same-channel writes three cycles apart.
   * - ``eco/rtl/slc_alpha_round_half_up.patch``
     - ``rsv_slc_unorm`` adds half the sample count to the alpha sum before
       the shift, which comes down to adding the bit below the shift. The
       sums stay at or below 12 and 24, so the result still fits in two bits.
   * - ``eco/model/alpha_round_half_up.patch``
     - The model package rounds the alpha half up. The vector script and the
       model check take the revision as a switch.
   * - ``eco/tb/revision_b.patch``
     - The bench's revision switch, the four-cycle spacing, the runs
       ``spacing`` and ``alpha``, and a late beat for the even bank in
       ``regions``.

The patched bench checks revision B unless it is given ``+revision=a``,
which brings back revision A's spacing and alpha. The same switch lets us
run revision B's bench on revision A's RTL, which it must reject.

Rules at the pins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - Revision A
     - Revision B
   * - Same-channel writes at least this many cycles apart
     - 3
     - 4
   * - Closest writes of one channel in each ``spacing`` job
     - exactly 3
     - exactly 4
   * - RGB10A2 alpha from ``S`` samples with sum ``a``
     - ``a / S``, rounded down
     - ``(a + S / 2) / S``, rounded down

For example, alpha samples 0, 0, 1 and 1 average to 0.5 and give 1 in
revision B and 0 in revision A. Eight samples that sum to 20 give 3 and 2.
The bench checks both examples against the model at time zero. Every other
rule of the bench is the same in both revisions, and the spacing rule is
checked on every write of every run.

Runs
~~~~

Revision B's bench keeps the ten runs of revision A and adds two. That is
the twelve runs that sign-off allows, so a later test has to join an
existing run. One run of revision A also gains a job.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Answers
   * - ``spacing``
     - Three linear RGBA8 jobs of 16 rows whose sectors fall on one, two and
       three channels (``c``, ``c ^ 1``, ``c ^ 2``), with plenty of credits.
       In every job only the third-last pick holds a channel back: revision
       A may write X, idle, idle, X or X, Y, idle, X or X, Y, Z, X, and
       revision B may not. The closest writes of a channel must be exactly
       the revision's spacing, so a rule that blocks for too long fails too.
       Prints ``closest_channel_gap``.
     - Third-last channel rule, and the design review's row on a job whose
       last sectors share a channel
   * - ``alpha``
     - RGB10A2 at 4 and 8 samples in every swizzle. Five pixels in eight get
       alpha samples whose average is exactly 0.5, 1.5 or 2.5. The rest sit
       one unit of the sum either side of such a half, or on a whole code.
       Prints ``alpha_halves_4x`` and ``alpha_halves_8x``, the pixels drawn
       at a half.
     - Alpha rounding
   * - ``regions``
     - After the bank reuse pair, an 8-sample RGBA8 job of one region with
       the beat of pixel (19, 4) 200 cycles late. That pixel is word 17,
       half 1 of slice 0 in the even bank.
     - Slice mutant 3 of the revision B draw (below)

``workload`` is unchanged and must still meet the throughput goals of the
locked limits, ``sectors_per_cycle_4x`` and ``sectors_per_cycle_8x``. The
revision B sign-off configurations add goals of their own:
``bench_closest_channel_gap`` must be 4 (SCH and top) and both alpha counts
at least 1 (slice and top). The count only shows that the run drew pixels
at a half. Their values are judged by the bench's data check.

The vector script appends ten hand-made RGB10A2 vectors with alpha averages
at and beside a half, drawn from their own generator. With ``--revision a``
it therefore writes the committed revision A file line for line ahead of
them.

Results
~~~~~~~

Every figure below was taken with signoff 1.6d and Verilator 5.046 on the
frozen sources of commit 85583ff and the patches of this tree, with two
cores. Output folders are under ``build/revision_b``.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Command (folder)
     - Result
     - Figures
   * - ``make revision-b-sources``
     - pass
     - Four patches applied with ``--fuzz=0``.
   * - ``make revision-b-model-check``
     - pass
     - 2,020 revision B vectors with no mismatch, and the 2,010 vectors of
       the committed revision A file with no mismatch under ``+revision=a``.
   * - model check crossed, by hand with the same binary
     - fails, as it must
     - Revision A's file on revision B's model: 208 of 2,010 mismatch.
       Revision B's vectors with ``+revision=a``: 216 of 2,020 mismatch.
       The vector script's ``--revision a`` output equals the committed
       file in its first 2,010 lines.
   * - ``make revision-b-bench-rsv_sch SIGNOFF_JOBS=2`` (``bench-rsv_sch``)
     - pass
     - lock, design (14 of 14) and bench (15 of 15).
       ``bench_sectors_per_cycle_4x`` 1.0000, ``bench_sectors_per_cycle_8x``
       0.5006, ``bench_cycles`` 6,450, ``bench_closest_channel_gap`` 4,
       ``bench_alpha_halves_4x`` 465, ``bench_alpha_halves_8x`` 493.
   * - ``make revision-b-bench-rsv_slc SIGNOFF_JOBS=2`` (``bench-rsv_slc``)
     - pass
     - The same items and figures, with the bench tested through the four
       slices.
   * - ``make revision-b-bench-rsv_top SIGNOFF_JOBS=2`` (``bench-rsv_top``)
     - pass
     - The same items and figures.
   * - ``signoff run signoff/rsv_top_b.toml --only lock,design,bench,goals
       -j 2`` (``bench-rsv_top-goals``)
     - fail, as expected
     - Goals 6 of 8. Both throughput goals and the three revision B goals
       pass. ``die_area_um2`` and ``die_aspect`` have no figure without the
       layout.
   * - ``signoff run signoff/LEVEL_b.toml --only bench,goals -j 2`` at
       ``rsv_sch`` and ``rsv_slc`` (``goals-LEVEL``)
     - pass
     - ``bench_closest_channel_gap`` 4 (at least 4, at most 4) at SCH, both
       alpha counts at least 1 at the slice.
   * - ``make revision-b-reject-a`` (``bench_on_revision_a``)
     - pass
     - Revision B's bench on the frozen RTL fails all twelve runs.
       ``spacing`` reports writes on channel 0 at cycles 158 and 161, and
       ``alpha`` reports sector 028800011 bytes 0 to 3 as 66b8ee0a where
       a6b8ee0a is expected. The other ten fail on the spacing rule. With ``+revision=a`` all twelve
       pass, the three ``spacing`` jobs write a channel 3 cycles apart, and
       ``workload`` gives 1.0000 and 0.5006.
   * - the same script on revision B's RTL (``bench_on_revision_b``)
     - fails, as it must
     - Eight misses. Revision B's rules pass all twelve runs. With
       ``+revision=a``, ``spacing`` finds the closest writes 4 cycles apart
       (expected 3), and ``alpha``, ``matrix``, ``backpressure``, ``queue``
       and ``reset`` fail on RGB10A2 alpha data.
   * - ``signoff run signoff/LEVEL.toml --only lock,design,bench -j 2``,
       the revision A bench of CI on the frozen files
       (``revision_a_bench-LEVEL``)
     - pass
     - lock (2 of 2), design (14 of 14) and bench (13 of 13) at
       ``rsv_sch``, ``rsv_slc`` and ``rsv_top``. ``bench_sectors_per_cycle_4x``
       1.0000, ``bench_sectors_per_cycle_8x`` 0.5006.
   * - ``scripts/fourstate/fourstate.sh build/revision_b/rtl``
       (``fourstate``)
     - pass
     - 63 control outputs known in all 400 cycles from the first reset edge,
       after resets of 4 and 1 cycles.

No bench run failed on revision B's sources. The one failing check is the
top's goals in the run that includes them, because the outline goals need
the layout.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The draws come from the patched sources, so their numbers are not those of
revision A. Each figure is from ``make revision-b-mutants-LEVEL`` or
``make revision-b-coverage-LEVEL`` with ``SIGNOFF_JOBS=2``, output in
``mutants-LEVEL`` and ``coverage-LEVEL``. The bars are those of revision A,
26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 26 18

   * - Level
     - All modules
     - Control logic
     - Survivors
     - Wall time
   * - ``rsv_sch_b``
     - 27 of 30
     - 19 of 20
     - 0, 3, 29, 95
     - 324 s
   * - ``rsv_slc_b``
     - 26 of 30
     - 17 of 20
     - 0, 5, 19, 25, 91, 102, 108
     - 358 s
   * - ``rsv_top_b``
     - 30 of 30
     - 19 of 20
     - 92
     - 758 s

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Coverage
     - Lines
     - Branches
     - Wall time
   * - ``rsv_sch_b``
     - 100% (540)
     - 100% (177)
     - 100 s
   * - ``rsv_slc_b``
     - 100% (407)
     - 100% (109)
     - 113 s
   * - ``rsv_top_b``
     - 100% (1,138)
     - 100% (378)
     - 126 s

Slice mutant 3 inverts the word compare that sets a half-word flag of the
even bank. Revision A's bank reuse pair only delays a beat of the odd bank,
so the job with the late beat of pixel (19, 4) was added to ``regions``.
The mutant now fails there with
``sector 003a80012 bytes 12 to 15 are ffffffff, expected 7a97759c``.

Five slice survivors are revision A's survivors in a new draw, with the
reasons given in the section on slice survivors: 0 (revision A's 0), 19 (17),
5 (6), 25 (25) and 108 (107). Mutant 102 acts on the one load of the even
bank's ready signal that chooses between the banks, so the drain takes the
odd bank first, as revision A's mutant 101 does. Mutant 91 writes the
region count into the even bank's descriptor slot at the tail in every
cycle. That slot is free unless four regions of one parity wait in the bank,
and we did not work out whether any input can fill the queue.

The top's draw has revision A's control mutants 92 and 93 at the same
numbers (``signoff run signoff/rsv_top_b.toml --only mutants -j 3`` on the
RTL of 7266947 with the patches of revision B, before the case below). Mutant 92 is the lost reset of
``fill_valid`` in slice 2's drain (``rsv_slc_drain.sv``, line 103). The
patches change neither the drain, the read-ahead slots, SCH's candidate
table reset nor the reset stages, so the reasons in the section on
top-level survivors hold as they stand. It survives and is listed under Not
covered. Mutant 93 is the stuck fill condition of ``entry_region[13]``, at
line 94 of the patched pick. Before the case at the end of ``credits`` was
added, revision B's ``reset`` caught it, which revision A's does not. We
did not look into which state of ``reset`` shows it there.

Revision B's bench takes the new case from revision A's through its patch,
so it runs there too. The bench built on revision B's RTL with mutant 93
applied by hand, and the RTL's assertions left out, fails ``credits`` with
``no end after 3000 cycles`` at cycle 6922, and the unchanged RTL passes.
With this bench, ``signoff run signoff/rsv_top_b.toml --only mutants -j 2``
catches mutant 93 in ``credits`` with the same line. The draw gives 30 of
30 over all modules and 19 of 20 in control logic, and 92 is the one
survivor (677 s).

The SCH survivors were not analysed in full. Mutant 0 sticks bit 5 of the
first region column, which is bit 10 of the rectangle's left edge, and no
job starts at 1,024 pixels or more, so this is a gap of the bench in both
revisions. Mutants 3 and 29 change which candidates count as ahead of one
another in the rotating pick. Mutant 95 makes the admission of a region
whose number is 4 to 7 modulo 8 look at the table entry of the region four
before it. We did not show whether any run at the pins could see these
three.

Partitions after the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both partitions were respun on their revision A databases (``respin-slc-7``
and ``respin-sch-4``) and run through sign-off with every check, the
``[frozen]`` comparison with revision A, equivalence with the resynthesized
patched RTL, gate-level simulation, timing, power, IR drop, DRC and LVS
among them (run record *Revision B respin of the slice and SCH*). Both read SIGNOFF PASS in the
runs that recorded their figures (``signoff-slc-b-2``, ``signoff-sch-b-2``).
The scan shift passes through revision B's chains of both, and the XOR of
every layer through M1 against revision A is empty.

Not run
~~~~~~~

The top's revision B was run through sign-off on ``route-top-7``
(``signoff-top-b-2``) and on ``route-top-10`` (``signoff-top-b-3``,
run record *Revision B respin of the slice and SCH*). The second read SIGNOFF OPEN: the frozen
comparison with revision A and the levels check pass, and the misses of
revision A's top stay open (setup -0.1 ps, hold -9.3 ps on the landed bits
into the slices, slew on 13 scan-enable pins). Its flat timing and its
scan shift were not run. The lock check of the
revision B configurations compares the locked files only, because no locked
limits file carries their names, so their include of the locked limits is
seen in the files themselves and not checked by sign-off.
