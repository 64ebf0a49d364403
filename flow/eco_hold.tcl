# Hold ECO on the routed database, one corner a session

# With both corners loaded, the flow's hold repair saw the fast corner with
# some of the slow corner's delays and passed endpoints that a session with
# the fast corner alone fails by up to 27 ps (run 08 at global route). This
# stage runs twice: MCTF_ECO_STEP=setup reads the slow corner, extracts the
# routed wires and lists the setup slack of every endpoint within reach of the
# buffers, and MCTF_ECO_STEP=hold reads the fast corner, finds the hold misses
# and buffers them within that setup slack.
source $::env(SCRIPTS_DIR)/util.tcl
set step $::env(MCTF_ECO_STEP)
set libs [expr {$step eq "setup" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs { read_liberty $lib }
# The round's input: the detailed route's database for the first round, the
# round before's for a later one (flow/eco_rounds.py)
read_db $::env(MCTF_ECO_IN)
# The flow's cell list holds here too: without it, the setup sizing of a
# trial took RVT and x1p5 cells.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco_before.spef
set setup_list $::env(RESULTS_DIR)/5_eco_setup.tsv
set slew_list $::env(RESULTS_DIR)/5_eco_slew.txt
set slow_hold_list $::env(RESULTS_DIR)/5_eco_hold_slow.tsv
set size_list $::env(RESULTS_DIR)/5_eco_sizes.tsv
set reach 200.0
# Cells and nets of a later round get the round in their names (eco2_...),
# clear of those that an earlier round left in the database.
set round [expr {[info exists ::env(MCTF_ECO_ROUND)] ? $::env(MCTF_ECO_ROUND) : 1}]
set ::mctf_prefix [expr {$round > 1 ? "eco$round" : "eco"}]

# The project's SDC is read again on the extracted wiring, as the sign-off
# reads it, so that the port budgets count from the routed tree's mean
# arrival. The SDC that the flow wrote names the register that was nearest
# the mean after the tree was built: in run 12 the sign-off's reference was
# clocked later, and the input paths into the intake, at -2 ps here, missed
# setup by 48 ps at the sign-off.
proc ::mctf_read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(MCTF_SDC)
  source $::env(MCTF_FLOW_DIR)/test_free.tcl
  set_propagated_clock [all_clocks]
}

# Port registers balanced at their clock gates. Port budgets count from the
# mean clock arrival at the registers on port paths, and the clock report
# holds each of them within 50 ps of that mean. The tree's own balancing
# (gate_balance.tcl) reads estimated wires: in run 22, u_gate_intake's copy
# clone7, whose 117 registers all take inputs, was 10.5 ps early after the
# tree and 47.5 ps early on the routed wiring at SS, and 24 of them were over
# 50 ps. The slow session measures the mean arrival of each gate copy's port
# registers on the extracted wiring and puts buffers in front of the copies
# more than MCTF_ECO_PORT_EARLY ps early, about MCTF_BALANCE_STEP ps each, and
# writes them to a list; the hold session puts the same buffers in first.
# Registers that no gate copy clocks, and late copies, are reported only.
source $::env(MCTF_FLOW_DIR)/clock_gates.tcl
set port_balance_list $::env(RESULTS_DIR)/5_eco_port_balance.tsv

# A clock buffer in front of a clock gate's clock pin, placed at the gate
proc ::mctf_gate_buffer {gate_name master name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "eco: clock gate $gate_name is not in the database" }
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block "${name}_out"]
  $buffered setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ::mctf_port_registers and ::mctf_port_arrivals
source $::env(MCTF_FLOW_DIR)/port_registers.tcl

# Slow session: buffers in rounds until no copy is early; {gate count} pairs
proc ::mctf_port_balance {} {
  set master [[ord::get_db] findMaster $::env(MCTF_BALANCE_BUFFER)]
  if {$master eq "NULL"} { error "eco: no cell $::env(MCTF_BALANCE_BUFFER) for clock balancing" }
  set step $::env(MCTF_BALANCE_STEP)
  set early $::env(MCTF_ECO_PORT_EARLY)
  set clock_pins [::mctf_port_registers]
  set added {}
  for {set round 1} {$round <= 3} {incr round} {
    lassign [::mctf_port_arrivals $clock_pins] mean means free
    set first [tcl::mathfunc::min {*}[dict values $means]]
    set last [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "eco: port balance round %d, %d port registers, mean %.1f ps, %d gate copies %.1f to %.1f ps from it, %d registers under no gate" \
      $round [llength $clock_pins] $mean [dict size $means] [expr {$first - $mean}] [expr {$last - $mean}] $free]
    set count 0
    dict for {gate value} $means {
      if {$mean - $value <= $early} continue
      set buffers [expr {max(1, int(floor(($mean - $value) / $step + 0.5)))}]
      puts [format "eco: gate copy %s %.1f ps early, %d buffers" $gate [expr {$mean - $value}] $buffers]
      for {set index 0} {$index < $buffers} {incr index} {
        set name "${::mctf_prefix}_port_clock_[llength $added]"
        ::mctf_gate_buffer $gate $master $name
        lappend added [list $gate $name]
        incr count
      }
    }
    if {$count == 0} break
  }
  return $added
}

