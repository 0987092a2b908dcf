# Scan flop swap
# Every flop becomes its scan twin here, before the core is filled;
# the chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
puts "scan_replace: [llength [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdf*} *]] scan flops"
