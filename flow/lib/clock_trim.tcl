# Clock tree cells and branch trim

# The tree's branches are kept on the block as a string property, one list
# per branch: name tree offset_ns {trim cells} driver. The driver is the
# cell whose output leads to the branch's clock pins.

set ::clock_trim_masters {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
# Long-wire drivers keep clkbuf_16. A clkbuf_8 on a 0.46 pF trunk wire
# gave 1.2 ns of slew in run r06's tree.
set ::clock_trim_strong {sky130_fd_sc_hd__clkbuf_16}
set ::clock_trim_tolerance 0.03
# Latest error that an added delay cell may leave, in ns; empty for none
set ::clock_trim_late_limit ""
# Parasitics that clock_trim times on: "placement" estimates them again at
# each call; "present" keeps those loaded, such as an ECO's extracted SPEF.
set ::clock_trim_parasitics placement
# Lead of the register tree over the core tree in shift, in ns
# In func the register tree runs from hclk, whose port path to its mux was
# 0.074 ns slower than tclk's in run r08's routed tree, so hclk's latest
# arrival missed 3.5 ns at ss by 0.036 ns while shift passed. The register
# tree is trimmed this much ahead of the core tree in shift, within the
# 0.1 ns match that the specification allows there.
set ::clock_trim_reg_lead 0.06

proc clock_master {name} {
  return [[ord::get_db] findMaster $name]
}

# Place a cell near a point, out of macros, on a row
proc clock_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set halo [expr {8 * $row_height}]
  if {![info exists ::clock_macro_boxes]} {
    set ::clock_macro_boxes {}
    foreach macro [$block getInsts] {
      if {[[$macro getMaster] isBlock]} {
        set box [$macro getBBox]
        lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y0 [expr {$y0 - $halo}]
    set y1 [expr {$y1 + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set options {}
      foreach move $moves {
        lassign $move distance mx my
        if {$mx > [$core xMin] && $mx < [$core xMax] - 20 * $site_width && $my > [$core yMin] && $my < [$core yMax] - $row_height} {
          lappend options $move
        }
      }
      lassign [lindex [lsort -real -index 0 $options] 0] distance x y
    }
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  if {![info exists ::clock_row_orients]} {
    set ::clock_row_orients [dict create]
    foreach row [$block getRows] {
      dict set ::clock_row_orients [[$row getBBox] yMin] [$row getOrient]
    }
  }
  set y [expr {int($y)}]
  set orient [expr {[dict exists $::clock_row_orients $y] ? [dict get $::clock_row_orients $y] : "R0"}]
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Scripted clock cells and the clock gates
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(port|core|reg)_} [$inst getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc clock_cells_status {status} {
  foreach inst [clock_cells] {
    $inst setPlacementStatus $status
  }
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Add a clock buffer from one net to another
proc clock_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [clock_master $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  clock_place $inst $x $y
  return $inst
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins below a cell, through buffers only
proc clock_leaf_pins {inst} {
  set pins {}
  set queue [list [[clock_output $inst] getNet]]
  set copy [clock_copy $inst]
  if {$copy ne "NULL"} {
    lappend queue [[clock_output $copy] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s)} [$master getName]]} {
        set output [[clock_output [$iterm getInst]] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$master isBlock]} {
        # Time a macro clock pin at its driver's output, a few microns
        # away: its own arrival was not updated after a resize in the
        # flow's two-corner session.
        lappend pins [get_pins [clock_pin_name [$net getFirstOutput]]]
      } else {
        lappend pins [get_pins [clock_pin_name $iterm]]
      }
    }
  }
  return $pins
}

proc clock_mean {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Branch records on the block
proc clock_branches_save {branches} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block gdc_clock_branches]
  if {$property ne "NULL" && $property ne ""} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block gdc_clock_branches $branches
}

proc clock_branches_load {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] gdc_clock_branches]
  if {$property eq "NULL" || $property eq ""} {
    utl::error FLW 911 "clock_trim: the database has no clock branch records"
  }
  return [$property getValue]
}

proc clock_mux_arrival {tree} {
  return [get_property [get_pins u_clkrst/u_${tree}_clock_mux/X] arrival_max_rise]
}

# Arrival of every branch after its mux, in ns
proc clock_branch_means {branches pin_lists} {
  set means {}
  foreach branch $branches pins $pin_lists {
    set tree [lindex $branch 1]
    set mean [clock_mean $pins]
    dict set means [lindex $branch 0] [expr {$mean eq "" ? "" : $mean - [clock_mux_arrival $tree]}]
  }
  return $means
}

