Release 2.0 runs
================

Release 2.0 is a new base of all layers: the RTL with STATUS bit 6 and the REVISION register, spare
cells at both levels, shared tie cells at the SRAM pins, every SRAM clock pin on a near leaf, and
underated timing views by an explicit setting. The runs below led to it, and run release-6 signed it
off from a clean checkout.

Runs before the release run
---------------------------

exp-1 and ties-1 built the new RTL with release 1.1's flow. The chip missed setup by 2.529 ns on
rc_valid to the read-channel capture register (ties-1, final stage). The test-mode hold repair had
put six delay cells behind the rc_valid pad for one endpoint and then seven more behind the gate
that joins rc_valid and rc_block_start for another, so the functional path ran through both chains:

.. code-block:: text

   rc_valid (in) ... hold10843 ... hold10849 ... _15713_ (and2) hold10864 ... hold10870
   -2.529   slack (VIOLATED)     (func, slow)

In test mode the same path had 0.42 ns of hold to spare. The shift stage now delays each tester input
at its pad, one chain for all of its branches, until its worst test-mode hold is met with 0.3 ns of
margin, and fails if ten cells do not reach it. exp-1 with a margin of 0.1 ns gave +0.312 ns at the
final stage, and sign-off on it read test-mode hold from spi_mosi 0.071 ns short at the fast corner,
because sign-off drives the input pads' pins with a lighter load than the flow's session. The margin
became 0.3 ns.

spares-1 placed the spare groups at both levels and ties-2 shared the SRAM tie cells and gave three
SRAMs leaf buffers of their own; both are described in the specification's sections Spare cells,
Size and Clocking. The design review of the base followed (Hawfinch-ECC design review, section Review
of release 2.0's base), and int-1 was the first run with every change in.

int-1 showed three faults that the sign-off command found:

- A shared tie cell and its net had the same name, and the sign-off command's netlist reader stopped
  on it (``Failed to detect width for identifier \tie_u_core_u_bis_low_8``). The same had happened to
  the tester delay chains' first version. The nets now have names of their own.
- Test-mode hold from host_ready to its sample register read -0.0017 ns at the fast corner in
  sign-off, where the routed ECO stage read +0.043 ns. The ECO stage now pads paths from the tester
  inputs to a floor of 0.1 ns (one delay cell here).
- Flat timing read rst_n to the SPI slave's reset pins 0.113 ns over its 10 ns bound. The repair had
  again put two chains in series on rst_n's branches (hold7923 to hold7925 and hold7871 to hold7873,
  3.3 ns at the slow corner). rst_n now takes its chain at the pad like the other tester inputs:
  three cells, and the flat setup of that path went to +0.406 ns (exp-2).

Timing views and the derate
---------------------------

The layout scripts used to leave the 5% derate out for stages named views*, while the partition's
routed views stages are named routed_views_*. The views scripts of both levels now set the derate to
0 before the session opens, and the stage name plays no part. A session that wrote the partition's
slow routed view with the derate set, against the same database, gave a file byte for byte equal to
the one without: the model writer leaves the derate out. One arc as an example:

.. list-table::
   :header-rows: 1

   * - Arc of the partition's slow view
     - Derate 5% set
     - Derate 0
   * - core_clk to fix_valid, rise, first index
     - 2.16789 ns
     - 2.16789 ns

The chip's timing therefore applies OCV once to the partition's arcs, in release 1.0 as now.

