Chip power grid: east row macros cut off, and loose supply pins
================================================================

Run chip-pdn-1 built the chip's grid on the floorplan of the day (same RTL and scan-out stand-in as the
placement runs). The grid stage reported::

   [WARNING PDN-0195] Removing 36 via(s) between Metal4 and Metal5 at (2025.7950 um, 2439.9600 um) for VDD
   ... (1,000 such lines, then the warnings stop)

and its failed-via report listed 760 ``Ripup`` vias on each of ``u_buf0_bank2`` and ``u_buf1_bank2``,
every Metal4 to Metal5 via of the two east row macros. ``check_power_grid`` then found::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 2 part(s) with 0 cell and 2 block pins.
   ... (first u_core\/u_buf1_bank2\/u_macro/VSS!) ...

The placement gate, added in the same round, named the cause on the next run::

   gate: fail macros: u_core\/u_buf0_bank2\/u_macro is off the manufacturing grid; u_core\/u_buf1_bank2\/u_macro ...
   gate: fail supply_pins: 66 unconnected, such as clock_trunk_0/VDD clock_trunk_0/VSS ...

The floorplan put macro origins on the routing grid as ``int(round(x / 0.48) * 0.48 * 1000)``, which gave
2017439 for 4203 x 0.48 um, 1 nm off the 5 nm manufacturing grid; the other macros happened to land on it.
Moving the partition, changing the strap offsets or pitch, the halos or the order of the grids did not
bring the vias back; deleting the partition did, so the off-grid origin is not the whole story, but with
the partition in place only the snapped origins kept the vias.
The trunk buffers, lockup latches and their tie cells were made after the grid's ``global_connect``.

Fixes: the floorplan snaps in whole database units (multiples of 480 and 420), and each placement stage
runs ``global_connect`` after it has added cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - PDN-0195 warnings
     - 1,000 and more
     - 0
   * - Metal4 vias on an east row macro
     - 0
     - 760
   * - Supply nets whose shapes all connect (VDD, VSS, IOVDD, IOVSS)
     - 2 of 4 (IOVDD, IOVSS)
     - 4 of 4
   * - Unconnected supply pins after placement
     - 66
     - 0

The floorplan check counts every supply pin shape of the eleven macros under a via of its net (1,099
shapes after the fix). Static IR drop and electromigration were not analysed in these runs.
