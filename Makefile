# mctf build targets

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 8
WORK_HOME ?= build/flow

# VARIANT names the database that the views, the sign-off and the project's
# own checks read. The flow builds base.
VARIANT ?= base
BASE_RESULTS := $(WORK_HOME)/results/asap7/mctf/base
RESULTS := $(WORK_HOME)/results/asap7/mctf/$(VARIANT)
VIEWS := $(WORK_HOME)/views$(if $(filter-out base,$(VARIANT)),-$(VARIANT))

# The platform sets DONT_USE_CELLS itself, so our list must come from the
# command line. DFFHQx4 has no scan twin, and RVT cells are loaded only for
# the clock gates and the ports' driving cell. Synthesis maps to LVT alone,
# and SLVT is left to timing repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK_HOME)) \
	NUM_CORES=$(NUM_CORES)
ORFS_VARIANT = $(ORFS) FLOW_VARIANT=$(VARIANT)

.PHONY: synth floorplan place cts grt route eco final gds views signoff-early check-floorplan clean \
	cases check-cases model-tests bench verify ci signoff check-cells clock-report reset-paths four-state four-state-self-test scan-flush power-ratios layout-picture

synth:
	$(ORFS) synth DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL'

floorplan: synth
	$(ORFS) floorplan DONT_USE_CELLS='$(DONT_USE)'

place: floorplan
	$(ORFS) place DONT_USE_CELLS='$(DONT_USE)'

cts: place
	$(ORFS) cts DONT_USE_CELLS='$(DONT_USE)'

grt: cts
	$(ORFS) grt DONT_USE_CELLS='$(DONT_USE)'

route: grt
	$(ORFS) route DONT_USE_CELLS='$(DONT_USE)'

# Hold ECO on the routed database, in rounds (flow/eco_rounds.py says how
# they run and when they stop). With ECO_ROUNDS 0, round 0 checks the
# detailed route's database first and no round runs if it keeps every
# margin, after the threshold-voltage step if need be. The detailed route's
# 5_route.odb stays as it wrote it; the ECO's result is 5_eco.odb, which the
# final stage reads. The stage runs again only when the content of its
# inputs changes.
ECO_ROUNDS ?= 0
ECO_MAX_ROUNDS ?= 3
ECO_INPUTS = $(BASE_RESULTS)/5_route.odb $(BASE_RESULTS)/5_route.sdc flow/eco_rounds.py flow/eco_hold.tcl flow/eco_access.py \
	flow/eco_route.tcl flow/eco_check.tcl flow/eco_vt.tcl flow/clock_gates.tcl flow/port_registers.tcl flow/test_free.tcl flow/config.mk \
	constraints/func.sdc
eco: route
	$(PYTHON_EXE) flow/eco_rounds.py --results $(BASE_RESULTS) --rounds $(ECO_ROUNDS) --max-rounds $(ECO_MAX_ROUNDS) \
	  $(foreach file,$(ECO_INPUTS),--input $(file)) -- $(ORFS) DONT_USE_CELLS='$(DONT_USE)'

# The final stage on the ECO's database: the flow's fill step only copies
# the routed database on this platform (no metal fill), so the copy is made
# here from 5_eco.odb, and the flow's final report step writes 6_final.*.
# The GDS is merged from 6_final.def. Each runs once for the content of its
# inputs (scripts/stage.py): the flow's own finish and gds targets are not
# called, since their merge hangs on a phony klayout check and ran again at
# every call (three merges in one make signoff of 439794f).
STAGE = $(PYTHON_EXE) scripts/stage.py
final: eco
	$(STAGE) --name final --stamp $(BASE_RESULTS)/6_final.stamp \
	  --input $(BASE_RESULTS)/5_eco.odb --input $(BASE_RESULTS)/5_eco.sdc --input flow/final_names.tcl \
	  --input flow/config.mk --value "$(DONT_USE)" \
	  --output $(BASE_RESULTS)/6_final.odb --output $(BASE_RESULTS)/6_final.def --output $(BASE_RESULTS)/6_final.v \
	  --output $(BASE_RESULTS)/6_final.spef --output $(BASE_RESULTS)/6_final.sdc -- \
	  $(MAKE) --no-print-directory final-steps

.PHONY: final-steps
final-steps:
	cp $(RESULTS)/5_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_eco.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_eco.sdc $(RESULTS)/6_final.sdc
	$(ORFS_VARIANT) do-6_report DONT_USE_CELLS='$(DONT_USE)'

