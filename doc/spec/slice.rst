Slice
-----

The slice takes the return beats addressed to it, resolves one beat per cycle
into a 64-bit bank word, and keeps the words in its reorder bank until whole
sectors can be read out. Ready sectors are read ahead into four slots, and SCH
picks from those slots. Four slices together carry the engine's full rate of
one sector per cycle at four samples, so every stage of the slice is built to
take one beat in every cycle without a bubble.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Unit
     - Module
     - Contents
   * - input queue
     - ``rsv_slc_lane`` (x4)
     - one lane per L2 port, ``IQ_DEPTH`` entries of 269 bits each
   * - lane arbiter
     - ``rsv_slc_arbiter``
     - round-robin pick among eligible lane heads, issue register
   * - resolve
     - ``rsv_slc_resolve``, ``rsv_slc_unorm``, ``rsv_slc_fp_channel`` (x4),
       ``rsv_fp16_add`` (x16), ``rsv_fp16_round`` (x4)
     - UNORM averages, RGBA16F adder trees, write register
   * - reorder bank
     - ``rsv_slc_bank`` (x2)
     - one ``rsv_bank_ram`` each, region descriptors, half-word flags
   * - drain
     - ``rsv_slc_drain``
     - read sequencer for both banks, read data register
   * - read-ahead buffer
     - ``rsv_slc_readahead``
     - four sector slots, candidate announcement, sector output

An entry holds the 256 data bits of a beat and tag bits 14 to 2 (region,
part and bank word). The slice bits of the tag are not stored, because the
top has already decoded them into ``ret_valid``.

Pipeline
~~~~~~~~

The table follows one beat through the slice when nothing waits. Cycle 0 is
the cycle in which ``ret_valid[n]`` is high, and "edge k" ends cycle k - 1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - What happens
   * - 0
     - the beat is on the port and is written into lane ``n`` at edge 1
   * - 1
     - the beat is at the head, its region is current, and the arbiter grants
       and pops it
   * - 2
     - ``lane_free[n]`` is high, and the entry is read into the issue register
   * - 3
     - the first resolve stage works on the beat
   * - 4
     - UNORM: the group sums are registered and the word is formed
   * - 5
     - UNORM: the write register drives the bank, which is written at edge 6
   * - 10
     - RGBA16F at four samples: the write register drives the bank
   * - 13
     - RGBA16F at eight samples: the write register drives the bank for part 1

If the beat completes a sector, the drain can take the sector in the cycle
after the bank write, and ``cand_valid`` is high in the cycle after that.
For a UNORM beat at cycle 0 that is cycle 7. The sector's four words land in
the read-ahead slot at edges 10 to 13. A pick in cycle ``p`` is registered
at edge ``p + 1``, the drain can take a new sector for the slot in cycle
``p + 1``, and ``sec_valid`` and ``sec_data`` are driven from flops in cycle ``p + 2``.

Input queue
~~~~~~~~~~~

Each lane is a register file of ``IQ_DEPTH`` entries with one-hot head and
tail pointers and an occupancy count. A beat is written into the entry at the
tail whenever ``ret_valid[n]`` is high, so a lane can take a beat in every
cycle. The lane never refuses a beat. The top grants L2 return credits only
against free entries, and a beat that arrives at a full lane is a protocol
error that an assertion reports.

Every entry has its own clock gate, enabled only by a write to that entry, as
in "The Benefits of Using Clock Gating in the Design of Networks-on-Chip",
Section V. The return data goes straight to the D pins of every entry of the
lane, so a port input passes through no logic before its first flop.

Each pop gives one ``lane_free[n]`` pulse, registered, in the cycle after the
pop. ``IQ_DEPTH`` is 4 by default, and the lane works for any depth from 3 to
6.

Lane arbiter
~~~~~~~~~~~~