# Pins over, or within a margin of, their slew or load limit, and their nets.
# report_check_types -violators is not used: on run 17's final database at the
# fast corner it listed no load violator and sta::max_capacitance_violation_count
# gave 0, while the plain report named _180534_/Y at 23.37 fF against 23.04,
# the pin that the sign-off fails. The plain report lists the worst pins by
# slack, so a list long enough to end in pins that meet their limit with room
# holds every pin below the margin; a line that does not parse stops the ECO.
#
# The ECO routes every signal net again, and a net with many loads can come
# out of that route with another tree. In run 18, net11214 (101 loads behind
# a BUFx10) met its slew limit with 242 ps at FF before the ECO and had
# 345 ps after it, with the same wire capacitance: the loads hung further
# down the tree. Between the two routes of run 18 the worst slew of a net
# grew by up to 1.44 times with 64 loads or more, 1.16 with 32 to 63, and
# 1.10 below. A pin's slew margin is widened by that factor of its net's
# load count (MCTF_ECO_SLEW_SPREAD: pairs of least load count and factor).
proc ::mctf_slew_spread {loads} {
  foreach {least factor} $::env(MCTF_ECO_SLEW_SPREAD) {
    if {$loads >= $least} { return $factor }
  }
  return 1.0
}

proc ::mctf_limit_nets {} {
  # with_output_to_variable runs its body out of this scope, where a variable
  # of the proc is unknown and the report comes back empty: a literal count
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_count 5000
  }
  set max_spread 1.0
  foreach {least factor} $::env(MCTF_ECO_SLEW_SPREAD) {
    set max_spread [expr {max($max_spread, $factor)}]
  }
  set nets {}
  set section ""
  set rows {}
  set last_short {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line in {"max slew" "max capacitance"}} {
      set section $line
      dict set rows $section 0
      continue
    }
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
    if {$section eq "" ||
        ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> name limit value slack]} {
      error "eco: cannot read the limit report line '$line'"
    }
    dict incr rows $section
    # the largest value that meets the limit with the margin
    set bound [expr {$limit * (1.0 - $::env(MCTF_ECO_LIMIT_MARGIN))}]
    set widest [expr {$section eq "max slew" ? $bound / $max_spread : $bound}]
    dict set last_short $section [expr {$value > $widest}]
    if {$value <= $widest} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    if {[llength $pin] == 0} { error "eco: pin $name of the limit report is not in the design" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    if {$section eq "max slew"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      set bound [expr {$bound / [::mctf_slew_spread $loads]}]
    }
    if {$value > $bound} { dict set nets [get_full_name $net] 1 }
  }
  foreach section {"max slew" "max capacitance"} {
    if {![dict exists $rows $section] || [dict get $rows $section] == 0} {
      error "eco: the limit report has no pin under '$section'"
    }
    if {[dict get $last_short $section]} {
      error "eco: all [dict get $rows $section] pins under '$section' are within the margin; the list may end too early"
    }
  }
  return [dict keys $nets]
}

