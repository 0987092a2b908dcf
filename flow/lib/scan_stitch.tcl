# Scan chain stitching

# Every chain ends on a chosen core-tree flop near its scan_out pin, so that
# scan_out is launched by clk_core in func over a short wire. Chain 0 takes
# the register-tree flops first and changes tree once, behind a lockup latch
# on the launching flop's clock; chains 1 to 7 hold core-tree flops only.
set chain_count 8
set ring_width 40.0
set tail_reach 300.0
set lockup_master sky130_fd_sc_hd__dlxtn_1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the root net of a flop's clock through clock gates and buffers
set ::scan_core_root [[[$block findInst u_clkrst/u_core_clock_mux] findITerm X] getNet]
set ::scan_reg_root [[[$block findInst u_clkrst/u_reg_clock_mux] findITerm X] getNet]
set ::scan_roots [dict create]
proc clock_root {net} {
  if {![dict exists $::scan_roots $net]} {
    dict set ::scan_roots $net [clock_root_walk $net]
  }
  return [dict get $::scan_roots $net]
}
proc clock_root_walk {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $::scan_core_root || $net eq $::scan_reg_root} {
      return $net
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 901 "scan_stitch: clock net [$net getName] reaches no clock mux"
}

# Read the crossing registers from the sign-off configuration
proc crossing_registers {path} {
  set file [open $path]
  set names {}
  set table ""
  set text ""
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$text eq "" && [regexp {^\[\[?([^]]+)\]\]?$} $line -> table]} {
      continue
    }
    if {$table ne "crossing"} {
      continue
    }
    if {$text eq "" && ![regexp {^(from|to)\s*=} $line]} {
      continue
    }
    append text " $line"
    if {[regexp {\]\s*(#.*)?$} $line]} {
      foreach {match name} [regexp -all -inline {"([^"]*)"} $text] {
        lappend names [string map {. /} $name]
      }
      set text ""
    }
  }
  close $file
  return $names
}
set crossing_file $::env(GDC_ROOT)/signoff/gdc.toml
set ::scan_crossings [crossing_registers $crossing_file]
if {[llength $::scan_crossings] == 0} {
  utl::error FLW 902 "scan_stitch: no crossing registers read from $crossing_file"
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
set schedule_file $::env(GDC_ROOT)/constraints/skew_plan.csv
if {![file exists $schedule_file]} {
  set schedule_file $::env(GDC_ROOT)/constraints/skew_schedule.csv
}
set file [open $schedule_file]
set rows [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#.*)?$}]
close $file
set header [csv_fields [lindex $rows 0]]
set column [lsearch -regexp $header {^pattern(_or_pin|s)?$}]
if {$column < 0} {
  utl::error FLW 903 "scan_stitch: no pattern column in $schedule_file"
}
set ::scan_scheduled {}
foreach row [lrange $rows 1 end] {
  set fields [csv_fields $row]
  if {[llength $fields] < [llength $header]} {
    utl::error FLW 904 "scan_stitch: unparsed row in $schedule_file: $row"
  }
  foreach pattern [regexp -all -inline {\S+} [lindex $fields $column]] {
    lappend ::scan_scheduled [glob_regexp $pattern]
  }
}
puts "scan_stitch: [llength $::scan_crossings] crossing registers from [file tail $crossing_file],\
  [llength $::scan_scheduled] scheduled patterns from [file tail $schedule_file]"

# Whether a core-tree flop may drive scan_out
# Synchroniser stages, crossing registers, the reset copies and scheduled
# groups are left out: a tail must be an ordinary clk_core launch point.
proc tail_allowed {name} {
  set name [string map {\\ ""} $name]
  set register [string map {. /} [regsub {\$_[A-Z0-9_]+_$} $name ""]]
  set base [regsub {(\[[0-9]+\])+$} $register ""]
  if {[string match u_clkrst/* $register] || [regexp {(^|/)u_\w+_sync/} $register]} {
    return 0
  }
  if {$register in $::scan_crossings || $base in $::scan_crossings} {
    return 0
  }
  foreach pattern $::scan_scheduled {
    if {[regexp $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Whether a flop captures data launched on the register tree
# Its data and enable inputs are traced back through logic to the flops
# that launch them, stopping at the SRAMs, which are on clk_core. The
# capture registers of the crossings are named in the constraints, not in
# the sign-off configuration. A cone too large to trace counts as a
# crossing.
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
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $::scan_tree $source]} {
      if {[dict get $::scan_tree $source] eq "register"} {
        return 1
      }
      continue
    }
    if {[[$source getMaster] getType] eq "BLOCK" || [string match *sdlclkp* [[$source getMaster] getName]]} {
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

# Collect the scan flops of each tree
# Take the shift enable after its port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads [$scan_enable getITerms]
if {[llength $enable_loads] == 1 && [string match sky130_fd_sc_hd__*buf* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]
}
set register_flops {}
set core_flops {}
set ::scan_tree [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__sdf* $master] && ![string match sky130_fd_sc_hd__sedf* $master]} {
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] eq $::scan_reg_root} {
    lappend register_flops $inst
    dict set ::scan_tree $inst register
  } else {
    lappend core_flops $inst
    dict set ::scan_tree $inst core
  }
}
set total [expr {[llength $register_flops] + [llength $core_flops]}]
puts "scan_stitch: [llength $register_flops] register-tree and [llength $core_flops] core-tree flops"

# Choose each chain's tail, the allowed core-tree flop nearest its scan_out pin
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set candidates {}
foreach inst $core_flops {
  if {[tail_allowed [$inst getName]]} {
    lappend candidates $inst
  }
}

set tails {}
set origin_x 0
set origin_y 0
set report [open $::env(GDC_REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [box_centre [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]] pin_x pin_y
  incr origin_x $pin_x
  incr origin_y $pin_y
  set nearest {}
  foreach inst $candidates {
    lassign [box_centre [$inst getBBox]] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }
  set best NULL
  foreach entry [lsort -integer -index 0 $nearest] {
    lassign $entry best_distance inst
    if {![captures_register_tree $inst]} {
      set best $inst
      break
    }
    set candidates [lsearch -all -inline -not -exact $candidates $inst]
  }
  if {$best eq "NULL"} {
    utl::error FLW 905 "scan_stitch: no core-tree flop may end chain $chain"
  }
  set candidates [lsearch -all -inline -not -exact $candidates $best]
  lappend tails $best
  set reach [expr {$best_distance / double($dbu)}]
  puts $report [format "chain %d tail %s at (%.2f %.2f) um, %.1f um from scan_out\[%d\]" $chain [$best getName] \
    {*}[lmap value [box_centre [$best getBBox]] {expr {$value / double($dbu)}}] $reach $chain]
  if {$reach > $tail_reach} {
    utl::warn FLW 906 [format "scan_stitch: chain %d tail %s is %.1f um from its scan_out pin, over %.0f um" \
      $chain [$best getName] $reach $tail_reach]
  }
}

# Choose the heads of chains 1 to 7, the core-tree flop nearest each scan_in pin
# scan_in carries the north window's 9 ns input budget, so its wire to the
# chain's first flop must stay short.
set heads [dict create]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lassign [box_centre [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]] pin_x pin_y
  set best NULL
  set best_distance 0
  foreach inst $core_flops {
    if {$inst in $tails || $inst in [dict values $heads]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set heads $chain $best
  puts $report [format "chain %d head %s, %.1f um from scan_in\[%d\]" $chain [$best getName] \
    [expr {$best_distance / double($dbu)}] $chain]
}

# Split the other core-tree flops into sectors around the scan pins
# Each sector is cut into two halves by angle. The chain walks out through
# the first half in rings and back through the second, turning at the end
# of each ring, so that both its head and its tail lie near the north
# window. Run r06 walked each sector inward only, so scan_in[6] crossed the
# die to its chain's first flop and missed its budget by 1.05 ns at ss.
set origin_x [expr {$origin_x / double($chain_count)}]
set origin_y [expr {$origin_y / double($chain_count)}]
set ring_dbu [expr {$ring_width * $dbu}]
set polar {}
foreach inst $core_flops {
  if {$inst in $tails || $inst in [dict values $heads]} {
    continue
  }
  lassign [$inst getLocation] x y
  set angle [expr {atan2($origin_y - $y, $x - $origin_x)}]
  set ring [expr {int(hypot($x - $origin_x, $origin_y - $y) / $ring_dbu)}]
  lappend polar [list $ring $angle $inst]
}
set polar [lsort -real -index 1 $polar]

# Lengths differ by one at most; chain 0 also carries the register tree,
# from its northern band down
set register_order {}
foreach inst $register_flops {
  lassign [$inst getLocation] x y
  set band [expr {int($y / $ring_dbu)}]
  lappend register_order [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set register_order [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $register_order]] {lindex $entry 2}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {$chain == 0} {
    set head $register_order
  } else {
    set head [list [dict get $heads $chain]]
  }
  set count [expr {$length - [llength $head] - 1}]
  if {$count < 0} {
    utl::error FLW 907 "scan_stitch: chain $chain is too short for its [llength $head] register-tree flops"
  }
  set sector [lrange $polar $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $sector] / 2}]
  set outward {}
  foreach entry [lrange $sector 0 [expr {$half - 1}]] {
    lassign $entry ring angle inst
    lappend outward [list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst]
  }
  set inward {}
  foreach entry [lrange $sector $half end] {
    lassign $entry ring angle inst
    lappend inward [list $ring [expr {$ring % 2 ? $angle : -$angle}] $inst]
  }
  set body [concat \
    [lmap entry [lsort -integer -increasing -index 0 [lsort -real -index 1 $outward]] {lindex $entry 2}] \
    [lmap entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $inward]] {lindex $entry 2}]]
  lappend chains [concat $head $body [list [lindex $tails $chain]]]
}
set ordered [concat {*}$chains]

# Buffer the shift enable along the chain order
# A tree of local buffers, 32 flops to a leaf and 16 leaves to a branch,
# keeps the resizer from buffering one net of 9,000 loads itself, which
# took an hour.
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc enable_buffer {master name input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_enable"]
  if {$input ne "NULL"} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[centre_of [lmap iterm $loads {$iterm getInst}]]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm connect $net
  }
  return [$buffer findITerm A]
}
set leaf_inputs {}
for {set first 0} {$first < [llength $ordered]} {incr first 32} {
  set loads [lmap inst [lrange $ordered $first [expr {$first + 31}]] {$inst findITerm SCE}]
  lappend leaf_inputs [enable_buffer sky130_fd_sc_hd__buf_4 "scan_enable_leaf_[expr {$first / 32}]" NULL $loads]
}
for {set first 0} {$first < [llength $leaf_inputs]} {incr first 16} {
  set loads [lrange $leaf_inputs $first [expr {$first + 15}]]
  set branch [enable_buffer sky130_fd_sc_hd__buf_8 "scan_enable_branch_[expr {$first / 16}]" NULL $loads]
  $branch connect $scan_enable
}

# Stitch each chain from its scan_in
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst NULL
  foreach inst $members {
    if {$previous_inst ne "NULL"} {
      set previous_clock [[$previous_inst findITerm CLK] getNet]
      if {[clock_root $previous_clock] ne [clock_root [[$inst findITerm CLK] getNet]]} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$chain"]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
        puts $report "chain $chain lockup after [$previous_inst getName]"
      }
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_inst $inst
  }

  # Drive scan_out from the tail through the port's own buffer
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_iterm $port_net]
  set driver_inst [$driver getInst]
  set buffer_input [$driver_inst findITerm A]
  if {[string match sky130_fd_sc_hd__buf* [[$driver_inst getMaster] getName]]} {
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $port_net
  }
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set used 0
  foreach net $nets {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan_stitch: $total flops in $chain_count chains, $lockups lockup latches"
