# gdc floorplan: macros, channels, pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# Channel widths
set edge_channel 25.0
set macro_channel 40.0
set window_width 250.0
set taps_row_width 2200.0

# Find the SRAMs by master type, keyed by their wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set wrapper [lindex [split [$inst getName] "/"] 0]
    dict set macros $wrapper $inst
  }
}
foreach name {u_hist0 u_hist1 u_hist2 u_hist3 u_taps u_kstate} {
  if {![dict exists $macros $name]} {
    utl::error FLW 901 "floorplan: no SRAM under $name"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Snap an edge to the global router's gcell grid (15 met2 tracks, 6.9 um,
# from the die origin). An edge 0.8 um inside a gcell row took that row's
# vertical capacity away from the pins along it: 46 overflowed gcells on
# run r05's placement, none with the south row 0.8 um lower.
proc snap_gcell {y direction} {
  set gcell 6.9
  if {$direction eq "down"} {
    return [expr {floor($y / $gcell + 1e-6) * $gcell}]
  }
  return [expr {ceil($y / $gcell - 1e-6) * $gcell}]
}

proc snap_x {x} {
  return [expr {round($x / 0.46) * 0.46}]
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-9s %-4s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Orientation of the tables
# u_taps and u_kstate use port 0 only, so their bottom face, which holds
# port 0, faces the core: u_kstate R0 in the north row, u_taps MX in the
# south row. Routed globally both ways, this halved the wire on u_taps'
# nets and overflowed nowhere.
set taps_orient MX
set kstate_orient R0

# North row, mirrored about X so that port 1 faces the core
# The core-facing (bottom) edges sit on the gcell grid.
lassign [macro_size [dict get $macros u_hist0]] hist_width hist_height
lassign [macro_size [dict get $macros u_kstate]] kstate_width kstate_height
set north_y [snap_gcell [expr {$core_y1 - $edge_channel - $hist_height}] down]
set x [snap_x [expr {$core_x0 + $edge_channel}]]
place_sram [dict get $macros u_hist0] $x $north_y MX
set hist1_x [snap_x [expr {$x + $hist_width + $macro_channel}]]
place_sram [dict get $macros u_hist1] $hist1_x $north_y MX
set kstate_x [snap_x [expr {$core_x1 - $edge_channel - $kstate_width}]]
set kstate_y [snap_gcell [expr {$core_y1 - $edge_channel - $kstate_height}] down]
place_sram [dict get $macros u_kstate] $kstate_x $kstate_y $kstate_orient
set window_x0 [expr {$hist1_x + $hist_width}]
set window_x1 $kstate_x
if {$window_x1 - $window_x0 < $window_width} {
  utl::warn FLW 902 "floorplan: north pin window [expr {$window_x1 - $window_x0}] um, under the planned $window_width um"
}

# South row, with its top edges on the gcell grid
# The history banks are unflipped; u_taps joins the row only if the core
# is wide enough.
set south_top [snap_gcell [expr {$core_y0 + $edge_channel + $hist_height}] up]
set south_y [expr {$south_top - $hist_height}]
set x [snap_x [expr {$core_x0 + $edge_channel}]]
place_sram [dict get $macros u_hist2] $x $south_y R0
set x [snap_x [expr {$x + $hist_width + $macro_channel}]]
place_sram [dict get $macros u_hist3] $x $south_y R0
lassign [macro_size [dict get $macros u_taps]] taps_width taps_height
set hist3_right [expr {$x + $hist_width}]
set middle_y0 [expr {$south_y + $hist_height}]
set middle_y1 $north_y
if {$core_width >= $taps_row_width} {
  set taps_x [snap_x [expr {$hist3_right + $macro_channel}]]
  place_sram [dict get $macros u_taps] $taps_x $south_y $taps_orient
  set taps_in_row 1
} else {
  # East end of the middle band, centred between the rows
  set taps_x [snap_x [expr {$core_x1 - $edge_channel - $taps_width}]]
  set centre [expr {($middle_y0 + $middle_y1) / 2.0}]
  set taps_top [snap_gcell [expr {$centre + $taps_height / 2.0}] up]
  place_sram [dict get $macros u_taps] $taps_x [expr {$taps_top - $taps_height}] $taps_orient
  set taps_in_row 0
}

# Soft placement blockages over the channels
# Logic packed into the channels between SRAMs overflowed global routing
# at their mouths; buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "floorplan: soft blockage (%.1f %.1f) (%.1f %.1f)" $x0 $y0 $x1 $y1]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Between neighbours in a row, and from each row to its core edge
foreach {west east} {u_hist0 u_hist1 u_hist2 u_hist3} {
  lassign [macro_box [dict get $macros $west]] x0 y0 x1 y1
  lassign [macro_box [dict get $macros $east]] ex0 ey0 ex1 ey1
  soft_blockage $x1 [expr {min($y0, $ey0)}] $ex0 [expr {max($y1, $ey1)}]
}
if {$taps_in_row} {
  lassign [macro_box [dict get $macros u_hist3]] x0 y0 x1 y1
  lassign [macro_box [dict get $macros u_taps]] ex0 ey0 ex1 ey1
  soft_blockage $x1 $y0 $ex0 $y1
}
foreach name [dict keys $macros] {
  lassign [macro_box [dict get $macros $name]] x0 y0 x1 y1
  if {$y1 > $core_y1 - 2.0 * $edge_channel} {
    soft_blockage $x0 $y1 $x1 $core_y1
  }
  if {$y0 < $core_y0 + 2.0 * $edge_channel} {
    soft_blockage $x0 $core_y0 $x1 $y0
  }
  if {$x0 < $core_x0 + 2.0 * $edge_channel} {
    soft_blockage $core_x0 $y0 $x0 $y1
  }
  if {$x1 > $core_x1 - 2.0 * $edge_channel} {
    soft_blockage $x1 $y0 $core_x1 $y1
  }
}

# Pins
# West: samples, pilot and clk_core across the middle band. East: the
# tracking outputs in lane order. North: the register port, its clock and
# reset, tclk and scan, inside the window between u_hist1 and u_kstate.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set west_pins [port_names {adc_iq[*] adc_valid clk_core pilot_out}]
set east_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend east_pins "trk_iq\[$bit\]"
}
lappend east_pins trk_valid
set north_pins [port_names {ahb_* hclk hresetn irq_epoch tclk scan_*}]

set middle_low [expr {$middle_y0 + $macro_channel}]
set middle_high [expr {$middle_y1 - $macro_channel}]
set_io_pin_constraint -pin_names $west_pins -region left:$middle_low-$middle_high
set_io_pin_constraint -pin_names $east_pins -region right:$middle_low-$middle_high -group -order
set_io_pin_constraint -pin_names $north_pins -region top:$window_x0-$window_x1
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 \
  -min_distance_in_tracks

# Supplies
# Joined here so that every cell, the instantiated clock muxes and clock
# gates among them, has its supply before any repair. The muxes and gates
# carry no dont_touch: the resizer then could not buffer their select and
# enable nets (RSZ-3006), and it leaves clock-network cells alone.
source $::env(GDC_ROOT)/flow/gdc/supplies.tcl
