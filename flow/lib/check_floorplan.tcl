# Floorplan and scan check

set misses {}
set open_items {}
proc miss {text} {
  lappend ::misses $text
  puts "FLOORPLAN CHECK FAIL: $text"
}
proc progress {text} {
  puts "check_floorplan: $text"
}

# Database under check
if {![info exists ::env(FLOORPLAN_CHECK_ODB)] || ![file readable $::env(FLOORPLAN_CHECK_ODB)]} {
  puts "FLOORPLAN CHECK FAIL: no readable database in FLOORPLAN_CHECK_ODB"
  exit 1
}
progress "reading $::env(FLOORPLAN_CHECK_ODB)"
read_db $::env(FLOORPLAN_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the SRAMs by master type, keyed by their wrapper instance
set macros [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    dict set macros [lindex [split [$inst getName] "/"] 0] $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

# Planned orientations
# The history banks face the core with port 1, u_taps and u_kstate with
# port 0.
set planned_orient [dict create u_hist0 MX u_hist1 MX u_hist2 R0 u_hist3 R0 u_taps MX u_kstate R0]

# Fault injection
# FLOORPLAN_CHECK_FAULT=flip mirrors u_kstate about X, =lockup bypasses
# the lockup latches, and =tails and =balance (below) rearrange the chains,
# in memory only, so that the check can be shown to fail. The database file
# is never written.
set fault [expr {[info exists ::env(FLOORPLAN_CHECK_FAULT)] ? $::env(FLOORPLAN_CHECK_FAULT) : ""}]
if {$fault eq "flip"} {
  if {[dict exists $macros u_kstate]} {
    set kstate [dict get $macros u_kstate]
    set status [$kstate getPlacementStatus]
    set flipped [expr {[$kstate getOrient] eq "MX" ? "R0" : "MX"}]
    $kstate setPlacementStatus PLACED
    $kstate setOrient $flipped
    $kstate setPlacementStatus $status
    progress "fault injected: u_kstate turned to $flipped in memory"
  }
} elseif {$fault eq "lockup"} {
  # Bypass the lockup latches, again in memory only
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__dlx* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm D] getNet]
      set output [[$inst findITerm Q] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      progress "fault injected: lockup latch [$inst getName] bypassed in memory"
    }
  }
} elseif {$fault ni {"" tails balance}} {
  miss "unknown FLOORPLAN_CHECK_FAULT '$fault'"
}

# Core and die
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_area [expr {$core_width * ($core_y1 - $core_y0)}]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
progress [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width [expr {$core_y1 - $core_y0}] $die_width $die_height]

# Synthesised standard-cell area
# From 1_synth.odb when SYNTH_ODB is set, else from the figures that
# core_area.tcl wrote into core_area.mk when it sized the core.
set synth_cell_area ""
if {[info exists ::env(SYNTH_ODB)] && [file readable $::env(SYNTH_ODB)]} {
  progress "reading $::env(SYNTH_ODB)"
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(SYNTH_ODB)
  set synth_block [[$synth_db getChip] getBlock]
  set synth_dbu [expr {double([$synth_block getDbUnitsPerMicron])}]
  set synth_cell_area 0.0
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      set synth_cell_area [expr {$synth_cell_area + [$master getWidth] * [$master getHeight] / $synth_dbu / $synth_dbu}]
    }
  }
  odb::dbDatabase_destroy $synth_db
} elseif {[info exists ::env(CORE_AREA_MK)] && [file readable $::env(CORE_AREA_MK)]} {
  set file [open $::env(CORE_AREA_MK)]
  regexp {cell area ([0-9.]+) um2} [read $file] -> synth_cell_area
  close $file
}

# Utilization by the plan
set target_utilization 48.0
if {$synth_cell_area eq ""} {
  miss "no synthesised cell area: set SYNTH_ODB or CORE_AREA_MK"
  set utilization 0.0
} else {
  set utilization [expr {100.0 * ($synth_cell_area + $macro_area) / $core_area}]
  if {abs($utilization - $target_utilization) > 0.5} {
    miss [format "utilization %.2f%%, not %.1f%% within 0.5 points" $utilization $target_utilization]
  }
}
progress [format "utilization %.2f%% (synthesised cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [expr {$synth_cell_area eq "" ? 0.0 : $synth_cell_area}] $macro_area $core_area]

# Placed utilization, for information
set placed_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr tap_count
    continue
  }
  if {$type ne "BLOCK" && [$inst isPlaced]} {
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
progress [format "placed utilization %.2f%% (placed cells %.0f um2, %d taps left out)" \
  $placed_utilization $placed_area $tap_count]

# Die aspect
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / 1.2 - 1.0) > 0.01} {
  miss [format "die aspect %.3f:1, not 1.2:1 within 1%%" $aspect]
}
progress [format "die aspect %.3f:1" $aspect]

