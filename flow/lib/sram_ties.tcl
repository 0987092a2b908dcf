# Local ties for constant macro inputs

# Unused macro inputs reach the macros from a shared tie through buffers, and
# those nets crossed the core. Each group of such pins now gets a tie cell of
# its own just outside its edge, and the buffers left without load go.
namespace eval sram_ties {
  variable tie_master sky130_fd_sc_hd__conb_1

  # Return 1 or 0 for a net held constant by a tie cell, through buffers
  proc constant_value {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        return ""
      }
      set master [[$driver getInst] getMaster]
      set master_name [$master getName]
      if {[string match *__conb_* $master_name]} {
        return [expr {[[$driver getMTerm] getName] eq "HI" ? 1 : 0}]
      }
      if {![string match *__buf_* $master_name]} {
        return ""
      }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      if {$net eq "NULL"} {
        return ""
      }
    }
    return ""
  }

  # Name the macro edge nearest a pin
  proc pin_edge {macro iterm} {
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
      left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
    set best ""
    foreach {edge distance} $distances {
      if {$best eq "" || $distance < $best_distance} {
        set best $edge
        set best_distance $distance
      }
    }
    return [list $best $x $y]
  }

  # Delete buffers and tie cells that no longer drive anything
  proc prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        return
      }
      set master_name [[$driver getMaster] getName]
      set next "NULL"
      if {[string match *__buf_* $master_name]} {
        set next [[$driver findITerm A] getNet]
      } elseif {![string match *__conb_* $master_name]} {
        return
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
  }

  proc tie_macro {macro} {
    variable tie_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $tie_master]
    set row_height [expr {round(2.72 * $dbu)}]
    set gap [expr {round(2.0 * $dbu)}]
    set wrapper [lindex [split [$macro getName] /] 0]

    # Group the constant input pins by edge, and the gates in front of them
    set groups [dict create]
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set value [constant_value $net]
      set gate ""
      set gate_inputs {}
      if {$value eq ""} {
        # A gate such as the wrapper's chip-select OR, with a constant input
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set gate [$driver getInst]
          }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2 || [[$gate getMaster] getType] ne "CORE"} {
          continue
        }
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set input_value [constant_value [$input getNet]]
            if {$input_value ne ""} {
              lappend gate_inputs $input $input_value
            }
          }
        }
        if {[llength $gate_inputs] == 0} {
          continue
        }
      }
      lassign [pin_edge $macro $iterm] edge x y
      dict lappend groups $edge [list $iterm $value $gate $gate_inputs $x $y]
    }

    set box [$macro getBBox]
    dict for {edge pins} $groups {
      # Place the tie at the middle of its pins, one gap outside the edge
      set xs {}
      set ys {}
      foreach pin $pins {
        lappend xs [lindex $pin 4]
        lappend ys [lindex $pin 5]
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      switch $edge {
        top    { set y [expr {[$box yMax] + $gap}] }
        bottom { set y [expr {[$box yMin] - $gap - $row_height}] }
        left   { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
        right  { set x [expr {[$box xMax] + $gap}] }
      }

      # Leave a tie placed by an earlier stage where it is
      set name "sram_tie_${wrapper}_$edge"
      set tie [$block findInst $name]
      if {$tie ne "NULL"} {
        continue
      }
      set tie [odb::dbInst_create $block $master $name]
      foreach {port value} {LO 0 HI 1} {
        set tie_nets($value) [odb::dbNet_create $block "${name}_$port"]
        [$tie findITerm $port] connect $tie_nets($value)
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED

      set count 0
      set names {}
      foreach pin $pins {
        lassign $pin iterm value gate gate_inputs
        lappend names [[$iterm getMTerm] getName]
        if {$value ne ""} {
          set old [$iterm getNet]
          if {$old ne $tie_nets($value)} {
            $iterm disconnect
            $iterm connect $tie_nets($value)
            prune $old
          }
        } else {
          foreach {input input_value} $gate_inputs {
            set old [$input getNet]
            if {$old ne $tie_nets($input_value)} {
              $input disconnect
              $input connect $tie_nets($input_value)
              prune $old
            }
          }
          $gate setLocation [expr {$x + [$master getWidth] + $gap}] $y
          $gate setPlacementStatus PLACED
        }
        incr count
      }

      # Drop an output that ties nothing
      foreach value {0 1} {
        if {[llength [$tie_nets($value) getITerms]] == 1} {
          set port [expr {$value ? "HI" : "LO"}]
          [$tie findITerm $port] disconnect
          odb::dbNet_destroy $tie_nets($value)
        }
      }
      puts [format "sram_ties: %s, %d pins on its %s edge tied at (%.1f, %.1f): %s" \
        $wrapper $count $edge [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $names]
    }
  }
}

# Tie each macro's constant inputs at its own edges
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    sram_ties::tie_macro $inst
  }
}
global_connect
