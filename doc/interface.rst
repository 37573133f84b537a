======================
Hawfinch-ECC interface
======================

Hawfinch-ECC takes product-code blocks from the read channel of an optical
disc drive, corrects them, and sends their user data to the host. You
control it and read its results over SPI. This document gives every port,
register and rule that you see from outside the chip, and the figures that a
testbench checks. The design behind them is in Hawfinch-ECC specification.


Ports
=====

The chip has 80 pads, the 42 signal pads below and 38 supply pads (8 VDD,
8 VSS, 11 IOVDD and 11 IOVSS) spread over every edge. Inputs use sg13g2_IOPadIn and
outputs sg13g2_IOPadOut30mA, which is always driven.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Clock
     - Function
   * - rc_clk
     - In
     - West
     - Own, 80 MHz
     - Clock forwarded by the read channel
   * - rc_data[7:0]
     - In
     - West
     - rc_clk
     - Symbol. Scan chain inputs 3 to 0 when test_mode is 1.
   * - rc_erasure
     - In
     - West
     - rc_clk
     - The symbol is unreliable
   * - rc_valid
     - In
     - West
     - rc_clk
     - A symbol is present
   * - rc_block_start
     - In
     - West
     - rc_clk
     - The symbol is symbol 0 of a block
   * - host_clk
     - In
     - North, east end
     - Own, 100 MHz
     - Host clock
   * - host_clk_out
     - Out
     - East, north end
     - host_clk
     - host_clk forwarded on the same edge as the data
   * - host_data[15:0]
     - Out
     - North, east half (15 to 12), east (11 to 0)
     - host_clk
     - Two symbols. Bits 3 to 0 are the scan chain outputs when test_mode
       is 1.
   * - host_valid
     - Out
     - North, east half
     - host_clk
     - A word is present
   * - host_last
     - Out
     - North, east half
     - host_clk
     - Last word of a block
   * - host_ready
     - In
     - North, east half
     - host_clk
     - The host can take words
   * - spi_sclk
     - In
     - North, west half
     - Own, 20 MHz or less
     - SPI clock, idle low
   * - spi_cs_n
     - In
     - North, west half
     - spi_sclk
     - Frame select, active low
   * - spi_mosi
     - In
     - North, west half
     - spi_sclk
     - Data in
   * - spi_miso
     - Out
     - North, west half
     - spi_sclk
     - Data out
   * - irq
     - Out
     - North, west half
     - None
     - Interrupt, active high
   * - core_clk
     - In
     - South, west end
     - Own, 100 MHz
     - Core clock, also the test clock
   * - rst_n
     - In
     - South
     - None
     - Reset, active low
   * - scan_en
     - In
     - South
     - core_clk in test mode
     - Scan shift enable
   * - test_mode
     - In
     - South
     - Static
     - Test mode

Pad order is given in Hawfinch-ECC specification, section Pads. The four
source clocks are asynchronous to each other and are timed with a 50% duty
cycle.

Board timing
------------

Delays count from the rising edge of the reference clock at its pin. Every
output drives 10 pF.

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
   * - rc_data[3:0], scan_en
     - shift
     - core_clk
     - 0, 10 ns
     -
   * - host_data[3:0]
     - shift
     - core_clk
     -
     - 0, 10 ns

An output delay of (0.0, 4.5 ns) means that host_data is stable at the pins
from 4.5 ns before a rising edge of host_clk_out until that edge. The
output delay of spi_miso means that it is stable from 20 ns before a rising
edge of spi_sclk. irq and rst_n are asynchronous. test_mode and scan_en are
0 in func.


Blocks
======

Symbols are elements of GF(2^8) with the field polynomial
x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. Every code is a Reed-Solomon
code with the generator roots alpha^0 to alpha^(2t-1). A block has 136 rows
and 120 columns. Every row is an RS(120,110) codeword (t = 5) and every
column an RS(136,120) codeword (t = 8). Six burst-indicator codewords are
RS(40,24) (t = 8). In a codeword of length n, symbol i (the column index in
a row, the row index in a column) is the coefficient of x^(n-1-i).

