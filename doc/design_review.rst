============================
Hawfinch-ECC design review
============================

The plan was reviewed by reading, against the requirements, before any
design work. Each fault below was shown with a concrete failing case, and
the fix is now part of Hawfinch-ECC specification. The run names are those
of the top-level testbench (plusarg +test=NAME).

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A burst fills rows 68 to 135 of one column. In pass 1 half the rows
       need a search, but all sit in pairs 34 to 67, so the search falls
       behind the scan, the pass grows to about 3,120 cycles and six passes
       miss the block time.
     - High
     - Pairs are taken from different parts of the block in turn (now the
       quarters order), a queue of key-equation results (now 4 deep) feeds
       the search. Packing positions across codewords at 6 positions is not
       built, because the design runs at 4 positions.
     - Run burst (pass_cycles) and run workload (turnaround_cycles)
   * - Pass 1 fails one row in every four. In pass 2 every column then
       writes a flag word per cycle while the deinterleaver needs 0.2 per
       cycle, so the pass stretches or incoming erasure flags are lost.
     - High
     - One outcome bit per codeword, each flag word written once per pass
       when all its rows or columns are decided (at most 0.25 writes per
       cycle), and the deinterleaver first on port B.
     - Run flags, with that failure pattern while the next block arrives,
       checking the drained data and pass_cycles
   * - A flag word is read and written in the same cycle, which the macro
       does not resolve and its model hides.
     - Medium
     - Grouped flag writes leave no such overlap. A write that meets a read
       of its word still waits one cycle, and every memory wrapper asserts
       that no read and write of one address share a cycle.
     - The wrapper assertions, live in every run on RTL and netlists
   * - A host-interface reset in mid-drain clears one FIFO pointer and not
       the other, so the host sees stale and repeated words and perhaps a
       second host_last. A decoder reset also cleared the register that
       held it.
     - High
     - Each FIFO is reset as a unit and its port stays not ready until both
       sides are out of reset. The deinterleaver drops the block in flight,
       the drain abandons its block and flags it, CONTROL is outside every
       soft reset, and each reset has a minimum length.
     - Runs soft_reset (each soft reset alone in mid-block and mid-drain,
       then an access in the first cycle after) and reset_length, and the
       four-state simulation after reset
   * - spi_cs_n held the whole SPI domain in reset. A frame that ends 25 ns
       after its last edge loses its held word, the request toggle falling
       back reads as a second write, the first frame after rst_n loses
       bits, and in shift spi_cs_n holds flip-flops in reset.
     - High
     - spi_cs_n clears only the bit counter and shift register, and not in
       test mode. The held word and toggles are cleared by rst_n alone with
       spi_sclk stopped.
     - Run spi (back-to-back frames with spi_cs_n raised right after the
       last edge, a first frame right after rst_n) and the scan shift
       simulation
   * - host_clk stood west of the north centre line, and host_ready taken
       against host_clk_out missed its cycle by about 0.55 ns.
     - Medium
     - The host pads take the east half of north, with host_clk at the
       corner beside host_clk_out. The host launches host_ready on
       host_clk, and it is timed against host_clk.
     - CI floorplan check (pad sides) and the port budgets of the sign-off
       run
   * - After a 90 degree turn, the Metal4 supply pins of the four rotated
       macros run parallel to the horizontal Metal5 straps, so none reaches
       the grid.
     - High
     - The rotated macros are fed from vertical TopMetal1 straps through
       stacked vias. Metal5 straps stay over the north and south macros.
     - CI floorplan check (macro supply connections) and the grid check of
       the sign-off run
   * - The east column needs 2,442 um against a 2,430 um core, the pad ring
       had no room for the seal ring, bond pads and core ring, and the pass
       tail was about 120 cycles, not 70.
     - Medium
     - Channels of 80 to 100 um, a core of at least 2.45 mm, a first die of
       3.15 mm, and the cycle budget re-derived at 2,160 cycles per pass.
     - CI floorplan check (die size), and the die derivation at RTL freeze

The review also worked through these cases and found that they held: the
bank, flag and burst-indicator address maps, two banks per scan cycle, the
3-cycle correction loop and its interlock (measured by the loop latency
test at the bank pins, in row and column passes), the SRAM read path, the read-channel and host windows, SPI and scan-shift timing, the
pad and supply counts, and the 2% and 1% IR split. The first review also
counted the stop rule among them, and the second review then broke it (last
row below).

