# Timing view or clock latency of one mode at one corner

foreach name {VIEWS_ODB VIEWS_MODE VIEWS_CORNER VIEWS_LIBS VIEWS_SPEF VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_timing_view: $name is not set"
    exit 1
  }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set liberty [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : ""}]
set latency [expr {[info exists ::env(VIEWS_LATENCY)] ? $::env(VIEWS_LATENCY) : ""}]
if {($liberty eq "") == ($latency eq "")} {
  puts "write_timing_view: set exactly one of VIEWS_LIBERTY and VIEWS_LATENCY"
  exit 1
}
if {$liberty ne "" && (![info exists ::env(VIEWS_MODEL_SDC)] || $::env(VIEWS_MODEL_SDC) eq "")} {
  puts "write_timing_view: VIEWS_LIBERTY needs VIEWS_MODEL_SDC"
  exit 1
}

# Check the inputs
# VIEWS_SPEF placement takes the placement estimate instead of a SPEF, to
# try the views on a database without wires.
set spef $::env(VIEWS_SPEF)
set inputs [list $::env(VIEWS_ODB) $::env(VIEWS_SDC) {*}$::env(VIEWS_LIBS)]
if {$spef ne "placement"} {
  lappend inputs $spef
} elseif {![info exists ::env(PLATFORM_DIR)]} {
  puts "write_timing_view: the placement estimate needs PLATFORM_DIR"
  exit 1
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "write_timing_view: input $file is missing or empty"
    exit 1
  }
}
puts "write_timing_view: $mode mode, $corner"

# One corner per session
# With several corners loaded, the model of the fast corner gets the slow
# corner's clock-to-output, which hides hold misses at the top.
read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
if {$spef eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1

# Measure the mean clock arrival at the registers
# The sign-off constraints are read whole, port drivers included, so that
# the arrival is the one that sign-off's port budgets count from.
if {$latency ne ""} {
  read_sdc $::env(VIEWS_SDC)
  set out [open $latency.partial w]
  puts $out "# Mean clock arrival at the registers in ns, written by flow/lib/write_timing_view.tcl"
  puts $out "mode $mode"
  puts $out "corner $corner"
  puts $out "database $::env(VIEWS_ODB)"
  puts $out "parasitics $spef"
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set arrival [mean_clock_arrival $name]
    puts $out [format "clock %s %.3f" $name $arrival]
    puts [format "write_timing_view: %s mean arrival %.3f ns" $name $arrival]
  }
  close $out
  file rename -force $latency.partial $latency
  exit 0
}

# Read the constraints without the port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# so the model is written from a copy of the mode's SDC without it. The
# tool sets port delays, loads and derates aside by itself.
set source [open $::env(VIEWS_SDC)]
set kept {}
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $source
set model_sdc $::env(VIEWS_MODEL_SDC)
set out [open $model_sdc w]
puts $out "# Written by flow/lib/write_timing_view.tcl from $::env(VIEWS_SDC), without set_driving_cell"
puts $out [join $kept "\n"]
close $out
puts "write_timing_view: $dropped set_driving_cell lines left out of $model_sdc"
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the model
set start [clock seconds]
write_timing_model -library_name gdc_${mode}_$corner -cell_name gdc $liberty.partial
set source [open $liberty.partial]
set model [read $source]
close $source
# Close the area attribute, which the writer leaves without a semicolon
regsub -line {^(\s*area : [0-9.]+)\s*$} $model {\1;} model
set out [open $liberty w]
puts $out "/* gdc timing model, $mode mode, $corner."
puts $out "   Written by flow/lib/write_timing_view.tcl from [file tail $::env(VIEWS_ODB)] with"
puts $out "   parasitics from [expr {$spef eq "placement" ? "the placement estimate" : [file tail $spef]}]. The SRAM arcs inside it rest on the"
puts $out "   SRAMs' typical Liberty (TT, 1.8 V, 25 C) at every corner. */"
puts -nonewline $out $model
close $out
file delete $liberty.partial
puts "write_timing_view: wrote $liberty in [expr {[clock seconds] - $start}] s"
