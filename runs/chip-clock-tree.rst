Chip clock trees
================

The chip's clock stage (``flow/chip/cts.tcl``) keeps the placed core_clk trunk, builds the trees on the
trunk's end, behind every clock gate and on the three clock muxes, and then joins what the tree builder must
not see: the SRAM clock pins, the partition's clock pin, the forwarded host clock and the muxes' test inputs.
Runs chip-cts-1 to chip-cts-6 decided that structure. The figures below are late arrivals at the slow corner
on placement estimates unless a run says otherwise.

The tree across the clock muxes
-------------------------------

chip-cts-1 built every tree in one call from the trunk's end and the gate outputs. The tree builder went on
through the muxes' test inputs into the rc_clk, host_clk and spi_sclk domains and left their roots unbuffered::

   [INFO CTS-0016]     Fanout distribution for the current clock = ..., 52:1, 66:1, 202:1..
   [INFO CTS-0901]  Latency 2026.0 - 3990.6 ps, skew 1964.6 ps, largest slew at a register 4193.9 ps

The muxes' A1 pins are now taken off the trunk during the build and their outputs get trees of their own.

Gated branches
--------------

With every net built in one call (chip-cts-2), the gated registers ended 0.6 to 1.4 ns after the ungated
ones, since each gate's clock pin stood at leaf level. Building the gated trees first and the trunk's tree
after them lets the trunk's tree see the gated delays and start the gates early: the core's registers then
lay between 3.0 and 3.6 ns (chip-cts-3).

SRAMs and their stations
------------------------

The SRAM clock pins are held apart while the tree is built, and then join the leaf that clocks their station
registers, the leaf nearest the pins with room under the fanout limit of 8. In chip-cts-3 four macros took a
gated leaf, which would have gated their clocks; a macro whose stations are all gated now takes the nearest
ungated leaf. In chip-cts-5 two macros took nets named as leaves near the tree's root, which feed only buffers,
and their clock pins came 0.5 ns early::

   clock: slow: 20 sram sinks, latency 2.793 to 3.601 ns, mean 3.315 ns
   clock: MISS slow skew: 0.853 ns, limit 0.6 ns

Only nets that reach a register count as leaves since.

Partition feed
--------------

The partition's clock pin hangs on a buffer of its own at the trunk's end. Its registers then came 0.61 ns
before the core's mean; the stage reads the partition's insertion from its slow Liberty at the pin's slew and
adds delay cells until its registers land 80 ps before the core's mean. The aim is early because the
partition's own tree spreads wider than the core's leaves, so its latest registers set the chip's insertion.

Forwarded host clock
--------------------

With both corners loaded, hold repair read host_clk_out's latency across corners and put 2.8 ns of delay cells
on the host data. Timed one corner at a time, without them, hold missed at the fast corner::

   host_data[5] (output)                   3.163    2.783   -0.380 (VIOLATED)

The output pads rise slower than they fall (about 1.1 ns at the fast corner into 10 pF), so a falling data bit
overtakes the rising forwarded clock. Repair now leaves hold on the host outputs alone, and three delay cells
stand on each host output between its register and its pad. host_clk_out still leaves from the host root.

Test clocks
-----------

The first whole sign-off run (``chip-signoff-1.rst``) failed the port skew in shift mode, where every domain runs
on the core clock: the host registers came 2.07 ns from the mean. The host delay therefore moved from the host
tree onto the data, as above. The rc_clk and spi_sclk muxes take their test input through one delay cell each,
chosen so that their registers end with the core's; the host domain still ends 0.5 ns later in test mode.

Flat clock report
-----------------

``make clock-report`` times the chip's and the partition's final netlists with their extracted parasitics, one
corner a session, over every core_clk sink: the core's registers and latches, the 20 SRAM clock pins and the
partition's 5,085 registers. Latency is taken midway between the early and the late arrival, as the sign-off
timer does.

The extraction gives the clock port's net 1.83 pF, which the SDC's board driver (sg13g2_buf_8) takes 0.95 ns
to charge at the slow corner; the placement estimate had 0.24 pF. Insertion is counted from the pad's own pin
since chip-final-2, so that this board-side delay stays out of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Insertion from the pad (ns)
     - Skew (ns)
     - Partition against the core's mean (ns)
   * - chip-final-1
     - slow
     - 3.585, counted from the board driver
     - 0.232
     - +0.064
   * - chip-final-1
     - fast
     - 1.529, counted from the board driver
     - 0.104
     - +0.013
   * - chip-final-2
     - slow
     - 2.336
     - 0.216
     - -0.035
   * - chip-final-2
     - fast
     - 1.035
     - 0.120
     - -0.028

In chip-final-2 the slow corner's sinks lie between 3.147 and 3.363 ns after the clock source, of which 1.027 ns
comes before the pad's pin; the fast corner's lie between 1.339 and 1.459 ns. The report's own test
(``make test-clock-report``) swaps the partition's feed buffer for a delay cell in a copy of the chip's
netlist, and the report must fail on it. It did: the partition's registers came 0.607 ns after the core's mean
and the skew was 0.776 ns.
