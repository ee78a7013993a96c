include = "signoff/langresse.limits.toml"
design = "design.json"

[files]
synth = "build/langresse/synth/1_synth.v"
odb = "build/langresse/final/6_final.odb"
gds = "build/langresse/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
