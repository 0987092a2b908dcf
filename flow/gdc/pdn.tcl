# gdc power grid

# Supplies
source $::env(GDC_ROOT)/flow/gdc/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met1 rails, met4 vertical and met5 horizontal straps; the met5 straps
# end at the die edge, where the chip grid meets the block.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings
# Each SRAM's vccd1 and vssd1 ring runs upright on met4 at its sides; the
# core's met5 straps cross it. No SRAM is turned, or the ring would run
# beside the straps and lose its vias.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
