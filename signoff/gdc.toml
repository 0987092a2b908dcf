include = "signoff/gdc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gdc/results/1_synth.v"
odb = "build/gdc/results/6_final.odb"
gds = "build/gdc/results/6_final.gds"

# Modes: functional and scan shift, each holding scan_mode and scan_en by case analysis
[[mode]]
name = "func"
sdc = ["constraints/gdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdc_shift.sdc"]

# Kit SRAMs, by name
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# SRAM address and mask pins carry a 0.04 ns slew limit that no kit cell meets
[[timing.macro_pin]]
name = ["u_hist*/u_macro/addr*", "u_hist*/u_macro/wmask*", "u_taps/u_macro/addr*", "u_taps/u_macro/wmask*", "u_kstate/u_macro/addr*", "u_kstate/u_macro/wmask*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, below any kit driver; held to the SDC's max transition instead"

# hresetn is the bus reset, on the north edge with the AHB port: the same
# 9 ns budget on hclk, so that recovery and removal of the hclk domain are timed
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]

# Scan ports stand in the RTL; chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"