A lane is eligible when its head beat's region number (tag bits 14 to 10)
equals the current region of the bank of that parity and that bank has a
descriptor. Among eligible lanes the arbiter grants one per cycle, round
robin, starting after the lane granted last. The grant pops the lane in the
same cycle, so the lane's next beat can be granted in the next cycle.

The arbiter registers the grant together with the lane's head pointer, and
reads the chosen entry into the issue register in the following cycle with
one AND-OR over all entries of all lanes. This keeps the round-robin decision
and the 269-bit read in separate cycles. The popped entry cannot be
overwritten before that read, because a new beat can be written into it at the
end of the read cycle at the earliest.

At eight samples RGBA16F the two beats of a pixel, part 0 and then part 1,
are consecutive in one lane. A lane is then eligible only when it holds at
least two beats, and after granting part 0 the arbiter grants the same lane
again in the next cycle without looking at the others. Part 1 therefore
reaches the resolve exactly one cycle after part 0, which the adder tree
relies on, and no cycle is lost waiting for it.

Resolve
~~~~~~~

The resolve takes one beat per cycle from the issue register. The job's
format and sample count are registered once at the slice's inputs and are
constant while a job runs. The pipeline has a different length for UNORM and
RGBA16F, and the write stage takes its word and tag fields from the matching
stage. Jobs never overlap inside a slice, so words of the two lengths never
meet at the write.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Format and samples
     - Registers from issue to write
     - Write
   * - RGBA8 or RGB10A2, 4 samples
     - 2
     - whole word, two pixels
   * - RGBA8 or RGB10A2, 8 samples
     - 2
     - half ``part`` of the word, one pixel
   * - RGBA16F, 4 samples
     - 7
     - whole word
   * - RGBA16F, 8 samples
     - 10 (after part 1)
     - whole word, part 0 writes nothing

UNORM
^^^^^

The beat's eight 32-bit samples are summed per channel in two groups of four.
At four samples the groups are the two pixels of the beat. At eight samples
they are the two halves of one pixel and are added once more. Each average is
the sum shifted right by 2 or 3, which truncates as the interface
specification requires. The result is written into both halves of the word
at eight samples, with only half ``part`` enabled.

The 2-bit alpha of RGB10A2 is computed in an always block of its own from the
channel 3 sums. A planned metal-only change makes it round half up, and it
must stay local to that block.

RGBA16F
^^^^^^^

Each channel has its own tree of ``rsv_fp16_add`` adders in the order that
the interface specification fixes: samples 0 + 1 and 2 + 3, then their sum.
At eight samples the sum of part 0 is held for one cycle and added to the sum
of part 1.

Inside the tree a value has an 11-bit significand with the hidden bit, an
8-bit exponent, a sign, and flags for NaN and infinity. The exponent is the
binary16 field plus 64, so a binary16 subnormal enters as exponent 65 with a
leading zero, and a zero has exponent 0 so that it sorts below every other
value. Partial sums lie between 2^-24 and 8 x 65504, well inside the 8-bit
range, so they never overflow or become subnormal.

An adder takes three cycles. The first orders the operands by magnitude and
forms the exponent difference. The second aligns the smaller operand with
guard, round and sticky bits and adds or subtracts, with the sticky bit
applied after the carry chain. The third normalizes by the leading-zero count
and rounds to nearest even on 11 bits. A two-stage adder missed 943 ps by
about 180 ps in a trial synthesis of the slice (Yosys and ABC against the
LVT SS libraries, timed by OpenSTA before placement), so the add has a stage
of its own. A subnormal operand only ever meets an operand of the same exponent or
a larger normal one, so the single normalization shift of the far path stays
exact. Special values follow the interface specification. Any NaN, or
+infinity plus -infinity, gives NaN, an infinity otherwise wins with its sign,
an exact cancellation gives +0, and -0 + -0 gives -0.