gds: final
	$(STAGE) --name gds --stamp $(BASE_RESULTS)/6_final_gds.stamp \
	  --input $(BASE_RESULTS)/6_final.def --input flow/config.mk \
	  --output $(BASE_RESULTS)/6_final.gds -- \
	  $(ORFS) do-gds DONT_USE_CELLS='$(DONT_USE)'

# One session a corner, so that the fast view never carries the slow corner's
# clock-to-output times, and from a copy of the final SDC without
# set_driving_cell, which write_timing_model would count into every arc of
# the clock port. The views' stage (6_views) links the final database and
# parasitics. The LEF comes from our own script, which keeps the reserved M7
# tracks open.
views: gds
	mkdir -p $(VIEWS)
	ln -sf 6_final.odb $(RESULTS)/6_views.odb
	ln -sf 6_final.spef $(RESULTS)/6_views.spef
	grep -v '^set_driving_cell ' $(RESULTS)/6_final.sdc > $(RESULTS)/6_views.sdc
	! grep -q driving_cell $(RESULTS)/6_views.sdc
	$(ORFS_VARIANT) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow DONT_USE_CELLS='$(DONT_USE)'
	cp $(RESULTS)/mctf_slow.lib $(VIEWS)/
	$(ORFS_VARIANT) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typ DONT_USE_CELLS='$(DONT_USE)'
	cp $(RESULTS)/mctf_typ.lib $(VIEWS)/
	$(ORFS_VARIANT) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast DONT_USE_CELLS='$(DONT_USE)'
	cp $(RESULTS)/mctf_fast.lib $(VIEWS)/
	RESULTS_DIR=$(RESULTS) MCTF_VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/abstract_lef.tcl
	cp $(RESULTS)/6_final.v $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef $(RESULTS)/6_views.sdc \
		constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	$(MAKE) --no-print-directory power-views VARIANT=$(VARIANT)

signoff-early: place
	signoff run signoff/mctf.toml --early $(BASE_RESULTS)/3_place.odb --out build/signoff-early

PLACED_ODB ?= $(BASE_RESULTS)/3_place.odb
check-floorplan: place
	openroad -python -exit -no_init -no_splash scripts/check_floorplan.py \
		--settings flow/config.mk \
		--floorplan $(BASE_RESULTS)/2_floorplan.odb \
		--placed $(PLACED_ODB)

# Test cases and the RTL checks

cases:
	$(PYTHON_EXE) model/make_cases.py

check-cases:
	$(PYTHON_EXE) model/make_cases.py --check

model-tests:
	$(PYTHON_EXE) model/test_model.py

bench:
	signoff run signoff/mctf.toml --only lock,design,bench --out build/signoff-bench

verify:
	signoff run signoff/mctf.toml --only lock,design,bench,coverage,mutants --out build/signoff-verify

# CI: the RTL checks beside the flow through global placement, then the
# early sign-off and the floorplan check on the placed database.
ci: check-recipes model-tests
	$(MAKE) --no-print-directory -j2 verify place
	$(MAKE) --no-print-directory signoff-early check-floorplan check-cells

