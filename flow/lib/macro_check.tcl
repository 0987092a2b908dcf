# Macro check
# The floorplan places every SRAM; the macro placer must find none loose.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} {
    utl::error FLW 903 "macro_check: [$inst getName] is not placed by the floorplan"
  }
}
