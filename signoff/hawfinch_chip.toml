# Hawfinch chip

include = "signoff/hawfinch_chip.limits.toml"
design = "designs/hawfinch_chip.json"

[files]
synth = "build/hawfinch_chip/synth.v"
def = "build/hawfinch_chip/final.def"
gds = "build/hawfinch_chip/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/hawfinch_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hawfinch_chip.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "hawfinch_decoder"
lef = "build/hawfinch_decoder/views/hawfinch_decoder.lef"
gds = "build/hawfinch_decoder/final.gds"
lib = { slow = "build/hawfinch_decoder/views/hawfinch_decoder_slow.lib", typical = "build/hawfinch_decoder/views/hawfinch_decoder_typ.lib", fast = "build/hawfinch_decoder/views/hawfinch_decoder_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; in RTL the chain ends are tied low"

# Tester pins in test mode beyond the scan chains, against the core_clk pin
[[timing.port]]
name = ["rc_erasure", "rc_valid", "rc_block_start", "host_ready", "spi_cs_n", "spi_mosi", "scan_en", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["host_valid", "host_last", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Board drivers on every input pad
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
