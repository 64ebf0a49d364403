# ORFS design configuration for mctf (ASAP7)

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = asap7
export DESIGN_NAME     = mctf
export DESIGN_NICKNAME = mctf

# Sources and constraints
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) $(FLOW_DIR)/cell_stubs.v
export SYNTH_HDL_FRONTEND  = slang
# The winner search of the connection mapper unrolls past slang's default limit.
export SYNTH_SLANG_ARGS    = --unroll-limit=100000
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export MCTF_SDC            = $(SDC_FILE)
export MCTF_FLOW_DIR       = $(FLOW_DIR)

# Libraries
# The clock gates and the ports' driving cell are RVT cells, so the RVT
# sequential and buffer libraries are loaded beside LVT and SLVT. The Makefile
# keeps every other RVT cell out of mapping and repair with DONT_USE_CELLS.
RAM_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_64x28
RAM_LEFS  = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
RAM_LIBS  = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
RVT_SLOW  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
RVT_FAST  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(RAM_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(RAM_LIBS) $(RVT_SLOW)
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

RVT_TYP   = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(RVT_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(RVT_FAST)
# The typical corner serves the hand-off views only (make views).
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(RVT_TYP)

# Synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The die is fixed at the specification's area limit, with the core 2.16 um
# inside it on 1004 rows of 3561 sites (the outline run 21 sized at 48%).
export DIE_AREA            = 0 0 196.614 275.400
export CORE_AREA           = 2.160 2.160 194.454 273.240
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl

# Macros
export MCTF_MACRO_HALO      = 2.16
export MCTF_WINDOW_CHANNEL  = 22
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X    = $(MCTF_MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(MCTF_MACRO_HALO)

# Power grid
export TOP_M8_STRAP_PITCH = 10.8
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/supply_pins.tcl

# Pins and placement
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export PLACE_DENSITY         = 0.62

# Fill: the clock gates and the ports' buffers are RVT cells, and the filler
# step finds no filler for the RVT implant unless the RVT fillers are listed.
FILL_VTS = L SL R
export FILL_CELLS = $(foreach vt,$(FILL_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
  DECAPx10_ASAP7_75t_$(vt))

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Clock tree and repair
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 5
# At most this many registers behind one copy of a clock gate (gate_split.tcl)
export MCTF_GATE_SINKS        = 128
export MCTF_CLOCK_FAR_UM      = 60
export MCTF_CLOCK_FAR_BUFFER  = BUFx6f_ASAP7_75t_L
# Buffers put ahead of the early gate copies (gate_balance.tcl)
export MCTF_BALANCE_BUFFER    = BUFx2_ASAP7_75t_L
export MCTF_BALANCE_STEP      = 18

# Hold ECO on the routed database (eco_hold.tcl): buffers of about the given
# delay at each corner go ahead of each endpoint below the margin. Setup
# misses at the slow corner are sized up to the setup margin first: with 5 ps
# a trial on run 12's routed database reached +5.5 ps by 50 cells, with 15 ps
# +15.9 ps by 91 cells, against -48.4 ps before.
# The block keeps 6 ps of hold at every corner for the top's flat analysis
# (a sign-off goal). The check after each round's route (eco_check.tcl, at
# SS, FF and TT) holds hold to that and slew and load to 1% below their
# limits. The ECO aims 8 ps higher, since its route rebuilds every signal
# net's wiring under the paths it judged: run 24's first round aimed at 6 ps
# and its route left FF hold at -1.1 ps (7.1 ps taken away) and SS hold at
# +4.9 ps. A hold buffer goes in only where setup at SS keeps
# MCTF_ECO_SETUP_KEEP ps.
export MCTF_ECO_HOLD_MARGIN = 14
export MCTF_ECO_SETUP_MARGIN = 15
export MCTF_ECO_SETUP_KEEP = 12
export MCTF_ECO_CHECK_HOLD_MARGIN  = 6
export MCTF_ECO_CHECK_LIMIT_MARGIN = 0.01
# The check of the detailed route's database (round 0) holds every port
# register's clock arrival within this many ps of their mean, 5 ps inside
# the 50 ps that the port budgets allow, since no round has balanced them
export MCTF_ECO_CHECK_PORT_SPREAD = 45
export MCTF_ECO_BUFFER      = BUFx2_ASAP7_75t_L
export MCTF_ECO_FAST_STEP   = 10
export MCTF_ECO_SLOW_STEP   = 20
export MCTF_ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L
export MCTF_ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
# Gate copies whose port registers are clocked more than this many ps ahead
# of all port registers' mean get balancing buffers (eco_hold.tcl); run 22's
# routed tree had one copy 47.5 ps early at SS, against at most 50 allowed
export MCTF_ECO_PORT_EARLY  = 20
# Loads a slew buffer takes, and the half perimeter of their box
export MCTF_ECO_SLEW_LOADS  = 16
export MCTF_ECO_SLEW_SPAN_UM = 30
# Pins whose slew or load slack is below this share of their limit have their
# loads put behind slew buffers (run 17 missed one load limit by 0.33 fF at FF)
export MCTF_ECO_LIMIT_MARGIN = 0.02
# Slew margins widen with a net's load count, since the ECO's route can give
# a net with many loads another tree: least load count and factor, in pairs
# (eco_hold.tcl gives run 18's figures)
export MCTF_ECO_SLEW_SPREAD = 64 1.5 32 1.2 0 1.1
export MCTF_ECO_THREADS     = 12
export MCTF_ECO_ROUTE_ATTEMPTS = 3
# 1: route every signal net again from its guide; 0: only the nets that the
# ECO changed, on the pin access of the route before (eco_access.py), which
# does not serve yet (runs/26-incremental-eco.rst)
export MCTF_ECO_FULL_REROUTE = 1
# Free sites kept on each side of a new cell
export MCTF_ECO_PADDING     = 1

# Final stage: no net shares its name with a cell
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl

# Reports
export SKIP_REPORT_METRICS = 1
