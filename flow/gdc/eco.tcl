# gdc ECO on the routed database, one round a session
#
# ECO_ROUND names the round:
#   trim    the clock branches trimmed again, then electrical and timing repair
#   repair  electrical and timing repair only
#   mend    a repair round again, when the report round finds a miss;
#           a second one is mend2
#   report  the summary and reports of the database, with no change
# Each round reads the parasitics extracted from its input database in
# sessions of their own (ECO_SPEF_SLOW, ECO_SPEF_FAST). Extraction in this
# session would reorder every wire, and the database written after it lost
# the router's min-area patches: r08's ECO so left 1,340 met3 shapes under
# the minimum area that sign-off's routing check and DRC found, while its
# router had reported none.

foreach name {ECO_ROUND ECO_INPUT_ODB ECO_SPEF_SLOW ECO_SPEF_FAST GDC_REPORTS GDC_SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: $name is not set"
    exit 1
  }
}
set round $::env(ECO_ROUND)
if {$round ni {trim repair report} && ![regexp {^mend[0-9]*$} $round]} {
  puts "eco: ECO_ROUND is $round, not trim, repair, mend, mend2 and so on, or report"
  exit 1
}
if {$round ne "report"} {
  foreach name {ECO_OUTPUT_ODB ECO_OUTPUT_SDC ECO_LOG HOLD_SLACK_MARGIN FILL_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "eco: $name is not set"
      exit 1
    }
  }
}
foreach file [list $::env(ECO_INPUT_ODB) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "eco: input $file is missing or empty"
    exit 1
  }
}
set report_dir $::env(GDC_REPORTS)/eco
file mkdir $report_dir
puts "eco: round $round on $::env(ECO_INPUT_ODB)"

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
# The placement estimate comes first, so that a net that the repair makes
# gets an estimated wire; the SPEF then replaces every net's estimate. Read
# without the estimate, the repair sees a new net with no wire at all
# (EST-0027): r08's single round sized five buffers as clkbuf_1 so, and
# they left 27 slew misses at sign-off. With the estimate first,
# repair_design found the same 21 slew and 4 capacitance misses on r08's
# routed database as with the SPEF alone, so the extracted values stand.
# The fillers come out first: taken out after the parasitics are read,
# they leave the repair an inconsistent parasitics state (EST-0104), as
# r09's repair round showed.
remove_fillers
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}
eco_parasitics

# Summarise timing and electrical misses
proc eco_summary {label} {
  global report_dir
  set file [open $report_dir/summary.txt a]
  foreach corner {slow fast} {
    set line [format "%-14s %-5s setup %8.3f ns  hold %8.3f ns  tns %9.3f ns" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
      [total_negative_slack -corner $corner -max]]
    puts $file $line
    puts "eco: $line"
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set line [format "%-14s slew violations %d, capacitance violations %d" $label $slew $cap]
  puts $file $line
  puts "eco: $line"
  close $file
}

proc eco_reports {tag} {
  global report_dir
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${tag}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 -corner slow > $report_dir/${tag}_setup_slow.rpt
  report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/${tag}_hold_fast.rpt
}

if {$round eq "report"} {
  eco_summary "after"
  eco_reports after
  exit 0
}
eco_summary "$round before"
eco_reports ${round}_before

# Snapshot every instance and every net's pins, to find what the round touches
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

# Keep the global routes of untouched nets
# The global router does not hold clock nets to the block's clock layers
# (met3 and met4): a global route of r14's trimmed database put 9,510 um
# of met2 guide on the trees' port, head, root and trunk nets. Each round
# so moved the trunks onto other layers: in r14's repair round 944 um of
# u_kstate's clk1 trunk went from met4 onto met2, and its leaf buffer's
# input slew rose from 0.565 ns (the flow's route) to 0.788 ns, over the
# 0.75 ns limit. Signal nets move the same way: the scan enable net
# net11250, a buf_16 with a sink 700 um away, had 596 um of met3 and
# 399 um of met4 in the flow's route, and 825 um of met1 and 659 um of
# met2 after r15's trim round; after a trial of the repair round its far
# pin read 0.87 ns of slew at ss. Clock nets below the trunks too: in
# r15's repair round u_engine/engine_clk (u_engine's clock gate, whose four
# leaf buffers drive 777 flops) went from 29 to 110 um of met4 with the
# same pins, its four branches came 0.10 to 0.12 ns later than after the
# trim round, and their latest flop reached 3.524 ns from tclk in shift at
# ss, over the 3.5 ns insertion limit. So every net whose pins this round
# leaves as they were is routed again within the guides that it had in
# the input database, and keeps the antenna diodes that served them; only
# the nets that the round touches get the new global route.
set ::eco_clock_nets {^clock_(port|core|reg)_}
proc eco_clock_net {net} {
  if {[regexp $::eco_clock_nets [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]
        || [regexp {^u_clkrst/u_(core|reg)_clock_mux$} [$inst getName]]} {
      return 1
    }
  }
  return 0
}
array set kept_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set kept_guides([$net getName]) $guides
}

