# Global route study of a placed database

# The route is allowed to overflow here, so that the overflow can be
# measured; the flow's own route is not. Nothing is written back.
read_db $::env(STUDY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(STUDY_OUT)
file mkdir $out

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "study: die %d %d core %d %d %d %d" [$die xMax] [$die yMax] \
  [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Move the south row by STUDY_SOUTH_SHIFT um, to probe the edge snap
set shift [expr {[info exists ::env(STUDY_SOUTH_SHIFT)] ? $::env(STUDY_SOUTH_SHIFT) : 0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < 500 * $dbu && $shift != 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + round($shift * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  set box [$inst getBBox]
  puts [format "study: macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Route with the flow's layers and adjustments, or STUDY_ADJUSTMENTS
set_routing_layers -signal met1-met4 -clock met1-met4
set adjustments {0.45 0.15 0.1 0.0}
if {[info exists ::env(STUDY_ADJUSTMENTS)]} {
  set adjustments $::env(STUDY_ADJUSTMENTS)
}
foreach layer {met1 met2 met3 met4} adjustment $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "study: adjustments $adjustments"
set start [clock seconds]
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
puts "study: global route took [expr {[clock seconds] - $start}] s"
write_guides $out/route.guide

# List each SRAM's signal nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  set wrapper [lindex [split [$inst getName] /] 0]
  set file [open $out/nets_$wrapper.txt w]
  puts $file [join [lsort -unique $nets] \n]
  close $file
}
