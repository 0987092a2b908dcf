# Placement padding and local ties

# Tie cell padding
# conb_1 abutting some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Pad the sine and cosine tables and the correlators
# Run r05 left most of its detailed-route violations in these cells, which
# global placement packs at its full density; one site on each side leaves
# room for pin access.
set padded_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "*u_sin_table/*" $name] || [string match "*u_cos_table/*" $name] ||
      [string match "*.u_corr/*" $name]} {
    dpl::set_padding_inst $inst 1 1
    lappend padded_insts $inst
  }
}
puts "placement_padding: one site each side on [llength $padded_insts] table and correlator cells"

source $::env(GDC_ROOT)/flow/lib/sram_ties.tcl