# Trim the clock branches on the extracted parasitics
# The tree stage trims them on placement parasitics. On r08's routed
# parasitics two scheduled groups were 0.204 and 0.215 ns off their ss
# column, and hclk's latest func arrival at ss 0.036 ns over 3.5 ns. The
# skew schedule's groups and the register tree are trimmed again here, to
# the mean arrival of the core tree's other branches; those keep their
# cells, since their spread was within the limit and each changed cell
# means another route.
set ::eco_trim_branches {^(hist[0-3]_clk[01]|taps_clk[01]|kstate_clk[01]|eq[0-3]_taps_[0-9]+|hist[0-3]_read_add_write_[0-9]+|table_read_data_[0-9]+|code_reference_[0-9]+)$}
# An unscheduled branch that arrives more than this late on the routed
# parasitics loses the delay cells in front of its driver, or has its
# driver split when it has none, and is trimmed again. On r12's routed
# database a branch behind a tree-stage delay cell (walked up to a
# clkbuf_16) arrived 0.22 ns after the core tree's mean, its 39 flops up
# to 3.543 ns in shift at ss, over the 3.5 ns insertion limit. In shift at
# ss tclk reaches the core tree's mux about 0.1 ns after clk_core, so a
# branch 0.08 ns late already stands within about 25 ps of that limit:
# on r15's trimmed database u_snapshot_gate's branch, +0.112 ns, reached
# 3.476 ns from tclk. u_code's reference bit, a schedule group, is trimmed
# with the others.
set ::eco_late_limit 0.08
# A delay cell added by the trim must not leave its branch more than
# 0.05 ns late; the branch then stays early. A delay cell adds at least
# 0.19 ns at ss, and in r13 one took table_read_data_45 from -0.111 to
# +0.080 ns. After the repair round its u_kstate read-data flops were
# +0.175 ns from the core tree's mean (+0.202 ns the latest, over the
# schedule's 0.2 ns) and 3.503 ns from tclk in shift at ss, over the
# 3.5 ns insertion limit. Early arrivals stay within the schedule's
# tolerance and cost no insertion delay.
set ::eco_trim_late_limit 0.05
# No branch leaves the trim farther from its target than it came: one that
# ends more than this farther off is put back as it was, delay cells,
# masters and driver, and its delay cell is then sized towards the target.
# Taking a late branch's delay cell out can leave it far early, since the
# smallest delay cell that the trim may add again can leave it later than
# the late limit above.
set ::eco_trim_guard 0.01

# Error of each branch from its target after its mux, as clock_trim
# measures it: the branch's mean clock-pin arrival, less its mux's arrival,
# the reference and its offset. The register tree is held to the core
# tree's arrival from tclk in shift, less its lead.
proc eco_branch_errors {branches reference} {
  set block [ord::get_db_block]
  set_case_analysis 1 [get_ports scan_mode]
  set mux_skew [expr {[clock_mux_arrival core] - [clock_mux_arrival reg]}]
  set_case_analysis 0 [get_ports scan_mode]
  set errors [dict create]
  foreach branch $branches {
    lassign $branch name tree offset cells driver
    set mean [clock_mean [clock_leaf_pins [$block findInst $driver]]]
    if {$mean eq ""} {
      continue
    }
    set target [expr {$reference + $offset + ($tree eq "reg" ? $mux_skew - $::clock_trim_reg_lead : 0)}]
    dict set errors $name [expr {$mean - [clock_mux_arrival $tree] - $target}]
  }
  unset_case_analysis [get_ports scan_mode]
  return $errors
}

