==========================
Hawfinch-ECC specification
==========================

Hawfinch-ECC corrects the product-code blocks of an archival optical-disc
drive. A block arrives on the read channel at 80 MHz and is written into one
of two block buffers. While the next block fills the other buffer, the
decoder runs up to six alternating row and column passes over the stored
block and then drains its corrected user data to the host. The chip is built
in IHP SG13G2, and its core runs at 100 MHz (10.0 ns) at the slow corner
(1.08 V, 125 C).

What you see at the pins and registers, and the outcome wherever two
requests meet, is given in Hawfinch-ECC interface. This document gives the
design behind it.


Block format
============

Symbols are elements of GF(2^8) with the field polynomial
x^8+x^4+x^3+x^2+1 (0x11D) and the primitive element alpha = 0x02. Every code
is a Reed-Solomon code with the generator roots alpha^0 to alpha^(2t-1).

.. list-table::
   :header-rows: 1

   * - Codeword
     - Code
     - t
     - Count per block
   * - Row
     - RS(120,110)
     - 5
     - 136
   * - Column
     - RS(136,120)
     - 8
     - 120
   * - Burst indicator
     - RS(40,24)
     - 8
     - 6

A block holds 136 rows by 120 columns. The user data are rows 0 to 119 of
columns 0 to 109 (13,200 symbols). Columns 110 to 119 hold the row parity and
rows 120 to 135 the column parity. Because this is a product code, rows 120
to 135 are row codewords too, so a row pass decodes all 136 rows and a
column pass all 120 columns.

In a codeword of length n, the symbol with index i (the column index within
a row, the row index within a column) is the coefficient of x^(n-1-i), so
the lowest index is sent first into every polynomial evaluation. Its locator
is X = alpha^(n-1-i). The syndromes are S_j = r(alpha^j) for j = 0 to 2t-1.

Recording order
---------------

The block is recorded column by column, columns 0 to 119. Each column is
sent as rows 0 to 67, then burst-indicator symbol p = 2c, then rows 68 to
135, then burst-indicator symbol p = 2c+1, which makes 138 symbols per
column and 16,560 per block (207 us at the full line rate). For symbol k of
the block, c = k div 138 and m = k mod 138, and the symbol is:

* row m of column c, for m < 68
* burst-indicator symbol 2c, for m = 68
* row m-1 of column c, for 69 <= m <= 136
* burst-indicator symbol 2c+1, for m = 137

Burst-indicator symbol p (0 to 239) is symbol p div 6 of burst-indicator
codeword p mod 6. The recorded row groups are numbered q = 2c + g, where
g = 0 for rows 0 to 67 and g = 1 for rows 68 to 135. Burst-indicator symbol
p is recorded just after group p and just before group p+1.

When pass 0 corrects burst-indicator symbol p, or finds its codeword
uncorrectable, status bit p is set. Group q is marked when status bit q or
status bit q-1 is set, which marks the groups on both sides of symbol p
(group 239 has no successor). The read channel's erasure input has no
effect on burst-indicator symbols, which are decoded for errors alone.


Memories
========

Every memory is a two-port macro behind its own wrapper. Port A only reads
and port B only writes, with the bit mask. A_DLY and B_DLY are tied to 1.
The BIST inputs are tied inactive, and the unused inputs of each port (port
A's data, mask and write enable, port B's read enable) are tied to 0. Up to
eight tied pins of one macro share a tie cell, except at the 256x16 macro
(u_bis), whose tied pins keep a tie cell each (see Size).

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
   * - u_buf0_bank0 to u_buf0_bank3
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Buffer 0, banks 0 to 3
   * - u_buf1_bank0 to u_buf1_bank3
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Buffer 1, banks 0 to 3
   * - u_flags
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - One flag per symbol for both buffers
   * - u_bis
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - Burst-indicator symbols for both buffers

The 1024x32 wrapper is hawfinch_sram_1024x32 and the 256x16 wrapper
hawfinch_sram_256x16. The macro inside each wrapper is the instance u_macro.
Every wrapper asserts that no read and write of one address share a cycle.

Address maps
------------

A bank word holds a 2 x 2 tile of symbols. Symbol (r, c) lies in tile row
tr = r div 2 and tile column tc = c div 2.

.. list-table::
   :header-rows: 1

   * - Memory
     - Word address
     - Position in the word
   * - Bank (tr + tc) mod 4 of buffer b
     - 15*tr + tc div 4 (0 to 1019)
     - Byte lane L = 2*(r mod 2) + (c mod 2), bits 8L+7 to 8L
   * - u_flags
     - 512*b + 15*(r div 4) + c div 8 (words 512b to 512b+509)
     - Bit 8*(r mod 4) + (c mod 8)
   * - u_bis, symbol i of codeword j
     - 128*b + 20*j + i div 2 (words 128b to 128b+119)
     - Lane i mod 2 (lane 0 is bits 7 to 0)

A flag bit is 1 when its symbol is an erasure candidate (stored from the
read channel) or belongs to a codeword that failed in the last pass.

Port use
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A (read)
     - Port B (write)
   * - Bank of the decoding buffer
     - Scan, then correction reads
     - Correction writes
   * - Bank of the filling buffer
     - Not used
     - Deinterleaver
   * - Bank of the draining buffer
     - Drain
     - Not used
   * - u_flags
     - Scan
     - Deinterleaver, then flag update
   * - u_bis
     - Pass 0 scan
     - Deinterleaver

A buffer is in one role at a time, so the deinterleaver, the decoder and the
drain never share a bank. Inside the decoding buffer the scan has port A
first. The two tiles of a scan cycle always lie in different banks, and
successive cycles of a pair use the other two banks, so a correction read
waits at most two cycles for its bank.


Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Input deinterleaver
     - Core
     - Samples the read channel on rc_clk, crosses to core_clk, writes each
       symbol into its bank, gathers erasure flags and stores
       burst-indicator symbols
   * - Syndrome unit
     - Partition
     - Two lanes of four symbols per cycle, rows or columns, and a holding
       register for the two results of a finished pair
   * - Erasure list
     - Partition
     - Locators of the flagged symbols of each codeword
   * - Key-equation solver
     - Partition
     - Berlekamp-Massey with erasures, with the evaluator computed beside
       the locator
   * - Chien search and Forney evaluation
     - Partition
     - CHIEN_POSITIONS positions per cycle, two banks of correction slots
       and a serial Forney division, fed by a queue of key-equation results
   * - Flag update
     - Partition
     - Writes each flag word once per pass
   * - Burst-indicator status
     - Partition
     - Status bits of pass 0 and the row-group marks of pass 1
   * - Correction distributor
     - Core
     - Queues the corrections in order, merges and interlocks them, and
       turns each into a command for one bank station
   * - Bank stations
     - Core, at the macros
     - Read-modify-write correction loop
   * - Pass controller
     - Core
     - Buffer ownership, passes, stop rule, counters
   * - SPI registers
     - Core
     - Register bridge from spi_sclk, register block and interrupt
   * - Host drain
     - Core
     - Reads the user data in row order and sends two symbols per host
       clock

Input deinterleaver
-------------------

The read-channel inputs are captured by registers beside their pads on the
rising edge of rc_clk and written, with the erasure bit and the block-start
bit, into an asynchronous FIFO of 16 entries. The core side reads the FIFO,
counts the symbol position k of the block and decodes it into its
destination. A block symbol is written into its bank with a one-byte mask.
Erasure bits are gathered four rows at a time and written as one masked flag
word (four bits of one column), which takes about 0.2 flag writes per core
cycle. Every flag bit of the buffer is written during the fill, so no clear
is needed. Burst-indicator symbols go to u_bis. The deinterleaver is never
stalled, because the read channel cannot wait. A symbol that meets the
FIFO's write port while it is closed by a reset is dropped.

The deinterleaver reports to the pass controller when a block claims a
buffer (fill_claim), when its last symbol has been written (fill_done), and
when a block in progress is dropped by a read-channel reset (fill_abort), and
it raises the events overflow, cut_block and long_block. The pass controller
offers one buffer on fill_ready and fill_buffer. fill_claim is combinational
and is high in the cycle in which the block start is taken with fill_ready
at 1, and the controller marks the offered buffer FILLING on that clock
edge. A cut block restarts in its own buffer with no new claim and no abort.
fill_done follows the block's last memory writes by one cycle.

A block start that directly follows the last symbol of a block is held in
the deinterleaver's input register for 3 core cycles, until that block's
fill_done has gone out, so the controller never sees the claim of a block
before the end of the one before it. The FIFO absorbs the wait.

Syndrome unit and erasure list
------------------------------

The syndrome unit takes one beat per cycle, which holds two lanes (two
codewords) of four symbols each, so it takes eight symbols per cycle in
either pass direction. Each lane updates 10 syndromes (rows) or 16 (columns
and burst indicators) by four Horner steps per cycle. A codeword whose syndromes are all zero is
decided clean by the syndrome unit and bypasses the solver and the search.

Each lane extracts the eight flags of its beat from the flag word presented
with the beat, and in pass 1 adds the marked row groups. It keeps the count f
of flagged symbols and the locators of the first 16. A codeword with f > 2t
is decoded for errors alone (f is set to 0).

