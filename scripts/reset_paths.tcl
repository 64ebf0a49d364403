# Delay from cfg_rst_n to reg_ack at the slow corner, which the constraints leave without a setup check

set bound $::env(MCTF_RESET_BOUND_PS)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(MCTF_ODB)
read_spef $::env(MCTF_SPEF)

# Ports and derates as in the functional constraints, with no clock, so that
# reg_ack's output delay does not count
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_max_delay $bound -from [get_ports cfg_rst_n] -to [get_ports reg_ack]

# The report comes first: a later report_checks frees the path ends that
# find_timing_paths returned, and reading their slack then stopped the
# session with a segmentation fault (run 37's final database).
report_checks -from [get_ports cfg_rst_n] -to [get_ports reg_ack] -path_delay max -fields {slew cap} -digits 1
set paths [find_timing_paths -from [get_ports cfg_rst_n] -to [get_ports reg_ack] -path_delay max \
  -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "reset_paths: no path from cfg_rst_n to reg_ack"
  exit 1
}

set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    puts "reset_paths: unreadable slack $slack"
    exit 1
  }
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
set delay [expr {$bound - $worst}]
puts [format "reset_paths: %d paths from cfg_rst_n to reg_ack, longest %.1f ps, bound %s ps" \
  [llength $paths] $delay $bound]
if {$worst < 0} {
  puts "reset_paths: FAIL, reg_ack falls later than the bound after cfg_rst_n"
  exit 1
}
puts "reset_paths: PASS"
