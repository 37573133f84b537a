Placement baseline of both levels
=================================

Runs decoder-place-3 and chip-place-10 took both levels from a clean build folder through global and
detailed placement (``make all``), on the RTL of the day. The chip used one local stand-in: the core's four
scan-out multiplexers instantiated as ``sg13g2_mux2_1`` cells, since the RTL's ``test_mode ?
scan_chain_end : data`` is folded by synthesis and leaves no chain end (open item 1). Both levels are timed
at the slow corner with the constraints' 5% derates and 0.3 ns setup uncertainty, ideal clocks except the
chip's host clocks (``chip-place-timing.rst``), and wires estimated from placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - hawfinch_decoder
     - hawfinch_chip
   * - Synthesized cells (registers)
     - 29,240 (5,085)
     - 11,904 (4,371), pads and macros included, the partition a black box
   * - Placed standard cells, area
     - 32,288, 596,279 um²
     - 18,013, 397,205 um², outside the partition
   * - Die, core
     - 997.4 x 997.9 um, core 982.1 x 982.8 um
     - 3,150 um, core 2,450.4 x 2,453.2 um
   * - Utilization
     - 61.8% (floorplan target 60%)
     - 63.7%, SRAMs and the partition included
   * - Setup WNS, TNS
     - +2.003 ns, 0
     - +1.407 ns, 0
   * - Hold WNS (ideal clocks, not a target here)
     - +0.296 ns
     - -2.500 ns
   * - Global route overflow
     - 0 (tightest gcell 105%, 0.1% of the die over 100%)
     - 0 (tightest gcell 99%)
   * - Scan chains
     - 4: 1,271, 1,271, 1,271, 1,272
     - 4: 2,364 each with the partition's share, 14 lockup latches

chip-place-9, the run before on an earlier RTL, had one track of overflow on Metal4 just outside the
partition's north-east corner, where the rd\_ and fix\_ pins meet; chip-place-10 had none.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Slack (ns)
     - Path
   * - decoder
     - core_clk
     - +2.003
     - ``u_chien_forney/release_pointer_q[1]`` to ``forney_inverse_q[5]``: 7.34 ns through 38 cells, 15 of
       them XOR or XNOR, the queue entry select into the field inversion of the Forney denominator
   * - decoder
     - asynchronous
     - +2.761
     - ``rst_n`` to ``u_flag_update/decided[74]`` (recovery)
   * - chip
     - asynchronous
     - +1.407
     - ``rst_n`` to ``u_core/u_buf1_station2/port_b_data[1]`` (recovery, under the 10 ns bound on the pad),
       the reset fan-out to the far south-east bank station
   * - chip
     - core_clk
     - +1.564
     - ``u_core/u_buf0_bank3/u_macro`` A_DOUT to ``u_core/u_buf0_station3/read_data[15]``, the SRAM read path
       (clock to DOUT and the station register's setup)
   * - chip
     - host_clk_out
     - +3.097
     - ``host_last`` output, with both host clocks propagated through their pads
   * - chip
     - rc_clk
     - +4.871
     - ``rc_data[7]`` to the read-channel capture register

No path misses, so no path goes back to the RTL from this run. The decoder's Chien and Forney select
into the inversion is its deepest logic, and the chip's reset fan-out crosses the die; both are the ones
to watch once the clock tree adds latency and skew.

Checks
------

``make check-floorplan`` passed 6 checks on the partition and 13 on the chip. ``make test-check-floorplan``
turned ``u_flags`` to R0 and swapped the first two read-channel data pads, and the check failed on
pad_order, macro_ring, channels, keep_outs, stations and macro_supplies. ``make test-gate`` gave the
partition constraints with a port that does not exist, and the placement gate failed on it. ``make equiv``
proved the partition's placed netlist, with scan flip-flops, stitched chains and clock gates, equal to its
RTL (scan_en held at 0, from two cycles of reset, registers free). ``signoff run --early`` on both placed
DEFs gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

Not run or not checked: routing, DRC and antennas (no routing yet, so the DRC column reads "not run"),
the clock tree and hold, IR drop and electromigration, the fast and typical corners at placement, flat
timing across the levels, and the scan shift simulation. The partition's timing views come from the
placed block with ideal clocks. By the specification's 52% rule the synthesized areas (2.44 mm² of SRAMs
and 1.00 mm² of cells) ask for a core of about 2,569 um and a die of about 3,269 um at RTL freeze; the
first floorplan keeps 3,150 um.

Open items
----------

1. The core's scan-out multiplexers must survive synthesis, for example as an instantiated
   ``sg13g2_mux2_1`` (as the clock multiplexer is) with the chain end on its A1 pin; the flow's setting
   ``scan_ends`` names those pins. With the RTL as it stands, ``make place-chip`` stops at stitching.
2. Placement repair pads hold ends although only setup repair is asked for (``tools/README.rst``).
