==========================
Hawfinch-ECC release notes
==========================

Release 3.0.1
=============

Release 3.0.1 is release 3.0's RTL laid out again with the core ring's VDD
and VSS lines 9 um wide and 5 um apart. Release 3.0's ring, 10 um lines 3 um
apart, broke the kit's recommended rule TM2.bR along the north and south
sides: a TopMetal2 line wider than 5 um keeps 5 um from other TopMetal2 over
a parallel run of more than 50 um. Release 3.0.1's GDS replaces release
3.0's, which is not to be made. REVISION reads 0x0300, as in release 3.0.
The RTL, pads, ports, outline, floorplan and placement are release 3.0's,
and the partition is release 3.0's, rebuilt byte for byte.

What changed
------------

- The core ring takes the same 27 um between the core and the pad cells: a
  4 um offset, two 9 um lines and 5 um between them (Hawfinch-ECC
  specification, section Power grid).
- The chip's sign-off runs a KLayout deck of the project's for rule TM2.bR
  in its drc check. The kit's deck, which the sign-off command runs,
  measures TopMetal2 against its own wide parts and so leaves out two wide
  lines side by side, as the core ring's were. The project's deck finds
  both of release 3.0's markers, at (1639.92, 336.04) and (1639.92,
  2937.44), and none on release 3.0.1.
