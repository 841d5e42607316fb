# Scan chain stitch

set block [ord::get_db_block]
set clock_nets [dict create [[$block findBTerm clk] getNet] clk [[$block findBTerm hclk] getNet] hclk]

# Trace a clock pin's net back through clock gates and buffers to its port
proc clock_domain {net clock_nets} {
  while {![dict exists $clock_nets $net]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  dict get $clock_nets $net
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet] $clock_nets]
  if {$domain eq ""} {
    error "scan stitch: [$inst getName] is clocked by neither clk nor hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $x $y $inst]
}

# Order one domain's flops into chains of near-equal length: columns from west to
# east, walked north and south in turn. A synchronizer's first stage is followed
# by its own second stage, so no chain ends on it or feeds another flop from it.
proc order_chains {entries count} {
  set by_x [lsort -integer -index 0 $entries]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  set walk {}
  for {set column 0} {$column < $count} {incr column} {
    set members [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend walk {*}[lmap entry [lsort -integer $order -index 1 $members] { lindex $entry 2 }]
  }
  set walk [keep_synchronizers_together $walk]

  # Cut the walk into chains, never between the two stages of a synchronizer
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {$chain == $count - 1 ? [llength $walk] - 1 : $start + $size - 1}]
    if {[string match *stage1* [[lindex $walk $end] getName]]} {
      incr end
    }
    lappend chains [lrange $walk $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

# Move each synchronizer's second stage right behind its first
proc keep_synchronizers_together {insts} {
  set names [lmap inst $insts { $inst getName }]
  set moved {}
  set ordered {}
  foreach inst $insts name $names {
    if {[string match *stage2* $name]} continue
    lappend ordered $inst
    if {[string match *stage1* $name]} {
      set partner [string map {stage1 stage2} $name]
      set at [lsearch -exact $names $partner]
      if {$at < 0} {
        error "scan stitch: $name has no second stage on the same clock"
      }
      lappend ordered [lindex $insts $at]
    }
  }
  foreach inst $insts name $names {
    if {[string match *stage2* $name] && [lsearch -exact $ordered $inst] < 0} {
      lappend ordered $inst
    }
  }
  return $ordered
}

# Drive a scan output from a chain end. Synthesis leaves a port buffer fed by a tie
# cell, so the buffer's input is moved over; without one the port itself is.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port_name]
  set port_net [$term getNet]
  if {$port_net ne "NULL"} {
    foreach driver [$port_net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
      }
    }
    $term disconnect
  }
  $term connect $net
}

proc stitch {chain port_index} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm "scan_in\[$port_index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$port_index"]
    $in_term connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_port "scan_out\[$port_index\]" $previous
}

set clk_chains [order_chains [dict get $flops clk] $top_clk_chains]
for {set chain 0} {$chain < $top_clk_chains} {incr chain} {
  stitch [lindex $clk_chains $chain] [expr {$top_clk_first_chain + $chain}]
}
set hclk_chain [lindex [order_chains [dict get $flops hclk] 1] 0]
stitch $hclk_chain $top_hclk_chain

# Drop tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set loads [expr {[llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
set lengths [lmap chain $clk_chains { llength $chain }]
puts "scan stitch: [llength $clk_chains] clk chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one hclk chain of [llength $hclk_chain]"
