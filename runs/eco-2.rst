Metal-only ECO 2 and release 2.1
=================================

Metal-only ECO 2 adds STATUS bit 7, block_unverified, and metal revision
0x01 to release 2.0's routed chip with spare cells and wiring alone
(Hawfinch-ECC metal-only ECO 2). This record covers the development runs
that shaped the ECO stages, the recorded run and the sign-off.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it was
   * - base-check
     - ``make`` at b2b4782 in the working build, before the first ECO run.
       The chip's final DEF was byte-equal to release-7's (SHA-256
       beginning 715cdb175c40), which eco/base_chip_def.sha256 now holds.
   * - eco2-dev
     - Development runs of the spare stage, from release 2.0's routed chip.
       Not used for any figure.
   * - review-eco2
     - The reading of the patch, the spare mapping and the routing plan
       (Hawfinch-ECC design review, section Review of metal-only ECO 2).
   * - eco2-1
     - ``make eco`` at 82ab261 in the working build, then the fill change
       of dfd4034, then the sign-off command on the ECO configuration with
       ``--record`` and the project's scripts.
   * - release-8
     - ``make signoff`` and ``make handoff`` from a clean clone of b86f476
       (below).
   * - ci-10
     - ``.ci/run`` on a clean clone of 41554bd.

What the development runs found
-------------------------------

The first spare stage put a full Metal2 blockage over every SRAM pin's
hidden square. The router reads a blockage as another net's metal, and
release 2.0's own pin access wires end on the port, right against the
square, so it moved 621 of the SRAMs' nets in the first round and 586 after
three. Where a routed wire of the pin's own net lies within the spacing of
0.21 um, the blockage now starts that far deeper (3,328 of the 3,632 pins),
and the router moved no SRAM net. The shortened blockages were first as
thin as 0.04 um and were dropped when the database was written again, so
they now reach on into the macro's own obstruction to at least the layer's
width of 0.2 um.

release 2.0's chip has one wiring loop (net136, Metal1), which the stage
first counted as a fault of the ECO. It now compares the wiring faults with
the base's.

The reviewer found that the patch took the open tie-high output of metal
revision bit 7 as the source of bit 7 for the read multiplexer, so REVISION
read 0x0281; the fix is in the design review's table. The same review found
three wrong counts in the patch report and the dropped blockages.

The layer XOR of the first ECO GDS against release-7's failed: 13 Activ and
13 GatPoly fill boxes were missing near the new wires. The fill script keeps
device fill off the outline of every top-level instance, and the new vias
are such instances. The ECO now takes release 2.0's device fill arrays as
they are (dfd4034), and the XOR passes.

The router moves a few nets that the patch does not touch to reach the
taken spares' pins. Routing again with the moved nets given way last, and
putting the moved nets' own wires back over the new route, both failed to
avoid it: the put-back left 7 shorts and spacing markers, each between a
moved net and a new net at a spare's pin, and five rounds of giving way ended
with 2 nets moved (net2293 and net6103). Both run on Metal2 over the pins of
spares that the mapping took (spare_g014_a22oi_1 and spare_g019_inv_1).
Taking spares whose pins lie clear of other nets' Metal2 first, within
350 um, moved 3 nets in a trial run and was dropped. The patch script now
counts, before the run, every net whose Metal2 passes over a taken spare's
pin (25 nets, net2293 and net6103 among them) as a net that the patch may
reroute, and the goal on nets_rerouted takes that count.

Run eco2-1
----------

The patch script found two changed and four new registers among 16,486
register, macro and port inputs, and metal revision bit 0 to move. The 26
gates of the patched netlist's cones mapped onto 33 spare gates and 4 spare
flip-flops: 8 a22oi, 11 inverters, 1 mux2, 8 nand2, 3 nor2 and 2 o21ai, in
groups 010, 013, 014, 018 and 019. Seven gates of release 2.0 drive nothing
afterwards and stay in place: _15814_ (nand4), _15244_ (o21ai), _15812_ and
_15243_ (a22oi), _15813_ (nand2), _15241_ (a221oi) and _15240_ (nor2b).

::

   the patch needs: cells_added 0, cells_removed 0, spare cells taken 37, nets 134 (37 new,
     68 routed nets that gain or lose pins, 21 of them spare tie nets, 4 scan chain nets
     that the new registers split, and 25 nets over the taken spares' pins, which the
     router may move)
   eco: 3632 Metal2 blockages over the SRAM pins' hidden metal, 3328 of them shortened
     beside their own net's routed wire, 0 squares left open
   eco: route round 1, 7 other nets moved, 0 markers
   eco: route round 2 with the moved nets' wires put back, 0 other nets moved, 7 markers
   eco: route round 7, 14 nets first, 2 other nets moved, 0 markers
   eco: 181722 cells, each with its master and place of the base release; 37 spares taken
   eco: chains of 2366 2367 2366 2365 flip-flops, 4 more than the base release's 2365 2365 2365 2365

