# Clock arrivals at register clock pins

# Inputs
foreach name {ARRIVALS_ODB ARRIVALS_SDC ARRIVALS_MODE ARRIVALS_CORNER ARRIVALS_LIBS ARRIVALS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_arrivals: $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(ARRIVALS_SPEF)] ? $::env(ARRIVALS_SPEF) : ""}]

# One corner per session
# With several corners loaded, the arrival properties give the worst over
# all corners, so each corner gets its own session.
puts "clock_arrivals: $::env(ARRIVALS_MODE) mode, $::env(ARRIVALS_CORNER) corner"
read_db $::env(ARRIVALS_ODB)
foreach library $::env(ARRIVALS_LIBS) {
  read_liberty $library
}
read_sdc $::env(ARRIVALS_SDC)

# Parasitics
# Clocks are propagated first: the placement estimate leaves out the
# wires of ideal clock nets, which took 3.7 ns off the core tree's latency.
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  puts "clock_arrivals: reading $spef"
  read_spef $spef
  set parasitics "spef $spef"
  # Every driver with a load must be annotated: a SPEF written before
  # nets were renamed leaves those nets without wires, and their
  # arrivals come out early without an error (run r07's checks lost 268
  # clock nets so). Unconnected outputs have no wires and are left out.
  set report [sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}]
  set missing 0
  set examples {}
  set listed 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> total]} {
      set listed 1
      continue
    }
    if {!$listed || ![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    # Looked up in the database: a pattern search per pin takes minutes
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst [expr {$slash > 0 ? [$block findInst [string range $name 0 [expr {$slash - 1}]]] : "NULL"}]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
      set net [$bterm getNet]
    } else {
      puts "clock_arrivals: unannotated driver $name is not a pin or port"
      exit 1
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      incr missing
      if {[llength $examples] < 3} {
        lappend examples [$net getName]
      }
    }
  }
  if {!$listed} {
    puts "clock_arrivals: no annotation report from report_parasitic_annotation"
    exit 1
  }
  if {$missing} {
    puts "clock_arrivals: $missing nets with loads have no parasitics in $spef, for example [join $examples {, }]"
    exit 1
  }
  puts "clock_arrivals: every net with a load is annotated"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement"
}

# Sinks: register clock pins and the SRAM clock pins
set block [ord::get_db_block]
set pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set pins [get_full_name $pin] [list $pin flop]
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set pins [get_full_name $pin] [list $pin latch]
}
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    foreach port {clk0 clk1} {
      set pin [get_pins -quiet "[$inst getName]/$port"]
      if {[llength $pin] != 1} {
        puts "clock_arrivals: no pin $port on [$inst getName]"
        exit 1
      }
      dict set pins [get_full_name $pin] [list $pin macro]
    }
  } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]} {
    incr flop_count
  }
}

# Dump
# Clock gates are part of the tree, not sinks, and are marked so.
set out [open $::env(ARRIVALS_OUT).partial w]
puts $out "# Clock arrivals in ns, written by scripts/clock_arrivals.tcl"
puts $out "mode $::env(ARRIVALS_MODE)"
puts $out "corner $::env(ARRIVALS_CORNER)"
puts $out "database $::env(ARRIVALS_ODB)"
puts $out "parasitics $parasitics"
puts $out "flop_instances $flop_count"
puts $out "macro_instances $macro_count"
set count 0
dict for {name entry} $pins {
  lassign $entry pin kind
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match *sdlclkp* $master]} {
    set kind gate
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  set clock_text [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value {late early} {
    if {![string is double -strict [set $value]]} {
      set $value -
    }
  }
  puts $out "sink [get_full_name $cell] [get_property $pin lib_pin_name] $kind $master $clock_text $late $early"
  incr count
}
puts $out "end $count"
close $out
file rename -force $::env(ARRIVALS_OUT).partial $::env(ARRIVALS_OUT)
puts "clock_arrivals: $count sinks written to $::env(ARRIVALS_OUT)"
