Search positions per cycle
==========================

The specification plans CHIEN_POSITIONS at 4 and accepts 2 to 6, and asks
for the value whose design comes nearest to 32,000 cells as placed. The
partition was synthesized at 2, 4 and 6 with ``make decoder-sizes`` (the
RTL's default of 4 untouched, the value passed to synthesis only), on the RTL
of commit c9b426a.

.. list-table::
   :header-rows: 1

   * - CHIEN_POSITIONS
     - Partition cells (registers), synthesized
     - Partition area, um²
     - Whole chip, synthesized
   * - 2
     - 27,032 (5,049)
     - 475,183
     - about 41,000
   * - 4
     - 29,149 (5,085)
     - 503,326
     - about 43,100
   * - 6
     - 31,398 (5,121)
     - 530,903
     - about 45,300

The chip level outside the partition synthesizes to about 13,950 cells
(pads and macros not counted), so every value lies well above 32,000, and
the step from one value to the next is only about 2,200 cells. As placed,
at 4, the partition has 32,288 cells and the chip level 18,013 (runs
decoder-place-3 and chip-place-10 in ``runs.csv``).

By cell count alone, 2 would be chosen. It was tried in the chip testbench
on a scratch copy of the RTL with the default set to 2:

.. list-table::
   :header-rows: 1

   * - Run
     - CHIEN_POSITIONS 4
     - CHIEN_POSITIONS 2
   * - workload
     - BENCH PASS, turnaround_cycles 20,150
     - BENCH FAIL: a block dropped for want of a free buffer (STATUS 0011)
   * - burst, pass length
     - 2,137 cycles
     - 3,124 cycles against the 2,300 limit (BENCH FAIL)

At 2 positions the search keeps pace only while a quarter of a pass's
codewords need correction, and the workload that the specification sets
(one block whose six passes each need half of their codewords corrected)
then overruns the 20,700-cycle turnaround limit and drops the next block.
Since no limit of the specification is relaxed, CHIEN_POSITIONS stays at 4.
The size above the 32,000-cell estimate is an open item in
``signoff/pending``: the estimate of 23,000 cells for the partition did not
foresee the 16-slot correction banks of the search (about 11,650 cells at 4
positions) and the four-entry result queue (about 530 cells an entry).
