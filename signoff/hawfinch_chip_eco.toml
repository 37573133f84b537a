# Hawfinch chip, functional ECO 1 on release 1.0's routed chip

include = ["signoff/hawfinch_chip.limits.toml", "signoff/hawfinch_chip.common.toml"]
name = "hawfinch_chip-eco1"
design = "designs/hawfinch_chip_eco.json"

[files]
synth = "build/eco/hawfinch_chip/synth.v"
odb = "build/eco/hawfinch_chip/signoff.odb"
gds = "build/eco/hawfinch_chip/final.gds"

# Release 1.0's routed chip, as its own sign-off read it
[frozen]
start = "build/hawfinch_chip/signoff.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_14056_", "_15068_", "_15069_", "_15070_", "_15071_", "_15512_", "_15513_", "_15514_",
          "u_core.u_registers.irq_enable[6]$_DFFE_PN0P_", "u_core.u_registers.status[6]$_DFF_PN0_",
          "u_core.u_spi_bridge.reg_wdata[6]$_DFFE_PN0P_", "u_core.u_spi_bridge.u_spi_slave.request_wdata[6]$_DFFE_PN0P_",
          "eco1_branch*"]
reason = "the eight gates of release 1.0's irq and reg_rdata[6] cones that the patch sweeps, since nothing reads them once those inputs take their new logic, and the four registers that it adds to the tree, each on the clock-tree leaf of the register one bit below it: status[6], irq_enable[6], and bit 6 of the SPI write data in the bridge and the SPI slave, which release 1.0's synthesis had removed as unread, with the three clock buffers (eco1_branch*) that branch beside full leaves of the tree to clock three of them, since every leaf near them already drives the fanout limit of 8"

# The ECO's own targets, from scripts/eco_patch.py's count of what the patch needs before the run
# (build/eco/hawfinch_chip/patch.rpt): 21 logic cells, 4 registers and 4 branch buffers added (three clock buffers
# and one scan enable inverter beside nets at the fanout limit), 8 gates swept, and 87 nets (29 new, 48 routed
# nets that gain or lose pins, 8 removed with the swept gates, and VDD and VSS, which the new cells join).
# No start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 29

[[goal]]
figure = "cells_removed"
min = 8
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 87
