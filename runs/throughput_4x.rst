Read-ahead slot turnover and the 4-sample write rate
=====================================================

The first full testbench run printed::

    FIGURE sectors_per_cycle_4x 0.9606
    FIGURE sectors_per_cycle_8x 0.5006

against the specification's limits of 0.98 and 0.49.

A per-cycle probe of a scratch copy over the steady-state window (cycles 300
to 2,200) found no bubble in the reads, the credits or the lanes. Every port
carried 0.94 requests and 0.99 credits per cycle. The pick was idle in 75
cycles: in 66 its one or two candidates were all on blocked channels, and in
9 there was none. Every slice's drain waited for a free read-ahead slot in 63
to 90 cycles.

The cause was the slot turnover. A slot was freed one edge after its pick
was registered and announced only after its fourth word was written, so from
a pick at edge ``p`` the next sector in that slot could be picked at
``p + 14`` at the earliest. Each slice needs a slot every 4 cycles, so four
slots allow 16, and the scheduler's table averaged 2.23 candidates.

The slot now counts as free in the cycle its pick is registered, and the
candidate is announced when the drain reserves the slot. Its last word is in
place before the earliest pick that SCH's five-cycle path allows. Turnover
is seven cycles plus the wait for a pick.

.. list-table::
   :header-rows: 1

   * - Workload
     - 4 samples
     - 8 samples
   * - before
     - 0.9606
     - 0.5006
   * - after
     - 1.0000
     - 0.5006

Not run with this change: synthesis and placement of the changed slice
(about 20 flops fewer).
