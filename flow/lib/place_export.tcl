# Placement export for the pictures
# Writes the placed DEF and a RUDY wire-density grid (the sum over nets of
# bounding-box half perimeter over bounding-box area), an estimate of
# routing demand before global routing.

read_db $::env(PLACE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_def $::env(PLACE_DEF)

set die [$block getDieArea]
set tile [expr {20.0 * $dbu}]
set columns [expr {int(ceil([$die dx] / $tile))}]
set rows [expr {int(ceil([$die dy] / $tile))}]
array set demand {}

# Sum each signal net's RUDY over the tiles under its box
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {max([$box xMax], $x0 + 1)}]
  set y1 [expr {max([$box yMax], $y0 + 1)}]
  set density [expr {double(($x1 - $x0) + ($y1 - $y0)) / (double($x1 - $x0) * ($y1 - $y0))}]
  for {set column [expr {int($x0 / $tile)}]} {$column <= int(($x1 - 1) / $tile)} {incr column} {
    for {set row [expr {int($y0 / $tile)}]} {$row <= int(($y1 - 1) / $tile)} {incr row} {
      set overlap_x [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
      set overlap_y [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
      set key $column,$row
      if {![info exists demand($key)]} {
        set demand($key) 0.0
      }
      set demand($key) [expr {$demand($key) + $density * $overlap_x * $overlap_y / double($dbu)}]
    }
  }
}

# Wire length per tile area, in um per um2
set out [open $::env(PLACE_RUDY) w]
puts $out "$columns $rows [expr {$tile / $dbu}]"
for {set row 0} {$row < $rows} {incr row} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set value [expr {[info exists demand($key)] ? $demand($key) / ($tile * $tile / double($dbu) / $dbu) : 0.0}]
    lappend line [format %.4f $value]
  }
  puts $out [join $line " "]
}
close $out
puts "place_export: $columns x $rows tiles of [expr {$tile / $dbu}] um"
