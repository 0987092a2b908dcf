# gdc scan shift mode

# Mode
# scan_mode = 1 selects tclk at both clock muxes, deselects every SRAM and
# hands the core reset to hresetn.
set_case_analysis 1 [get_ports scan_mode]
# scan_en = 1 opens every clock gate and puts every scan flop on its
# scan input.
set_case_analysis 1 [get_ports scan_en]

# Clocks
create_clock -name tclk -period 40.0 [get_ports tclk]
set_clock_uncertainty -setup 0.4 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trk_iq[*] trk_valid}]

# Slew limit
# The SRAM Liberty limits address and mask pins to 0.04 ns, which no kit
# cell meets. OpenSTA takes a max transition on ports, clocks and the
# design only, so those pins are held to this design-wide 0.75 ns instead.
set_max_transition 0.75 [current_design]

# Port budgets
# Every port but tclk and the two case-analysis ports has the tester's
# 9 ns against tclk, clk_core and hclk included: scan_mode = 1 leaves them
# no path.
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival tclk]
set test_inputs [get_ports {clk_core hclk hresetn scan_in[*] adc_iq[*] adc_valid ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$test_outside -max 9.0 $test_inputs
set_input_delay {*}$test_outside -min 0.0 $test_inputs
set_output_delay {*}$test_outside -max 9.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0 [all_outputs]