# Reference arrival: the level that three quarters of the core tree's
# unscheduled clock pins reach at their fastest. Branches can be slowed
# with little harm, while a late branch stays late, so the reference sits
# above the mean.
proc clock_reference {branches pin_lists means} {
  set levels {}
  set total 0
  foreach branch $branches pins $pin_lists {
    lassign $branch name tree offset
    if {$tree ne "core" || $offset != 0 || [dict get $means $name] eq ""} {
      continue
    }
    lappend levels [list [dict get $means $name] [llength $pins]]
    incr total [llength $pins]
  }
  set count 0
  foreach level [lsort -real -index 0 $levels] {
    incr count [lindex $level 1]
    if {$count >= 0.75 * $total} {
      return [lindex $level 0]
    }
  }
  return [lindex [lindex [lsort -real -index 0 $levels] end] 0]
}

# Estimate the wires of a clock cell's nets again
# A resize or an inserted cell drops the estimated wire of the nets on the
# cell until the next estimate_parasitics, so every branch on the same root
# or gate would look fast.
proc clock_estimate_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

# A driver split in two (clock_split_drivers) keeps its copy in step
proc clock_copy {inst} {
  return [[ord::get_db_block] findInst [$inst getName]_split]
}

proc clock_swap {inst master} {
  $inst swapMaster [clock_master $master]
  clock_estimate_nets $inst
  set copy [clock_copy $inst]
  if {$copy ne "NULL"} {
    $copy swapMaster [clock_master $master]
    clock_estimate_nets $copy
  }
}

