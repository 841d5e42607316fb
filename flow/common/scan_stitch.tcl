# Scan chain stitching by location

set block [ord::get_db_block]

# Collect the scan flops, all on rising edges of one clock
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} {
    error "falling-edge scan flop [$inst getName] would need a lockup latch"
  }
  if {[string match SDFH* $master_name]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops for $scan_chains chains"
}

# Cut the die into strips of equal flop count
# Each chain climbs the west half of its strip and comes back down the east half, so both ends stay near the
# pins on the south edge. SDFH has QN only, so every stage inverts the shifted data.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

proc open_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Order the strip up its west half and down its east half
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $west $east]

  # End the chain on a register that the reset clears, the nearest one to the end
  # scan_out shows the last stage in every mode, and a stage that only traffic loads left it unknown
  # after a worker's power-up in the gate-level power-off run.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[string match {*$_SDFF*} [[lindex $order $last 0] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan stitch: chain $chain holds no register that the reset clears"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Feed the first flop from scan_in
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set previous $in_net

  # Link each QN to the next SI
  set index 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $qn connect $previous
    }
    incr index
  }

  # Hand the last stage to scan_out, dropping the tie that held it
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $out_term connect $previous
  puts "scan stitch: chain $chain has [llength $order] flops"
}