The spare mapping, from build/eco/hawfinch_chip/patch.rpt. A register's
distance is from the register one bit below it, a gate's from its target,
the mean place of the placed cells that it connects to.

.. list-table::
   :header-rows: 1

   * - Logic of the patched netlist
     - Spare
     - Group
     - Distance, um
   * - u_core/u_registers/irq_enable[7]
     - spare_g014_sdfrbpq_1
     - 014
     - 89.2 (from irq_enable[6])
   * - u_core/u_registers/status[7]
     - spare_g014_sdfrbpq_0
     - 014
     - 154.4 (from status[6])
   * - u_core/u_spi_bridge/reg_wdata[7]
     - spare_g018_sdfrbpq_1
     - 018
     - 250.8 (from reg_wdata[6])
   * - u_core/u_spi_bridge/u_spi_slave/request_wdata[7]
     - spare_g018_sdfrbpq_0
     - 018
     - 215.5 (from request_wdata[6])
   * - _13630_ as eco2_g0
     - spare_g014_inv_2
     - 014
     - 261.0
   * - _13629_ as eco2_g1
     - spare_g018_a22oi_0
     - 018
     - 274.2
   * - _13611_ as eco2_g2
     - spare_g014_nand2_0
     - 014
     - 104.2
   * - complement of _06044_ as eco2_g3
     - spare_g014_inv_1
     - 014
     - 61.1
   * - _13612_ as eco2_g4
     - spare_g019_inv_2
     - 019
     - 217.3
   * - _13653_ as eco2_g5
     - spare_g014_o21ai_0
     - 014
     - 106.0
   * - _13650_ as eco2_g6
     - spare_g014_nand2_2
     - 014
     - 118.2
   * - _13652_ as eco2_g7
     - spare_g018_o21ai_0
     - 018
     - 249.7
   * - _13651_ as eco2_g8
     - spare_g018_inv_2
     - 018
     - 36.3
   * - _13493_ as eco2_g9
     - spare_g018_mux2_0
     - 018
     - 89.0
   * - _13519_ as eco2_g10
     - spare_g018_inv_0
     - 018
     - 29.2
   * - _13518_ as eco2_g11
     - spare_g018_a22oi_2
     - 018
     - 69.5
   * - complement of _05935_ as eco2_g12
     - spare_g018_inv_1
     - 018
     - 80.7
   * - _15886_ (sg13g2_nand4_1, part 1 of 4) as eco2_g13
     - spare_g014_nand2_1
     - 014
     - 179.2
   * - _15886_ (sg13g2_nand4_1, part 2 of 4) as eco2_g14
     - spare_g018_nand2_0
     - 018
     - 222.8
   * - _15886_ (sg13g2_nand4_1, part 3 of 4) as eco2_g15
     - spare_g018_nor2_0
     - 018
     - 218.0
   * - _15886_ (sg13g2_nand4_1, part 4 of 4) as eco2_g16
     - spare_g019_inv_0
     - 019
     - 250.5
   * - _15884_ as eco2_g17
     - spare_g014_a22oi_2
     - 014
     - 157.0
   * - _15885_ as eco2_g18
     - spare_g014_a22oi_1
     - 014
     - 134.6
   * - _15380_ as eco2_g19
     - spare_g014_inv_0
     - 014
     - 238.9
   * - _15379_ as eco2_g20
     - spare_g010_a22oi_1
     - 010
     - 213.5
   * - _15378_ (sg13g2_nand3_1, part 1 of 3) as eco2_g21
     - spare_g010_nand2_1
     - 010
     - 134.3
   * - _15378_ (sg13g2_nand3_1, part 2 of 3) as eco2_g22
     - spare_g010_inv_0
     - 010
     - 8.6
   * - _15378_ (sg13g2_nand3_1, part 3 of 3) as eco2_g23
     - spare_g018_nand2_2
     - 018
     - 222.5
   * - _15375_ as eco2_g24
     - spare_g014_a22oi_0
     - 014
     - 188.6
   * - _15376_ as eco2_g25
     - spare_g010_a22oi_0
     - 010
     - 260.8
   * - _15377_ as eco2_g26
     - spare_g010_a22oi_2
     - 010
     - 214.3
   * - _15321_ as eco2_g27
     - spare_g019_nor2_0
     - 019
     - 261.6
   * - _13631_ (sg13g2_nand2b_1, part 1 of 2) as eco2_g28
     - spare_g019_inv_1
     - 019
     - 339.9
   * - _13631_ (sg13g2_nand2b_1, part 2 of 2) as eco2_g29
     - spare_g013_nand2_2
     - 013
     - 331.0
   * - _15310_ as eco2_g30
     - spare_g010_nand2_0
     - 010
     - 262.5
   * - _13602_ (sg13g2_nor2b_1, part 1 of 2) as eco2_g31
     - spare_g013_inv_2
     - 013
     - 358.2
   * - _13602_ (sg13g2_nor2b_1, part 2 of 2) as eco2_g32
     - spare_g014_nor2_0
     - 014
     - 228.2

