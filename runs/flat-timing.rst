Flat timing of the chip with the partition inside
=================================================

Each level is timed on its own: the partition against its port budgets, and the chip with the partition as
a timing view. Neither sees a path whole where it crosses the partition's edge, nor the skew between the
two levels' clock trees. ``make flat-timing`` times the chip with the partition's netlist linked at
``u_core/u_decoder`` in place of its view, in one session for each mode and corner.

How it runs
-----------

.. list-table::
   :header-rows: 1

   * - Input
     - Make variable
     - Until the routed levels exist
   * - Netlists
     - ``CHIP_FINAL_NETLIST``, ``DECODER_FINAL_NETLIST``
     - The placed netlists
   * - Parasitics, ``%`` standing for the corner
     - ``CHIP_FINAL_SPEF``, ``DECODER_FINAL_SPEF``
     - Empty, so each level's wires are estimated from its placed DEF (``CHIP_FINAL_DEF``,
       ``DECODER_FINAL_DEF``) into ``build/scanflat/timing``
   * - Clocks
     - ``FLAT_CLOCK_TREES``
     - 0: ideal, with the forwarded clocks ``host_clk`` and ``host_clk_out`` propagated as in the
       placement reports. It turns to 1, every clock propagated, once ``CHIP_FINAL_SPEF`` is given.
   * - Modes and corners
     - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift`` and ``slow fast``

Each session of ``scripts/flat_timing.tcl`` reads the kit's Liberty of the cells, pads and SRAMs at its
corner, both netlists, the chip's SPEF and the partition's SPEF with ``-path u_core/u_decoder``, and then
``constraints/hawfinch_chip.func.sdc`` or ``hawfinch_chip.shift.sdc``. It prints the worst setup and hold
slack of the chip, of the paths through the partition's functional inputs and outputs, and of the paths
through its scan ports, each with its worst path and the number of endpoints below zero. The full paths go
to ``build/scanflat/timing/MODE_CORNER.rpt``. A session fails on any negative slack, recovery and removal
included. It also fails when a file is missing, when a cell other than the pad ring's corners, fillers and
bond pads has no timing, when the partition is not linked as a netlist, when the constraints read with a
warning, or when a net with loads has no parasitics. The target fails unless every session passes.

The estimates are written by OpenROAD. The layout tool's own estimate, written as SPEF, held 2,611 fewer
of the chip's nets and 217 fewer of the partition's than OpenROAD's from the same placement. It left 3,175
drivers without parasitics, against 347 with OpenROAD's files: ports, the pads' outside pins, unconnected
macro outputs and one inverter without loads.

Results on the placed netlists
------------------------------

The run used the placed chip (``placed.v``, SHA-256 starting ``5f5f00c427e4``; DEF ``fa3984582db3``) and the
placed partition (``8c35039429ec``; DEF ``baa4c6dcdec8``), copied into ``build/scanflat/placed``, with wires
estimated from placement and ideal clocks. The four sessions took 7 s together. Every session failed on
hold. Setup passed everywhere.

.. list-table:: Whole chip
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Hold endpoints below zero
   * - func, slow
     - 1.210
     - -2.628
     - 490
   * - func, fast
     - 3.457
     - -1.622
     - 509
   * - shift, slow
     - 22.590
     - -0.700
     - 471
   * - shift, fast
     - 23.511
     - -0.284
     - 490

.. list-table:: Paths across the partition's edge (worst slack, ns)
   :header-rows: 1

   * - Mode, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Scan ports, setup
     - Scan ports, hold
   * - func, slow
     - 2.888
     - 0.533
     - 6.621
     - 0.561
     - 2.590
     - 0.494
   * - func, fast
     - 6.995
     - 0.190
     - 8.366
     - 0.201
     - 3.511
     - 0.171
   * - shift, slow
     - 30.730
     - 0.533
     - 46.621
     - 0.561
     - 22.590
     - 0.494
   * - shift, fast
     - 35.826
     - 0.190
     - 48.366
     - 0.201
     - 23.511
     - 0.171

The worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Path
   * - func slow setup, 1.210 ns
     - ``rst_n`` to the reset pin of ``u_core/u_buf1_station2/port_b_lanes[0]`` (recovery)
   * - func slow hold, -2.628 ns
     - ``host_ready`` to ``u_core/u_drain/u_host_port/ready_sample``
   * - func fast hold, -1.622 ns
     - ``u_core/u_drain/u_host_port/host_data[7]`` to the port ``host_data[7]``
   * - shift slow hold, -0.700 ns
     - ``u_core/u_buf1_station3/port_b_data[8]`` to ``B_DIN[8]`` of ``u_core/u_buf1_bank3/u_macro``
   * - Edge inputs, func slow setup, 2.888 ns
     - ``rst_n`` to the reset pin of ``u_core/u_decoder/u_flag_update/decided[74]``
   * - Edge inputs, func fast hold, 0.190 ns
     - ``u_core/u_scan_sequencer/rd_data[13]`` to ``u_core/u_decoder/rd_data_q[13]``
   * - Edge outputs, func slow setup, 6.621 ns
     - ``u_core/u_decoder/u_correction/fix_valid`` to ``u_core/fix_valid_q``
   * - Scan ports, func slow setup, 2.590 ns
     - Lockup latch ``scan_lockup_12`` (open on the falling edge) to a scan input in the partition's
       syndrome unit, a half-cycle path

Of the 490 hold misses of func at the slow corner, 471 are on the SRAMs' inputs (``B_DIN``, ``B_BM``,
``B_ADDR``, ``A_ADDR`` and enables), where the slow Liberty asks for 0.94 ns of hold, 18 are host outputs
against ``host_clk_out``, and one is ``host_ready``::

   0.000    0.000   clock host_clk (rise edge)
   3.307    3.307   clock network delay (propagated)
   0.050    3.357   clock uncertainty
  -0.201    3.156   library hold time
           -0.528   data arrival time
           -2.628   slack (VIOLATED)

These misses rest on ideal clocks and on host clocks propagated through a net that no tree has buffered
yet. The chip's own placement report gives the same picture (setup 1.254 ns, hold -2.539 ns), and its hold
repair is left to the clock tree stage. The check is expected to pass on hold only on the routed levels.

A look at the clock tree stage
------------------------------

The chip reached its clock tree stage during this work, and the partition its routed stage. A second run
took the chip after its trees (``cts.v``, SHA-256 starting ``7498451add21``, with wires estimated from
``cts.def``) and the routed partition (``final.v``, ``8a5be7511d26``, with its extracted ``final.spef``,
``d9f5c759020d``), with every clock propagated (``FLAT_CLOCK_TREES=1``). It is not the final check, since the
chip is not routed, but it shows misses that neither level's own timing can show.

.. list-table:: Clock tree stage (slack in ns, endpoints below zero in parentheses)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Edge inputs, hold
     - Edge outputs, hold
     - Scan ports, hold
   * - func, slow
     - 0.033
     - -0.534 (88)
     - 1.200
     - -0.411 (69)
     - -0.534 (3)
   * - func, fast
     - 2.423
     - -1.002 (435)
     - 0.854
     - -0.825 (73)
     - -1.002 (4)
   * - shift, slow
     - 20.188
     - -4.300 (6,279)
     - -1.454 (1,449)
     - -0.411 (69)
     - -0.534 (3)
   * - shift, fast
     - 22.423
     - -2.466 (8,998)
     - -0.718 (2,400)
     - -0.825 (73)
     - -1.002 (4)

The partition's registers are clocked well before the core's. From ``cw_pass_done`` in the partition to
``u_core/cw_pass_done_q`` at the fast corner::

   1.382    1.382   clock network delay (propagated)     launch, in the partition
   2.631    2.631   clock network delay (propagated)     capture, in the core
           -0.825   slack (VIOLATED)

That is 1.25 ns between the levels (1.47 ns at the slow corner, 3.003 against 4.471 ns). Hawfinch-ECC
specification, section Clocking, allows 0.6 ns of skew over every ``core_clk`` sink and 0.3 ns between the
partition's insertion and the core's tree. The chip's own report at that stage, with the partition as its
timing view, gave a hold slack of +0.054 ns.

