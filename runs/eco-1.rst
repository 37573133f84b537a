Functional ECO 1 and release 1.1
================================

Functional ECO 1 adds STATUS bit 6, block_failed, to release 1.0's routed chip (``doc/eco.rst``). This record
covers how the ECO stages came to their present form and the runs that signed it off.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it was
   * - eco-dev
     - Development runs of the ECO stages in the working build, from a chip build that turned out not to be
       release 1.0's (below). Not used for any figure.
   * - eco-6
     - The ECO stages at b2f900d on release 1.0's chip (copied from release-4's build), then the sign-off
       command on the ECO configuration and ``make eco-checks``, in the working build.
   * - eco-record
     - The bench, size, placement, routing, slack, exceptions, constrained and power checks of the ECO
       configuration with ``--record`` on eco-6's build, which wrote the ECO's rows of ``runs/signoff.csv``.
   * - release-5
     - ``make signoff`` and ``make handoff`` from a clean clone (below).

What the development runs found
-------------------------------

The first patch was made against the working build's chip, whose placement had been made with a thread count
other than release 1.0's: its final DEF differed from release-4's although every stage's inputs were equal.
From eco-6 on, the ECO starts from release 1.0's routed chip, which a clean ``make signoff`` builds byte for
byte at the default thread count (release-3 and release-4 gave byte-equal DEF files).

The first sign-off run of the ECO failed the electrical check on fanout: the new registers had joined clock
leaves that already drove 8 sinks, the cells' limit, and two reused nets had reached 9 loads. The patch script
now keeps every reused net within the limit and gives each new register a like clock or scan enable net with a
load to spare, or a new buffer beside the full one (three clock branches and one scan enable branch).

The reviewer of the patch found that the new registers' names were written unescaped and turned into bus
wires in the final netlist (``doc/design_review.rst``, section Review of functional ECO 1). The stage now
escapes them, and ``make check-eco-names`` guards it.

The router moved the wires of nets that the patch does not touch: 16 nets with the first placement, 3 once the
new cells sat on sites clear of routed Metal1 and Metal2. Holding every other net as a special net under
obstructions kept those wires but left markers on the new nets, and moved 52 nets elsewhere on the die, so it
was dropped. Routing again with the moved nets given way last (``-first_nets``) moved none: in eco-6 the first
round moved two nets and the second none.

The floorplan check, written for the placed layout, stopped on the routed DEF, and ``make check-floorplan``
had not failed on that, because its output went through ``grep``. The check now reads the signal wiring from
the DEF text and follows the whole buffered scan-out path; on release 1.0's final DEF it gives 14 checks, 0
missed, and both targets now fail on a crash or a missed item. The ECO first put all four registers into one
chain, which the check's balance rule of 2 fails; they now go into the shortest chain near them.

Run release-5
-------------

Run release-5 rebuilt release 1.0 and the ECO from a clean clone beside the project's
working folder so that the lock check finds the locked limits, with the build folder linked to an empty
folder, an empty HOME and only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set::

   make signoff && make handoff

It started from commit 20a58e9 at 07:12 and ended at 08:57 (105 minutes, with other runs on the machine). The
ECO's rows of ``runs/signoff.csv`` (commit de00cfa, run eco-record) were pulled into the clone at 07:45, while
the partition's sign-off ran and before the ECO's sign-off read the file; nothing else differs between the
two commits, and the hand-off's SOURCE file names de00cfa. Release 1.0's final DEF files of both levels came out byte-equal to release-4's, and the ECO's
final DEF byte-equal to eco-6's.

::

   SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS hawfinch_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hawfinch_chip-eco1: 32 passed; not applicable: rebuilt, faults
   figures: cells_added 29, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 85
   goals: cells_added 29 (at most 29), cells_removed 8 (exactly 8), cells_moved 0, cells_resized 0,
          nets_rerouted 85 (at most 87)
   handoff: 31 files

