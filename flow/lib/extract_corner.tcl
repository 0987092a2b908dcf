# Parasitics of one corner

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_RULES VIEWS_TECH_LEF VIEWS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract_corner: $name is not set"
    exit 1
  }
}
foreach name {VIEWS_ODB VIEWS_RULES VIEWS_TECH_LEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "extract_corner: $name $::env($name) is missing or empty"
    exit 1
  }
}
puts "extract_corner: $::env(VIEWS_CORNER) from $::env(VIEWS_RULES)"
read_db $::env(VIEWS_ODB)

# Check that the signal nets are routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "extract_corner: no signal net of $::env(VIEWS_ODB) has a routed wire"
  exit 1
}
puts "extract_corner: $routed routed signal nets"

# Take cut resistances from the kit's nominal technology LEF
# The extraction rules give no via resistance, and the platform's technology
# LEF has its own (via3 0.38 ohm where the kit has 3.41), so the kit's values
# replace them, as in sign-off's extraction.
set tech [ord::get_db_tech]
set lef [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cuts 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
      puts "extract_corner: $layer $ohms ohm a cut"
      incr cuts
    }
  } elseif {[regexp {^\s*END\s+} $line]} {
    set layer ""
  }
}
close $lef
if {$cuts < 5} {
  puts "extract_corner: only $cuts cut resistances in $::env(VIEWS_TECH_LEF)"
  exit 1
}

# Extract and write
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF).partial
file rename -force $::env(VIEWS_SPEF).partial $::env(VIEWS_SPEF)
puts "extract_corner: wrote $::env(VIEWS_SPEF)"