The user data are rows 0 to 119 of columns 0 to 109. Columns 110 to 119
hold the row parity and rows 120 to 135 the column parity.

Read channel
============

The chip samples rc_data, rc_erasure, rc_valid and rc_block_start on the
rising edge of rc_clk. A symbol is taken when rc_valid is 1, and cycles with
rc_valid at 0 are skipped, so the read channel may pause. rc_block_start has
an effect only with rc_valid at 1. At the full line rate rc_valid is 1 on
every edge of rc_clk, and a block takes 207 us.

A block is 16,560 symbols, recorded column by column. For symbol k of the
block (0 to 16,559), c = k div 138 and m = k mod 138:

.. list-table::
   :header-rows: 1

   * - m
     - Symbol
   * - 0 to 67
     - Row m of column c
   * - 68
     - Burst-indicator symbol p = 2c
   * - 69 to 136
     - Row m-1 of column c
   * - 137
     - Burst-indicator symbol p = 2c+1

Burst-indicator symbol p is symbol p div 6 of burst-indicator codeword
p mod 6. rc_erasure marks a block symbol as an erasure candidate for
pass 1. On a burst-indicator symbol it is ignored.

rc_block_start always begins symbol 0 of a new block. A block start is
taken when the read-channel port is out of reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Block start while a block is incomplete
     - The incomplete block is discarded and STATUS.cut_block is set. The
       new block starts at symbol 0 in the same buffer.
   * - Symbols after a block's last symbol, before the next block start
     - Ignored. STATUS.long_block is set once for that block.
   * - Symbols after a reset, before the first block start
     - Ignored, with no status bit
   * - Block start with no free buffer
     - The whole block is dropped, STATUS.overflow is set and DROPPED
       counts one. Its symbols are ignored, with no status bit, until the
       next block start.

A buffer is free from the end of its drain, or from a reset that discards
the block arriving in it, until a block start claims it.
With two buffers, a block finds no free buffer when the one before it is
still arriving or waiting and the one before that is still being decoded or
drained.


Decoding
========

The chip decodes each block in passes. Pass 0 decodes the six
burst-indicator codewords for errors alone. If it corrects burst-indicator
symbol p, or finds its codeword uncorrectable, it marks row groups p and
p+1 (up to group 239). Group q = 2c + g covers column c, rows 0 to 67
(g = 0) or rows 68 to 135 (g = 1). Pass 0 changes nothing in the block. Pass 1 decodes the rows,
and passes then alternate, odd passes over rows and even passes over
columns, up to pass 6.

In passes 1 to 6, a codeword's flagged symbols are its erasures. A symbol
is flagged in pass 1 when rc_erasure was 1 on it or its row group is
marked, and in later passes when its codeword failed in the pass before.
Each codeword is decided as follows:

* A codeword whose syndromes S_j = r(alpha^j), j = 0 to 2t-1, are all zero
  is clean.
* Otherwise, with f flagged symbols, it is decoded for errors and erasures,
  or for errors alone when f > 2t (f is then taken as 0). Berlekamp-Massey
  over 2t iterations, of which the first f multiply in the erasure
  locators, gives a locator Lambda of linear complexity L. The codeword succeeds when the locator has exactly L roots
  among its own n positions and 2(L-f) + f <= 2t. The error value at the
  root of locator X is Omega(X^-1) / Lambda_odd(X^-1), with
  Omega(x) = S(x)*Lambda(x) mod x^(2t).
* A successful codeword gets its corrections (every non-zero error value),
  and its symbols are no longer flagged. A failed codeword is left as it is,
  and all its symbols are flagged for the next pass.

The chip stops after pass p (p >= 2) if every codeword of pass p was clean
and pass p-1 had no failed codeword. Otherwise it stops after pass 6. It
never stops after pass 1, because a row error pattern that is itself a row
codeword leaves every row clean while no column has been checked. A block
that arrives with no error therefore takes two passes. The chip then drains
the block whatever its state, with one of these results:

