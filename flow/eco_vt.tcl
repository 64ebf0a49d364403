# ECO threshold-voltage step on the routed database, at the slow corner
#
# Run after the last ECO round when its check is short on slew at SS or its
# setup slack at SS is under MCTF_ECO_SETUP_MARGIN. It changes no wire: each
# change swaps a cell for its twin of the next lower threshold voltage (LVT to
# SLVT), whose layout differs from it only in the implant layers, so pins,
# outline and the routed wiring stay as they are and the round's parasitics
# still hold. Slew: the driver of each pin that is over its limit or within
# MCTF_ECO_CHECK_LIMIT_MARGIN of it. Setup: the resizer's threshold-voltage
# move alone (repair_timing -sequence vt_swap). Hold, which a faster cell can
# only lower, is read again by the check that follows, at every corner.
#
# Two sessions. MCTF_ECO_VT_STEP = choose reads MCTF_ECO_IN (the round's
# database), extracts its wiring as the check does, chooses the swaps and
# writes them to MCTF_ECO_VT_LIST. The resizer, with the global router's
# state loaded as it needs, destroyed the wires of every net on the cells
# that it swapped (12 nets open at sign-off in run 28's first trial), so
# its database is not kept: MCTF_ECO_VT_STEP = apply reads MCTF_ECO_IN
# again with no timer or router loaded, swaps the listed masters in the
# database alone, checks that every net keeps its wire and writes
# MCTF_ECO_OUT.

if {$::env(MCTF_ECO_VT_STEP) eq "apply"} {
  read_db $::env(MCTF_ECO_IN)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set wired_before 0
  foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wired_before } }
  set in [open $::env(MCTF_ECO_VT_LIST) r]
  set count 0
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco vt: no cell $name in [file tail $::env(MCTF_ECO_IN)]" }
    if {[[$inst getMaster] getName] ne $before} { error "eco vt: $name is not $before" }
    set master [$db findMaster $after]
    if {$master eq "NULL"} { error "eco vt: no master $after" }
    if {![$inst swapMaster $master]} { error "eco vt: $name could not take $after" }
    incr count
  }
  close $in
  set wired_after 0
  foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wired_after } }
  if {$wired_after != $wired_before} {
    error "eco vt: $wired_before nets had wires before the swaps and $wired_after after"
  }
  puts "eco vt: $count cells swapped to SLVT in the database, $wired_after nets keep their wires"
  write_db $::env(MCTF_ECO_OUT)
  exit 0
}

source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(MCTF_ECO_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
# The round's wiring, extracted as its check extracts it
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(MCTF_ECO_VT_LIST)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
source $::env(MCTF_FLOW_DIR)/test_free.tcl
set_propagated_clock [all_clocks]

set limit_margin $::env(MCTF_ECO_CHECK_LIMIT_MARGIN)
set setup_margin $::env(MCTF_ECO_SETUP_MARGIN)
set db [ord::get_db]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# The SLVT twin of an LVT master, or "" where there is none
proc ::mctf_vt_twin {db name} {
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
  if {[$db findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Pins over their slew limit or within the margin of it. The report lists the
# worst pins first and must end in a pin that keeps the margin (as in
# eco_check.tcl), so that every pin below it does too.
proc ::mctf_slew_short {limit_margin} {
  with_output_to_variable report { report_check_types -max_slew -max_count 5000 }
  set short {}
  set rows 0
  set last_short 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} \
          $line -> name limit value slack]} {
      error "eco vt: cannot read the slew report line '$line'"
    }
    incr rows
    set last_short [expr {$limit <= 0 || ($limit - $value) / $limit < $limit_margin}]
    if {$last_short} { lappend short [list $name [expr {100.0 * ($limit - $value) / $limit}]] }
  }
  if {$rows == 0} { error "eco vt: the slew report has no pin" }
  if {$last_short} { error "eco vt: all $rows pins of the slew report are within the margin" }
  return $short
}

set swapped {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set short [::mctf_slew_short $limit_margin]
  puts "eco vt: pass $pass, [llength $short] pins over or within [expr {100 * $limit_margin}]% of their slew limit"
  if {[llength $short] == 0} break
  set changed 0
  foreach item $short {
    lassign $item name room
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { puts "eco vt: $name is a port, left as it is"; continue }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { puts "eco vt: $name has no single driving cell pin, left"; continue }
    set cell [get_cells -of_objects $drivers]
    set inst [sta::sta_to_db_inst $cell]
    set inst_name [$inst getName]
    set twin [::mctf_vt_twin $db [[$inst getMaster] getName]]
    puts "eco vt: $name [format %.1f $room]% under its limit, driver $inst_name [[$inst getMaster] getName] -> [expr {$twin eq "" ? "no twin" : $twin}]"
    if {$twin eq ""} continue
    replace_cell $cell $twin
    incr changed
  }
  if {$changed == 0} break
}

# Setup at SS by threshold voltage alone
set misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $setup_margin]]
puts "eco vt: $misses endpoints below $setup_margin ps of setup slack, worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
if {$misses > 0} {
  # The resizer tells the global router of each change: without its state
  # loaded, replaceCell stopped the session (signal 11 in instItermsDirty).
  # This session's database is not written (see above).
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -max_passes 200 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -match_cell_footprint
  puts "eco vt: setup after the swaps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}

# Every change must be a swap of threshold voltage: same footprint, no new cell
set out [open $::env(MCTF_ECO_VT_LIST) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco vt: $name was added" }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {[::mctf_vt_twin $db $before] ne $after} {
    error "eco vt: $name went from $before to $after, not to its SLVT twin"
  }
  puts $out "$name\t$before\t$after"
  incr count
}
close $out
if {[llength [dict keys $masters]] != [llength [$block getInsts]]} { error "eco vt: a cell was removed" }
puts "eco vt: $count cells to swap to SLVT"
