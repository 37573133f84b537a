Release 1.0 sign-off run
========================

Run release-4 rebuilt both levels from a clean checkout of 7ea54df and signed them off in one pass. It ran in a
fresh clone of the project beside its working folder, with the clone's build/ linked to an empty folder, an empty HOME and only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set::

   make signoff THREADS=8 CPUS=7-14 && make handoff check-pad-list THREADS=8 CPUS=7-14

It started at 23:56 and ended at 01:00 (64 minutes). Synthesis, layout, fill and streaming of both levels
took 9 minutes, the partition's sign-off 15 and the chip's 34, of which its DRC check took all but one. The
project's scripts and the hand-off took the last 6.

An earlier full run, release-3, had done the same from a clean checkout of 548fb0c, at 22:06 to 23:12.
Between the two commits only the testbench, the bus report and the documents changed. Both runs built
byte-equal final DEF files of both levels, and every sign-off figure of the two runs is equal but the mutant
counts and the bench's run time. The pad list, the bus plan and the pictures were first made on release-3's
build, and release-4's checks of the pad list and the bus plan found every table equal.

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
   handoff: 7ea54df into build/handoff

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
     - 28 of 30, 18 of 20 (release-3: 27 and 17)
     - 29 of 30, 19 of 20 (release-3: 28 and 19)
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

- The record check of release-4 compared with ``runs/signoff.csv`` as it stood, with the figures of the
  layouts before the corner extraction. They lay within its 2% (the chip's cell area 440,765 against 444,241
  um²), so it passed. After the run, the figures were recorded again from release-4's build (run
  release-4-record, the bench, size, placement, routing, slack, exceptions, constrained and power checks of
  both levels with ``--record``), and the file now holds release-4's figures.
- The loop latency is measured on the RTL only (``runs/latency-throughput.rst``).
- The hand-off SDC files source the sign-off command's SDC helper for the partition's port budgets.
- The partition's and the chip's timing views are written from the func constraints, so they hold no
  test-mode timing.

Mutants
-------

The testbench commit 7ea54df added two checks against the mutants that survived release-3. The host run's
clean second block carries added errors: 16 rows fail in pass 1, so each of columns 0 to 7 holds 16 wrong
flagged symbols and fills a whole search bank in pass 2, and ten rows with ten erasures each make row 93's
search end after the clean rows of its flag word. The reference model gives VERIFIED after three passes with
228 corrections. The reset_length run pulses rst_n in capture mode and sends a block start six core_clk edges
after it, which a second start must cut. In release-4 they catch chip mutant 24 (test_mode stuck at 0 at the
decoder reset synchronizer's bypass mux) and partition mutants 28 (a decided bit) and 101 (a search slot's bank
enable).

Six mutants still survive. Each was made by hand in a copy of the RTL and run through the bench, and for five
of them no input at the pins was found that tells them from the design:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench cannot see it
   * - chip 15
     - ``u_scan_sequencer.beat`` never reset
     - beat is set to 0 when a pair starts, and before that it reaches only signals whose valid bit is 0
   * - chip 96
     - ``finish_decoding`` inverted in the logic of ``stored_corrected``
     - the corrected count cannot change between the end of one decode and the start of the next, so the
       stored value is the same
   * - partition 7
     - burst status never reset
     - pass 0 clears it before pass 1 reads it, and the group marks are off until then
   * - partition 99
     - ``output_free`` stuck at 1 in the logic of ``fix_index_q``
     - it needs the correction output to stall, which needs 9 or more queued corrections in the distributor;
       a probe of the RTL with the added-error block saw at most 5 and no stall
   * - partition 103
     - ``all_written`` stuck at 1 outside the row pass
     - the only cycle in which it could end a column pass early always has a codeword result or flag write
       in flight
   * - partition 13
     - ``slot_target[14]`` inverted in the compare of ``slot_data``
     - caught after the release, see below

After the release, commit f2aac8e adds a third pattern of added errors, on the basic run's clean block 0:
errors in columns 100 to 107 on the 16 rows that search position 1 tests, so that position 1 writes every
correction slot in turn (VERIFIED after three passes with 128 corrections, by the reference model). Mutant 13
inverts bit 14 of the flattened slot_target array, which is bit 2 of position 1's target, since the first
element stands at the top. A first try on position 2, from a hand-made mutant, did not catch it. Run bench2,
``signoff run --only lock,design,bench,coverage,mutants`` at both levels on f2aac8e, passed and caught it: the
partition's mutants are now 29 of 30 caught (control 18 of 20) and the chip's 29 of 30 (control 19 of 20). The
eleven runs took 31.9 s, with unchanged figures. This commit is not part of release 1.0, and its gate-level
runs were not repeated.

Open weaknesses
---------------

- Mutants that survive the testbench of release 1.0: chip 15 and 96, partition 7, 13, 99 and 103 (see
  Mutants). Partition 13 is caught since f2aac8e. The mutant checks pass on count.
- The partition's rtl check leaves 42 registers of Chien positions 1 to 3 undecided in its proof. The
  equivalence run proves the placed netlist equal to the RTL.
- The macro channels are 142.9 um, wider than the plan's 80 to 100 um, because narrower ones would inset the
  ring.
- Two SRAMs hang on ungated clock leaves 176 and 274 um from their clock pins (``runs/chip-clock-tree.rst``).
- About 2,170 tie cells hold the SRAMs' unused inputs, which the specification's size section counts.
