# Limits of the calibrator block gdc, from its requirements
# (Jabugo-GDC: block implementation specification).
# Corners are the kit's defaults: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95.
kind = "block"
kit = "sky130hd"
cells = 78000                    # ceiling: twice the planned 39,000 placed instances

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "met4"               # signals on met1 to met4
top_supply_layer = "met5"        # the grid uses met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0 }   # 10 mW per SRAM

# Clocks. Setup uncertainty 0.4 ns on clk_core, 0.6 ns on hclk; hold 0.05 ns on all.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333               # 75 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0                 # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0                 # 25 MHz, scan shift only

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode.
[[timing.port]]
name = ["adc_*"]                 # west: samples in
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["pilot_*"]               # west: pilot out
modes = ["func"]
output_ns = [0.0, 4.7]
load_ff = 10.0

[[timing.port]]
name = ["trk_*"]                 # east: corrected samples to the tracking channels
modes = ["func"]
output_ns = [0.0, 6.7]
load_ff = 20.0

[[timing.port]]
name = ["ahb_*", "irq_*"]        # north: register port and interrupt
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 10.0

# Scan shift: the tester's 9 ns on every timed port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Throughput: four complex samples per clk_core cycle, no stall.
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Outline at RTL freeze: 48% starting utilization of the synthesised cells
# (676,255 um2) and the six SRAMs (1,613,405 um2) gives a 4.770 mm2 core
# and a 2,415.92 x 2,012.80 um die.
[[goal]]
figure = "die_area_um2"
max = 4863000
