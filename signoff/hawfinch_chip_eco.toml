# Hawfinch chip, metal-only ECO 2 on release 2.0's routed chip

include = ["signoff/hawfinch_chip.limits.toml", "signoff/hawfinch_chip.common.toml"]
name = "hawfinch_chip-eco2"
design = "designs/hawfinch_chip_eco.json"

[files]
synth = "build/eco/hawfinch_chip/synth.v"
odb = "build/eco/hawfinch_chip/signoff.odb"
gds = "build/eco/hawfinch_chip/final.gds"

# Release 2.0's routed chip, as its own sign-off read it
[frozen]
start = "build/hawfinch_chip/signoff.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g014_sdfrbpq_0", "spare_g014_sdfrbpq_1", "spare_g018_sdfrbpq_0", "spare_g018_sdfrbpq_1",
          "u_core.u_registers.irq_enable[7]$_DFFE_PN0P_", "u_core.u_registers.status[7]$_DFF_PN0_",
          "u_core.u_spi_bridge.reg_wdata[7]$_DFFE_PN0P_", "u_core.u_spi_bridge.u_spi_slave.request_wdata[7]$_DFFE_PN0P_"]
reason = "the four spare flip-flops that the ECO takes join the clock tree as new sinks on leaves with a load to spare, and are renamed to the registers that they become: status[7], irq_enable[7], and bit 7 of the SPI write data in the bridge and the SPI slave, which release 2.0's synthesis had removed as unread; the tree's buffers, their places and every other sink are kept"

# The ECO's own targets, from scripts/eco_patch.py's count of what the patch needs before the run
# (build/eco/hawfinch_chip/patch.rpt). No cell of release 2.0 is added, removed, moved or resized: base_layers
# holds every master and place, fill included. The frozen check counts cells by name, so the 37 spares that the
# patch takes and renames (33 gates and 4 flip-flops) count as 37 removed under their spare names and 37 added
# under their new ones. nets_rerouted is held to the patch's 134 nets: 37 new nets, 68 routed nets that gain or
# lose pins (21 spare tie nets among them, and metal revision bit 0's read net), 4 scan chain nets that the new
# registers split, and 25 nets whose Metal2 passes over a taken spare's pin, which the router may move to reach it.
[[goal]]
figure = "cells_added"
min = 37
max = 37

[[goal]]
figure = "cells_removed"
min = 37
max = 37

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 134
