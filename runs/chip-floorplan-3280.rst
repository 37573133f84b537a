Chip floorplan at the freeze die, with station fences
=====================================================

Runs chip-place-11 to chip-place-14 moved the chip from the first floorplan's 3,150 um die to the 3,280 um
die and 2,570.40 um core that ``scripts/die_size.py`` gives at the RTL freeze, and fenced each macro's
station registers into a band in front of its pin edge. chip-cts-9, chip-shift-3 and chip-grt-8 took
chip-place-14 through the trees and global route. The partition's routed views and databases were those of
decoder-final-1, held by ``make -o``. The floorplan scripts derive every position by query: the macros stand
on the core edge, and the three channels of each side share what the core leaves, 142.89 um each (at least
80 um).

chip-place-11: the first fenced run put seven registers that share a tie-high net with u_bis's A_DLY and
B_DLY pins (four reset synchronizer first stages, two FIFO write_alive registers and the SPI shift_out[0])
into u_bis's fence. Fix: tied macro pins are passed over when the stations are found.

chip-place-12 to chip-grt-6: detailed placement moved rebuffer3072 (inv_1) 1,486.6 um, from (1225, 2173)
into the fence of u_buf1_bank0, because the repair adds its buffers to the group of their driver. Fix: each
stage takes non-sequential cells out of the fences before it legalizes. The largest move of the placement
stage fell to 486.0 um (chip-place-13) and 460.6 um (chip-place-14); the rest are repair cells placed over
the partition and the macros, as on the 3,150 um die (499.1 um).

.. list-table:: Setup WNS, hold WNS (ns) and overflow by stage
   :header-rows: 1

   * - Stage
     - 3,150 um die (the stages of chip-final-2)
     - 3,280 um die (chip-place-14 to chip-grt-8)
   * - placed, ideal clocks
     - +1.157, -2.514, 1
     - +0.644, -1.391, 1
   * - cts
     - +0.658, +0.051
     - +0.337, +0.052
   * - shift
     - +21.465, +0.057
     - +22.250, +0.052
   * - grt
     - +0.699, +0.059, 0
     - +0.965, +0.058, 0

At chip-grt-8 routing used 6.29% of the resources (7.62% before), the fullest gcell (97%) lay just north of
the partition, and the wire length was 2,991,196 um (3,092,479 before). The worst paths were the host
outputs against host_clk_out (+0.965 ns) and the SRAM reads from DOUT to read_data (+1.297 ns).

Stations
--------

Each ring macro has one exclusive fence 5 to 30 um in front of its pin edge, on whole rows and sites. It
holds the registers wired to the macro's pins and, for a bank, every other register of its station and the
station's capture clock gate. A row bank's fence is 685.4 by 18.9 um (72% full), a bank 3 fence 24.5 by
684.2 um (56%), u_flags 45% and u_bis 27%. Of 1,331 station registers (971 at the pins), the farthest
stands with its far edge 29.8 um from the pin edge (bank 3), against up to 1,280 um on the 3,150 um die.
The floorplan check holds both groups to 30 um and failed, as it must, on a merge register moved 200 um
south (222.7 um from the pin edge).

.. list-table:: Worst station path slack at chip-grt-8 (global-route wires)
   :header-rows: 1

   * - Segment
     - Setup (ns)
     - Hold (ns)
   * - SRAM read, DOUT to read_data
     - 1.297
     - 2.235
   * - Port A command in
     - 1.626
     - 0.129
   * - Correction to merge
     - 2.985
     - 0.106
   * - Read and merge to port B
     - 3.726
     - 0.112
   * - Read data out
     - 5.044
     - 0.106
   * - Port A and B to the SRAM
     - 5.979
     - 0.058

Open and not checked
--------------------

- The bus report on ``grt.def`` (wires estimated from placement) showed two fast-corner hold misses in bank
  3 of buffer 0 (-0.139 ns merge to port B, -0.034 ns sequencer to port A), where the stage's own timing
  gave at least +0.106 ns. The routed and extracted figures are in ``closure-layout.rst``.
- In chip-cts-9 u_buf1_bank2 and u_buf1_bank3 hang on the nearest ungated leaf, 176 and 274 um from their
  clock pins, so for those two the clock pin and the stations do not share the last buffer.
- The channels are 142.9 um, wider than the plan's 80 to 100 um, because narrower channels would inset the
  ring and leave an unused strip behind the macros.
- These runs were not routed in detail. The layout was rebuilt whole from the committed scripts in
  ``closure-layout.rst``.