# Macro rows
# floorplan.tcl puts each macro's core-facing edge on the global router's
# 6.9 um gcell grid, moving it away from the core edge only, so that snap
# never eats into the 25 um edge channel but can widen it by up to one
# gcell. It rounds x to the nearest 0.46 um site, so a macro can sit up to
# 0.23 um inside 25 um of the west or east edge. Rows are found by that band.
set edge_channel 25.0
set edge_allowance 0.23
set row_snap 6.9
set macro_channel 40.0
set taps_row_width 2200.0
set tolerance [expr {1.0 / $dbu}]

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set north_row {u_hist0 u_hist1 u_kstate}
set south_row {u_hist2 u_hist3}
set taps_in_row [expr {$core_width >= $taps_row_width}]
if {$taps_in_row} {
  lappend south_row u_taps
}
set names [concat $north_row $south_row]
if {!$taps_in_row} {
  lappend names u_taps
}
if {[dict size $macros] != 6} {
  miss "[dict size $macros] macros, not 6"
}

set band_limit [expr {$edge_channel + $row_snap + $tolerance}]
foreach name $names {
  if {![dict exists $macros $name]} {
    miss "no macro under $name"
    continue
  }
  set inst [dict get $macros $name]
  set orient [$inst getOrient]
  lassign [macro_box $inst] x0 y0 x1 y1
  set west [expr {$x0 - $core_x0}]
  set east [expr {$core_x1 - $x1}]
  set south [expr {$y0 - $core_y0}]
  set north [expr {$core_y1 - $y1}]
  progress [format "%-8s %-4s (%.2f %.2f) (%.2f %.2f), edge gaps W %.2f E %.2f S %.2f N %.2f um" \
    $name $orient $x0 $y0 $x1 $y1 $west $east $south $north]

  # Orientation and row
  set want [dict get $planned_orient $name]
  if {$name in $north_row} {
    set core_face $y0
    if {$north > $band_limit} {
      miss [format "%s is %.2f um below the north core edge, outside the north row" $name $north]
    }
  } elseif {$name in $south_row} {
    set core_face $y1
    if {$south > $band_limit} {
      miss [format "%s is %.2f um above the south core edge, outside the south row" $name $south]
    }
  } else {
    set core_face $y1
    if {$east > $edge_channel + $edge_allowance + $tolerance || $north < 2.0 * $edge_channel || $south < 2.0 * $edge_channel} {
      miss "$name is not at the east end of the middle band"
    }
  }

  # Core-facing edge on the gcell grid
  # An edge inside a gcell row took that row's vertical capacity from the
  # pins along it, and global routing overflowed there.
  set off_grid [expr {$core_face - round($core_face / $row_snap) * $row_snap}]
  if {abs($off_grid) > $tolerance} {
    miss [format "%s core-facing edge at %.2f um, %.2f um off the %.1f um gcell grid" $name $core_face $off_grid $row_snap]
  }
  if {$orient in {R90 R270 MXR90 MYR90}} {
    miss "$name is turned 90 degrees ($orient)"
  } elseif {$orient ne $want} {
    miss "$name orientation $orient, not $want"
  }

  # Inside the core, clear of every edge
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    miss "$name is not inside the core"
  }
  set nearest [expr {min($west, $east, $south, $north)}]
  if {$nearest < $edge_channel - $edge_allowance - $tolerance} {
    miss [format "%s is %.2f um from the core edge, under %.2f um" $name $nearest [expr {$edge_channel - $edge_allowance}]]
  }
}

