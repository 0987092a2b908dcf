# Abstract and power-aware netlist

foreach name {VIEWS_ODB VIEWS_ABSTRACT VIEWS_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_abstract: $name is not set"
    exit 1
  }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Check that met5 carries the supply straps alone
# The LEF turns every met5 shape into a supply pin or obstruction, which
# holds only while no signal wire and no macro uses met5.
set met5 [[ord::get_db_tech] findLayer met5]
set decoder [odb::dbWireDecoder]
set signal_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] eq $met5} {
      incr signal_wires
      break
    }
  }
}
if {$signal_wires > 0} {
  puts "write_abstract: $signal_wires signal nets are routed on met5"
  exit 1
}
puts "write_abstract: no signal net on met5"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
puts "write_abstract: wrote $::env(VIEWS_ABSTRACT)"

# Write the netlist with supply connections
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST).partial
file rename -force $::env(VIEWS_NETLIST).partial $::env(VIEWS_NETLIST)
puts "write_abstract: wrote $::env(VIEWS_NETLIST)"
