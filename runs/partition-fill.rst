Fill of the partition
=====================

The partition (hawfinch_decoder) is filled in its own flow. ``make gds-decoder`` streams its final DEF to
``routed.gds`` and fills that with ``scripts/fill_gds.py --def``, so the partition's GDS that its own sign-off
reads, and that the chip merges, already holds its fill. The chip's fill (``fill_gds.py --blocks``) keeps out
of the partition's outline on every layer that the partition's LEF draws (Metal1 to Metal5 and TopMetal1).
The outline and the layers are read from the LEF, and the partition's die and wired layers from its DEF, so
the rules follow a new floorplan without edits. The chip still fills TopMetal2 over the partition, and its
Activ fill keeps out of every cell's outline as before.

The layouts are those of chip-final-2 and decoder-final-1, the same as in chip-signoff-4 (``runs/chip-signoff.rst``).

Cause
-----

Up to chip-signoff-4 the partition came to the chip without fill, and the chip's fill was drawn into the
partition's outline between its flattened wires. The chip's decks take the partition as a black box that its
own run has signed off, so that fill was checked by neither run. The chip's decks drew markers inside the
outline, whose number moved with the amount of top-level fill there. The partition's wires leave gaps of a few
tracks, and one 1 by 3 um box on the chip's fixed grid found little room in them. Metal2 and Metal3 stayed
under the 25% of MFil.h in the windows over the partition::

   fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: ...' at (1200.00, 1600.00) in hawfinch_chip, (1600.00, 1600.00) ...
   fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: ...' at (1200.00, 1600.00), (1600.00, 1600.00), (2000.00, 1600.00) ...

The positions are the centres of the windows from (800, 1200), (1200, 1200) and (1600, 1200), which are also
the windows that the fill script's count below finds under 25%.

Fill of the partition
---------------------

The partition takes its fill box by box size, each size filling what the larger ones left, with the grid's
origin free for each gap, at the least fill spacing of 0.42 um (MFil.b). Metal1 to Metal3 run from 5 by 5 um
down to 1 by 1 um, with the long side along the layer's routing direction. Metal4, Metal5 and TopMetal1 keep the
chip's boxes and pitch (1 by 3 um, 3 by 1 um and 5 by 10 um), since their sparse wiring leaves room enough. The
fill keeps 0.45 um from the partition's metal (MFil.c) and 3 um on TopMetal1 (TM1Fil.c). It stays 4 um inside
the partition's edge (``FILL_BLOCK_MARGIN``), because the chip's wires reach up to 0.58 um into the outline at
the partition's pins, and the chip's TopMetal1 outside it needs 3 um.

The partition needs no Activ or GatPoly fill: its cells give 36.2% Activ and 21.3% GatPoly over its die,
against the deck's 25% Activ in each window and 15% GatPoly overall.

The first filled GDS (decoder-fill-1) failed the partition's DRC on fill spacing only::

   fail rule/M2Fil.b: 25 of 'Min. Metal2:filler space = 0.42' at (854.12, 460.00) in hawfinch_decoder, ...
   fail rule/M3Fil.b: 69 of 'Min. Metal3:filler space = 0.42' at (252.82, 389.70) in hawfinch_decoder, ...

with one marker each on Metal1, Metal4 and Metal5. Boxes that two passes of the fill placed on grids of their
own stood as close as 0.005 um where they met across a corner of the free space. The fill now removes every box
closer than the spacing to another one (181 boxes of 316,798) and stops if a pair is left.

.. list-table:: Coverage of the partition alone, by the fill script's own count
   :header-rows: 1

   * - Layer
     - Without fill, over the die
     - decoder-fill-2, each 800 um window
     - decoder-fill-2, over the die
   * - Metal1
     - 30.3%
     - 42.3 to 42.5%
     - 42.4%
   * - Metal2
     - 11.3%
     - 30.5 to 30.9%
     - 31.4%
   * - Metal3
     - 13.5%
     - 34.8 to 35.3%
     - 35.9%
   * - Metal4
     - 8.1%
     - 30.3 to 32.0%
     - 32.0%
   * - Metal5
     - 4.2%
     - 38.1 to 39.5%
     - 39.1%
   * - TopMetal1
     - 5.7%
     - (no window rule)
     - 45.7%

decoder-fill-2
--------------

The partition's decks on the filled GDS, from a copy of ``signoff/hawfinch_decoder.toml`` whose ``def`` and
``gds`` name the copies in the scratch folder (``signoff run ... --only drc,lvs -j 2``)::

   PASS  lvs          9 of 9 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1851 s
           note: density was not checked

