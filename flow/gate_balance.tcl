# Gated subtrees balanced at their gates

# The tree builder reaches the clock gate copies at times that differ by up to
# 90 ps (fast corner), while the registers under one copy lie within a few ps
# of each other (run 07). Scan chains cross from copy to copy, so that spread
# becomes hold to repair on thousands of chain steps. We measure the mean
# arrival at each copy's registers and put buffers in front of the early
# copies' clock pins, each worth about MCTF_BALANCE_STEP ps, until each is
# within half a step of the latest. The free registers and the SRAMs hung on the tree are left alone.
source $::env(MCTF_FLOW_DIR)/clock_gates.tcl

namespace eval ::mctf {
  # A buffer between a pin and its net, placed at (x, y)
  proc buffer_before {iterm master x y name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block "${name}_out"]
    $buffered setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # Mean late arrival at the registers of each gate
  proc gate_arrivals {} {
    variable gate_cache
    set gate_cache {}
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set gate [gate_above [sta::sta_to_db_pin $pin]]
      if {$gate eq ""} continue
      dict lappend arrivals $gate [get_property $pin arrival_max_rise]
    }
    set means {}
    dict for {gate values} $arrivals {
      dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
  }
}

set balance_cell [[ord::get_db] findMaster $::env(MCTF_BALANCE_BUFFER)]
if {$balance_cell eq "NULL"} {
  utl::error FLW 961 "No cell $::env(MCTF_BALANCE_BUFFER) for clock balancing"
}
set unit $::env(MCTF_BALANCE_STEP)
set target ""
set inserted 0
set block [ord::get_db_block]
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set means [::mctf::gate_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "cts: balance round %d, %d gates, mean arrival %.1f to %.1f ps" \
    $round [dict size $means] $earliest $latest]

  # The target stays at the first round's latest gate, so that a copy that
  # ends a little late is not chased by all the others.
  if {$target eq ""} { set target $latest }
  set added 0
  dict for {gate mean} $means {
    set count [expr {int(floor(($target - $mean) / $unit + 0.5))}]
    if {$count <= 0} continue
    set gate_inst [$block findInst $gate]
    lassign [$gate_inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      ::mctf::buffer_before [$gate_inst findITerm CLK] $balance_cell $x $y \
        "clock_balance_[expr {$inserted + $added}]"
      incr added
    }
  }
  set inserted [expr {$inserted + $added}]
  if {$added == 0} break
}
estimate_parasitics -placement
set means [::mctf::gate_arrivals]
puts [format "cts: %d balancing buffers ahead of the clock gates, mean arrival now %.1f to %.1f ps" \
  $inserted [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
global_connect
