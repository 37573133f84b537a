========================
Hawfinch-ECC integration
========================

Hawfinch-ECC takes product-code Reed-Solomon blocks from the 80 MHz read
channel of an optical-disc drive, corrects them in up to six alternating row
and column passes, and drains the user data to the host on a 16-bit port. You
control it and read its results over SPI. The chip is built in IHP SG13G2 on
a 3,280 um die with 80 pads, and its decoder is a hardened partition
(hawfinch_decoder) at the die centre that you can also place in a chip of
your own.

Release 3.0.1 is release 3.0 laid out again with the core ring's lines 9 um
wide and 5 um apart, so that its TopMetal2 meets the kit's rule TM2.bR; its
GDS replaces release 3.0's, which is not to be made. Release 3.0 is a new
base of all layers. Its RTL carries STATUS and IRQ_ENABLE bit 7
(block_unverified), which release 2.1 made by a metal-only ECO, and keeps a
drained block's report on rst_n alone, so that a decoder reset after the
drain's end cannot lose it. REVISION reads 0x0300 in both. Their pads,
ports, outline and floorplan are those of release 2.0, and the partition's
RTL and flow are release 2.0's, so a part of release 2.x or 3.0.1 fits the
same board. The figures below are release 1.0's where no other run is
named; those of releases 3.0 and 3.0.1 are in the run records Release 3.0
runs and Release 3.0.1 runs and in the README. The hand-off of release
3.0.1 carries the chip and the partition of one build.

Release 2.0 added the REVISION register, spare cells at both levels, shared
tie cells at the SRAM pins and an SRAM clock leaf within 150 um of every
SRAM clock pin, and release 2.1 was release 2.0 with metal-only ECO 2
(Hawfinch-ECC metal-only ECO 2). Each is rebuilt from its own commit.

This guide gives what you need to put the chip on a board or the partition
into another chip. The behaviour at the pins and registers is given in
Hawfinch-ECC interface, and the design behind it in Hawfinch-ECC
specification. Figures that come from a run are kept in tables, each with the
run that made it, and the records of those runs are in ``runs/``.


The chip
========

Pads
----

The 80 pads follow the previous part's QFP-80 and its board, 20 on each
side. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA, which is
always driven. The full pad list, with the order and position of every pad,
is given in Hawfinch-ECC pad list, and the order by side in Hawfinch-ECC
specification, section Pads.

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - West
     - 12 (read channel)
     - 2
     - 2
     - 2
     - 2
   * - North
     - 13 (SPI, irq, host_data[15:12] and the host control)
     - 2
     - 2
     - 2
     - 1
   * - East
     - 13 (host_clk_out, host_data[11:0])
     - 2
     - 2
     - 1
     - 2
   * - South
     - 4 (core_clk, rst_n, scan_en, test_mode)
     - 2
     - 2
     - 6
     - 6
   * - Total
     - 42
     - 8
     - 8
     - 11
     - 11

In release-4 the pad centres stand 129 um apart on every side, from 409 um
to 2,860 um along the edge, as the pad list gives them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Direction
     - Clock
   * - Read channel
     - rc_clk
     - In
     - Own, 80 MHz
   * - Read channel
     - rc_data[7:0], rc_erasure, rc_valid, rc_block_start
     - In
     - rc_clk
   * - Host
     - host_clk
     - In
     - Own, 100 MHz
   * - Host
     - host_clk_out
     - Out
     - host_clk, forwarded
   * - Host
     - host_data[15:0], host_valid, host_last
     - Out
     - host_clk_out
   * - Host
     - host_ready
     - In
     - host_clk
   * - SPI
     - spi_sclk
     - In
     - Own, 20 MHz or less, idle low
   * - SPI
     - spi_cs_n, spi_mosi
     - In
     - spi_sclk
   * - SPI
     - spi_miso
     - Out
     - spi_sclk
   * - SPI
     - irq
     - Out
     - None (a core_clk register, asynchronous at the pin)
   * - Core and test
     - core_clk
     - In
     - Own, 100 MHz, also the test clock
   * - Core and test
     - rst_n
     - In
     - None (asynchronous)
   * - Core and test
     - scan_en
     - In
     - core_clk in test mode
   * - Core and test
     - test_mode
     - In
     - Static

While test_mode is 1, rc_data[3:0] are the scan inputs and host_data[3:0]
the scan outputs (see Scan access).


Clocks and modes
================

The four source clocks are asynchronous to each other and are timed with a
50% duty cycle. Every crossing between them goes through a FIFO with Gray
pointers, a synchronized toggle, a held word or a reset synchronizer, as
Hawfinch-ECC specification, section Clocks and crossings, lists.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Clocks
   * - core_clk
     - core_clk
     - 10.0 ns
     - The decoder, pass controller, SRAMs, partition, register block and
       the core sides of both FIFOs
   * - rc_clk
     - rc_clk
     - 12.5 ns
     - The read-channel input registers and the write side of the rc FIFO
   * - host_clk
     - host_clk
     - 10.0 ns
     - The host output registers and the read side of the host FIFO
   * - host_clk_out
     - host_clk_out (generated)
     - 10.0 ns
     - Nothing inside. It is host_clk forwarded to the host.
   * - spi_sclk
     - spi_sclk
     - 50 ns or more
     - The SPI bit counter, shift register and held words

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - Each domain on its own pad
   * - shift
     - 1
     - 1
     - Every domain on core_clk, 50 ns (20 MHz)
   * - capture
     - 1
     - 0
     - As in shift

