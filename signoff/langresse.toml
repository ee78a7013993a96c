include = "signoff/langresse.limits.toml"
design = "design.json"

# The routed views before the timing ECO are judged with -D final=pre_eco
[vars]
final = "final"
handoff = "langresse/handoff"

[files]
synth = "build/langresse/synth/1_synth.v"
odb = "build/langresse/$final/6_final.odb"
gds = "build/langresse/$final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_single_port_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_two_port_model.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/sram_single_port_model.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Pad cells join every corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board load at the output pads
[[timing.macro_pin]]
name = ["u_pad_pix_out_data_*/pad", "u_pad_pix_out_clk/pad", "u_pad_pix_out_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The 10 pF board load lies above the pads' Liberty capacitance limit of 2.1 pF, while their delay tables reach 15 pF"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops are swapped in at the floorplan and the chains are stitched after placement through the test multiplexers at the output pads"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input_fifo.g_double.fall_count[4]", "u_core.u_input_fifo.g_double.fall_gray", "u_core.u_input_fifo.g_double.overflow_toggle", "u_core.u_input_fifo.g_double.read_fall[4]", "u_core.u_input_fifo.g_double.read_fall_gray", "u_core.u_input_fifo.g_double.read_rise[4]", "u_core.u_input_fifo.g_double.read_rise_gray", "u_core.u_input_fifo.g_double.rise_count[4]", "u_core.u_input_fifo.g_double.rise_gray", "u_core.u_output_fifo.g_single.read_count[5]", "u_core.u_output_fifo.g_single.read_gray", "u_core.u_output_fifo.g_single.write_gray", "u_core.u_spi_target.read_toggle", "u_core.u_spi_target.write_toggle"]
reason = "Gray pointers of the two FIFOs (synthesis shares each pointer's top bit with the binary count), the input overflow toggle and the SPI request toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["pix_out_data"]
modes = ["capture"]
reason = "In capture each domain runs on its own clock, and the chain tails of every domain reach the scan outputs on pix_out_data[7:0], which the tester strobes only in shift, where every flop runs on clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.datapath_hold"]
to = ["u_core.u_clock_reset.u_pix_in_sync.*", "u_core.u_clock_reset.pix_out_reset_catch_n*"]
modes = ["func", "bist"]
reason = "The datapath reset clears the pixel input side's reset synchronizer and the catch flop ahead of the output side's synchronizer. The input side is released on pix_in_clk, and every register that samples one of its values is in the datapath reset as well. The output side's synchronizer is cleared only by rst_n, so the output side's reset asserts and releases on pix_out_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_output_fifo.g_single.g_entry[*].stored", "u_core.u_input_fifo.g_double.lane_fall", "u_core.u_input_fifo.g_double.lane_rise"]
reason = "FIFO words are written before the write pointer moves and read only once the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.reg_address", "u_core.u_spi_target.reg_write_data"]
reason = "The write address and data are held from before the request toggle until the next frame, and the core loads them on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_target.read_holding"]
reason = "Read data is fetched on the synchronized read toggle and held for the dummy byte, about 320 ns, before the SPI clock loads it into the shift register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n resets the SPI frame logic directly, with no synchronizer, since the SPI clock runs only inside a frame; it must be released while spi_cs_n is high and the frame starts on spi_cs_n falling"

# Hand-off views read by chip integration, committed by make handoff's run
[[rebuilt]]
committed = "handoff/langresse.lef"
built = "build/$handoff/langresse.lef"

[[rebuilt]]
committed = "handoff/langresse_*.lib"
built = "build/$handoff/langresse_*.lib"

[[rebuilt]]
committed = "handoff/langresse_*.sdc"
built = "build/$handoff/langresse_*.sdc"