# Put a branch back as it came into the trim: the delay cells in front of
# the cells that it kept come off, the kept cells get their masters back,
# a driver split in this round loses its copy, and the delay cells taken
# out go back in with their masters. Returns the branch record.
proc eco_restore_branch {branch saved_cells saved_masters removed split} {
  set block [ord::get_db_block]
  lassign $branch name tree offset cells driver
  set kept {}
  foreach cell $saved_cells {
    if {$cell ni $removed} {
      lappend kept $cell
    }
  }
  while {[llength $cells] > [llength $kept]} {
    clock_remove_delay [$block findInst [lindex $cells 0]]
    set cells [lrange $cells 1 end]
  }
  if {$split} {
    set copy [$block findInst ${driver}_split]
    set output [[clock_output $copy] getNet]
    set driver_net [[clock_output [$block findInst $driver]] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $driver_net
      }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $output
  }
  foreach cell $saved_cells master $saved_masters {
    if {$cell in $kept && [[[$block findInst $cell] getMaster] getName] ne $master} {
      clock_swap [$block findInst $cell] $master
    }
  }
  foreach cell [lreverse $saved_cells] master [lreverse $saved_masters] {
    if {$cell ni $removed} {
      continue
    }
    set delay [clock_insert_delay [$block findInst [lindex $cells 0]]]
    clock_swap $delay $master
    set cells [linsert $cells 0 [$delay getName]]
  }
  return [lreplace $branch 3 3 $cells]
}

