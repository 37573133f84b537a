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
     - Open
   * - drc
     - Stopped in its extra rules; the density deck had marked 5 windows on Metal1 (M1Fil.h) and 6 on Metal2
       (M2Fil.h)
     - Open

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

A trial fill with 1 um boxes on Metal1 and Metal2 lifted Metal1 above 25% in the centre windows but not Metal2,
and its run (chip-signoff-2, stopped) drew M1.a, M1.b and M2.d markers inside the partition's area, which the
5 um boxes had not drawn; its cause was not found. The fill went back to the 5 um boxes. Measured by window over
the final GDS, Metal1 covers 22.2 to 31.7% and Metal2 12.8 to 21.9% of the seven 800 um windows round the die
centre.

chip-signoff-3
--------------

The run on the layout of chip-final-2, with ``--record``, ends as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, parasitics, electrical, antenna, equiv, corners, grid
     - pass
   * - crossings
     - fail: reset/rst_n (open)
   * - slack
     - fail: hold and removal in shift mode (open)
