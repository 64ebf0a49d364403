# SYNTH_CANONICALIZE_TCL: map the RTL's register arrays to flip-flops before
# synthesis proper. Left to the stock script, memory_share widens some arrays
# (sixteen 12-bit words become two 96-bit words), and the flops then carry
# word and bit indices that no longer name the RTL's array elements, so the
# sign-off's RTL proof pairs the wrong registers. Mapped here, each word keeps
# the name <array>[<word>] as the RTL reads it.
# Sourced by Yosys's Tcl, where 'proc' is Tcl's own: call each pass through
# 'yosys'.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
