# mctf build targets

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 8
WORK_HOME ?= build/flow

RESULTS := $(WORK_HOME)/results/asap7/mctf/base

# The platform sets DONT_USE_CELLS itself, so our list must come from the
# command line. DFFHQx4 has no scan twin, and RVT cells are loaded only for
# the clock gates and the ports' driving cell. Synthesis maps to LVT alone,
# and SLVT is left to timing repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK_HOME)) \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts grt route eco final gds views signoff-early check-floorplan clean \
	cases check-cases bench verify ci signoff check-cells clock-report four-state four-state-self-test scan-flush power-ratios layout-picture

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

# Hold ECO on the routed database, in rounds. Each round reads the routed
# database, adds its cells and routes again; its result takes the routed
# database's place, so that the next round and the finishing stage start
# from it, and the database before it is kept beside it
# (5_3_route_before_eco_ROUND.odb). A later round reads the wiring that the
# round before routed.
# The ECO picks its buffers on the wiring before its own route, so after
# every round a check reads the new wiring at the slow and the fast corner
# (flow/eco_check.tcl, one session a corner) and writes
# 5_eco_checkROUND_CORNER.rpt. While hold, slew or load is below the ECO's
# margins there, another round runs, up to ECO_MAX_ROUNDS in all. ECO_ROUNDS
# rounds run in any case.
# Should a round fail, the routed database goes on as the rounds before left
# it so that the sign-off still gives its verdict, 5_eco.failed says so, and
# `make signoff` fails at its end. A check that cannot run, or margins still
# short after the last round, fail the stage in the same way. A new route
# (5_3_fillcell.odb) makes every round run again.
ECO_ROUNDS ?= 1
ECO_MAX_ROUNDS ?= 3
eco: route
	if [ ! -f $(RESULTS)/5_eco.done ] || [ $(RESULTS)/5_3_fillcell.odb -nt $(RESULTS)/5_eco.done ]; then \
	  rm -f $(RESULTS)/5_eco.failed $(RESULTS)/5_eco_round*.done $(RESULTS)/5_eco_check*.rpt; \
	fi
	if [ -f $(RESULTS)/5_eco.failed ]; then exit 0; fi; \
	round=1; \
	while :; do \
	  stem=5_4_eco$$( [ $$round -gt 1 ] && echo $$round ); \
	  if [ ! -f $(RESULTS)/5_eco_round$$round.done ]; then \
	    if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=$${stem}_setup MCTF_ECO_STEP=setup MCTF_ECO_ROUND=$$round DONT_USE_CELLS='$(DONT_USE)' && \
	       $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=$${stem}_hold MCTF_ECO_STEP=hold MCTF_ECO_ROUND=$$round DONT_USE_CELLS='$(DONT_USE)'; then \
	      cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_route_before_eco_$$round.odb && \
	      cp $(RESULTS)/5_eco.odb $(RESULTS)/5_route.odb && \
	      cp $(RESULTS)/5_eco.sdc $(RESULTS)/5_route.sdc || exit 1; \
	      touch $(RESULTS)/5_eco_round$$round.done; \
	    else \
	      echo "eco: round $$round FAILED; the routed database goes on without it" | tee $(RESULTS)/5_eco.failed; \
	      break; \
	    fi; \
	  fi; \
	  reports=""; \
	  for corner in slow fast; do \
	    report=$(RESULTS)/5_eco_check$${round}_$$corner.rpt; \
	    reports="$$reports $$report"; \
	    [ $$report -nt $(RESULTS)/5_eco_round$$round.done ] && continue; \
	    rm -f $$report; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=$${stem}_check_$$corner \
	      MCTF_CORNER=$$corner MCTF_ECO_ROUND=$$round DONT_USE_CELLS='$(DONT_USE)' || rm -f $$report; \
	  done; \
	  if [ "$$(cat $$reports 2>/dev/null | grep -c '^result: ')" != 2 ]; then \
	    echo "eco: the check of round $$round FAILED to run (logs $${stem}_check_*)" | tee $(RESULTS)/5_eco.failed; \
	    break; \
	  fi; \
	  if grep -q '^result: below margin' $$reports; then short=1; else short=0; fi; \
	  if [ $$short = 0 ] && [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	  if [ $$short = 1 ] && [ $$round -ge $(ECO_MAX_ROUNDS) ]; then \
	    echo "eco: FAILED, still below margin after round $$round of $(ECO_MAX_ROUNDS):" | tee $(RESULTS)/5_eco.failed; \
	    grep -h 'SHORT' $$reports | tee -a $(RESULTS)/5_eco.failed; \
	    break; \
	  fi; \
	  round=$$((round + 1)); \
	done; \
	touch $(RESULTS)/5_eco.done

final: eco
	$(ORFS) finish DONT_USE_CELLS='$(DONT_USE)'

gds: final
	$(ORFS) gds DONT_USE_CELLS='$(DONT_USE)'

# One session a corner, so that the fast view never carries the slow corner's
# clock-to-output times, and from a copy of the final SDC without
# set_driving_cell, which write_timing_model would count into every arc of
# the clock port. The views' stage (6_views) links the final database and
# parasitics. The LEF comes from our own script, which keeps the reserved M7
# tracks open.
views: final
	mkdir -p $(WORK_HOME)/views
	ln -sf 6_final.odb $(RESULTS)/6_views.odb
	ln -sf 6_final.spef $(RESULTS)/6_views.spef
	grep -v '^set_driving_cell ' $(RESULTS)/6_final.sdc > $(RESULTS)/6_views.sdc
	! grep -q driving_cell $(RESULTS)/6_views.sdc
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow DONT_USE_CELLS='$(DONT_USE)'
	cp $(RESULTS)/mctf_slow.lib $(WORK_HOME)/views/
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typ DONT_USE_CELLS='$(DONT_USE)'
	cp $(RESULTS)/mctf_typ.lib $(WORK_HOME)/views/
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast DONT_USE_CELLS='$(DONT_USE)'
	cp $(RESULTS)/mctf_fast.lib $(WORK_HOME)/views/
	RESULTS_DIR=$(RESULTS) MCTF_VIEWS_DIR=$(WORK_HOME)/views openroad -no_init -exit flow/abstract_lef.tcl
	cp $(RESULTS)/6_final.v $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef $(RESULTS)/6_views.sdc \
		constraints/func.sdc constraints/shift.sdc $(WORK_HOME)/views/
	$(MAKE) --no-print-directory power-views

signoff-early: place
	signoff run signoff/mctf.toml --early $(RESULTS)/3_place.odb --out build/signoff-early

PLACED_ODB ?= $(RESULTS)/3_place.odb
check-floorplan: place
	openroad -python -exit -no_init -no_splash scripts/check_floorplan.py \
		--settings flow/config.mk \
		--floorplan $(RESULTS)/2_floorplan.odb \
		--placed $(PLACED_ODB)

# Test cases and the RTL checks

cases:
	$(PYTHON_EXE) model/make_cases.py

check-cases:
	$(PYTHON_EXE) model/make_cases.py --check

bench:
	signoff run signoff/mctf.toml --only lock,design,bench --out build/signoff-bench

verify:
	signoff run signoff/mctf.toml --only lock,design,bench,coverage,mutants --out build/signoff-verify

# CI: the RTL checks beside the flow through global placement, then the
# early sign-off and the floorplan check on the placed database.
ci:
	$(MAKE) --no-print-directory -j2 verify place
	$(MAKE) --no-print-directory signoff-early check-floorplan check-cells

# Everything from a clean checkout to GDS, then the whole sign-off run and,
# beside it, the hand-off views and the project's own checks on the final
# database. Every check runs even when an earlier one fails; the target fails
# if any did. The sign-off run's output goes to build/signoff.log, whose end
# is printed when it is done.
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv,
# against which later runs are judged.
FINAL_ODB := $(RESULTS)/6_final.odb
SIGNOFF_ARGS ?=
signoff: gds
	mkdir -p build; status=0; \
	signoff run signoff/mctf.toml --out build/signoff $(SIGNOFF_ARGS) > build/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory power-ratios || { echo "own check power-ratios failed"; status=1; }; \
	$(MAKE) --no-print-directory views || { echo "hand-off views failed"; status=1; }; \
	$(MAKE) --no-print-directory unit-sizes > build/unit_sizes.rst || { echo "unit sizes failed"; status=1; }; \
	for check in check-floorplan check-cells scan-flush four-state; do \
	  $(MAKE) --no-print-directory $$check PLACED_ODB=$(FINAL_ODB) || { echo "own check $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	wait $$run || status=1; \
	tail -n 80 build/signoff.log; \
	if [ -f $(RESULTS)/5_eco.failed ]; then echo "the ECO stage failed:"; cat $(RESULTS)/5_eco.failed; status=1; fi; \
	exit $$status

# Clock insertion delay and skew, one corner a session
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
clock-report:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    MCTF_CORNER=$$corner MCTF_ODB=$(abspath $(CLOCK_ODB)) MCTF_SDC_IN=$(CURDIR)/constraints/func.sdc \
	    MCTF_SPEF=$(CLOCK_SPEF) DONT_USE_CELLS='$(DONT_USE)' || exit 1; \
	done

check-cells: place
	openroad -python -exit -no_init -no_splash scripts/check_cells.py $(PLACED_ODB)

# Shift through every chain, on the routed netlist unless another is named
SCAN_NETLIST ?= $(RESULTS)/6_final.v
scan-flush:
	$(PYTHON_EXE) scripts/scan_flush.py $(SCAN_NETLIST) --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--chains $(RESULTS)/scan_chains.txt

# Idle and Haar power ratios, on the routed netlist and its parasitics unless
# others are named; POWER_SPEF= left empty falls back to placement estimates.
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(RESULTS)/6_final.spef
power-ratios:
	$(PYTHON_EXE) scripts/power_ratios.py --netlist $(POWER_NETLIST) --odb $(POWER_ODB) \
		$(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work build/power --flow-home $(FLOW_HOME)

# Four-state reset run in Icarus, on a generic netlist of the RTL
four-state:
	scripts/four_state.sh --out build/four_state

four-state-self-test:
	scripts/four_state.sh --self-test --out build/four_state/self-test

# README picture from the final database
layout-picture:
	openroad -python -exit -no_init -no_splash scripts/layout_picture.py $(FINAL_ODB) doc/layout.png

clean:
	rm -rf $(WORK_HOME) build/signoff-early build/signoff-bench build/signoff-verify build/signoff \
		build/power build/four_state build/unit_sizes.rst

include scripts/handoff.mk
