Chip global and detailed route
==============================

Runs chip-grt-1 to chip-grt-5 brought the chip's global route to no overflow before any detailed route was
started, and chip-final-1 and chip-final-2 routed, filled and extracted it. Global routes were judged by their
final congestion report, after the repair that follows the first route and its incremental update.

Layer capacity
--------------

With the partition's adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), chip-grt-1 ended with five
tracks of overflow::

   Metal2          371558         76439           20.57%             0 /  1 /  4
   Metal3          639038         64503           10.09%             1 /  0 /  1
   [INFO GRT-9011] Tightest area (1713.6, 2088.0) (1742.4, 2116.8) um: 95% of what detailed routing can fill

The hot spots lay just north of the partition, where its rd\_ pins meet the bank-pair select registers, and at
its south-east corner. Across the die Metal2 carried only a fifth of its tracks. The chip therefore routes with
Metal2 at 0.45 and Metal3 at 0.4, which left three tracks (chip-grt-2) and then, with the band below, two.

Band round the partition
------------------------

A band of 25 um round the partition, held at 50% placement density, spreads the registers at its pins
(chip-grt-3). The band was first soft and partial at once, which the layout tool takes but the open tools'
DEF reader refuses (``DEFPARS-6543``); it is now partial only, with a 60 um gap where the clock trunk's fixed
last buffer stands.

Overflow after repair
---------------------

Repair buffers land beside the SRAM pins, where the station registers already stand close, and in chip-grt-4
the incremental route after repair left two tracks in front of buf1_bank3's pin edge. The stage now routes
again from scratch to find such gcells, pads the cells in them by two sites, legalizes and routes again, up to
three times. One round moved one register and left no overflow. chip-grt-5, on the final floorplan, had none
without a round.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after repair (tracks)
   * - chip-grt-1
     - partition's adjustments
     - 5
   * - chip-grt-2
     - Metal2 0.5, Metal3 0.4
     - 3
   * - chip-grt-3
     - and the band round the partition
     - 1
   * - chip-grt-4
     - Metal2 0.45
     - 2, then 0 after one round
   * - chip-grt-5
     - band partial only, gap at the trunk
     - 0

Detailed route
--------------

The router closed in 24 s of wall time (14, then 10, then 0 markers) and the ECO stage found nothing to mend.
Antenna checks after the route were clean; the 200 diodes beside the partition's inputs and the gates that it
drives stand from the global route stage on.

Extraction against the estimates
--------------------------------

The extracted setup slack came out well below the global route's estimate: +0.88 against +0.254 ns in
chip-final-1, +0.699 against +0.124 ns in chip-final-2, both on rst_n under its 10 ns bound. The extraction gives
every pad's outer net the bond pad's plate, 1.8 to 1.9 pF, which the SDC's board driver takes about 0.95 ns to
charge at the slow corner; the estimates saw 0.24 pF.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Markers
     - Cells
     - Cell area (um²)
   * - chip-final-1
     - +0.254
     - +0.113
     - 0
     - 0
     - 20,457
     - not recorded
   * - chip-final-2
     - +0.124
     - +0.107
     - 0
     - 0
     - 20,762
     - 443,871

Both rows time the functional mode at the slow and fast corners together on the layout tool's extraction.
Test mode's hold is repaired in its own stage (``chip-signoff-1.rst``).
