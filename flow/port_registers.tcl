# Port registers and their clock arrivals: the hold ECO balances them at
# their clock gates (eco_hold.tcl), and the ECO check holds their spread
# (eco_check.tcl). Needs clock_gates.tcl and a timer with the constraints read.

# {register clock pin} of each register of clock clk that a port path starts
# or ends at
proc ::mctf_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000] {
    set pin [get_property $path startpoint]
    if {[$pin is_top_level_port]} continue
    dict set registers [get_full_name [$pin instance]] 1
  }
  set clock_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} { lappend clock_pins $pin }
  }
  if {[llength $clock_pins] == 0} { error "eco: no port register of clk found" }
  return $clock_pins
}

# Mean arrival (between early and late) in ps of the port registers, over all
# and for each gate copy: {mean {gate mean ...} free_count}
proc ::mctf_port_arrivals {clock_pins} {
  set ::mctf::gate_cache {}
  set all {}
  set by_gate {}
  set free 0
  foreach pin $clock_pins {
    set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    lappend all $time
    set gate [::mctf::gate_above [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      incr free
      continue
    }
    dict lappend by_gate $gate $time
  }
  set means {}
  dict for {gate times} $by_gate {
    dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $means $free]
}

# Spread of the port registers' clock arrivals: {mean worst count}, in ps,
# where worst is the largest distance of a register's mean arrival (between
# early and late) from the mean over all of them, and count the registers
# farther than bound from it
proc ::mctf_port_spread {clock_pins bound} {
  set times {}
  foreach pin $clock_pins {
    lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set count 0
  foreach time $times {
    set distance [expr {abs($time - $mean)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $bound} { incr count }
  }
  return [list $mean $worst $count]
}