A second review of the plan found six more failing cases. Their fixes are
now rules of the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The host launches host_ready on host_clk but captures data on
       host_clk_out, which arrives later. A ready/valid handshake then
       spans two clock phases, and one word can be taken twice.
     - High
     - Every rising edge of host_clk_out with host_valid high is exactly
       one transfer, whatever host_ready is. host_ready low stops the
       words after at most two more.
     - Run host
   * - A block still wrong after pass 6 is drained like a good one. With
       rows 0 to 16 destroyed, every column has 17 flags, is decoded for
       errors alone and fails, and later passes change nothing.
     - High
     - Every drained block gets a result (VERIFIED, UNVERIFIED or FAILED)
       in RESULT, with its sequence number, readable for the whole of the
       next drain.
     - Run failure
   * - Scan capture (test_mode 1, scan_en 0) belonged to neither mode, so
       its clocks were undefined and its hold unchecked.
     - Medium
     - Clock muxes, the reset bypass and the spi_cs_n reset mask follow
       test_mode alone. The shift-mode constraints leave scan_en free, so
       capture paths between domains are timed at 20 MHz at both corners.
     - Shift-mode timing of the sign-off run, and the scan shift
       simulation
   * - Two bursts, rows 0 to 33 of one column and rows 68 to 101 of a later
       one, defeat the alternating halves order. Pairs 0 to 16 and 34 to 50
       come first, the queue fills, and the pass takes about 3,000 cycles.
     - High
     - Pairs are taken from the four quarters in turn (row pairs 0, 34, 17,
       51, column pairs 0, 30, 15, 45, and so on), and the queue of
       key-equation results is sized from multi-burst tests (4 deep).
     - Run burst (pass_cycles)
   * - A block start before the current block is complete had no defined
       outcome.
     - Medium
     - rc_block_start always begins symbol 0. The incomplete block is
       discarded, STATUS.cut_block is set, and its buffer is reused.
     - Run blocks
   * - A weight-11 row codeword added to row 5 of a good block leaves
       every row clean in pass 1. The stop rule ended decoding there with
       no column checked, and eleven wrong symbols were drained.
     - High
     - The stop rule applies from pass 2 on. Here pass 2 corrects the
       eleven columns and pass 3 stops. The pass controller was changed
       after the RTL freeze, with this review as the reason.
     - Run stop_rule, and the self-check of the reference model

Review of functional ECO 1
==========================

The RTL patch and the plan of functional ECO 1 were read against the
specification and the routed chip by a reviewer who did not write them,
after the first development runs of the ECO stages and before the ECO's
sign-off run. The reviewer traced the patch's cells through the ECO's routed
netlist (the set term, the clear decode, the irq term, the write path
through the SPI bridge and the read path) and ran no simulation. One fault
was shown, and one point of wording was raised.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The patch stage created the four new registers and their Q nets
       with plain names (u_core/u_registers/irq_enable[6]...), where the
       database keeps flattened names escaped. The final DEF then read
       them as hierarchy and bus bits, and the final netlist declared
       ``wire [6:0] \u_core/u_registers/irq_enable``, a bus whose bits 0
       to 5 were unconnected twins of the real scalar nets.
     - Medium
     - The patch stage writes new hierarchical names with the hierarchy
       and bus characters escaped, as the database keeps the others.
     - ``make check-eco-names`` (in ``make eco-checks``): the ECO netlist
       may declare no bus wire beyond release 1.0's. ``make
       test-eco-names`` shows it failing on a register bit written as a
       bus bit.
   * - The plan said that the partition's SIGNOFF PASS of release 1.0
       stands for the levels check, which reads as a pass that was not
       run.
     - Low
     - The documents say that the partition is not signed off again for
       the ECO, and why: its GDS, views and RTL are those of release 1.0.
     - doc/eco.rst, section Sign-off

Review of release 2.0's base
============================