# Inner channels and their blockages
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
progress "[llength $soft_boxes] soft placement blockages"
foreach row [list $north_row $south_row] {
  foreach west_name [lrange $row 0 end-1] east_name [lrange $row 1 end] {
    if {![dict exists $macros $west_name] || ![dict exists $macros $east_name]} {
      continue
    }
    lassign [macro_box [dict get $macros $west_name]] wx0 wy0 wx1 wy1
    lassign [macro_box [dict get $macros $east_name]] ex0 ey0 ex1 ey1
    set channel [expr {$ex0 - $wx1}]
    progress [format "channel %s to %s %.2f um" $west_name $east_name $channel]
    if {$channel < $macro_channel - $tolerance} {
      miss [format "channel %s to %s is %.2f um, under %.0f um" $west_name $east_name $channel $macro_channel]
    }

    # The pin window between u_hist1 and u_kstate is not a channel
    if {$channel > 2.0 * $macro_channel} {
      continue
    }
    set covered 0
    foreach box $soft_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $wx1 + $tolerance && $bx1 >= $ex0 - $tolerance \
          && $by1 > max($wy0, $ey0) && $by0 < min($wy1, $ey1)} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "no soft placement blockage in the channel $west_name to $east_name"
    }
  }
}

# Pin sides and layers
set side_rules {
  west {adc_* pilot_out clk_core}
  east {trk_*}
  north {ahb_* hclk hresetn irq_epoch tclk scan_*}
}
set lowest_level [[$tech findLayer met2] getRoutingLevel]
set highest_level [[$tech findLayer met4] getRoutingLevel]
set pin_count 0
set side_counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  if {$want eq ""} {
    miss "port $name has no planned side"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] == 0} {
    miss "port $name is not placed"
    continue
  }
  incr pin_count
  foreach box $boxes {
    set layer [$box getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < $lowest_level || $level > $highest_level} {
      miss "port $name on [$layer getName], outside met2 to met4"
    }
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$want ni $sides} {
      miss "port $name on the [expr {[llength $sides] ? [join $sides /] : {interior}}] edge, not $want"
    } else {
      dict incr side_counts $want
    }
  }
}
progress "$pin_count signal pins: [dict get $side_counts west] west, [dict get $side_counts east] east, [dict get $side_counts north] north on their planned side"

# Routing layers
set max_level 0
catch {set max_level [$block getMaxRoutingLayer]}
if {$max_level > 0} {
  set max_layer [[$tech findRoutingLayer $max_level] getName]
  if {$max_level > $highest_level} {
    miss "max routing layer $max_layer, above met4"
  }
  progress "max routing layer setting $max_layer"
} else {
  progress "max routing layer setting not readable"
}
set wired_nets 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set too_high 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
      set too_high 1
    }
  }
  incr high_nets $too_high
}
if {$wired_nets == 0} {
  set wire_text "no wires yet"
} else {
  set wire_text "$wired_nets routed signal nets, $high_nets above met4"
  if {$high_nets > 0} {
    miss "$high_nets signal nets wired above met4"
  }
}
progress $wire_text

# Scan flops
# scan_replace.tcl swaps every flop for its scan twin and leaves none out.
# Both sdf* and sedf* (scan flop with enable) are scan flops; clock-gate
# latches (sdlclkp) are not flops.
set flop_count 0
set scan_count 0
set enable_scan_count 0
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__s?e?df} $master_name]} {
    continue
  }
  incr flop_count
  if {[regexp {^sky130_fd_sc_hd__sdf} $master_name]} {
    incr scan_count
    lappend scan_flops $inst
  } elseif {[regexp {^sky130_fd_sc_hd__sedf} $master_name]} {
    incr enable_scan_count
    lappend scan_flops $inst
  } else {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
set all_scan [expr {$scan_count + $enable_scan_count}]
progress "$all_scan scan flops of $flop_count flops ($scan_count sdf*, $enable_scan_count sedf*)"
if {[llength $plain_flops] > 0} {
  miss "[llength $plain_flops] flops are not scan flops, first: [join [lrange $plain_flops 0 4] {, }]"
}

# Scan chains
# Loads of a net, followed through buffers and lockup latches
proc scan_loads {net} {
  set scan_pins {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [regexp {^sky130_fd_sc_hd__se?df} $master_name]} {
        lappend scan_pins $iterm
      } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|dl[xr])} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $scan_pins $ports]
}

