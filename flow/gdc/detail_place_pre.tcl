# gdc before detailed placement

# Stitch the chains after the resizer's repair_design, which took 66
# minutes on a netlist with stitched chains and 8 without them.
source $::env(GDC_ROOT)/flow/lib/scan_stitch.tcl
source $::env(GDC_ROOT)/flow/lib/placement_padding.tcl

# Legalise with the padding, then take it off the tables
# improve_placement, which runs next, does not keep instance padding, and
# the placement check after it failed on one padded table cell.
detailed_placement
foreach inst $padded_insts {
  dpl::set_padding_inst $inst 0 0
}
