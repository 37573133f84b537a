Release 1.0 sign-off run
========================

Run release-3 rebuilt both levels from a clean checkout of 548fb0c and signed them off in one pass. It ran in
``/work/release-rc1``, a fresh clone of the project beside its working folder, with the build folder linked to
an empty folder, an empty HOME and only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set::

   make signoff THREADS=8 CPUS=7-14 && make handoff THREADS=8 CPUS=7-14

It started at 22:06 and ended at 23:12 (66 minutes): 9 minutes of synthesis, layout, fill and streaming of
both levels, 16 minutes of the partition's sign-off, 35 minutes of the chip's, whose DRC check was the longest
at 35 minutes, 6 minutes of the project's scripts and 1 of the hand-off.

Verdicts
--------

::

   SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS hawfinch_chip: 31 passed; not applicable: frozen, rebuilt, faults
   clock: pass slow insertion: 2.713 ns from the pad over 9171 sinks, limit 3.5 ns
   clock: pass slow skew: 0.216 ns, limit 0.6 ns
   test: the clock report failed on the late partition feed as it must
   check: hawfinch_decoder: 6 checks, 0 missed
   check: hawfinch_chip: 14 checks, 0 missed
   equiv: PASS, hawfinch_decoder netlist equals its RTL
   flat timing: PASS in 4 sessions
   scan shift: PASS (chains of 2364 2364 2364 2364 flip-flops)
   handoff: 548fb0c into build/handoff

The lock check passed in both runs, because the clone stands beside the project's working folder, where the
locked limits are found.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip
   * - Worst setup slack, slow corner
     - +1.527 ns (key-equation solver)
     - +0.722 ns (host_data[1] output), +1.292 ns between core_clk registers (flag SRAM read)
   * - Worst hold slack, fast corner
     - +0.093 ns
     - +0.045 ns (func and shift)
   * - Placed cells at the final stage, utilization
     - 34,131, 64.7%
     - 20,415, 58.6%
   * - Workload power, typical corner
     - 11.12 mW
     - 67.71 mW
   * - Static IR drop, worse rail
     - 0.042%
     - 0.473% (VDD)
   * - Clock latency and skew from the sign-off's clocks check
     - 1.236 ns, 0.141 ns
     - 2.803 ns, 1.000 ns (the chip's own registers, all clocks)
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Lines and branches covered
     - 99.5%, 98.2%
     - 99.6%, 98.8%
   * - DRC and LVS
     - 0 and pass
     - 0 and pass

The chip's skew figure of 1.000 ns spans every clock of the chip, core_clk, rc_clk, host_clk and spi_sclk
together. Over the core_clk sinks alone, the project's clock report gives 0.216 ns at the slow corner.

Flat timing across both levels, with each level's SPEF at its own corner (see
``runs/corner-parasitics.rst``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.598
     - +0.235
   * - shift, slow
     - +21.244
     - +0.116
   * - func, fast
     - +3.134
     - +0.054
   * - shift, fast
     - +23.370
     - +0.033

Hand-off
--------

``make handoff`` wrote 23 files into ``build/handoff`` with a manifest of their checksums and sizes: the chip's
GDS with seal ring and fill (135 MB), the partition's filled GDS, each level's LEF, its Liberty at slow, typ
and fast, its routed netlist, its SPEF at slow, typ and fast, the SDC of each mode, and the source commit.

Not done
--------

- The record check compares with ``runs/signoff.csv``, which still holds the figures of the layouts before
  the corner extraction. They lie within its 2% (the chip's cells 20,226 against 20,415), so it passed, and
  the file was not recorded again.
- The loop latency is measured on the RTL only (``runs/latency-throughput.rst``).
- The hand-off SDC files source the sign-off command's SDC helper for the partition's port budgets.
- The partition's and the chip's timing views are written from the func constraints, so they hold no
  test-mode timing.

Open weaknesses
---------------

- Mutants that survive the testbench: chip 15 (``u_scan_sequencer.beat`` never reset), 24 (test_mode stuck at
  0 at the decoder reset synchronizer's bypass mux) and 96 (``finish_decoding`` inverted in the logic of
  ``stored_corrected``); partition 7 (burst status never reset), 13 (a slot target bit), 28 (a decided bit),
  99 and 101 (the search's output_free and bank enable) and 103 (the flag update's all_written). The mutant
  checks pass on count.
- The partition's rtl check leaves 42 registers of Chien positions 1 to 3 undecided in its proof. The
  equivalence run proves the placed netlist equal to the RTL.
- The macro channels are 142.9 um, wider than the plan's 80 to 100 um, because narrower ones would inset the
  ring.
- Two SRAMs hang on ungated clock leaves 176 and 274 um from their clock pins (``runs/chip-clock-tree.rst``).
- About 2,170 tie cells hold the SRAMs' unused inputs, which the specification's size section counts.
