# ECO 1 route in place: the changed nets are routed around every kept wire

read_db $::env(MCTF_ECO1_PLACED)
set_thread_count $::env(MCTF_ECO1_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
global_connect
if {![design_is_routed]} { error "eco1: the route left unrouted nets" }
write_db $::env(MCTF_ECO1_OUT)
