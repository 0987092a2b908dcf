# gdc settings from clock trees to GDS

# Clock trees
# clock_trunk.tcl buffers the clock ports and builds the trunk and leaf
# buffers below the muxes, then adds -clk_nets with the leaf nets to
# CTS_ARGS, so that the kit builder builds only the leaf level. clock.tcl
# trims the branches to the skew plan (GDC_SKEW_PLAN, by default
# constraints/skew_plan.csv) and puts double width and spacing on the
# trunk after timing repair, since the kit builder's own rule is off.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL = $(GDC_ROOT)/flow/gdc/clock_trunk.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global route
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(GDC_ROOT)/flow/gdc/global_route_pre.tcl
# The flow's repair estimates wires with the platform's layer values, which
# give about 8% less capacitance and 16% less resistance than the
# extraction rules that sign-off uses. Run r05 left 1,809 pins over the
# 0.75 ns slew limit at sign-off that the flow saw as repaired.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# Antenna repair
# The flow's own repair at global route has no ratio margin, so it is
# replaced by global_route_post.tcl. After detailed route each repair costs
# another full route, so that loop stops after two.
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(GDC_ROOT)/flow/gdc/global_route_post.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Detailed route
# The router runs its full iteration count.