When the last beat of a pair has been taken, the syndromes, counts and
locators of both lanes move into one holding register, and the lanes are
free for the next pair. The holding register passes lane 0 and then lane 1
to the solver, or reports a lane as clean without the solver. The partition
raises rd_ready only while the lanes and the holding register together hold
at most one pair. A finished pair can therefore wait in the holding
register while the solver is busy.

Key-equation solver
-------------------

The solver runs Berlekamp-Massey with erasures. It computes the locator
Lambda (17 coefficients, degree at most 2t), its linear complexity L, and,
in cells beside the locator that take the same updates, the evaluator
Omega(x) = S(x)*Lambda(x) mod x^(2t). Coefficient 0 of Lambda is always 1
and is not stored. Every codeword takes exactly 2t iterations at one per
cycle. The first f multiply both polynomials by the erasure factors
(1 - X*x), and the other 2t-f are Berlekamp-Massey updates. Because the
evaluator holds S(x)*Lambda(x), the discrepancy of iteration r is its
coefficient r, and no separate discrepancy sum is formed. The discrepancy
and the inverse of the discrepancy at the last length change are
registered, and their
product is broadcast to the 16 locator and 16 evaluator cells. The path
from these registers through the cell update back to the discrepancy
register must close in one cycle. With one cycle to load, a codeword takes
exactly 2t+1 cycles, so both codewords of a column pair take 34 cycles,
less than a column pair's scan time.

Chien search and Forney evaluation
----------------------------------

The search tests CHIEN_POSITIONS positions per cycle (2 to 6, default 4)
over the codeword's own positions, from index n-1 down to 0, looking for
Lambda(X^-1) = 0. Starting at n-1 puts X^-1 at alpha^0, and the
coefficients need no scaling when they are loaded. A search takes
n / CHIEN_POSITIONS cycles, rounded up. The next codeword can be loaded in
the last cycle of the one before, and back-to-back searches leave no gap. At 6 positions
the search does not pack positions across codeword boundaries, so a column
search takes 23 cycles and not 22 2/3. This is a known limit of the
design.

At each root where Omega(X^-1) is non-zero, the search stores the index,
Omega(X^-1) and Lambda_odd(X^-1) in a correction slot, where Lambda_odd is
the odd-power part of Lambda. There are two banks of 16 slots. One
codeword can be searched while the corrections of the one before are
released. A bank is held from the load of its codeword until its last
correction has been released, and a load waits for a free bank.

The codeword succeeds when the number of roots equals L and
2(L-f) + f <= 2t. Its corrections are held in their bank until the whole
search has confirmed success and are then released one per cycle. The
Forney division Y = Omega(X^-1) / Lambda_odd(X^-1) is done serially at
release, by an inverter and a multiplier in two register stages. On
failure nothing is released and the bank is freed at once.

A queue of QUEUE_DEPTH key-equation results (default 4) sits in front of
the search. The depth comes from the case of two bursts in different
quarters (see Scan order), where four codewords that need a search arrive
within two pair times. CHIEN_POSITIONS and QUEUE_DEPTH are parameters of
hawfinch_decoder, and the chip uses their defaults.

Flag update
-----------

The flag update holds one outcome bit per codeword of the pass (136 or 120).
A successful or clean codeword clears the flags of all its symbols and a
failed one sets them. Each flag word is written once per pass, whole, when
all 4 rows (row pass) or all 8 columns (column pass) that it covers are
decided. A row pass writes 15 words per 4 rows and a column pass 34 words
per 8 columns, at most 0.25 writes per cycle. Pass 0 writes no flags.

The partition sends flag_wr_addr as the word within the buffer's half (0 to
509), and the core adds 512*b. The flag port beside u_flags registers the
incoming words once more and queues them in 16 entries. Port B of u_flags
takes the deinterleaver first and the queued flag update in any other
cycle. A flag-update write that meets a scan read of the same word in the
same cycle waits for the next cycle in which that word is not read. With
writes grouped this way no word is read after its write within one pass,
and the next pass starts only after every write has been taken, so the wait
is a safeguard that the wrapper assertion backs.

The flag port lowers flag_wr_ready while it has fewer than 8 free entries.
Because of its extra input register, up to 5 flag writes can still arrive
after the ready falls, and they fit.

Bank stations and the correction loop
-------------------------------------

Every bank has a station beside its macro, on the macro's own clock branch.
Every register of the station stands in front of the macro's pin edge and
within the macro's length, with its far edge no more than 30 um from that
edge (see Station fences). A correction command names a word,
a lane mask and up to four error values. The station reads the word
through port A at edge E, captures DOUT beside the macro at E+1, XORs the
error values into the masked lanes and registers the word at E+2, and
writes it through port B at E+3. The loop is 3 cycles at every bank in both
pass directions and never crosses the die. It may take at most 7.

The interlock sits in the correction distributor, which tracks every
command it issues until that command's write has been taken. A command to
the word of a command issued in the last three cycles waits, so its read is
sampled at E+4 or later, after the earlier write. The scan never meets a
word in flight, because the corrections of a pass fall only in pairs
already scanned and a pass ends only when every write has been taken. No
station assertion checks this. Only the wrapper's check of a read and write
of one address in one cycle would catch a breach.

Correction distributor
----------------------

The distributor keeps the partition's corrections (row, column, value) in a
first-in first-out queue of 16 entries. The oldest becomes a command for the
bank that holds the symbol, with the value in the symbol's lane of the
pattern. A command is issued when its bank is free of the scan and the
interlock allows it, and the pattern reaches the bank's stations two cycles
later. While a command waits, a correction to the same word that reaches
the head of the queue is merged into it, with both lanes set (values for
one lane are XORed). Corrections to one word that are not next to each
other in the queue are not merged, and the interlock orders them. The
distributor deasserts fix_ready while it has fewer than 8 free entries, so
the four corrections still in flight after the ready falls always fit. It
reports itself empty only when the write of its last command has been
taken.

Pass controller
---------------

The pass controller owns the two buffers. Each buffer is FREE, FILLING,
FULL, DECODING, DECODED (waiting for the drain) or DRAINING. The
deinterleaver claims a FREE buffer at a block start. The decoder takes FULL
buffers in arrival order, one at a time, and the drain takes DECODED buffers
in the same order. A decode and a drain of the other buffer run at the same
time. A buffer becomes FREE when its drain has sent host_last or is
abandoned, or when a reset discards the block arriving in it. A DRAINING
buffer cannot receive.

For each pass the controller starts the partition, runs the scan at the
partition's pace, and collects the codeword results. The partition raises
cw_pass_done when every codeword is decided and its last correction and
flag write have left it. The controller then waits a fixed 4 cycles, so
that its registered copies of the busy flags of the scan, the distributor
and the flag port include the partition's last outputs, and ends the pass
once all three are idle. It then applies the stop rule, keeps the block's
counters, and hands the buffer to the drain. The core uses cw_valid and
cw_result of each codeword, and cw_index and cw_count are left unconnected.

SPI registers and interrupt
---------------------------

The SPI bridge shifts frames on spi_sclk. A complete frame leaves a held
word (address, data and direction) and flips a request toggle, which the
core synchronizes before it performs the access. The core then holds the
read data and flips an acknowledge toggle one cycle later, which the SPI
side synchronizes on spi_sclk. The read data are loaded into the shift
register at edge 16 of the frame, the last edge of the turnaround byte, and
a read whose acknowledge has not returned by then shifts out 0. The SPI
side takes a new access only after the acknowledge of the one before has
returned, which the frame timing of Hawfinch-ECC interface, section SPI
frames, always allows. The register block is in the core domain.
The interrupt is the OR of the enabled STATUS bits, from a core_clk register.
From release 1.1 on, STATUS bit 6 (block_failed) is set with block_drained
when the drained block's result is FAILED, and IRQ_ENABLE bit 6 enables it.
Release 1.0 has no bit 6, and its STATUS and IRQ_ENABLE read 0 there.
From release 2.1 on, STATUS bit 7 (block_unverified) is set with
block_drained when the drained block's result is UNVERIFIED, and
IRQ_ENABLE bit 7 enables it. Releases 2.0 and earlier read 0 in bit 7.
Release 2.1 added the bit by a metal-only change, and from release 3.0 it
stands in the RTL.

From release 2.0 on, the read-only REVISION register at 0x08 gives the base
revision in bits 15:8 and the metal revision in bits 7:0: 0x0200 in
release 2.0, 0x0201 in release 2.1, which metal-only ECO 2 made by moving
bit 0's read net to its tie-high cell, and 0x0300 in release 3.0, a new
set of all layers, and in release 3.0.1, which lays the same RTL out again
with a new core ring and replaces release 3.0's layout.
The base revision is a constant of the RTL. Each metal revision bit comes
from its own hawfinch_metal_bit cell
(u_core/u_registers/g_metal_revision[N].u_metal_bit), which places a
tie-high cell (u_high) and a tie-low cell (u_low) side by side and wires
the bit's read net to one of them, u_low for 0. The other cell's output is
left open. A metal-only change sets bit N by cutting the read net from the
connected cell's output and joining it to the other's, in metal and via
layers alone, and the next metal revision number is written that way.
Synthesis keeps both cells and treats their outputs as signals, so the read
logic does not fold the constant.
Frames, registers and fields are given in Hawfinch-ECC interface, section
Registers.

Host drain
----------

