Closure of both levels on the freeze outline
============================================

These runs rebuilt both levels from a clean build folder with ``make gds-decoder routed-views-decoder
gds-chip`` (8 threads) at commit 8a4bf35 with the fill and ECO changes of 7276ce9 and a880ccc, and signed
them off. The inputs that changed since the first full pass are:

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Reason
   * - Stop rule from pass 2 on, with the stop_rule bench run
     - 0b59f5d, 3117d54
     - Second review, case 14
   * - The partition's array registers named as the sign-off RTL reader names them
     - 1049bd0, 494e29a
     - The partition's rtl check, which listed both units under ``[[retimed]]``
   * - 3,280 um die, channels derived from the core, station fences
     - 0578aae
     - RTL freeze outline, and the specification's 30 um station rule
   * - Reset bypass as a mux cell, rst_n bounded to the synchronizers, chain-head exceptions, test-mode
       repair of removal and chain heads
     - 40eb010, 8e616a4
     - chip-signoff-3: crossings reset/rst_n, removal/shift, hold/shift
   * - Partition filled in its own flow, chip fill kept out of it
     - 7276ce9
     - chip-signoff-4: M2Fil.h, M3Fil.h, markers inside the partition's outline
   * - Routed test-mode hold ECO
     - a880ccc
     - chip-signoff-5, below

Layout
------

.. list-table:: Setup WNS, TNS, hold WNS (ns), overflow and router markers, from each stage's report
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Overflow, markers
     - Cells, utilization
   * - decoder-place-4
     - +1.688
     - +0.383 (ideal clocks)
     - 0
     - 32,628, 62.0%
   * - decoder-final-2
     - +1.590
     - +0.108
     - 0, 0
     - 34,131, 64.7%
   * - chip-place-15
     - +1.139
     - -1.184 (ideal clocks)
     - 0
     - 17,219, 57.8%
   * - chip-cts-10
     - +0.288
     - +0.054
     - 0
     - 19,592, 58.5%
   * - chip-shift-4 (test mode)
     - +21.813
     - +0.064
     - 0
     - 19,699
   * - chip-grt-9
     - +0.888
     - +0.017
     - 0
     - 20,225, 58.6%
   * - chip-final-3
     - +0.897
     - +0.079
     - 0, 0
     - 20,225, 58.6%
   * - chip-final-4 (after the ECO)
     - +0.691
     - +0.079
     - 0, 0
     - 20,226, 58.6%

The partition's fill reaches 42.3%, 30.6%, 34.9%, 30.4% and 38.4% at least on Metal1 to Metal5 in its own
800 um windows, and the chip's windows over the partition at least 32.6%, 28.8%, 32.8%, 29.1% and 38.3%
(the fill script's own count, ``build/*/logs/fill.out``).

chip-signoff-5 and the ECO
--------------------------

The first whole sign-off run of the chip on chip-final-3 passed 26 checks. It failed crossings, slack and drc
only on pending rows that nothing failed any more (reset/rst_n, removal/shift, M2Fil.h, M3Fil.h), levels
because the partition's report then failed its record check, and one hold path in test mode::

   fail hold/shift/fast_1p32V_m40C: -0.015398 ns (at least 0), host_ready to
   u_core/u_drain/u_host_port/ready_sample$_DFF_PN0_/D; 1 of 14178 endpoints miss

Flat timing on the same netlists (flat-3) found the same path at -0.020 ns and passed every other session.
The test-mode stage had repaired it on placement estimates. The ECO stage now extracts the routed wires,
reads them back and puts one delay cell (``sg13g2_dlygate4sd1_1``) in front of each endpoint under 0.02 ns
of test-mode hold at the fast corner, with every other cell locked, and routes only the nets whose pins
changed. On chip-final-3 it found only this endpoint (-0.003 ns in its own extraction), added one cell and
routed four nets with no router marker. The path's functional setup fell from +0.924 to +0.691 ns in the
flow's report, which is now the chip's worst functional path there.

A first try of the stage timed the wires without reading the extraction back, and listed 20 of the
partition's inputs at up to -0.095 ns, which sign-off and flat timing both pass. Reading the SPEF back gave
the sign-off's picture.

The project's own checks
------------------------

.. list-table:: On decoder-final-2 and chip-final-4
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Flat timing, routed and extracted, clocks propagated (flat-4)
     - ``make flat-timing`` with the final netlists and SPEF files
     - PASS in 4 sessions: func slow setup +0.662, hold +0.234; func fast setup +3.028, hold +0.060;
       shift slow hold +0.115; shift fast hold +0.054 ns
   * - Core clock insertion and skew over every core_clk sink
     - ``make clock-report``
     - slow: insertion 2.809 ns, skew 0.270 ns over 9,171 sinks, partition +0.093 ns from the core's
       mean; fast: 1.202 ns, 0.088 ns, +0.011 ns (limits 3.5, 0.6 and 0.3 ns)
   * - Scan shift through every chain, and the four-state check
     - ``make scan-shift``
     - PASS, four chains of 2,364 flip-flops
   * - Floorplan and scan
     - ``make check-floorplan``
     - partition 6 of 6, chip 14 of 14, stations within 30 um
   * - Long buses
     - ``make bus-report``
     - 75 segments of 16 buses, worst setup +2.889 ns, worst hold +0.124 ns
   * - Equivalence of the placed partition with its RTL
     - ``make equiv``
     - EQUIVALENT
   * - Utilization at the freeze outline
     - ``scripts/die_size.py``
     - 51.8% (chip-place-14)

Sign-off
--------

decoder-signoff-5 (the partition, on decoder-final-2) passed every check but record, whose setup slack and
power had moved from the first pass's figures (1.528 against 1.857 ns, 11.12 against 10.81 mW). A run with
``--only slack,power --record`` renewed them. decoder-signoff-6, the whole run on the same files, ended in
``SIGNOFF PASS hawfinch_decoder: 28 passed``.

chip-signoff-6 is the chip's whole run on chip-final-4, with ``--record`` (its 15 figures are in
``signoff.csv``). It passed 28 checks, among them crossings (12 of 12), slack (48 of 48), drc (3 of 3, after
3,054 s) and the die-area goal, and failed two:

