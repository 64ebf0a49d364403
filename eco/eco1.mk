# ECO 1 on release 1.1's layout: the REVISION register, included by the Makefile

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RESULTS := $(WORK_HOME)/results/asap7/mctf/eco1
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1

.PHONY: eco1-sources eco1-synth

# Patched copies of the RTL, the bench and the synthesis stubs. They are
# written to a scratch folder and copied over by content, so that files
# that did not change keep their dates.
eco1-sources:
	rm -rf $(ECO1_DIR)/patched && mkdir -p $(ECO1_DIR)/patched/flow
	cp -r rtl tb tests $(ECO1_DIR)/patched/
	cp flow/cell_stubs.v $(ECO1_DIR)/patched/flow/
	patch -s -p1 -d $(ECO1_DIR)/patched < eco/rtl.patch
	patch -s -p1 -d $(ECO1_DIR)/patched < eco/tb.patch
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1_DIR)/patched/ $(ECO1_SRC)/

# The patched RTL through the base's synthesis settings
ECO1_VERILOG = $(sort $(wildcard $(CURDIR)/$(ECO1_SRC)/rtl/*.sv)) $(CURDIR)/$(ECO1_SRC)/flow/cell_stubs.v
eco1-synth: eco1-sources
	$(STAGE) --name eco1-synth --stamp $(ECO1_RESULTS)/1_synth.stamp \
	  $$(for file in $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/flow/cell_stubs.v; do echo --input $$file; done) \
	  --input flow/config.mk --input flow/synth_names.tcl --value "$(DONT_USE)" \
	  --output $(ECO1_RESULTS)/1_2_yosys.v -- \
	  $(MAKE) --no-print-directory eco1-synth-steps

.PHONY: eco1-synth-steps
eco1-synth-steps:
	rm -f $(ECO1_RESULTS)/1_*
	$(ECO1_ORFS) synth VERILOG_FILES='$(ECO1_VERILOG)' DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL'

# Registers whose next state the patch changes, and the gates that feed them
ECO1_LIBERTY = --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*' \
	--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
eco1-cones: eco1-synth synth
	$(STAGE) --name eco1-cones --stamp $(ECO1_RESULTS)/eco_cones.stamp \
	  --input $(BASE_RESULTS)/1_2_yosys.v --input $(ECO1_RESULTS)/1_2_yosys.v --input eco/changed_cones.py \
	  --output $(ECO1_RESULTS)/eco_edits.tsv --output $(ECO1_RESULTS)/eco_cones.txt -- \
	  $(PYTHON_EXE) eco/changed_cones.py --before $(BASE_RESULTS)/1_2_yosys.v --after $(ECO1_RESULTS)/1_2_yosys.v \
	    $(ECO1_LIBERTY) --out $(ECO1_RESULTS)/eco_cones.json --report $(ECO1_RESULTS)/eco_cones.txt \
	    --edits $(ECO1_RESULTS)/eco_edits.tsv

# The edits on release 1.1's final database: new cells on fill sites next
# to their loads, every other cell where it was, the dead gates removed
eco1-apply: eco1-cones final
	$(STAGE) --name eco1-apply --stamp $(ECO1_RESULTS)/5_eco_placed.stamp \
	  --input $(BASE_RESULTS)/6_final.odb --input $(ECO1_RESULTS)/eco_edits.tsv --input eco/apply.tcl \
	  --input flow/config.mk \
	  --output $(ECO1_RESULTS)/5_eco_placed.odb --output $(ECO1_RESULTS)/5_eco_nets.txt -- \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=5_eco1_apply \
	    MCTF_ECO1_BASE=$(abspath $(BASE_RESULTS)/6_final.odb) MCTF_ECO1_EDITS=$(abspath $(ECO1_RESULTS)/eco_edits.tsv) \
	    DONT_USE_CELLS='$(DONT_USE)'

# Route, then the check at SS, FF and TT on the ECO's own extraction (the
# hold ECO's check script). Three attempts at routing the changed nets
# alone left corner-spacing violations or did not converge
# (runs/30-eco1-revision.rst), so the route rebuilds every signal net's
# wiring on the kept guides, as the hold ECO does; ECO1_ROUTE=special
# selects the route of the changed nets with every other net held.
ECO1_ROUTE ?= full
ECO1_THREADS ?= 12
eco1-route: eco1-apply
	$(STAGE) --name eco1-route --stamp $(ECO1_RESULTS)/5_eco.stamp \
	  --input $(ECO1_RESULTS)/5_eco_placed.odb --input $(ECO1_RESULTS)/5_eco_nets.txt --input eco/route.py \
	  --input eco/route_incremental.tcl --input eco/destroy_wires.tcl --input eco/write_def.tcl \
	  --input eco/route_special.py --input eco/route_full.tcl --input flow/eco_check.tcl --input flow/config.mk \
	  --value "$(ECO1_ROUTE) $(ECO1_THREADS)" \
	  --output $(ECO1_RESULTS)/5_eco.odb --output $(ECO1_RESULTS)/5_eco.sdc -- \
	  $(MAKE) --no-print-directory eco1-route-steps

.PHONY: eco1-route-steps eco1-cones eco1-apply eco1-route eco1-final eco1-gds eco1-except
eco1-route-steps:
	$(PYTHON_EXE) eco/route.py --method $(ECO1_ROUTE) --results $(ECO1_RESULTS) --attempts 5 \
	  --log-dir $(WORK_HOME)/logs/asap7/mctf/eco1 --threads $(ECO1_THREADS) \
	  --record $(ECO1_RESULTS)/5_eco_route.txt -- $(ECO1_ORFS) DONT_USE_CELLS='$(DONT_USE)'
	cp $(BASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_eco.sdc
	for corner in slow fast typ; do \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_eco1_check_$$corner \
	    MCTF_CORNER=$$corner MCTF_ECO_ROUND=1 MCTF_ECO_CHECK_ODB=$(abspath $(ECO1_RESULTS)/5_eco.odb) \
	    DONT_USE_CELLS='$(DONT_USE)' || exit 1; \
	done
	rm -f $(ECO1_RESULTS)/5_eco.failed
	if grep -l 'below margin' $(ECO1_RESULTS)/5_eco_check1_*.rpt > $(ECO1_RESULTS)/5_eco.failed; then \
	  echo "ECO 1 check below its margins"; else rm -f $(ECO1_RESULTS)/5_eco.failed; fi

# Final stage and GDS, once each for the content of their inputs
eco1-final: eco1-route
	$(STAGE) --name eco1-final --stamp $(ECO1_RESULTS)/6_final.stamp \
	  --input $(ECO1_RESULTS)/5_eco.odb --input $(ECO1_RESULTS)/5_eco.sdc --input flow/final_names.tcl \
	  --input flow/config.mk --value "$(DONT_USE)" \
	  --output $(ECO1_RESULTS)/6_final.odb --output $(ECO1_RESULTS)/6_final.def --output $(ECO1_RESULTS)/6_final.v \
	  --output $(ECO1_RESULTS)/6_final.spef --output $(ECO1_RESULTS)/6_final.sdc -- \
	  $(MAKE) --no-print-directory final-steps VARIANT=eco1

eco1-gds: eco1-final
	$(STAGE) --name eco1-gds --stamp $(ECO1_RESULTS)/6_final_gds.stamp \
	  --input $(ECO1_RESULTS)/6_final.def --input flow/config.mk \
	  --output $(ECO1_RESULTS)/6_final.gds -- \
	  $(ECO1_ORFS) do-gds DONT_USE_CELLS='$(DONT_USE)'

# The sign-off configuration's [frozen] except list must name exactly the
# cells that the ECO removed
eco1-except: eco1-apply
	$(PYTHON_EXE) eco/except_list.py signoff/mctf_eco1.toml $(ECO1_RESULTS)/5_eco_removed.txt

# The patched RTL and bench through the sign-off's design and bench checks
.PHONY: eco1-bench
eco1-bench: eco1-sources
	signoff run signoff/mctf_eco1.toml --only lock,design,bench --out build/signoff-eco1-bench

# What the top sees change: release 1.1's views against the ECO's
.PHONY: eco1-views-compare
eco1-views-compare:
	$(MAKE) --no-print-directory views VARIANT=base
	$(PYTHON_EXE) eco/compare_views.py $(WORK_HOME)/views $(WORK_HOME)/views-eco1 > build/eco1_views_compare.txt
	cat build/eco1_views_compare.txt