test_mode alone switches the clock muxes at the roots of rc_clk, host_clk
and spi_sclk to core_clk, bypasses the reset synchronizers, and turns off the
soft resets and the spi_cs_n reset mask. scan_en only drives the test enables
of the clock gates and the scan flip-flops. Keep scan_en at 0 whenever
test_mode is 0. Capture belongs to test mode, and the shift constraints leave
scan_en free, so the capture paths are timed at 20 MHz too.

Forwarded host clock
--------------------

host_clk_out is taken from the host clock root and leaves through the same
kind of pad as the data, on the same edge that launches host_data,
host_valid and host_last, so the pad delays cancel. Capture the data on
host_clk_out and launch host_ready on host_clk. The lag of the data behind
host_clk_out is always positive, which meets the 0.0 ns minimum output
delay. Three delay cells stand on each host output between its register and
its pad, because the output pads rise more slowly than they fall and a
falling data bit would otherwise overtake the rising forwarded clock. While
test_mode is 1, host_clk_out carries core_clk.


Resets
======

rst_n is asserted asynchronously and released in each running domain
through that domain's reset synchronizer. It clears all control state,
the register block included, but not the SRAM contents. The SPI domain has
no synchronizer, so rst_n clears it directly while spi_sclk is stopped.
The three soft resets are bits of the CONTROL register, which is cleared by
rst_n alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Counted in
   * - rst_n
     - Every domain, the registers, the SPI bridge and the drain's control
       state
     - 150 ns, three periods of the slowest clock
     - spi_sclk (50 ns)
   * - CONTROL.rc_reset
     - The rc_clk domain with the write side of the rc FIFO
     - One write frame, 1.2 us at 20 MHz, far more than three rc_clk
       periods (37.5 ns)
     - spi_sclk (24 periods a frame)
   * - CONTROL.host_reset
     - The host_clk domain with the read side of the host FIFO
     - One write frame, 1.2 us
     - spi_sclk (24 periods a frame)
   * - CONTROL.decoder_reset
     - The decoding logic of the core domain (pass controller but for its
       report registers, partition, bank stations, distributor, the core
       sides of the deinterleaver and the drain, buffer ownership) with the
       core sides of both FIFOs
     - One write frame, 1.2 us
     - spi_sclk (24 periods a frame)

Hold spi_cs_n high and spi_sclk low while rst_n is low and for 50 ns after it
rises. The other clocks may run or stop during rst_n. A soft reset lasts from
the write that sets its bit to the write that clears it. It reaches its logic
within the crossing window of 200 ns after edge 24 of the frame that sets it,
and the logic is out of reset within 200 ns after edge 24 of the frame that
clears it. While one side of a FIFO is in reset, the clock of the other side
must run for at least 3 of its periods, which every length above covers.

.. list-table:: Ports while their logic is in reset
   :header-rows: 1

   * - Reset
     - Read channel
     - Host port
     - SPI and irq
   * - rst_n
     - Closed, every symbol and block start ignored
     - host_valid and host_last at 0
     - spi_miso and irq at 0, registers at their reset values
   * - rc_reset
     - Closed
     - Goes on
     - Served normally
   * - host_reset
     - Goes on
     - host_valid at 0, a drain in progress is abandoned
       (STATUS.drain_abandoned)
     - Served normally
   * - decoder_reset
     - Closed, every block held is lost
     - host_valid at 0, a drain in progress is abandoned
     - Served normally

A closed port opens again once its reset and every reset of the logic
behind it have ended. Send the first block start a crossing window or more
after that, because an earlier one may be dropped whole with no status bit.
The outcome of a soft reset in each phase of a transfer is given in
Hawfinch-ECC interface, section Soft reset during a transfer.

While test_mode is 1, rst_n reaches every flip-flop directly and the CONTROL
bits reset nothing. Keep rst_n high during shift and capture.


Scan access
===========

Four balanced chains run from the read-channel pads through the west half of
the core, through the partition (scan_in[k] to scan_out[k]) and the east
half to the host data pads. Lockup latches stand where a chain changes clock
root. The tester drives and strobes every pin against the core_clk pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 4, chain k from rc_data[k] to host_data[k], k = 0 to 3
   * - Shift clock
     - core_clk, 50 ns (20 MHz)
   * - Shift
     - test_mode 1, scan_en 1, rst_n 1
   * - Capture
     - test_mode 1, scan_en 0, rst_n 1
   * - Tester input delay on rc_data[3:0], scan_en, rst_n and the other
       inputs
     - 0 to 10 ns against the core_clk pin
   * - Tester output delay on host_data[3:0], host_valid, host_last,
       spi_miso and irq
     - 0 to 10 ns against the core_clk pin, 10 pF on each

.. list-table:: Measured chains
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Length of each chain
     - 2,364 flip-flops
     - release-4, ``make scan-shift`` on the final netlists and the
       floorplan check on the placed ones
   * - Flip-flops of each chain inside the partition
     - 1,271, 1,271, 1,271 and 1,272 (chains 0 to 3)
     - release-4, as above
   * - Shift slack, slow and fast corner
     - setup +21.919 and +23.555 ns, hold +0.128 and +0.045 ns
     - release-4, chip sign-off
   * - Shift hold across both levels, slow and fast corner
     - +0.116 and +0.033 ns
     - release-4, flat timing

Note that a capture reads the SRAMs, which the shift has written while
registers without reset were still unknown. Mask the stations' read
registers (``read_data``) in your patterns or write the SRAMs first, or the
tester sees arbitrary values there.


Power
=====

