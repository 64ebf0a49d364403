# ECO 1 route from the guides: every signal wire is destroyed and routed again

read_db $::env(MCTF_ECO1_PLACED)
set_thread_count $::env(MCTF_ECO1_THREADS)
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1: wires of all $destroyed signal nets destroyed, guides kept"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
global_connect
if {![design_is_routed]} { error "eco1: the route left unrouted nets" }
write_db $::env(MCTF_ECO1_OUT)