Tie cells and SRAM clock leaves
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ties-1, release 1.1's flow)
     - After (int-1)
   * - Tie cells in the chip's final netlist
     - 2,184
     - 576 (288 at the SRAM pins, 258 in the spare groups, 16 of the revision bits, 14 others)
   * - SRAM clock pin to its leaf driver, largest
     - 163.6 um (u_buf1_bank3 B_CLK; release 1.0: 274 um)
     - 137.1 um, limit 150 um
   * - SRAMs on leaf buffers of their own
     - 0
     - 3 (u_buf1_bank1, u_buf1_bank2, u_buf1_bank3)

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Placed stage
     - Partition without / with spares
     - Chip without / with spares
   * - Cells
     - 32,628 / 33,060 (spares 1.3%)
     - 15,363 / 16,380 (spares 5.8%)
   * - Utilization
     - 62.0% / 62.6%
     - 57.6% / 57.8% (macros included)
   * - Leakage of the standard cells, typical corner
     - 7.12 / 7.21 uW (spares 0.06 uW)
     - 4.43 / 4.59 uW (spares 0.16 uW)
   * - Leakage of the standard cells, slow corner
     - 31.62 / 31.94 uW
     - 19.68 / 20.36 uW

These are run spares-1, with the chip's placement of that run (its tie cells already shared). The
floorplan check on release-6's placed layouts gives a reach of at most 202.6 um in the partition (limit
210 um) and 340.9 um in the chip's open rows (limit 350 um, 642.3 um under the channel blockages,
limit 650 um), and three groups 87 to 117 um from the register block build ECO 1's 29 cells.

The functional ECO flow ran on this build's routed chip with no patch (run eco-empty): the patch script
compared 16,474 register, macro and port inputs and found none changed, and the patch stage added no
cell, rerouted the two supply nets and traced the chains as 2,365 flip-flops each.

Mutants
-------

The draw of release 1.x left chip 15 and 96 and partition 7, 99 and 103. Each was applied to a copy of the
RTL and proved against the RTL from reset by ``make mutant-proofs`` (tools/mutant_proof), beside three
controls that must differ, one proof at a time:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - What settles it
   * - chip 15, beat never reset
     - not equal in 47 s: u_flags A_ADDR[6] at frame 14, while the flag read port is idle
     - open; with idle SRAM addresses masked the proof had no answer after 943 s
   * - chip 96, finish_decoding inverted for stored_corrected
     - no answer after 683 s
     - open
   * - partition 7, burst status never reset
     - not equal in 245 s: pass 1 at frame 14 before any pass 0
     - open; the core always sends pass 0 first, and the proof inside the chip had no answer after 1,589 s
   * - partition 99, output_free stuck at 1
     - not equal in 258 s: fix_col[0] at frame 136 with fix_ready low
     - caught: the blocks run's stall block gives RESULT 0211 for 020d
   * - partition 103, all_written stuck at 1 outside the row pass
     - no answer after 944 s
     - open; it differs only for column-pass indices that the core never sends

The controls came out not equal (partition 7 set, 317 s; chip 96 filled, 52 s), except the stuck chip
15, which needs a whole block and ended with no answer. The unchanged RTL proved equal to itself at both
levels (212 s and 21 s). An undecided proof is not counted as a pass, so the mutant proofs target exits 1.

Run release-6
-------------

Run release-6 rebuilt both levels from a clean clone of 8c0686d beside the project's working folder, with
the clone's build/ linked to an empty folder, an empty HOME and only PATH, PDK_ROOT, PDK, FLOW_HOME and
PYTHON_EXE set, and ran ``make signoff``. It started at 19:01. The chip's record rows (commit c65142a,
run exp-2, whose final DEF files of both levels are byte-equal to release-6's) were pulled into the
clone at 19:23, before the chip's sign-off started; nothing else differs between the two commits.

