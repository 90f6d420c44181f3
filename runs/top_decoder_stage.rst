Response stage in the command decoder
=====================================

After the top's clock tree (``cts-top-1``) the only setup misses were on the
command path, from the north input pins through the decoder into its
response queue::

    final |   4 |  477 |  27 |  14 |  46 | +0.0% |  -26.630 | ... | 192 | u_decoder.rsp_tail_q\[40\]$_DFFE_PP_/D
    worst slack max -27.08

The pins arrive 377 ps into the 943 ps cycle, and the decoder then spent
about 13 levels on them. The opcode and register decode gave
``packet_responds``, which decided whether the packet pushed an answer. The
job's answer yielded to that push when one place was left, and the job push
then selected the 64-bit queue inputs and enables of ``rsp_head_q`` and
``rsp_tail_q``. The same job push ended the job, promoted the queued one and
opened the active job's clock gate, so ``u_active_gate.u_icg/ENA`` sat on the
same chain.

Fix
---

We now form a packet's answer in the cycle the packet is taken, as before,
and register it in a one-entry stage (a valid bit and 64 bits). It enters
the queue one cycle later, so the queue control sees only flops and
``taken`` (``cmd_valid`` and ``cmd_ready``). A job's answer yields to any
packet taken in the same cycle, whatever its opcode, because that packet may
need the last place in the next cycle. Shadow-register writes, ``READ``
values, ``STATUS`` and the ``RESOLVE`` enqueue still act at the edge where the
packet is taken.

When a job's answer and a staged answer enter together, the job's goes
first. SCH raises ``job_done`` one cycle after the job's last write, so the
staged packet was taken at the edge of that write or later, and putting the
job first keeps the answers in the order of their causes. A staged answer
also waits while a job's answer that was already waiting cannot enter. The
previous decoder could answer a packet taken one edge after a job's last
write before that job, when one answer was held behind a stalled response
port. A cycle model of the queue control (a scratch script, not kept) found
this within a few hundred random cycles, and ran 4.8 million cycles of the
new control with no order fault and no overflow.

``cmd_ready`` is still a flop ANDed with ``port_enable``. It now counts the
queue, the stage and a waiting job's answer, and is low at two. Two new
assertions check that the queue never takes more than two answers, and that
queue and stage hold at most two, with at most one answer held (a waiting
job's included) while ``cmd_ready`` is high. The interface specification
gives the new timing. An answer can be taken two edges after its packet at
the earliest, one later than before, and back-to-back ``READ`` packets are
taken in two cycles of every three. The testbench's counting of held answers
already treated a formed answer as held, so the testbench is unchanged.

Before and after
----------------

No layout was run. The figures below come from the decoder alone,
synthesized with Yosys and repaired with OpenROAD's ``repair_design`` and
``repair_timing`` without placement (LVT cells at SS, no wires, 28 ps of
uncertainty, 377 ps on ``cmd_*`` and ``rsp_ready``), so they are estimates
for comparison only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Endpoint from the north inputs
     - Before (ps)
     - After (ps)
   * - ``rsp_tail_q``
     - 2.0
     - 69.6
   * - ``rsp_head_q``
     - 9.1
     - 49.2
   * - ``u_active_gate.u_icg/ENA``
     - 82.0
     - 206.2
   * - ``ready_all_q``
     - 20.7
     - 65.5
   * - ``jobs_ended_q``
     - -29.9
     - 31.0
   * - worst of all
     - -29.9
     - 31.0
   * - cells, flops
     - 2,139, 663
     - 2,277, 722

The worst endpoint is now the ended-jobs counter, whose enable is the job
push and still depends on ``cmd_valid``. It has not been seen in a layout
report, and the top's next clock tree will show whether it needs the same
treatment.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``signoff run signoff/rsv_top.toml --only lock,design,bench``
     - PASS, ten runs, 4x 1.0 and 8x 0.5006 sectors a cycle, 6,450 cycles
   * - ``--only coverage``
     - PASS, lines 100% (1,134), branches 100% (378)
   * - ``--only mutants``
     - PASS, 30 of 30 over all modules, 18 of 20 in control logic
   * - ``--only mutants --seed 2``
     - PASS, 27 of 30 over all modules, 20 of 20 in control logic
   * - ``make fourstate``
     - PASS, 63 control outputs known for 400 cycles, resets of 4 and 1
       cycles
   * - ``make fourstate-bad-input``
     - PASS, the check fails on ``rsp_valid`` with the queue count's reset
       removed

The first draw changed with the decoder's text. None of its mutants fell in
the new queue control, and all three in the decoder were caught. A second
draw (seed 2) put seven mutants in the decoder, among them ``job_room``
stuck at 0 and the ``held_next`` compare of ``ready_all_q`` inverted, and
caught all seven. Its three survivors lie in the slices (13, 15 and 30) and
were not diagnosed here. The first draw's two survivors are outside the
decoder as well. Mutant 92 is the drain's fill strobe reset that the
verification document explains under "Top-level survivors". Mutant 93 holds
the fill enable of entry 13 of the write pick at 1 for its region field, so
that field loads every cycle. It was not diagnosed here.

Not run: the layout flow of the top, gate-level runs and every check after
synthesis. The testbench has no directed test of a packet taken one edge
after a job's last write while one answer is held, which the order fault
above needs, so that case rests on the cycle model alone.
