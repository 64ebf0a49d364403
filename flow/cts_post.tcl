# After the tree: SRAM clocks, timing against the built tree, repair

# Each SRAM clock pin joins the leaf net of its own clock's tree whose driver
# is nearest the pin, so the SRAM is clocked with its flops.
namespace eval ::mctf {
  proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set has_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          if {![string match ICG* [$master getName]]} { set has_register 1 }
          continue
        }
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
        }
        if {[llength $outputs] == 1} { lappend queue [lindex $outputs 0] }
      }
      if {$has_register} { lappend leaves $net }
    }
    return $leaves
  }
}

namespace eval ::mctf {
  # The one input pin of a buffer or inverter, or "" for any other cell
  proc single_input {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    return [lindex $inputs 0]
  }

  # A new cell of master on a new net, placed at x y; its input joins net_in.
  # The net's name differs from the cell's: a SPEF reader takes a node
  # 'name:8' of a net that shares its name with a cell for pin 8 of that
  # cell, and drops it (STA-1652, run 12).
  proc clock_buffer {master name net_in x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [single_input $inst] connect $net_in
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
  }
}

# Each SRAM clock pin gets a copy of the driver of the leaf nearest to it, fed
# from that driver's input, so that the SRAM is clocked with its flops at the
# same depth. Joined to the leaf itself (run 08), three SRAM pins of 25 fF
# each loaded one leaf of 17 registers, whose far registers then saw 85 ps of
# clock slew at TT against the limit of 60.
set block [ord::get_db_block]
set ram_buffers 0
foreach entry $::mctf_macro_clocks {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach leaf [::mctf::tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set driver [$best getFirstOutput]
  set input ""
  if {$driver ne "NULL"} { set input [::mctf::single_input [$driver getInst]] }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    $iterm connect $best
    puts "cts: $inst_name clock on [$best getName]"
    continue
  }
  set net [::mctf::clock_buffer [[$driver getInst] getMaster] "mctf_ram_clk_$ram_buffers" [$input getNet] $x $y]
  $iterm connect $net
  incr ram_buffers
  puts "cts: $inst_name clock on [$net getName], a copy of the driver of [$best getName]"
}

# Registers far from their leaf's driver get a buffer of their own. The tree
# builder left two reset synchronizer flops 89 um from their leaf's driver in
# run 08 (82 ps of clock slew at TT); leaves whose registers lay within 63 um
# stayed within the limit.
set far_limit [expr {$::env(MCTF_CLOCK_FAR_UM) * [$block getDbUnitsPerMicron]}]
set far_master [[ord::get_db] findMaster $::env(MCTF_CLOCK_FAR_BUFFER)]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach pin [$net getITerms] {
    if {$pin eq $driver || ![$pin isClocked]} continue
    lassign [$pin getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far $pin }
  }
  if {[llength $far] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach pin $far {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $far]
  set local [::mctf::clock_buffer $far_master "mctf_clk_far_$far_buffers" $net \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach pin $far {
    $pin disconnect
    $pin connect $local
  }
  incr far_buffers
  puts "cts: $count registers of [$net getName] beyond $::env(MCTF_CLOCK_FAR_UM) um moved to [$local getName]"
}
puts "cts: $ram_buffers SRAM clock buffers, $far_buffers far-register clock buffers"

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
source $::env(MCTF_FLOW_DIR)/test_free.tcl
source $::env(MCTF_FLOW_DIR)/gate_balance.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
