Extraction at each corner
=========================

Up to chip-final-4 each level had one extraction, the final stage's nominal SPEF, and every view and every
report read it at the slow and the fast corner alike. The partition's fast timing view therefore carried
nominal wires, and so did the chip's ECO stage, which repairs test-mode hold at the fast corner. Sign-off
times the slow corner with more and the fast corner with less capacitance than nominal, so at the fast corner
the flow and the chip timed hold on more wire capacitance than sign-off does.

Cause
-----

The kit has one set of extraction rules, and the layout tool's ``adjust_rc`` is not implemented, so the flow
cannot extract at a corner. The sign-off command's own parasitics, from a run of its parasitics check alone on
the partition (signoff-probe-decoder), carry the corner in the unit line of the same extraction::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
   typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

Fix
---

``scripts/corner_spef.py`` writes ``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef`` of each
level from the final stage's nominal extraction, with 12% more and 12% less capacitance at the same resistance
(commit 724339d). The partition's routed views, the chip's new views, the clock report, flat timing and the bus
report read the file of their corner, and the chip's ECO reads the fast one. The flow's nominal extraction
gives 279.5 pF of wire on the partition, 2.8% more than sign-off's 271.9 pF, so the flow stays on the
pessimistic side at the slow corner.

Results
-------

With the new views the chip is laid out again from its floorplan. The partition is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal views (chip-final-4, work-1)
     - Corner views (release-3)
   * - Chip cells at placement and at the final stage
     - 17,219 and 20,226
     - 17,119 and 20,415
   * - Chip final stage, setup and hold (flow)
     - +0.691 ns, +0.079 ns
     - +0.811 ns, +0.078 ns
   * - Test-mode hold ECO
     - one delay cell (host_ready)
     - no endpoint under 0.02 ns
   * - Chip sign-off, worst setup and hold
     - +0.796 ns, +0.030 ns (chip-signoff-6)
     - +0.722 ns, +0.045 ns
   * - Clock insertion and skew, slow
     - 2.809 ns, 0.270 ns
     - 2.713 ns, 0.216 ns
   * - Clock insertion and skew, fast
     - 1.202 ns, 0.088 ns
     - 1.110 ns, 0.101 ns
   * - Flat timing, shift mode, fast corner, hold
     - -0.020 ns at host_ready (work-1, nominal SPEF)
     - +0.033 ns

work-1 is a rebuild of d2bced2 in the working folder at the start of this session, with the old flow. Its
layout is chip-final-4 to the cell, and both levels gave SIGNOFF PASS (decoder 28 checks, chip 31). Its flat
timing failed one session, shift mode at the fast corner, by 20 ps on host_ready to its sample register,
which the ECO had padded. flat-4 had recorded +0.054 ns on what the records name as the same layout, and this
session did not find why the two differ. release-3 passes flat timing in all four sessions.

Not done
--------

The factors are taken from the sign-off command's corner files and not from a corner rules deck, which the
kit does not have. Resistance is the same at every corner, as in sign-off. The earlier stages (tree, global
and detailed route) still estimate wires with the kit's per-layer values at both corners.