The drain reads the user data of a DECODED buffer through port A in row
order and writes words of two symbols into an asynchronous FIFO of 16
words. Bank data return 4 cycles after the read request, and the depth
covers that latency and the pointer crossing at one word per host clock.
The FIFO never refuses a word, because a read is issued only while the FIFO
level plus the reads in flight is below 16. The host side launches host_data,
host_valid and host_last on host_clk, with host_clk_out forwarded on the
same edge. The host side flips a toggle at the transfer of host_last, and
the drain ends (drain_done) when the toggle has crossed back to core_clk.

drain_active, drain_done and drain_abort are held in flops cleared by
rst_n alone, so that a decoder reset in mid-drain can still be reported.
The drain's read counters and the synchronizer of the host_last toggle are
cleared by the decoder reset. The pass controller takes the draining
block's result (code, passes, CORRECTED and FAILED) when the drain starts
and registers block_drained from drain_done, and those report registers
are cleared by rst_n alone too, so a decoder reset that comes after
drain_done cannot clear the report on its way to STATUS and RESULT. Once
drain_active has risen, exactly one of block_drained and drain_abandoned is
set. A decoder reset in the cycle after the buffer became DRAINING clears
drain_start before drain_active rises, so that block is lost with no status
bit and no word, as a block waiting for its drain is. A decoder reset is
taken from the falling edge of a synchronized
copy of the decoder reset, and a host reset from the FIFO's closed port
once the drain has issued its first read. Either ends the drain with
drain_abort, which sets STATUS.drain_abandoned directly. A drain that starts
while the host side is in reset waits until the FIFO is up again.

Every rising edge of host_clk_out at which host_valid is 1 is exactly one
transfer, whatever host_ready is. The host launches host_ready on host_clk,
while it captures the data on host_clk_out, which arrives later, so a
handshake on both would let one word be taken twice. When the host lowers
host_ready, at most two more words are sent.


Scan order
==========

A row pass scans 68 row pairs (pair P holds rows 2P and 2P+1) in 30 beats
each. A column pass scans 60 column pairs (columns 2P and 2P+1) in 34 beats
each. The pairs are taken from the four quarters of the block in turn:

.. list-table::
   :header-rows: 1

   * - Pass
     - Pair of position j (j = 0, 1, 2, ...)
     - Start of the order
   * - Row
     - [0, 34, 17, 51][j mod 4] + j div 4
     - 0, 34, 17, 51, 1, 35, 18, 52
   * - Column
     - [0, 30, 15, 45][j mod 4] + j div 4
     - 0, 30, 15, 45, 1, 31, 16, 46

With this order a burst over at most 34 consecutive rows, or one that fills
a recorded row group, loads at most two pairs, and four codewords, in any
four consecutive positions. The queue in front of the search absorbs the
bunching within the four. Taking pairs alternately from two
halves is not enough. Two bursts (rows 0 to 33 of one column and rows 68 to
101 of a later one) would put pairs 0 to 16 and 34 to 50 first, every pair
would need two searches, and the pass would take about 3,000 cycles.

A row-pass beat k (0 to 29) of pair P carries columns 4k to 4k+3 of rows 2P
(lane 0) and 2P+1 (lane 1), from tiles (P, 2k) and (P, 2k+1). A column-pass
beat k (0 to 33) carries rows 4k to 4k+3 of columns 2P (lane 0) and 2P+1
(lane 1), from tiles (2k, P) and (2k+1, P). The two tiles of a beat always
lie in different banks. Symbol s (0 to 3) of a lane is at bits 32L+8s+7 to
32L+8s of rd_data, and symbol 0 has the lowest index.

The flag word that holds the beat's symbols is presented in the same cycle:
address 15*(P div 2) + k div 2 in a row pass and 15*k + P div 4 in a column
pass, plus 512*b. The partition extracts lane L, symbol s from bit
8*((2P+L) mod 4) + (4k+s) mod 8 in a row pass and from bit
8*s + (2P+L) mod 8 in a column pass. In pass 1, a row symbol at column c of
row r is also flagged when group 2c + (r >= 68 ? 1 : 0) is marked.

Pass 0 scans three pairs (P = 0 to 2) of burst-indicator codewords 2P and
2P+1 in 10 beats each. Symbol s of beat k is symbol 4k+s. A beat needs four
u_bis words and takes four cycles. The flag word is 0 in pass 0. In row
and column passes the beats of one pair are sent on consecutive cycles, and
a pair once started is sent whole. The scan leaves at least one cycle
between two pairs, in which it checks its copy of rd_ready. A row pair
therefore takes 31 cycles and a column pair 35 when the partition keeps
up.


Decoding schedule
=================

Pass 0 decodes the six burst-indicator codewords through the column
datapath, for errors alone, and leaves the 240-bit status vector, which is
cleared when pass 0 starts. It writes no correction and no flag. Pass 1 is
a row pass. Passes then alternate, odd passes over rows and even passes over
columns, up to pass 6.

In passes 1 to 6 every codeword is decided as follows:

* A codeword whose syndromes are all zero is clean, and its flags are
  cleared.
* Otherwise it is decoded with its f flagged symbols as erasures (errors
  alone if f > 2t). On success its corrections are written and its flags
  cleared. On failure nothing is written and its flags are set.

A pass ends when every correction and flag write of it has reached the
macros.

**Stop rule.** After pass p (p >= 2), the controller stops if every codeword
of pass p was clean and pass p-1 had no failed codeword. Otherwise it stops
after pass 6. When the rule is met, every row and every column of the block
is a codeword.

Pass 1 alone never ends decoding. A row pass cannot see a row error pattern
that is itself a row codeword, and no column has been checked by then. For
example, a weight-11 row codeword added to row 5 of a good block leaves every
row clean in pass 1. Pass 2 then corrects the eleven columns, each with one
wrong symbol, and pass 3 is clean, so the controller stops after pass 3 with
the data as sent.

**Block result.** Every drained block gets one result, kept with its
sequence number in the RESULT register for the whole of the next drain.

.. list-table::
   :header-rows: 1

   * - Code
     - Result
     - Condition
   * - 1
     - VERIFIED
     - The stop rule was met
   * - 2
     - UNVERIFIED
     - Stopped after pass 6 with no failed codeword in pass 6, but the stop
       rule was not met
   * - 3
     - FAILED
     - A codeword of the last pass failed

A block that is still wrong after pass 6 is drained like any other, so the
host must read its result. For example, a block with rows 0 to 16 destroyed
gives every column 17 flags after pass 1, which is more than 16, so every
column is decoded for errors alone and fails, later passes change nothing,
and the block is FAILED.

The block's counters are CORRECTED, the symbol corrections written in
passes 1 to 6 (every correction written counts, merged or not, so a symbol
corrected in two passes counts twice), and FAILED, the
failed codewords of the last pass.


Throughput
==========

At CHIEN_POSITIONS = 4 the search takes 30 cycles for a row and 34 for a
column, one cycle less than a pair, so the decoder keeps pace while half of
the codewords of a pass need a search (about a quarter at 2 positions and
about three quarters at 6). If you build the partition with another
CHIEN_POSITIONS, the share follows it. The key-equation solver keeps up
with every codeword and is never the limit. The quarters scan order and the
queue keep this true when the codewords that need a search are bunched by
one or two bursts.

.. list-table:: Cycle budget of one block (core cycles)
   :header-rows: 1

   * - Step
     - Cycles
   * - Pass 0
     - about 200
   * - Row pass (2,108 scan cycles and about 120 to empty the pipeline)
     - about 2,230
   * - Column pass (2,100 scan cycles and about 120 to empty the pipeline)
     - about 2,220
   * - Six passes
     - about 13,350
   * - Drain of 13,200 symbols, two per host clock
     - 6,600
   * - Last symbol in to last word out
     - about 20,150
   * - Arrival of the next block (16,560 symbols at 80 MHz)
     - 20,700

These are derived from the scan schedule of the RTL and have not been
measured. The margin is about 550 cycles. The block budget allows 300
cycles for pass 0 and the crossings, and 6,600 for the drain, which leaves
2,300 cycles per pass. That is the limit on the measured pass time, against
a design value of about 2,230. The gap cycle between pairs (see Scan order)
takes about half of the per-pass margin. A drain that the host slows
with host_ready takes the block margin, and beyond it the next block but
one finds no free buffer.


Error cases
===========

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Block start before the current block is complete
     - The block start always begins symbol 0. The incomplete block is
       discarded, STATUS.cut_block is set, and the new block reuses its
       buffer.
   * - Symbols after a block's last symbol, before the next block start
     - Ignored. STATUS.long_block is set once for that block.
   * - Block start with no FREE buffer
     - The whole block is dropped and its symbols are ignored until the next
       block start. STATUS.overflow is set and DROPPED counts one.
   * - More than 2t flagged symbols in a codeword
     - The codeword is decoded for errors alone.
   * - Uncorrectable burst-indicator codeword
     - All 40 of its symbols set their status bits, so up to 80 row groups
       are marked for pass 1.
   * - Codeword that fails
     - Nothing is written, its flags are set, and it counts in FAILED if
       the pass is the last.
   * - Block still failing after pass 6
     - Drained as it stands, with the result FAILED.
   * - A soft reset that drops a block or a drain
     - See Resets.