proc eco_trim {} {
  set block [ord::get_db_block]
  set branches [clock_branches_load]
  set chosen {}
  set others {}
  set total 0.0
  set count 0
  set_case_analysis 0 [get_ports scan_mode]
  foreach branch $branches {
    lassign $branch name tree offset
    if {$tree eq "reg" || [regexp $::eco_trim_branches $name]} {
      lappend chosen $branch
      continue
    }
    set pins [clock_leaf_pins [$block findInst [lindex $branch 4]]]
    set mean [clock_mean $pins]
    if {$tree eq "core" && $mean ne ""} {
      set total [expr {$total + ($mean - [clock_mux_arrival core]) * [llength $pins]}]
      incr count [llength $pins]
      lappend others [list $branch [expr {$mean - [clock_mux_arrival core]}]]
    }
  }
  if {$count == 0 || [llength $chosen] == 0} {
    puts "eco: no clock branches to trim or to trim to"
    exit 1
  }
  set reference [expr {$total / $count}]
  unset_case_analysis [get_ports scan_mode]

  # Late unscheduled branches: one with delay cells in front of its driver
  # loses them; one without has its driver split in two, which halves the
  # load on its long wire (clock_split_drivers).
  set late_delay {}
  set late_split {}
  foreach item $others {
    lassign $item branch arrival
    lassign $branch name tree offset cells
    if {$offset != 0 || $arrival - $reference <= $::eco_late_limit} {
      continue
    }
    if {[string match *_delay_* [lindex $cells 0]]} {
      lappend late_delay $name
    } else {
      lappend late_split $name
    }
    lappend chosen $branch
    puts [format "eco: %s arrives %+.3f ns from the reference" $name [expr {$arrival - $reference}]]
  }

  # What the guard needs to put a branch back
  set before [eco_branch_errors $chosen $reference]
  set saved [dict create]
  foreach branch $chosen {
    set cells [lindex $branch 3]
    dict set saved [lindex $branch 0] [list $cells [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]]
  }

  set removed [dict create]
  set ready {}
  foreach branch $chosen {
    lassign $branch name tree offset cells
    set gone {}
    if {$name in $late_delay} {
      while {[string match *_delay_* [lindex $cells 0]]} {
        clock_remove_delay [$block findInst [lindex $cells 0]]
        lappend gone [lindex $cells 0]
        set cells [lrange $cells 1 end]
      }
      puts "eco: $name: [llength $gone] delay cells taken out in front of it"
    }
    dict set removed $name $gone
    lappend ready [lreplace $branch 3 3 $cells]
  }
  set split {}
  if {[llength $late_split]} {
    set candidates {}
    foreach branch $ready {
      lassign $branch name tree offset cells driver
      if {$name in $late_split} {
        if {[$block findInst ${driver}_split] ne "NULL"} {
          puts "eco: $name: no change left, its driver $driver is split already"
        } else {
          lappend candidates $branch
        }
      }
    }
    if {[llength $candidates]} {
      # clock_split_drivers splits the drivers of the saved branches
      clock_branches_save $candidates
      clock_split_drivers 0.0
      foreach branch $candidates {
        lassign $branch name tree offset cells driver
        if {[$block findInst ${driver}_split] ne "NULL"} {
          lappend split $name
        } else {
          puts "eco: $name: no change left, its driver $driver drives fewer than four loads"
        }
      }
    }
  }
  puts [format "eco: %d of %d clock branches trimmed to %.3f ns after the mux" [llength $ready] [llength $branches] $reference]
  # clock_trim saves the branches that it was given, so the others are put back after it
  clock_branches_save $ready
  clock_trim $reference
  clock_trim $reference

  # The guard, on the parasitics of the changed nets
  eco_parasitics
  set trimmed [clock_branches_load]
  set after [eco_branch_errors $trimmed $reference]
  set restored {}
  set result {}
  foreach branch $trimmed {
    set name [lindex $branch 0]
    if {[dict exists $before $name] && [dict exists $after $name]
        && abs([dict get $after $name]) > abs([dict get $before $name]) + $::eco_trim_guard} {
      lassign [dict get $saved $name] saved_cells saved_masters
      set branch [eco_restore_branch $branch $saved_cells $saved_masters [dict get $removed $name] [expr {$name in $split}]]
      lappend restored $name
    }
    lappend result $branch
  }
  if {[llength $restored]} {
    clock_drop_idle_gates
    eco_parasitics
    # A restored delay cell is sized towards the target; the walk keeps
    # the best size that it tries, the restored one included.
    set again [eco_branch_errors $result $reference]
    set_case_analysis 0 [get_ports scan_mode]
    foreach branch $result {
      lassign $branch name tree offset cells driver
      if {$name ni $restored || $tree ne "core" || ![string match *_delay_* [lindex $cells 0]] || ![dict exists $again $name]} {
        continue
      }
      clock_walk [$block findInst [lindex $cells 0]] $::clock_trim_masters [clock_leaf_pins [$block findInst $driver]] \
        [clock_mux_arrival core] [expr {$reference + $offset}] [dict get $again $name]
    }
    unset_case_analysis [get_ports scan_mode]
    eco_parasitics
  }
  set final [eco_branch_errors $result $reference]
  foreach branch $result {
    set name [lindex $branch 0]
    set note [expr {$name in $restored ? " (put back as it came)" : ($name in $split ? " (driver split)" : "")}]
    set values {}
    foreach errors [list $before $final] {
      if {[dict exists $errors $name]} {
        lappend values [format %+.3f [dict get $errors $name]]
      } else {
        lappend values unmeasured
      }
    }
    puts [format "eco: trim guard %-42s %s -> %s ns%s" $name {*}$values $note]
  }
  puts "eco: [llength $restored] branches put back as they came, [llength $split] branch drivers split"

  set done {}
  foreach branch $result {
    dict set done [lindex $branch 0] $branch
  }
  clock_branches_save [lmap branch $branches {
    expr {[dict exists $done [lindex $branch 0]] ? [dict get $done [lindex $branch 0]] : $branch}
  }]
}

if {$round eq "trim"} {
  source $::env(GDC_ROOT)/flow/lib/clock_trim.tcl
  set ::clock_trim_parasitics present
  set ::clock_trim_late_limit $::eco_trim_late_limit
  # A resized clock cell keeps its wires and so its extracted parasitics,
  # which the placement estimate in clock_estimate_nets would replace.
  proc clock_estimate_nets {inst} {}
  eco_trim
  # A delay cell's new net bears the cell's name, which yosys refuses in
  # sign-off's netlist (r09's first sign-off: "Cannot add cell"), as the
  # tree stage's own nets are renamed after its trim.
  source $::env(GDC_ROOT)/flow/lib/unique_net_names.tcl
  # The trim's new delay cells leave the repair an inconsistent parasitics
  # state (EST-0104), so both are read again: the estimate for the new
  # nets, the SPEF for the rest.
  eco_parasitics
}

