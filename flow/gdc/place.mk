# gdc placement hooks

# Clock muxes and scan chains
export POST_GLOBAL_PLACE_TCL = $(GDC_ROOT)/flow/gdc/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(GDC_ROOT)/flow/gdc/detail_place_pre.tcl