# Put a delay cell in front of a branch's first trim cell
proc clock_insert_delay {inst} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set name [$inst getName]_delay
  set index 0
  while {[[ord::get_db_block] findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set delay_net [clock_net ${name}_$index]
  set location [$inst getLocation]
  set cell [odb::dbInst_create [ord::get_db_block] [clock_master sky130_fd_sc_hd__clkdlybuf4s25_2] ${name}_$index]
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delay_net
  $input connect $delay_net
  set copy [clock_copy $inst]
  if {$copy ne "NULL"} {
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $delay_net
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  clock_estimate_nets $cell
  return $cell
}

# Take a delay cell out again
proc clock_remove_delay {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  foreach iterm $loads {
    clock_estimate_nets [$iterm getInst]
  }
}

# Walk one cell through its masters towards the target; return the error
proc clock_walk {inst masters pins mux target error} {
  set index [lsearch $masters [[$inst getMaster] getName]]
  if {$index < 0} {
    set index 0
    clock_swap $inst [lindex $masters 0]
    set error [expr {[clock_mean $pins] - $mux - $target}]
  }
  set best [list [expr {abs($error)}] $index $error]
  set step [expr {$error < 0 ? 1 : -1}]
  while {abs($error) > $::clock_trim_tolerance} {
    incr index $step
    if {$index < 0 || $index >= [llength $masters]} {
      break
    }
    clock_swap $inst [lindex $masters $index]
    set error [expr {[clock_mean $pins] - $mux - $target}]
    if {abs($error) < [lindex $best 0]} {
      set best [list [expr {abs($error)}] $index $error]
    }
    if {($step > 0 && $error >= 0) || ($step < 0 && $error <= 0)} {
      break
    }
  }
  clock_swap $inst [lindex $masters [lindex $best 1]]
  return [lindex $best 2]
}

# Resize each branch's trim cells until its arrival after the mux lands on
# the reference plus its offset. A branch that stays early after resizing
# gets delay cells in front, on the driver's light input side, since a
# weak driver on a long wire would break the slew limits. The trim is
# timed in functional mode.
proc clock_trim {{reference ""}} {
  set block [ord::get_db_block]
  if {$::clock_trim_parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  set branches [clock_branches_load]
  set pin_lists {}
  foreach branch $branches {
    lappend pin_lists [clock_leaf_pins [$block findInst [lindex $branch 4]]]
  }
  # In shift both muxes pass tclk, so the register tree's branches are
  # held to the core tree's arrival from tclk, not from their own mux.
  set_case_analysis 1 [get_ports scan_mode]
  set mux_skew [expr {[clock_mux_arrival core] - [clock_mux_arrival reg]}]
  set_case_analysis 0 [get_ports scan_mode]
  set means [clock_branch_means $branches $pin_lists]
  if {$reference eq ""} {
    set reference [clock_reference $branches $pin_lists $means]
  }
  puts [format "clock_trim: reference %.3f ns after the mux, %d branches; the register tree %+.3f ns for the muxes in shift, %.3f ns lead" \
    $reference [llength $branches] $mux_skew $::clock_trim_reg_lead]
  set misses 0
  set added 0
  set trimmed {}
  foreach branch $branches pins $pin_lists {
    lassign $branch name tree offset cells driver drive
    set masters [expr {$drive eq "strong" ? $::clock_trim_strong : $::clock_trim_masters}]
    set target [expr {$reference + $offset + ($tree eq "reg" ? $mux_skew - $::clock_trim_reg_lead : 0)}]
    set mux [clock_mux_arrival $tree]
    set error [expr {[clock_mean $pins] - $mux - $target}]
    set before $error
    foreach cell_name $cells {
      if {abs($error) <= $::clock_trim_tolerance} {
        break
      }
      set inst [$block findInst $cell_name]
      set error [clock_walk $inst [expr {[string match *_delay_* $cell_name] ? $::clock_trim_masters : $masters}] $pins $mux $target $error]
    }
    while {$error < -0.1 && [llength $cells] && $added < 200} {
      set previous $error
      set delay [clock_insert_delay [$block findInst [lindex $cells 0]]]
      incr added
      set cells [linsert $cells 0 [$delay getName]]
      set error [expr {[clock_mean $pins] - $mux - $target}]
      set error [clock_walk $delay $::clock_trim_masters $pins $mux $target $error]
      set error [clock_walk [$block findInst [lindex $cells 1]] $masters $pins $mux $target $error]

      # Keep the branch early rather than late when no delay cell fits
      set late [expr {$::clock_trim_late_limit ne "" && $error > $::clock_trim_late_limit}]
      if {abs($error) >= abs($previous) || $late} {
        clock_remove_delay $delay
        incr added -1
        set cells [lrange $cells 1 end]
        set inst [$block findInst [lindex $cells 0]]
        set error [expr {[clock_mean $pins] - $mux - $target}]
        set error [clock_walk $inst [expr {[string match *_delay_* [$inst getName]] ? $::clock_trim_masters : $masters}] $pins $mux $target $error]
        break
      }
    }
    set mark [expr {abs($error) <= 0.1 ? "" : " (off)"}]
    if {$mark ne ""} {
      incr misses
    }
    lappend trimmed [lreplace $branch 3 3 $cells]
    puts [format "clock_trim: %-28s %-4s offset %+.2f: %+.3f -> %+.3f ns%s" $name $tree $offset $before $error $mark]
  }
  clock_branches_save $trimmed
  unset_case_analysis [get_ports scan_mode]
  puts "clock_trim: $added delay cells added, $misses branches more than 0.1 ns off their offset"
  return $reference
}

# Scripted nets at the top of the trees: port wires, mux outputs, head
# and root nets
# The long wires out of the trunk drivers and gate leaf buffers keep the
# default rule: at double width and spacing, their 150 wires leaving the
# mux overflowed global routing there in run r06's first tree.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[regexp {^clock_(port_.*|(core|reg)_(head|head_gates_[0-9]+|root_[0-9]+))$} [$net getName]]} {
      lappend nets $net
    }
  }
  foreach tree {core reg} {
    lappend nets [[[$block findInst u_clkrst/u_${tree}_clock_mux] findITerm X] getNet]
  }
  return $nets
}

