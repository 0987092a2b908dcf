# gdc ECO on the routed database

set report_dir $::env(GDC_REPORTS)/eco
file mkdir $report_dir

# Load the routed database at both corners
read_db $::env(ECO_INPUT_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
# The platform's cells that the flow never uses. Without them, run r08's
# first ECO sized four buffers up to probec_p_8, a probe cell with shapes
# on every layer, and detailed routing then stopped in its guide
# processing (an assertion in GuideProcessor::genGuides).
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  puts "eco: DONT_USE_CELLS is not set"
  exit 1
}
set_dont_use $::env(DONT_USE_CELLS)
puts "eco: [llength $::env(DONT_USE_CELLS)] cells not to be used"

set ::clock_tree_built 1
read_sdc $::env(GDC_SDC_FILE)
# The lockup latch only passes scan data from the register tree to the
# core tree; with scan_en low its path is never used.
set_false_path -from [get_clocks hclk] -through [get_pins scan_lockup_*/Q] -to [get_clocks clk_core]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract each corner with the kit's rules, as sign-off does
# The platform's rules file gives nets about 8% less capacitance and 16%
# less resistance, so r05's flow saw 954 slew misses where sign-off saw 1,809.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_corners {tag} {
  global rules_dir report_dir
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $report_dir/${tag}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/${tag}_$corner.spef
  }
}

# Summarise timing and electrical misses
proc eco_summary {label} {
  global report_dir
  set file [open $report_dir/summary.txt a]
  foreach corner {slow fast} {
    set line [format "%-6s %-5s setup %8.3f ns  hold %8.3f ns  tns %9.3f ns" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
      [total_negative_slack -corner $corner -max]]
    puts $file $line
    puts "eco: $line"
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set line [format "%-6s slew violations %d, capacitance violations %d" $label $slew $cap]
  puts $file $line
  puts "eco: $line"
  close $file
}

file delete $report_dir/summary.txt
extract_corners before
eco_summary before
report_check_types -max_slew -max_capacitance -violators > $report_dir/before_electrical.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $report_dir/before_setup_slow.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/before_hold_fast.rpt

# Snapshot every instance and every net's pins, to find what the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair on the extracted parasitics
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if {[file exists $::env(GDC_ROOT)/flow/lib/clock_trim.tcl]} {
  source $::env(GDC_ROOT)/flow/lib/clock_trim.tcl
}

# Legalise only the new and resized cells
# Unchanged cells are locked, so that the placement stays as routed.
set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moved
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: $moved new or resized cells legalised"

# Nets whose pins were added, removed, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# Route every signal net again
# The router cannot read back some wires that it wrote itself: its jogs
# at the SRAM pins and some met1 patches stop it with DRT-1010
# (non-orthogonal wire), on nets that the repair never touched, as r06's
# first ECO showed. So the ECO tears up every signal wire and routes the
# repaired netlist again, from a fresh global route with the flow's layer
# adjustments.
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr torn
  }
}
puts "eco: $torn nets torn up, [dict size $touched] of them with changed pins"

set_routing_layers -signal met1-met4
source $::env(GDC_ROOT)/flow/gdc/global_route_pre.tcl
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose
# Antennas are repaired on the global route first, as in the flow's
# global route stage. Repaired only after detailed routing, r08's first
# ECO met 447 antenna nets there, and the second round of repair moved
# every cell and stopped on congestion (GRT-0232).
repair_antennas -iterations 5 -ratio_margin 30
check_placement
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
# The router reports one round of repair only on a detailed route
# (GRT-0121), so each round is one iteration.
for {set round 0} {$round < 2 && [repair_antennas -ratio_margin 30 -iterations 1]} {incr round} {
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/antennas.rpt

# Fill and reconnect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on fresh parasitics
extract_corners after
eco_summary after
report_check_types -max_slew -max_capacitance -violators > $report_dir/after_electrical.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $report_dir/after_setup_slow.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/after_hold_fast.rpt

write_db $::env(ECO_OUTPUT_ODB)
write_sdc $::env(ECO_OUTPUT_SDC)
puts [exec cat $report_dir/summary.txt]
