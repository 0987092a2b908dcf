# gdc clock port buffers and trunks to the muxes

# Each clock port gets a clkbuf_16 at its pin, with repeaters at most
# 1,600 um apart on an L-shaped path to its mux inputs, so that the muxes
# see a sharp edge. A repeater costs about 0.4 ns at ss, while 1,300 um of
# met3 adds only 25 ps of wire delay behind a clkbuf_16, so the present
# floorplan needs none. The cells are added by odb: buffer_ports skips
# tclk and hclk, which reach the muxes under case analysis in sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set repeater_distance [expr {1600 * $dbu}]
set inset [expr {15 * $dbu}]

foreach port {clk_core hclk tclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set x0 [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y0 [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]

  # Mux inputs on the port's net
  set loads {}
  set x1 0
  set y1 0
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
    lassign [clock_xy $iterm] x y
    set x1 [expr {$x1 + $x}]
    set y1 [expr {$y1 + $y}]
  }
  set x1 [expr {$x1 / [llength $loads]}]
  set y1 [expr {$y1 / [llength $loads]}]

  # Path leaves the edge square to it, then turns
  set west_or_east [expr {[$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]}]
  if {$west_or_east} {
    set corner [list $x1 $y0]
  } else {
    set corner [list $x0 $y1]
  }
  set first [expr {abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0)}]
  set length [expr {$first + abs($x1 - [lindex $corner 0]) + abs($y1 - [lindex $corner 1])}]
  set stages [expr {max(1, int(ceil($length / double($repeater_distance))))}]

  # Chain from the port to the muxes
  foreach iterm $loads {
    $iterm disconnect
  }
  set input $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$length * $stage / double($stages)}]
    if {$distance <= $first} {
      set fraction [expr {$first > 0 ? $distance / $first : 0}]
      set x [expr {$x0 + ([lindex $corner 0] - $x0) * $fraction}]
      set y [expr {$y0 + ([lindex $corner 1] - $y0) * $fraction}]
    } else {
      set fraction [expr {($distance - $first) / ($length - $first)}]
      set x [expr {[lindex $corner 0] + ($x1 - [lindex $corner 0]) * $fraction}]
      set y [expr {[lindex $corner 1] + ($y1 - [lindex $corner 1]) * $fraction}]
    }
    set output [clock_net clock_port_${port}_$stage]
    clock_buffer sky130_fd_sc_hd__clkbuf_16 clock_port_${port}_$stage $input $output $x $y
    set input $output
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  puts [format "clock_ports: %s, %.0f um to its mux, %d clkbuf_16" $port [expr {$length / $dbu}] $stages]
}
