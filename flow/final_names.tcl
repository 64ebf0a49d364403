# PRE_FINAL_REPORT_TCL: no net may share its name with a cell

# A Verilog netlist cannot hold a wire and a cell of one name: Yosys stops on
# it, and a SPEF reader takes the net's nodes for the cell's pins (run 12,
# where the clock tree's own buffers and their nets shared names). Such nets
# get the suffix _net before the final database, netlist and parasitics are
# written. The layout is unchanged.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL"} {
    utl::error FLW 942 "Net $name shares its name with a cell, and $new is taken"
  }
  $net rename $new
  incr renamed
}
puts "final: $renamed nets renamed apart from cells of the same name"
