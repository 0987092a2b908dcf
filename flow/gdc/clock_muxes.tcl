# gdc clock mux placement

# Both muxes stand side by side at the core centre, so that both trees
# start from the middle of their sinks and tclk reaches them alike in shift.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

# Find a free stretch of the row, clear of tap cells
proc row_blocked {x0 x1 y0 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set muxes [list [$block findInst u_clkrst/u_core_clock_mux] [$block findInst u_clkrst/u_reg_clock_mux]]
set width 0
foreach mux $muxes {
  incr width [[$mux getMaster] getWidth]
}
set x [expr {[$core xMin] + (($centre_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
while {[row_blocked $x [expr {$x + $width + 2 * $site_width}] $y [expr {$y + $row_height}]]} {
  incr x $site_width
}

# Place and fix them
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $y} {
    set orient [$row getOrient]
  }
}
foreach mux $muxes {
  $mux setPlacementStatus PLACED
  $mux setOrient $orient
  $mux setLocation $x $y
  $mux setPlacementStatus FIRM
  puts [format "clock_muxes: %s at (%.2f, %.2f)" [$mux getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr x [[$mux getMaster] getWidth]
}
