Slice sign-off
==============

The routed slice of ``route-slc-3`` was run through ``signoff`` in full, both
modes, with its views rewritten from the final database (one openroad
session a corner).

The first run (``signoff-slc-1``, 4 threads, 36 minutes) passed 26 checks
and failed one::

    FAIL  structure    5 of 6 items passed, 67 s
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": ret_tag[0], ret_tag[15], ret_tag[16], ret_tag[17], ret_tag[1] and 7 more

Each port's 16-bit tag reaches every slice whole. The slice stores tag bits
14 to 2 only. Bits 1 and 0 name the slice, which the top has already turned
into ``ret_valid``, and bit 15 is a spare that SCH always sends as zero. The
twelve inputs are now listed under ``[[allow]]`` in the slice's sign-off
configuration with that reason, and the database is unchanged. The second
run (``signoff-slc-2``) gave::

    SIGNOFF PASS rsv_slc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-slc-2``
   * - setup slack at SS, func
     - +21.5 ps (``ret_valid[1]`` into a lane entry's clock gate)
   * - hold slack at FF, func
     - +3.9 ps
   * - setup slack at SS, shift (10 ns)
     - +2,327 ps
   * - clock latency / skew at SS
     - 291.6 / 62.9 ps
   * - port skew
     - 32.2 ps
   * - IR drop
     - 4.87 mV (0.70%, limit 0.75%)
   * - DRC
     - 0 (13,990 markers in 14 rules that stock blocks break too, not judged)
   * - mutants, all / control
     - 26 of 30 / 17 of 20
   * - coverage, lines / branches
     - 100% / 100%
   * - utilization (sign-off's figure)
     - 57.9%

Hold at FF is 3.9 ps. Flat timing on other designs has read hold inside a
block 4 to 6 ps worse than the block's own run, so the slice may show a few
picoseconds of hold miss in the flat run. The drop of 0.70% is close to the
limit of 0.75%. The deck ran on 36 of the die's 144 windows, as sign-off
chose them. Not judged here: the slice's utilization against the plan's 52%
(``scripts/targets``), which stays a listed miss.