The core runs at 1.2 V (1.08 V at the slow corner, 1.32 V at the fast) and
the pads at 3.3 V (3.0 V and 3.6 V).

.. list-table:: Supplies
   :header-rows: 1

   * - Net
     - Pads
     - Feeds
   * - VDD, VSS
     - 8 and 8
     - The core ring (TopMetal2 and TopMetal1, lines 9 um wide and 5 um
       apart), TopMetal1 straps (vertical) and TopMetal2 straps
       (horizontal) at 150 um, Metal1 rails,
       the SRAMs' VDD!, VDDARRAY! and VSS! pins, and the partition's
       TopMetal1 pins from the TopMetal2 straps
   * - IOVDD, IOVSS
     - 11 and 11
     - The pad cells

Static IR drop is held to 3% per rail. The drops of the two levels add, so
the chip takes 2% and the partition 1%.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Limit
     - Result
     - Run
   * - Chip, fed at its 16 core supply pads
     - 2%
     - VDD 0.473% of 1.2 V (5.67 mV), VSS 0.433% (5.2 mV)
     - release-4, chip sign-off
   * - Partition, fed at its own TopMetal1 pins, without the chip's share
     - 1%
     - VDD 0.042% of 1.2 V (0.506 mV), VSS 0.038% (0.458 mV)
     - release-4, partition sign-off

The analysis is static, with ideal supplies at the pads or pins. The chip's
figure leaves out the pads' own current, and IOVDD and IOVSS are not
analysed because they feed no logic cell or macro.

.. list-table:: Power at the workload
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - Chip, with the partition
     - 67.706 mW
     - release-4, chip sign-off
   * - Partition
     - 11.119 mW
     - release-4, partition sign-off

The chip's figure counts the partition at the 11.12 mW of its own run, and
33.39 mW of it is drawn by the pads. Both figures are taken at the typical
corner in func mode, over the workload test of the sign-off bench
(952.3 us). Their activity comes from a simulation without cell delays, so
glitch power is left out.


Timing at the ports
===================

Board timing
------------

Delays count from the rising edge of the reference clock at its pin. The
constraints model every board driver as sg13g2_buf_8 and every output load
as 10 pF. The same values are given once in Hawfinch-ECC interface, section
Board timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
     - Input delay (min, max)
     - Output delay (min, max)
   * - rc_data, rc_erasure, rc_valid, rc_block_start
     - func
     - rc_clk
     - 1.0, 5.5 ns
     -
   * - host_ready
     - func
     - host_clk
     - 0.0, 5.0 ns
     -
   * - host_data, host_valid, host_last
     - func
     - host_clk_out
     -
     - 0.0, 4.5 ns
   * - spi_cs_n, spi_mosi
     - func
     - spi_sclk
     - 0, 20 ns
     -
   * - spi_miso
     - func
     - spi_sclk
     -
     - 0, 20 ns
   * - rc_data[3:0], scan_en, rst_n and the other inputs
     - shift
     - core_clk
     - 0, 10 ns
     -
   * - host_data[3:0] and the other outputs
     - shift
     - core_clk
     -
     - 0, 10 ns

rst_n and irq are asynchronous. The constraints bound rst_n to the reset
synchronizers' clear pins and the SPI registers, and the path to the irq pad,
at 10 ns each.

.. list-table:: Worst slack of the chip's sign-off (ns), run release-4
   :header-rows: 1

   * - Check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup
     - +1.292 (SRAM read)
     - +3.420 (host_ready)
     - +21.919
     - +23.555
   * - hold
     - +0.273
     - +0.045
     - +0.128
     - +0.045
   * - output setup
     - +0.722 (host data)
     - +3.337
     - +28.842
     - +35.028
   * - recovery, removal
     - +1.340, +0.550
     - +6.463, +0.187
     - +29.052, +1.729
     - +35.559, +0.641

The sign-off times the partition through its Liberty views, not flat, so
the paths inside it and across its edge are given by the flat timing under
Partition budgets. The report gives no separate slack for the input ports,
although the worst setup path at the fast corner starts at host_ready.

Partition budgets
-----------------

Every partition input is registered at its edge and every output comes from
a register, and the chip registers each again on its side. Each port group
gets 3.0 ns of the 10.0 ns period outside the partition, as derived in
Hawfinch-ECC specification, section Partition ports and budgets. Port delays
count from the mean clock arrival at the partition's registers, and the
partition's port registers must have their clock arrivals within 300 ps of
that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
     - Driver, load
   * - Every port (rd\_, flag\_, fix\_, cw\_, pass\_, rst_n)
     - 0.1, 3.0 ns
     - 0.0, 3.0 ns
     - sg13g2_buf_4, 20 fF
   * - scan_in, scan_out
     - 0.1, 3.0 ns
     - 0.0, 3.0 ns
     - sg13g2_buf_4, 20 fF, meaningful in shift only

.. list-table:: Measured slack of the partition and across both levels
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Partition alone against its budgets, setup and hold
     - +1.527 ns, +0.093 ns
     - release-4, partition sign-off
   * - Both levels flat, func slow, setup and hold
     - +0.598 ns, +0.235 ns
     - release-4, flat timing
   * - Both levels flat, func fast, setup and hold
     - +3.134 ns, +0.054 ns
     - release-4, flat timing
   * - Partition clock against the core's mean, slow and fast (limit 0.3 ns)
     - +0.049 ns, +0.011 ns
     - release-4, ``make clock-report``

The flat timing reads each level's SPEF at its own corner. It also reports
the worst paths that cross the partition's edge, given below. A positive
clock offset means that the partition's registers are clocked after the
core's mean.

