# Hawfinch chip

include = ["signoff/hawfinch_chip.limits.toml", "signoff/hawfinch_chip.common.toml"]
design = "designs/hawfinch_chip.json"

[files]
synth = "build/hawfinch_chip/synth.v"
odb = "build/hawfinch_chip/signoff.odb"
gds = "build/hawfinch_chip/final.gds"

