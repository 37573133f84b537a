Sign-off of the chip
====================

The whole sign-off run of hawfinch_chip (``signoff run signoff/hawfinch_chip.toml -j 8``) reads the routed chip
as the open tools' database ``build/hawfinch_chip/signoff.odb``, written from the final DEF with every LEF of the
pads, the SRAMs and the partition, and the GDS with fill and the kit's seal ring. The partition is the
hawfinch_decoder macro with its routed views and its own GDS, whose sign-off run passed on the same file.

chip-signoff-1
--------------

The first run, on the layout of chip-final-1, failed or could not run these checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Fix
   * - rtl, equiv, structure
     - ``Cannot add cell `\clock_trunk_0' because a signal with the same name was already created``
     - The trunk's nets are called ``core_clock_trunk_N``
   * - structure
     - ``14 latches not listed under [[allow]] what = "latch": scan_lockup_1, ...``
     - ``[[allow]]`` for the lockup latches
   * - rtl, equiv
     - ``[[inserted]] ports: scan_in* matches no port``, then ``4 of 3148 macro inputs differ:
       u_core.u_decoder/scan_in[0]``
     - ``[[inserted]]`` holds test_mode and the partition's scan inputs at 0 beside scan_en
   * - crossings
     - ``2629 crossings with no [[crossing]] entry``
     - ``[[crossing]]`` entries by the specification's table of crossings; the reset entry is open
   * - electrical
     - ``u_pad_host_clk_out/pad 1e+04 fF (at most 2628)``, 21 pins over their slew and capacitance
     - ``[[timing.macro_pin]]`` for the output pads' outer pins, which drive the board's 10 pF
   * - slack
     - ``hold/shift/fast_1p32V_m40C: -1.1586 ns ... scan_en to .../SCE; 887 of 14178 endpoints miss``
     - A test-mode stage (``flow/chip/shift.tcl``): six delay cells behind the scan_en pad, then hold repair
       in the shift constraints
   * - clocks
     - ``port_skew/shift/slow_1p08V_125C/core_clk: 2.0674 ns (at most 1.5)``, host registers at 4.755 ns
     - The host delay moved from the host tree onto the host data, and the test clocks are balanced
       (``chip-clock-tree.rst``)
   * - macros
     - ``liberty/bondpad_70x70: its [[macro]] needs a lib``
     - The bond pad is a cover cell, which needs no ``[[macro]]`` once the database holds its LEF
   * - lvs
     - ``inside/hawfinch_decoder: nothing shows that this macro is clean``
     - The partition's GDS had been streamed again after its run; its run on the current file passes
   * - gatesim
     - ``final/test=reset_length: ... start_while_running: 'assert' failed``
     - A bench artifact, fixed in the bench at ec22c08 (see the cause below)
   * - drc
     - Stopped in its extra rules; the density deck had marked 5 windows on Metal1 (M1Fil.h) and 6 on Metal2
       (M2Fil.h)
     - See Fill

The main deck's 1,241 Pad.fR markers, where the kit's bond pad meets its I/O cell, are noted by the sign-off
command and not counted.

Test-mode repair and the functional bounds
------------------------------------------

Hold repair in the shift constraints first also padded the scan-chain heads and rst_n. Both paths carry a
functional 10 ns bound, and the functional slack broke::

   rc_data[3] (input port clocked by rc_clk) to u_core/u_flag_port/read_data[14]$_DFF_P_/SCD  -1.751 (VIOLATED)
   rst_n (input port) to u_core/u_drain/u_decoder_up_sync/stage1$_DFF_PP0_                   -0.837 (VIOLATED)

The test-mode stage now leaves the chain heads and rst_n out. What they need in test mode is open (see below).

Fill
----

Fill lies in the chip's top cell only, from ``scripts/fill_gds.py``: Activ boxes, each with a GatPoly box across
it, outside every cell's outline, and metal boxes wherever they keep their distance from the flattened wiring.
The SRAMs keep out all fill below Metal5, since their own shapes are not flattened.

A trial with 1 um boxes on Metal1 and Metal2 (chip-signoff-2, stopped) drew M1.a, M1.b and M2.d markers, all
inside the partition's outline, where the chip's deck takes the partition as a black box that its own run has
signed off and does not count them. chip-signoff-3 showed the fill's own faults:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers in chip-signoff-3
     - Cause
     - Fix
   * - GFil.j
     - 52,025
     - GatPoly fill ended inside Activ fill, on a grid of its own
     - Each Activ box carries its GatPoly box across its middle, 0.3 um past both edges
   * - M1Fil.h to M5Fil.h
     - 5, 11, 8, 10, 13 windows of 800 um
     - 5 um boxes left the partition's area and the SRAM rows thin on Metal1 to Metal4, and no fill went over
       the SRAMs on Metal5
     - Boxes of 3 by 1 um along each layer's routing direction, and Metal5 and the top metals over the SRAMs

Measured over the final GDS, the windows round the die centre then hold 32.8 to 34.2% on Metal1, and at the
window over the partition (1,200 um to 2,000 um both ways) 17.9% on Metal2 and 21.8% on Metal3, where the
partition's via pads and wires leave no gap for a box.

chip-signoff-3
--------------

The whole run on the layout of chip-final-2, with ``--record``, ended in SIGNOFF FAIL with 27 checks passed and
crossings, drc and slack failed; its 15 figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, slow corner
     - +0.605 ns
   * - Hold slack, functional mode, fast and slow corner
     - +0.093 ns and +0.300 ns
   * - Hold slack, test mode
     - -2.012 ns at the slow corner, on three scan-chain heads (open)
   * - Removal slack, test mode
     - -0.358 ns at the slow corner, rst_n into the reset synchronizers (open)
   * - Router markers, DRC rules failed
     - 0, and GFil.j with M1Fil.h to M5Fil.h (see Fill)
   * - IR drop
     - 0.53% of 1.2 V (6.4 mV), fed at the 16 core supply pads, against the chip's 2%
   * - Power, workload
     - 67.3 mW
   * - Cells at the chip level, cell area, utilization
     - 20,762, 443,871 um², 64.4% with the macros

The sign-off command's own clock figures (latency 2.49 ns, skew 1.42 ns) count the chip's registers of every
clock, macros and the partition's registers aside; ``make clock-report`` measures the specification's target
over every core_clk sink (``chip-clock-tree.rst``). gatesim, which had failed the test-mode phase of
reset_length on chip-final-1's netlist, passed every run on chip-final-2's netlist (see below for the cause).

Cause of the reset_length failure in chip-signoff-1
---------------------------------------------------

The assertion start_while_running (``pass_start |-> !pass_running`` in the partition's control) fired in the
test-mode phase of reset_length. The sign-off's gate-level run links the partition as RTL inside the routed,
scan-stitched core. The bench before commit ec22c08 raised scan_en with rst_n still high, and with test_mode
at 1 the reset synchronizers are bypassed, so the core's flip-flops shifted. ``u_core/pass_start_q``, which
drives the partition's pass_start pin, then took its chain neighbours' bits, and the RTL partition, which does
not shift, read them as pass starts.

The failure was reproduced on a chip layout of the same generation as chip-final-1 (the clock tree stage of
``build/scanflat/cts``, whose trunk nets still carry the names that chip-signoff-1's rtl check named), with the
bench before ec22c08: start_while_running fired at 680,165 ns from random start seeds 1 to 3, the same
message. With the present bench, which holds rst_n low through the shift, the same layout passed 8 of 8
seeds. On chip-final-2's netlist the old bench first fails beat_outside_pass (the other assertion that
ec22c08 names), because its chain order differs, and the present bench passed from 41 start states (all ones
and seeds 1 to 40) with the sign-off's own gate-level sources and command. The fault was in the bench, and no
fault of the design was found.

Not shown: which bench chip-signoff-1 ran, since the sign-off command empties its folder on each run and
chip-final-1's netlist is gone. The link rests on the matching message, time and chain order. The gate-level
run cannot check a shift through the partition, which it runs as RTL; ``make scan-shift`` covers that.

chip-signoff-4
--------------

The new fill changed only the GDS, so the decks were run again alone on it (``--only drc,lvs``). LVS passed all
24 items. DRC failed only on density, and the pending row for Metal1 had to go::

   fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: ...' at (1200.00, 1600.00) in hawfinch_chip, (1600.00, 1600.00) ...
   fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: ...' at (1200.00, 1600.00), (1600.00, 1600.00), (2000.00, 1600.00) ...

The deck drew 2,009 markers in its main rules and 1,278 in its extra rules inside the partition's outline (M1.a,
M1.b, M2.a, M2.b and M1.d to M5.d), none of them next to a fill box in the cases looked at; it takes the
partition as a black box signed off in its own run, where the same GDS is clean, and does not count them. Their
number moved with the amount of top-level fill over the partition (22 to 916 on Metal1 across the three fills),
which was not explained. The ``--record`` option gave no figure in a run of the decks alone, so
``runs/signoff.csv`` keeps chip-signoff-3's figures, of which none is a deck's.

Open items
----------

- The test-mode hold on the three scan-chain heads and the test-mode removal of rst_n into the reset
  synchronizers contradict the functional constraints on the same paths: rc_data to the SCD pins falls under the
  10 ns rc_clk to core_clk bound, and rst_n under its own 10 ns bound, with 0.12 ns left. A functional-mode
  exception on the scan data pins, or a chain entry on an early clock, would let the layout meet both; neither
  the constraints nor the RTL were changed here.
- The reset crossing entry does not describe rst_n's assertion through the reset synchronizers' clear pins to
  about 1,450 core registers and the partition's rst_n pin.
- Metal2 and Metal3 cover less than 25% of three and two windows over the partition.
- The markers inside the partition's outline in the chip's decks, uncounted there, are not explained.
