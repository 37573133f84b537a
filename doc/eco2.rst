================================
Hawfinch-ECC metal-only ECO 2
================================

Metal-only ECO 2 adds STATUS bit 7, block_unverified, and sets the metal
revision to 0x01 on the routed chip of release 2.0, and releases the result
as 2.1. It changes the metal and via layers alone: every cell of release 2.0,
fill included, keeps its master and place, the new logic is built from the
chip's spare cells, and the metal revision bit 0 is moved from its tie-low to
its tie-high cell. The partition, its views and its GDS are those of
release 2.0.

From release 3.0 on, bit 7 stands in rtl/ and tb/, and the base revision is
0x03. The ECO's patches, scripts and flow stages stay in eco/, flow/eco/,
scripts/eco_patch.py, scripts/gds_xor.py and signoff/hawfinch_chip_eco.toml,
and its make rules in eco/eco.mk, outside the build and CI. They run from the
Makefile at tag v2.1 (commit b86f476), where this document's commands apply.

The change
==========

A drive that keeps a log of marginal discs must read RESULT after every
block_drained on a release 2.0 part to find the blocks that stopped after
pass 6 without the stop rule met. With block_unverified it takes an
interrupt on those blocks alone.

- STATUS bit 7 is set when the host_last word of a block whose result code is
  UNVERIFIED (2) is transferred, in the same cycle as block_drained. It is
  RW1C, and an event and a clearing write in one cycle leave it set
  (Hawfinch-ECC interface, section Where requests meet).
- IRQ_ENABLE bit 7 enables it into irq, which follows STATUS and IRQ_ENABLE
  within 3 core_clk cycles.
- Bits 15:8 of both registers read 0. A block with the result VERIFIED or
  FAILED never sets bit 7.
- REVISION reads 0x0201: base revision 0x02, metal revision 0x01.

eco/registers.patch makes the change in hawfinch_registers: status,
status_events, status_clear and irq_enable grow to 8 bits,
ev_block_unverified is added, and METAL_REVISION becomes 8'h01.
eco/testbench.patch adds the checks of bit 7 and of REVISION 0x0201 to the
chip testbench. ``make eco-sources`` applies both to a copy of rtl/, tb/ and
the test cases in build/eco/src. rtl/, tb/ and the release 2.0 flow stay as
they are, so ``make`` still builds release 2.0's databases, and the ECO
stages check that the chip's final DEF is release 2.0's before they start
(``make eco-base-check``, against eco/base_chip_def.sha256).

What the netlist needs
======================

``make eco-patch`` synthesizes the patched RTL with release 2.0's script and
settings (build/eco/hawfinch_chip/synth.v, the ECO's reference netlist) and
runs scripts/eco_patch.py with ``--spares``. As for ECO 1 (Hawfinch-ECC
functional ECO 1, section What the netlist needs), the script compares
release 2.0's synthesized netlist with the patched one, register by register,
and builds each changed or new register input from the patched netlist's
gates, stopping at every net whose function the routed chip already has. A
metal-only patch differs in four ways:

- The tie cells of the metal revision bits are read as one variable for each
  bit, whichever cell drives it. A bit whose read net moves from one tie
  cell to the other is rewired instead of rebuilt.
- Buffers of the patched netlist are passed through, since a spare gate
  drives its own load.
- A net whose function the routed chip has only on nets at the fanout limit
  of 8 is taken in its complement through a spare inverter where the
  complement has a load to spare.
- No gate is swept. A gate of release 2.0 that stops driving anything stays
  in place with its inputs as they are, and is listed.

The comparison finds two changed and four new registers, and moves metal
revision bit 0:

.. list-table::
   :header-rows: 1

   * - Register or bit
     - Kind
     - Why
   * - u_registers/irq
     - changed
     - The OR of the enabled bits takes in bit 7
   * - u_registers/reg_rdata[7]
     - changed
     - STATUS and IRQ_ENABLE read back bit 7
   * - u_registers/status[7]
     - new
     - The new bit
   * - u_registers/irq_enable[7]
     - new
     - Its enable
   * - u_spi_bridge/reg_wdata[7], u_spi_bridge/u_spi_slave/request_wdata[7]
     - new
     - Bit 7 of the written word, which release 2.0's synthesis removed as
       unread
   * - Metal revision bit 0
     - rewired
     - Its read net moves from u_low to u_high

How the gates map onto spares
=============================

The patched netlist's gates become spare cells by kind (Hawfinch-ECC
specification, section Spare cells). An inverter of any drive becomes the
spare sg13g2_inv_2, and a kind that the groups lack is built from kinds that
they hold:

