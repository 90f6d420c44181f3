Design review
=============

The architecture plan was reviewed against the requirements before any design
work, by working concrete cases through it. Each row below is a fault that
was shown with a failing case, the fix that went into the plan or the
specification, and the test or run that covers it. Rows 1 to 9 come from the
review of the plan. Rows 10 to 12 come from a second review of the plan and
were settled in the specification before the units that they touch were
written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The channel history moved only when a sector was issued. A job whose
       last two sectors share a channel issues one, the other stays
       ineligible, and the job never ends.
     - high
     - The history shifts every cycle and an idle cycle shifts in an empty
       entry, so same-channel writes are at least three cycles apart and
       always drain.
     - Testbench: a job whose last two sectors share a channel and a job
       whose last row is one channel; the fabric model checks the spacing of
       same-channel writes at the pins.
   * - 2
     - Reset reached the write-credit counters two stages after the pin,
       while the fabric advertises credits from the first cycle after reset.
       Those pulses were lost and a channel could never be written.
       ``cmd_ready`` also stayed high for stages after ``rst_n`` fell.
     - high
     - Port logic is reset from the first reset stage, and port outputs are
       gated with it. The exact cycles are in the interface specification
       (Reset).
     - Testbench: reset in mid-traffic, then a credit pulse and a command in
       the first cycle after reset; checks that every port output is low
       from the edge after reset.
   * - 3
     - FP16 partial sums overflowed: 40000 + 40000 rounds to infinity, so four
       samples of 20000.0 averaged to infinity.
     - high
     - The adders keep an 11-bit significand with round-to-nearest-even on
       every add and a wider exponent. Division by the sample count is exact
       and one final rounding gives binary16.
     - Reference model and testbench: large equal samples, mixed signs,
       subnormal results, NaN and infinities.
   * - 4
     - A rectangle from x = 4 to 11 at 32 bpp linear left sectors with two of
       four words written. They never became ready and the job hung.
     - high
     - Rectangles must be aligned to 8 by 2 pixel blocks (4 by 2 at 64 bpp).
       Other rectangles are rejected and cause no traffic.
     - Testbench: unaligned, empty and off-surface rectangles are rejected
       with no reads or writes; an aligned rectangle covering part of a
       region.
   * - 5
     - Two read-ahead sectors per slice gave the scheduler about one visible
       candidate, and a channel conflict idled a slice's drain, losing about
       3% of the write rate. A picked slot could also be picked again.
     - high
     - Four read-ahead slots per slice, sixteen candidates in the scheduler,
       the picked candidate removed in the same cycle, eligibility by an
       8-bit blocked-channel mask.
     - Testbench workload figure ``sectors_per_cycle_4x``; the fabric model
       checks that no sector is written twice; an RTL assertion on picks.
   * - 6
     - Return credits were reserved against the head of each port's FIFO, so
       each credit waited for the previous beat: one beat per three cycles per
       port.
     - high
     - A credit pointer runs ahead of the head and reserves the lane of the
       request that it credits. The head pops when the beat lands.
     - RTL assertions on lane occupancy and reservations; the workload's
       4-sample figure.
   * - 7
     - Reads of region r + 2 waited for region r's last beat, so two regions
       took the L2 latency plus 140 cycles: 0.75 sectors per cycle at a
       latency of 200.
     - medium
     - Reads of later regions go out as soon as the in-flight limit allows.
       The throughput targets are stated for an L2 latency of up to 96
       cycles, with 128 reads outstanding per port.
     - Testbench workload at 96 cycles of latency, and a longer latency for
       a data check.
   * - 8
     - The return trunk was planned on M7 over the slices, but M7 is vertical
       and cannot turn west to the slices' pins.
     - high
     - A west strip of about 30 um of top area carries the trunk on M3, M5 and
       M7, and the die was re-derived at about 200 by 300 um.
     - Placed top run: global-route overflow of the strip and the pin density
       on each slice's west edge.
   * - 9
     - Cores sized at 52% and 56% on the synthesis netlist reach about 58%
       once scan flops replace plain ones, before tree and repair growth.
     - medium
     - Cores are sized from the scan netlist plus 10% for growth, and
       utilization is measured on the final routed database.
     - Floorplan check in CI on the placed slice; the utilization of each
       routed partition.
   * - 10
     - The 2-bit region number repeats while older reads are in flight. A
       1024 by 2 pixel job has about 8 reads per port per region, so the
       128-read limit allows about 16 regions in flight, and with one port
       stalled a beat of region 4 could be taken as region 0's.
     - high
     - The region number is five bits wide, and the scheduler keeps at most
       eight regions in flight, so a number never repeats while its earlier
       region is still in flight. Each bank accepts only its current region.
     - Testbench: a 1024 by 2 pixel job with port 0 stalled while the other
       ports run.
   * - 11
     - A slice could not tell a sector that the older region does not cover
       from one whose beats are late. Either data was overwritten or the job
       hung.
     - high
     - The scheduler sends each region's covered sector count to every
       slice before its reads. A bank leaves a region when it has drained that
       many sectors, and uncovered sectors never hold it up.
     - Testbench: a job from x = 24 to 95, y = 0 to 1, with one port's returns
       delayed.
   * - 12
     - The end of a job was undefined. A completion response sent when the
       last read is issued, or when the bank drains, lets the host read old
       data, and the next job's configuration could apply to the last beats.
     - high
     - A job ends when its last sector has left the write port. Only then is
       the response sent, the next job made active and its reads started.
     - Testbench: an RGBA8 job with an RGBA16F job queued behind it and write
       credits held back at the end of the first.