.. list-table:: Paths across the partition's edge, setup / hold (ns), run release-4
   :header-rows: 1

   * - Mode, corner
     - Inputs
     - Outputs
     - Scan ports
   * - func, slow
     - 2.388 / 0.449
     - 7.015 / 1.312
     - 1.244 / 1.250
   * - func, fast
     - 6.853 / 0.131
     - 8.696 / 0.481
     - 3.370 / 0.429
   * - shift, slow
     - 27.815 / 0.449
     - 47.015 / 1.312
     - 21.244 / 1.250
   * - shift, fast
     - 35.157 / 0.131
     - 48.696 / 0.481
     - 23.370 / 0.429

The worst input setup path in func mode is the release of the decoder reset
into the partition's reset pins. In shift mode it is scan_en.


Revisions and metal-only changes
================================

From release 2.0 on, the REVISION register at 0x08 tells you which mask set
a part comes from (Hawfinch-ECC interface, section Register map). Release
2.0 reads 0x0200: base revision 0x02 and metal revision 0x00, release 2.1
reads 0x0201, and release 3.0.1 reads 0x0300 (as does release 3.0, whose
GDS release 3.0.1's replaces and which is not to be made). A part that
reads 0 at 0x08 is a release 1.x part, so host software can tell the releases apart: on 1.x, fall
back to reading RESULT after every block_drained instead of enabling
block_failed, and on 0x0200 read RESULT to find UNVERIFIED blocks instead of
enabling block_unverified. On parts before 0x0300 a decoder_reset that
arrives right after a drain's end can leave neither block_drained nor
drain_abandoned set, so a host that resets the decoder should not wait for
either bit on those parts.

A later metal-only revision keeps every cell of release 3.0.1 in its place
and changes metal and via layers alone. It raises the metal revision by
rewiring the eight revision bits, each of which has a tie-high and a
tie-low cell fixed side by side beside the register block, and it builds
new logic from the spare cells that both levels carry.

.. list-table:: Spare cells
   :header-rows: 1

   * - Level
     - Groups
     - Cells in a group
     - Pitch
   * - Chip (hawfinch_chip)
     - 43
     - 2 scan flip-flops with reset, 3 a22oi, 3 nand2, 3 inverters, and
       one each of nor2, a21oi, o21ai, mux2 and buf_4, with 6 tie cells
     - 325 um
   * - Partition (hawfinch_decoder)
     - 25
     - 1 scan flip-flop with reset, 2 each of inverter, nand2 and xor2, one
       of each other kind, with 4 tie cells
     - 200 um

The spare cells are named spare_g<group>_<kind>_<index>, are fixed, have
every input tied low through a tie cell of their group and every output
open, and are not on any scan chain. Their flip-flops have the clock and
reset tied low. If you take the partition into a chip of your own, its
spare cells come with it and cost about 0.06 uW of leakage at the typical
corner (Hawfinch-ECC specification, section Spare cells, gives the plan
and the figures).


The partition in another chip
=============================

The partition holds the syndrome unit, the erasure list, the key-equation
solver, the Chien search and Forney evaluation, the flag update and the
burst-indicator status. It is a single core_clk domain with one supply pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Outline
     - 996.48 x 997.92 um, placed at (1141.92, 1141.14) um in the chip
     - release-4, the partition's LEF and the chip's final DEF
   * - Cells
     - 34,131, 64.7% utilization
     - release-4, partition sign-off
   * - Registers
     - 5,085
     - release-4, partition sign-off and ``make clock-report``

Abstract
--------

The LEF closes Metal1 to Metal5 over the whole outline, so no wire of yours
may cross it on those layers. It closes TopMetal1 too, except over the
partition's own supply straps, and leaves TopMetal2 free. Run your router and
antenna repair against the LEF's pin antenna figures, which come from the
routed block. Your fill must keep out of the outline on Metal1 to Metal5 and
TopMetal1, because the partition's GDS carries its own fill, which stays
4 um inside its edge. You may fill TopMetal2 over it.

.. list-table:: Pins
   :header-rows: 1

   * - Group
     - Pins
     - Edge, layer
   * - rd\_
     - rd_valid, rd_first, rd_pair[6:0], rd_beat[5:0], rd_data[63:0] in,
       rd_ready out
     - North, Metal4
   * - flag\_
     - flag_rd_word[31:0], flag_wr_ready in, flag_wr_valid,
       flag_wr_addr[8:0], flag_wr_data[31:0] out
     - West, Metal3
   * - fix\_
     - fix_ready in, fix_valid, fix_row[7:0], fix_col[6:0], fix_value[7:0]
       out
     - East, Metal3
   * - cw\_ and pass\_
     - pass_start, pass_number[2:0] in, cw_valid, cw_index[7:0],
       cw_result[1:0], cw_count[4:0], cw_pass_done, cw_pass_clean,
       cw_pass_fail out
     - South, Metal4
   * - Scan
     - scan_in[3:0] in, scan_out[3:0] out
     - West and east, Metal3
   * - Clock and control
     - core_clk (middle of the edge), rst_n, scan_en in
     - South, Metal4
   * - Supply
     - VDD, VSS
     - Vertical TopMetal1 straps over the whole block, 2.2 um wide at a
       pitch of 75.6 um

The partition's grid ends at these TopMetal1 straps. Join it from your
TopMetal2 straps with TopVia2, as the chip does.

Timing views
------------

The Liberty views exist at the slow, typical and fast corners. Each was
written in a session of its own corner, so that it holds that corner's own
clock-to-output, from the partition's functional constraints with the
set_driving_cell line removed. Time your chip one
corner per session too. With the slow and fast views in one session, the
partition's inputs showed hold misses that neither corner has on its own.

The views of the routed block time the partition's own clock tree on its
extracted wires. Every port arc counts from the core_clk pin, and core_clk
carries the tree's insertion as min_clock_tree_path and max_clock_tree_path
arcs. The chip's clock stage reads that insertion from the slow view at the
pin's slew and adds delay cells on the partition's feed, aiming to land its
registers 80 ps before the core's mean. On the extracted wires of release-4
they land 0.049 ns after it at the slow corner (see Partition budgets). Your
clock tree must balance against the same arcs.

.. list-table:: Clock of the partition's own tree
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Mean clock arrival at the registers from the core_clk pin, slow,
       typical and fast
     - 1.236, 0.790 and 0.535 ns
     - release-4, partition sign-off
   * - Skew over the registers
     - 0.141 ns, corner not given in the report
     - release-4, partition sign-off
   * - Insertion and skew, slow
     - 1.243 ns, 0.149 ns
     - partition clock report on decoder-final-1
   * - Insertion and skew, fast
     - 0.545 ns, 0.066 ns
     - partition clock report on decoder-final-1

No partition clock report is recorded after decoder-final-1, so the
insertion of the partition's tree and its skew at each corner are not
recorded for release-4.

The functional views are made from the functional constraints, in which
scan_en is held at 0, so scan_en has no timing arc in them. For test mode
the partition also has shift views (hawfinch_decoder_shift_slow, _typ and
_fast). ``make routed-views-shift-decoder`` writes them into
``build/hawfinch_decoder/routed_views_shift`` in the same way, one session
per corner on that corner's SPEF, from the partition's test-mode constraints
with the set_driving_cell line removed. Their cell is hawfinch_decoder, as in
the functional views, so you read the shift view in place of the functional
one for a test-mode session. The chip's layout reads the functional views
only.

In each shift view scan_en has setup and hold arcs to core_clk, which the
functional view lacks. Every scan_in[k] has setup and hold arcs and every
scan_out[k] a clock-to-output arc in both views, and no other port's arcs
differ. ``make check-shift-views`` checks this at each corner, then times the
chip's final netlist and SPEF with the shift view and the chip's test-mode
constraints, and fails on a scan port of the partition that is untimed or
has negative slack. ``make test-shift-views`` shows the arc check failing on
a functional view given as the shift view.

.. list-table:: Test mode at the chip with the partition's shift view, run
   ``make check-shift-views`` on the release-4 layouts
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Chip worst setup and hold
     - +21.400 ns, +0.136 ns
     - +23.481 ns, +0.033 ns
   * - Both levels flat, setup and hold (release-4, flat timing)
     - +21.244 ns, +0.116 ns
     - +23.370 ns, +0.033 ns
   * - Worst setup and hold at scan_in[3:0]
     - +21.448 ns, +26.419 ns
     - +23.481 ns, +25.535 ns
   * - Worst setup and hold through scan_out[3:0]
     - +24.034 ns, +1.089 ns
     - +24.412 ns, +0.381 ns
   * - scan_en setup and hold
     - +27.490 ns, +3.697 ns
     - +35.132 ns, +1.453 ns

The hold at scan_in is large because the chains enter the partition from
lockup latches that open on the low phase of core_clk (scan_lockup_1 on
scan_in[0] in the fast report). Against the flat timing, the view gives
0.156 ns more setup and 0.020 ns more hold at the slow corner, and 0.111 ns
more setup and the same hold at the fast corner. The cause of the difference
was not analysed.

Port rules
----------

A round trip across the edge takes 4 cycles, because each port is registered
on both sides. Your side of the edge must keep these rules.

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - rst_n
     - Asserted asynchronously and released on core_clk through a reset
       synchronizer. Its release is timed as a port input within the 3.0 ns
       budget.
   * - rd\_
     - Start a pair only when your registered copy of rd_ready is 1 and at
       least 4 cycles after the first beat of the previous pair. Send the
       beats of a row or column pair on consecutive cycles. In pass 0 they
       may come one to four cycles apart. The first pair of a pass may
       start in the cycle after pass_start. Send every pair of the pass
       once, in any order. The throughput figures assume the scan order.
   * - fix\_
     - Lower fix_ready while you have fewer than 8 free entries. Four
       corrections can still arrive after it falls.
   * - flag\_
     - Lower flag_wr_ready while you have fewer than 8 free entries. With an
       extra input register on your side, as the chip has, up to 5 writes
       can still arrive after it falls. Without it, up to 4 can arrive.
   * - cw\_
     - cw_valid marks each codeword's decision, the six of pass 0
       included, with cw_result 0 clean, 1 corrected, 2 failed and 3
       decoded with nothing to correct. cw_pass_clean (every codeword
       clean) and cw_pass_fail (a codeword failed) are valid with
       cw_pass_done. cw_index and cw_count are spare outputs, which the
       chip leaves unconnected.

While the partition is in reset, rd_ready, fix_valid, flag_wr_valid, cw_valid
and cw_pass_done are 0. The parameters CHIEN_POSITIONS and QUEUE_DEPTH
are fixed at their defaults of 4 in the hardened block.

Note that the partition alone does not meet the density deck's chip-wide
rules (Metal2 and Metal4 under 35% over its die, and no TopMetal2), which
must be met over your whole die. Sign off the partition's GDS before your
chip, because the chip's decks take the partition as a black box whose own
run has passed.


Views and how they were made
============================

``make handoff`` builds both levels and their views if needed, empties
``build/handoff`` and copies the views into it, and writes the manifest
``MANIFEST``, which gives the SHA-256 checksum, size and path of every file.
It prints the commit that it was built from, marked when the checkout has
changes, and writes it to ``SOURCE``. For release 3.0.1 the chip's files
come from build/hawfinch_chip and the partition's from build/hawfinch_decoder
of the same build; in run release-10 it wrote the 31 files below and their
manifest, with SOURCE "hawfinch-ecc e6f0584". Release 3.0's hand-off (run
release-9, SOURCE "hawfinch-ecc 6dad1ac") had the same files. Release 2.1's hand-off (run release-8)
had the same files, with the chip's taken from the metal-only ECO's chip
(build/eco/hawfinch_chip), and so had release 2.0's (run release-7). Release 1.1's
hand-off (run release-5) took the chip's files from the ECO chip
(build/eco/hawfinch_chip) and the partition's from release 1.0's partition.
Release 1.0's hand-off (run release-4, 23 files from commit 7ea54df) had no
shift-mode views, and SDC files that sourced the sign-off command's helper.