.. list-table::
   :header-rows: 1

   * - Kind
     - Built from
   * - sg13g2_nand3_1
     - Two nand2 and an inverter
   * - sg13g2_nand4_1
     - Two nand2, a nor2 and an inverter
   * - sg13g2_nor2b_1, sg13g2_nand2b_1
     - An inverter and a nor2, or an inverter and a nand2
   * - sg13g2_nor3_1, sg13g2_and3_1
     - nor2, inverter and nor2, or nand2, inverter, nand2 and inverter
   * - sg13g2_and2_1, sg13g2_or2_1, sg13g2_a21o_1
     - nand2, nor2 or a21oi, each with an inverter
   * - sg13g2_a221oi_1
     - An a22oi, an inverter and a nor2

The script simulates each of these against the kit's function of the cell
that it replaces before it uses it, and stops on a kind that it cannot build.

Each new register takes the nearest free spare flip-flop to the register one
bit below it, whose nets it shares. Its clock is the leaf of that register
or a like leaf at the same depth of the tree with a load to spare, the one
nearest the spare, and its scan enable is chosen the same way. RESET_B
takes the reset net of the register below, or a net of the same function
where that one is at the fanout limit (irq_enable[7] and reg_wdata[7]).
Each gate is then given a target, the mean place of the placed cells that
it connects to (a gate joined only to new gates takes the mean of theirs,
relaxed over 20 rounds), and the nearest free spare of its kind to that
target. Gates with more placed
neighbours choose first, and the targets are worked out again once every
gate has a spare, for a second choice. The script writes the mapping into
build/eco/hawfinch_chip/patch.rpt: for each spare, the logic cell of the
patched netlist that it stands for, its group and its distance from the
target. It also lists the routed nets whose Metal2 passes over a signal pin
of a taken spare, which the router may have to move to reach the pin, and
counts them among the nets that the patch needs.

How the layout is changed
=========================

``make eco`` runs the chip's layout alone from release 2.0's build, in
build/eco/hawfinch_chip:

1. The spare stage (flow/eco/spares.tcl) reads a copy of release 2.0's
   final chip database, fill cells included, and lifts every don't-touch
   while pins move.
2. Metal revision bit 0's read net moves from u_low's output to u_high's,
   and u_low's output takes u_high's open net.
3. Each taken spare's inputs leave its group's tie nets and join the
   patch's nets, its output drives its new net, and it is renamed: gates to
   eco2_g*, flip-flops to their RTL names, which the equivalence and rtl
   checks pair by name and the scan steps count as registers.
4. Each new flip-flop goes into a chain just ahead of the nearest chained
   register on its own clock root within 350 um, of the shortest chain
   there, so that no lockup latch is needed. The chains are traced again and
   the chain report is written for the scan shift simulation.
5. The changed registers' D pins move to their new logic.
6. A Metal2 routing blockage goes over each SRAM pin's hidden metal
   (below).
7. The wires of nets that lose pins are freed; nets that only gain pins keep
   their wires and get a branch. Global routing runs incrementally, and the
   router routes the changed nets on Metal1 to Metal5, curing antennas with
   metal bridges alone. Where it moves another net to make way, the route
   is taken back and run again with the moved nets' own wires put back,
   which stands if the rule check stays clean; otherwise it is run again
   with the moved nets given way last, up to five rounds.
8. The stage stops if a rule marker is left, if the wiring has more faults
   than release 2.0's, or if check_antennas reports a violation. It also compares every cell's master, place
   and orientation with release 2.0's, the taken spares under their old
   names, and stops on any difference.