.. code-block:: text

   SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   FAIL  drc          3 of 4 items passed, 3456 s
           fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (491.34, 1116.10)
           in hawfinch_chip, (491.37, 1063.67) in hawfinch_chip
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hawfinch_chip (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

Both markers lie on the pin edge of u_bis (the 256x16 BIST SRAM, turned R90 in the west column), on the
Metal2 of tie_u_core_u_bis_low_net_6 and _net_9. The router ran these shared tie nets along the macro's
pin edge with short Metal2 jogs at x = 491.52 to 491.59 um; the router's abstract of the macro is clean
there, and the kit's layout of the pins is not. Release 1.x gave each pin its own tie cell and had no such
wire. The miss stands in signoff/pending. The router's own check and the chip's ECO stage cannot see it.

``make signoff`` stops at its first failure, so the project's own scripts and ``make handoff`` were run by
hand on release-6's build afterwards, with the same environment. Two of them failed once and were
corrected:

- Scan shift traced the four chains (2,365 flip-flops each, 1,271 or 1,272 of them in the partition) and
  then failed on ``111 scan flip-flops are on no chain, such as spare_g000_sdfrbpq_0``: the spare
  flip-flops, which are never stitched. The trace now counts them apart and fails if one is on a chain
  (c4be895).
- The pad list check failed because doc/pad_list.rst named ECO 1's DEF as its source. The tables were
  written again from release-6's final DEF (2ae064f); the pads are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-5)
     - Release 2.0 (release-6)
   * - Worst setup, partition and chip (sign-off, slow)
     - +1.527 ns and +0.722 ns
     - +1.588 ns and +0.667 ns
   * - Worst hold, partition and chip (sign-off, fast)
     - +0.093 ns and +0.045 ns
     - +0.097 ns and +0.038 ns
   * - Flat timing, func slow setup, and hold at the fast corner
     - +0.594 ns and +0.033 ns
     - +0.406 ns and +0.045 ns
   * - Core clock insertion and skew, slow and fast
     - 2.713 ns, 0.216 ns; 1.110 ns, 0.101 ns
     - 2.737 ns, 0.294 ns; 1.095 ns, 0.114 ns
   * - Workload power, chip and partition
     - 67.74 mW, 11.12 mW
     - 67.62 mW, 11.11 mW
   * - Static IR drop, chip and partition
     - 0.473%, 0.042%
     - 0.472%, 0.039%
   * - Mutants, partition and chip (all, control)
     - 29/30, 18/20; 29/30, 19/20
     - 29/30, 19/20; 29/30, 19/20
   * - Cells at sign-off, partition and chip
     - 34,131 and 20,436
     - 34,678 and 19,555

With those two files copied into the clone (the same content as c4be895 and 2ae064f), every script
passed on release-6's build:

.. code-block:: text

   clock: pass slow insertion: 2.737 ns from the pad over 9174 sinks, limit 3.5 ns
   clock: pass slow skew: 0.294 ns, limit 0.6 ns
   clock: pass slow sram_leaf: 20 SRAM clock pins, farthest 137.1 um from its leaf driver, limit 150 um
   test: the clock report failed on the late partition feed as it must
   test: the clock report failed on the SRAM clock pin on a far leaf as it must
   check: hawfinch_decoder: 10 checks, 0 missed
   check: hawfinch_chip: 21 checks, 0 missed
   Verdict: EQUIVALENT (exit 0)
   flat timing: PASS in 4 sessions
   scan: all 9460 scan flip-flops are on a chain, and the 111 spare flip-flops on none
   scan shift: PASS (chains of 2365 2365 2365 2365 flip-flops)
   four-state: 5414 checks, every control output known
   loop-latency check passed
   pads: doc/pad_list.rst matches build/hawfinch_chip/final.def in all 6 tables
   bus: 83 segments of 21 buses, 8 of them at the partition edge, worst setup 3.575 ns, worst hold 0.138 ns
   handoff: 31 files

The hand-off's SOURCE file reads ``c65142a+changes``, for the two copied files. ``make signoff`` was not
run again from a clean checkout after the two corrections, and the chip's drc miss stands.

A development run that gives u_bis's tied pins a tie cell each (run drcfix-1, in a copy of the working
folder, with ``tie_single_macros`` set to u_bis in flow/chip/ties.tcl and its settings; not committed) was
run after release-6, with ``signoff run --only drc,slack,lvs``. Its drc and lvs checks passed (0 markers),
so the markers come from the shared tie nets at u_bis. Its placement differs, though, and its slack check
read a new test-mode hold miss of -0.052 ns from the host port's transfer toggle to its synchronizer at the
fast corner, so that change needs a further layout run and a clean-checkout sign-off before it can land.

Run dev-7: via resistance and the u_bis ties
--------------------------------------------

