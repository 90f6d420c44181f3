First synthesis and the input-queue depth
=========================================

The first Yosys mapping of each level (``synth -flatten``, ABC at 943 ps
against the LVT slow-corner Liberty, macros and partitions as black boxes)
gave 28,093 cells for one slice, 18,162 for SCH and 12,965 for the top's own
logic. Four slices, SCH and the top come to 143,499 cells, against the
requirements' estimate of about 113,000.

The slice is the difference. At ``IQ_DEPTH`` 4 it holds 8,449 flops, of which
the four lanes take 4,320, and sixteen FP16 adders. The slice was mapped at
every allowed depth:

.. list-table::
   :header-rows: 1

   * - ``IQ_DEPTH``
     - 3
     - 4
     - 5
     - 6
   * - slice cells
     - 26,406
     - 28,093
     - 30,032
     - 31,788
   * - total with four slices
     - 136,751
     - 143,499
     - 151,255
     - 158,279

Depth 3 is nearest the estimate, so the testbench's workload was run with it
in a scratch copy of the package. It gave 0.8416 sectors per cycle at 4
samples and 0.4854 at 8 samples, under both limits (0.98 and 0.49). A probe
showed each port's credit grant waiting for lane room in about 300 of 1,900
cycles: a port's beats reach one lane in pairs, and a lane entry is busy for
about five cycles from pop to the next write, which three entries do not
cover. The depth stays at 4, where the same workload gives 1.0000 and
0.5006, and the design is recorded as about 30,000 cells over the estimate.
Nothing was cut or added to move the count.