# Slow corner: setup slack of the endpoints within reach
if {$step eq "setup"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  ::mctf_read_constraints

  set out [open $port_balance_list w]
  foreach pair [::mctf_port_balance] { puts $out [join $pair "\t"] }
  close $out

  # Setup misses are mended by cell sizes alone, so that no cell is added
  # here; the hold session applies the sizes from the list. Cells keep their
  # places until the hold session legalizes them with its own new cells.
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(MCTF_ECO_SETUP_MARGIN)]]
  puts "eco: $misses endpoints below $::env(MCTF_ECO_SETUP_MARGIN) ps of setup slack at the slow corner"
  puts "eco: worst setup slack before sizing [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  if {$misses > 0} {
    # The sizer tells the global router of each change: without its state
    # loaded, swapMaster stopped the session (signal 11 in addDirtyNet).
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(MCTF_ECO_SETUP_MARGIN) -sequence "sizeup" \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -max_passes 200
  }
  set out [open $size_list w]
  set sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { error "eco: the setup repair added $name" }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
      puts $out "$name\t$master"
      incr sized
    }
  }
  close $out
  puts "eco: $sized cells resized for setup, worst setup slack now [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

  set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $reach]
  set out [open $setup_list w]
  foreach path $paths {
    puts $out "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  }
  close $out
  puts "eco: [llength $paths] endpoints within $reach ps of setup at the slow corner"

  # Hold at the slow corner too: the scan inputs' first flops missed hold at
  # SS by more than at FF in run 09 (-34.2 against -17.8 ps), since the
  # clock's insertion delay grows faster than the port's path.
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(MCTF_ECO_HOLD_MARGIN)]
  set out [open $slow_hold_list w]
  foreach path $paths {
    puts $out "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  }
  close $out
  puts "eco: [llength $paths] endpoints below $::env(MCTF_ECO_HOLD_MARGIN) ps of hold slack at the slow corner"

  # Nets over, or near, their slew or load limit at the slow corner
  set nets [::mctf_limit_nets]
  set out [open $slew_list w]
  foreach name $nets { puts $out $name }
  close $out
  puts "eco: [llength $nets] nets over or near their slew or load limit at the slow corner"
  exit
}

read_spef $spef
::mctf_read_constraints

# The global router follows every change from here on: a net made before
# this point would get no guide.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The slow session's port-register balancing buffers, ahead of its sizes
set added {}
set balance_master [[ord::get_db] findMaster $::env(MCTF_BALANCE_BUFFER)]
set in [open $port_balance_list r]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] gate_name name
  lappend added [::mctf_gate_buffer $gate_name $balance_master $name]
}
close $in
puts "eco: [llength $added] port-register balancing buffers from the slow session"

# The slow session's cell sizes
set resized {}
set in [open $size_list r]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name master_name
  set inst [$block findInst $name]
  set sized_master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $sized_master eq "NULL"} { error "eco: cannot size $name to $master_name" }
  $inst swapMaster $sized_master
  lappend resized $inst
}
close $in
puts "eco: [llength $resized] cells resized from the slow session"

# Load limits are tighter at the fast corner: run 12 met them at SS and
# missed one at FF (23.45 fF against 23.04). Nets over a limit here join the
# slow session's list.
set in [open $slew_list r]
set slew_nets [split [string trim [read $in]] "\n"]
close $in
foreach name [::mctf_limit_nets] {
  if {$name ni $slew_nets} {
    lappend slew_nets $name
    puts "eco: $name over or near its slew or load limit at the fast corner"
  }
}
set setup_slack {}
set in [open $setup_list r]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name slack
  dict set setup_slack $name $slack
}
close $in

namespace eval ::mctf {
  # A buffer between a pin and its net, placed at the pin's cell
  proc buffer_before {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block "${name}_out"]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  # A buffer between a driver and every load of its net
  proc buffer_after {net master name} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block "${name}_out"]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      $iterm disconnect
      $iterm connect $buffered
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    return $buffer
  }

  proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Endpoints short of the hold margin at the fast corner
set margin $::env(MCTF_ECO_HOLD_MARGIN)
set fast_step $::env(MCTF_ECO_FAST_STEP)
set slow_step $::env(MCTF_ECO_SLOW_STEP)
set master [[ord::get_db] findMaster $::env(MCTF_ECO_BUFFER)]
set paths [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin]
puts "eco: [llength $paths] endpoints below $margin ps of hold slack at the fast corner"

# Buffers each endpoint needs: the larger count of the two corners
set need {}
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  dict set need $name [expr {int(ceil(($margin - [get_property $path slack]) / $fast_step))}]
}
set in [open $slow_hold_list r]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name slack
  set count [expr {int(ceil(($margin - $slack) / $slow_step))}]
  if {![dict exists $need $name] || [dict get $need $name] < $count} { dict set need $name $count }
}
close $in
puts "eco: [dict size $need] endpoints to buffer at either corner"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set short 0
dict for {name count} $need {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} { error "eco: hold endpoint $name is not a pin of the design" }

  # Keep the slow corner's setup slack clear of the added delay, with
  # MCTF_ECO_SETUP_KEEP ps left over.
  set setup [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $reach}]
  set room [expr {int(floor(($setup - $::env(MCTF_ECO_SETUP_KEEP)) / $slow_step))}]
  if {$count > $room} {
    puts "eco: $name needs $count buffers, setup leaves room for $room"
    set count [expr {max(0, $room)}]
    incr short
  }
  set iterm [sta::sta_to_db_pin $pin]
  for {set index 0} {$index < $count} {incr index} {
    lappend added [::mctf::buffer_before $iterm $master "${::mctf_prefix}_hold_[llength $added]"]
  }
}
puts "eco: [llength $added] hold buffers added, $short endpoints short of room"

