Sign-off of the decoder partition
=================================

The whole sign-off run of hawfinch_decoder (``signoff run
signoff/hawfinch_decoder.toml -j 8 --record``) on the routed partition ended
in **SIGNOFF PASS**, 27 checks passed and none open. Its figures were written
to ``runs/signoff.csv``.

Two earlier runs on the same layout had failed two checks:

- gatesim failed every run from the random starts of seeds 1 and 3
  (``BENCH FAIL: spi_miso not 0 in a write frame``). The SPI frame logic's
  asynchronous reset (rst_n low or spi_cs_n high) was already low at time
  zero, so the simulation never applied it, and the first frame shifted out
  the random state. The testbench now starts with spi_cs_n low and raises it
  as rst_n falls, which gives the reset its edge (commit 6f522f6). The RTL
  did not change.
- rtl failed with 1,389 of 4,464 registers whose next state differed, all
  downstream of 1,256 registers of the solver and the search that had no
  partner by name (``u_key_equation.auxiliary_q[10][0]`` in the netlist
  against a flat bit index in the RTL reader). Both modules are listed under
  ``[[retimed]]`` in the partition's configuration, with the project's
  equivalence run (``make equiv``, registers paired freely) as the proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - 1.857 / 4.121 / 5.074 ns
   * - Hold slack, worst (fast corner)
     - 0.086 ns
   * - Clock latency, skew, clock-pin slew
     - 1.236 ns, 0.152 ns, 53 ps
   * - Power at the workload, IR drop
     - 10.81 mW, 0.65 mV (0.054%, limit 1%)
   * - Cells placed, cell area, die
     - 33,999, 621,664 um², 997.4 x 997.9 um
   * - DRC, router violations, LVS
     - 0, 0, pass
   * - Coverage, mutants
     - 99.5% lines, 98.2% branches, 27 of 30 and 17 of 20

What the run left out: the partition is timed alone with its own port
budgets, so paths that cross its edge are judged by the chip's run and by
the flat timing script, not here. The IR figure feeds the partition over
its own TopMetal1 pins and does not include the chip's share of the drop.