.. list-table::
   :header-rows: 1

   * - Code
     - Result
     - Condition
   * - 0
     - None
     - No block drained since rst_n
   * - 1
     - VERIFIED
     - The stop rule was met
   * - 2
     - UNVERIFIED
     - Stopped after pass 6, with no failed codeword in pass 6
   * - 3
     - FAILED
     - A codeword of the last pass failed

For example, a block with rows 0 to 16 destroyed fails every row of them in
pass 1. Every column then has 17 flagged symbols, more than 16, so it is
decoded for errors alone and fails. Later passes change nothing, and the
block is drained with the result FAILED after pass 6.


Host port
=========

The chip drains each decoded block, in the order the blocks arrived, as
6,600 words. Word w of the block carries row r = w div 55 and columns
c = 2*(w mod 55) and c+1, with symbol (r, c) on host_data[15:8] and symbol
(r, c+1) on host_data[7:0]. host_last is 1 on word 6,599 alone.

host_data, host_valid and host_last are launched on the rising edge of
host_clk, and host_clk_out is host_clk forwarded on that same edge. Number
the edges of host_clk_out by the host_clk edges that they forward.

**Transfer rule.** Every rising edge of host_clk_out at which host_valid is
1 transfers exactly one word, whatever host_ready is. Words are never
repeated or skipped, and the host must take every one.

The host launches host_ready on host_clk, and the chip samples it on each
rising edge of host_clk. The chip launches host_valid at 1 on edge n only if
it sampled host_ready at 1 on edge n-1. So if the host drives host_ready
low from edge j, at most two more words are transferred (at edges j+1 and
j+2 of host_clk_out), and host_valid stays 0 while host_ready stays low
after that. If the host raises host_ready from edge m, the first word can be
transferred at edge m+3. host_valid may also be 0 with host_ready high,
while the chip has no word to send. host_data is undefined while host_valid
is 0.


Registers
=========

SPI frames
----------

The SPI port works in mode 0, with the most significant bit first on both
lines. The chip samples spi_mosi on the rising edge of spi_sclk and changes
spi_miso on the rising edge, and you sample spi_miso on the next rising
edge. A frame starts when spi_cs_n falls
and ends when it rises. Count the rising edges of spi_sclk in a frame from
1.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits on spi_mosi
     - spi_miso
     - Access
   * - Write, 24 bits
     - 1, addr[6:0], data[15:0]
     - 0
     - At edge 24
   * - Read, 32 bits
     - 0, addr[6:0], 8 bits ignored, 16 bits ignored
     - 0 up to edge 16, then data[15] after edge 16 to data[0] after edge
       31, sampled at edges 17 to 32
     - At edge 8

An access happens once per frame. Bits after the frame's last are ignored
and spi_miso is 0 then. A frame cut short before its access has no effect,
and a read cut after edge 8 has already happened, with no side effect,
since no register changes on a read. spi_miso is 0 whenever it carries no
read data.

spi_cs_n must fall at least 30 ns before edge 1. It may rise from 0 ns after
the frame's last rising edge, and it must stay high for at least 50 ns
between frames. spi_sclk idles low while spi_cs_n is high, except that
spi_cs_n may rise before spi_sclk falls after the last rising edge.

Register map
------------

Registers are 16 bits wide. Unmapped addresses (0x09 to 0x7F, and 0x08
before release 2.0) read 0 and ignore writes. Unused bits read 0. Every register is cleared by rst_n
alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4845
     - Chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - Soft resets
   * - 0x02
     - STATUS
     - RW1C
     - 0x0000
     - Events. Writing 1 to a bit clears it.
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0x0000
     - Same bits as STATUS
   * - 0x04
     - RESULT
     - RO
     - 0x0000
     - Result of the last drained block
   * - 0x05
     - CORRECTED
     - RO
     - 0x0000
     - Symbol corrections written in passes 1 to 6 of the last drained
       block (every correction written counts, merged or not, so a symbol
       corrected in two passes counts twice)
   * - 0x06
     - FAILED
     - RO
     - 0x0000
     - Failed codewords in the last pass of the last drained block
   * - 0x07
     - DROPPED
     - RO
     - 0x0000
     - Blocks dropped for want of a free buffer, saturating at 0xFFFF
   * - 0x08
     - REVISION
     - RO
     - 0x0300
     - Base and metal revision of the part, from release 2.0 on