The layer XOR of release 2.0's and the ECO's final GDS (``make
eco-gds-xor``) found 14 layers that differ, all metal or via, and no other:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area, um²
   * - Metal1, drawn and fill
     - 228.6 and 531
   * - Via1
     - 5.9
   * - Metal2, drawn and fill
     - 696.4 and 1,920
   * - Via2
     - 14.2
   * - Metal3, drawn and fill
     - 1,221.0 and 3,216
   * - Via3
     - 7.9
   * - Metal4, drawn and fill
     - 1,831.2 and 6,132
   * - Via4
     - 4.5
   * - Metal5, drawn and fill
     - 789.1 and 2,271

Activ, GatPoly, Cont, the wells, the implants and every other layer below
Metal1 are the same, device fill included, as are TopVia1, TopMetal1,
TopVia2 and TopMetal2 with their fill.

Sign-off of eco2-1
------------------

The sign-off command on the ECO configuration ran every check but drc, lvs
and antenna with ``--record`` (on cores 0 to 7), which wrote the ECO's rows
of ``runs/signoff.csv``, and those three in a run of their own beside it (on
cores 8 to 14). Between them every check passed; the record check had
nothing to compare in the first run, which wrote the rows::

   SIGNOFF PARTIAL hawfinch_chip-eco2 (not signed off): 28 passed; not applicable: rebuilt, faults, record;
     not run: antenna, drc, lvs
   figures: cells_added 37, cells_removed 37, cells_resized 0, cells_moved 0, nets_rerouted 111
   goals: 9 of 9 items passed
   frozen: base_layers, ports, pins, pin_order, outline 0 changes; clock_tree: frozen.except allows 8 changes
   PASS  antenna      1 of 1 items passed
   PASS  lvs          25 of 25 items passed, 1662 s
   PASS  drc          3 of 3 items passed, 3897 s

The frozen check counts the 37 renamed spares as removed and added by name;
base_layers, which compares masters and places with fill included, found no
change. nets_rerouted is 111: the patch's 109 nets that need wires (its
count of 110 less the open tie output of metal revision bit 0, which has no
wire before or after) and the 2 that the router moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release-7)
     - ECO 2 (eco2-1)
   * - Setup, func, slow corner, between registers
     - +1.380 ns (u_buf0_bank0 read data to its station)
     - +1.207 ns (reg_addr[4] to reg_rdata[7], through the spares)
   * - Setup at the host_data outputs, slow corner
     - +0.758 ns
     - +0.758 ns
   * - Hold, func, fast corner
     - +0.080 ns
     - +0.080 ns
   * - Hold, shift, fast corner
     - +0.060 ns (request_address[4] to reg_addr[4])
     - +0.058 ns (the same path)
   * - Flat timing, func slow setup and shift fast hold
     - +0.667 ns, +0.036 ns
     - +0.667 ns, +0.035 ns
   * - Workload power, typical corner
     - 67.47 mW
     - 67.48 mW
   * - Static IR drop, VDD and VSS
     - 0.459%, 0.355%
     - 0.459%, 0.355%
   * - Synthesized cells (the ECO's reference netlist)
     - 12,002
     - 12,042
   * - Wire length
     - 2,416,680 um
     - 2,436,340 um
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Lines and branches covered
     - 99.56%, 98.95%
     - 99.69%, 99.13%

The new read path from the register address to reg_rdata[7] is the chip's
worst path between registers, 0.17 ns below release 2.0's: its gates stand
on spares 130 to 360 um from their logic (the mapping table above), and it
takes two detours. Hold changed by at most 1.2 ps.

The project's scripts on the ECO build (``make eco-checks
test-check-eco-floorplan``, eco2-1)::

   eco: names: build/eco/hawfinch_chip/final.v declares no bus wire beyond the base release's (0)
   test: the name check failed on a register bit written as a bus bit, as it must
   clock: pass fast sram_leaf: 20 SRAM clock pins, farthest 136.0 um from its leaf driver, limit 150 um
   check: pass metal_value: metal revision 0x01 as wired
   check: pass spare_counts: 43 groups of 22 cells less 37 taken, 909 spare cells
   check: pass scan_chains: four chains of 2366 2367 2366 2365 flip-flops with the partition's 1271 1271 1271 1272,
     14 lockup latches
   check: note spare_eco: not judged after the 37 spares that the ECO took
   check: hawfinch_chip: 21 checks, 0 missed
   flat: PASS func slow: setup 0.667 ns, hold 0.267 ns
   flat: PASS shift fast: setup 23.443 ns, hold 0.035 ns
   four-state: scan: chain 0 returned the pattern after 2366 cycles, as its length (and chains 1 to 3)
   four-state: 5414 checks, every control output known
   pads: doc/pad_list.rst matches build/eco/hawfinch_chip/final.def in all 6 tables
   bus: 83 segments of 21 buses, worst setup 2.698 ns, worst hold 0.123 ns, 0 segments below zero
   total: 1626 runs in band, 11 past port, 1 past port on shared nets, 0 notch (band -0.52..+0.48 um, 10 pin edges)
   test: the floorplan check failed on a wrong metal revision and a missing taken spare, as it must

