Partition from placement to GDS
===============================

Runs decoder-cts-1 to decoder-final-1 took the partition from its placed database through the clock tree,
global and detailed routing, an ECO stage and fill to its GDS, its abstract and its Liberty views (``make
gds-decoder routed-views-decoder``). Every stage after the tree repairs and times the slow and the fast
corner together, with the SDC read again behind the tree so that the port delays count from the mean clock
arrival.

Clock tree
----------

The first tree (decoder-cts-1) kept leaves of at most eight sinks within 60 um and came out deep and sparse::

   [INFO CTS-0018]     Created 1694 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:68, 2:328, 3:376, 4:170, ...
   [INFO CTS-0901]  Latency 1287.1 - 1397.7 ps, skew 110.7 ps, ...

Most leaves drove two or three registers, so the leaf diameter went up to 150 um (decoder-cts-2). The
leaves then fill up to the fanout limit and the tree halves:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf diameter
     - Clock buffers
     - Latency by the tree builder
     - Skew by the tree builder
   * - decoder-cts-1
     - 60 um
     - 1,694
     - 1.29 to 1.40 ns
     - 111 ps
   * - decoder-cts-2
     - 150 um
     - 995
     - 1.22 to 1.30 ns
     - 84 ps

Ports and global route
----------------------

The first sign-off run on the routed partition (decoder-signoff-1) failed electrical::

   fail port_buffers: 211 ports meet logic with no buffer or pad between: cw_count[0], ...

Placement now puts a buffer on every port (``buffer_ports``), and on ``scan_en``, which case analysis hides
from that command, one by ``insert_buffer``. The extra cells left one track of overflow after the global
route's incremental pass (decoder-grt-2), at 820 to 850 um by 115 to 245 um, where the result queue's
AND-OR select packs its cells. A full route again and 100 congestion rounds left two. With the placement
density at 0.65 instead of 0.70 the route has no overflow and its tightest gcell is at 87% (decoder-grt-3).

Detailed route and ECO
----------------------

The router ended with two Metal1 spacing markers at the west edge, beside a NAND3 and a scan flip-flop::

   Violations left: 2 Metal Spacing on Metal1.
     1 at ( 40.47 251.90 ) - ( 40.62 252.10 ): pins or wires hemmed in by obstructions or supply wires

The ECO stage reads the router's markers, pads the four cells under them by two sites, legalizes, destroys
the wires of their nets and routes those again. It left no marker and no antenna violation.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Markers
     - Cells
   * - decoder-cts-2
     - clock tree, estimates
     - +1.849
     - +0.073
     - 0
     - not routed
     - 33,124
   * - decoder-grt-2
     - global route, density 0.70
     - +1.842
     - +0.091
     - 1
     - not routed
     - 33,936
   * - decoder-grt-3
     - global route, density 0.65
     - +2.026
     - +0.089
     - 0
     - not routed
     - 33,999
   * - decoder-route-1
     - detailed route
     - not timed
     - not timed
     - 0
     - 2
     - 33,999
   * - decoder-final-1
     - ECO, fill, extraction
     - +2.036
     - +0.112
     - 0
     - 0
     - 33,999

The stage figures time both corners together on the layout tool's extraction. Cell area after fill is
621,664 um² in a 965,188 um² core (64.4%). The partition's own clock report (``scripts/clock_report.tcl`` on
its final netlist and parasitics) gave 1.243 ns insertion and 0.149 ns skew over 5,085 registers at the slow
corner, 0.545 ns and 0.066 ns at the fast one.

Sign-off
--------

decoder-signoff-1 failed electrical (port buffers), gatesim and rtl, and had no recorded row. decoder-signoff-2,
with the port buffers, failed only gatesim, rtl and record. Both other failures came from the testbench and the
register names, not from the layout; ``runs/signoff-decoder.rst`` gives their cause and fix. The run after
those fixes, on the same layout, and decoder-signoff-4 on the GDS as streamed by the current
``scripts/stream_gds.py`` ended in SIGNOFF PASS with 28 checks: setup slack 1.857 ns (slow), hold 0.086 ns
(fast), no DRC or router marker, LVS clean, IR drop 0.054% of 1.2 V.