.. list-table::
   :header-rows: 1

   * - File in build/handoff
     - Content
     - Written by
   * - gds/hawfinch_chip.gds
     - The whole chip with the partition's GDS inside, metal and device
       fill, and the kit's seal ring on the 3,280 um die
     - ``make gds-chip``: the final DEF streamed with the cell, pad,
       SRAM and partition layouts, filled around the partition, then the
       seal ring
   * - gds/hawfinch_decoder.gds
     - The partition with its own metal fill. It has no seal ring, since it
       sits inside the chip.
     - ``make gds-decoder``: the final stage's DEF streamed and filled in
       the partition's own flow
   * - lef/hawfinch_decoder.lef
     - The partition's abstract with pins, antenna figures and obstructions
     - The partition's routed views stage, in its slow session
   * - lib/hawfinch_decoder_<corner>.lib, corner slow, typ and fast
     - The partition's timing model at each corner
     - The partition's routed views stage, one session per corner, each on
       that corner's SPEF
   * - lef/hawfinch_chip.lef
     - The chip's abstract
     - The chip's views stage, in its slow session
   * - lib/hawfinch_decoder_shift_<corner>.lib, corner slow, typ and fast
     - The partition's timing model at each corner in test mode (see Timing
       views)
     - ``make routed-views-shift-decoder``, one session per corner, each on
       that corner's SPEF
   * - lib/hawfinch_chip_<corner>.lib, corner slow, typ and fast
     - The chip's timing model at its pads, in func mode
     - The chip's views stage, one session per corner, each on that
       corner's SPEF, from the chip's func constraints with the
       set_driving_cell line removed
   * - netlist/hawfinch_chip.v
     - The chip's routed netlist, with the partition as instance
       u_core/u_decoder of module hawfinch_decoder
     - The final stage
   * - netlist/hawfinch_decoder.v
     - The partition's routed netlist
     - The final stage
   * - spef/hawfinch_chip_<corner>.spef, corner slow, typ and fast
     - The chip level's wires, the partition left out
     - The final stage's extraction, scaled to each corner by
       ``scripts/corner_spef.py``
   * - spef/hawfinch_decoder_<corner>.spef, corner slow, typ and fast
     - The partition's wires
     - The final stage's extraction, scaled to each corner by
       ``scripts/corner_spef.py``
   * - sdc/hawfinch_chip.func.sdc, hawfinch_chip.shift.sdc
     - The chip's constraints in func and in test mode, for every corner
     - ``make handoff-sdc``, from ``constraints/`` without the source line
   * - sdc/hawfinch_decoder.<mode>.<corner>.sdc, mode func and shift,
       corner slow, typ and fast
     - The partition's constraints in each mode at each corner
     - ``make handoff-sdc``, from ``constraints/`` and the routed layout
   * - doc/pad_list.rst
     - The pad list, checked against the chip's final DEF
     - ``make check-pad-list``, then copied
   * - SOURCE
     - The commit of the build
     - ``make handoff``
   * - MANIFEST
     - Checksum, size and path of every file above
     - ``make handoff``