# Cells from the branch's trunk net down to its driver
proc clock_branch_cells {driver} {
  set cells [list $driver]
  set inst $driver
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
    if {[regexp {^clock_(core|reg)_(head|head_gates_[0-9]+|root_[0-9]+)$} [$net getName]] || [$net getName] in {core_clock reg_clock}} {
      return [list [$net getName] $cells]
    }
    set inst [[$net getFirstOutput] getInst]
    set cells [linsert $cells 0 $inst]
  }
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Latency by segment at the loaded slow corner, both trees and modes
proc clock_latency_table {path} {
  set block [ord::get_db_block]
  set branches [clock_branches_load]
  set lines {}
  lappend lines "# Clock latency by segment in ns, late rise arrivals at the slow corner with the flow's derates,"
  lappend lines "# parasitics estimated from placement. Written by flow/lib/clock_trim.tcl (clock_latency_table)."
  foreach mode {func shift} {
    set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_mode]
    foreach tree {core reg} {
      set port [expr {$mode eq "shift" ? "tclk" : ($tree eq "core" ? "clk_core" : "hclk")}]
      set mux u_clkrst/u_${tree}_clock_mux
      set mux_in [clock_arrival $mux/[expr {$mode eq "func" ? "A0" : "A1"}]]
      set mux_out [clock_arrival $mux/X]
      set head_out [clock_arrival clock_${tree}_head/X]
      set root_out [clock_arrival clock_${tree}_root_0/X]
      lappend lines ""
      lappend lines "$mode mode, $tree tree, from port $port"
      lappend lines [format "  %-44s %7.3f" "port, port buffer and wire to the mux" $mux_in]
      lappend lines [format "  %-44s %7.3f" "mux" [expr {$mux_out - $mux_in}]]
      lappend lines [format "  %-44s %7.3f" "head buffer" [expr {$head_out - $mux_out}]]
      lappend lines [format "  %-44s %7.3f" "root buffer (the first)" [expr {$root_out - $head_out}]]
      set groups [dict create]
      foreach branch $branches {
        lassign $branch name branch_tree offset trim driver
        if {$branch_tree ne $tree} {
          continue
        }
        lassign [clock_branch_cells [$block findInst $driver]] attach cells
        set head [lindex $cells 0]
        set head_in [clock_arrival "[$head getName]/[expr {[$head findITerm A] ne "NULL" ? "A" : "CLK"}]"]
        set head_out [clock_arrival "[$head getName]/[[[clock_output $head] getMTerm] getName]"]
        set pins [clock_leaf_pins [$block findInst $driver]]
        set sink_mean [clock_mean $pins]
        set kind [expr {[string match *_root_* $attach] ? "root" : "mux"}]
        set key [list $kind [expr {$offset == 0 ? "unscheduled" : "scheduled"}]]
        foreach value [list [llength $pins] [expr {[llength $pins] * ($head_in - $mux_out)}] \
          [expr {[llength $pins] * ($head_out - $head_in)}] [expr {[llength $pins] * ($sink_mean - $head_out)}] \
          [expr {[llength $pins] * $sink_mean}]] field {count trunk head leaf total} {
          dict set groups $key $field [expr {([dict exists $groups $key $field] ? [dict get $groups $key $field] : 0) + $value}]
        }
      }
      dict for {key values} $groups {
        lassign $key kind schedule
        set count [dict get $values count]
        if {$count == 0} {
          continue
        }
        lappend lines "  $schedule branches on the [dict get {root "root buffers" mux "mux output"} $kind], $count clock pins, means:"
        if {$kind eq "root"} {
          lappend lines [format "    %-42s %7.3f" "head and root buffers" [expr {[dict get $values trunk] / $count}]]
          lappend lines [format "    %-42s %7.3f" "trunk driver and its wire" [expr {[dict get $values head] / $count}]]
        } else {
          lappend lines [format "    %-42s %7.3f" "head buffer" [expr {[dict get $values trunk] / $count}]]
          lappend lines [format "    %-42s %7.3f" "clock gate" [expr {[dict get $values head] / $count}]]
        }
        lappend lines [format "    %-42s %7.3f" "leaf buffers, wires and leaf tree" [expr {[dict get $values leaf] / $count}]]
        lappend lines [format "    %-42s %7.3f" "arrival at the clock pins" [expr {[dict get $values total] / $count}]]
      }
    }
    # Registers of both trees under this mode's clocks
    foreach clock [expr {$mode eq "func" ? {clk_core hclk} : {tclk}}] {
      set arrivals {}
      foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend arrivals $arrival
        }
      }
      set arrivals [lsort -real $arrivals]
      set total 0.0
      foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
      }
      lappend lines ""
      lappend lines [format "$mode mode, %s registers: %d, mean %.3f, earliest %.3f, latest %.3f ns" $clock \
        [llength $arrivals] [expr {$total / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
    }
    unset_case_analysis [get_ports scan_mode]
  }
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Take out the root buffer that the kit builder puts at the top of each
# leaf net: the branch driver already stands there and drives the leaf
# tree's first level, and the extra buffer costs 0.45 ns at ss.
proc clock_collapse_roots {} {
  set block [ord::get_db_block]
  set removed 0
  foreach branch [clock_branches_load] {
    set driver [$block findInst [lindex $branch 4]]
    set net [[clock_output $driver] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$buffer getName]]} {
      continue
    }
    set below [[clock_output $buffer] getNet]
    set moved {}
    foreach iterm [$below getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend moved $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $below
    incr removed
  }
  puts "clock_trim: $removed leaf tree root buffers taken out"
}

