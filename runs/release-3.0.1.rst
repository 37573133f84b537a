Release 3.0.1 runs
==================

Release 3.0.1 is release 3.0's RTL laid out again with the core ring's VDD and VSS lines 9 um wide
and 5 um apart. Release 3.0's ring, 10 um lines 3 um apart, broke the kit's recommended rule
TM2.bR (a TopMetal2 line wider than 5 um keeps 5 um from other TopMetal2 over a parallel run of
more than 50 um) along the north and south sides. REVISION still reads 0x0300. This record covers
the markers, the check that finds them, the layout run and the sign-off.

The markers
-----------

On the chip of run release-9, rebuilt from 6dad1ac (final DEF SHA-256 beginning a3c15d24b267,
byte-equal to release-9's), the ring's TopMetal2 lines lay at y 324.54 to 334.54 um and 337.54 to
347.54 um on the south side and at 2,925.94 to 2,935.94 um and 2,938.94 to 2,948.94 um on the
north, each pair 3 um apart over a run of 2,598.4 um (x 340.72 to 2,939.12 um). The centres of
those two runs are (1639.92, 336.04) and (1639.92, 2937.44).

The sign-off command's drc check runs the kit's KLayout deck with its recommended rules, and
passed release-9's chip. The kit's deck alone on the TopMetal2 table of the same GDS
(``run_drc.py --table topmetal2``, deep mode, 85 s) also gave no marker. Its TM2.bR measures
TopMetal2 against the wide parts of TopMetal2, and KLayout's two-layer check leaves out an edge of
the first layer that lies on a shape of the second, so two wide lines side by side are never
measured; a line beside a narrower one is.

The project's deck for the rule (``signoff/rules/topmetal2_wide.drc``, in the chip's sign-off as
an own deck) takes the space check on all of TopMetal2 and keeps each pair that touches a wide
part. On the same GDS it gave exactly the two markers above::

   edge-pair: (340.72,2935.94;2939.12,2935.94)|(2939.12,2938.94;340.72,2938.94)
   edge-pair: (340.72,334.54;2939.12,334.54)|(2939.12,337.54;340.72,337.54)

Its drawn cases (``make test-topmetal2-wide``) pass with it, and fail on 2 of 7 with a deck of
the kit's form, the two of wide lines side by side:

.. code-block:: text

   MISS  ring_10_apart_3: widths 10.0 and 10.0 um, 3.0 um apart over 2600.0 um: 0 markers, 1 expected
   MISS  wide_just_short_of_space: widths 10.0 and 10.0 um, 4.99 um apart over 60.0 um: 0 markers, 1 expected
   topmetal2-wide: FAIL, 2 of 7 cases

Layout run r3-10
----------------

The ring keeps its 27 um between the core and the pad cells: a 4 um offset from the core, two
9 um lines and 5 um between them. Run r3-10 is ``make gds-chip`` at 4f9b348 with 8 threads; the
partition is release 3.0's, rebuilt byte for byte (DEF SHA-256 beginning 8991e4a3a293).

Against release 3.0's chip rebuilt at f86d595 in a separate folder with the same thread count:

- The placed DEF holds the same 17,059 components at the same places; it differs in the ring.
- From the clock-tree stage on the layouts part: 2 cells stand elsewhere after the clock-tree
  stage, and at the final stage, fill aside, 397 cells moved or resized, 51 of release 3.0's
  cells are gone and 49 are new. With cells changed, the GDS differs in the cells' layers as well
  as in the wiring.
- The flow's final stage reads setup +0.329 ns and hold +0.080 ns (release 3.0: +0.333 ns and
  +0.078 ns). The ECO stage shortened the same 13 chain cells of five tester inputs; rst_n's chain
  now ends at 0.052 ns of test-mode hold in the flow's view (0.084 ns in r3-9), and seven
  synchronizer inputs took one delay cell each (five in r3-9).
- The TopMetal2 wide-line deck finds no marker on the new GDS.

Run dev-10
----------

Run dev-10 is r3-10's development build. The partition's sign-off ran first on its rebuilt GDS
(``SIGNOFF PASS hawfinch_decoder: 28 passed``, its record check 22 of 22 against release 3.0's
figures), then the chip's whole run with ``--record``, which wrote runs/signoff.csv:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1318 s
   PASS  power        6 of 6 items passed, 1856 s
   PASS  ir           2 of 2 items passed, 1910 s
   PASS  drc          4 of 4 items passed, 2478 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawfinch_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The drc check's items are the kit's deck (863 KLayout rules and density, no marker), the GDS held
to the database, and ``own/topmetal2_wide`` ("1 rules ran", no marker). Chip figures against
dev-9's: worst setup +0.680 ns (+0.409 ns), an output path to host_data[2] at the slow corner;
worst hold +0.058 ns (+0.065 ns), in test mode at the fast corner, from the SPI bridge's
request_wdata[6] to reg_wdata[6]; workload power 67.68 mW (67.67 mW); static IR drop 0.478% on VDD
and 0.449% on VSS (0.465% on VDD), the narrower ring's share; cell area 445,346 um² (445,212 um²).