The fill is unconnected on every layer, and the partition's LVS passes with it, as the chip's does with its own
fill. The partition's configuration does not check density, so the coverage above comes from the fill
script's own count, which gives the same windows as the deck's density rules for the chip (see below).

Fill of the chip
----------------

The chip's GDS was merged as ``make gds-chip`` does it: the chip's DEF streamed with the filled partition GDS,
then the chip's fill, then the seal ring at the 3,150 um die of that layout (chip-fill-1). The chip's fill no
longer draws the boxes that lay inside the outline: 16,315 on Metal1, 28,771 on Metal2, 34,292 on Metal3,
73,079 on Metal4, 113,071 on Metal5 and 6,489 on TopMetal1.

Every 800 um window over the partition (25 for each layer), by the fill script's own count:

.. list-table::
   :header-rows: 1

   * - Layer
     - chip-signoff-4, lowest window
     - chip-fill-1, lowest window
     - chip-signoff-4, window (1200, 1200)
     - chip-fill-1, window (1200, 1200)
     - Windows under 25%, before and after
   * - Metal1
     - 32.8% at (400, 800)
     - 33.3% at (400, 800)
     - 34.2%
     - 42.4%
     - 0, 0
   * - Metal2
     - 17.9% at (1200, 1200)
     - 27.9% at (800, 1200)
     - 17.9%
     - 29.6%
     - 3, 0
   * - Metal3
     - 21.8% at (1200, 1200)
     - 32.8% at (800, 1200)
     - 21.8%
     - 33.8%
     - 2, 0
   * - Metal4
     - 25.1% at (1600, 1200)
     - 27.0% at (1600, 1200)
     - 26.9%
     - 30.3%
     - 0, 0
   * - Metal5
     - 35.4% at (1200, 1600)
     - 36.5% at (1200, 1600)
     - 35.6%
     - 38.0%
     - 0, 0

Windows are named by their lower left corner. Over the whole die Metal1 to Metal5 now cover 42.3%, 41.5%, 49.7%, 48.7% and
52.7%, against 41.6%, 40.3%, 48.5%, 48.5% and 52.6% in chip-signoff-4 and the limits of 35% and 60%. A
geometric check of the merged GDS found no top-level shape on Metal1 to Metal5 within 0.42 um of the
partition's fill, none on TopMetal1 within 3 um, and no top-level fill within the fill spacing of it.

chip-fill-decks-1
-----------------

The chip's decks on the GDS of chip-fill-1, from a copy of ``signoff/hawfinch_chip.toml`` that names that GDS, a
database exported from the same DEF, and the partition's GDS and run of decoder-fill-2 (``--only drc,lvs -j 2``)::

   PASS  lvs          24 of 24 items passed, 939 s
   FAIL  drc          3 of 5 items passed, 3858 s
           fail pending/rule/M2Fil.h: nothing fails under the pending row hawfinch_chip:drc:rule/M2Fil.h: remove the row
           fail pending/rule/M3Fil.h: nothing fails under the pending row hawfinch_chip:drc:rule/M3Fil.h: remove the row
           note: not counted: 1241 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The density deck marked no window, and gives the same coverage of the whole die as the fill script. The only
failures are the two pending rows, which are now met.

Markers inside the partition's outline, which the chip's decks do not count:

.. list-table::
   :header-rows: 1

   * - Rules
     - chip-signoff-4
     - chip-fill-decks-1
   * - M1.a, M1.b, M2.a, M2.b (main rules)
     - 768
     - 0
   * - M1.d to M5.d (extra rules)
     - 1,278
     - 0

chip-signoff-4's record gives 2,009 main-rule markers inside the outline, which is the whole of its main deck's
markers. Of them 1,241 are the Pad.fR markers at the pads and 768 lie inside the outline. The main rules ran
the same way in both runs. The extra rules ran in six parts in chip-signoff-4 and as one deck here, so the
fill is not shown to be the only cause of the extra-rule markers.

Open items
----------

- The partition alone misses the chip-wide rules of the density deck: Metal2 and Metal4 cover 31.4% and 32.0% of
  its die against the 35% of Mn.j, and it has no TopMetal2. These rules hold over the whole chip, not over a
  block, and the chip meets them.
- The partition's configuration does not check density (``[decks] density``), so its own sign-off does not see
  the windows of MFil.h. A denser wiring in a later layout would show only at the chip.
- Why the chip's fill inside the outline drew markers on the partition's own wires was not found. With that
  fill gone the chip's decks draw none there.
- The rows ``hawfinch_chip:drc:rule/M2Fil.h`` and ``rule/M3Fil.h`` in the pending list fail once nothing fails
  under them, and must go when the chip is built with this fill.