The sequence number counts drained blocks, so it advances once per
host_last. A block that is dropped (cut, overflow or reset) takes no
number. The host matches results to blocks from the sequence number
together with STATUS and DROPPED.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - core_clk pad
     - 10.0 ns (func), 50 ns (test)
     - Decoder, controller, memories, partition, core sides of the FIFOs,
       register block
   * - rc_clk
     - rc_clk pad, forwarded by the read channel
     - 12.5 ns
     - Read-channel input registers, FIFO write side
   * - host_clk
     - host_clk pad
     - 10.0 ns
     - Host output registers, FIFO read side
   * - host_clk_out
     - Generated from the host clock root
     - 10.0 ns
     - Forwarded to the host on the same edge as the data
   * - spi_sclk
     - spi_sclk pad
     - 50 ns or more
     - SPI bit counter, shift register, held words

The four source clocks are asynchronous to each other. Each of rc_clk,
host_clk and spi_sclk passes a clock mux at its root (hawfinch_clock_mux),
which selects core_clk when test_mode is 1. Clock gates are
hawfinch_clock_gate (sg13g2_slgcp_1) with the test enable on scan_en.

.. list-table:: Crossings
   :header-rows: 1

   * - From, to
     - Data
     - Method
   * - rc_clk to core_clk
     - Symbol, erasure, block start
     - Asynchronous FIFO with Gray pointers
   * - core_clk to host_clk
     - Host words with their last bit
     - Asynchronous FIFO with Gray pointers
   * - spi_sclk to core_clk
     - Register request
     - Held word qualified by a synchronized toggle
   * - core_clk to spi_sclk
     - Read data
     - Held word, loaded during the turnaround byte and qualified by a
       synchronized acknowledge toggle
   * - host_clk to core_clk
     - Transfer of host_last
     - Toggle through a synchronizer and one more register
   * - core_clk to rc_clk and host_clk
     - Soft resets
     - Reset synchronizer
   * - Between the sides of a FIFO
     - Reset
     - Each side's alive flag through a synchronizer to the other side

In func every crossing path is bounded by a maximum delay of the smaller of
the two periods, without clock latency and with no hold check. No multicycle
path inside core_clk is planned.


Resets
======

rst_n (pad) is asserted asynchronously and released synchronously in each
running domain through a reset synchronizer (hawfinch_reset_sync). It must
be low for at least 150 ns, three periods of the slowest clock (spi_sclk).
It clears all control state, the register block included, but not the
memory contents. The SPI domain has no
synchronizer. Its held word and toggles are cleared by rst_n alone while
spi_sclk is stopped, so no frame may run while rst_n is low.

The CONTROL register holds three soft resets. CONTROL itself, the SPI
bridge, IRQ_ENABLE, STATUS, RESULT, CORRECTED, FAILED, DROPPED, the block
sequence counter, the drain's control flops and the pass controller's
report registers (see Host drain) are cleared by rst_n only.

.. list-table::
   :header-rows: 1

   * - Bit
     - Clears
     - Lost
   * - rc_reset
     - rc_clk domain, with the write side of the rc FIFO
     - The block being received (no status bit, since you asked for it)
   * - host_reset
     - host_clk domain, with the read side of the host FIFO
     - The drain in progress (STATUS.drain_abandoned)
   * - decoder_reset
     - The core domain's decoding logic (pass controller but for its report
       registers, partition, bank stations, distributor, the core sides of
       the deinterleaver and the drain, buffer ownership), with the core
       sides of both FIFOs
     - Every block held. A block being received is lost without a status
       bit and a drain in progress sets STATUS.drain_abandoned. Blocks that were full,
       decoding or waiting are lost without a status bit.

Each asynchronous FIFO carries a reset across by itself, with no FIFO reset
shared by its sides. Each side has an alive flop that its own reset clears
and that rises once the side is out of reset, and each side sees the other
side's flag through a synchronizer. The read side's flag rises only after
it has seen the write side's, and the write side opens last. A side whose
own flag or the other side's is low holds its pointer at zero and keeps its
port closed (not ready, not valid). The pointer synchronizers have one more
register than the alive synchronizers, so a reset of one side closes the
other side's port before the jump of its pointer arrives. A reset on either
side therefore clears both pointers, and the port stays closed until both
sides are out of reset. While one side is in reset, the other side's clock
must run for at least 3 of its periods, which every reset length here
covers. No port accepts a transfer while the logic behind it is in reset.
After a reset the deinterleaver waits for rc_block_start. The rc port opens
a few periods of rc_clk and core_clk after its last reset has been
released, well within the crossing window of Hawfinch-ECC interface,
section Resets, and a block start that arrives earlier is dropped whole.

A soft-reset bit stays set until it is written to 0, and a write frame takes
24 spi_sclk periods, so a soft reset lasts at least 1.2 us. That is far more
than three periods of any clock it clears (37.5 ns for rc_clk).

While spi_cs_n is high, only the SPI bit counter and shift register are held
in reset, so a frame that ends right after its last edge still completes
its access. The mask is off when test_mode is 1.


Modes
=====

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
     - Every domain on the core_clk pad at 20 MHz
   * - capture
     - 1
     - 0
     - As in shift

The clock muxes, the reset-synchronizer bypass, the spi_cs_n reset mask and
the soft-reset gate follow test_mode alone. When test_mode is 1 every reset
comes straight from rst_n, and the CONTROL bits reset nothing, so that a
shifted pattern cannot reset flip-flops. Only the clock gates' test enables
follow scan_en. scan_en must be 0 whenever test_mode is 0.

Capture is part of test mode, not a mode of its own. The shift-mode timing
constraints set test_mode to 1 and leave scan_en free, so the capture paths,
including those between the functional clock domains, are timed at 20 MHz
at both corners.

Four balanced scan chains enter on rc_data[3:0] and leave on host_data[3:0]
(host_data[3:0] carries the chain ends while test_mode is 1). Each chain
runs from the west half of the core through the partition (scan_in[3:0] to
scan_out[3:0]) to the east half. The tester drives and strobes the chains
with 0 to 10 ns of input and output delay against the core_clk pin. The
other tester pins in test mode (scan_en, rst_n, rc_erasure, rc_valid,
rc_block_start, host_ready, spi_cs_n and spi_mosi as inputs, host_valid,
host_last, spi_miso and irq as outputs) have the same 0 to 10 ns window.
Because an input may change at the core_clk pin's edge while the core's
tree reaches its flip-flops 1 to 2 ns later at the fast corner, the layout
delays rc_erasure, rc_valid, rc_block_start, host_ready, spi_cs_n, spi_mosi
and rst_n each at its pad by a chain of delay cells, and scan_en by a fixed
chain of six. The chains are sized on placement estimates with a margin of
0.3 ns and shortened again on the routed wires, cell by cell to the shortest
delay cell that keeps 0.05 ns of test-mode hold, because they stay in the
functional paths, where the read-channel and host inputs keep their own
budgets. host_ready's functional setup and test-mode hold are the chip's
tightest pair, since the host domain's test clock is delayed to end with the
core's. The scan chains are
stitched after synthesis. Until then the RTL ties the
partition's scan_in and scan_out to 0 and drives host_data[3:0] to 0 while
test_mode is 1.


RTL freeze
==========

The RTL was first frozen at commit 01779f0, and later changes needed a
reason from a report, a review or a failing test. For release 2.0 it was
opened for two changes and frozen again at commit fbd2bbe.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - STATUS and IRQ_ENABLE bit 6 (block_failed) in the register block
     - Release 1.1 added the bit to release 1.0's routed chip as a
       functional ECO (Hawfinch-ECC functional ECO 1), with the RTL change
       kept as a patch. The new base carries it in the RTL.
   * - The read-only REVISION register at 0x08 and the hawfinch_metal_bit
       cell
     - Release 1.x could not tell a metal revision apart, and a metal-only
       change needs bits that it can set without new cells (section SPI
       registers and interrupt).

Levels
======

hawfinch_chip holds the pad ring and hawfinch_core (u_core). hawfinch_core
has the chip's ports, on the core side of the pads, and no others. It holds
the ten macros with their stations, the pass controller, the deinterleaver,
the distributor, the drain, the SPI registers and the hardened partition
hawfinch_decoder (u_core/u_decoder) at the die centre. The partition holds
the syndrome unit, the erasure list, the key-equation solver, the Chien
search and Forney evaluation, the flag update and the burst-indicator
status bits.

Size
----

The first estimate was about 32,000 cells as placed, 23,000 in the
partition and 9,000 in the rest of the core. At CHIEN_POSITIONS = 4 the
design places 49,747 standard cells, 32,628 in the partition and 17,119 at
the chip level (placed stages of run release-3), so the planned
size is about 50,000 cells. Release 3.0 places 33,060 in the partition and
16,476 at the chip level (run dev-9), with 425 and 946 spare cells and
about 1,500 fewer tie cells in the chip (686, against 2,184 with a tie cell a pin in run ties-1). The design is neither padded
nor cut to reach a figure. Two positions, the value nearest the first estimate, save about
2,100 cells but miss the turnaround limit in the workload (search positions
record in runs/), so 4 stays.

``make unit-sizes`` counts each level's placed cells by unit. A register
counts for its own unit, and a logic cell is shared among the units whose
registers or macro pins it feeds.

