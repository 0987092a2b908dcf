# Clock branch arrivals

foreach name {BRANCHES_ODB BRANCHES_SPEF BRANCHES_SDC BRANCHES_LIBS GDC_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "report_clock_branches: $name is not set"
    exit 1
  }
}
foreach path [list $::env(BRANCHES_ODB) $::env(BRANCHES_SPEF) $::env(BRANCHES_SDC) {*}$::env(BRANCHES_LIBS)] {
  if {![file exists $path]} {
    puts "report_clock_branches: $path not found"
    exit 1
  }
}

# Load the database with its extraction
read_db $::env(BRANCHES_ODB)
foreach library $::env(BRANCHES_LIBS) {
  read_liberty $library
}
read_sdc $::env(BRANCHES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BRANCHES_SPEF)
# Build the timing graph before arrivals are read as properties, which
# crash on a graph that no search has built.
report_worst_slack -max > /dev/null
source $::env(GDC_ROOT)/flow/lib/clock_trim.tcl

# Time each branch of the tree script
set block [ord::get_db_block]
set rows {}
set total 0.0
set count 0
foreach branch [clock_branches_load] {
  lassign $branch name tree offset cells driver
  set pins [clock_leaf_pins [$block findInst $driver]]
  set mean [clock_mean $pins]
  if {$mean eq ""} {
    puts "report_clock_branches: branch $name has no timed clock pin"
    exit 1
  }
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  if {$tree eq "core" && $offset == 0} {
    set total [expr {$total + $mean * [llength $pins]}]
    incr count [llength $pins]
  }
  lappend rows [list $name $tree $offset [llength $pins] $mean $latest $cells]
}

# Print them, latest last
set reference [expr {$total / $count}]
puts [format "report_clock_branches: core tree's unscheduled clock pins, mean %.3f ns" $reference]
puts [format "%-44s %-4s %6s %5s %7s %7s %7s  %s" branch tree offset pins mean from latest cells]
foreach row [lsort -real -index 5 $rows] {
  lassign $row name tree offset pins mean latest cells
  puts [format "%-44s %-4s %+6.2f %5d %7.3f %+7.3f %7.3f  %s" $name $tree $offset $pins $mean \
    [expr {$mean - $reference}] $latest $cells]
}