# Buffer the SRAM pins within a margin of their limits
# repair_design leaves them: on r08's routed database three u_hist1 dout1
# pins stayed over their 27.56 fF limit, each driving a read-add-write flop
# and an antenna diode about 115 um away. Buffering only the pins over the
# limit was not enough either, since the route and the antenna repair that
# follow the repair add to each net: r09's repair round read u_hist1's
# dout1[25] under its limit, and sign-off read 27.64 fF after the route.
# So a pin at ::eco_macro_margin of its limit or more gets a buffer beside
# it, outside the macro: an output's buffer takes the net's loads, an
# input's buffer drives the pin alone. On the database of r09's trim round
# that margin, 0.7, takes six outputs (the largest at 28.0 fF of net
# capacitance) and three inputs (u_hist1's csb1 at 0.736 ns, u_taps' csb1
# at 0.591 ns, u_kstate's wmask0[0] at 0.534 ns). The limits are the SRAM
# Liberty's max_capacitance and the constraints' max transition.
#
# The antenna diodes stay on every other net. Taken off every net before
# the route, in a trial of the repair round on r09's first-round
# database, the antenna repair found 768 violations on the new global
# route instead of a few, placed 2,005 diodes and rerouted the nets that
# got them. The detailed router then put the 1.9 mm trunk net
# clock_core_trunk_50_net on met1 and met2 (3.5 kilohm against 1.0 on
# met3 and met4), and the trial ended with 44 slew misses, up to 1.00 ns
# at that net's leaf buffer.
set ::eco_macro_margin 0.7
proc eco_macro_limits {} {
  set cap ""
  foreach library $::env(SLOW_LIB_FILES) {
    if {![string match *sky130_sram_* [file tail $library]]} {
      continue
    }
    set file [open $library]
    set text [read $file]
    close $file
    foreach {line value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
      if {$cap eq "" || $value < $cap} {
        set cap $value
      }
    }
  }
  set file [open $::env(GDC_SDC_FILE)]
  set text [read $file]
  close $file
  if {$cap eq "" || ![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> slew]} {
    puts "eco: no SRAM max_capacitance in SLOW_LIB_FILES or no max transition in $::env(GDC_SDC_FILE)"
    exit 1
  }
  # Liberty capacitance is in pF here, STA's in farads
  return [list [expr {$cap * 1e-12}] $slew]
}

proc eco_buffer_at {block master inst x y} {
  set gap [expr {5 * [$block getDbUnitsPerMicron]}]
  set macro [$inst getBBox]
  set nearest ""
  foreach {edge distance} [list bottom [expr {$y - [$macro yMin]}] top [expr {[$macro yMax] - $y}] \
                             left [expr {$x - [$macro xMin]}] right [expr {[$macro xMax] - $x}]] {
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $edge $distance]
    }
  }
  switch [lindex $nearest 0] {
    bottom { set y [expr {[$macro yMin] - $gap}] }
    top { set y [expr {[$macro yMax] + $gap}] }
    left { set x [expr {[$macro xMin] - $gap}] }
    right { set x [expr {[$macro xMax] + $gap}] }
  }
  set count 0
  while {[$block findInst eco_macro_buffer_$count] ne "NULL" || [$block findNet eco_macro_buffer_${count}_net] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block $master eco_macro_buffer_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set ::eco_diode_nets {}
proc eco_buffer_macro_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  lassign [eco_macro_limits] cap_limit slew_limit
  set scene [lindex [sta::scenes] 0]
  set chosen {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* $name]} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      if {[$iterm isOutputSignal]} {
        set value [sta::Net_capacitance [get_nets [$net getName]] $scene max]
        set limit $cap_limit
      } elseif {[$iterm isInputSignal]} {
        # A tied input has no slew to speak of, and its tie cell stays at its edge
        set driver [lsearch -inline -all -not -exact [lmap it [$net getITerms] {
          expr {[$it isOutputSignal] ? [[[$it getInst] getMaster] getName] : ""}}] ""]
        if {[llength $driver] != 1 || [string match *conb_1 [lindex $driver 0]]} {
          continue
        }
        set value [get_property $pin slew_max]
        set limit $slew_limit
      } else {
        continue
      }
      if {$value >= $::eco_macro_margin * $limit} {
        lappend chosen [list $inst $iterm $net $value $limit]
      }
    }
  }
  foreach item $chosen {
    lassign $item inst iterm net value limit
    set box [$iterm getBBox]
    set buffer [eco_buffer_at $block $master $inst [$box xCenter] [$box yCenter]]
    set output [odb::dbNet_create $block [$buffer getName]_net]
    if {[$iterm isOutputSignal]} {
      # The buffer takes every load of the SRAM output
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          $load disconnect
          $load connect $output
        }
      }
      [$buffer findITerm A] connect $net
    } else {
      # The buffer drives the SRAM input alone. The net's antenna diodes
      # come off once its wires are torn up (see the route below).
      lappend ::eco_diode_nets [$net getName]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
    }
    [$buffer findITerm X] connect $output
    puts [format "eco: %s on %s/%s (%s), %.4g of its limit %.4g" [$buffer getName] [$inst getName] \
      [[$iterm getMTerm] getName] [$net getName] $value $limit]
  }
  puts "eco: [llength $chosen] SRAM pins buffered at [expr {round($::eco_macro_margin * 100)}]% of their limits or more"
}

