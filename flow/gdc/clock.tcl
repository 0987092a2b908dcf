# gdc clock trees after the leaf build

source $::env(GDC_ROOT)/flow/lib/clock_trim.tcl

# Trim the branches to the skew plan on placement parasitics
clock_cells_status PLACED
clock_collapse_roots
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Electrical repair of the tree on placement parasitics, ahead of the trim
# Limits at ss: 0.75 ns of slew at any pin and 150 ps at the clock pins at
# tt, which is about 0.24 ns at ss. Run r07's routed slews were up to 1.36
# times the placement estimate on the long branch nets, hence 0.5 ns. Its
# one clock-pin miss was on a leaf net 400 um long, 1.43 times its
# estimate of 0.22 ns; every shorter leaf net passed, hence 0.18 ns.
clock_split_drivers 0.5
clock_center_leaves 0.18
estimate_parasitics -placement
set reference [clock_trim]
clock_trim $reference
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Trim once more on the legalised delay cells
clock_trim $reference
clock_drop_idle_gates
detailed_placement
estimate_parasitics -placement

# Latency by segment
set reports $::env(REPORTS_DIR)
if {[info exists ::env(GDC_REPORTS)] && $::env(GDC_REPORTS) ne ""} {
  set reports $::env(GDC_REPORTS)
}
# A failed table must not stop the stage; its error stands in the log.
if {[catch {clock_latency_table $reports/4_clock_latency.txt} message]} {
  utl::warn FLW 915 "clock.tcl: no latency table: $message"
}

# Repair setup and hold against port budgets from the built trees
# The SDC is read once only here: a second read would replace input
# delays that carry a reference pin, which OpenSTA does not survive.
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC_FILE)

# The lockup latch only passes scan data from the register tree to the
# core tree; with scan_en low its path is never used. The constraints
# file can't name it, because synthesis sees no latch.
set_false_path -from [get_clocks hclk] -through [get_pins scan_lockup_*/Q] -to [get_clocks clk_core]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Route the trunk at double width and spacing
# The leaf trees keep the default rule.
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
set trunk_count 0
foreach net [clock_trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_count
}
puts "clock.tcl: clock_trunk rule on $trunk_count nets"

# Give the nets names apart from their drivers
source $::env(GDC_ROOT)/flow/lib/unique_net_names.tcl