.. code-block:: text

   ERROR lvs     25 of 26 items passed, 1049 s
         error inside/hawfinch_decoder: nothing shows that this macro is clean: give its SPICE as netlist,
         or give its gds and sign that off first
   FAIL  levels  0 of 1 items passed
         fail hawfinch_decoder: no run of its own has judged this GDS

Both items read the partition's own report, and decoder-signoff-6 was still running on the same GDS when the
chip's run started, so the chip's run found no passing report of the partition. The sign-off order is the
partition first, then the chip, which ``make signoff`` keeps.

chip-signoff-7 ran the two items again on the same files once decoder-signoff-6 had passed
(``--only lvs,levels``)::

   PASS  lvs          25 of 25 items passed, 688 s
   PASS  levels       1 of 1 items passed, 0 s

Every item of the chip's sign-off has therefore passed on chip-final-4, but in two runs, and only a single
whole run that ends in SIGNOFF PASS signs the chip off.

.. list-table:: Worst slack of chip-signoff-6 (ns)
   :header-rows: 1

   * - Check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup
     - +1.295 (SRAM read)
     - +3.334
     - +21.968
     - +23.602
   * - hold
     - +0.290
     - +0.070
     - +0.117
     - +0.030
   * - output setup
     - +0.796 (host data)
     - +3.391
     - +29.018
     - +35.071
   * - recovery, removal
     - +1.701, +0.691
     - +6.624, +0.239
     - +29.366, +1.827
     - +35.695, +0.686

Power from the workload was 56.4 mW for the chip with the partition's 11.12 mW.

make signoff on a clean checkout (release-1)
--------------------------------------------

``make signoff THREADS=8`` ran on a clean checkout of 9a41ffb with an empty build folder and an empty HOME.
It rebuilt both levels to GDS, gave ``SIGNOFF PASS hawfinch_decoder: 27 passed`` and then, for the chip,
``SIGNOFF FAIL hawfinch_chip (not signed off): 29 passed; failed: record``::

   fail power_mw: 67.561, recorded as 56.442 (within 1.13)

The figure that chip-signoff-6 recorded was wrong: that run counted the partition's power as nothing, since
the partition's run had not yet finished (67.561 - 56.442 = 11.119 mW, the partition's own figure). A run with
``--only power --record`` on chip-final-4 (chip-signoff-8) recorded 67.561 mW, with the note "each
hawfinch_decoder counts with the 11.12 mW of its own run". Every other item of the chip passed in release-1,
lvs and levels among them. The layout of release-1 equals the build's: the same figures to the last digit.

The project's scripts then ran on release-1's build from the same checkout, as the signoff target runs them:
the clock report and its failing bad input, the floorplan check, equivalence (PASS), flat timing (PASS in
4 sessions) and the scan shift (PASS).

release-2
---------

The chip's sign-off command ran again on release-1's build, from a checkout of 5eac047 (release-1's commit
with the corrected power figure and these records), as the signoff target runs it::

   PASS  lvs          25 of 25 items passed, 837 s
   PASS  drc          3 of 3 items passed, 2205 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawfinch_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

With release-1's SIGNOFF PASS of the partition and the scripts' passes on the same build, both levels are
signed off. The lock check is not applicable in a checkout outside the project's working folder, where the
locked limits are not found; in the working folder it passes (chip-signoff-6, decoder-signoff-6). One
uninterrupted ``make signoff`` has not yet run to its end: release-1 stopped at the chip's record check, and
release-2 ran the rest of its steps.

Open items and weaknesses
-------------------------

- Mutants that survive the bench, each of which needs a better test (the mutant checks pass, since the
  counts stay above their limits):

  - chip 15, ``u_scan_sequencer.beat`` never reset, and chip 96, ``u_pass_controller.finish_decoding``
    inverted in the logic of ``stored_corrected``, both seen in chip-signoff-3 already;
  - chip 24, test_mode stuck at 0 at the decoder reset synchronizer's bypass mux. The bench does not check
    that the partition leaves reset at once when rst_n rises in test mode, which the new mux cell makes a
    separate pin;
  - partition 7, 13, 28, 99, 101 and 103 (burst status never reset, a slot target bit, a decided bit, the
    search's output_free and bank enable, and the flag update's all_written).

- The partition's rtl check leaves 42 registers of Chien positions 1 to 3 undecided in its proof; they rest
  on its random runs, and the equivalence run (``make equiv``) proves the netlist equal to the RTL.
- The ECO stage selects endpoints by the flow's own extraction, which read -0.003 ns where sign-off read
  -0.015 ns; an endpoint 0.02 ns above zero in the flow could still miss in sign-off.
- The sign-off bench's eleven runs take about 32 s together on an idle machine against the 40 s that the
  sign-off command asks for, and 49 s on a loaded one.