# Clock mux behind a clock pin, through the tree's buffers and gates
# Results are kept per clock net, since finding the driver of a net of
# thousands of clock pins for each flop took minutes.
set clock_sources [dict create]
proc clock_source {net} {
  if {![dict exists $::clock_sources $net]} {
    dict set ::clock_sources $net [clock_source_walk $net]
  }
  return [dict get $::clock_sources $net]
}
proc clock_source_walk {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match *_clock_mux [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return unknown
}

# Whether a lockup latch drives a scan input, through buffers
proc behind_latch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sky130_fd_sc_hd__dlx* $master_name]} {
      return 1
    }
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} $master_name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Tail rules
# Each chain must end, at its own scan_out, on a core-tree flop within 300 um
# of that pin which is no crossing register, synchroniser stage, reset copy
# or member of a scheduled group, so that scan_out is launched by clk_core
# in func and meets the north port budget.
set tail_reach 300.0
set repository [file normalize [file join [file dirname [info script]] .. ..]]

# Read the crossing registers from the sign-off configuration
set crossing_file [file join $repository signoff gdc.toml]
set crossings {}
if {[catch {open $crossing_file} file]} {
  miss "no crossing registers: cannot read $crossing_file"
} else {
  set table ""
  set text ""
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$text eq "" && [regexp {^\[\[?([^]]+)\]\]?$} $line -> table]} {
      continue
    }
    if {$table ne "crossing" || ($text eq "" && ![regexp {^(from|to)\s*=} $line])} {
      continue
    }
    append text " $line"
    if {[regexp {\]\s*(#.*)?$} $line]} {
      foreach {match name} [regexp -all -inline {"([^"]*)"} $text] {
        lappend crossings [string map {. /} $name]
      }
      set text ""
    }
  }
  close $file
  if {[llength $crossings] == 0} {
    miss "no crossing registers in $crossing_file"
  }
}

# Split a CSV line, keeping commas inside quotes
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  return [lappend fields $field]
}

# Match a schedule pattern, with * as its only wildcard
# Brackets in names stay literal, which string match would not allow.
proc glob_regexp {pattern} {
  set parts {}
  foreach part [split $pattern *] {
    lappend parts [regsub -all {[][\\.^$+?(){}|]} $part {\\&}]
  }
  return "^[join $parts .*]\$"
}

