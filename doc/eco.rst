=============================
Hawfinch-ECC functional ECO 1
=============================

Functional ECO 1 adds STATUS bit 6, block_failed, to the routed chip of
release 1.0 and releases the result as 1.1. The partition, its views and its
GDS are those of release 1.0, and the chip keeps its ports, pins, outline,
placement and clock tree.

From release 2.0 on, bit 6 is in rtl/ and tb/. Release 1.1 is rebuilt from
its own commit, de00cfa (see the README). The functional ECO flow below
(``ECO_METAL_ONLY=0``) and the metal-only flow of ECO 2 (Hawfinch-ECC
metal-only ECO 2) stand outside the build from release 3.0: their make rules
are in eco/eco.mk, which no makefile includes, and they run from the
Makefile at the commit of their release. The rest of this document records ECO 1 as it was
made on release 1.0.

The change
==========

A host of release 1.0 must read RESULT after every block_drained to find a
failed block. With block_failed it can take an interrupt on failed blocks
alone.

- STATUS bit 6 is set when the host_last word of a block whose result code is
  FAILED (3) is transferred, in the same cycle as block_drained. It is RW1C,
  and an event and a clearing write in one cycle leave it set, as for the
  other bits (Hawfinch-ECC interface, section Where requests meet).
- IRQ_ENABLE bit 6 enables it into irq, which follows STATUS and IRQ_ENABLE
  within 3 core_clk cycles.
- Bits 15:7 of both registers read 0. A block with the result VERIFIED or
  UNVERIFIED never sets bit 6.

The register block already receives the drained block's result with
ev_block_drained, so the RTL change stays inside hawfinch_registers:
eco/registers.patch widens status, status_events, status_clear and
irq_enable to 7 bits and adds ev_block_failed. eco/testbench.patch adds the
checks of the new bit to the chip testbench. ``make eco-sources`` applies
both to a copy of rtl/, tb/ and the test cases in build/eco/src.

What the netlist needs
======================