.. list-table::
   :header-rows: 1

   * - Level, unit
     - Cells
     - Registers
     - Why it is larger than first estimated
   * - Partition, Chien search and Forney evaluation
     - 12,849
     - 2,489
     - Four search positions, each with its own evaluator and odd-part
       sums, a 16-slot correction bank for every queue entry (the result is
       released only after the whole search), and the four-entry
       key-equation result queue (about 530 cells an entry)
   * - Partition, key-equation solver
     - 9,588
     - 686
     - 17 coefficient cells, each with full GF(2^8) multipliers for the
       broadcast discrepancy and the erasure factors
   * - Partition, syndrome unit
     - 6,134
     - 1,200
     - Two lanes of 16 syndromes, four symbols a cycle each, with erasure
       lists
   * - Partition, flag update, burst status, control, correction output,
       edge registers
     - 4,057
     - 783
     -
   * - Chip, eight bank stations
     - 3,298
     - 1,176
     - Read, merge, fix and port-B registers of every bank
   * - Chip, tie cells and input logic at the SRAM pins
     - 445
     - 0
     - 288 tie cells hold the SRAMs' 2,160 tied inputs (run ties-2),
       396 from release 2.0's run release-7, where u_bis's 126 tied pins
       keep a cell each. Release 1.0 gave nearly every pin a tie cell of
       its own and counted 2,300 cells here (run release-3).
   * - Chip, flag port, drain, scan sequencer, deinterleaver, correction
       distributor
     - 9,320
     - 2,730
     -
   * - Chip, pass controller, registers, SPI, reset control, edge
       registers and the rest
     - 2,201
     - 525
     -

The first estimate left out the search's correction banks and result
queue, and the tie cells at the SRAM pins.

Every tied SRAM input takes its constant from a tie cell that it shares
with up to seven other pins of the same value on the same side of its
macro. Synthesis writes one tie cell for each constant of the chip, and the
repair at placement would give each of its loads a cell of its own, so the
placement stage regroups the SRAM pins before the first global placement.
The pins of one side and value are taken in their order along the edge,
and each run of at most 8 pins within 40 um of edge gets one tie cell.
Eight is the fanout limit of the standard cells' Liberty. Placement pulls
each tie cell to its pins, and repair may neither split nor merge these
cells. Logic that shares a constant with the SRAM pins, such as the reset
synchronizers, keeps its own tie cell.

The 256x16 macro, u_bis, is the exception: each of its 126 tied pins keeps a
tie cell of its own. In run release-6 the shared tie nets ran along its pin
edge with short Metal2 jogs between the pins, and the sign-off command's
design rule deck found two Metal2 space or notch markers (M2.b) there,
against the kit's layout of the pins, which the router's abstract of the
macro does not show. With one cell a pin no tie wire runs along that edge,
and runs dev-7 and release-7 had no marker. The chip then holds 396 tie
cells at the SRAM pins instead of 288.

A gate must never join a supply rail directly, only through a tie cell, and
the tie net's wire then counts against the gates on it for the antenna
rule. The kit allows a cumulative ratio of 200 on wire that does not yet
reach a diffusion, and at least 3,200 once it reaches one of 0.16 um² or
more. The tie cell's output diffusion is 0.30 um² (sg13g2_tielo) or
0.39 um² (sg13g2_tiehi). Counted against the weakest tied pin alone
(A_BIST_ADDR[7] or B_BIST_ADDR[7], 0.20085 um² of gate with a ratio of 81
already inside the macro), the limit of 200 leaves 24 um² of metal, which
is 119 um of minimum-width (0.20 um) wire. A group of 40 um whose tie cell
stands on the first free row beyond the station fence, about 32 um from
the pin edge, needs about 72 um, so such a net stays under that bound
before the router reaches the diffusion.

.. list-table:: Tie cells at the SRAM pins after placement
   :header-rows: 1

   * - Run
     - Tie cells at SRAM pins
     - Tie cells in the chip
     - Chip standard cells
     - Tie cell to its farthest pin, median, 90% and largest (um)
   * - ties-1, a tie cell for each pin
     - 2,160
     - 2,184
     - 17,412
     - 31.5, 66.6, 165.8
   * - ties-2, shared
     - 288
     - 310
     - 15,393
     - 41.3, 57.2, 160.2

Legalization keeps every cell out of the channel blockages. The tie cells
of the pins that face a channel at a corner of the macro ring (banks 0 and
2 of the north row, bank 2 of the south row) therefore stand at the
channel's ends, up to 160 um from their farthest pin, and 38 of the 288
cells have a pin beyond 50 um. These nets rely on the tie cell's diffusion
and on the router's antenna repair. Later stages legalize again and moved
some of them further, to at most 195 um after the clock tree (ties-2).
After detailed routing no tie net had an antenna violation in either run.

Every partition input is registered at the partition's edge and every
output comes from a register, and the core registers them again on its
side. A round trip across the edge therefore takes 4 cycles. The core starts
a pair only when its copy of rd_ready is 1 and at least 4 cycles after the
first beat of the previous pair. The partition sends a correction or a flag
write only when its copy of the ready is 1, and the core lowers the ready
while it has fewer than 8 free entries.

Partition ports and budgets
---------------------------

At about 20 um² per cell and 60% utilization, the partition is about 0.9 mm
square (997 um as laid out). The centre of the core, inside the macro ring,
is about 1.80 mm square on the 3,280 um die, which leaves a band of about
400 um around the partition for the core's logic (run chip-place-14). Each port group faces the core unit it talks to, and that
unit's registers stand in the band within 300 um of the partition edge.

A flip-flop's clock-to-output at the slow corner is about 0.5 ns, and a
repeated Metal4 or Metal5 route of 300 um about 0.3 ns, so the outside part
of a port path needs about 1 ns. Each group gets 3.0 ns (30%) outside,
which allows for routes that must detour around the channels. Inside, the
port register may sit up to 450 um from the edge, and the partition keeps
the other 6.7 ns after the 0.3 ns setup uncertainty. The minimum delays
cover the fastest clock-to-output at the fast corner, with no wire credit.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Core unit on the other side
     - Input delay (min, max)
     - Output delay (min, max)
   * - rd\_
     - rd_valid, rd_first, rd_pair, rd_beat, rd_data in, rd_ready out
     - North
     - Bank-pair select
     - 0.1, 3.0 ns
     - 0.0, 3.0 ns
   * - flag\_
     - flag_rd_word, flag_wr_ready in, flag_wr_valid, flag_wr_addr,
       flag_wr_data out
     - West
     - Flag read and write registers
     - 0.1, 3.0 ns
     - 0.0, 3.0 ns
   * - fix\_
     - fix_ready in, fix_valid, fix_row, fix_col, fix_value out
     - East
     - Correction distributor
     - 0.1, 3.0 ns
     - 0.0, 3.0 ns
   * - cw\_ and pass\_
     - pass_start, pass_number in, cw_valid, cw_index, cw_result,
       cw_count, cw_pass_done, cw_pass_clean, cw_pass_fail out. cw_valid
       marks each codeword's decision, the six of pass 0 included, with
       cw_result 0 clean, 1 corrected, 2 failed and 3 decoded with nothing
       to correct. cw_pass_clean (every codeword clean) and cw_pass_fail (a
       codeword failed) are valid with cw_pass_done.
     - South
     - Pass controller
     - 0.1, 3.0 ns
     - 0.0, 3.0 ns
   * - Scan
     - scan_in in (west), scan_out out (east)
     - West, east
     - Neighbouring scan flip-flops
     - Shift mode only
     - Shift mode only

rst_n and scan_en enter on the south edge, and core_clk at the middle of
the south edge (see Clocking). The partition's port registers must have
their clock arrivals within 300 ps of the partition's mean. Flat timing
across both levels is checked by the project's own script, since each level
is otherwise timed against these budgets.


Floorplan
=========

Die size
--------

The die is square and is set at RTL freeze from 52% core utilization, and
never smaller than the macro ring and the pad ring need. The die includes
the seal ring and fill. At the freeze the project's die-size script took
the standard cells of both levels as placed, which gives the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Nine 1024x32 macros (685.49 x 385.37 um) and one 256x16 (419.95 x
       136.97 um)
     - 2,435,026 um²
   * - Standard cells, 598,282 um² in the partition and 397,424 um² at the
       chip level
     - 995,706 um²
   * - Core at 52% utilization, rounded up to whole rows of 3.78 um
     - 6.61 mm², 2,570.40 um square
   * - Macro ring, where the east column stacks 385.37 + 685.49 + 685.49 +
       385.37 um with three channels of at least 80 um
     - 2,382 um, less than the core
   * - Pad cells (180 um), seal ring, bond pads and core ring, per side
     - 350 um
   * - Die, rounded up to 10 um
     - 3,280 um
   * - Pad ring for 20 pads of 80 um per side and two 180 um corners
     - 1.96 mm, less than the die

The layout uses this die and core (run chip-place-14). The core stands at
(354.72, 351.54) um, which leaves 31.5 um between the pad cells and the
core edge for the 27 um core ring. With the cells that chip-place-14
placed at the chip level (388,583 um²) and the partition's 598,282 um²,
the die-size script finds the core 51.8% utilized.

Pads
----