The chip's own final stage (fill cells, which find no free site, extraction
and reports) follows. The chip's eco stage, which pads test-mode hold with
new buffers, does not run for a metal-only ECO. The GDS is streamed and
merged with the partition's GDS, metal fill is made again by the same fill
script over the whole chip, device fill is taken from release 2.0's GDS as
it is (``--device-fill-from``), and the seal ring is added. The fill script
keeps device fill off every top-level instance's outline, the new vias
included, so filling the device layers again would have changed Activ and
GatPoly near the new wires. The metal fill's tiles depend only on the
shapes near them, so it changes only where the wires changed.

.. image:: images/eco2_region.png
   :width: 480
   :alt: The register block's region of the ECO chip, the taken spares outlined

The picture (``make eco-picture``) shows 680 by 420 um of the ECO chip
around the register block, with the 37 taken spares outlined in their five
groups and the partition to the right.

Metal2 over the SRAM pins
-------------------------

The SRAM abstracts give each pin's Metal2 port only its first 0.26 um from
the macro edge, while the macro's layout continues the pin's metal for
another 0.26 um (a square of the pin's width) before the obstruction starts
at 0.52 um. Release-6's two M2.b markers were notches between a tie net's
Metal2 jog and such a hidden square of a pin on the same net
(Release 2.0 runs, section The M2.b markers at their cause). New ECO
wires run beside the same pins, so the spare stage puts a Metal2 routing
blockage over each hidden square of every SRAM pin, placed by query from
the macro's pin shapes and its orientation, before it routes.

The router reads a blockage as metal of another net. Where a routed wire of
the pin's own net (its access, which release 2.0's full rule check passed)
lies within the Metal2 spacing of 0.21 um of the square, the blockage starts
that much deeper than the port, so that it keeps every new wire out of the
square without flagging the pin's own access. A blockage over the whole
square made the router move 621 of release 2.0's SRAM nets in a development
run. ``make pin-edge-jogs`` runs on the ECO chip as on release 2.0.

Sign-off
========

signoff/hawfinch_chip_eco.toml includes the locked chip limits and the chip
settings that release 2.0 uses (signoff/hawfinch_chip.common.toml), names the
ECO's files and the ECO design description (designs/hawfinch_chip_eco.json,
whose RTL, testbench and test cases are the patched copies), and adds:

- a [frozen] table against release 2.0's routed chip, keeping base_layers,
  ports, pins, pin order, outline and clock tree. The four spare flip-flops
  that join the tree, under their spare names and their new ones, are its
  exceptions.
- goals on the frozen check's figures: cells_moved and cells_resized 0,
  cells_added and cells_removed exactly 37, and nets_rerouted at most 134.

The frozen check counts cells by name, so the 37 spares that the patch takes
and renames count as 37 removed and 37 added, although base_layers, which
compares every cell's master and place with fill included, finds no change.
The goals therefore hold the two figures to the count of taken spares rather
than to 0. nets_rerouted is held to the patch script's count before the run:
the 37 new nets, the 68 routed nets that gain or lose pins (21 spare tie
nets and metal revision bit 0's read net among them), the 4 scan chain nets
that the new registers split, and the 25 nets whose Metal2 passes over a
taken spare's pin, which the router may move to reach it.

The equiv check proves the ECO's final netlist against the synthesis of the
patched RTL, and the rtl check compares it with the patched RTL. The
testbench's eleven runs, coverage, mutants and gate-level runs are the ECO
configuration's own, on the patched sources. The partition is not signed off
again for the ECO: its GDS, views and RTL are release 2.0's, whose sign-off
run of the partition the ECO chip's levels and lvs checks read.

Running it
==========

``make eco`` runs the stages above from release 2.0's build, ``make
eco-checks`` runs the project's scripts on the ECO build (clock report,
floorplan check with the taken spares and the metal revision, flat timing,
scan shift, four-state simulation, pad list, bus report and the pin-edge
query), and ``make eco-signoff`` runs the sign-off command on the ECO
configuration. ``make eco-mutants`` runs the hand mutants of bit 7 and
REVISION, and ``make eco-gds-xor`` the layer XOR against release 2.0's GDS.
``make signoff`` runs all of them after release 2.0's levels, and ``make
handoff`` takes the ECO chip's views for release 2.1. Set
``ECO_METAL_ONLY=0`` for an ECO that places new cells (Hawfinch-ECC
functional ECO 1).