``make eco-patch`` synthesizes the patched RTL with release 1.0's script and
settings (build/eco/hawfinch_chip/synth.v, the ECO's reference netlist) and
runs scripts/eco_patch.py. The script simulates three netlists with the same
random and biased vectors on the same cut points (register, pad, SRAM and
partition outputs and input ports): release 1.0's synthesized netlist, the
patched one and release 1.0's routed chip. A register, macro or port input
whose function differs between the two synthesized netlists is changed, one
that only the patched netlist has is new. For each, the script builds the
input from the patched netlist's gates and stops at every net whose function
the routed chip already has, so that those nets are reused. Equal simulation
vectors do not prove two nets equal; the sign-off command's equiv check
proves the final netlist against the patched synthesis afterwards.

The comparison found two changed and four new registers, and no other
difference among 16,474 register, macro and port inputs:

.. list-table::
   :header-rows: 1

   * - Register
     - Kind
     - Why
   * - u_registers/irq
     - changed
     - The OR of the enabled bits takes in bit 6
   * - u_registers/reg_rdata[6]
     - changed
     - STATUS and IRQ_ENABLE read back bit 6
   * - u_registers/status[6]
     - new
     - The new bit
   * - u_registers/irq_enable[6]
     - new
     - Its enable
   * - u_spi_bridge/reg_wdata[6]
     - new
     - Bit 6 of the write data, which release 1.0's synthesis removed as
       unread
   * - u_spi_bridge/u_spi_slave/request_wdata[6]
     - new
     - The same bit in the SPI domain's held word

The last two are outside the register block, although the RTL patch is not:
nothing in release 1.0 read bit 6 of a written word, so synthesis removed
those registers, and writing 1 to bit 6 needs them again. Their inputs come
from bit 5 of the SPI shift register and from the load enables of their
neighbours in each register, all of which release 1.0 still has.

Reused nets keep the cells' fanout limit of 8: a net that would drive more
is not reused, and its function is built again from the patched netlist's
gates (three reset nets were passed over so). Each new register takes the
clock and scan enable of the register one bit below it, or of a like net
within 250 um where that one is full. Every clock leaf near the three core_clk
registers already drives 8 sinks, and so does the scan enable net near the
SPI bridge, so the script adds a buffer of the same cell beside the full
net's own buffer, on that buffer's input net or on the input of a like buffer
at the same depth of the tree with a load to spare: three clock branches
(eco1_branch0 to 2, sg13g2_buf_4) and one scan enable branch (eco1_branch3,
sg13g2_inv_2).

The patch therefore needs 21 logic cells, 4 branch buffers and 4 registers
(29 cells), sweeps 8 gates of the old irq and reg_rdata[6] cones that then
drive nothing, and touches 87 nets: 29 new ones, 48 routed nets that gain or
lose pins, the 8 nets of the swept gates, and VDD and VSS. These counts come
from the script before any layout step, in build/eco/hawfinch_chip/patch.rpt,
and the ECO's sign-off goals hold the run to them.

How the layout is changed
=========================

``make eco`` runs the chip's layout alone from release 1.0's build, in
build/eco/hawfinch_chip:

1. The patch stage (flow/eco/patch.tcl) reads a copy of release 1.0's final
   chip database and takes the fill cells out. It creates the new cells, all
   named eco1_g* and eco1_branch*, their nets eco1_n* and eco1_branch*_net,
   and the four registers under their RTL names, which the equivalence and
   rtl checks pair by name. Names with hierarchy or bus characters are
   written escaped, as the database keeps the others.
2. Each new register is a scan flip-flop (sg13g2_sdfrbpq_1) on the clock,
   scan enable and reset that the patch gives it. The stage traces release
   1.0's chains through the database and puts each register into the
   shortest chain, just ahead of the nearest chained register on the same
   clock root within 150 um, so that no lockup latch is needed. It then traces
   the chains again and writes the chain report that the scan-shift
   simulation reads: 2364, 2364, 2366 and 2366 flip-flops.
3. The two changed registers' D pins move to their new logic, and the gates
   that then drive nothing are swept back towards the registers.
4. Every new cell is put on the nearest free site within 150 um of the middle
   of the cells that it connects to, where no routed Metal1 or Metal2 shape
   of another net lies within 0.3 um of it, so that the router has no reason
   to move another net's wires to reach its pins. Every start cell is LOCKED
   while the legalizer runs and PLACED again afterwards, so no start cell
   moves.
5. The wires of nets that lose pins are freed. Nets that only gain pins keep
   their wires and get a branch. Global routing runs incrementally.
6. The router routes the changed nets. The stage compares every other routed
   net's wire shapes with those before; where the router moved some to make
   way, the stage takes the route back and routes again with those nets
   given way last (``-first_nets``), up to three rounds. In the ECO's run the
   first round moved two nets and the second none. The wiring is then checked
   for opens and the router's rule check must be clean.
7. The chip's own eco stage (markers and test-mode hold on the extracted
   wires) and final stage (fill, extraction, reports) follow unchanged, then
   the GDS with the partition's GDS, fill and seal ring, the corner SPEF and
   the chip's views.

.. image:: images/eco_region.png
   :width: 480
   :alt: The register block's region of the ECO chip, new cells outlined

The picture (``make eco-picture``) shows 340 by 380 um of the ECO chip
around the register block, with the 29 new cells outlined and the partition
to the right.

Sign-off
========

signoff/hawfinch_chip_eco.toml includes the locked chip limits and the chip
settings that release 1.0 uses (signoff/hawfinch_chip.common.toml), names the
ECO's files and the ECO design description (designs/hawfinch_chip_eco.json,
whose RTL and testbench are the patched copies), and adds:

- a [frozen] table against release 1.0's routed chip, keeping ports, pins,
  pin order, outline, placement and clock tree. Its exceptions are the eight
  swept gates, the four registers that join the clock tree and the three
  clock branch buffers.
- goals on the frozen check's figures: cells_added at most 29,
  cells_removed exactly 8, cells_moved and cells_resized 0, and
  nets_rerouted at most 87.

The equiv check proves the ECO's final netlist against the patched
synthesis, and the rtl check compares it with the patched RTL. The partition
is not signed off again for the ECO: its GDS, views and RTL are those of
release 1.0, whose sign-off run of the partition the ECO chip's levels and
lvs checks read.
