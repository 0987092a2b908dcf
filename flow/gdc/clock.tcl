# gdc clock tree, after the kit's tree
# Port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