The 80 pads follow the previous part's QFP-80 and board. Inputs use
sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order (west to east, or south to north)
   * - West
     - IOVSS VSS rc_data[0:3] VDD IOVDD rc_erasure rc_clk rc_valid
       rc_block_start IOVDD VDD rc_data[4:7] VSS IOVSS
   * - North
     - VSS IOVSS spi_sclk spi_cs_n spi_mosi spi_miso irq IOVDD VDD VSS, then
       in the east half host_data[15:12] IOVDD VDD host_last host_valid
       host_ready host_clk
   * - East (north to south)
     - host_clk_out VSS IOVSS host_data[11:8] VDD host_data[7:4] IOVDD
       host_data[3:0] VDD IOVSS VSS
   * - South
     - core_clk VSS VDD IOVDD IOVSS rst_n scan_en test_mode, then IOVDD and
       IOVSS alternating (10), VDD VSS

This gives 8 VDD, 8 VSS, 11 IOVDD and 11 IOVSS pads, spread over every
edge, and 42 signal pads. Pad instances are u_pad_<port> (bus bits
u_pad_rc_data_3), and supply pads u_pad_vdd_<side><n> and so on.

The pads of each side are spread evenly between its corner cells. In
chip-place-14 their centres stand 129 um apart on every side, from 409 um
to 2,860 um along the edge.

Macro ring
----------

The macros stand along the core's edges with their pin edges facing the
centre. Their pins are on one long edge.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros
     - Orientation
   * - North row
     - Buffer 0, banks 0 to 2
     - R0, pins facing south
   * - South row
     - Buffer 1, banks 0 to 2
     - MX, pins facing north
   * - East column
     - Bank 3 of buffer 0 (north) and of buffer 1 (south)
     - Rotated, pins facing west
   * - West column
     - u_flags (north) and u_bis (south), beside the deinterleaver
     - Rotated, pins facing east

The macros stand on the core edge, and every channel between neighbouring
macros has the same width. The east column's four macro edges (385.37 +
685.49 + 685.49 + 385.37 um) leave 428.68 um of the core's height, so each
of its three channels is 142.89 um wide, and the rows take the same
channel between their macros. Channels of 100 um would set the ring 64 um
inside the core edge, in a strip behind the macros where neither the
stations nor the bus logic can use the room. Soft blockages hold cells in
the channels to 20% density, and a 25 um band round the partition to 50%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left to upper right (um)
   * - u_buf0_bank0, u_buf0_bank1, u_buf0_bank2
     - R0
     - (468.96, 2536.38) to (1154.45, 2921.75), (1296.96, 2536.38) to
       (1982.45, 2921.75), (2125.44, 2536.38) to (2810.93, 2921.75)
   * - u_buf1_bank0, u_buf1_bank1, u_buf1_bank2
     - MX
     - (468.96, 351.54) to (1154.45, 736.91), (1296.96, 351.54) to
       (1982.45, 736.91), (2125.44, 351.54) to (2810.93, 736.91)
   * - u_buf1_bank3, u_buf0_bank3
     - R270
     - (2539.68, 879.90) to (2925.05, 1565.39), (2539.68, 1708.14) to
       (2925.05, 2393.63)
   * - u_bis, u_flags
     - R90
     - (354.72, 879.90) to (491.69, 1299.85), (354.72, 1708.14) to
       (740.09, 2393.63)
   * - u_decoder (partition)
     - R0
     - (1141.92, 1141.14) to (2138.40, 2139.06)

The positions are those of chip-place-14, and the partition's that of
release-3, whose partition outline (996.48 by 997.92 um) follows its
synthesized area. They stand on the 0.48 by 0.42 um routing grid, so the
nine channels measure 142.51 to 142.99 um. Each row ends
114.2 um from the core edge, where the north and south pads next to the
corners come in. The east column's middle channel faces host_data[5] and
host_data[6]. The west column leaves 408.29 um between u_bis and u_flags,
which faces rc_erasure, rc_clk and rc_valid, while rc_block_start stands
120 um north of it, behind u_flags. rc_data[0:3] come in at the south-west
corner and past u_bis, and rc_data[4:7] past u_flags and at the north-west
corner. The read-channel input registers stand at these channel mouths, on
one balanced rc_clk branch. The host output registers stand beside their
pads in the east column's channels and the north-east corner.

The pass controller, the bus registers, the distributor and the partition
fill the centre, where the partition leaves a band of about 400 um to the
macros' pin edges. Signals route on Metal1 to Metal5. The macros block
Metal1 to Metal4, so any route over a macro uses Metal5, and the chip's
signal ports stand on the pads' Metal5 pin shapes.

The SRAM abstracts give each pin's Metal2 port only its first 0.26 um from
the macro edge. In the macro's layout the pin's metal runs on for another
0.26 um, a square of the pin's width, before the obstruction starts at
0.52 um. The router cannot see that square, and a wire that runs beside it
closer than the Metal2 spacing of 0.21 um breaks the rules (release-6's two
M2.b markers were such notches). A routing stage that works beside the SRAM
pins of a finished layout, such as a metal-only ECO's, therefore puts a
Metal2 routing blockage over the square behind every SRAM pin, placed by
query from the macro's pin shapes and orientation, before it routes. Where a
routed wire of the pin's own net already comes within the spacing of the
square, the blockage starts that much deeper, because the router reads a
blockage as another net's metal. Only the routing stage of metal-only ECO
2 (release 2.1) has placed these blockages. The routing stages of the
bases, release 3.0's included, do not place them. On a base such a notch
shows in ``make pin-edge-jogs`` and in the sign-off command's DRC deck.

Station fences
--------------

Each ring macro has a placement fence in the band in front of its pin
edge, from its 5 um halo out to 30 um and along the macro's length, on
whole rows and sites. The fence holds the macro's station registers and no
other cell. These are the registers whose D or Q shares a net with a
signal pin of the macro, tied pins aside, and for a bank every register
and the capture clock gate of its station, so that the registers of the
correction loop that no macro pin reaches stand at the bank too. After
global placement the registers at the pins are packed in the order of
their pins into the rows nearest the macro.

.. list-table::
   :header-rows: 1

   * - Fence
     - Size (um)
     - Cells, share of the fence's area
   * - Each bank of the rows
     - 685.4 x 18.9 (five rows)
     - 147 (146 registers and the clock gate), 72%
   * - Bank 3 of each buffer
     - 24.5 x 684.2
     - 147, 56%
   * - u_flags
     - 24.5 x 684.2
     - 119, 45%
   * - u_bis
     - 24.5 x 415.8
     - 44, 27%

Timing repair adds its buffers and hold cells to the fence of their
driver. The placement, clock-tree and global-route stages take them out
again before they legalize, so a buffer that repair puts out along a bus
is not pulled back to the station. The fences stay on the layout through
the later stages.

The floorplan check holds every station register to this band, with one
verdict for the registers at the macro pins and one for the rest of the
bank stations. Its test moves a merge register of a bank station 200 um
away from the macro and sees the second verdict fail. In chip-place-14
and again after global route in chip-grt-8, the far edge of every one of
the 1,331 station registers (971 at the pins, 360 further in the bank
stations) stood at most 29.8 um from its macro's pin edge, and its centre
at most 30.4 um from the nearest signal pin of its macro.

Long buses
----------

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
   * - Read, per buffer
     - 4 x 32
     - Bank stations to the bank-pair select beside the partition's north
       edge
   * - Correction and port A command
     - 4 x (32 pattern, 10 address, control)
     - Distributor and scan sequencer to the stations of both buffers,
       which share these nets
   * - Flag read and write
     - 32 + 32
     - u_flags (west) to the partition, and the deinterleaver and flag
       update to u_flags
   * - Deinterleaver write
     - 8 symbol, address, mask
     - West to every bank station
   * - Drain read
     - 4 x 32
     - Bank stations to the drain (east)

Every bus is registered at its station and again at its far end, and each
segment between registers gets one cycle. The bus plan gives each bus's
corridor, layers, station positions and repeaters with their routed slack.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change of the
metal and via layers alone (a metal-only ECO) can add logic. Such a change
keeps every cell where it is, fill included, and only rewires. A spare cell
is therefore placed and fixed before global placement, with every input
tied low and every output left open.

ECO 1 sets the size of a group (Hawfinch-ECC functional ECO 1, section What
the netlist needs). Its patch added 21 logic cells, 4 scan flip-flops and 4
buffers at the chip level. Synthesizing release 1.0's chip RTL and the
patched RTL with release 1.0's settings and comparing them as the ECO does
(run spares-1) gives the same 21 logic cells, 4 registers and 8 swept
gates, with the fanout limit lifted because a synthesized netlist has no
clock tree. By kind the logic cells are 7 sg13g2_a22oi_1 (the read
multiplexer and the interrupt OR), 4 sg13g2_inv_1, 3 sg13g2_nand2_1 and one each of
sg13g2_a21oi_1, sg13g2_mux2_1, sg13g2_nand3_1, sg13g2_nand4_1,
sg13g2_nor2_1, sg13g2_nor2b_1 and sg13g2_o21ai_1. The buffers came from the
clock tree: three sg13g2_buf_4 clock branches and one sg13g2_inv_2 scan
enable branch. A kind that the groups do not hold is built from kinds that
they do.

