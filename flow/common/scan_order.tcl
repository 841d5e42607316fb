# Scan chain order by clock leaf

# The chains were stitched by location before the tree was built, so neighbours in a chain sat
# on different leaves, up to 30 ps apart, and most scan hops needed a hold buffer. Each chain
# keeps its flops and its end flops, and its middle is ordered leaf by leaf.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Follow a net through buffers to the scan input that it reaches
proc next_scan_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_flops {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set flops {}
  while {[set flop [next_scan_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pick the nearest of a list of {x y item} from a point
proc nearest {entries x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $entries {
    lassign $entry entry_x entry_y
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Order flops by walking from a point to the nearest one left
proc walk_flops {flops x y} {
  set entries [lmap flop $flops { list {*}[inst_centre $flop] $flop }]
  set order {}
  while {[llength $entries]} {
    set index [nearest $entries $x $y]
    lassign [lindex $entries $index] x y flop
    lappend order $flop
    set entries [lreplace $entries $index $index]
  }
  return $order
}

# Put each synchronizer's second stage right behind its first
proc pair_synchronizers {flops} {
  set names [lmap flop $flops { $flop getName }]
  set ordered {}
  foreach flop $flops name $names {
    if {[string match *stage2* $name]} continue
    lappend ordered $flop
    if {[string match *stage1* $name]} {
      set at [lsearch -exact $names [string map {stage1 stage2} $name]]
      if {$at < 0} {
        error "scan order: $name has no second stage in its chain"
      }
      lappend ordered [lindex $flops $at]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "scan order: a second stage has no first stage in its chain"
  }
  return $ordered
}

proc order_chain {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Keep a synchronizer's first stage ahead of a last flop that is its second stage, since the
  # last flop drives the chain's output port
  set tail_pair {}
  set middle [lrange $flops 1 end-1]
  if {[string match *stage2* [$last getName]]} {
    set partner [string map {stage2 stage1} [$last getName]]
    foreach flop $middle {
      if {[$flop getName] eq $partner} {
        set tail_pair [list $flop]
      }
    }
    set middle [lsearch -all -inline -not -exact $middle [lindex $tail_pair 0]]
  }
  set leaves [dict create]
  foreach flop $middle {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]

  # Visit the leaves from the first flop's, nearest centre next, and the last flop's at the end
  set order {}
  lassign [inst_centre $first] x y
  if {[dict exists $leaves $first_leaf]} {
    set members [walk_flops [dict get $leaves $first_leaf] $x $y]
    lappend order {*}$members
    lassign [inst_centre [lindex $members end]] x y
    dict unset leaves $first_leaf
  }
  set tail {}
  if {[dict exists $leaves $last_leaf]} {
    set tail [dict get $leaves $last_leaf]
    dict unset leaves $last_leaf
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [inst_centre $flop] flop_x flop_y
      set sum_x [expr {$sum_x + $flop_x}]
      set sum_y [expr {$sum_y + $flop_y}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  while {[llength $centres]} {
    set index [nearest $centres $x $y]
    set leaf [lindex $centres $index 2]
    set centres [lreplace $centres $index $index]
    set members [walk_flops [dict get $leaves $leaf] $x $y]
    lappend order {*}$members
    lassign [inst_centre [lindex $members end]] x y
  }
  if {[llength $tail]} {
    lappend order {*}[walk_flops $tail $x $y]
  }
  set ordered [pair_synchronizers [list $first {*}$order {*}$tail_pair $last]]
  if {[lindex $ordered 0] ne $first || [lindex $ordered end] ne $last} {
    error "scan order: the chain from [$first getName] no longer starts and ends on its port flops"
  }
  return $ordered
}

# Remove buffers and nets that the new order left without loads
proc remove_unloaded {nets} {
  set pending [lsort -unique $nets]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending $input_net
  }
}

set flop_count 0
set moved 0
set cross_before 0
set cross_after 0
foreach port $scan_order_ports {
  set flops [chain_flops $port]
  if {[llength $flops] < 2} {
    error "scan order: the chain from $port has [llength $flops] flops"
  }
  incr flop_count [llength $flops]
  set ordered [order_chain $flops]
  if {[lsort [lmap flop $ordered { $flop getName }]] ne [lsort [lmap flop $flops { $flop getName }]]} {
    error "scan order: the chain from $port lost or gained flops"
  }

  # Count the hops between leaves before and after
  foreach list [list $flops $ordered] counter {cross_before cross_after} {
    set previous ""
    foreach flop $list {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Join each scan input to the previous flop's output
  set released {}
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set flop [lindex $ordered $index]
    set source [[[lindex $ordered [expr {$index - 1}]] findITerm QN] getNet]
    set scan_in [$flop findITerm SI]
    set old [$scan_in getNet]
    if {$old eq $source} continue
    $scan_in disconnect
    $scan_in connect $source
    lappend released $old
    incr moved
  }
  remove_unloaded $released
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$flop_count != $scan_flops} {
  error "scan order: the chains hold $flop_count of $scan_flops scan flops"
}
puts "scan order: [llength $scan_order_ports] chains, $flop_count flops, $moved scan inputs moved"
puts "scan order: hops between leaves $cross_before before, $cross_after after"
