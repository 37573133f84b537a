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
and port B only writes, with the bit mask. A_DLY and B_DLY are tied to 1 and
the BIST inputs are tied inactive.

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
abandoned. A DRAINING buffer cannot receive.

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

The drain's control state, drain_done and drain_abort are held in flops
cleared by rst_n alone, so that a decoder reset in mid-drain can still be
reported. A decoder reset is taken from the falling edge of a synchronized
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

With this order a burst over at most 34 consecutive rows loads at most one
pair in every four, and a burst that fills a recorded row group at most
two. The queue in front of the search absorbs the bunching within the
four. Taking pairs alternately from two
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
passes 1 to 6 (each symbol counts once, merged or not), and FAILED, the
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
sequence counter and the drain's control state (see Host drain) are cleared
by rst_n only.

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
     - The core domain's decoding logic (pass controller, partition, bank
       stations, distributor, the core sides of the deinterleaver and the
       drain, buffer ownership), with the core sides of both FIFOs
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
chains are stitched after synthesis. Until then the RTL ties the
partition's scan_in and scan_out to 0 and drives host_data[3:0] to 0 while
test_mode is 1.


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
size is about 50,000 cells. The design is neither padded nor cut to reach
a figure. Two positions, the value nearest the first estimate, save about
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
     - 2,300
     - 0
     - About 2,170 tie cells hold the SRAMs' test and unused inputs. The
       kit's fanout limit of 8 gives nearly every pin its own.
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
       cw_count, cw_pass_done, cw_pass_clean, cw_pass_fail out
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

Each macro's clock pin and its station registers share the last buffer of
one branch, so the SRAM read path sees no skew from the tree.


Power grid
==========

Power enters on the 16 core supply pads into a core ring and straps on
TopMetal1 (vertical) and TopMetal2 (horizontal). Metal5 straps cross the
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
