Release 3.0 runs
================

Release 3.0 is a new base of all layers. Its RTL carries STATUS and IRQ_ENABLE bit 7
(block_unverified), which release 2.1 made as metal-only ECO 2, and the mend of a lost block
report. REVISION reads 0x0300. The partition's RTL and flow are release 2.0's. This record covers
the fault, the layout runs that closed the new chip, and the sign-off.

The lost report
---------------

A decoder_reset whose arrival at the core fell on the cycle in which the drain's end was
registered, or on the next, lost the block's report. The host port had sent all 6,600 words and
host_last, but STATUS read 0x0010 (block_decoded alone), and RESULT, CORRECTED and FAILED kept the
previous block's values. The interface requires exactly one of block_drained and drain_abandoned
within the crossing window after the host_last transfer (Hawfinch-ECC interface, section Soft
reset during a transfer).

Counted in core_clk edges from the arrival of the host_last toggle: edges 1 to 3 take the toggle
through the drain's synchronizer, edge 4 sets drain_done and clears drain_active, edge 5 registers
the pass controller's block_drained and drained_* from stored_*[drain_buffer], and edge 6 sets
STATUS and loads RESULT. drain_done and drain_abort sit on rst_n alone, but the pass controller's
report registers and stored_* were cleared by the decoder reset, so a reset at edge 4 or 5 cleared
the report before STATUS took it, and drain_active had already fallen, so no drain_abort came
either. A reset at edge 3 or earlier clears the transfer synchronizer and gives drain_abandoned.

The mend (41ba283) gives the pass controller's report registers a reset of their own,
report_rst_n, which the core connects to core_rst_n, and takes the draining block's result when
the drain starts. The testbench's new run reset_report (a8c82e4) sweeps each soft reset across the
transfer, one core cycle a point:

.. list-table::
   :header-rows: 1

   * - Sweep, offset of the reset's first core sample from the transfer's
     - Before the mend (a591632)
     - After the mend (41ba283)
   * - decoder_reset, -1 (edge 24 14.4 ns before host_last)
     - drain_abandoned
     - drain_abandoned
   * - decoder_reset, 0 (2.1 ns before)
     - neither bit, STATUS 0x0010
     - block_drained, RESULT 0x0009
   * - decoder_reset, +1 (10.4 ns after)
     - neither bit, STATUS 0x0010
     - block_drained, RESULT 0x0109
   * - host_reset, -3 (27.6 ns before)
     - drain_abandoned
     - drain_abandoned
   * - host_reset, -2 (17.2 ns before)
     - block_drained
     - block_drained

Before the mend the run ended with::

   BENCH FAIL: decoder_reset at offset 0, edge 24 2.1 ns before host_last: STATUS reads 0010, with neither block_drained nor drain_abandoned
   BENCH FAIL: decoder_reset at offset 1, edge 24 10.4 ns after host_last: STATUS reads 0010, with neither block_drained nor drain_abandoned

Wider sweeps in scratch copies of the testbench (quick builds, an earlier revision of the run
without its irq check) gave drain_abandoned from offset -6 to -1 and block_drained from 0 to +4
for decoder_reset on the mended RTL (before the mend, 0 and +1 gave neither), and for host_reset
drain_abandoned from -7 to -3 and block_drained from -2 to +2 on both. Those wider windows are not
in the committed run, which keeps to the bench's 40 s budget. The hand mutant that puts the
report back on decoder_rst_n is caught by reset_report.

Layout runs
-----------

