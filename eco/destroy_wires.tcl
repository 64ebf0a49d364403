# Wires of the nets on the pins that stopped the router (DRT-1231)

read_db $::env(MCTF_ECO1_PLACED)
set block [ord::get_db_block]
set out [open $::env(MCTF_ECO1_NETS) a]
foreach pin_name [split $::env(MCTF_ECO1_PINS) " "] {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco1: the router names $pin_name, whose cell is not in the design" }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: pin $pin_name has no net" }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $out [$net getName]
  puts "eco1: wires of [$net getName] destroyed for pin $pin_name"
}
close $out
write_db $::env(MCTF_ECO1_PLACED)