Run drcfix-1's hold miss came from the flow's extraction, not from its placement. The flow's session read
the path from transfer_toggle to its synchronizer at +0.022 ns on the flow's fast SPEF, and at -0.052 ns,
as sign-off did, on sign-off's SPEF of the same layout. The two extractions use the same rules file; they
differ in the vias. The platform's RC settings, which every stage reads when it opens, set 2 ohms a cut on
Via1 to Via4 (0.4 and 0.22 on the top vias) in the database, and the extraction reads the cut layers from
there, while the kit's technology LEF gives 20 ohms (4 and 2.2). On the capture branch of the core_clk tree
one net came out at 180 ohms in the flow and 324 in sign-off, and the branch was 0.12 ns slower in
sign-off at the fast corner. In test mode the host-clock branch, fed through the host clock multiplexer,
reaches its registers about 0.37 ns before the core branch, so the paths from the host domain into the core
domain's synchronizers carry the least hold slack, and the ECO stage, which pads those paths on its own
extraction, saw them 0.074 ns too kindly.

flow/common/extract.tcl now reads the cut layers' resistance from the technology LEF and puts it back on
the database before each extraction: in the partition's and the chip's final stage, and in the chip's ECO
stage. A scratch session that did the same on drcfix-1's database gave the 324 ohms of sign-off's SPEF on
that net. ``make test-extract`` shows the reader failing on a LEF whose cut layers lack a resistance.
The placement estimates keep the platform's via figures.