The SPEF files come from one nominal extraction of each level's final
layout, because the kit has a single set of extraction rules and the layout
tool cannot adjust its extraction to a corner. The typical file is that
extraction, and the slow and fast files carry 12% more and 12% less
capacitance at the same resistance, the factors that the sign-off's own
corner parasitics use. From release 2.0 the extraction gives each via the
resistance of the kit's technology LEF (20 ohms a cut on Via1 to Via4, 4 on
TopVia1 and 2.2 on TopVia2); release 1.x's SPEF files carried a tenth of it,
the figure that the platform's RC settings put in the layout database for
the placement estimates. To time the whole chip, read both netlists and read
the partition's SPEF with the path ``u_core/u_decoder``.

The SDC files in the hand-off stand alone and source no other file. The
project's own constraints source the sign-off command's SDC helper. The
chip's use none of its procedures, so their hand-off copies only drop the
source line. The partition's take the clock reference of their port delays
from the helper's at_mean_arrival, which names core_clk with a reference pin,
the register clock pin nearest the mean arrival of the routed tree. The
hand-off files give that reference as a number instead. Each input delay has
the pin's clock arrival added and each output delay has it subtracted, with
-clock core_clk, so that every port delay counts from the edge at the core_clk
port. As with the reference pin, -max takes the late arrival and -min the
early one, derates included. The files set core_clk as propagated, because
the numbers hold only with the partition's own tree timed. The arrival
differs by corner, so the partition has one file per mode and corner. Its
head names the make target, the constraints file and the layout it came
from, and a comment gives the pin and its arrival.