Every run below is ``make gds-chip`` in the development build with 8 threads; the partition was
built once from the same flow and RTL as release 2.0's. Slacks are the final stage's, at the slow
corner for setup and the fast for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, worst path
     - Found
   * - r3-1
     - The new RTL on release 2.0's flow
     - -0.195 ns, rc_valid to its capture register
     - The test-mode hold chain behind rc_valid had nine sg13g2_dlygate4sd3_1 cells, the ninth
       taking hold from under its 0.30 ns margin to 0.519 ns
   * - r3-2
     - Chain cells tried from the shortest delay up (172f097)
     - +0.204 ns, rc_valid
     - Sign-off's electrical check: an sg13g2_inv_1 spread test_mode's complement over the clock
       muxes and reset bypasses at 2.72 ns of slew, over the select pins' 2.51 ns, where the
       flow's timer held the net constant
   * - r3-3
     - Repair of the nets behind test_mode at global route
     - +0.206 ns, rc_valid
     - Sign-off's slack check: test-mode hold 0.042 ns short at host_ready's sample register,
       behind the ECO stage's one delay cell; flat timing also read a synchronizer input in test
       mode 0.007 ns short
   * - r3-4 and r3-5
     - The ECO stage adds cells until each endpoint's floor is met, with sg13g2_buf_1 tried first
     - -0.067 ns, then +0.054 ns, host_ready
     - Flat timing read host_ready's setup -0.064 ns with hold 0.035 ns in the flow: every cell
       of hold costs that path about three times its fast-corner delay in slow-corner setup
   * - r3-6 and r3-7
     - The clock tree stage's hold cells on the tester inputs' paths kept, then taken off before
       the chains are sized
     - -0.464 ns, then -0.738 ns, host_ready
     - The setup repair at global route had taken out two such cells behind host_ready after the
       chain had counted them (0.5 ns of test-mode hold). The host test clock landed 0.25 ns past
       its aim, since one sd3 cell was chosen by the gap alone
   * - r3-8
     - No extra margin for the chains at the shift stage
     - -0.232 ns, host_ready
     - The routed hold came 0.125 ns better than the placement estimate (0.299 against 0.174
       ns), so the chains carried delay that setup could not afford
   * - r3-9
     - The ECO stage shortens each tester chain on the routed wires to the floor, which is
       0.05 ns for every path, and the test clock delays do not pass their aim (73d5c55)
     - +0.333 ns, host_ready
     - Flat timing passes: setup +0.219 ns, hold +0.037 ns

In r3-9 the ECO stage shortened 13 chain cells of five tester inputs and gave five synchronizer
inputs one buffer each::

   eco: rc_erasure chain, 2 cells shortened, test-mode hold 0.530 ns to 0.133 ns
   eco: rc_valid chain, 3 cells shortened, test-mode hold 0.591 ns to 0.161 ns
   eco: rc_block_start chain, 3 cells shortened, test-mode hold 0.463 ns to 0.071 ns
   eco: host_ready chain, 2 cells shortened, test-mode hold 0.496 ns to 0.102 ns
   eco: rst_n chain, 3 cells shortened, test-mode hold 0.601 ns to 0.084 ns
   eco: 5 delay cells added, 13 shortened, 30 nets routed again, 0 markers left

host_ready's path is the chip's worst at both ends: its functional setup (+0.333 ns in the flow,
+0.219 ns in flat timing) and its test-mode hold (0.102 ns in the flow) share a window set by the
test clock's latency at the sample register, which the test clocks' balance to the core's mean
fixes, and by the pad's slow-corner delay.

Run dev-9
---------

Run dev-9 is r3-9's development build at 73d5c55 (the flow) with the testbench of 5e16ef4. The
sign-off command ran there with ``--record`` in parts, since the chip's lvs and levels checks need
the partition's whole run first: the chip's layout, logic and timing checks, then the
partition's whole run, the chip's function checks, and the chip's lvs, levels, power, ir, bench
and goals checks after the partition had passed. Those runs wrote runs/signoff.csv. The
partition's figures came out as release 2.0's (setup +1.588 ns, hold +0.097 ns, 11.11 mW), and
its run ended ``SIGNOFF PASS hawfinch_decoder: 27 passed``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2717 s
   PASS  slack        48 of 48 items passed, 65 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  bench        18 of 18 items passed, 1191 s
   PASS  coverage     3 of 3 items passed, 1510 s
   PASS  gatesim      24 of 24 items passed, 1595 s
   PASS  mutants      2 of 2 items passed, 1804 s
   figures: synth_cells=11889 cell_area_um2=4.4521e+05 wire_length_um=2.4112e+06 setup_slack_ns=0.40887
            hold_slack_ns=0.064985 timed_endpoints=28129 exceptions=21 excepted_endpoints=346

