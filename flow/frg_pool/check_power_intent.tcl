# Power intent check

source flow/frg_pool/settings.tcl
source flow/frg_pool/upf_domains.tcl
source flow/common/read_kit.tcl
read_verilog $::env(POOL_NETLIST)
link_design frg_pool
set upf_file $power_intent
if {[info exists ::env(POOL_UPF)]} {
  set upf_file $::env(POOL_UPF)
}
puts "power intent check: $upf_file on $::env(POOL_NETLIST)"
set block [ord::get_db_block]
set intent [read_upf $upf_file]
set faults {}

# Domains
set switched {}
dict for {name domain} [dict get $intent domains] {
  lassign $domain elements power ground
  if {[llength $elements]} {
    lappend switched $name
  }
}
if {[llength $switched] != 1} {
  lappend faults "expected one switched domain, found [llength $switched]"
}
set domain_name [lindex $switched 0]
lassign [dict get $intent domains $domain_name] elements power ground
if {$power eq "VDD" || $ground ne "VSS"} {
  lappend faults "$domain_name is fed by $power and $ground, not by its own rail and the shared VSS"
}
foreach name $elements {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend faults "$domain_name names $name, which is no block instance of the netlist"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frg_worker" && [$inst getName] ni $elements} {
    lappend faults "[$inst getName] is a worker outside $domain_name"
  }
}

# Isolation strategies
set covered {}
dict for {name strategy} [dict get $intent isolation] {
  lassign $strategy domain strategy_elements clamp location
  if {$domain ne $domain_name || $clamp ne "0" || $location ne "parent"} {
    lappend faults "$name is not a clamp to 0 in the parent of $domain_name"
  }
  lappend covered {*}$strategy_elements
}
foreach name $elements {
  if {[llength [lsearch -all -exact $covered $name]] != 1} {
    lappend faults "$name has [llength [lsearch -all -exact $covered $name]] isolation strategies, not one"
  }
}

# The registers, blocks and ports that a net's value comes from, through logic
proc support {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      dict set found [$port getName] 1
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        dict set found [$driver getName] 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  lsort [dict keys $found]
}

# Clamps in the netlist: every worker output through an AND clamp, all clamps of a
# worker enabled from the same always-on registers and ports, no two workers alike
set enables {}
foreach name $elements {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set own_enables {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $term} continue
      set cell [$load getInst]
      if {![string match AND2x*_ASAP7_75t_* [[$cell getMaster] getName]]} {
        lappend faults "$name/[[$term getMTerm] getName] reaches [$cell getName] without a clamp"
        continue
      }
      set other [$cell findITerm [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]]
      dict set own_enables [support [$other getNet]] 1
    }
    if {[llength [$net getBTerms]]} {
      lappend faults "$name/[[$term getMTerm] getName] drives a top port without a clamp"
    }
  }
  if {[dict size $own_enables] != 1} {
    lappend faults "$name's clamps are enabled from [dict size $own_enables] different sources"
    continue
  }
  set enable [lindex [dict keys $own_enables] 0]
  if {[dict exists $enables $enable]} {
    lappend faults "$name shares its clamp enable with [dict get $enables $enable]"
  }
  dict set enables $enable $name
  foreach source $enable {
    if {$source in $elements} {
      lappend faults "the clamp enable of $name comes from the switched domain ($source)"
    }
  }
  puts "power intent check: $name clamps enabled from [join $enable {, }]"
}

foreach fault $faults {
  puts "power intent check: $fault"
}
if {[llength $faults]} {
  error "power intent check: FAIL, [llength $faults] faults"
}
puts "power intent check: pass, [llength $elements] workers on $power, each behind its own clamps"