The pin-edge query gives the same figures as on release-7: the ECO put no
Metal2 beside an SRAM pin. The hand mutants of bit 7 and REVISION (``make
eco-mutants``) caught all ten in the testbench's runs spi, failure and
stop_rule, and the patched testbench failed on release 2.0's RTL in the spi
and failure runs (REVISION 0200, and IRQ_ENABLE bit 7 reading 0).

Run release-8
-------------

Run release-8 rebuilt release 2.0 and ECO 2 from a clean clone of b86f476
beside the project's working folder, so that the lock check finds the locked
limits, with the build folder linked to an empty folder, an empty HOME and
only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set::

   make signoff && make handoff

``make signoff`` started at 07:02 and ended at 10:41 (3 h 39 min, with run
ci-10 beside it for half an hour) and exited 0. Nothing was copied into the
clone. The final DEF files of both levels came out byte-equal to release-7's,
and the ECO's final DEF byte-equal to eco2-1's. Its summary::

   PASS  signoff-hawfinch_decoder: SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros,
         rebuilt, levels, goals, faults
   PASS  signoff-hawfinch_chip: SIGNOFF PASS hawfinch_chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  clock-report, test-clock-report, test-clock-sram, check-floorplan, equiv, four-state, loop-latency,
         check-pad-list-base, bus-report, test-extract, pin-edge-jogs, flat-timing, scan-shift,
         test-scan-trace-spare
   PASS  eco
   PASS  signoff-hawfinch_chip-eco: SIGNOFF PASS hawfinch_chip-eco2: 32 passed; not applicable: rebuilt, faults
   PASS  eco-checks, eco-mutants, eco-unverified-block, test-eco-unverified-block, eco-gds-xor,
         test-eco-gds-xor, spare-reach, test-spare-reach, test-check-eco-floorplan

The ECO's sign-off read the same figures as eco2-1 (record 17 of 17):
cells_added 37, cells_removed 37, cells_moved 0, cells_resized 0,
nets_rerouted 111, setup +0.758 ns, hold +0.058 ns, 67.48 mW, and drc
passed in 3,758 s. The project's scripts on the ECO build gave the lines of
eco2-1 above, the layer XOR the same 14 metal and via layers, and the ten
hand mutants were caught in 242 s.

``make handoff`` then wrote 31 files and their manifest into build/handoff,
with SOURCE "hawfinch-ecc b86f476" and no local changes: the ECO chip's GDS
(byte-equal to build/eco/hawfinch_chip/final.gds), netlist, SPEF at the
three corners, LEF, Liberty and SDC files, release 2.0's partition views
unchanged, and the pad list. Each hand-off SDC file of the chip matched the
project's constraints within 1 ps at both corners (76 port slacks in func,
82 in shift).

Run ci-10
---------

``.ci/run`` on a clean clone of 41554bd with an empty HOME, beside run
release-8 on the same machine, passed in 28 min 32 s (``CI PASS``). The
ECO configuration's lock, design and bench checks took 94 s, its hand
mutants 239 s (beside the layout steps) and the model check of its
UNVERIFIED block 2 s. The release 2.0 steps took what they took in ci-8 and
ci-9, slowed by the sign-off run beside them (the chip's function checks
450 s).