``rsv_fp16_round`` divides the sum by 4 or 8 by lowering the exponent and
packs binary16. A normal result keeps its 11-bit significand exactly, so only
a subnormal result is rounded, to nearest even, and it can round up into the
smallest normal. NaN gives 0x7E00. An average of binary16 samples never
exceeds 65504, so no overflow to infinity can occur here. A negative sum
whose average is smaller than half the smallest subnormal rounds to -0, as
IEEE 754 gives it.

For example, four samples of 20000.0 (0x4CE2) sum to 80000 with exponent
16 + 79, which the division brings back to 20000.0. Samples 1.0, 1.0, 1.0 and
2^-11 give 0.75 (0x3A00), because 1.0 + 2^-11 is a tie that rounds to the
even value 1.0 and the sum is exactly 3.0.

Write stage
^^^^^^^^^^^

The write register holds the word, its bank word address (tag bits 8 to 2),
its half mask and its region number. The region's bit 0 selects the bank.
The half mask is both halves except for RGBA8 and RGB10A2 at eight samples,
where it is half ``part``.

Reorder bank
~~~~~~~~~~~~

Each bank is one ``rsv_bank_ram`` (128 words of 64 bits, one read and one
write port) and serves the regions of one parity. A bank keeps a queue of up
to four region descriptors (region number and sector count). Eight regions in
flight are four of each parity. The head of the queue is the bank's current
region, and a beat is written only when its region equals it.

The completion state is one flag for each 32-bit half of each word, 256 flags
a bank. A write sets the flags of its halves, and a sector is ready when all
eight of its flags are set. The drain takes the lowest-numbered ready sector
of a bank and clears its flags in the same cycle, so the flags are all clear
again when the bank moves to its next region.

The bank counts the sectors drained from its current region. When the count
equals the descriptor's count and the drain is not reading from the bank, the
bank moves to the next descriptor. A descriptor with a count of 0 is passed
over in one cycle. A beat of the next region of that parity can be granted
from the cycle after the move, and its write reaches the macro at least six
cycles after the last read of the old region, so the new data never meets a
read of the old.

Drain
~~~~~

The drain reads one word per cycle from one bank. It takes a sector only with
a read-ahead slot reserved for it, the lowest free one. When both banks have
ready sectors it prefers the older region, which is the bank whose region
number is behind the other's by less than 16 modulo 32. A sector's four words
are read in order of ``w`` in four cycles, and the next sector is chosen in
the cycle of the last read, so the read port does not idle while a ready
sector and a free slot exist. This gives one sector every four cycles, the
slice's share of the engine's rate at four samples.

The macro's read data appears 218 ps after the read edge, so it is
registered before it is written into the slot. A word read in cycle ``c``
is written into the slot at edge ``c + 3``. The region and sector numbers go
to the read-ahead buffer with the reservation, and the slot does not store
them.

Read-ahead buffer
~~~~~~~~~~~~~~~~~

The buffer has four slots of 256 bits. Each 64-bit word of each slot has its
own clock gate, because the drain writes one word per cycle, and the sector
output register has one more. A slot is reserved when the drain takes a
sector for it, and the same edge loads ``cand_valid``, high for one cycle,
with the slot, region number and sector number on ``cand_slot``,
``cand_seq`` and ``cand_sector``. The slot is full when its last word is
written.

