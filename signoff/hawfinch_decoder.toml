# Hawfinch decoder partition

include = "signoff/hawfinch_decoder.limits.toml"
design = "designs/hawfinch_decoder.json"

[files]
synth = "build/hawfinch_decoder/synth.v"
def = "build/hawfinch_decoder/final.def"
gds = "build/hawfinch_decoder/final.gds"

# The partition's testbench is the chip's, so the chip's pads and SRAMs need their views here too
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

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

# Port budgets, derived in the specification's partition budget section
[[timing.port]]
name = ["*"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
