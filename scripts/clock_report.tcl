# Clock tree report across the hierarchy

proc fail {message} {
  puts "clock report: FAIL, $message"
  exit 1
}

# Check the settings and inputs
foreach name {FLOW_HOME FLAT_CORNER FLAT_MODE FLAT_WORKER_NETLIST FLAT_TOP_NETLIST FLAT_WORKER_SPEF FLAT_TOP_SPEF CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
set sdc constraints/frg_pool/$mode.sdc
foreach file [list $::env(FLAT_WORKER_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_WORKER_SPEF) $::env(FLAT_TOP_SPEF) $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file does not exist or is empty"
  }
}
set report $::env(CLOCK_REPORT)
file delete -force $report
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set workers {u_worker0 u_worker1 u_worker2 u_worker3}
puts "clock report: $mode at $corner"

# Read the cells of both flavours and the macros at this corner only
foreach name {LVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $kit_lib/asap7sc7p5t_${group}_${name}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty $kit_lib/asap7sc7p5t_INVBUF_${name}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${name}_${kit_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $kit_lib/$macro.lib
}

# Link the top with the worker's own netlist in place of its timing view
read_verilog $::env(FLAT_WORKER_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design frg_pool

# Constrain with the top's mode, after the clock trees are built
set ::clock_tree_built 1
puts "clock report: constraints $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# The staging register files inside the workers have a typical view only, so they get
# twice the cell derate, as in the worker's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Insertion is the clock arrival at a clock pin as the timer gives it (the pin's
# arrival_max_rise, the latest rise with the late derate) at the slow corner, and the
# earliest rise with the early derate (arrival_min_rise) at the fast one. The tree holds
# buffers and clock gates only, so a rise at a clock pin comes from the rise at clk.
if {$corner eq "slow"} {
  set check max
  set arrival_property arrival_max_rise
  set arrival_text "latest rise arrival with the late derate"
} else {
  set check min
  set arrival_property arrival_min_rise
  set arrival_text "earliest rise arrival with the early derate"
}

proc arrival {pin} {
  set value [get_property $pin $::arrival_property]
  if {![string is double -strict $value] || $value < -1e9 || $value > 1e9} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

set lines {}
proc record {line} {
  puts $line
  lappend ::lines $line
}

# Sort the clock pins of clk into groups
set macro_pins {fakeram_256x128 {clk} fakeram7_256x32 {clk} fakeregfile_128x64 {rclk wclk}}
set group_names [list top_registers {*}[lmap worker $workers {string cat $worker _registers}] top_srams worker_register_files]
set group_titles [dict create top_registers "top registers" top_srams "top SRAMs" worker_register_files "worker register files"]
foreach worker $workers {
  dict set group_titles ${worker}_registers "$worker registers"
}
foreach group $group_names {
  set members($group) {}
}
# Registers clocked early or late on purpose form a group of their own, outside the skew of all registers
set useful_skew {}
if {[info exists ::env(CLOCK_USEFUL_SKEW)]} {
  set useful_skew $::env(CLOCK_USEFUL_SKEW)
}
if {[llength $useful_skew]} {
  lappend group_names useful_skew
  dict set group_titles useful_skew "useful skew registers"
  set members(useful_skew) {}
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[dict exists $macro_pins [get_property [$pin instance] ref_name]]} continue
  if {[get_full_name [$pin instance]] in $useful_skew} {
    lappend members(useful_skew) $pin
    continue
  }
  set group top_registers
  if {[regexp {^(u_worker[0-9]+)/} [get_full_name $pin] -> owner]} {
    set group ${owner}_registers
  }
  if {![info exists members($group)]} {
    fail "register clock pin [get_full_name $pin] lies in no known worker"
  }
  lappend members($group) $pin
}
dict for {macro names} $macro_pins {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    set group top_srams
    if {[string match u_worker*/* [get_full_name $cell]]} {
      set group worker_register_files
    }
    foreach name $names {
      lappend members($group) [get_pins [get_full_name $cell]/$name]
    }
  }
}
foreach group $group_names {
  if {[llength $members($group)] == 0} {
    fail "no clock pins among the [dict get $group_titles $group]"
  }
}
if {[llength $useful_skew] && [llength $members(useful_skew)] != [llength $useful_skew]} {
  fail "[llength $members(useful_skew)] of the [llength $useful_skew] useful skew registers were found"
}

# Read the parasitics of the top, then of each worker by instance. They are read after
# the pins are sorted, so that a failed link stops the run before this long step.
read_spef $::env(FLAT_TOP_SPEF)
foreach worker $workers {
  read_spef -path $worker $::env(FLAT_WORKER_SPEF)
}

# Check that every driver on the clock network is annotated
set annotation ""
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "the parasitic annotation report was not understood"
}
puts "clock report: $unannotated unannotated and $partial partially annotated drivers"
set clock_sources [lmap source [get_property [get_clocks clk] sources] {get_full_name $source}]
set unannotated_pins {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[llength [get_property $pin clocks]] > 0} {
      fail "the clock net driven by $name has no parasitics"
    }
    dict set unannotated_pins [get_full_name $pin] 1
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    if {[get_full_name [get_ports $name]] in $clock_sources} {
      fail "the clock net from port $name has no parasitics"
    }
  } else {
    fail "unannotated driver $name was not found in the design"
  }
}

# Measure the insertion of each group
record "clock report: $mode at $corner, insertion is the $arrival_text"
proc report_groups {suffix} {
  record ""
  record [format "%-24s %8s %8s %8s %8s %6s" "Group$suffix" "Min" "Mean" "Max" "Skew" "Pins"]
  set registers {}
  set everything {}
  foreach group $::group_names {
    set values [lmap pin $::members($group) {arrival $pin}]
    if {[string match *_registers $group]} {
      lappend registers {*}$values
    }
    if {$group ne "useful_skew"} {
      lappend everything {*}$values
    }
    lassign [summary $values] low mean high count
    record [format "%-24s %8.1f %8.1f %8.1f %8.1f %6d" [dict get $::group_titles $group] $low $mean $high [expr {$high - $low}] $count]
    set insertion($group) [list $low $mean $high $count]
  }
  lassign [summary $registers] low mean high count
  record [format "%-24s %8.1f %8.1f %8.1f %8.1f %6d" "all registers" $low $mean $high [expr {$high - $low}] $count]
  set skew(registers) [expr {$high - $low}]
  lassign [summary $everything] low mean high count
  record [format "%-24s %8.1f %8.1f %8.1f %8.1f %6d" "registers and macros" $low $mean $high [expr {$high - $low}] $count]
  set skew(everything) [expr {$high - $low}]

  # Read each worker's pin at its first cell, as the hierarchical pin has no timing node
  record ""
  record [format "%-24s %8s %8s %-40s" "Worker pin$suffix" "Arrival" "Behind" "Measured at"]
  foreach worker $::workers {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $worker/clk]] {
      if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      fail "no cell inside $worker takes its clock pin"
    }
    set root [lindex $loads 0]
    foreach pin $loads {
      if {[arrival $pin] > [arrival $root]} {
        set root $pin
      }
    }
    set pin_arrival($worker) [arrival $root]
    set behind($worker) [expr {[lindex $insertion(${worker}_registers) 1] - $pin_arrival($worker)}]
    record [format "%-24s %8.1f %8.1f %-40s" $worker/clk $pin_arrival($worker) $behind($worker) [get_full_name $root]]
  }

  # Summarize one figure a line
  foreach group $::group_names {
    lassign $insertion($group) low mean high count
    set title [dict get $::group_titles $group]
    record [format "clock report: insertion min %.1f ps %s%s" $low $title $suffix]
    record [format "clock report: insertion mean %.1f ps %s%s" $mean $title $suffix]
    record [format "clock report: insertion max %.1f ps %s%s" $high $title $suffix]
    record [format "clock report: skew %.1f ps %s%s" [expr {$high - $low}] $title $suffix]
    record [format "clock report: pins %d %s%s" $count $title $suffix]
  }
  record [format "clock report: skew %.1f ps all registers%s" $skew(registers) $suffix]
  record [format "clock report: skew %.1f ps registers and macros%s" $skew(everything) $suffix]
  foreach worker $::workers {
    record [format "clock report: pin arrival %.1f ps %s/clk%s" $pin_arrival($worker) $worker $suffix]
    record [format "clock report: insertion behind pin mean %.1f ps %s registers%s" $behind($worker) $worker $suffix]
  }
}
report_groups ""
report_clock_latency -clocks clk -digits 1

# List the worst path in full for the log
report_checks -path_delay $check -path_group clk -format full_clock_expanded -fields input_pin -digits 1

# Find the ten worst register paths of clk. Port paths are skipped, because an input
# delay has no launch clock path and an output delay's capture clock is a reference pin,
# for which the timer gives no pessimism credit. They fill the worst hundreds at the
# fast corner, so thousands of endpoints are listed. Everything is taken from a path end before the next timer command, which may
# free it. The credit is read from the timer's report of the path, as this version has
# no command that returns it, and a hold report lists it with a minus sign.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
set paths {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 10000 -path_group clk -sort_by_slack] {
  if {[llength $paths] == 10} break
  if {![$path_end is_check] || [$path_end target_clk_path] eq "NULL"} continue
  set launch [lreverse [[$path_end path] pins]]
  set capture [lreverse [[$path_end target_clk_path] pins]]
  if {[get_full_name [lindex $launch 0]] ni $clock_sources} continue
  set text ""
  sta::with_output_to_variable text { sta::report_path_end $::path_end }
  lappend paths [dict create launch $launch capture $capture start [get_property $path_end startpoint] \
    slack [sta::time_sta_ui [$path_end slack]] capture_insertion [sta::time_sta_ui [$path_end target_clk_delay]] text $text]
}
if {[llength $paths] < 10} {
  fail "only [llength $paths] register paths of clk were found"
}

# Walk the launch and capture clock paths of each from the clock port to their last shared pin
record ""
record [format "%4s %8s %-32s %8s %8s %8s %8s %8s  %s" Path Slack "Common pin" Late Early Credit Launch Capture "Launch and capture clock pins"]
set credits {}
set index 0
foreach path $paths {
  dict with path {}
  incr index
  set common ""
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin eq "" || $launch_pin ne $capture_pin} break
    set common $launch_pin
  }
  if {$common eq ""} {
    fail "path $index shares no clock pin"
  }
  set launch_clock_pin [lindex $launch [expr {[lsearch -exact $launch $start] - 1}]]
  if {[$launch_clock_pin instance] ne [$start instance]} {
    fail "path $index has no launch clock pin before [get_full_name $start]"
  }
  foreach pin [concat $launch $capture] {
    if {[dict exists $unannotated_pins [get_full_name $pin]]} {
      fail "path $index runs through [get_full_name $pin], which has no parasitics"
    }
  }
  set late [get_property $common arrival_max_rise]
  set early [get_property $common arrival_min_rise]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    set credit [expr {abs($credit)}]
  } elseif {abs($late - $early) < 0.05} {
    set credit 0.0
  } else {
    fail "the timer reports no pessimism credit for path $index, whose clock paths part at [get_full_name $common]"
  }
  if {abs($credit - ($late - $early)) > 0.1} {
    fail [format "path %d has a credit of %.2f ps, but the clock paths part at %s with %.2f ps between late and early" \
      $index $credit [get_full_name $common] [expr {$late - $early}]]
  }
  lappend credits $credit
  record [format "%4d %8.1f %-32s %8.1f %8.1f %8.1f %8.1f %8.1f  %s %s" $index $slack [get_full_name $common] \
    $late $early $credit [arrival $launch_clock_pin] $capture_insertion [get_full_name $launch_clock_pin] [get_full_name [lindex $capture end]]]
}
lassign [summary $credits] low mean high count
record [format "clock report: pessimism credit min %.1f ps over the %d worst %s paths" $low $count [expr {$check eq "max" ? "setup" : "hold"}]]
record [format "clock report: pessimism credit max %.1f ps over the %d worst %s paths" $high $count [expr {$check eq "max" ? "setup" : "hold"}]]

# Repeat the groups with the derates taken off
unset_timing_derate
report_groups ", no derate"

# Write the report only when every figure was found
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts "clock report: written to $report"
puts "clock report: pass"
