FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/eaw/base
LAYOUT := $(WORK)/plan
PLATFORM_COPY := $(CURDIR)/build/platform/asap7

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) $(if $(RTL),EAW_RTL="$(abspath $(RTL))")

RTL_FILES := $(if $(RTL),$(RTL),$(wildcard rtl/*.sv))

.PHONY: platform synth plan floorplan place cts route final signoff early clean-flow

platform:
	scripts/setup_platform.sh

# synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(RTL_FILES) constraints/eaw_func.sdc flow/config.mk | platform
	$(ORFS) clean_synth
	$(ORFS) synth

# outline and layout from the synthesized area
plan: $(LAYOUT)/layout.tcl
$(LAYOUT)/layout.tcl: $(RESULTS)/1_synth.odb flow/outline.tcl
	mkdir -p $(LAYOUT)
	cd $(LAYOUT) && PLATFORM_DIR=$(PLATFORM_COPY) NETLIST=$(RESULTS)/1_2_yosys.v LAYOUT_DIR=$(LAYOUT) \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/outline.tcl >outline.log 2>&1 || { cat outline.log; exit 1; }
	grep '^outline:' $(LAYOUT)/outline.log

# floorplan, macros, taps and power grid
# The flow tracks its own hook files, not the scan and layout inputs, so the
# first floorplan step is redone here when they change.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(LAYOUT)/layout.tcl flow/pins.tcl flow/scan_replace.tcl flow/fastroute.tcl
	$(ORFS) clean_floorplan
	$(ORFS) $@
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/fences.tcl flow/pdn.tcl
	$(ORFS) floorplan

# placement with scan stitching
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/fence_groups.tcl
	if [ flow/scan_stitch.tcl -nt $(RESULTS)/3_4_place_resized.odb ]; then rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_*; fi
	$(ORFS) place

# clock tree
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/balance_clocks.tcl
	$(ORFS) clean_cts
	$(ORFS) cts

# routing
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/post_grt.tcl
	$(ORFS) clean_route
	$(ORFS) route

# fill, final report and gds
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) finish

# the whole sign-off run and the project's own checks on the final database;
# the bench figures (latency, frame time) come from the sign-off run
signoff: final
	status=0; \
	signoff run signoff/eaw.toml --out build/signoff -j $(SIGNOFF_CORES) || status=1; \
	scripts/own_checks.sh $(RESULTS)/6_final.odb build/own_checks || status=1; \
	exit $$status

early: place
	signoff run signoff/eaw.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(WORK)

# continuous integration: model, store tables, the sign-off function checks,
# and the flow through placement with its own checks
SIGNOFF_CORES ?= 6

.PHONY: ci model-test function
model-test:
	python3 model/test_model.py
	python3 scripts/store_tables.py --check

function:
	signoff run signoff/eaw.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/ci/function

# The function checks and the flow run side by side (6 and 8 threads), each
# target's output shown whole when it ends.
.PHONY: flow-ci
flow-ci:
	bash .ci/flow.sh

ci: model-test
	$(MAKE) --no-print-directory -j2 --output-sync=target function flow-ci
	@echo "ci: 4 passed, 0 failed"