.. list-table:: Clock arrival behind the partition's port delays, both modes,
   run ``make handoff-sdc`` on the release-4 layout
   :header-rows: 1

   * - Corner
     - Reference pin
     - Early (-min), late (-max)
   * - Slow
     - u_chien_forney/evaluator_q[88]$_DFFE_PN0P_/CLK
     - 1.1490 ns, 1.2699 ns
   * - Typical
     - u_key_equation/lambda[85]$_DFF_PN0_/CLK
     - 0.7200 ns, 0.7957 ns
   * - Fast
     - u_syndrome/hold_locator[246]$_DFF_P_/CLK
     - 0.4759 ns, 0.5259 ns

``make handoff-sdc`` writes the files into ``build/handoff-sdc`` and checks
each of them. The level's routed netlist and the corner's SPEF are timed with
the project's constraints, then with the stand-alone file in a fresh timer
session, and the worst setup slack, the worst hold slack and the setup and
hold slack of every port must agree within 1 ps. The partition's files are
checked at their own corner, the chip's at the slow and fast corners with the
partition's views of the same mode. Every file passed, with the 426 port
slacks of the partition and the 76 (func) and 82 (shift) of the chip.
``make test-handoff-sdc`` writes the partition's func file at the slow corner
with the arrival 0.1 ns late, and the check must fail on it. It failed on
425 of the 428 figures.

.. list-table:: Worst slack with the stand-alone files, setup / hold (ns),
   run ``make handoff-sdc`` on the release-4 layouts
   :header-rows: 1

   * - File
     - Slow
     - Typical
     - Fast
   * - hawfinch_decoder.func.<corner>.sdc
     - +1.392 / +0.256
     - +3.821 / +0.186
     - +4.881 / +0.104
   * - hawfinch_decoder.shift.<corner>.sdc
     - +39.821 / +0.256
     - +42.548 / +0.186
     - +44.114 / +0.104
   * - hawfinch_chip.func.sdc
     - +0.792 / +0.279
     - not checked
     - +3.175 / +0.074
   * - hawfinch_chip.shift.sdc
     - +21.400 / +0.136
     - not checked
     - +23.481 / +0.033

The chip's figures are those of the chip level with the partition as its
view, not the flat figures of both levels.

The chip's Liberty views are made from the func constraints, in which
test_mode and scan_en are held at 0, so they hold no test-mode timing. Use
the shift constraints with the netlists and SPEF for that. The partition's
test-mode timing is in its shift views. The hand-off has
no DEF, SDF, IBIS model, transistor netlist, power intent file, or views of
the placed partition.


What was run and what was not
=============================

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level, files
     - Result
   * - release-4
     - Both levels rebuilt by ``make signoff`` from a clean checkout of
       7ea54df, followed by ``make handoff``
     - Partition SIGNOFF PASS, 28 checks. Chip SIGNOFF PASS, 31 checks.
   * - release-3
     - The same from 548fb0c, before the last testbench change. Its final
       DEF files are byte-equal to release-4's.
     - Partition SIGNOFF PASS, 28 checks. Chip SIGNOFF PASS, 31 checks.
   * - release-1 and release-2
     - Both levels from 9a41ffb, the chip signed off again from 5eac047
     - Partition PASS, 27 checks. Chip FAIL on its record check alone
       (power), then PASS with 30 checks after the power was recorded.
   * - decoder-signoff-6, chip-signoff-6 and 7
     - decoder-final-2 and chip-final-4
     - Partition PASS, 28 checks. Chip 28 checks passed, then lvs and levels
       once the partition's run had passed.

In release-4, frozen, rebuilt and faults are not applicable at either
level, and macros, levels and goals are not applicable to the partition,
which holds no macro or hardened block and whose configuration sets no goal.
The lock check passed at both levels. ``make signoff`` ran through to its
end in one call, which earlier builds had not done.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Run, result
     - Seen to fail on a bad input
   * - Flat timing of both levels, routed and extracted, clocks propagated
     - ``make flat-timing``
     - release-4, PASS in 4 sessions, each level's SPEF at its own corner
     - Core clock at 5 ns, a missing SPEF, and the chip's SPEF given as the
       partition's
   * - Scan shift through every chain, two-state and four-state
     - ``make scan-shift``
     - release-4, PASS on the final netlists
     - Two swapped scan links in chain 2
   * - Four-state control outputs after rst_n
     - ``make ci``
     - RTL at b1bc22f, no unknown output in 5,414 checks
     - not recorded
   * - Core clock insertion and skew over every core_clk sink
     - ``make clock-report``
     - release-4, insertion 2.713 and 1.110 ns, skew 0.216 and 0.101 ns
       (slow and fast), within the limits
     - ``make test-clock-report``, a late partition feed, release-4; ``make
       test-clock-sram``, an SRAM clock pin on a far leaf, release-6
   * - Floorplan and stations
     - ``make check-floorplan``
     - Placed stages of release-4, partition 6 of 6, chip 14 of 14
     - ``make test-check-floorplan``, a turned macro and two swapped pads
   * - Long buses
     - ``make bus-report``
     - release-4's final stage (report of 7ea54df), 83 segments of 21 buses,
       8 of them at the partition's edge, worst setup +3.510 ns, worst hold
       +0.108 ns
     - ``make test-bus-report`` on the same layout, a pattern that matches no
       register and a partition pin prefix that matches no pin
   * - Equivalence of the placed partition with its RTL
     - ``make equiv``
     - release-4, EQUIVALENT
     - not recorded
   * - Via resistance of the routed extraction, read from the technology LEF
     - ``make test-extract`` (in ``make ci`` and ``make signoff``)
     - release-7, seven cut layers read (Cont 22, Via1 to Via4 20, TopVia1
       4, TopVia2 2.2 ohms a cut)
     - A copy of the LEF without the cut layers' resistance, release-7
   * - Spare flip-flops off the scan chains
     - ``make scan-shift``
     - release-7, 9,460 scan flip-flops on the four chains, the 111 spare
       flip-flops on none
     - ``make test-scan-trace-spare``, a chained flip-flop renamed as a
       spare, release-7