.. list-table:: CONTROL fields
   :header-rows: 1

   * - Bit
     - Name
     - Resets while 1
   * - 0
     - rc_reset
     - The read-channel interface
   * - 1
     - host_reset
     - The host interface
   * - 2
     - decoder_reset
     - The decoder and every block it holds, with both interfaces' FIFOs

.. list-table:: STATUS and IRQ_ENABLE fields
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - overflow
     - A block start found no free buffer
   * - 1
     - cut_block
     - An incomplete block was discarded by a new block start
   * - 2
     - long_block
     - Symbols arrived after a block's last symbol
   * - 3
     - drain_abandoned
     - A drain ended without host_last, by a soft reset
   * - 4
     - block_decoded
     - A block's last pass ended
   * - 5
     - block_drained
     - A block's host_last word was transferred
   * - 6
     - block_failed
     - The host_last word of a block whose result is FAILED was transferred,
       in the same cycle as block_drained. From release 1.1 on.
   * - 7
     - block_unverified
     - The host_last word of a block whose result is UNVERIFIED was
       transferred, in the same cycle as block_drained. From release 2.1
       on.

Bits 15:8 of STATUS and IRQ_ENABLE read 0. In release 1.0, bits 6 and 7 of
both registers read 0 too and cannot be written, and in releases 1.1 and
2.0 bit 7 does, so a host that must run on those releases reads RESULT
after every block_drained. From release 1.1 on, you can enable block_failed
alone and take an interrupt on failed blocks only, and from release 2.1 on
block_unverified for the blocks that stopped after pass 6 without the stop
rule met. A block with the result VERIFIED or UNVERIFIED never sets
block_failed, and one with the result VERIFIED or FAILED never sets
block_unverified.

.. list-table:: RESULT fields
   :header-rows: 1

   * - Bits
     - Content
   * - 1:0
     - Result code (see Decoding)
   * - 4:2
     - Passes run, 2 to 6, pass 0 not counted
   * - 15:8
     - Sequence number of the block, counting drained blocks from 0 after
       rst_n (modulo 256)

RESULT, CORRECTED and FAILED describe the last block whose host_last word
was transferred. They change only when the next block's host_last is
transferred, at the time STATUS.block_drained is set, so you have the whole
of the next drain to read them. A drained block that was never corrected
has CORRECTED at 0.

.. list-table:: REVISION fields
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - Metal revision, 0x00 in releases 2.0 and 3.0 and 0x01 in release 2.1
   * - 15:8
     - Base revision, 0x02 in releases 2.0 and 2.1 and 0x03 in releases 3.0
       and 3.0.1

REVISION tells you which mask set a part was made from. The base revision
changes with a new set of all layers, and the metal revision with a change
of metal and via layers alone on the same base. Release 2.0 reads 0x0200,
release 2.1 reads 0x0201 and release 3.0 reads 0x0300. Release 3.0.1 lays
release 3.0's RTL out again and reads 0x0300 too: its layout replaces
release 3.0's, which is not to be made, so only one mask set reads 0x0300.
Releases 1.0 and 1.1 have no REVISION register and read 0 at 0x08, so a
host that reads 0 there has a release 1.x part. Writes to REVISION are
ignored.

.. list-table:: What a host reads, by release
   :header-rows: 1

   * - Release
     - REVISION
     - STATUS and IRQ_ENABLE bits
   * - 1.0
     - 0x0000
     - 5:0
   * - 1.1
     - 0x0000
     - 6:0, with block_failed
   * - 2.0
     - 0x0200
     - 6:0, with block_failed
   * - 2.1
     - 0x0201
     - 7:0, with block_failed and block_unverified
   * - 3.0 and 3.0.1
     - 0x0300
     - 7:0, with block_failed and block_unverified