The frozen check found no change to ports, pins, pin order, outline, placement or clock tree beyond its
exceptions (the eight swept gates, the four registers and the three clock branches). It counts 85 rerouted
nets, two fewer than the patch's count of 87, which takes in VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 chip (release-5)
     - ECO chip (release-5)
   * - Worst setup slack, slow corner
     - +0.722 ns (host_data[1] output), +1.292 ns between registers
     - +0.722 ns (host_data[1] output), +1.292 ns between registers
   * - Worst hold slack
     - +0.045 ns
     - +0.045 ns
   * - Flat timing, func slow setup and hold
     - +0.598 ns, +0.235 ns
     - +0.594 ns, +0.235 ns
   * - Flat timing, shift fast hold
     - +0.033 ns
     - +0.033 ns
   * - Core clock insertion and skew, slow
     - 2.713 ns, 0.216 ns over 9171 sinks
     - 2.713 ns, 0.216 ns over 9174 sinks
   * - Workload power, typical corner
     - 67.71 mW
     - 67.74 mW
   * - Static IR drop, VDD and VSS
     - 0.473%, 0.433%
     - 0.473%, 0.434%
   * - Cell area (sign-off)
     - 444,241 um²
     - 444,664 um²
   * - Scan chains
     - 2364, 2364, 2364, 2364
     - 2364, 2364, 2366, 2366
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 15 and 96, as in release 1.0)
   * - Lines and branches covered
     - 99.56%, 98.77%
     - 99.56%, 98.77%
   * - DRC and LVS
     - 0 and pass
     - 0 and pass

The project's checks on the ECO build in release-5 (``make eco-checks``) gave the same lines as in eco-6
below, and the hand-off SDC files of both levels passed their comparison with the project's SDC at every
corner within 1 ps (426 port slacks at the partition, 76 in func and 82 in shift at the chip).

Mutants of the new logic
------------------------

The sign-off's mutant draw of the ECO configuration put one mutant into the register block, none into the
new bit. Three hand-made mutants of the new logic, each on a copy of the patched tree, were run through the
eleven testbench runs (``make eco-mutants``, ``eco/new_logic_mutants.sh``, run probe-eco in the working
build). The patched testbench failed on each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs failed
     - First message
   * - block_failed set for every drained block
     - 11
     - block 0: STATUS 0060 with block_drained, result code 1 (run workload)
   * - irq takes bit 6 without IRQ_ENABLE bit 6
     - 2
     - irq high with STATUS 0000 (run workload)
   * - a write of 1 never clears bit 6
     - 2
     - block 2: STATUS 0060 with block_drained, result code 1 (run workload)

Results of eco-6
----------------

Sign-off of the ECO configuration (eco-6): 29 checks passed, the frozen check and the goals among them
(nets_rerouted 85 of 87). Three failed for one reason: the partition's GDS in the working build had been
streamed again after the sign-off run that judged it, so lvs and levels found no sign-off of that GDS and
the power check left the partition's 11.1 mW out (56.62 mW against the recorded 67.74). Run release-5,
which signs the partition off in the same build, passed all three.

The project's checks on the ECO build (``make eco-checks``, eco-6):

::

   eco: names: build/eco/hawfinch_chip/final.v declares no bus wire beyond release 1.0's (0)
   test: the name check failed on a register bit written as a bus bit, as it must
   clock: pass slow insertion: 2.713 ns from the pad over 9174 sinks, limit 3.5 ns
   clock: pass slow skew: 0.216 ns, limit 0.6 ns
   clock: pass fast insertion: 1.110 ns from the pad over 9174 sinks, limit 3.5 ns
   clock: pass fast skew: 0.101 ns, limit 0.6 ns
   check: hawfinch_chip: 14 checks, 0 missed
   flat: PASS func slow: setup 0.594 ns, hold 0.235 ns, clocks propagated
   flat: PASS shift slow: setup 21.245 ns, hold 0.116 ns, clocks propagated
   flat: PASS func fast: setup 3.134 ns, hold 0.054 ns, clocks propagated
   flat: PASS shift fast: setup 23.370 ns, hold 0.033 ns, clocks propagated
   scan shift: PASS (chains of 2364 2364 2366 2366 flip-flops)
   four-state check passed
   pads: PASS 80 pads (42 signal, 8 VDD, 8 VSS, 11 IOVDD, 11 IOVSS), 20 on each side
   bus: 83 segments of 21 buses, worst setup 3.510 ns, worst hold 0.108 ns, 0 segments below zero

The 9174 core_clk sinks are release 1.0's 9171 and the three new core_clk registers.

Still open
----------

- The ECO's record rows were written from eco-6's build (run eco-record), not from release-5's; the two
  builds' ECO DEF files are byte-equal and release-5's record check passed on them.
- The scan enable branch (eco1_branch3) and the three clock branches were added because every leaf nearby was
  at the fanout limit. Their latency was checked only through the sign-off's clocks and slack checks and the
  clock report, which passed; no separate skew budget was set for them.
- The mutants of the new logic are made by hand (``make eco-mutants``); the sign-off's own draw put none
  there, and neither CI nor ``make signoff`` runs them.
