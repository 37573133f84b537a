# Hawfinch decoder partition

include = "signoff/hawfinch_decoder.limits.toml"
design = "designs/hawfinch_decoder.json"

[files]
synth = "build/hawfinch_decoder/synth.v"
def = "build/hawfinch_decoder/final.def"
gds = "build/hawfinch_decoder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hawfinch_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hawfinch_decoder.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"