.. list-table::
   :header-rows: 1

   * - Kind in ECO 1
     - Built from
   * - sg13g2_inv_1
     - sg13g2_inv_2
   * - sg13g2_nand3_1
     - Two sg13g2_nand2_1 and an sg13g2_inv_2
   * - sg13g2_nand4_1
     - Two sg13g2_nand2_1, an sg13g2_nor2_1 and an sg13g2_inv_2
   * - sg13g2_nor2b_1
     - An sg13g2_nor2_1 and an sg13g2_inv_2

ECO 1 then takes 35 spare cells: 7 a22oi, 8 inverters, 7 nand2, 3 nor2, one
each of a21oi, o21ai and mux2, 4 flip-flops and 3 buf_4.

A spare is reached by a detour from the logic to its group and back. The
logic's own gate drives the way out, and the spare drives the way back.
With the kit's RC values (Metal2 0.169 fF and 2.5 ohm per um, Metal3
0.183 fF and 1.5 ohm per um), 100 um of wire carries 17 to 18 fF. At the
slow corner the weakest gate of either group is sg13g2_o21ai_1, whose
output rises 10.7 ps later for every fF it drives from A1 or A2
(sg13g2_a22oi_1 9.3 ps, sg13g2_nand2_1 5.1 ps and sg13g2_buf_4 1.1 ps, all
at 0.64 ns input slew). Behind it 100 um of wire costs 0.19 ns, and behind
sg13g2_nand2_1 0.09 ns. The wire's own RC grows with the square of its
length. A leg of 350 um has 875 ohm and 59 fF on Metal2 and adds about
26 ps (half their product), and a leg of 210 um adds about 9 ps. These
figures hold for a route no longer than the Manhattan distance.

The table takes the way out behind sg13g2_nand2_1 and the way back behind
sg13g2_o21ai_1, at the farthest distance that each level allows.

.. list-table::
   :header-rows: 1

   * - Detour at the slow corner
     - Chip, 350 um
     - Partition, 210 um
   * - Wire on each leg
     - 61 fF
     - 37 fF
   * - Way out, behind sg13g2_nand2_1
     - 0.31 ns
     - 0.19 ns
   * - Way back, behind sg13g2_o21ai_1
     - 0.66 ns
     - 0.39 ns
   * - Wire RC of both legs
     - 0.05 ns
     - 0.02 ns
   * - Detour
     - 1.02 ns
     - 0.60 ns
   * - Register-to-register slack
     - 1.29 ns (run release-5)
     - 1.53 ns (run release-4)
   * - Left for the spare gates
     - 0.27 ns
     - 0.93 ns

No point of the chip's rows outside blockages may lie more than 350 um from
a group. At that distance the detour leaves about one gate delay
(sg13g2_o21ai_1 with a light load takes 0.27 ns at the slow corner), and
behind a logic gate as weak as the spare it takes 1.36 ns and does not fit.
The farthest rows of the chip can therefore take one spare gate behind a
driver no weaker than sg13g2_nand2_1, and a larger change must use nearer
groups. ECO 1's register block has three groups within 200 um, where the
detour costs 0.57 ns.

The partition's logic is about seven times as dense as the chip's, so its
groups stand on a 200 um grid. The centre of each grid square then lies
200 um from its four groups, because the distance is Manhattan, so the
partition's limit is 210 um. That leaves room for the check's sampling
bound and for a group that stands a few sites off its grid point. A detour
of 210 um leaves 0.93 ns of the partition's slack, and 0.72 ns with both
legs behind sg13g2_o21ai_1.

Groups stand on a square grid, each centred on its grid point. A point that
falls on a macro, the partition, a fence, a placement blockage or a placed
cell moves to the nearest free box of whole rows and sites within half a
pitch. A moved group must also stand at least half a pitch from every other
group, so that a point on a macro does not crowd its group against the edge
beside a neighbour's. A point with no free box within half a pitch is
skipped. The partial blockages count too, because the legalizer's check
refuses a fixed cell under any blockage, so no group stands in the channels
between macros or in the band round the partition.

The register block's registers (u_core/u_registers) stand against the
partition's west edge, so about half of the area within 200 um of them is
the partition. On a 325 um grid at least three groups fall within 200 um of
them, and a chip group holds a third of ECO 1's 35 cells, rounded up. ECO 1
had no XOR gate, so the chip group has none. The partition has no ECO of
record. Its group holds two each of the inverter, the nand2 and the xor2,
since the syndrome unit, the solver and the search are XOR trees, and one
each of the rest.

.. list-table::
   :header-rows: 1

   * - Cell
     - Chip group
     - Partition group
   * - sg13g2_sdfrbpq_1
     - 2
     - 1
   * - sg13g2_a22oi_1
     - 3
     - 1
   * - sg13g2_inv_2
     - 3
     - 2
   * - sg13g2_nand2_1
     - 3
     - 2
   * - sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1,
       sg13g2_buf_4
     - 1 each
     - 1 each
   * - sg13g2_xor2_1
     - 0
     - 2
   * - sg13g2_tielo, one for every 8 inputs (the kit's fanout limit)
     - 6
     - 4
   * - Cells in a group
     - 22
     - 17
   * - Size, on two rows
     - 43.2 x 7.6 um
     - 29.3 x 7.6 um

.. list-table::
   :header-rows: 1

   * - Grid (run spares-1)
     - Chip
     - Partition
   * - Pitch, first point from the core's lower left corner
     - 325 um, (162.5, 162.5) um
     - 200 um, (100, 100) um
   * - Grid points, groups on their point, moved, skipped
     - 64, 22, 21, 21
     - 25, 25, 0, 0
   * - Spare cells
     - 946
     - 425
   * - Farthest row point outside blockages from a group centre, bound
       (sampled)
     - 340.9 um (336.5 um), limit 350 um
     - 202.6 um (198.2 um), limit 210 um
   * - Farthest row point under a blockage, bound (sampled)
     - 642.3 um (637.9 um), limit 650 um
     - No blockage
   * - Groups within 200 um of the register block's registers
     - 3
     - None needed

Every spare input is tied low by a tie cell of its own group, at most 8 pins
to a tie cell, and every output is left open. A spare flip-flop has D, SCD,
SCE, CLK and RESET_B tied low. RESET_B is held low rather than high, so the
flip-flop sits in reset with Q at 0 from power-up, whatever its clock pin
does, and no simulation or equivalence check meets an unknown state there.
Spare flip-flops are never stitched. The scan steps skip every instance
whose name starts with spare\_, and the floorplan check leaves them out of
its chain count. A group's cells are named spare_g<group>_<kind>_<n> (for
example spare_g012_nand2_0) and its tie nets spare_g<group>_tie_<n>, with
the groups numbered from the south-west.

To use a spare, you cut its pins from the tie net and wire them to the logic
in metal and via layers alone. A flip-flop takes CLK from a clock leaf with
a load to spare under the fanout limit of 8, or from the group's
sg13g2_buf_4 as a new branch, RESET_B from the reset net of its neighbours,
and D and Q from its logic. To keep it testable, SCE goes on the scan enable
net and SCD and Q into a chain just ahead of a chained register on the same
clock root, as ECO 1 did. Rename every spare that a change takes (instance
names are not on the masks), so that the scan steps and the checks count it
as a register again. A tie cell left without loads stays where it is.

A metal revision changes the masks of the metal and via layers alone. The
masks of Activ, GatPoly, Cont and every other layer below Metal1 stay as the
base made them, device fill included, because every cell keeps its master
and place and the metal-only ECO takes its device fill from the base's GDS.
Metal-only ECO 2 (release 2.1) changed the drawn metal of Metal1 to Metal5,
the vias Via1 to Via4 and the metal fill of Metal1 to Metal5, and left
TopVia1, TopMetal1, TopVia2 and TopMetal2 as they were (run eco2-1, ``make
eco-gds-xor``). A change whose wires reach the top metals would change those
masks too. The floorplan check reads the metal revision from the wiring of
the revision pairs, and on an ECO chip it counts each group's spares less
those that the ECO took.

The floorplan check judges the spares on placed and routed layouts. Every
group must hold the mix and the ties above, the number of groups must be the
plan's, every spare must be fixed with its outputs open and its inputs held
by its group's ties, and no point of the rows may lie farther from a group
centre than the grid table allows. The check samples every row at its ends,
on both its edges and at most 5 um apart. Any point of the rows then lies
within 4.4 um of a sample (half the Manhattan diagonal of a 5 um by 3.78 um
sample cell), and the check judges the sampled maximum plus 4.4 um. A site
that overlaps a blockage counts as under it. At the chip the groups whose
centre lies within 200 um of the bounding box of the register block's
registers must build ECO 1's cells, kinds they lack as the first table
shows. The registers stand for the block because synthesis names its logic
cells without the hierarchy. The chip's check also holds the tie-low and
tie-high cells of every metal revision bit fixed and side by side on one
row, at most one site apart, and a missing pair is a miss.

The check's test removes the spare cells within 250 um of the register
block, leaves one spare of group 000 placed but not fixed, and moves the
tie-high cell of metal revision bit 3 500 um south. It must see the group
count, the reach, the ECO 1 verdict, the fixed spares and the metal
revision pairs fail.

