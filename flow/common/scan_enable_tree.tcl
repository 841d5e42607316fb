# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_[lindex $vt_tags end]]
set scan_enable_fanout 24

# Group pins by columns, then by rows within each column
proc cluster_pins {pins size} {
  set groups {}
  set count [llength $pins]
  set group_count [expr {int(ceil(double($count) / $size))}]
  set columns [expr {max(1, int(round(sqrt($group_count))))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set by_x [lsort -integer -index 1 $pins]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set slice [lsort -integer -index 2 $slice]
    for {set start 0} {$start < [llength $slice]} {incr start $size} {
      lappend groups [lrange $slice $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

proc pin_entry {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split the loads by location into groups behind buffers, level by level, until the port drives few enough
set root_net [[$block findBTerm $scan_enable_port] getNet]
set level 0
set loads [lmap iterm [$root_net getITerms] { pin_entry $iterm }]
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  set index 0
  foreach group [cluster_pins $loads $scan_enable_fanout] {
    set name "scan_enable_l${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    lappend drivers [pin_entry [$buffer findITerm A]]
    incr index
  }
  puts "scan enable tree: level $level has $index buffers"
  set loads $drivers
  incr level
}
