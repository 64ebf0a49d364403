# The clock gate above a register, shared by the tree's balancing
# (gate_balance.tcl) and the ECO's port-register balancing (eco_hold.tcl)
namespace eval ::mctf {
  variable gate_cache {}

  # The clock gate whose subtree holds a register's clock pin, or "" if none
  proc gate_above {iterm} {
    variable gate_cache
    set net [$iterm getNet]
    set visited {}
    set gate ""
    while {$net ne "NULL"} {
      set name [$net getName]
      if {[dict exists $gate_cache $name]} {
        set gate [dict get $gate_cache $name]
        break
      }
      lappend visited $name
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend inputs $pin }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
    foreach name $visited { dict set gate_cache $name $gate }
    return $gate
  }
}