In shift mode every domain takes ``core_clk`` through its clock mux, and the registers behind the muxes are
clocked up to 6.4 ns after the pad at the slow corner (``u_core/u_reset_control/u_host_reset_sync/stage2``).
The tester inputs ``rst_n`` and ``scan_en``, constrained with 0 ns of minimum input delay, then miss removal
and hold by up to 4.3 ns, and ``scan_en`` misses hold at 1,449 scan enables inside the partition. The flow's
hold repair reads the func constraints only, so these misses stay until shift mode is repaired or
constrained otherwise.

Results on the routed netlists (flat-2)
---------------------------------------

Run flat-2 timed the routed levels of chip-final-2 and decoder-final-1 (``final.v`` of each, with each
level's extracted ``final.spef``) with every clock propagated::

   make flat-timing CHIP_FINAL_NETLIST=build/hawfinch_chip/final.v DECODER_FINAL_NETLIST=build/hawfinch_decoder/final.v \
     CHIP_FINAL_SPEF=build/hawfinch_chip/final.spef DECODER_FINAL_SPEF=build/hawfinch_decoder/final.spef

.. list-table:: Routed levels (slack in ns, endpoints below zero in parentheses)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Edge inputs, setup / hold
     - Edge outputs, setup / hold
     - Scan ports, setup / hold
   * - func, slow
     - 0.030
     - 0.233
     - 0.919 / 0.629
     - 6.945 / 0.725
     - 1.372 / 0.823
   * - func, fast
     - 3.134
     - 0.088
     - 6.259 / 0.226
     - 8.591 / 0.265
     - 3.282 / 0.288
   * - shift, slow
     - 21.372
     - -2.063 (7)
     - 26.999 / 0.629
     - 46.945 / 0.725
     - 21.372 / 0.823
   * - shift, fast
     - 23.282
     - -0.955 (45)
     - 34.440 / 0.226
     - 48.591 / 0.265
     - 23.282 / 0.288

Functional mode passes at both corners, and the hold misses of the clock tree stage between the levels are
gone. The worst functional setup path is ``rst_n`` to the data input of
``u_core/u_drain/u_decoder_up_sync/stage1`` (+0.030 ns under the 10 ns bound on ``rst_n``). Test mode fails
only on hold, at the scan-chain heads behind ``rc_data[1:3]`` (worst ``rc_data[1]`` to the scan input of
``u_core/u_deinterleaver/u_rc_capture/symbol_erasure``, -2.063 ns at the slow corner), the same paths that
the chip's sign-off run chip-signoff-3 fails. Each level has one extraction, so both corners read the same
parasitics and the RC corners are left out of this run.

Bad input
---------

With ``FLAT_CORE_PERIOD=5``, which redefines ``core_clk`` at 5 ns after the constraints are read, the
func session at the slow corner failed on setup as well::

   flat: func slow: core_clk period set to 5 ns for this run
   flat: func slow: setup             -3.437 ns at 5487 endpoints below zero, worst
         u_core/u_buf0_bank3/u_macro/A_DOUT[15] -> u_core/u_buf0_station3/read_data[15]$_DFF_P_/D
   flat: func slow: edge in setup     -1.390 ns at 1514 endpoints below zero, ...
   flat: FAIL func slow: negative slack (setup, hold, edge in setup), ...

The check also failed, as it must, on a partition SPEF that did not exist (``cannot read``), on the chip's
SPEF given as the partition's (36,540 drivers of loaded nets without parasitics), and, in a session run by
hand, on constraints naming a clock that does not exist.

Not checked
-----------

- Parasitics are placement estimates, with one set of layer resistance and capacitance for both corners.
  Once the levels are routed, the extracted SPEF files take their place. A single extraction given for both
  corners would again leave the RC corners out.
- Clock skew between the levels is not seen until the trees are built and ``FLAT_CLOCK_TREES`` is 1.
- Slew, capacitance and fanout limits, crosstalk and the typical corner are not checked.
- Redefining ``core_clk`` for the bad input may also drop constraints that name it. That run shows only
  that the check fails.
- Paths into scan inputs are timed in func mode too, with ``scan_en`` at 0. The worst func setup at the
  fast corner is one of them (``rc_data[3]`` to the scan input of ``u_core/u_flag_port/read_data[14]``).
- The chip's five clock-trunk buffers share their names with their nets. OpenSTA run on the same inputs
  left those five nets partly without parasitics, where the layout tool did not. It makes no difference
  with ideal clocks, but it will once they are propagated.