Release 2.0's run release-7 ran the command of each row again in ``make
signoff`` (``runs/release-2.0.rst``), on its routed build, and its figures
are in the README. Of the bad inputs it ran the clock report's two, the
via-resistance reader's and the scan trace's; CI runs the floorplan check's
and the via-resistance reader's, and the bus report's and the scan shift's
swapped links were not run again. Note that the bus report counts negative slack but does not fail on it. The
equivalence check holds scan_en at 0 and compares the placed netlist, not the
routed one.

Not run
-------

- No silicon has been made or measured.
- No board or package simulation, no IBIS model and no signal-integrity
  analysis of the pads. The 10 pF load and the sg13g2_buf_8 driver are the
  only board models.
- No crosstalk or noise analysis. The flat timing also leaves out slew,
  capacitance and fanout limits and the typical corner.
- No electromigration or dynamic IR analysis is recorded.
- No fault coverage or test pattern generation. The scan shift compares its
  capture with no model and runs without delays.
- No stage extracts at a corner. Flat timing, the clock report, the bus
  report and the timing views read each level's SPEF at its own corner,
  scaled from the nominal extraction (see Views and how they were made). The
  earlier stages of the flow (clock tree, global and detailed route) still
  estimate wires with the kit's per-layer values at both corners.


Open items
==========

The sign-off's pending list (``signoff/pending``) is empty, so no check of
either level is waived.

These weaknesses stay open.

- Metal-only ECO 2 (release 2.1) is the one change made so far on release
  2.0's spares. It took 37 of the chip's 946 spares, most of those within
  200 um of the register block, so a later change there has fewer near
  spares (the floorplan check's note on the ECO chip lists what is left).

- Surviving mutants, each of which needs a better test (the mutant checks
  pass, because the counts stay above their limits):

  - chip 15, ``u_scan_sequencer.beat`` never reset, and chip 96,
    ``u_pass_controller.finish_decoding`` inverted in the logic of
    ``stored_corrected``
  - partition 7 and 103 (burst status never reset, and the flag update's
    all_written); partition 99 (the search's output_free) is caught since
    8450150 by the testbench's stall block

  For each of them no input at the pins was found that tells them from the
  design (``runs/release-1.0.rst``, section Mutants). Chip 24 and partition
  28 and 101 are caught since the testbench of 7ea54df, and partition 13
  since f2aac8e, after release 1.0.

- The partition's rtl check leaves 42 registers of Chien positions 1 to 3
  undecided in its proof. They rest on its random runs, and ``make equiv``
  proves the placed netlist equal to the RTL.
- The chip's ECO stage selects endpoints by the flow's own extraction. Up to
  release-6 that extraction carried a tenth of the kit's via resistance, and
  read test-mode hold up to 0.074 ns better than sign-off (drcfix-1: +0.022
  ns where sign-off read -0.052 ns). With the kit's via resistance, the ECO
  stage of release-7 read +0.063 ns as the worst test-mode hold at the fast
  corner, where sign-off read +0.060 ns. The floor of 0.02 ns still leaves
  only a few picoseconds beyond that difference, and the placement
  estimates keep the platform's via figures.
- The sign-off bench's eleven runs take about 32 s on an idle machine against
  the 40 s that the sign-off command allows, and took 49 s on a loaded one.
- The macro channels are 142.9 um, wider than the 80 to 100 um first
  planned, because narrower channels would set the macro ring inside the
  core edge and leave an unused strip behind the macros.
- From release 2.0 every SRAM clock pin is within 150 um of its leaf driver
  (136.0 um at most in release-7), and three SRAMs have leaf buffers of
  their own, so their clock pins and stations share the branch but not the
  last buffer.
- The partition's configuration does not check density, so its own sign-off
  does not see the fill windows. A denser wiring in a later layout would show
  only at the chip.
- Why the chip's earlier fill inside the partition's outline drew markers on
  the partition's wires was not found. With that fill gone the chip's decks
  draw none there.
- The partition's functional views carry no arc for scan_en. Its shift
  views do (see Timing views).
- When the timer reads a level's SPEF before the partition's project
  constraints, at_mean_arrival times the design halfway through the file,
  and the timer keeps the wire models that it reduced then, without the
  later set_load and set_driving_cell. On release-4's partition at the slow
  corner the output slacks then came out up to 5 ps high (cw_valid +5.9587 ns
  against +5.9532 ns with the wires read again). ``make handoff-sdc`` reads
  the SPEF again after the constraints. Which other sessions of the project
  read the SPEF first was not checked.
- ``make handoff`` has not been run since the shift views and the
  stand-alone files were added. It would now write 30 files and the
  manifest. The chip's typical corner is not checked by ``make handoff-sdc``,
  because the release-4 build holds no typical SPEF of the chip.