irq is the OR of the STATUS bits whose IRQ_ENABLE bits are set. It follows
STATUS and IRQ_ENABLE within 3 core_clk cycles.


Resets
======

rst_n is asserted asynchronously and must stay low for at least 150 ns.
From its assertion, host_valid, host_last, spi_miso and irq are 0 and every
register holds its reset value. spi_cs_n must be high and spi_sclk low while
rst_n is low and for 50 ns after it rises. The clocks may run or stop
during rst_n.

Each CONTROL bit holds its soft reset from the write that sets it until the
write that clears it, so a soft reset lasts at least one frame (1.2 us at
20 MHz). Events that pass between clocks settle within a crossing window
of 200 ns. A soft reset reaches its logic within a crossing window after
edge 24 of the write frame that sets its bit, and the logic is out of reset
within a crossing window after edge 24 of the frame that clears it. The SPI
port, CONTROL and every other register work normally during every soft
reset.

.. list-table:: What each reset stops
   :header-rows: 1

   * - Reset
     - Read channel
     - Decoding
     - Host port
   * - rst_n
     - Stopped
     - Stopped, every block lost
     - Stopped
   * - rc_reset
     - Stopped
     - Goes on
     - Goes on
   * - host_reset
     - Goes on
     - Goes on
     - Stopped
   * - decoder_reset
     - Stopped
     - Stopped, every block lost
     - Stopped

While a port is stopped it accepts no transfer. The read channel ignores
every symbol and block start, and host_valid is 0. A stopped port accepts
transfers again once its reset and every reset of the logic behind it have
ended. The read channel takes a block start that arrives a crossing window
or more after the last of them ends. The host port may send its first word
once its logic is out of reset. An earlier block start may be ignored whole, in which case its
symbols are ignored with no status bit. After rst_n rises, the first SPI
frame may start once the 50 ns above have passed.

Soft reset during a transfer
----------------------------

A transfer between clocks passes through phases, and each soft reset has a
defined outcome in each. When the reset comes within the crossing window of
a phase boundary, the outcome of either phase may occur, but exactly one.

.. list-table:: Read-channel block
   :header-rows: 1

   * - Phase
     - rc_reset
     - host_reset
     - decoder_reset
   * - Symbols arriving, in the input registers, in the FIFO or in the
       buffer before the block's last symbol is written
     - Block discarded, no status bit
     - No effect
     - Block discarded, no status bit
   * - Block complete (waiting, decoding or decoded)
     - No effect
     - No effect
     - Block lost, no status bit
   * - Block draining
     - No effect
     - Drain abandoned (see below)
     - Drain abandoned (see below)

.. list-table:: Host word
   :header-rows: 1

   * - Phase
     - host_reset or decoder_reset
   * - In the drain, in the host FIFO or in the output registers
     - The drain is abandoned. STATUS.drain_abandoned is set and the buffer
       freed within the crossing window after edge 24 of the write.
       host_valid falls within the crossing window and is
       asynchronous to host_clk_out while it falls, so discard every word
       transferred after edge 24 of the write. No word of that block is
       sent again, and no second host_last appears.
   * - host_last transferred
     - Within the crossing window after the host_last transfer, exactly one
       of STATUS.block_drained (with RESULT updated) and
       STATUS.drain_abandoned is set. Later, the reset has no effect on that
       block.

After host_reset ends, the next drain starts at word 0 of the next decoded
block. rc_reset has no effect on a host word.

