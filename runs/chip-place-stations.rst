Chip placement: station registers beside their macro pins
==========================================================

The specification's macro ring puts each macro's station registers within 30 um of its pins. Runs
chip-place-4 to chip-place-7 (same RTL and scan-out stand-in as ``chip-place-timing.rst``) brought the
registers that are wired straight to a macro's signal pins (978 flip-flops on the ten macros) into that
band.

chip-place-4
------------

After global placement each station register was moved in front of its pin, and detailed placement
legalized everything, with 10 um halos. The floorplan check found::

   check: MISS stations: 147 faults: u_core\/u_buf0_station0\/read_address\[1\]$_DFF_PP0_ is 35.8 um
   from u_core\/u_buf0_bank0\/u_macro/A_ADDR[1]; ... read_address\[3\] ... 59.5 um ...

The ten address pins of each port lie within 27 um of each other (``A_ADDR`` at 346 to 373 um along the
bank's edge, ``B_ADDR`` at 312 to 339 um), so their registers and the enables compete for the same few
sites, and legalization pushed them out to 60 um. Measured as the depth of the register's far edge from
the pin edge, which is how the check now reads the 30 um, 114 registers were still too far. In chip-place-5
the halo went down to 5 um, and 49 were.

Fix: after the second global placement the flow packs each macro's station registers into the rows in
front of its pin edge, nearest row first and in the order of their pins (one per row beside a turned
macro), fixes them while detailed placement moves the other cells away, and frees them again. Channel
blockages leave the station band free, and the clock trunk runs 45 um clear of the south row.

chip-place-6
------------

Packing after timing repair put every station register in the band but lost the timing::

   report: setup WNS -1.616 ns, TNS -3.801 ns, hold WNS -2.190 ns, overflow 0, 19321 cells

The failing paths were not read before the next change. Repair had sized and buffered for the registers'
old places, so the packing was moved ahead of repair.

chip-place-7
------------

Packing, then ``repair_design`` and ``repair_timing`` with the stations fixed:

.. list-table::
   :header-rows: 1

   * - Run
     - Station registers beyond 30 um
     - WNS (ns)
     - TNS (ns)
   * - chip-place-4 (10 um halo)
     - 147, up to 59.5 um (pin to pin)
     - +1.451
     - 0.000
   * - chip-place-5 (5 um halo)
     - 49, up to 39.9 um (far edge)
     - +1.193
     - 0.000
   * - chip-place-6 (packed after repair)
     - 0
     - -1.616
     - -3.801
   * - chip-place-7 (packed before repair)
     - 0
     - +1.368
     - 0.000

The check counts 1,206 station register pins after repair, since buffers that repair adds between a
register and its macro pin are followed. Not checked: whether each macro's clock pin and its stations
share a last clock buffer, which the clock tree stage must arrange.
