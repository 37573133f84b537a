Testbench, coverage and mutants
===============================

The continuous-integration script (``make ci``) ran on a clean checkout of
commit b1bc22f with an empty HOME. It ended in ``CI PASS`` after 16 minutes
51 seconds. The sign-off command's function checks gave these results:

.. list-table::
   :header-rows: 1

   * - Check
     - hawfinch_chip
     - hawfinch_decoder (tested inside the chip)
   * - bench, ten runs
     - PASS, 22.7 s of RTL simulation
     - PASS
   * - coverage, lines and branches
     - 99.6% and 98.8%
     - 99.5% and 98.2%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 17 of 20

Bench figures
-------------

``tb/run_bench.sh`` prints each run's figures. The design review's runs
measured:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Figures
   * - workload
     - Four blocks back to back at the full line rate, one of them failing
       half its codewords in each of six passes
     - turnaround_cycles 20,150 (limit 20,700), pass_cycles 2,205
   * - burst
     - A burst filling one recorded row group, then two bursts in the
       first and third quarters (design review finding 1 and second
       review case 4)
     - turnaround_cycles 11,194, pass_cycles 2,137 (limit 2,300)
   * - flags
     - Pass 1 fails one row in every four-row group while the next block
       arrives (finding 2)
     - turnaround_cycles 13,322, pass_cycles 2,134
   * - soft_reset
     - Each soft reset alone in mid-block and mid-drain, with an access in
       the first cycle after it (finding 4)
     - BENCH PASS
   * - spi
     - Back-to-back frames with spi_cs_n raised right after the last
       edge, and a first frame right after rst_n (finding 5)
     - BENCH PASS
   * - host
     - Random host_ready, the transfer rule and a block dropped for want of
       a buffer (second review case 1)
     - BENCH PASS
   * - failure
     - Rows 0 to 16 destroyed give result FAILED (second review case 2)
     - BENCH PASS
   * - blocks
     - A block cut by a new block start, and stray symbols (second review
       case 5)
     - BENCH PASS

The loop latency test measured 3 cycles in row passes (145 corrections) and
3 in column passes (25 corrections), and the four-state check found no
unknown control output in 5,414 checks after reset.

At CHIEN_POSITIONS 2 the workload dropped a block and the burst run's pass
grew to 3,124 cycles (``chien_positions.rst``).

Not run
-------

The testbench has not yet run on the synthesized or final netlists (the
sign-off command's gatesim check), and the shift-mode figures of the sign-off
timing are not yet available.
