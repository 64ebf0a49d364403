# Hand-off reports on the final database, included by the Makefile

.PHONY: power-views unit-sizes

# Power of the bench runs workload, idle and haar at TT, with the SAIF files
# they came from. The figures are those of the power-ratio run in build/power,
# which `make power-ratios` also writes. That run is made here only when its
# summary comes from another netlist, database or parasitics. Its own verdict
# on the ratios is left to `make power-ratios`, so a ratio over its limit does
# not stop the views. Any other failure leaves a summary that does not match,
# and the second step fails on it.
POWER_WORK ?= build/power
POWER_VIEW_INPUTS = --power-work $(POWER_WORK) --netlist $(RESULTS)/6_final.v \
	--odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef

power-views:
	$(PYTHON_EXE) scripts/power_views.py --check $(POWER_VIEW_INPUTS) || \
	  $(PYTHON_EXE) scripts/power_ratios.py --netlist $(RESULTS)/6_final.v --odb $(RESULTS)/6_final.odb \
	    --spef $(RESULTS)/6_final.spef --work $(POWER_WORK) --flow-home $(FLOW_HOME); \
	$(PYTHON_EXE) scripts/power_views.py $(POWER_VIEW_INPUTS) --out $(VIEWS)/power

# Cells, flops and area by unit, on the final netlist unless another is named
UNIT_NETLIST ?= $(RESULTS)/6_final.v
UNIT_DEF ?= $(RESULTS)/6_final.def
unit-sizes:
	$(PYTHON_EXE) scripts/unit_sizes.py $(UNIT_NETLIST) --def $(UNIT_DEF) \
		--lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# Release: the sign-off's release bars on the build that `make signoff`
# left (its own output folder, so that the sign-off run's stays), then the
# hand-off folder's contents with their sizes in bytes. The contents are
# listed whatever the verdict; the target fails with the sign-off.
.PHONY: release
define RELEASE_STEPS
	mkdir -p build; status=0; \
	signoff run $(1) --release --out build/$(2)-release > build/$(2)-release.log 2>&1 || status=1; \
	tail -n 60 build/$(2)-release.log; \
	test -d $(3) || { echo "release: no hand-off folder $(3)"; exit 1; }; \
	(cd $(3) && find . -type f -printf '%P\t%s\n' | LC_ALL=C sort) > build/$(2)_handoff_contents.tsv; \
	cat build/$(2)_handoff_contents.tsv; \
	exit $$status
endef

release:
	$(call RELEASE_STEPS,signoff/mctf.toml,signoff,$(WORK_HOME)/views)

# Figures of the hand-off views for the integration notes: pins by edge,
# supply pins, and each clock port's load and clock-tree-path arcs by corner
.PHONY: view-figures
view-figures:
	$(PYTHON_EXE) scripts/view_figures.py $(VIEWS)
