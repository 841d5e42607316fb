# Supply domains and isolation from the power intent

# Read the UPF in a child interpreter that records supply sets, domains and
# isolation strategies, and passes over every other command. Returns a dict:
# domains {name {elements power ground}} and isolation {name {domain elements clamp location}}.
proc read_upf {upf_file} {
  set reader [interp create]
  $reader eval {
    set supply_sets {}
    set domains {}
    set isolation {}
    proc unknown {args} {}
    proc create_supply_set {name args} {
      global supply_sets
      foreach {option value} $args {
        if {$option eq "-function"} {
          dict set supply_sets $name [lindex $value 0] [lindex $value 1]
        }
      }
    }
    proc create_power_domain {name args} {
      global domains
      set elements {}
      set supply {}
      foreach {option value} [lsearch -all -inline -not -exact $args -include_scope] {
        switch -- $option {
          -elements { set elements $value }
          -supply { set supply [lindex $value 1] }
        }
      }
      dict set domains $name [list $elements $supply]
    }
    proc set_isolation {name args} {
      global isolation
      set options [dict create -domain {} -elements {} -clamp_value {} -location {}]
      foreach {option value} $args {
        dict set options $option $value
      }
      dict set isolation $name [list [dict get $options -domain] [dict get $options -elements] \
        [dict get $options -clamp_value] [dict get $options -location]]
    }
  }
  $reader eval [list source $upf_file]
  set supply_sets [$reader eval {set supply_sets}]
  set domains {}
  dict for {name entry} [$reader eval {set domains}] {
    lassign $entry elements supply
    if {![dict exists $supply_sets $supply power] || ![dict exists $supply_sets $supply ground]} {
      error "power intent: domain $name has no supply set with power and ground"
    }
    dict set domains $name [list $elements [dict get $supply_sets $supply power] [dict get $supply_sets $supply ground]]
  }
  set isolation [$reader eval {set isolation}]
  interp delete $reader
  return [dict create domains $domains isolation $isolation]
}

proc read_upf_domains {upf_file} {
  dict get [read_upf $upf_file] domains
}