The chip's worst setup in sign-off is +0.409 ns at the slow corner, and its worst hold +0.065 ns
in test mode at the fast corner. The project's scripts on the same build all passed: the clock
report and its two bad inputs, the SRAM clock leaves, the floorplan check, equivalence, the
four-state check, loop latency, the pad list, the bus report, the extraction's bad input, the
pin-edge query, the spare reach and its bad inputs, flat timing, scan shift and the scan trace's
bad input.

.. code-block:: text

   clock: pass slow insertion: 3.263 ns from the pad over 9177 sinks, limit 3.5 ns
   clock: pass slow skew: 0.242 ns, limit 0.6 ns
   clock: pass slow sram_leaf: 20 SRAM clock pins, farthest 126.6 um from its leaf driver, limit 150 um
   flat: PASS func slow: setup 0.219 ns, hold 0.209 ns, clocks propagated
   flat: PASS shift fast: setup 23.380 ns, hold 0.037 ns, clocks propagated
   bus: 83 segments of 21 buses, 8 of them at the partition edge, worst setup 3.401 ns, worst hold 0.108 ns
   spare-reach: PASS every logic cell of hawfinch_chip within 350 um of a group (worst 305.9 um)
   total: 1630 runs in band, 11 past port, 1 past port on shared nets, 0 notch
   scan shift: PASS (chains of 2366 2366 2366 2366 flip-flops)

The core clock's insertion at the slow corner rose from release 2.0's 2.603 ns to 3.263 ns, and
at the fast corner from 1.141 ns to 1.534 ns. Its cause was not analysed; the skew stayed at
0.24 to 0.25 ns.

Run ci-11 ran ``.ci/run`` on a clean clone of 5e16ef4 with an empty HOME, beside dev-9's sign-off
runs on the same machine: ``CI PASS`` in about 29 minutes. Its 15 hand mutants were all caught in
187 s.

Run release-9
-------------

Run release-9 rebuilt release 3.0 from a clean clone of 6dad1ac beside the project's working
folder, so that the lock check finds the locked limits, with the build folder linked to an empty
folder, an empty HOME and only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set::

   make signoff && make handoff

``make signoff`` started at 23:33 and ended at 00:46 (1 h 13 min) and exited 0. Nothing was
copied into the clone. Both levels' final DEF files and the chip's netlist came out byte-equal to
dev-9's (chip DEF SHA-256 beginning a3c15d24b267, partition 8991e4a3a293). Its summary::

   PASS  signoff-hawfinch_decoder: SIGNOFF PASS hawfinch_decoder: 28 passed; not applicable: frozen, macros,
         rebuilt, levels, goals, faults
   PASS  signoff-hawfinch_chip: SIGNOFF PASS hawfinch_chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  clock-report, test-clock-report, test-clock-sram, check-floorplan, equiv, four-state, loop-latency,
         check-pad-list, bus-report, test-extract, pin-edge-jogs, spare-reach, test-spare-reach, flat-timing,
         scan-shift, test-scan-trace-spare

The record checks passed (22 of 22 items for the partition, 23 of 23 for the chip), so the
figures are dev-9's: chip setup +0.409 ns, hold +0.065 ns, 67.67 mW, IR drop 0.465%; partition
+1.588 ns, +0.097 ns, 11.11 mW, 0.039%. The chip's drc check took 2,229 s and the partition's
848 s.

``make handoff`` then wrote 31 files and their manifest into build/handoff, with SOURCE
"hawfinch-ecc 6dad1ac" and the chip's GDS byte-equal to build/hawfinch_chip/final.gds (SHA-256
beginning 13f2760b62cb). Each hand-off SDC file of the chip matched the project's constraints
within 1 ps at both corners (76 port slacks in func, 82 in shift). Release 3.0 is tagged v3.0 on
6dad1ac; the commits after it change documents and records only.

Run ci-12 ran ``.ci/run`` on a clean clone of 3f87735 with an empty HOME, alone on the machine:
``CI PASS`` in 33 minutes, the chip's function checks taking 780 s of it.