# Repair on the extracted parasitics
# The route that follows is not the one that the repair sees. From the
# same database, r09's repair round and two trials of it read a u_engine
# tap-stage net at 0.568 ns before the route and 0.79 ns after, and the
# worst setup slack at +0.010, -0.039 and -0.057 ns; r11's rounds left 46
# slew misses and -0.022 ns. With a 25% slew margin in place of 10%, a
# trial of the repair round on r09's first-round database left no slew or
# capacitance miss (388 nets repaired, 83 buffers, 275 resized cells); the
# setup margin of 0.05 ns did not hold, since repair_timing moved one cell
# and the route then read -0.057 ns, on the broadcast of u_code's
# reference bit to lane 2's correlator.
repair_design -slew_margin 25 -cap_margin 15

# Upsize the drivers of loads left over the slew margin
# repair_design leaves some loads between its margin and the limit. On the
# trimmed database of a trial of b2790bc, after repair_design, the two
# loads of an xor3_1 in lane 2's FIR, 180 um away, read 0.749 ns at ss, and
# the route that followed took them to 0.752 ns; r16's repair round left
# net11250's far load at 0.635 ns. The driver of each such load goes up
# one drive strength in its family.
proc eco_upsize_drivers {} {
  lassign [eco_macro_limits] cap_limit slew_limit
  set margin_limit [expr {$slew_limit * 0.75}]
  set_max_transition $margin_limit [current_design]
  set report [sta::with_output_to_variable text {report_check_types -max_slew -violators}]
  set_max_transition $slew_limit [current_design]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  set upsized 0
  set kept 0
  dict for {inst_name inst} $drivers {
    set master [get_full_name [get_lib_cells -of_objects $inst]]
    set master [lindex [split $master /] end]
    if {[string match *clk* $master] || [string match *dlclkp* $master]
        || ![regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
      incr kept
      continue
    }
    set next ""
    foreach candidate [get_lib_cells -quiet */${family}*] {
      set name [lindex [split [get_full_name $candidate] /] end]
      if {[string first $family $name] != 0 || ![string is integer -strict [string range $name [string length $family] end]]} {
        continue
      }
      set size [string range $name [string length $family] end]
      if {$size <= $drive} {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && ($next eq "" || $size < [lindex $next 1])} {
        set next [list $name $size]
      }
    }
    if {$next eq ""} {
      puts "eco: $inst_name ($master) drives a load over [format %.3f $margin_limit] ns and has no larger size"
      incr kept
      continue
    }
    replace_cell $inst [lindex $next 0]
    puts "eco: $inst_name upsized from $master to [lindex $next 0]"
    incr upsized
  }
  puts "eco: $upsized drivers of loads over [format %.3f $margin_limit] ns upsized, $kept left"
}
eco_upsize_drivers
eco_buffer_macro_pins
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Tie cells that another cell abuts
# The antenna repair after detailed routing places its diodes without the
# tie cells' padding (see the fill below), so a diode can stand beside a
# conb_1 in the round's input. The padding check after this round's
# legalisation then stops it: a trial of the repair round on a trim
# round's database stopped so (DPL-0033, one cell). Such a tie cell is
# legalised with the new and resized cells.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
array set row_cells {}
foreach inst [$block getInsts] {
  lappend row_cells([lindex [$inst getLocation] 1]) $inst
}
set abutted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $row_cells([lindex [$inst getLocation] 1]) {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] - $site
        && [$other_box xMin] < [$box xMax] + $site} {
      dict set abutted [$inst getName] 1
      break
    }
  }
}
array unset row_cells
puts "eco: [dict size $abutted] tie cells with a neighbour inside their padding are legalised again"