The RTL change (STATUS bit 6 and REVISION), the revision bits, the spare
cells, the shared tie cells, the SRAM clock leaves and the test-mode delay
chains at the tester pads were read against the specification and the
interface document by a reviewer who wrote none of them. The review came
after the development runs of each change alone (spares-1, ties-1 and
ties-2) and before the first layout run with all of them (int-1). The
reviewer timed the host_ready path on a development layout, scanned the
partition's placed spares on a 1 um grid and ran the register unit test. It
found no fault in the RTL, the tie-cell plan or the clock fix, and six in
the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The metal revision's tie-low and tie-high cells were not placed
       side by side. The open cell has no net, so placement left each pair
       1,351 to 1,502 um apart, and a metal-only change of one bit would
       have needed about 1.4 mm of new wire.
     - High
     - flow/chip/metal_bits.tcl fixes each pair side by side where
       placement put the connected cell, after the second global
       placement.
     - The floorplan check's metal_pairs item, which make
       test-check-floorplan shows failing on a moved tie-high cell.
   * - A delay chain on host_ready sized for test-mode hold alone could
       break its functional setup, since a delay cell is 0.24 ns at the
       fast corner and 0.63 ns at the slow one, and the loop stopped
       silently at its cap.
     - Medium
     - The stage fails when the cap is reached with hold unmet, the
       tester pins' test-mode window is written into the specification's
       section Modes, and the chains' functional setup is left to the
       sign-off timing of both modes.
     - The sign-off command's slack check, func and shift at both corners
       (host_ready behind 3 cells in int-1).
   * - The spare derivation took about 0.1 ns per 100 um of detour and
       2 ps of wire RC per 100 um. With the worst gate of the group
       (sg13g2_a22oi_1 and sg13g2_o21ai_1) and a 350 um leg it is about
       0.16 to 0.19 ns per 100 um and 26 ps per leg.
     - Low
     - The specification's section Spare cells takes the worst gate and
       the wire's own RC.
     - The derivation's table.
   * - The spare reach was sampled every 10 um, and the true maximum in
       the partition was 200.0 um, at the limit, against a reported
       192.1 um.
     - Low
     - The check adds the sampling bound to the sampled maximum, and the
       partition's limit is set with its derivation.
     - The floorplan check's spare_reach item.
   * - The spare_fixed item had never been seen to fail.
     - Low
     - The bad floorplan un-fixes one spare cell.
     - make test-check-floorplan
   * - The specification compared placed cell counts with the chip's limit
       of 18,000 cells, which the sign-off command applies to the
       synthesized netlist.
     - Low
     - The specification says which count the limit applies to and gives
       the placed and final counts as information.
     - The sign-off command's size check.

Review of metal-only ECO 2
==========================

The RTL patch, the spare mapping and the routing plan of metal-only ECO 2
(Hawfinch-ECC metal-only ECO 2) were read against the specification and
release 2.0's routed chip by a reviewer who did not write them, after the
first development runs of the ECO stages and before the ECO's recorded run.
The same reading covered the two changes that followed release-6, one tie
cell a pin at u_bis and extraction at the technology LEF's via resistance,
which had had no review. The reviewer compared the development ECO's final
netlist with the patched synthesis at every register input by simulation,
checked each way of building a kind against the kit's functions, and
measured the blockages and the ties in the DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - REVISION read 0x0281. The patch script read both tie outputs of a
       metal revision bit as the bit's variable, so it took the open
       tie-high output of bit 7 (_08298_) as the source of bit 7 for the
       read multiplexer. reg_rdata[7]'s D input was 1 in 64 of the 2^14
       patterns of its inputs, all with reg_addr 0x08 and reg_req 1.
     - High
     - Only a bit's read net, the tie output with loads, is the bit's
       variable. Open metal-bit outputs and the spare groups' tie nets are
       never reused as sources.
     - The equiv check of the ECO configuration, and the testbench's
       REVISION check on the ECO's netlists (run eco2-1).
   * - The patch report counted 45 spare tie nets, where the 37 taken
       spares sit on 21.
     - Low
     - The count takes the union of the tie nets.
     - build/eco/hawfinch_chip/patch.rpt of run eco2-1
   * - The script counted the scan chain nets of the new registers'
       neighbours, which do not change, where the layout stage splits the
       chain nets ahead of the anchors that it chooses.
     - Low
     - The count takes one chain net for each new register, without
       naming it, and the stage records the nets that it changes.
     - The nets_rerouted goal of the ECO configuration
   * - VDD and VSS were listed as changed nets, because a renamed spare
       changes the names of its supply pins.
     - Low
     - The stage leaves supply nets out of the changed nets.
     - patch.changes of run eco2-1
   * - The final DEF kept 304 of the 3,632 Metal2 blockages. The 3,328
       shortened ones were 0.04 to 0.11 um deep, under the layer's width,
       and were dropped when the database was written again.
     - Low
     - A shortened blockage reaches on into the macro's own obstruction,
       to at least the layer's width.
     - The blockage count in the final DEF of run eco2-1
   * - The routed extraction sets Via1 to Via4 at 20 ohms a cut (TopVia1
       4.0, TopVia2 2.2) for every corner. These are the kit's high-end
       figures; its typical is 9 ohms and its low-end 5.
     - Medium
     - None in the flow. Sign-off's extraction reads the same LEF values,
       and the flow's hold slack agreed with it within 3 ps (run
       release-7). The corner SPEF files scale capacitance alone, which
       is listed in the README as a weakness, and this adds the via
       resistance to it.
     - README, open items
   * - The plan said that a new register's reset is its neighbour's reset
       net. For irq_enable[7] and reg_wdata[7] the neighbours' nets were
       at the fanout limit, and the patch took a net of the same function.
     - Low
     - The document says so.
     - Hawfinch-ECC metal-only ECO 2, section How the gates map onto spares