Run dev-7 (commits 7569cfb and fb53775 in a development folder, then the pad list's database line) rebuilt
both levels from synthesis with that change and with one tie cell a pin on the 256x16 macro, u_bis, which
is the change of drcfix-1 keyed to the macro's type. The partition's final DEF is byte-equal to
release-6's; its SPEF and routed views changed. The chip's final DEF holds 686 tie cells, 396 of them at the
SRAMs and 126 of those at u_bis (18 there in release-6). The chip's ECO stage read +0.063 ns as the worst test-mode hold at the fast
corner and added no cell; sign-off read +0.060 ns on the same layout. The sign-off runs of dev-7:

.. code-block:: text

   SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   hawfinch_chip, --only size,placement,routing,power,ir,slack,constrained,exceptions,bench,clocks,
     parasitics,electrical,corners,sdc,crossings,macros,grid,structure,equiv,levels,goals --record:
     21 passed; setup +0.758 ns, hold +0.060 ns, power 67.47 mW
   hawfinch_chip, --only drc,lvs,antenna, with the M2.b row still in signoff/pending:
     PASS  antenna      1 of 1 items passed, 81 s
     ERROR lvs          25 of 26 items passed, 1454 s
             error inside/hawfinch_decoder: nothing shows that this macro is clean: give its SPICE as
             netlist, or give its gds and sign that off first
     FAIL  drc          3 of 4 items passed, 5423 s
             fail pending/rule/M2.b: nothing fails under the pending row hawfinch_chip:drc:rule/M2.b:
             remove the row

The drc deck found no marker: its one failed item asked for the pending row to go, and commit 3d1bf2d
removed it. The chip's lvs stopped at the partition's item alone, because the partition's own run on the
new GDS (the fill step writes a new file) had not yet finished when it started; every other lvs item
passed. The record run was repeated once the partition's run had passed, since the chip's power counts
the partition's run (56.36 mW without it, 67.47 mW with it), and it wrote the chip's rows of
runs/signoff.csv; the partition's rows are unchanged. The project's own scripts also passed on dev-7's
build, except the pad list, which named release-6's DEF until ``make pad-list`` wrote the new database
line.

Run release-7
-------------

Run release-7 rebuilt both levels from a clean clone of 3d1bf2d beside the project's working folder, with
the clone's build/ linked to an empty folder, an empty HOME and only PATH, PDK_ROOT, PDK, FLOW_HOME and
PYTHON_EXE set, and ran ``make signoff`` and then ``make handoff``. The record rows were in that commit;
nothing was copied into the clone. ``make signoff`` started at 23:45 and ended at 01:45 with exit 0, the
partition's sign-off taking about 40 minutes and the chip's 57, its drc check alone 3,387 s. Both levels'
final DEF files and netlists are byte-equal to dev-7's.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1488 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  lvs          25 of 25 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 3387 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawfinch_chip: 31 passed; not applicable: frozen, rebuilt, faults

The project's own scripts, in the same ``make signoff``:

.. code-block:: text

   clock: pass slow insertion: 2.603 ns from the pad over 9175 sinks, limit 3.5 ns
   clock: pass slow skew: 0.257 ns, limit 0.6 ns
   clock: pass slow sram_leaf: 20 SRAM clock pins, farthest 136.0 um from its leaf driver, limit 150 um
   clock: pass fast insertion: 1.141 ns from the pad over 9175 sinks, limit 3.5 ns
   clock: pass fast skew: 0.126 ns, limit 0.6 ns
   test: the clock report failed on the late partition feed as it must
   test: the clock report failed on the SRAM clock pin on a far leaf as it must
   check: hawfinch_decoder: 10 checks, 0 missed
   check: hawfinch_chip: 21 checks, 0 missed
   Verdict: EQUIVALENT (exit 0)
   flat: PASS func slow: setup 0.667 ns, hold 0.268 ns
   flat: PASS shift slow: setup 21.403 ns, hold 0.230 ns
   flat: PASS func fast: setup 2.962 ns, hold 0.055 ns
   flat: PASS shift fast: setup 23.443 ns, hold 0.036 ns
   scan: all 9460 scan flip-flops are on a chain, and the 111 spare flip-flops on none
   scan shift: PASS (chains of 2365 2365 2365 2365 flip-flops)
   four-state: 5414 checks, every control output known
   loop-latency check passed
   pads: doc/pad_list.rst matches build/hawfinch_chip/final.def in all 6 tables
   bus: 83 segments of 21 buses, 8 of them at the partition edge, worst setup 2.697 ns, worst hold 0.123 ns
   test: the cut resistance reader failed on a LEF without cut resistances as it must
   test: the scan trace failed on u_core/u_deinterleaver/u_rc_capture/symbol_data[1]$_DFF_PN0_, renamed as a
     spare on chain 0, as it must

``make handoff`` wrote 31 files; SOURCE reads ``hawfinch-ecc 3d1bf2d``, with no changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-6
     - release-7
   * - Chip setup and hold (sign-off)
     - +0.667 ns and +0.038 ns
     - +0.758 ns and +0.060 ns
   * - Partition setup and hold (sign-off)
     - +1.588 ns and +0.097 ns
     - the same (same layout)
   * - Flat timing, setup and hold
     - +0.406 ns and +0.045 ns
     - +0.667 ns and +0.036 ns
   * - Core clock insertion and skew, slow; fast
     - 2.737 and 0.294 ns; 1.095 and 0.114 ns
     - 2.603 and 0.257 ns; 1.141 and 0.126 ns
   * - Farthest SRAM clock pin from its leaf driver
     - 137.1 um
     - 136.0 um
   * - Workload power, chip (partition)
     - 67.62 mW (11.11 mW)
     - 67.47 mW (11.11 mW)
   * - Static IR drop, chip and partition
     - 0.472% and 0.039%
     - 0.459% and 0.039%
   * - Cells, chip: placed stage, sign-off
     - 16,375 and 19,555
     - 16,443 and 19,150
   * - Tie cells in the chip (at the SRAM pins)
     - 576 (288)
     - 686 (396)
   * - Bus report, worst setup and hold
     - +3.575 ns and +0.138 ns
     - +2.697 ns and +0.123 ns
   * - Chip drc markers
     - 2 (M2.b)
     - 0

Mutants (29 of 30 and 19 of 20 at both levels), coverage, the bench and gatesim gave release-6's figures,
since the RTL did not change.

Run ci-7 ran ``.ci/run`` on a clean clone of 3d1bf2d with an empty HOME while release-7 ran: CI PASS in
32 minutes, the hand mutants of bit 6 and REVISION all caught (104 s).

After release-7 the floorplan check was changed to leave fill cells out of its utilization (754fc68) and
CI runs its simulations beside the layout steps; neither touches the layout, and release-7 did not run
them.

Run proofs-7: the mutant proofs as a whole
------------------------------------------

After release-7, ``make mutant-proofs THREADS=7 CPUS=8-14`` ran all 13 proofs in one call, in the
development folder at 49189dd's RTL (the same as 3d1bf2d's), with a budget of 1,800 s a proof. It took
119 minutes and exited 1:

.. code-block:: text

   unchanged_partition      partition   expected equal    equal      123 s  PASS
   unchanged_chip           chip        expected equal    equal       20 s  PASS
   chip_15                  chip        expected equal    differ      36 s  FAIL
   chip_15_idle_inputs      chip        expected equal    undecided  378 s  FAIL
   decoder_rd_beat          partition   expected equal    undecided 1747 s  FAIL
   chip_96                  chip        expected equal    undecided  445 s  FAIL
   partition_7              partition   expected equal    differ     332 s  FAIL
   partition_7_in_chip      chip_whole  expected equal    undecided 1481 s  FAIL
   partition_99             partition   expected differ   differ     171 s  PASS
   partition_103            partition   expected equal    undecided 1679 s  FAIL
   control_partition_7_set  partition   expected differ   differ     249 s  PASS
   control_chip_15_stuck    chip        expected differ   undecided  422 s  FAIL
   control_chip_96_fill     chip        expected differ   differ      34 s  PASS
   mutants: FAIL, 8 of 13 as not expected

The verdicts agree with the proofs run one at a time above: chip 15 and partition 7 differ only from
states that the core never makes, and chip 96, partition 103 and the stuck chip 15 control end with no
answer. decoder_rd_beat, which checks that the partition reads rd_beat only with rd_valid and on which
the harness of chip_15_idle_inputs rests, also ended with no answer, so that harness stands on an
unproved assumption. The run shared the machine with release-7's sign-off for its first 65 minutes.

Run ci-8 ran ``.ci/run`` on a clean clone of b2ef03a, the last commit before this record, with an empty
HOME on an otherwise idle machine: CI PASS in 21 min 41 s. The function checks took 374 s and 340 s one
after the other, then the layout steps (flow 229 s, equivalence 150 s, early checks, floorplan and bad
inputs) ran beside the simulations (unit tests 370 s, hand mutants 110 s, loop latency 26 s).

make signoff after release-7
----------------------------

In release-6, ``make signoff`` stopped at the chip's drc failure, and the project's own scripts had to be
run by hand. The target now runs both sign-off runs and every script even when one fails, logs each in
``build/signoff/logs``, prints one summary line for each, and fails if any item failed. It was seen with a
stand-in ``signoff`` command that printed a failing verdict: both runs were listed as FAIL, the scripts
given on the command line still ran and passed, and make exited non-zero. A script target that does not
exist was listed as FAIL too, and with a stand-in that passed and real scripts that passed, make exited 0.
Release-7 ran the earlier form of the target. At 350847f the new target ran in the development build
(run target-1) with the stand-in for the sign-off command, which printed SIGNOFF PASS, and the project's
real scripts: the shift and ECO stages ran again for their changed comments and gave release-7's final DEF
byte for byte, and every one of the 14 scripts, pin-edge-jogs among them, gave a PASS line, in 12 minutes
53 seconds. The new target has not yet run with the real sign-off command.

Run ci-9 ran ``.ci/run`` on a clean clone of 350847f with an empty HOME, alone on the machine: CI PASS in
22 min 9 s.

The M2.b markers at their cause
-------------------------------