# Trim again on the current parasitics, after global route or in an ECO
# The reference is then the present mean of the core tree's unscheduled
# clock pins, so that every branch returns to its offset from it. The
# caller legalises and reroutes the resized and added cells.
proc clock_retrim {} {
  set block [ord::get_db_block]
  set branches [clock_branches_load]
  set pin_lists {}
  foreach branch $branches {
    lappend pin_lists [clock_leaf_pins [$block findInst [lindex $branch 4]]]
  }
  set_case_analysis 0 [get_ports scan_mode]
  set means [clock_branch_means $branches $pin_lists]
  unset_case_analysis [get_ports scan_mode]
  set total 0.0
  set count 0
  foreach branch $branches pins $pin_lists {
    lassign $branch name tree offset
    if {$tree eq "core" && $offset == 0 && [dict get $means $name] ne ""} {
      set total [expr {$total + [dict get $means $name] * [llength $pins]}]
      incr count [llength $pins]
    }
  }
  set reference [expr {$total / $count}]
  clock_trim $reference
  return [clock_trim $reference]
}

# Largest estimated slew at the input pins of a net's loads, in ns
proc clock_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [get_pins [clock_pin_name $iterm]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Mean location of a net's loads
proc clock_load_center {net} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [clock_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}] $count]
}

# Split a branch driver's loads between the driver and a copy of it where
# the driver, left at the trunk ring or the gate, drives them all over a
# long wire. Run r07 had 0.90 ns of slew at ss at the 16 leaf buffers of
# one such branch (limit 0.75), where placement parasitics gave 0.66 ns.
# The copy, named after the driver with _split, stands beside it on the
# same input net and takes the half of the loads on one side of their
# median, so that each drives a shorter, lighter net and the branch gets
# no extra level. The trim treats the pair as one cell. The caller has
# estimated the parasitics; limit is in ns.
proc clock_split_drivers {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach branch [clock_branches_load] {
    set driver [$block findInst [lindex $branch 4]]
    set net [[clock_output $driver] getNet]
    set slew [clock_load_slew $net]
    if {$slew <= $limit || [$block findInst [$driver getName]_split] ne "NULL"} {
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [clock_xy $iterm] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $loads] < 4} {
      continue
    }
    # Split across the longer side of the loads' box
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $index $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$driver getName]_split
    set input [[$driver findITerm A] getNet]
    # A gate feeds its copies through a copy of its own: a gate with
    # four leaf buffers and three copies took 0.13 ns more at ss, which
    # made its branches the latest of the tree.
    set source [[$input getFirstOutput] getInst]
    if {[string match *sdlclkp* [[$source getMaster] getName]]} {
      set input [clock_gate_copy $source]
    }
    set below [clock_net $name]
    lassign [$driver getLocation] x y
    set copy [clock_buffer [[$driver getMaster] getName] $name $input $below $x $y]
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $below
    }
    incr added
    puts [format "clock_trim: %s drives %d loads at %.3f ns of slew; %s takes %d of them" \
      [$driver getName] [llength $loads] $slew $name [llength $moved]]
  }
  puts "clock_trim: $added branch drivers split in two"
  return $added
}

# The copy of a clock gate that feeds the split copies of its leaf
# buffers, made once per gate; returns its output net
proc clock_gate_copy {gate} {
  set block [ord::get_db_block]
  set name [$gate getName]_split
  set copy [$block findInst $name]
  if {$copy eq "NULL"} {
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect [clock_net $name]
    clock_place $copy {*}[$gate getLocation]
    puts "clock_trim: gate [$gate getName] gets the copy $name for its split leaf buffers"
  }
  return [[$copy findITerm GCLK] getNet]
}

# Move each leaf buffer of the builder whose clock pins see more slew than
# the limit to the centre of those pins. The builder places a leaf buffer
# at its tree's branch point, which for a few scattered registers can lie
# 400 um from some of them: run r07 had 200 ps of clock-pin slew at tt
# (limit 150 ps) on such a net. The caller has estimated the parasitics.
proc clock_center_leaves {limit} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]
          && [regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set slew [clock_load_slew $net]
    if {$slew <= $limit} {
      continue
    }
    lassign [clock_load_center $net] x y count
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) < 20000} {
      continue
    }
    clock_place $inst $x $y
    # The builder's dummy loads on the net go with the buffer
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
        clock_place [$iterm getInst] $x $y
      }
    }
    incr moved
    puts [format "clock_trim: leaf buffer %s, %d clock pins at %.3f ns of slew, moved %.0f um to their centre" \
      [$inst getName] $count $slew [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]]
  }
  puts "clock_trim: $moved leaf buffers moved to the centre of their clock pins"
  return $moved
}

# Take out gate copies that the trim left without loads: a delay cell put
# in front of a split leaf buffer takes its copy along.
proc clock_drop_idle_gates {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach inst [$block getInsts] {
    if {![string match *_split [$inst getName]] || ![string match *sdlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "clock_trim: $dropped gate copies without loads taken out"
}