The project's scripts, run on the same build at 68615a6 with the changes of this record's commit,
all passed except the pad list, whose table still named release 3.0's DEF checksum until
``make pad-list`` wrote the new one:

.. code-block:: text

   clock: pass slow insertion: 3.311 ns from the pad over 9177 sinks, limit 3.5 ns
   clock: pass slow skew: 0.289 ns, limit 0.6 ns
   clock: pass fast insertion: 1.539 ns from the pad over 9177 sinks, limit 3.5 ns
   clock: pass fast skew: 0.253 ns, limit 0.6 ns
   flat: PASS func slow: setup 0.214 ns, hold 0.211 ns, clocks propagated
   flat: PASS shift fast: setup 23.355 ns, hold 0.009 ns, clocks propagated
   bus: 83 segments of 21 buses, 8 of them at the partition edge, worst setup 3.701 ns, worst hold 0.113 ns
   spare-reach: PASS every logic cell of hawfinch_chip within 350 um of a group (worst 305.9 um)
   total: 1633 runs in band, 11 past port, 0 past port on shared nets, 0 notch
   scan shift: PASS (chains of 2366 2366 2366 2366 flip-flops)
   topmetal2-wide: PASS, 7 cases

Flat timing's worst test-mode hold fell from +0.037 ns (dev-9) to +0.009 ns: rst_n's removal
check at the core reset synchronizer's first stage, at the fast corner. The ECO stage had left
rst_n's chain at 0.052 ns of test-mode hold in the flow's view, and the chip's sign-off reads the
same removal check at +0.084 ns (its shift-mode hold report at the fast corner). Flat timing reads
the flow's extraction of both levels; why it reads this path 0.075 ns below sign-off was not
analysed.

Wide lines on the routing layers
--------------------------------

The kit's deck checks M1.e and M1.f (Metal1) and Mn.e and Mn.f (Metal2 to Metal5) in the same form
as TM2.bR, so it would not measure two wide lines side by side there either. ``make
wide-metal-pairs`` (47e34c5) measures exactly such pairs on a whole GDS, flat, with the kit's
rule values. It is run by hand, outside CI and make signoff:

- on release 3.0's chip GDS rebuilt at f86d595: FAIL, the two TM2.bR pairs, 3.000 um apart at
  (1639.92, 336.04) and (1639.92, 2937.44), and no pair on Metal1 to Metal5;
- on dev-10's chip GDS (the partition and the SRAM layouts included): PASS, no pair on any of the
  11 rules, Metal1 taking 3 of its 6 minutes.

Run release-10
--------------

Run release-10 rebuilt release 3.0.1 from a clean clone of e6f0584 beside the project's working
folder, so that the lock check finds the locked limits, with the build folder linked to an empty
folder, an empty HOME and only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set::

   make signoff && make handoff

``make signoff`` started at 18:07 and ended at 19:35 (1 h 28 min) and exited 0. Nothing was
copied into the clone. Both levels' final DEF files and the chip's netlist came out byte-equal to
dev-10's (chip DEF SHA-256 beginning 2f2878abdd41, partition 8991e4a3a293); the GDS files differ
from dev-10's only in their date records. Its summary::

   PASS  signoff-hawfinch_decoder: SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros,
         rebuilt, levels, goals, faults
   PASS  signoff-hawfinch_chip: SIGNOFF PASS hawfinch_chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  clock-report, test-clock-report, test-clock-sram, check-floorplan, equiv, four-state, loop-latency,
         check-pad-list, bus-report, test-extract, pin-edge-jogs, spare-reach, test-spare-reach,
         test-topmetal2-wide, flat-timing, scan-shift, test-scan-trace-spare

The record checks passed (22 of 22 items for the partition, 23 of 23 for the chip), so the
figures are dev-10's. The chip's drc check took 2,576 s with its four items (the kit's deck, the
GDS held to the database twice, and own/topmetal2_wide), and the partition's 1,263 s.

``make handoff`` then wrote 31 files and their manifest into build/handoff, with SOURCE
"hawfinch-ecc e6f0584" and the chip's GDS byte-equal to build/hawfinch_chip/final.gds (SHA-256
beginning 9cdca53cb398). Each hand-off SDC file matched the project's constraints within 1 ps.
Release 3.0.1 is tagged v3.0.1 on e6f0584; the commits after it change documents, records and the
hand-run script ``make wide-metal-pairs`` only.

Run ci-13 ran ``.ci/run`` on a clean clone of 18f5f00 with an empty HOME, alone on the machine:
``CI PASS`` in 36 minutes, the chip's function checks taking 912 s of it, the TopMetal2 deck's
drawn cases 3 s, and the 15 hand mutants, all caught, 229 s.