.. list-table:: SPI access
   :header-rows: 1

   * - Phase
     - Any soft reset
     - rst_n
   * - Frame being shifted
     - No effect
     - Frame lost
   * - Request crossing to the core, register access, read data crossing
       back
     - No effect
     - Access lost, registers cleared


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Place
     - Requests
     - Outcome
   * - Port A of a bank
     - Scan read and correction read
     - The scan goes first. The correction read takes the next cycle in
       which the scan does not use that bank, at most two cycles later. The
       drain reads only a buffer that is not being decoded and meets
       neither.
   * - Port B of a bank
     - Deinterleaver and correction writes
     - Never meet, because they write different buffers
   * - Port B of the flag memory
     - Deinterleaver write and flag-update write
     - The deinterleaver goes first and the flag update takes the next free
       cycle. A flag write that meets a read of the same word in the same
       cycle waits for the next cycle in which that word is not read. No
       read and write of one address share a cycle at any memory.
   * - Burst-indicator memory
     - Deinterleaver write and pass 0 read
     - Different buffers, so the order is free
   * - Bank word in the correction loop
     - A correction to a word whose corrected write has not been taken
     - The correction waits until the write has been taken, then reads the
       corrected word
   * - Bank word in the correction loop
     - Two corrections to one word
     - Both are written and each symbol counts in CORRECTED. The second is
       merged into the first (one read and one write) when it arrives
       while the first is still waiting to be issued, and otherwise waits
       for the first one's write as above.
   * - Read channel
     - rc_block_start in mid-block
     - The current block is discarded (STATUS.cut_block) and the new block
       begins at symbol 0 in the same buffer
   * - Buffer freed by a drain
     - Block start near the host_last transfer
     - A block start a crossing window or more after the host_last
       transfer finds the buffer free. One before the host_last transfer finds it busy and, if
       the other buffer is busy too, is dropped (STATUS.overflow). One in
       between may get either outcome.
   * - Decoded block
     - Decode done while the other buffer is draining
     - The block waits, and its drain starts after the current drain ends
   * - Host port
     - host_ready falling while host_valid is 1
     - At most two more words, by the transfer rule
   * - STATUS bit
     - An event that sets it and a write of 1 that clears it, in one cycle
     - The bit stays set
   * - STATUS bits
     - Several events in one cycle
     - Every bit is set
   * - RESULT, CORRECTED, FAILED
     - A read at the time they change
     - Each register reads its old or its new value. Read them after
       STATUS.block_drained.
   * - SPI port
     - A frame during a soft reset
     - Served normally


Test modes
==========

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - Normal operation
   * - shift
     - 1
     - 1
     - Scan shift at 20 MHz on core_clk
   * - capture
     - 1
     - 0
     - Scan capture at 20 MHz on core_clk

While test_mode is 1, core_clk clocks every domain, host_clk_out carries
core_clk, rst_n resets every flip-flop directly, and the CONTROL bits and
spi_cs_n reset nothing. Four balanced scan chains enter on rc_data[3:0] and
leave on host_data[3:0]. rst_n must be high during shift and capture, and
scan_en must be 0 whenever test_mode is 0.


Figures for verification
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - turnaround_cycles
     - core_clk periods from the rc_clk edge that takes a block's last
       symbol to the host_clk_out edge that transfers its host_last word,
       with blocks back to back at the full line rate and host_ready at 1
     - 20,700
   * - decode_cycles
     - core_clk periods from the rc_clk edge that takes a block's last
       symbol to the rise of irq, with block_decoded the only enabled bit,
       STATUS cleared before, and the decoder idle when the block ends
     - 300 + 2,300 per pass run
   * - pass_cycles
     - (decode_cycles - 300) / passes run (RESULT)
     - 2,300
   * - Correction-loop latency
     - core_clk edges from the edge at which a bank samples a correction's
       port-A read to the edge at which it samples the port-B write of the
       same address, seen at the bank pins, in row and column passes
     - 7 (the design gives 3)

These limits hold for blocks that meet the load condition below.

With blocks back to back at the full line rate and host_ready at 1, no
block is dropped while, in every run of four consecutive pairs of the scan
order, at most four codewords need decoding (are not clean). The pairs are
taken in the order 0, 34, 17, 51, 1, 35 and so on for rows, and 0, 30, 15,
45, 1, 31 and so on for columns, where row pair P holds rows 2P and 2P+1
and column pair P holds columns 2P and 2P+1.

After rst_n, a four-state simulation must show host_valid, host_last,
host_clk_out (once host_clk runs), spi_miso and irq known.
