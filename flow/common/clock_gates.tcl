# Clock gate placement

# Move each clock gate to the centre of the registers that it drives
# The placer puts a gate beside its enable logic, which can be far from its registers, and the
# tree behind it then spans the block. The enable has the whole cycle to travel.
proc move_clock_gates_to_loads {{skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $skip} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Split a clock gate's registers into groups of at most max_loads within max_span microns (width
# plus height), halving each group across its longer side, and give every group but the first a
# copy of the gate
# A gate that clocks a whole bus spans the block, and the tree behind it took three levels
# and 130 ps; copies share the enable and the clock, so each register sees the same gating.
proc split_load_groups {loads max_loads max_span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ([llength $loads] <= $max_loads && $width + $height <= $max_span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_load_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [split_load_groups [lrange $sorted $half end] $max_loads $max_span]
}

proc split_clock_gates {max_loads max_span {skip {}}} {
  set block [ord::get_db_block]
  set max_span [expr {round($max_span * [$block getDbUnitsPerMicron])}]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $skip} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [split_load_groups $loads $max_loads $max_span]
    set index 0
    foreach group $groups {
      if {$index > 0} {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          set source [[$inst findITerm $pin] getNet]
          if {$source ne "NULL"} {
            [$copy findITerm $pin] connect $source
          }
        }
        [$copy findITerm GCLK] connect $net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $net
        }
        set target $copy
        incr copies
      } else {
        set target $inst
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {round($sum_x / [llength $group])}]
      set y [expr {round($sum_y / [llength $group])}]
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      incr index
    }
  }
  return $copies
}

# Return the clock gates whose enables can wait for a tree of their own below the gate
# The gate then clocks its enable's check a whole subtree ahead of its registers, so only gates
# with at least min_loads registers and min_slack of enable slack on the placement's wires qualify.
proc select_high_clock_gates {min_loads min_slack {skip {}}} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set selected {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $skip} {
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads < $min_loads} {
      continue
    }
    set slack [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/ENA"] slack_max]
    if {$slack >= $min_slack} {
      lappend selected [$inst getName]
      puts [format "clock gates: %s kept high, %d registers, enable slack %.1f ps" [$inst getName] $loads $slack]
    }
  }
  return $selected
}