# Everything from a clean checkout to GDS, then the whole sign-off run and,
# beside it, the hand-off views and the project's own checks on the final
# database. Every check runs even when an earlier one fails; the target fails
# if any did. The sign-off run's output goes to build/NAME.log, whose end is
# printed when it is done.
# SIGNOFF_ARGS=--record writes the run's main figures to runs/, against
# which later runs are judged.
FINAL_ODB = $(RESULTS)/6_final.odb
SIGNOFF_ARGS ?=
FOUR_STATE_ARGS ?=
define SIGNOFF_STEPS
	mkdir -p build; status=0; \
	signoff run $(1) --out build/$(2) $(SIGNOFF_ARGS) > build/$(2).log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory power-ratios VARIANT=$(3) || { echo "own check power-ratios failed"; status=1; }; \
	$(MAKE) --no-print-directory views VARIANT=$(3) || { echo "hand-off views failed"; status=1; }; \
	$(MAKE) --no-print-directory unit-sizes VARIANT=$(3) > build/$(2)_unit_sizes.rst || { echo "unit sizes failed"; status=1; }; \
	for check in check-floorplan check-cells scan-flush four-state reset-paths; do \
	  $(MAKE) --no-print-directory $$check VARIANT=$(3) PLACED_ODB=$(WORK_HOME)/results/asap7/mctf/$(3)/6_final.odb \
	    || { echo "own check $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory clock-report VARIANT=$(3) CLOCK_ODB=$(WORK_HOME)/results/asap7/mctf/$(3)/6_final.odb \
	  CLOCK_SPEF=$(WORK_HOME)/results/asap7/mctf/$(3)/6_final.spef || status=1; \
	for extra in $(4); do $(MAKE) --no-print-directory $$extra || { echo "$$extra failed"; status=1; }; done; \
	wait $$run || status=1; \
	tail -n 80 build/$(2).log; \
	for failed in $(sort $(BASE_RESULTS)/5_eco.failed $(WORK_HOME)/results/asap7/mctf/$(3)/5_eco.failed); do \
	  if [ -f $$failed ]; then echo "an ECO stage failed:"; cat $$failed; status=1; fi; \
	done; \
	exit $$status
endef

signoff: gds
	$(call SIGNOFF_STEPS,signoff/mctf.toml,signoff,base)

# The sign-off and release recipes as the shell gets them, after $(call):
# a shell variable must reach the shell as $name, never as $$name, which
# the shell reads as its own process number and the letters after it
.PHONY: check-recipes
check-recipes:
	$(shell mkdir -p build)$(file >build/recipes.sh,$(call SIGNOFF_STEPS,CONFIG,NAME,VARIANT,EXTRA)$(call RELEASE_STEPS,CONFIG,NAME,VIEWS))
	@if grep -n '\$$\$$' build/recipes.sh; then echo "check-recipes: a recipe passes \$$\$$ to the shell"; exit 1; fi
	@grep -q 'wait \$$run' build/recipes.sh && grep -q 'exit \$$status' build/recipes.sh || \
	  { echo "check-recipes: the recipes' wait and exit lines are not as expected"; exit 1; }
	@echo "check-recipes: the shell gets \$$run, \$$status and the loop variables"

# Clock insertion delay and skew, one corner a session
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
clock-report:
	for corner in slow fast; do \
	  $(ORFS_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    MCTF_CORNER=$$corner MCTF_ODB=$(abspath $(CLOCK_ODB)) MCTF_SDC_IN=$(CURDIR)/constraints/func.sdc \
	    MCTF_SPEF=$(CLOCK_SPEF) DONT_USE_CELLS='$(DONT_USE)' || exit 1; \
	done

# reg_ack's fall after cfg_rst_n, held to the 1 ns bound of the asynchronous
# inputs without the port's output delay
RESET_ODB ?= $(RESULTS)/6_final.odb
RESET_SPEF ?= $(RESULTS)/6_final.spef
RESET_BOUND_PS ?= 1000
reset-paths:
	$(ORFS_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/reset_paths.tcl RUN_LOG_NAME_STEM=reset_paths \
	  MCTF_ODB=$(abspath $(RESET_ODB)) MCTF_SPEF=$(abspath $(RESET_SPEF)) MCTF_RESET_BOUND_PS=$(RESET_BOUND_PS) \
	  DONT_USE_CELLS='$(DONT_USE)'

check-cells: place
	openroad -python -exit -no_init -no_splash scripts/check_cells.py $(PLACED_ODB)

# Shift through every chain, on the routed netlist unless another is named
SCAN_NETLIST ?= $(RESULTS)/6_final.v
scan-flush:
	$(PYTHON_EXE) scripts/scan_flush.py $(SCAN_NETLIST) --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--chains $(BASE_RESULTS)/scan_chains.txt

# Idle and Haar power ratios, on the routed netlist and its parasitics unless
# others are named; POWER_SPEF= left empty falls back to placement estimates.
POWER_WORK ?= build/power$(if $(filter-out base,$(VARIANT)),-$(VARIANT))
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(RESULTS)/6_final.spef
power-ratios:
	$(PYTHON_EXE) scripts/power_ratios.py --netlist $(POWER_NETLIST) --odb $(POWER_ODB) \
		$(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(POWER_WORK) --flow-home $(FLOW_HOME)

# Four-state reset run in Icarus, on a generic netlist of the RTL
four-state:
	scripts/four_state.sh \
		--out $(CURDIR)/build/four_state$(if $(filter-out base,$(VARIANT)),-$(VARIANT))

four-state-self-test:
	scripts/four_state.sh --self-test --out build/four_state/self-test

# README picture from the final database
layout-picture:
	openroad -python -exit -no_init -no_splash scripts/layout_picture.py $(FINAL_ODB) doc/layout.png

clean:
	rm -rf $(WORK_HOME) build/signoff-early build/signoff-bench build/signoff-verify build/signoff \
		build/power build/four_state build/unit_sizes.rst

include scripts/handoff.mk
