# Hawfinch chip, the settings that release 1.0's chip and the ECO chip share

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
lef = "build/hawfinch_decoder/routed_views/hawfinch_decoder.lef"
gds = "build/hawfinch_decoder/final.gds"
lib = { slow = "build/hawfinch_decoder/routed_views/hawfinch_decoder_slow.lib", typical = "build/hawfinch_decoder/routed_views/hawfinch_decoder_typ.lib", fast = "build/hawfinch_decoder/routed_views/hawfinch_decoder_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core/u_decoder/scan_in*" = 0 }
ports = []
stage = "layout"
reason = "the scan chains are stitched after placement; in RTL the chain ends, the partition's scan inputs among them, are tied low, and they reach host_data[3:0] only while test_mode is 1"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts between clock domains on a chain"

# Tester pins in test mode beyond the scan chains, against the core_clk pin
[[timing.port]]
name = ["rc_erasure", "rc_valid", "rc_block_start", "host_ready", "spi_cs_n", "spi_mosi", "scan_en", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["host_valid", "host_last", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The board's 10 pF on each output pad lies above the pad pins' capacitance limit, inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_host_data_*/pad", "u_pad_host_valid/pad", "u_pad_host_last/pad", "u_pad_host_clk_out/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the specification's board load of 10 pF on every output pad lies above the max_capacitance that the pad Liberty gives these pins (0.66 to 2.63 pF), while the output pad cell's delay tables reach 10 to 30 pF, so the load is timed inside the tables and only that limit is set aside"

# Board drivers on every input pad
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# Clock domain crossings, by the specification's table of crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_deinterleaver.u_rc_fifo.read_gray", "u_core.u_deinterleaver.u_rc_fifo.write_gray",
        "u_core.u_drain.u_host_fifo.read_gray", "u_core.u_drain.u_host_fifo.write_gray",
        "u_core.u_drain.u_host_port.transfer_toggle", "u_core.u_spi_bridge.acknowledge_toggle",
        "u_core.u_spi_bridge.u_spi_slave.request_toggle"]
reason = "Gray pointers of both asynchronous FIFOs and the toggles of the SPI request, the SPI acknowledge and the host's last transfer, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_deinterleaver.u_rc_fifo.read_alive", "u_core.u_deinterleaver.u_rc_fifo.write_alive",
        "u_core.u_drain.u_host_fifo.read_alive", "u_core.u_drain.u_host_fifo.write_alive"]
reason = "each FIFO side's alive flag reaches the other side through a synchronizer, so that a reset of either side closes both ports"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_bridge.read_word"]
reason = "the read word is held in the core domain and loaded on the SPI side only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_bridge.u_spi_slave.request_write", "u_core.u_spi_bridge.u_spi_slave.request_wdata",
        "u_core.u_spi_bridge.u_spi_slave.request_address"]
reason = "the held word of a complete frame, taken by the core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_drain.u_host_fifo.storage", "u_core.u_deinterleaver.u_rc_fifo.storage"]
reason = "FIFO words, read only where the synchronized Gray pointer of the other side shows them written"

[[crossing]]
scheme = "static"
from = ["rst_n"]
to = ["u_core.u_spi_bridge.u_spi_slave.*"]
modes = ["func"]
reason = "the SPI domain has no reset synchronizer, so rst_n clears its registers straight from the pad. The specification's Resets section runs no SPI frame while rst_n is low, so spi_sclk is stopped whenever rst_n changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_registers.ctrl_host_reset", "u_core.u_registers.ctrl_rc_reset"]
modes = ["func"]
reason = "rst_n and the soft resets assert asynchronously, and each domain releases them through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so rst_n reaches the flip-flops straight from its pad and is timed as a tester input against the core_clk pin"

[decks]
own = ["signoff/rules/topmetal2_wide.drc"]
