# ECO check on the routed database (the detailed route's, or a round's), one
# corner a session

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(MCTF_CORNER)
set libs [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typ $::env(TYP_LIB_FILES)] $corner]
foreach lib $libs { read_liberty $lib }
set round [expr {[info exists ::env(MCTF_ECO_ROUND)] ? $::env(MCTF_ECO_ROUND) : 1}]
if {![info exists ::env(MCTF_ECO_CHECK_ODB)]} { error "eco check: MCTF_ECO_CHECK_ODB names no database" }
set odb_file $::env(MCTF_ECO_CHECK_ODB)
read_db $odb_file
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the wiring that the round's own route left. The slow session
# writes them and the fast and typical sessions read them again while they
# are newer than the database.
set spef $::env(RESULTS_DIR)/5_eco_check.spef
if {$corner eq "slow" || ![file exists $spef] || [file mtime $spef] < [file mtime $odb_file]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# Constraints as the ECO and the sign-off read them
set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
source $::env(MCTF_FLOW_DIR)/test_free.tcl
set_propagated_clock [all_clocks]

set hold_margin $::env(MCTF_ECO_CHECK_HOLD_MARGIN)
set setup_margin $::env(MCTF_ECO_SETUP_MARGIN)
set limit_margin $::env(MCTF_ECO_CHECK_LIMIT_MARGIN)
set rows {}

# Hold and setup slack
set hold_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_margin]]
lappend rows hold $hold_worst $hold_margin $hold_short [expr {$hold_short > 0}]
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_short [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $setup_margin]]
# After a round, setup is reported but starts no round: the next round's
# setup step sizes only, and a miss of the setup margin there is left to the
# sign-off. On the detailed route's database (round 0, and 0v after its
# threshold-voltage step) no round has sized for setup yet, so a miss of the
# margin starts round 1.
set untouched [string match {0*} $round]
lappend rows setup $setup_worst $setup_margin $setup_short [expr {$untouched && $setup_short > 0}]

# Port registers: the farthest register's clock arrival from their mean,
# which the port budgets count from (port_registers.tcl). On the detailed
# route's database (round 0 and 0v, which no round has balanced) a register farther
# than MCTF_ECO_CHECK_PORT_SPREAD ps starts round 1, whose first step
# balances them at their clock gates. After a round the row is reported only,
# since a later round balances the gate copies by the same rule again.
source $::env(MCTF_FLOW_DIR)/clock_gates.tcl
source $::env(MCTF_FLOW_DIR)/port_registers.tcl
set port_margin $::env(MCTF_ECO_CHECK_PORT_SPREAD)
lassign [::mctf_port_spread [::mctf_port_registers] $port_margin] port_mean port_worst port_far
lappend rows port $port_worst $port_margin $port_far [expr {$untouched && $port_far > 0}]

# Slew and load limits. The plain report lists the worst pins first, and the
# list must end in a pin that meets its limit with the margin, so that it
# holds every pin below it (eco_hold.tcl reads the same report).
with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -max_count 5000
}
set section ""
set rows_seen {}
set counts {}
set worst {}
set last_short {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line in {"max slew" "max capacitance"}} {
    set section $line
    dict set counts $section 0
    dict set worst $section 1.0
    dict set rows_seen $section 0
    continue
  }
  if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
  if {$section eq "" ||
      ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> name limit value slack]} {
    error "eco check: cannot read the limit report line '$line'"
  }
  dict incr rows_seen $section
  set share [expr {$limit > 0 ? ($limit - $value) / $limit : -1.0}]
  dict set worst $section [expr {min([dict get $worst $section], $share)}]
  set short [expr {$share < $limit_margin}]
  dict set last_short $section $short
  if {$short} { dict incr counts $section }
}
foreach section {"max slew" "max capacitance"} label {slew load} {
  if {![dict exists $rows_seen $section] || [dict get $rows_seen $section] == 0} {
    error "eco check: the limit report has no pin under '$section'"
  }
  if {[dict get $last_short $section]} {
    error "eco check: all [dict get $rows_seen $section] pins under '$section' are within the margin; the list may end too early"
  }
  set count [dict get $counts $section]
  lappend rows $label [expr {100.0 * [dict get $worst $section]}] [expr {100.0 * $limit_margin}] $count [expr {$count > 0}]
}

# Report and flag
set below 0
set out [open $::env(RESULTS_DIR)/5_eco_check${round}_$corner.rpt w]
puts $out "ECO check, round $round, $corner corner, [file tail $odb_file]"
puts $out "Slack in ps; for port, the farthest port register's clock arrival from their mean in ps; for slew and load, the least room under the limit in % of it."
puts $out [format "%-6s %10s %10s %8s  %s" check worst margin below status]
foreach {check value margin count short} $rows {
  set unit [expr {$check in {hold setup port} ? "ps" : "%"}]
  set status [expr {$short ? "SHORT" : ($count > 0 ? "reported" : "met")}]
  puts $out [format "%-6s %8.1f%-2s %8.1f%-2s %8d  %s" $check $value $unit $margin $unit $count $status]
  incr below $short
}
puts $out "result: [expr {$below ? "below margin" : "margins kept"}]"
close $out
set in [open $::env(RESULTS_DIR)/5_eco_check${round}_$corner.rpt r]
puts [read $in]
close $in