The markers of release-6 were traced to the SRAM abstracts. In the kit's GDS, each pin's Metal2 is a
strip 0.26 um wide that runs 8.7 um into the macro, while the LEF gives only the port (0 to 0.26 um deep)
and an obstruction from 0.52 um on. A 0.26 x 0.26 um square of pin metal behind every port is hidden from
the router: 212 at the 256x16 macro and 380 at the 1024x32. At u_bis (turned W, pin edge at
x = 491.69 um) the shared tie nets ran on the Metal2 track at x = 491.52 um, 0.17 um inside the edge, and
with their 0.20 um width reached 0.27 um deep, just past the port. Where such a wire passed the next pin of
the same net, its edge faced that pin's hidden square across a notch:

.. list-table::
   :header-rows: 1

   * - Marker
     - Net
     - Pin of the same net
     - Notch (limit 0.21 um)
   * - (491.34, 1116.10)
     - tie_u_core_u_bis_low_net_9
     - A_BIST_ADDR[7]
     - 0.125 um
   * - (491.37, 1063.67)
     - tie_u_core_u_bis_low_net_6
     - B_BIST_ADDR[7]
     - 0.175 um

A space and notch check in a scratch session reproduced both markers with the macro's GDS and found none
with its LEF. No Metal2 track falls between 0.16 and 0.42 um inside the pin edges of the nine 1024x32
macros, so no wire there reached past a port in either release.

``make pin-edge-jogs`` (scripts/pin_edge_jogs.py) counts the Metal2 runs parallel to each SRAM pin edge,
from 0.52 um inside to 0.48 um outside, those that reach past a port, and same-net notches under 0.21 um,
and fails on a notch:

.. code-block:: text

   release-6 final DEF: total: 1558 runs in band, 11 past port, 7 past port on shared nets, 2 notch   (exit 1)
   release-7 final DEF: total: 1626 runs in band, 11 past port, 1 past port on shared nets, 0 notch   (exit 0)

Release-7 still has 11 runs past the ports at u_bis, one of them on a shared signal net (net1283, to A_REN
and A_MEN) with no pin of its own net close enough to make a notch. One tie cell a pin at u_bis is
therefore a fix of this run's nets, not of the cause. A Metal2 routing blockage over the hidden squares
(0.26 to 0.52 um behind each port), made from the macros' pin shapes for every SRAM and kept in the ECO
stage, would keep every later route off them; it has not been made yet.

Tester-input hold, flow against sign-off
----------------------------------------

On release-7's routed chip, at the fast corner in test mode, the flow's timing of the tester inputs is 0.03
to 0.04 ns more pessimistic than sign-off's, not more optimistic as the shift and ECO stages' comments had
said (0.17 and 0.05 ns). A reproduction of sign-off's settings matched its slacks to the last digit
(rc_valid 0.465366 ns, host_ready 0.748417 ns, rst_n removal 0.491785 ns).

.. list-table::
   :header-rows: 1

   * - Port
     - Flow, routed SPEF
     - Flow, placement estimate
     - Sign-off
   * - rc_valid
     - 0.4345
     - 0.4315
     - 0.4654
   * - host_ready
     - 0.7119
     - 0.7197
     - 0.7484
   * - rst_n (removal)
     - 0.4563
     - 0.4479
     - 0.4918
   * - spi_mosi
     - 0.1326
     - 0.3757
     - 0.1639

The gap comes from the port nets. The flow's extraction gives each net from a port through its bond pad to
its pad 1.442 pF of wire, and sign-off's has no entry for them; the core_clk pad carries the same load, so
about 0.035 ns is left. Input transition, driving cell, uncertainty, derates and clock reconvergence
pessimism are the same in both, and the flow's two-corner session gives the same fast-corner figures as a
fast-only one. The timers also differ by up to 0.006 ns on the slew of the read-channel clock
multiplexer. The placement estimates at the shift stage differ from the routed wires by -0.15 ns
(rc_erasure) to +0.21 ns (spi_mosi), and that, not the pads, is what the 0.25 ns of extra margin covers.
The stage comments now say so. Leaving the port nets out of the flow's timing SPEF would bring the routed
figures within 0.006 ns of sign-off's; that has not been done. Why the extraction gives those nets 1.44 pF,
and why host_ready's delay cells from the clock-tree stage became buffers at global route, were not
determined.
