Latency and throughput
======================

The specification bounds three figures of the decoding schedule: the correction loop (7 cycles or fewer in
each pass direction), the turnaround from the last symbol of a block in to its last word out (20,700 core
cycles, the arrival time of the next block), and the length of a pass in which half the codewords need
correction (about 2,160 cycles). This record gives each one on the RTL and, where the sign-off command's
gate-level runs measure it, on the netlists, with the workload's power.

Runs
----

- release-4: ``make signoff`` from a clean checkout of 7ea54df. The bench check of each level runs the eleven
  testbench runs on the RTL. The gatesim check of the partition runs them with the partition's synthesized and
  final netlists inside the chip's RTL, and that of the chip with the chip's netlists and the partition's RTL,
  each from three random start states and from all ones. The workload run prints its figures in each.
- ``make loop-latency`` at 14940f1 (``tests/loop_latency_tb.sv``), which runs the basic case and times every
  correction from the port-A read of a bank to the port-B write of the same word. It first runs with a limit
  of 2 cycles, which must fail, and then with the limit of 7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - RTL
     - Netlists
     - Run
   * - Correction loop, row passes
     - 7 cycles
     - 3
     - not measured
     - loop-latency at 14940f1
   * - Correction loop, column passes
     - 7 cycles
     - 3
     - not measured
     - loop-latency at 14940f1
   * - Turnaround, worst block of the workload
     - 20,700 cycles
     - 20,150
     - 20,150 in all 16 gate-level workload runs
     - release-4, bench and gatesim
   * - Turnaround, best block of the workload
     - none
     - 11,194
     - not printed by the gate-level runs
     - release-4, bench
   * - Longest pass of the workload
     - about 2,160 cycles
     - 2,205
     - 2,205 in all 16 gate-level workload runs
     - release-4, bench and gatesim
   * - Shortest pass of the workload
     - none
     - 2,134
     - not printed by the gate-level runs
     - release-4, bench
   * - Workload power of the chip, typical corner
     - none
     - 67.71 mW
     - from the final netlist with its parasitics
     - release-4, chip power check
   * - Workload power of the partition, typical corner
     - none
     - 11.12 mW
     - from the final netlist with its parasitics
     - release-4, partition power check

The gate-level workload runs print the same figures as the RTL, because the netlists are cycle-equal to the
RTL and the runs apply the same stimulus. The loop-latency testbench is not among the sign-off command's runs,
so the loop is measured on the RTL only. The loop is fixed at 3 cycles by the bank stations' registers
(Hawfinch-ECC specification, section Bank stations and the correction loop), which the equivalence checks hold
in the netlists.

Lines from the runs::

   gatesim/final/run.test=workload.seed1.log:FIGURE turnaround_cycles 20150
   gatesim/final/run.test=workload.seed1.log:FIGURE pass_cycles 2205
   power: 67.71 mW on the run test=workload, mode func, corner typ_1p20V_25C
   loop latency: 145 correction writes in row passes, 25 in column passes
   FIGURE loop_cycles_row 3
   FIGURE loop_cycles_column 3

Power
-----

The chip's 67.71 mW divides into 33.39 mW in the pads, 14.22 mW in the SRAMs, 6.06 mW in the clock network and
the rest in the core's logic, the partition counted with its own run's 11.12 mW. The activity comes from the
workload run without cell delays, so glitch power is left out, as the power check notes.