# Read the scheduled groups: the skew plan, or the written schedule until the plan exists
set schedule_file [file join $repository constraints skew_plan.csv]
if {![file exists $schedule_file]} {
  set schedule_file [file join $repository constraints skew_schedule.csv]
}
set scheduled {}
if {[catch {open $schedule_file} file]} {
  miss "no scheduled groups: cannot read $schedule_file"
} else {
  set rows [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#.*)?$}]
  close $file
  set header [csv_fields [lindex $rows 0]]
  set name_column [lsearch -exact $header name]
  set pattern_column [lsearch -regexp $header {^pattern(_or_pin|s)?$}]
  if {$name_column < 0 || $pattern_column < 0} {
    miss "[file tail $schedule_file]: no name and pattern columns in its header"
  } else {
    foreach row [lrange $rows 1 end] {
      set fields [csv_fields $row]
      if {[llength $fields] < [llength $header]} {
        miss "[file tail $schedule_file]: unparsed row '$row'"
        continue
      }
      foreach pattern [regexp -all -inline {\S+} [lindex $fields $pattern_column]] {
        lappend scheduled [list [lindex $fields $name_column] [glob_regexp $pattern]]
      }
    }
  }
  if {[llength $scheduled] == 0} {
    miss "no scheduled groups read from $schedule_file"
  }
}
progress "tail rules: [llength $crossings] crossing registers, [llength $scheduled] scheduled patterns from [file tail $schedule_file]"

# Rule helpers on a flop's name
proc register_name {name} {
  return [string map {. /} [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] ""]]
}
proc crossing_or_synchroniser {name} {
  set register [register_name $name]
  set base [regsub {(\[[0-9]+\])+$} $register ""]
  return [expr {[string match u_clkrst/* $register] || [regexp {(^|/)u_\w+_sync/} $register] \
    || $register in $::crossings || $base in $::crossings}]
}
proc scheduled_group {name} {
  set name [string map {\\ ""} $name]
  foreach entry $::scheduled {
    if {[regexp [lindex $entry 1] $name]} {
      return [lindex $entry 0]
    }
  }
  return ""
}

# Whether a flop captures data launched on the register tree
# The data and enable inputs are traced back through logic to the flops that
# launch them. A cone too large to trace counts as one that does.
proc captures_register_tree {inst} {
  set pending {}
  foreach pin {D DE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 5000} {
      return 1
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      continue
    }
    set master [$source getMaster]
    if {[regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]} {
      if {[clock_source [[$source findITerm CLK] getNet]] eq "u_clkrst/u_reg_clock_mux"} {
        return 1
      }
      continue
    }
    if {[$master getType] eq "BLOCK" || [string match *sdlclkp* [$master getName]]} {
      continue
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
  return 0
}
proc centre {box} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc port_centre {name} {
  return [centre [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]]
}

# Fault injection: misplaced tails
# FLOORPLAN_CHECK_FAULT=tails moves flops between chains in memory only: a
# register-tree crossing or synchroniser flop to the end of chain 1, the
# scheduled flop farthest from scan_out[2] to the end of chain 2, another
# register-tree flop into chain 3 after its first flop, the core-tree
# flop nearest scan_out[4] that captures from the register tree to the end
# of chain 4, and the first flop of chain 1 to the head of chain 0.
proc scan_successors {inst} {
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SCD" && [regexp {^sky130_fd_sc_hd__se?df} $master_name]) \
        || ($pin eq "D" && [string match sky130_fd_sc_hd__dlx* $master_name])} {
      lappend next $iterm
    }
  }
  return $next
}
proc take_out {inst} {
  set input [[$inst findITerm SCD] getNet]
  foreach iterm [scan_successors $inst] {
    $iterm disconnect
    $iterm connect $input
  }
}
proc move_after {inst net} {
  set scan_input [$inst findITerm SCD]
  $scan_input disconnect
  $scan_input connect $net
}
if {$fault eq "tails"} {
  set crossing_flop NULL
  set register_flop NULL
  set scheduled_flop NULL
  set farthest -1.0
  lassign [port_centre "scan_out\[2\]"] pin_x pin_y
  foreach inst $scan_flops {
    if {[llength [scan_successors $inst]] != 1} {
      continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq "u_clkrst/u_reg_clock_mux"} {
      if {[crossing_or_synchroniser [$inst getName]]} {
        if {$crossing_flop eq "NULL"} {
          set crossing_flop $inst
        }
      } elseif {$register_flop eq "NULL"} {
        set register_flop $inst
      }
    } elseif {[scheduled_group [$inst getName]] ne ""} {
      lassign [centre [$inst getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $farthest} {
        set scheduled_flop $inst
        set farthest $distance
      }
    }
  }
  lassign [port_centre "scan_out\[4\]"] pin_x pin_y
  set nearest {}
  foreach inst $scan_flops {
    if {[llength [scan_successors $inst]] == 1 && ![crossing_or_synchroniser [$inst getName]]
        && [clock_source [[$inst findITerm CLK] getNet]] eq "u_clkrst/u_core_clock_mux"} {
      lassign [centre [$inst getBBox]] x y
      lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
  }
  set capture_flop NULL
  foreach entry [lsort -real -index 0 $nearest] {
    if {[captures_register_tree [lindex $entry 1]]} {
      set capture_flop [lindex $entry 1]
      break
    }
  }
  set chain3_first [[lindex [lindex [scan_loads [[$block findBTerm "scan_in\[3\]"] getNet]] 0] 0] getInst]
  if {"NULL" in [list $crossing_flop $register_flop $scheduled_flop $capture_flop]} {
    miss "fault 'tails' found no flop to move"
  } else {
    foreach {inst chain} [list $crossing_flop 1 $scheduled_flop 2 $capture_flop 4] {
      foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set port_input [[$iterm getInst] findITerm A]
        }
      }
      set tail_net [$port_input getNet]
      take_out $inst
      move_after $inst $tail_net
      $port_input disconnect
      $port_input connect [[$inst findITerm Q] getNet]
      progress "fault injected: [$inst getName] moved to the end of chain $chain in memory"
    }
    set next [scan_successors $chain3_first]
    take_out $register_flop
    move_after $register_flop [[$chain3_first findITerm Q] getNet]
    foreach iterm $next {
      $iterm disconnect
      $iterm connect [[$register_flop findITerm Q] getNet]
    }
    progress "fault injected: [$register_flop getName] moved into chain 3 after [$chain3_first getName] in memory"

    set head_pin [lindex [lindex [scan_loads [[$block findBTerm "scan_in\[0\]"] getNet]] 0] 0]
    set core_head [[lindex [lindex [scan_loads [[$block findBTerm "scan_in\[1\]"] getNet]] 0] 0] getInst]
    if {[clock_source [[$core_head findITerm CLK] getNet]] ne "u_clkrst/u_core_clock_mux"} {
      miss "fault 'tails' found no core-tree flop at the head of chain 1"
    } else {
      take_out $core_head
      move_after $core_head [$head_pin getNet]
      $head_pin disconnect
      $head_pin connect [[$core_head findITerm Q] getNet]
      progress "fault injected: [$core_head getName] moved to the head of chain 0 in memory"
    }
  }
}

# Fault injection: unbalanced chains
# FLOORPLAN_CHECK_FAULT=balance moves a quarter of chain 1 into chain 2,
# after chain 2's first flop, in memory only.
proc chain_flops {index} {
  set flops {}
  set pins [lindex [scan_loads [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]] 0]
  while {[llength $pins] == 1 && [llength $flops] < 100000} {
    set inst [[lindex $pins 0] getInst]
    lappend flops $inst
    set pins [lindex [scan_loads [[$inst findITerm Q] getNet]] 0]
  }
  return $flops
}
if {$fault eq "balance"} {
  set donor [chain_flops 1]
  set receiver [chain_flops 2]
  set count [expr {[llength $donor] / 4}]
  if {[llength $donor] < 8 || [llength $receiver] < 2} {
    miss "fault 'balance' found chains 1 and 2 too short to move flops"
  } else {
    set first [lindex $donor 1]
    set last [lindex $donor $count]
    set after [lindex $receiver 0]
    foreach iterm [scan_successors $last] {
      $iterm disconnect
      $iterm connect [[$first findITerm SCD] getNet]
    }
    foreach iterm [scan_successors $after] {
      $iterm disconnect
      $iterm connect [[$last findITerm Q] getNet]
    }
    move_after $first [[$after findITerm Q] getNet]
    progress "fault injected: $count flops of chain 1 moved into chain 2 after [$after getName] in memory"
  }
}

set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    lappend scan_inputs $bterm
  } elseif {[string match {scan_out*} [$bterm getName]]} {
    lappend scan_outputs $bterm
  }
}
set connected_scan_pins 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match *__conb* [[[$iterm getInst] getMaster] getName]]} {
        incr connected_scan_pins
        break
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      incr connected_scan_pins
    }
  }
}
set driven_inputs 0
foreach bterm $scan_inputs {
  if {[llength [lindex [scan_loads [$bterm getNet]] 0]] > 0} {
    incr driven_inputs
  }
}
if {$connected_scan_pins == 0 && $driven_inputs == 0} {
  miss "chains not stitched: no scan_in reaches a scan flop and no SCD pin is driven"
} else {
  # Walk each chain from its scan_in
  set lengths {}
  set on_chain 0
  set tree_changes 0
  foreach bterm $scan_inputs {
    set name [$bterm getName]
    lassign [scan_loads [$bterm getNet]] pins ports
    set length 0
    set changes 0
    set latches 0
    set register_count 0
    set first_source ""
    set end_port ""
    set previous_source ""
    set last_inst NULL
    set visited [dict create]
    while {1} {
      if {[llength $pins] > 1} {
        miss "chain from $name fans out to [llength $pins] scan inputs after $length flops"
        break
      }
      if {[llength $pins] == 0} {
        set end_port [lindex [lsearch -all -inline -glob $ports {scan_out*}] 0]
        if {$end_port eq ""} {
          miss "chain from $name ends after $length flops at no scan_out"
        }
        break
      }
      set inst [[lindex $pins 0] getInst]
      if {[dict exists $visited [$inst getName]]} {
        miss "chain from $name loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      set source [clock_source [[$inst findITerm CLK] getNet]]
      if {$length == 0} {
        set first_source $source
      }
      if {$source ne "u_clkrst/u_core_clock_mux"} {
        incr register_count
      }
      set latched [behind_latch [$inst findITerm SCD]]
      incr latches $latched
      if {$length > 0 && $source ne $previous_source && !$latched} {
        miss "chain from $name changes from $previous_source to $source at [$inst getName] without a lockup latch"
      }
      if {$length > 0 && $source ne $previous_source} {
        incr tree_changes
        incr changes
      }
      set previous_source $source
      set last_inst $inst
      incr length
      set pins {}
      set ports {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [scan_loads [$output getNet]] next_pins next_ports
          lappend pins {*}$next_pins
          lappend ports {*}$next_ports
        }
      }
    }
    if {$last_inst ne "NULL" && [string match *stage1_reg* [$last_inst getName]]} {
      miss "chain from $name ends on a synchroniser's first stage, [$last_inst getName]"
    }
    if {$changes > 1} {
      miss "chain from $name changes clock tree $changes times"
    }

    # Keep the register tree at the head of chain 0
    if {$name eq "scan_in\[0\]"} {
      if {$first_source ne "" && $first_source ne "u_clkrst/u_reg_clock_mux"} {
        miss "chain from $name starts on a flop clocked from $first_source, not on the register tree"
      }
      if {$latches != 1} {
        miss "chain from $name passes $latches lockup latches, not 1"
      }
    } else {
      if {$register_count > 0} {
        miss "chain from $name holds $register_count flops off the core tree, outside chain 0"
      }
      if {$latches > 0} {
        miss "chain from $name passes $latches lockup latches, not 0"
      }
    }

    # Check the tail
    if {$last_inst ne "NULL" && $end_port ne ""} {
      set tail [$last_inst getName]
      set want_port [string map {scan_in scan_out} $name]
      if {$end_port ne $want_port} {
        miss "chain from $name ends at $end_port, not $want_port"
      }
      if {$previous_source ne "u_clkrst/u_core_clock_mux"} {
        miss "chain from $name ends on $tail, clocked from $previous_source, not on the core tree"
      }
      if {[crossing_or_synchroniser $tail]} {
        miss "chain from $name ends on $tail, a crossing register, synchroniser stage or reset copy"
      } elseif {[captures_register_tree $last_inst]} {
        miss "chain from $name ends on $tail, which captures data launched on the register tree"
      }
      set group [scheduled_group $tail]
      if {$group ne ""} {
        miss "chain from $name ends on $tail, in scheduled group $group"
      }
      lassign [centre [$last_inst getBBox]] tail_x tail_y
      lassign [port_centre $end_port] pin_x pin_y
      set reach [expr {abs($tail_x - $pin_x) + abs($tail_y - $pin_y)}]
      if {$reach > $tail_reach} {
        miss [format "chain from %s ends on %s, %.1f um from %s, over %.0f um" $name $tail $reach $end_port $tail_reach]
      }
      progress [format "%s: %d flops, clock tree changes %d, tail %s at (%.2f %.2f) um, %.1f um from %s" \
        $name $length $changes $tail $tail_x $tail_y $reach $end_port]
    }
    lappend lengths $length
    incr on_chain $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set chain_text "[llength $lengths] chains of $shortest to $longest flops, $tree_changes change of clock tree behind a lockup latch"
  progress "$chain_text, $on_chain of $all_scan scan flops on a chain"
  if {[llength $lengths] != 8} {
    miss "[llength $lengths] scan chains, not 8"
  }
  if {$longest > 0 && ($longest - $shortest) > 0.1 * $longest} {
    miss "chain lengths $shortest to $longest differ by more than 10%"
  }
  if {$on_chain != $all_scan} {
    miss "$on_chain of $all_scan scan flops on a chain"
  }
}

# Verdict
if {[llength $misses] > 0} {
  progress "[llength $misses] misses"
  exit 1
}
set open_text [expr {[llength $open_items] ? "; open: [join $open_items {, }]" : ""}]
puts [format "FLOORPLAN CHECK PASS: utilization %.2f%% (placed %.2f%%), die aspect %.3f:1, 6 macros placed, %d pins on their sides, %s, %s, %d of %d flops scan%s" \
  $utilization $placed_utilization $aspect $pin_count \
  [expr {$max_level > 0 ? "max routing layer $max_layer" : "max routing layer unread"}] \
  $wire_text $all_scan $flop_count $open_text]
exit 0