The reviewer found sound: the RTL patch against the specification, all ten
ways of building a kind, the kinds and counts of the mapping, every other
register input of the ECO netlist, metal revision bit 0's rewiring, no
taken spare pin left on a tie net and no net over the fanout limit, the new
flip-flops' clocks, resets, scan enables and chain anchors (none a
synchronizer), every cell's master and place, one blockage inside the
hidden square of each of the 3,632 SRAM pins for the N, FS, E and W
orientations, one tie cell for each of u_bis's 126 tied pins with no SRAM
input left undriven, and the LEF reader of the extraction change. It did
not check the equivalence run, the gate-level simulation, hold beyond the
stage's report, the GDS merge and fill, or sign-off's own via value.

Review of release 3.0's RTL change
==================================

The report mend of the pass controller, STATUS bit 7 and REVISION 0x0300 in the RTL, and the
testbench run reset_report were read against the specification and the interface by a reviewer
who did not write them, after the change had landed and before the release run. The reviewer
also swept decoder_reset, host_reset and both together over a drain's start, its end and points
within it, in a scratch testbench of the register block, pass controller, drain, host FIFO and
host port (150 points at each of five host clock periods and phases, with the plain and the
settling synchronizer models). That sweep found no miss on the mended RTL, found the original
fault on the RTL before it, and failed on a mutant that reads the previous drain's buffer. It is
zero-delay simulation and is not part of the project's tests.

.. list-table::
   :header-rows: 1
   :widths: 30 8 35 27

   * - Finding
     - Severity
     - Disposition
     - Where
   * - drain_active, drain_done and drain_abort (rst_n alone) take their D inputs from flops that
       the decoder reset clears (all_issued, the host_last toggle's synchronizer, drain_started,
       the FIFO's write side). A decoder reset whose clear lands in their setup window could
       give both bits or neither. The assertion path of the decoder reset is not timed.
     - Medium
     - Not changed in release 3.0; listed as open. The new report registers take the same kind
       of crossing at the drain's start, where a bad capture is overwritten before any report.
     - README, section What is closed and what is open
   * - The specification said exactly one of the two bits is set for every drain. A decoder
       reset in the cycle after the buffer became DRAINING loses the block with no bit and no
       word, which the interface allows as a block waiting for its drain.
     - Medium
     - The specification's Host drain section and the release notes now say so.
     - Hawfinch-ECC specification, section Host drain
   * - The specification and the integration guide listed the pass controller among what
       decoder_reset clears, and not the report registers among what only rst_n clears.
     - Low
     - Corrected.
     - Specification, section Resets; integration guide, reset table
   * - reset_report samples three decoder_reset offsets and two host_reset offsets at one host
       clock phase with the plain synchronizer, no reset at the drain's start and no two resets
       together; both of its blocks are VERIFIED after two passes.
     - Medium
     - Listed as open; the bench's time budget bounds the run.
     - README, section What is closed and what is open
   * - The interface defines drain_abandoned as a drain ended without host_last, while a reset
       a few cycles after host_last also gives it, as the soft-reset table allows.
     - Low
     - Listed as open; a change to the interface's wording was outside this release's scope.
     - README, section What is closed and what is open