.. list-table::
   :header-rows: 1

   * - Placed stage (run spares-1)
     - Chip, without and with spares
     - Partition, without and with spares
   * - Cells
     - 15,363 and 16,380 (spares 5.8%)
     - 32,628 and 33,060 (spares 1.3%)
   * - Utilization
     - 57.6% and 57.8%, macros included
     - 62.0% and 62.6%
   * - Standard-cell leakage, typical corner
     - 4.43 and 4.59 uW (spares 0.16 uW)
     - 7.12 and 7.21 uW (spares 0.06 uW)
   * - Standard-cell leakage, slow corner
     - 19.68 and 20.36 uW (spares 0.65 uW)
     - 31.62 and 31.94 uW (spares 0.22 uW)

The chip's limit of 18,000 cells applies to its synthesized netlist, which
the sign-off size check counts, and the partition counts apart. That netlist
holds 11,938 cells in release 3.0 (run dev-9) and no spares, because
the spares are added in layout. The placed and routed counts are larger and
are given for information only. The placed chip holds 16,476 cells with its
spares and the routed chip 19,566 (run dev-9; 16,443 and 19,150 in release
2.0's run release-7), because the clock trees and timing repair add cells after placement. The
chip's spare share is well above the partition's because the rule of ECO 1
beside the partition sets the density of the whole grid.

The rows under the channel blockages lie up to about 638 um from a group,
but no logic cell stands there. ``make spare-reach`` measures the distance
from every placed logic cell of the routed layouts to the centre of its
nearest group, as the detour table does. Clock tree and repair buffers count
as logic. Synthesis flattens the names of gates, so a gate counts for the
interface of the nearest registers that it drives or that drive it, and the
pads and the partition's pins take in the buffer and delay chains up to
their first gate or register. On release 3.0's routed chip (run dev-9) no
logic cell lies beyond the reach that the grid table allows:

.. list-table::
   :header-rows: 1

   * - Interface (run dev-9)
     - Logic cells
     - Farthest cell from a group
     - Distance
     - Detour at the slow corner
   * - Host port
     - 561
     - _12958_, host FIFO read side into host_last
     - 299.7 um
     - 0.87 ns
   * - Read channel
     - 1,248
     - hold7269, hold buffer into the capture registers of rc_data
     - 294.3 um
     - 0.85 ns
   * - SPI and interrupt
     - 521
     - load_slew5818, SPI bit counter
     - 244.2 um
     - 0.70 ns
   * - Register block
     - 561
     - _14924_, CORRECTED bit 12
     - 278.9 um
     - 0.80 ns
   * - Partition edge (cells on the partition's pins and their buffer chains)
     - 510
     - u_core/u_pass_controller/filling_buffer
     - 273.7 um
     - 0.79 ns
   * - All chip logic
     - 17,988
     - _14460_, host FIFO storage
     - 305.9 um
     - 0.89 ns
   * - All partition logic
     - 34,251
     - u_key_equation/lambda[125]
     - 200.0 um
     - 0.57 ns

The detours follow the model of the table above. At the farthest chip cell
the detour leaves 0.40 ns of the 1.29 ns register-to-register slack (run
release-5) for the spare gates, so one spare gate fits there behind a
driver no weaker than sg13g2_nand2_1. The host_data output registers lie up
to 235 um from a group, where the detour alone costs 0.67 ns of the outputs'
0.72 ns slack (run release-5), so a change on the host outputs does not fit
in the spares. The check fails on a DEF that it cannot read, on a layout
without spares, on an interface pattern that matches no cell and on a cell
beyond the limit (``make test-spare-reach``).


Clocking
========

The core clock runs from the south-west pad on a buffered Metal4 and Metal5
trunk, north past the west end of the south row, then east 40 um clear of
the south row, which leaves the station fences free, and north again to
the middle of the partition's south edge, about 500 um south of the die
centre. The trunk is 1,996 um long, with six buffers, one at its start,
one every 400 um and one at its end (chip-place-14). The core's tree starts
at its end, and the partition's clock pin is fed from the same point.

Insertion from the pad is at most 3.5 ns and skew at most 0.6 ns over every
core_clk sink, macro clock pins and partition registers included. The
budget gives the pad cell and the trunk (about 2.0 mm) 1.5 ns and the tree
from the trunk end to the farthest sink (the north-east banks, about 2.6 mm)
2.0 ns. The partition's insertion from its clock pin is matched to the
core's tree within 0.3 ns, half of the skew limit.

Each macro's clock pins join the leaf that clocks its station registers
when that leaf has room under the fanout limit of 8 and its buffer lies
within 150 um of both pins. Otherwise the macro gets a leaf buffer of its
own, in front of its clock pins just beyond the station fence, driven from
the net that feeds the nearest ungated leaf buffer of its stations. The
SRAM clock and its station registers then part only at the last buffer. A
leaf behind a clock gate is never used, because the SRAM clock must never
be gated. The clock stage applies the limit 10 um short, to leave room for
later legalization.

The limit is the largest leaf diameter that the tree builder is given, so
an SRAM clock pin lies no farther from its leaf buffer than the registers
of one leaf may lie from each other. Most station leaves lie within it.
The base flow took the nearest station leaf with room at any distance, and
there 19 of the 20 clock pins lay 39 to 146 um from their leaf buffer and
one 164 um (run ties-1). Release 1.0 hung two macros on leaves 176 and
274 um away.

``make clock-report`` checks every SRAM clock pin of the routed chip
against the limit. It reads the positions from the routed DEF and the LEFs,
because the timer reads no layout and the floorplan check runs before the
tree exists. ``make test-clock-sram`` moves u_buf0_bank0's A_CLK onto
u_buf1_bank2's leaf in a copy of the routed netlist, and the check must
fail on it.

.. list-table:: SRAM clock pins on the routed chip, slow and fast corner
   :header-rows: 1

   * - Run
     - Macros on a leaf buffer of their own
     - Farthest clock pin from its leaf buffer (um)
     - Insertion from the pad (ns)
     - Skew (ns)
     - SRAM clock pins against the core's mean (ns)
   * - ties-1
     - 0
     - 163.6, over the limit
     - 2.779, 1.139
     - 0.248, 0.111
     - +0.032, +0.006
   * - ties-2
     - 5
     - 137.5
     - 2.714, 1.114
     - 0.245, 0.101
     - +0.003, -0.007


Power grid
==========

Power enters on the 16 core supply pads into a core ring and straps on
TopMetal1 (vertical) and TopMetal2 (horizontal). The ring's VDD and VSS
lines are 9 um wide and 5 um apart, 4 um outside the core, on TopMetal2
along the north and south sides and on TopMetal1 along the west and east.
A TopMetal2 line wider than 5 um keeps 5 um from any other TopMetal2 over a
parallel run of more than 50 um (the kit's recommended rule TM2.bR); the
chip's sign-off reads the project's deck for that rule. Metal5 straps cross the
vertical Metal4 supply pins of the north and south macros. Metal5 is
horizontal, so the four rotated macros (both bank 3 macros, u_flags and
u_bis) are fed from vertical TopMetal1 straps through stacked vias down to
their Metal4 pins. Each macro's VDD! and VDDARRAY! pins join VDD and its
VSS! pins VSS.

The partition's grid stops at TopMetal1, where its pins are, and the core
joins it from TopMetal2.

Static IR drop is held to 3% per rail, within the technology LEF's DC
electromigration limits. Because the drops of the two levels add, the chip
takes 2% and the partition 1%.


Timing budgets
==============

SRAM read path
--------------

Clock to DOUT of the 1024x32 macro is 7.4 to 7.6 ns at the slow corner,
7.98 ns with the 5% derate and 8.3 ns with the setup uncertainty. That
leaves 1.7 ns of the period for the route to the capture register and its
setup, so every DOUT goes straight into a register beside its pin. At the
fast corner the kit's SRAM view is at -55 C.

Read channel
------------

The read-channel inputs arrive up to 5.5 ns after rc_clk at the pins, which
leaves 7.0 ns of the 12.5 ns period for the pad, the route to the input
register and its setup, about 1 ns at the slow corner. The minimum input
delay of 1.0 ns binds instead. The rc_clk insertion to the input registers
at the fast corner must stay below 1.0 ns less the hold uncertainty plus the
data path's own pad delay, so the input registers stand at the channel
mouths and the rc_clk tree to them is kept short.

Host
----

Host data leave on host_clk, and host_clk_out is taken from the host clock
root and forwarded on the same edge through the same kind of pad, so the
pad delays cancel. Of the 10.0 ns, the host's 4.5 ns output delay and the
0.3 ns uncertainty leave 5.2 ns for the lag of the data behind
host_clk_out, which is the host tree's insertion to the output registers
and their clock-to-output. The lag is always positive, which meets the
0.0 ns minimum output delay. host_ready is launched by the host on host_clk
with up to 5.0 ns of delay and is captured on host_clk. With a minimum
input delay of 0.0 ns its register may need added delay for hold, which its
4.7 ns setup window allows.

SPI
---

The SPI inputs have 20 ns of input delay on a 50 ns period, and spi_miso 20
ns of output delay, so 30 ns remain on each side, against about 5 ns of pad
delay into 10 pF. A read's turnaround byte lasts 8 spi_sclk periods (400 ns
at 20 MHz), against about 60 ns for the request toggle's synchronizer, the
register read and the held read word.