- The clock tree, repair, routing and ECO stages ran again on the new ring,
  so cells and wires differ from release 3.0's after placement (run record
  Release 3.0.1 runs, section Layout run r3-10).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (dev-9)
     - Release 3.0.1 (dev-10)
   * - TM2.bR markers (the project's deck)
     - 2
     - 0
   * - Core ring lines, width and space
     - 10 um, 3 um
     - 9 um, 5 um
   * - Worst setup and hold slack, chip sign-off
     - +0.409 ns, +0.065 ns
     - +0.680 ns, +0.058 ns
   * - Flat timing across both levels
     - +0.219 ns, +0.037 ns
     - +0.214 ns, +0.009 ns
   * - Static IR drop on the chip's VDD
     - 0.465%
     - 0.478%
   * - Workload power, typical corner
     - 67.67 mW
     - 67.68 mW
   * - Routed chip cells
     - 19,566
     - 19,564
   * - Core clock insertion at the slow corner
     - 3.263 ns
     - 3.311 ns

What was run and what was not
-----------------------------

Release 3.0.1 was built and signed off from a clean checkout of e6f0584
(tag v3.0.1) in run release-10: one ``make signoff`` rebuilt both levels,
whose final DEF files and netlists came out byte-equal to the development
build's (dev-10), and gave SIGNOFF PASS for the partition (28 checks) and
the chip (31), with nothing pending and every one of the project's scripts
passing. ``make handoff`` then wrote release 3.0.1's views (run record
Release 3.0.1 runs). The partition is release 3.0's. The kit's other wide-line spacing rules (M1.e, M1.f, Mn.e
and Mn.f on Metal1 to Metal5) were measured for two wide lines side by side
by hand only (``make wide-metal-pairs`` on dev-10's chip GDS: no pair), not
in sign-off. Not run for release 3.0.1: a review of the ring change.

Release 3.0
===========

Release 3.0 is a new base of all layers. It carries STATUS and IRQ_ENABLE
bit 7 (block_unverified), which release 2.1 made by metal-only ECO 2, in
its RTL, and it mends a lost block report: a decoder_reset that arrived at
the core in the cycle after the drain's end had been registered, or in the
next, left neither STATUS.block_drained nor STATUS.drain_abandoned set, and
RESULT, CORRECTED and FAILED kept the previous block's values. REVISION
reads 0x0300. Its pads, ports, outline and floorplan are those of release
2.0, and the partition's RTL and flow are release 2.0's.

What changed
------------

- The pass controller's report registers (block_drained and the drained
  block's code, passes, CORRECTED and FAILED) are cleared by rst_n alone,
  as the drain's end is, and take the draining block's result when its
  drain starts. A drain that has begun now sets exactly one of
  block_drained and drain_abandoned, whenever a soft reset comes
  (Hawfinch-ECC specification, section Host drain).
- STATUS and IRQ_ENABLE bit 7 behave as in release 2.1 and now stand in the
  RTL.
- REVISION 0x0300: base revision 0x03, metal revision 0x00.
- The chip is laid out anew. The flow sizes the tester inputs' test-mode
  hold chains again on the routed wires, repairs the nets behind test_mode,
  and balances the host test clock without passing its aim (run record
  Release 3.0 runs, section Layout runs).
- The ECOs of releases 1.1 and 2.1 are outside the build. Their patches,
  scripts and rules stay in the tree and run from their own commits.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (eco2-1)
     - Release 3.0 (dev-9)
   * - REVISION
     - 0x0201
     - 0x0300
   * - A decoder_reset 1 to 10 ns either side of a host_last transfer
     - neither block_drained nor drain_abandoned in 3 or 4 of 5 tries
     - exactly one, with the block's RESULT when drained (reset_report)
   * - Synthesized chip cells (sign-off's count)
     - 12,002 (release 2.0)
     - 11,889
   * - Routed chip cells
     - 19,150 (release 2.0's cells, 37 spares taken)
     - 19,566
   * - Worst setup and hold slack, chip sign-off
     - +0.758 ns, +0.058 ns
     - +0.409 ns, +0.065 ns
   * - Flat timing across both levels
     - +0.667 ns, +0.035 ns
     - +0.219 ns, +0.037 ns
   * - Core clock insertion at the slow corner
     - 2.603 ns (release 2.0)
     - 3.263 ns
   * - Workload power, typical corner
     - 67.48 mW
     - 67.67 mW
   * - Wire length
     - 2,436,340 um
     - 2,411,205 um
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, and the 15 hand mutants
   * - Line and branch coverage, chip configuration
     - 99.7% and 99.1%
     - 99.7% and 99.1%

What was run and what was not
-----------------------------

Release 3.0 was built and signed off from a clean checkout of 6dad1ac in
run release-9: one ``make signoff`` rebuilt both levels, whose final DEF
files came out byte-equal to the development build's (dev-9), and gave
SIGNOFF PASS for the partition (28 checks) and the chip (31), with nothing
pending and every one of the project's scripts passing. ``make handoff``
then wrote release 3.0's views (``runs/release-3.0.rst``). The partition's
figures are release 2.0's. Not run for release 3.0: a review of the chip
flow's changes, resets at a drain's start or two resets together in the
testbench (a scratch sweep of the review covered them in zero-delay
simulation), and the wider reset sweeps, which ran by hand only.

Release 2.1
===========

Release 2.1 is release 2.0 with metal-only ECO 2 (Hawfinch-ECC metal-only
ECO 2). A drive that keeps a log of marginal discs had to read RESULT after
every block_drained to find the blocks that stopped after pass 6 without the
stop rule met. STATUS bit 7, block_unverified, is set with block_drained
for those blocks, and IRQ_ENABLE bit 7 enables it into irq, so the host
takes an interrupt on them alone. REVISION reads 0x0201.

What changed
------------

- STATUS and IRQ_ENABLE bit 7 (block_unverified), RW1C like the other
  bits. Bits 15:8 read 0.
- REVISION 0x0201: metal revision bit 0's read net moves from the bit's
  tie-low cell to its tie-high cell.
- The change is made in the metal and via layers alone. The masks of
  Metal1 to Metal5 and Via1 to Via4 change, drawn and fill. Activ, GatPoly,
  Cont, every other layer below Metal1 (device fill included), TopVia1,
  TopMetal1, TopVia2 and TopMetal2 are release 2.0's (``make eco-gds-xor``,
  run eco2-1).
- The new logic stands on 37 spare cells of groups 010, 013, 014, 018 and
  019 (33 gates: 8 a22oi, 11 inverters, 8 nand2, 3 nor2, 2 o21ai and a
  mux2, and 4 flip-flops), which are renamed after the logic they now are.
  Seven gates of release 2.0 drive nothing any more and stay in place.
- The four new flip-flops are on the scan chains, which grow to 2366, 2367,
  2366 and 2365 flip-flops.
- The partition, its views and its GDS are release 2.0's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release-7)
     - Release 2.1 (eco2-1)
   * - Cells by master and place, fill included
     - 181,722
     - 181,722, none added, removed, moved or resized
   * - Spare cells at the chip
     - 946
     - 909, 37 taken
   * - Worst setup slack, slow corner
     - +0.758 ns (host_data[0] output), +1.380 ns between registers
     - +0.758 ns (host_data[0] output), +1.207 ns between registers
       (reg_addr[4] to reg_rdata[7], through the spares)
   * - Worst hold slack, fast corner
     - +0.060 ns (shift), +0.080 ns (func)
     - +0.058 ns (shift), +0.080 ns (func)
   * - Flat timing across both levels, func slow and shift fast
     - setup +0.667 ns, hold +0.036 ns
     - setup +0.667 ns, hold +0.035 ns
   * - Workload power, typical corner
     - 67.47 mW
     - 67.48 mW
   * - Static IR drop, VDD and VSS
     - 0.459% and 0.355%
     - 0.459% and 0.355%
   * - Wire length
     - 2,416,680 um
     - 2,436,340 um
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, and the ten hand mutants of bit 7 and REVISION
   * - Line coverage
     - 99.6%
     - 99.7%

What was run and what was not
-----------------------------

Release 2.1 was built and signed off from a clean checkout of b86f476 in
run release-8: one ``make signoff`` rebuilt release 2.0, whose final DEF
files came out byte-equal to release-7's, and ECO 2, and gave SIGNOFF PASS
for the partition (28 checks), the chip of release 2.0 (31) and the ECO
chip (32), with nothing pending and every one of the project's scripts
passing, among them the clock report, the floorplan check, flat timing,
scan shift, the four-state simulation, the pad list, the bus report, the
pin-edge query, the layer XOR and the hand mutants of bit 7 and REVISION.
``make handoff`` then wrote release 2.1's views (``runs/eco-2.rst``). The
ECO's spares were chosen nearest to their logic, and the router moved 2
nets that the patch does not touch to reach them; the goal on rerouted nets
counts, before the run, the 25 nets whose Metal2 passes over a taken
spare's pin. The frozen check counts the 37 renamed spares as added and
removed, so those goals stand at 37, not 0. Not run for release 2.1: the
partition's sign-off against an ECO (its GDS, views and RTL are release
2.0's), and an UNVERIFIED block whose pass 6 is clean after a failed pass 5.

Release 2.0
===========

Release 2.0 is a new base of all layers, built so that a later change of
metal and via layers alone can add logic and mark the part. It was built and
signed off from a clean checkout of 3d1bf2d in run release-7
(``runs/release-2.0.rst``): SIGNOFF PASS for the partition and for the chip,
with nothing pending. The run before it, release-6, had left the chip's drc
check open on two Metal2 spacing markers at u_bis's pin edge. Release 1.1
stays buildable from commit de00cfa.

What changed
------------

- STATUS and IRQ_ENABLE bit 6 (block_failed) are in the RTL, as release 1.1
  specifies them, and eco/ holds no patch.
- The read-only REVISION register at 0x08 reads 0x0200: base revision 0x02,
  metal revision 0x00. Each metal revision bit has a tie-high and a tie-low
  cell fixed side by side, one of them wired, so that a metal-only change can
  set it. Unmapped addresses are 0x09 to 0x7F.
- Spare-cell groups at both levels, placed and fixed on a grid before global
  placement, every input tied low through a tie cell of the group, outputs
  open, spare flip-flops outside the scan chains (Hawfinch-ECC
  specification, section Spare cells).
- The SRAMs' tied inputs share tie cells, at most 8 pins within 40 um of
  edge each, except u_bis's (the 256x16 macro), which keep a tie cell each:
  shared tie nets along its pin edge broke the Metal2 spacing rule M2.b in
  release-6.
- The final and ECO stages extract the routed wires with the technology
  LEF's via resistance. The platform's RC settings had put a tenth of it in
  the layout database, and the ECO stage had read a test-mode hold miss of
  0.052 ns as 0.022 ns of slack.
- Every SRAM clock pin sits on a clock leaf whose buffer is within 150 um;
  the clock report checks it.
- The timing views of both levels are written underated by an explicit
  setting. The partition's views are byte for byte what they were, because
  the model writer never carried the derate.
- Each tester input other than the scan chains gets its test-mode hold from
  one delay chain at its pad.
- The testbench reads REVISION and the new unmapped range, keeps every check
  of bit 6, and a new block that stalls the correction output catches
  partition mutant 99. The hand mutants of bit 6 and REVISION run in CI.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-5)
     - Release 2.0 (release-7)
   * - Placed cells, partition and chip
     - 32,628 and 17,119 (release-4)
     - 33,060 and 16,443
   * - Final cells, partition and chip
     - 34,131 and 20,436
     - 34,678 and 19,150
   * - Spare cells, partition
     - none
     - 425 in 25 groups: 50 inv_2, 50 nand2, 50 xor2, 25 each of nor2,
       a21oi, a22oi, o21ai, mux2, buf_4 and sdfrbpq_1, 100 tielo
   * - Spare cells, chip
     - none
     - 946 in 43 groups: 129 each of inv_2, nand2 and a22oi, 86
       sdfrbpq_1, 43 each of nor2, a21oi, o21ai, mux2 and buf_4, 258 tielo
   * - Tie cells in the chip
     - 2,184 (about 2,170 at the SRAM pins)
     - 686 (396 at the SRAM pins, 126 of them at u_bis; 258 in spare
       groups; 16 revision bits)
   * - Utilization, partition and chip (sign-off)
     - 64.7% and 58.6%
     - 65.4% and 58.6%
   * - Worst setup, partition and chip
     - +1.527 ns and +0.722 ns
     - +1.588 ns and +0.758 ns
   * - Worst hold, partition and chip
     - +0.093 ns and +0.045 ns
     - +0.097 ns and +0.060 ns
   * - Flat timing, setup and hold
     - +0.594 ns and +0.033 ns
     - +0.667 ns and +0.036 ns
   * - Core clock insertion and skew, slow
     - 2.713 ns and 0.216 ns
     - 2.603 ns and 0.257 ns
   * - Workload power, chip and partition
     - 67.74 mW and 11.12 mW
     - 67.47 mW and 11.11 mW
   * - Leakage, partition and chip, typical corner
     - not recorded
     - 7.81 uW and 11.78 uW (sign-off power check), of which the spare cells
       0.06 and 0.16 uW (spares-1)
   * - Static IR drop, chip and partition
     - 0.473% and 0.042%
     - 0.459% and 0.039%
   * - Mutants caught, partition and chip (all, control)
     - 29 of 30 and 18 of 20; 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20; 29 of 30 and 19 of 20
   * - Line and branch coverage, partition and chip
     - 99.5% and 98.2%; 99.6% and 98.8%
     - 99.5% and 98.7%; 99.6% and 99.0%

What was run and what was not
-----------------------------

Run release-7 ran ``make signoff`` and ``make handoff`` from a clean checkout:
both levels to GDS, the sign-off command at both levels, and the project's own
scripts with their bad inputs. ``make mutant-proofs`` was run proof by proof during the work, and
once whole after release-7 (run proofs-7, 119 minutes, exit 1 with 5 of its 13
proofs as expected; ``runs/release-2.0.rst``). No silicon has been built or
measured, and the metal-only change that the spares and revision bits allow
has not been tried.

What stays open
---------------

The README's section What is closed and what is open lists them: the
surviving mutants chip 15 and 96 and partition 7 and 103, the undecided rtl
points, scaled corner parasitics, the 142.9 um channels, the chip's spare
share and the spare-free channels, the delay chains at the tester pads and
their margin, three SRAMs on leaf buffers of their own, the platform's via
figures in the estimates before routing, and u_bis's tie cells chosen by
macro type with no check of the kit's pin layouts in the flow.

Release 1.1
===========

Release 1.1 is release 1.0 with functional ECO 1, made on release 1.0's
routed chip. It is built and signed off from a clean checkout in run
release-5 (``runs/eco-1.rst``), and tagged v1.1 on de00cfa, the commit that
the run's hand-off names. The commits after it add the run's record, the
documents and ``make eco-mutants``.

The change
----------

STATUS bit 6, block_failed, is set when the host_last word of a block whose
result is FAILED is transferred, in the same cycle as block_drained, and
IRQ_ENABLE bit 6 enables it into irq. A host of release 1.0 must read RESULT
after every block_drained to find a failed block; with bit 6 it can take an
interrupt on failed blocks alone. Nothing else in the register map changes
(Hawfinch-ECC interface, section Registers).

How it was made
---------------

The change is kept as patches in ``eco/``, one to the register block's RTL
and one to the testbench, so that ``rtl/`` and ``tb/`` keep release 1.0 and
rebuild its databases. ``make eco`` synthesizes the patched RTL, finds the
changed registers by comparing it with release 1.0's synthesis, and puts
their logic into a copy of release 1.0's routed chip, reusing every net
that the chip already has (Hawfinch-ECC functional ECO 1). The partition,
its views and its GDS are release 1.0's.

- 29 cells added: 21 logic cells, 4 scan registers (status[6],
  irq_enable[6], and bit 6 of the SPI write data in the bridge and the
  slave, which release 1.0's synthesis had removed as unread), and 4
  buffers beside clock and scan enable nets that were at the fanout limit.
- 8 gates of the old irq and reg_rdata[6] logic swept, no cell moved or
  resized.
- 87 nets touched, as counted from the patch before the run, and no other
  net's wires moved.
- The chains hold 2364, 2364, 2366 and 2366 flip-flops.

What else is new
----------------

- The hand-off SDC files source nothing: the partition's port budgets carry
  the clock arrival as a number for each corner (``make handoff-sdc``).
- The partition's timing views cover the shift mode as well as func.
- The chip's [[timing.macro_pin]] entry gives the true reason for setting
  the output pads' capacitance limit aside: the pins' max_capacitance (0.66
  to 2.63 pF), not the delay tables, which reach 10 to 30 pF.
- The floorplan check also runs on routed layouts, and its make targets fail
  on a crash or a missed item.

Signed-off figures
------------------

Run release-5 (``runs/eco-1.rst``): SIGNOFF PASS for hawfinch_decoder (28
checks), hawfinch_chip (31) and hawfinch_chip-eco1 (32). The ECO chip keeps
release 1.0's timing: setup +0.722 ns at the host_data outputs and +1.292 ns
between registers, hold +0.045 ns, flat setup +0.594 ns and hold +0.033 ns,
67.74 mW, IR drop 0.473%. ``make handoff`` wrote 31 files from de00cfa.

What stays open
---------------

The README's section What is closed and what is open lists the weaknesses
of release 1.1: the surviving mutants of release 1.0, no drawn mutant in the
new bit's logic beyond the hand-made ones, the undecided rtl points, scaled
corner parasitics, the 142.9 um channels, the tie cells and distant SRAM
clock pins, the ECO's branch buffers without a skew budget of their own, and
the derate setting of the partition's views stage. No silicon has been built
or measured.

Release 1.0
===========

Release 1.0 is the first signed-off release of Hawfinch-ECC, the product-code
Reed-Solomon decoder chip in IHP SG13G2 at 100 MHz. It is built and signed
off from commit 7ea54df, and tagged v1.0 on the commit that records that run.
The commits after the tag add the record of its sign-off figures and a
testbench check (f2aac8e) that catches one more mutant. They are not part of
release 1.0.

What it contains
----------------

- The RTL of both levels, hawfinch_chip with its 80-pad ring and ten SRAMs,
  and the hardened partition hawfinch_decoder, with CHIEN_POSITIONS = 4.
- The testbench with its eleven runs, the reference model and its cases, the
  unit tests and the loop-latency, four-state and scan-shift simulations.
- The constraints of the func and shift modes for both levels.
- The synthesis, floorplan, scan, power grid, placement, clock tree,
  routing, ECO, fill, extraction and view scripts of both levels.
- The sign-off configurations of both levels and the project's own checks
  (flat timing, clock report, floorplan check, bus report, pad list,
  equivalence).
- The documents: specification, interface, design review, bus plan, pad
  list, integration notes and these notes.

``make handoff`` builds the views that chip integration receives, listed in
Hawfinch-ECC integration, section Views and how they were made. They are
built from the sources and are not committed.

What is signed off
------------------

One ``make signoff`` from a clean checkout of 7ea54df (run release-4,
``runs/release-1.0.rst``) gave SIGNOFF PASS for hawfinch_decoder with 28
checks and for hawfinch_chip with 31 checks, and the project's own scripts
passed on the same build. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - Turnaround of the workload's worst block
     - 20,700 cycles
     - 20,150, on the RTL and on every netlist
   * - Longest pass of the workload
     - about 2,160 cycles
     - 2,205
   * - Correction loop, row and column passes
     - 7 cycles
     - 3 and 3, on the RTL
   * - Worst setup slack at the slow corner, chip and partition
     - 0
     - +0.722 ns and +1.527 ns
   * - Worst hold slack at the fast corner, chip and partition
     - 0
     - +0.045 ns and +0.093 ns
   * - Flat timing across both levels, setup and hold
     - 0
     - +0.598 ns and +0.033 ns
   * - Core clock insertion and skew, slow corner
     - 3.5 ns and 0.6 ns
     - 2.713 ns and 0.216 ns
   * - Static IR drop, chip and partition
     - 2% and 1%
     - 0.473% and 0.042%
   * - Workload power, typical corner
     - none
     - 67.71 mW for the chip, 11.12 mW of it in the partition
   * - Die
     - 3,280 um square
     - 3,280 um square, 49,747 cells placed

Changes since the closure build
-------------------------------

- Each level's slow and fast SPEF is the final nominal extraction with the
  capacitance of the sign-off corners, and the partition's timing views, the
  chip's ECO, the clock report, flat timing and the bus report read the file
  of their corner. The chip was laid out again on those views
  (``runs/corner-parasitics.rst``).
- ``make handoff`` writes both levels' views at every corner with a
  manifest, the chip's own LEF and Liberty included.
- The bus plan covers the partition-edge groups and counts the repeaters by
  cell type. The pad list is generated and checked from the final layout.
- The testbench's host run carries a block with added errors that fills a
  whole search bank, and its reset_length run sends a block start just
  after rst_n in capture mode. They catch chip mutant 24 and partition
  mutants 28 and 101.

What stays open
---------------

Nothing is pending in the sign-off configuration. These weaknesses are known.

- Mutants that survive the testbench: chip 15 and 96, partition 7, 13, 99
  and 103. The mutant checks pass on count. For all but partition 13 no input
  at the pins was found that tells them from the design
  (``runs/release-1.0.rst``). A testbench change after the release, f2aac8e,
  catches partition 13.
- The partition's rtl check leaves 42 registers of Chien positions 1 to 3
  undecided in its proof. The equivalence run proves them.
- The kit has one set of extraction rules, so the corner SPEF files are
  scaled from the nominal extraction.
- The hand-off SDC files source the sign-off command's SDC helper, and the
  timing views hold no test-mode timing.
- The loop latency is measured on the RTL only.
- No silicon has been built or measured.
