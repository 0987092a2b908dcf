# gdc before global routing

# Keep tie cells apart from their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve met1 for pin access
# The platform's flat 0.2 is set first by its own script; these replace it.
# The vertical layers stay nearly whole, since any overflow now stops the
# stage. The placed database routed without overflow with these values and
# with 0.35 on met2 and 0.2 on met4, but the clock trees and repair buffers
# come after it.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.0

# Keep the trunk rule on long trunk nets only
# The root's delay chain and the gates' inputs stand in a cluster at the
# muxes. With the double rule there, global routing overflowed and began
# dropping the rule net by net (GRT-0273). Nets under 150 um keep the
# default rule; the long trunk keeps double width and spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {($x1 - $x0) + ($y1 - $y0) < 150 * $dbu} {
    $net setNonDefaultRule NULL
    incr dropped
  } else {
    incr kept
  }
}
puts "global_route_pre: clock_trunk rule kept on $kept nets, taken off $dropped short nets"