We announce the slot at the reservation, before its data has arrived,
because the drain never stalls once it has taken a sector. With the reservation at edge ``r``, the
words are written at edges ``r + 3`` to ``r + 6``. SCH needs five cycles
from the announcement to its pick (see the scheduler's cycle counts). The
earliest pick is loaded at edge ``r + 5`` and registered here at edge
``r + 6``, so the copy to ``sec_data`` happens at edge ``r + 7``, one edge
after the last word.

SCH answers with ``pick_valid`` and ``pick_slot``. The pick is registered,
and the slot's data is driven onto ``sec_data`` from flops in the next cycle
with ``sec_valid``. The slot counts as free from the cycle in which the pick
is registered, so the drain can reserve it while its data is being copied
out. The next sector's first word reaches the slot three edges after the
copy.
Word ``w`` of the sector is in bits ``64w + 63`` to ``64w``.

A slot therefore turns over in seven cycles plus its wait for a pick. At the
full rate a slice reserves a slot every four cycles, so each of the four
slots comes round every sixteen cycles and can wait up to nine cycles in
SCH's table. Those waiting candidates let SCH step over channel conflicts.
Announcing a slot only after its last word, and freeing it only after the
copy, made the turnover fourteen cycles. SCH then saw about two candidates
on average and lost about 4% of the write rate to channel conflicts.

Reset, clock gating and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` comes from the top's ``rst_unit_q`` stage and is registered once
more as ``rst_local_q``. Every control register is reset from
``rst_local_q``: lane pointers and counts, arbiter state, valid bits of the
resolve and drain pipelines, descriptor queues, drained counts, half-word
flags, slot state and the registered outputs. Data registers have no reset.
Every one of them is either loaded before use or qualified by a valid bit
that is reset, so the slice behaves from any power-up state once reset has
acted.

There are 34 clock gates at the default depth: one per lane entry, the issue
register, the 16 words of the read-ahead slots and the sector output. Their
test enable is ``scan_en``, so every gate is open in scan shift.
``scan_out`` is tied low in the RTL, and the chains are inserted by the flow.

Assertions
~~~~~~~~~~

The RTL carries these checks, each disabled while ``rst_local_q`` is low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Fails when
   * - ``lane_overflow``
     - a beat arrives at a full lane
   * - ``lane_underflow``
     - an empty lane is popped
   * - ``pair_starts_with_part0``
     - at eight samples RGBA16F, the issued beats do not alternate part 0 and
       part 1
   * - ``descriptor_overflow``
     - a fifth descriptor of one parity arrives
   * - ``write_outside_region``
     - a word is written to a bank whose current region is another one
   * - ``half_written_twice``
     - a half-word is written twice in one region
   * - ``drain_past_count``
     - a bank drains more sectors than its descriptor's count
   * - ``pick_of_empty_slot``
     - SCH picks a slot that is not full
   * - ``reserve_of_busy_slot``
     - the drain reserves a slot that is busy and whose pick has not been
       registered
   * - ``fill_of_full_slot``
     - the drain writes a word into a slot that is still full

Sizes
~~~~~

The register count follows from the structure. At the default depth the
lanes hold 4 x 4 x 269 = 4,304 bits, the read-ahead slots 1,024, the sector
output 256 and the half-word flags 512. The sixteen adders hold 90 bits
each across their three stages.

The counts below are from synthesis of ``rsv_slc`` alone with Yosys
(``synth -flatten``) and ABC with buffering at a 943 ps target, against the
ASAP7 LVT SS libraries, with the two macros as black boxes and left out of
the counts. They come before scan insertion, placement and repair, so they are
estimates for sizing only. Each step of ``IQ_DEPTH`` adds 1,088 flip-flops
(four entries of 269 bits, pointers and select), four clock gates and the
wider read AND-OR, about 1,800 cells. At the default depth the slice is about
40% above the plan's 20,000 instances. Of its 8,449 flip-flops the sixteen
adders hold 1,440.

The same netlist at depth 4 was timed with OpenSTA at 943 ps with 28 ps of
setup uncertainty, ideal clocks and no wire load, with the job format held
constant. It met timing with the format set to RGBA16F at eight samples and to
RGB10A2 at four samples. Flip-flop outputs with hundreds of loads
(``wr_half``, the lane select, the job format) are not buffered by ABC, so
this check leaves their repair to the flow.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``IQ_DEPTH``
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um\ :sup:`2`)
   * - 3
     - 26,406
     - 7,357
     - 30
     - 4,501
   * - 4
     - 28,093
     - 8,449
     - 34
     - 4,978
   * - 5
     - 30,032
     - 9,537
     - 38
     - 5,469
   * - 6
     - 31,788
     - 10,625
     - 42
     - 5,966
