Scan shift through the chip netlist
===================================

The chip has four scan chains. Each enters on one of ``rc_data[3:0]``, runs through the west half of the
core, through the partition from ``scan_in[k]`` to ``scan_out[k]``, and through the east half to
``host_data[k]``. Lockup latches stand wherever a chain changes clock root. In test mode every domain takes
the ``core_clk`` pad, so a chain of N flip-flops must return its input on ``host_data[k]`` exactly N cycles
later, whatever latches it holds.

``make scan-shift`` checks this on the chip's netlist with the partition's netlist inside. The netlists and
the chain report come from ``CHIP_FINAL_NETLIST``, ``DECODER_FINAL_NETLIST`` and ``CHIP_SCAN_CHAINS``, which
name the placed netlists until the routed ones exist. The work folder is ``build/scanflat/scan``.

What the check runs
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - Trace
     - ``tests/scan/trace_chains.py`` follows each chain from its pad through both netlists, through
       buffers and inverters, to its scan-out multiplexer. It fails when a chain forks, loops or ends
       elsewhere, when its flip-flop or lockup-latch count differs from the chain report, when it inverts,
       or when a scan flip-flop is on no chain. It writes each chain's order, which names the flip-flop
       behind any unknown bit that a simulation reports.
   * - Models
     - Yosys turns the kit's typical Liberty into cell models at run time. The clock gate
       ``sg13g2_slgcp_1``, the lockup latch ``sg13g2_dllrq_1``, the pads, pad fillers and bond pads are
       modelled by hand in ``tests/scan/scan_cells.v``. The macros use the kit's behavioural models with
       ``FUNCTIONAL``.
   * - Two-state run
     - The testbench ``tests/scan/scan_shift_tb.sv``, built with Verilator, starts from random register
       values.
   * - Four-state run
     - The same testbench in the four-state simulator (``tools/scan.mk``), starting from unknown values.

The testbench holds ``test_mode`` and ``rst_n`` at 1 and the other inputs at rest, and clocks ``core_clk`` at
50 ns. With ``scan_en`` at 1 it drives a 16-bit pseudo-random sequence into each chain for the longest
chain's length plus 256 cycles, and finds the delay after which each ``host_data[k]`` repeats its sequence
to the last cycle. That delay must equal the chain's length in the report. It then clears the macros, drops
``scan_en`` for one clock and shifts the captured state out. Every captured bit must be known, and each
chain must differ from what a plain shift would have given, which shows that the capture acted. The run
ends with ``scan shift: PASS`` or ``scan shift: FAIL``, and the make target fails with it.

Results on the placed netlists
------------------------------

The netlists were the placed chip (``placed.v``, SHA-256 starting ``5f5f00c427e4``) and the placed
partition (``8c35039429ec``), copied into ``build/scanflat/placed`` so that the flow could not change them
during the run. ``make scan-shift`` passed in about two minutes, nearly all of it the two-state build. The
two-state run takes under 1 s, and the four-state run under 10 s with its compilation.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops (in the partition)
     - Lockup latches
     - Delay (cycles), both runs
     - Unknown bits after capture
     - Bits unlike a shift
   * - 0
     - 2,364 (1,271)
     - 3
     - 2,364
     - 0
     - 1,201
   * - 1
     - 2,364 (1,271)
     - 5
     - 2,364
     - 0
     - 1,173
   * - 2
     - 2,364 (1,271)
     - 3
     - 2,364
     - 0
     - 1,168
   * - 3
     - 2,364 (1,272)
     - 3
     - 2,364
     - 0
     - 1,179

All 9,456 scan flip-flops are on a chain. The trace found 29 to 64 buffers and 4 to 26 inverters on the
chains' links, always an even number of inverters per chain.

A second run put the partition's routed netlist (its ``final.v``, SHA-256 starting ``8a5be7511d26``, with
its clock tree, fill and decap cells) in place of its placed one, beside the placed chip. It passed with the
same delays and capture figures. The clock tree's buffers lost no bit in either simulator, since the models
update their flip-flops with non-blocking assignments.

Bad input
---------

``tests/scan/swap_links.py`` writes a copy of the chip netlist in which two flip-flops of chain 2, at
positions 100 and 300, take each other's scan input. The chain then skips 200 flip-flops, which form a
loop of their own::

   python3 tests/scan/swap_links.py build/scanflat/placed/hawfinch_chip_placed.v \
     build/scanflat/bad/hawfinch_chip_swapped.v 'u_core/u_deinterleaver/next_row[6]$_DFFE_PP0P_' \
     'u_core/u_flag_port/port_b_data[5]$_DFF_PP0_'
   make scan-shift CHIP_FINAL_NETLIST=build/scanflat/bad/hawfinch_chip_swapped.v ... SCAN_FLAT_DIR=build/scanflat/bad

Every stage failed, as it must::

   FAIL: chain 2: 2164 flip-flops (1271 in the partition), 3 lockup latches, ...; the report gives 2364 ...
   two-state: FAIL: chain 2 returned the pattern after 2164 cycles, not its length 2364
   four-state: FAIL: chain 2 returned the pattern after 2164 cycles, not its length 2364
   four-state: FAIL: chain 0 shifted out 31 unknown bits of 2364 after the capture
   scan shift: FAIL (trace two-state four-state)

The 200 flip-flops on the loop are never loaded, so the capture spreads their unknown values into all four
chains.

Findings
--------

- The chip netlist names five clock-trunk buffers ``clock_trunk_0`` to ``clock_trunk_4``, the same as the
  nets they drive. Verilog keeps instance and net names in one name space, so both simulators refuse the
  netlist. The check simulates a copy in which such instances get the suffix ``_cell``
  (``tests/scan/rename_clashes.py``) and prints how many it renamed. The fix belongs in the chip's placement
  script, which creates both names.
- Without the clearing of the macros, the four-state run found 5 to 16 unknown bits per chain after the
  capture, all in the stations' ``read_data`` registers. The shift writes the macros while flip-flops
  without reset are still unknown, and the capture reads that back. A tester sees arbitrary values there
  instead, so test patterns must mask the stations' read registers or write the macros first.

Not checked
-----------

- The runs have no delays. Hold races that the lockup latches are there to prevent, and the shift at 20 MHz
  itself, are left to flat timing in shift mode.
- The capture is checked only for unknown bits and for having acted. Its captured values are not compared
  with a model, and no fault coverage is measured.
- The captured bits of the stations' read registers are known only because the testbench clears the macros'
  arrays and read registers before the capture.
- The models are generated from the typical Liberty. Cell functions are the same at every corner.
- The two-state run uses one random seed.
- The testbench reaches the macros' arrays by their instance names (``u_core/u_buf0_bank0/u_macro`` and
  the others) and the kit model's inner names, so a renamed macro breaks the build, not the check.
- The check has not yet run on the routed chip netlist, which did not exist.