# Legalise only the new and resized cells
# Unchanged cells are locked, so that the placement stays as routed. A cell
# is unchanged if its name, master and place are: a delay cell that the
# trim takes out of a late branch and puts in again comes back with the
# same name and may come back with the same master, but it stands on its
# driver. Locked there by name and master, five of them overlapped their
# drivers in a trial of the trim round on r15's routed database
# (DPL-0033).
set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && ![dict exists $abutted $name]} {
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
# The wires of the touched nets alone were taken off in a trial on r08's
# routed database: the global router then sees none of the routed nets
# (an incremental global route in a new session neither), and the
# detailed router stopped at 560 shorts and spacing errors, 112 of them
# on the port, head and root nets of the clock trees, whose wires it had
# read back with their double-width rule. So the round tears up every signal
# wire and routes the netlist again from a global route of every net, with
# the flow's layer adjustments, as the flow's route stages do. A round
# that changed nothing keeps its input's wires.
if {$moved == 0 && [dict size $touched] == 0} {
  puts "eco: round $round changed nothing; the routes stay"
} else {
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
  # Take the antenna diodes off the nets of buffered SRAM inputs
  # They served the SRAM pin's small gate, which the buffer's input now
  # stands for; the antenna repair after the global route gives each net
  # what that gate needs. They come off here, with the wires gone and no
  # repair left in the session: taken off where the buffer is inserted,
  # The antenna repair names its diodes ANTENNA_ and a count that starts
  # from the number of diodes in the design, so that with some taken out
  # its first new name is one that a remaining diode still bears: the
  # instance is not made, and the repair stopped with a segmentation fault
  # in its diode placement (RepairAntennas::setDiodeLoc, dbInst::getBBox),
  # in r11's first round and twice in trials on r09's first-round
  # database. A trial that took out every diode ran on. So the remaining
  # diodes are renamed for the round, in every round, whether or not it
  # took any off: a round's input can hold diodes that the previous
  # round's last antenna repair named after its own count, and the mend
  # round of r20 stopped so, in the same function, with none taken off.
  set diodes 0
  foreach name $::eco_diode_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy [$iterm getInst]
        incr diodes
      }
    }
  }
  set renamed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && [regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
      while {[$block findInst eco_${round}_diode_$renamed] ne "NULL"} {
        incr renamed
      }
      $inst rename eco_${round}_diode_$renamed
      incr renamed
    }
  }
  puts "eco: $diodes antenna diodes taken off [llength $::eco_diode_nets] nets of buffered SRAM inputs, $renamed diodes renamed"
  set_routing_layers -signal met1-met4
  source $::env(GDC_ROOT)/flow/gdc/global_route_pre.tcl
  global_route -congestion_iterations 30 -congestion_report_file $report_dir/${round}_congestion.rpt -verbose
  # Antennas are repaired on the global route first, as in the flow's
  # global route stage. Repaired only after detailed routing, r08's first
  # ECO met 447 antenna nets there, and the second round of repair moved
  # every cell and stopped on congestion (GRT-0232).
  # The global router can stop inside this repair. In r17's repair round
  # the reroute after the first iteration's jumpers and diodes stopped
  # with GRT-0183 (heap underflow during 3D maze routing) on
  # clock_core_head_gates_1_net, a double-width trunk net of 13 pins near
  # the core centre (its head buffer, 11 clock gates and a diode), while
  # the same repair had passed in the trim round. The stop leaves the
  # router's own routes half changed, so the round then routes every net
  # again and repairs with diodes only, as a trial of this fallback on
  # r17's trimmed database did, with no antenna left after the detailed
  # route. The diodes of the stopped iteration stay, renamed first, since
  # the repair names new diodes from the count of diodes in the design.
  if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
    if {![string match *GRT-0183* $message]} {
      error $message
    }
    puts "eco: antenna repair stopped in the global router's maze route ($message); global route again, diodes only"
    set renamed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && [regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
        while {[$block findInst eco_${round}_first_diode_$renamed] ne "NULL"} {
          incr renamed
        }
        $inst rename eco_${round}_first_diode_$renamed
        incr renamed
      }
    }
    global_route -congestion_iterations 30 -congestion_report_file $report_dir/${round}_congestion_again.rpt -verbose
    repair_antennas -iterations 5 -ratio_margin 30 -diode_only
  }

  # Nets that keep their guides
  # A net is kept if it is still there, its pins and their cells are
  # unchanged and the input database has guides for it. Diodes that the
  # repair above gave a kept net served the new global route, which is
  # replaced; they come off, and the remaining diodes that bear the
  # repair's names are renamed, as above.
  set ::eco_kept_nets {}
  set gone 0
  set rerouted 0
  foreach name [lsort [array names kept_guides]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    if {[dict exists $touched $name] || [llength $kept_guides($name)] == 0} {
      if {[eco_clock_net $net]} {
        puts "eco: clock net $name is routed again from a new global route"
      }
      incr rerouted
      continue
    }
    lappend ::eco_kept_nets $name
  }
  set extra 0
  foreach name $::eco_kept_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"
          && [lsearch -exact -index 0 $pins_before($name) [$inst getName]] < 0} {
        odb::dbInst_destroy $inst
        incr extra
      }
    }
  }
  set renamed 0
  if {$extra > 0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && [regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
        while {[$block findInst eco_${round}_kept_diode_$renamed] ne "NULL"} {
          incr renamed
        }
        $inst rename eco_${round}_kept_diode_$renamed
        incr renamed
      }
    }
  }
  puts "eco: [llength $::eco_kept_nets] of [array size kept_guides] nets keep their guides, $rerouted take the new global route, $gone are gone; $extra new diodes taken off kept nets, $renamed diodes renamed"
  proc eco_restore_guides {} {
    global kept_guides
    set block [ord::get_db_block]
    foreach name $::eco_kept_nets {
      set net [$block findNet $name]
      $net clearGuides
      # dbGuide_create puts each new guide first: create them in reverse
      foreach guide [lreverse $kept_guides($name)] {
        lassign $guide layer via x0 y0 x1 y1 congested jumper term
        set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        if {$jumper} {
          $new setIsJumper 1
        }
        if {$term} {
          $new setIsConnectedToTerm 1
        }
      }
    }
  }
  check_placement

  # Detailed route, with the wires of pins that lost their access taken off
  # In the trial above the router stopped at its first iteration with
  # DRT-1231 (a pin without access point) on reset pins of nets that the
  # round never touched. Their wires are taken off, and the route starts
  # again, up to three times. The pins are read from this session's own
  # log, since the router's messages don't reach Tcl.
  proc eco_detailed_route {} {
    global report_dir round
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
      eco_restore_guides
      set start [file size $::env(ECO_LOG)]
      if {![catch {detailed_route -output_drc $report_dir/${round}_route_drc.rpt -verbose 1} message]} {
        return
      }
      if {![string match *DRT-1231* $message] || $attempt > 3} {
        error "eco: detailed route failed on attempt $attempt: $message"
      }
      flush stdout
      after 1000
      set log [open $::env(ECO_LOG)]
      seek $log $start
      set text [read $log]
      close $log
      set nets {}
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "eco: DRT-1231 names $pin, which is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend nets [$net getName]
        }
      }
      if {[llength $nets] == 0} {
        error "eco: DRT-1231 on attempt $attempt, but no routed net found at its pins in $::env(ECO_LOG)"
      }
      puts "eco: attempt $attempt stopped on pins without access; [llength $nets] nets taken up: [lrange $nets 0 9]"
      global_route -congestion_iterations 30 -congestion_report_file $report_dir/${round}_congestion.rpt -verbose
    }
  }
  eco_detailed_route
  # The router reports one round of antenna repair only on a detailed route
  # (GRT-0121), so each round is one iteration.
  for {set count 0} {$count < 3 && [repair_antennas -ratio_margin 30 -iterations 1]} {incr count} {
    eco_detailed_route
  }
  check_antennas -report_file $report_dir/${round}_antennas.rpt
}

# Fill and reconnect supplies
# The conb_1 padding serves the legaliser. The antenna repair after
# detailed routing places its diodes without it, so the check after the
# fill runs without padding: in r09's repair round one diode stood beside
# a conb_1 and the padding check stopped the round after its route
# (DPL-0033). Sign-off's DRC judges the abutment itself (npc.2).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT_ODB)
write_sdc $::env(ECO_OUTPUT_SDC)
puts "eco: round $round wrote $::env(ECO_OUTPUT_ODB)"