# Scan ports without a port buffer
# The stitcher joins scan_in and scan_out straight to the chains' flops, and
# the port buffering of the floorplan stage saw them unconnected or tied.
set port_master [[ord::get_db] findMaster $::env(MCTF_ECO_PORT_BUFFER)]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set cells {}
  foreach iterm [$net getITerms] { lappend cells [[[$iterm getInst] getMaster] getName] }
  if {[$bterm getIoType] eq "INPUT" && [llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
  if {[$bterm getIoType] eq "OUTPUT" && [$net getFirstOutput] ne "NULL" &&
      [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [::mctf::buffer_after $net $port_master "${::mctf_prefix}_port_$port_buffers"]
  ::mctf::place_at $buffer $x $y
  lappend added $buffer
  incr port_buffers
}
puts "eco: $port_buffers scan port buffers added"

# Nets over their slew or load limit: the loads are cut into local groups,
# each behind a buffer at its centre. In run 09 the two nets over the limit
# had drivers with 80 ps of slew, but 80 and 40 loads over 118 um of low
# metal, whose resistance gave 0.48 ns at the far pins; a stronger driver
# would not have helped.
namespace eval ::mctf {
  # Split pins in half along the longer side until each group is small
  proc local_groups {iterms max_count max_span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $max_count && $width + $height <= $max_span} {
      return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms {
      lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
    set half [expr {[llength $sorted] / 2}]
    return [concat [local_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
      [local_groups [lrange $sorted $half end] $max_count $max_span]]
  }
}
set slew_master [[ord::get_db] findMaster $::env(MCTF_ECO_SLEW_BUFFER)]
set group_span [expr {$::env(MCTF_ECO_SLEW_SPAN_UM) * [$block getDbUnitsPerMicron]}]
set slew_buffers 0
foreach name $slew_nets {
  if {$name eq ""} continue
  # STA names a bus bit pass_width[6]; the database keeps its brackets escaped
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "eco: net $name over its limit has no driver in the database"
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend loads $iterm }
  }
  set groups [::mctf::local_groups $loads $::env(MCTF_ECO_SLEW_LOADS) $group_span]
  set centres {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }

  # Loads in several groups: the group nearest to the driver stays on it,
  # and each other group goes behind a buffer at its centre, on the driver's
  # net. The loads nearest to the driver keep their delay; the driver's net
  # then holds a few buffer inputs in place of the far loads.
  #
  # Run 19 copied a buffer that drove several groups onto its own input
  # instead, one copy a group. The copies loaded the input nets, often
  # driven by a BUFx2 of the placement's buffer trees: 136 pins missed the
  # slew limit at SS there (worst 0.394 ns at a copy's input), and setup
  # missed by 44 ps at SS through a BUFx2 that drove 26 pins with 0.276 ns.
  if {[llength $groups] > 1} {
    lassign [$driver getAvgXY] found driver_x driver_y
    set nearest 0
    set best -1
    set index 0
    foreach centre $centres {
      lassign $centre x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set index 0
    foreach group $groups centre $centres {
      if {$index == $nearest} {
        incr index
        continue
      }
      incr index
      set buffer [odb::dbInst_create $block $slew_master "${::mctf_prefix}_slew_$slew_buffers"]
      set local [odb::dbNet_create $block "${::mctf_prefix}_slew_${slew_buffers}_out"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $local
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $local
      ::mctf::place_at $buffer {*}$centre
      lappend added $buffer
      incr slew_buffers
    }
    puts "eco: [llength $loads] loads of $name in [llength $groups] groups, all but the nearest behind local buffers"
    continue
  }

  # Loads in one group: a buffer at its centre drives them all.
  foreach group $groups centre $centres {
    set buffer [odb::dbInst_create $block $slew_master "${::mctf_prefix}_slew_$slew_buffers"]
    set local [odb::dbNet_create $block "${::mctf_prefix}_slew_${slew_buffers}_out"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    ::mctf::place_at $buffer {*}$centre
    lappend added $buffer
    incr slew_buffers
  }
  puts "eco: [llength $loads] loads of $name behind local buffers"
}
puts "eco: $slew_buffers slew buffers added"

# Legalize the new cells only: every cell that was there before is locked
# while the placer runs. Left free (run 10), the placer shifted neighbours
# too, 497 nets had to be rerouted, and the router found a pin of an
# untouched neighbour without access (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [concat $added $resized] { $inst setPlacementStatus PLACED }
# One free site on each side of every new cell: abutted to a flop (run 12),
# new buffers left its SI or SE pin without an access point (DRT-1231).
foreach inst $added { dpl::set_padding_inst $inst $::env(MCTF_ECO_PADDING) $::env(MCTF_ECO_PADDING) }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# A trial on a copy may stop here, before the route (MCTF_ECO_TRIAL=1).
if {[info exists ::env(MCTF_ECO_TRIAL)] && $::env(MCTF_ECO_TRIAL)} {
  check_placement -verbose
  if {[info exists ::env(MCTF_ECO_TRIAL_ODB)]} { write_db $::env(MCTF_ECO_TRIAL_ODB) }
  puts "eco: trial stops before the route"
  exit
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental

# MCTF_ECO_FULL_REROUTE = 1: every signal wire is destroyed, and the router
# works from the guides alone, as in the flow's detailed route. Its route then
# changes the wiring under every path that the ECO judged, which in run 24
# cost a second round (hold at FF -1.1 ps on 27 endpoints after the first).
# MCTF_ECO_FULL_REROUTE = 0: only the touched nets are routed again and every
# other wire stays. Run 15's attempts at that stopped with DRT-1231 on scan
# pins of flops that the ECO had not touched; the cause, and the nets that
# are routed again for it, are in eco_access.py, which runs on the placed
# database ahead of each route attempt.
if {$::env(MCTF_ECO_FULL_REROUTE)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of all $destroyed signal nets destroyed, guides kept"
}

# The route runs in a session of its own, on the placed database, and this
# session waits with its own state for a retry. When a pin without an access
# point (DRT-1231) stops the router, the pins are read from the route's log,
# every wire of their cells' nets is destroyed, and the route runs again from
# the placed database. The router holds about as much memory as the first
# detailed route, so its thread count is pinned apart from the flow's, and
# this session's pages can go to swap meanwhile.
set placed $::env(RESULTS_DIR)/5_eco_placed.odb
set changed_list $::env(RESULTS_DIR)/5_eco_changed.txt
set out [open $changed_list w]
foreach inst [concat $added $resized] { puts $out [$inst getName] }
close $out
set attempts $::env(MCTF_ECO_ROUTE_ATTEMPTS)
for {set attempt 1} {1} {incr attempt} {
  write_db $placed
  set log_file $::env(LOG_DIR)/5_4_${::mctf_prefix}_route_$attempt.log
  set access_log $::env(LOG_DIR)/5_4_${::mctf_prefix}_access_$attempt.log
  if {!$::env(MCTF_ECO_FULL_REROUTE)} {
    if {[catch {
      exec env MCTF_ECO_PLACED=$placed MCTF_ECO_CHANGED=$changed_list $::env(OPENROAD_EXE) -python -exit -no_init \
        -threads $::env(MCTF_ECO_THREADS) $::env(MCTF_FLOW_DIR)/eco_access.py >& $access_log
    } message]} {
      error "eco: the access check failed in attempt $attempt (see [file tail $access_log]): $message"
    }
    puts [exec grep {^eco access:} $access_log]
  }
  set failed [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(MCTF_ECO_THREADS) \
      $::env(MCTF_FLOW_DIR)/eco_route.tcl >& $log_file
  } message]
  if {!$failed} break
  set in [open $log_file r]
  set text [read $in]
  close $in
  set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]]
  set names {}
  foreach item $pins {
    if {![string match {*DRT-1231*} $item]} { lappend names $item }
  }
  if {$attempt >= $attempts || [llength $names] == 0} {
    error "eco: detailed route failed in attempt $attempt (see [file tail $log_file]): $message"
  }
  foreach pin_name $names {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: the router names $pin_name, whose cell is not in the design" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "eco: wires of [$net getName] destroyed for pin $pin_name"
    }
  }
  puts "eco: route attempt $attempt stopped with DRT-1231 on [llength $names] pins, run again"
}
puts "eco: routed in attempt $attempt"
write_sdc [file rootname $::env(MCTF_ECO_OUT)].sdc
