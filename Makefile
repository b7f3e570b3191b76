FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/eaw/base
LOGS := $(WORK)/logs/asap7/eaw/base
LAYOUT := $(WORK)/plan
PLATFORM_COPY := $(CURDIR)/build/platform/asap7

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) $(if $(RTL),EAW_RTL="$(abspath $(RTL))")

RTL_FILES := $(if $(RTL),$(RTL),$(wildcard rtl/*.sv))

.PHONY: platform synth plan floorplan place cts route route_check eco final signoff early clean-flow

platform:
	scripts/setup_platform.sh

# Every stage's output depends on a stamp under the work folder that holds
# the digests of the stage's inputs and is rewritten only when they change,
# so a new checkout of the same content reruns nothing and a run cut short
# restarts at the first stage it did not finish. The recipes call the flow's
# do- targets, which run a stage without the flow's own date checks.
# Settings given on the make command line are not in the stamps: remove a
# stage's stamp to redo that stage and the ones after it.
STAMPS := $(WORK)/stamps

# stamp of a stage: its input files, the previous stage's stamp, its output
# The recipes carry +, so make -n writes the stamps and lists the stages that
# a real run would redo. A change undone before its stage ran again gets the
# old stamp back with its date, so a dry run on an edit leaves no rerun.
define stamp
+@mkdir -p $(@D)
+@{ sha1sum $(1) flow/config.mk && sed 's/$$/  platform/' $(PLATFORM_COPY)/.digest \
	$(if $(2),&& (cd $(@D) && sha1sum $(2))); } >$@.new
+@if cmp -s $@.new $@; then rm $@.new; \
	elif cmp -s $@.new $@.old && [ $(3) -ot $@ ]; then mv $@.new $@; touch -r $@.old $@; echo "stamp: $(@F) restored"; \
	else if [ -e $@ ]; then mv $@ $@.old; fi; mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
synth: $(RESULTS)/1_synth.odb
$(STAMPS)/synth: platform FORCE
	$(call stamp,$(RTL_FILES) constraints/eaw_func.sdc flow/synth_names.tcl,,$(RESULTS)/1_synth.odb)
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth

# outline and layout from the synthesized area
plan: $(LAYOUT)/layout.tcl
$(STAMPS)/plan: $(STAMPS)/synth FORCE
	$(call stamp,flow/outline.tcl,synth,$(LAYOUT)/layout.tcl)
$(LAYOUT)/layout.tcl: $(STAMPS)/plan $(RESULTS)/1_synth.odb
	mkdir -p $(LAYOUT)
	cd $(LAYOUT) && PLATFORM_DIR=$(PLATFORM_COPY) NETLIST=$(RESULTS)/1_2_yosys.v LAYOUT_DIR=$(LAYOUT) \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/outline.tcl >outline.log 2>&1 || { cat outline.log; exit 1; }
	grep '^outline:' $(LAYOUT)/outline.log

# floorplan, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(STAMPS)/floorplan: $(STAMPS)/plan FORCE
	$(call stamp,flow/pins.tcl flow/scan_replace.tcl flow/fastroute.tcl flow/macros.tcl flow/fences.tcl flow/pdn.tcl,plan,$(RESULTS)/2_floorplan.odb)
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(LAYOUT)/layout.tcl
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

# placement with scan stitching
place: $(RESULTS)/3_place.odb
$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stamp,flow/scan_stitch.tcl flow/fence_groups.tcl,floorplan,$(RESULTS)/3_place.odb)
$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place

# clock tree
cts: $(RESULTS)/4_cts.odb
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,flow/pre_cts.tcl flow/post_cts.tcl flow/balance_clocks.tcl,place,$(RESULTS)/4_cts.odb)
$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts

# routing
# The router's memory grows with the share of a pass done, to 43 GB at 10
# threads (run closure-1), so its thread count is pinned here.
# The router writes its database after each pass into the snapshot folder,
# which keeps the two newest. A route stopped before its end, with the same
# stamp, goes on from the newest snapshot in a flow variant of its own. The
# two hook scripts are not in the stamp, since they decide only where a
# stopped route picks up.
ROUTE_CORES ?= 10
SNAPSHOTS := $(WORK)/route_snapshots
RESUME := $(WORK)/results/asap7/eaw/resume
route_hooks = PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_snapshot.tcl EAW_ROUTE_SNAPSHOTS=$(SNAPSHOTS)
route: $(RESULTS)/5_2_route_drt.odb
$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call stamp,flow/post_grt.tcl,cts,$(RESULTS)/5_2_route_drt.odb)
$(RESULTS)/5_2_route_drt.odb: $(STAMPS)/route $(RESULTS)/4_cts.odb
	snapshot=$$(ls -t $(SNAPSHOTS)/drt_iter*.odb 2>/dev/null | head -1); \
	if [ -n "$$snapshot" ] && cmp -s $(SNAPSHOTS)/stamp $(STAMPS)/route && [ -s $(RESULTS)/5_1_grt.sdc ]; then \
	  echo "route: going on from $$snapshot"; \
	  rm -rf $(RESUME) && mkdir -p $(RESUME) && cp $$snapshot $(RESUME)/5_1_grt.odb && cp $(RESULTS)/5_1_grt.sdc $(RESUME)/; \
	else \
	  $(ORFS) clean_route && $(ORFS) do-5_1_grt || exit 1; \
	  rm -rf $(SNAPSHOTS) $(RESUME) && mkdir -p $(SNAPSHOTS) && cp $(STAMPS)/route $(SNAPSHOTS)/stamp; \
	fi; \
	{ while sleep 60; do ls -t $(SNAPSHOTS)/drt_iter*.odb 2>/dev/null | tail -n +3 | xargs -r rm -f; done; } & pruner=$$!; \
	if [ -d $(RESUME) ]; then \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=resume $(route_hooks) do-5_2_route && cp $(RESUME)/5_2_route.odb $(RESULTS)/5_2_route.odb; \
	else \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) $(route_hooks) do-5_2_route; \
	fi; status=$$?; kill $$pruner; exit $$status
	cp $(RESULTS)/5_2_route.odb $@

# check of the routed database (flow/route_check.tcl): the router's checker
# on the whole die lists markers, each of which is looked for again in a box
# round it, ROUTE_CHECK_SHARES sessions of one thread side by side; the
# nets of every marker found again are routed again in the ECO's route.
# The whole-die run took 5 minutes at 8 threads and 46 GB resident on run
# layout-1.5's database (1,128 markers).
ROUTE_CHECK := $(WORK)/route_check
ROUTE_CHECK_SHARES ?= 14
route_check_run = ROUTE_CHECK_ODB=$(RESULTS)/5_2_route_drt.odb openroad -no_init -no_splash -threads $(1) \
	-exit $(CURDIR)/flow/route_check.tcl
route_check: $(ROUTE_CHECK)/nets
$(STAMPS)/route_check: $(STAMPS)/route FORCE
	$(call stamp,flow/route_check.tcl,route,$(ROUTE_CHECK)/nets)
$(ROUTE_CHECK)/nets: $(STAMPS)/route_check $(RESULTS)/5_2_route_drt.odb
	rm -rf $(ROUTE_CHECK) && mkdir -p $(ROUTE_CHECK)
	ROUTE_CHECK_MODE=die ROUTE_CHECK_OUT=$(ROUTE_CHECK)/die $(call route_check_run,$(NUM_CORES)) \
		>$(ROUTE_CHECK)/die.log 2>&1 || { tail -20 $(ROUTE_CHECK)/die.log; exit 1; }
	grep '^route check' $(ROUTE_CHECK)/die.log
	pids=; for k in $$(seq 0 $$(($(ROUTE_CHECK_SHARES) - 1))); do \
	  ROUTE_CHECK_MODE=confirm ROUTE_CHECK_IN=$(ROUTE_CHECK)/die ROUTE_CHECK_SHARE="$$k $(ROUTE_CHECK_SHARES)" \
	    ROUTE_CHECK_OUT=$(ROUTE_CHECK)/confirmed.$$k $(call route_check_run,1) >$(ROUTE_CHECK)/confirm.$$k.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h 'route check: share' $(ROUTE_CHECK)/confirm.*.log; \
	test $$status = 0 || { tail -5 $(ROUTE_CHECK)/confirm.*.log; exit 1; }
	ROUTE_CHECK_MODE=nets ROUTE_CHECK_IN="$$(ls $(ROUTE_CHECK)/confirmed.*)" ROUTE_CHECK_OUT=$@.new $(call route_check_run,1) \
		>$(ROUTE_CHECK)/nets.log 2>&1 || { tail -20 $(ROUTE_CHECK)/nets.log; exit 1; }
	grep '^route check' $(ROUTE_CHECK)/nets.log
	mv $@.new $@

# hold ECO on the routed database, then the fill cells
# Sign-off's timing of the routed database gives the figures before the ECO
# and the parasitics that it repairs on; its verdict is expected to fail on
# hold, so only its parasitics are required here. The repair, with its
# global routes, and the detailed route are stages of their own.
ECO_SIGNOFF := $(WORK)/eco_signoff
ECO_SPEF := $(ECO_SIGNOFF)/run/parasitics/SS.spef
ECO_REROUTE := $(WORK)/eco_reroute_pins
ECO_ROUTE_TRIES ?= 8
# The clock-pin moves are on. Routed with every other wire held they once
# left end-of-line and corner markers that the router did not see (run
# signoff-eco-held); a check in a session of its own (flow/eco/check.tcl)
# now has the route tried again with any held neighbour that a marker pairs
# with a routed net (run eco-check). ECO_CLOCK_MOVES=0
# turns them off.
ECO_CLOCK_MOVES ?= 1
# From the ECO on, the flow also loads the kit's RVT cells, which the ECO
# swaps in for hold (flow/eco/hold.tcl); the stages before it keep LVT and
# SLVT alone (flow/config.mk), so their stamps stay as they are.
LATE_VT := ASAP7_USE_VT="LVT SLVT RVT"
eco: $(RESULTS)/5_route.odb
# The ECO judges the faster grade, whose periods the flow closes to.
$(STAMPS)/eco_signoff: $(STAMPS)/route FORCE
	$(call stamp,signoff/eaw_1150.toml signoff/eaw_design.toml constraints/eaw_func.sdc,route,$(ECO_SPEF))
$(ECO_SPEF): $(STAMPS)/eco_signoff $(RESULTS)/5_2_route_drt.odb
	rm -f $@
	mkdir -p $(ECO_SIGNOFF)
	-signoff run signoff/eaw_1150.toml -D odb=$(RESULTS)/5_2_route_drt.odb --only slack --out $(ECO_SIGNOFF)/run -j $(SIGNOFF_CORES)
	test -s $@
$(STAMPS)/eco_edit: $(STAMPS)/eco_signoff FORCE
	$(call stamp,flow/eco/hold.tcl,eco_signoff,$(RESULTS)/5_2_eco_edit.odb)
$(RESULTS)/5_2_eco_edit.odb: $(STAMPS)/eco_edit $(ECO_SPEF)
	rm -f $@ $@.swaps $(ECO_REROUTE)
	$(ORFS) $(LATE_VT) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco/hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold \
		ECO_IN=$(RESULTS)/5_2_route_drt.odb ECO_OUT=$@ ECO_SPEF=$(ECO_SPEF)
# The route starts with the nets of the routed database's markers
# (route_check) on the list of nets routed again.
# A router stop on a pin without an access point (DRT-1231) adds the pin to
# the list whose nets are routed again, and the route runs again; so does a
# marker that the check of the routed nets in a new session
# (flow/eco/check.tcl) finds between a routed net and another, for which the
# check itself lists the other net. Each try's logs are kept as
# 5_2_eco_route.log.N and 5_2_eco_check.log.N.
$(STAMPS)/eco: $(STAMPS)/eco_edit $(STAMPS)/route_check FORCE
	$(call stamp,flow/eco/route.tcl flow/eco/check.tcl,eco_edit route_check,$(RESULTS)/5_route.odb)
$(RESULTS)/5_route.odb: $(STAMPS)/eco $(RESULTS)/5_2_eco_edit.odb $(ROUTE_CHECK)/nets
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $@
	rm -f $(ECO_REROUTE) && cp $(ROUTE_CHECK)/nets $(ECO_REROUTE)
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  $(ORFS) $(LATE_VT) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
	    ECO_IN=$(RESULTS)/5_2_eco_edit.odb ECO_BASE=$(RESULTS)/5_2_route_drt.odb ECO_OUT=$(RESULTS)/5_2_route.odb ECO_REROUTE_PINS=$(ECO_REROUTE) ECO_CLOCK_MOVES=$(ECO_CLOCK_MOVES); \
	  routed=$$?; cp $(LOGS)/5_2_eco_route.log $(LOGS)/5_2_eco_route.log.$$try; \
	  if [ $$routed = 0 ]; then \
	    rm -f $(LOGS)/5_2_eco_check.log; \
	    $(ORFS) $(LATE_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco/check.tcl RUN_LOG_NAME_STEM=5_2_eco_check \
	      ECO_OUT=$(RESULTS)/5_2_route.odb ECO_REROUTE_PINS=$(ECO_REROUTE) && { cp $(LOGS)/5_2_eco_check.log $(LOGS)/5_2_eco_check.log.$$try; break; }; \
	    cp $(LOGS)/5_2_eco_check.log $(LOGS)/5_2_eco_check.log.$$try; rm -f $(RESULTS)/5_2_route.odb; \
	    if grep -q "eco route: nets released for the next try" $(LOGS)/5_2_eco_check.log; then \
	      echo "eco route: try $$try left markers next to the routed nets"; continue; fi; \
	    exit 1; \
	  fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/5_2_eco_route.log | head -1); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $(ECO_REROUTE); then exit 1; fi; \
	  echo "eco route: try $$try stopped on $$pin"; echo "$$pin" >>$(ECO_REROUTE); \
	done; test -s $(RESULTS)/5_2_route.odb
	$(ORFS) $(LATE_VT) do-5_3_fillcell do-5_route do-5_route.sdc

# fill, final report and gds
final: $(RESULTS)/6_final.gds
$(STAMPS)/final: $(STAMPS)/eco FORCE
	$(call stamp,,eco,$(RESULTS)/6_final.gds)
$(RESULTS)/6_final.gds: $(STAMPS)/final $(RESULTS)/5_route.odb
	$(ORFS) $(LATE_VT) clean_finish
	$(ORFS) $(LATE_VT) do-finish
	$(ORFS) $(LATE_VT) do-gds

# the whole sign-off run, the project's own checks, and the hand-off views of
# the final database with their boundary check; the bench figures (latency,
# frame time) come from the sign-off run, and SIGNOFF_ARGS=--record keeps
# its figures
SIGNOFF_ARGS ?=
# Both grades are signed off on the one final database, each into its own
# folder, since a run empties its folder. The 1.06 GHz run's output is shown
# as it goes; the 1.15 GHz run, the own checks and the views (3 threads) run
# beside it, each into its log, shown whole at the end.
signoff: final
	status=0; mkdir -p build; \
	scripts/own_checks.sh $(RESULTS)/6_final.odb build/own_checks >build/own_checks.log 2>&1 & own=$$!; \
	{ $(MAKE) --no-print-directory views && scripts/views/boundary_check.sh $(VIEWS_OUT) && \
	  EAW_CORE_PERIOD=943 $(MAKE) --no-print-directory views VIEWS_OUT=$(VIEWS_OUT_1060) && \
	  EAW_CORE_PERIOD=943 scripts/views/boundary_check.sh $(VIEWS_OUT_1060); } >build/views.log 2>&1 & views=$$!; \
	signoff run signoff/eaw_1150.toml --out build/signoff_1150 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) >build/signoff_1150.log 2>&1 & grade=$$!; \
	signoff run signoff/eaw.toml --out build/signoff -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$grade || { status=1; echo "signoff: the 1.15 GHz grade did not pass"; }; \
	wait $$own || { status=1; echo "signoff: own checks failed"; }; \
	wait $$views || { status=1; echo "signoff: views or boundary check failed"; }; \
	cat build/signoff_1150.log build/own_checks.log build/views.log; \
	exit $$status

early: place
	signoff run signoff/eaw.toml --early $(RESULTS)/3_place.odb --out build/early
	signoff run signoff/eaw_1150.toml --early $(RESULTS)/3_place.odb --out build/early_1150

clean-flow:
	rm -rf $(WORK)

# continuous integration: model, store tables, the sign-off function checks,
# and the flow through placement with its own checks
SIGNOFF_CORES ?= 6

.PHONY: ci model-test function resets
model-test:
	python3 model/test_model.py
	python3 scripts/store_tables.py --check

function:
	signoff run signoff/eaw.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/ci/function

# resets of one domain swept across handshakes of the other, at the ports
resets:
	$(MAKE) --no-print-directory -C tests/resets

# horizontal inverse update weights at a low gain
.PHONY: weights widths
weights:
	$(MAKE) --no-print-directory -C tests/weights

# stripes of many widths one after another, against the model
widths:
	$(MAKE) --no-print-directory -C tests/widths

# The model tests, the function checks (6 threads), the flow (8 threads) and
# the reset, weight and width benches (4 threads each to build)
# run side by side, each target's output shown whole when it ends.
.PHONY: flow-ci
flow-ci:
	bash .ci/flow.sh

ci:
	$(MAKE) --no-print-directory -j6 --output-sync=target model-test function flow-ci resets weights widths
	@echo "ci: 7 passed, 0 failed"

# hand-off views of the final database: GDS, LEF, netlists, and SPEF,
# Liberty and constraints at each corner
# The views take the grade from the constraints: build/views holds the
# 1.15 GHz grade's, and the 1.06 GHz grade's are written into
# build/views_1060 with EAW_CORE_PERIOD=943 in the environment.
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_OUT ?= build/views
VIEWS_OUT_1060 ?= build/views_1060
VIEWS_CORNERS ?= SS TT FF
views_odb = $(abspath $(VIEWS_ODB))
views_out = $(abspath $(VIEWS_OUT))

.PHONY: views
views:
	@test -s $(views_odb) || { echo "views: no database at $(views_odb)"; exit 1; }
	rm -rf $(views_out)/eaw.* $(views_out)/eaw_physical.v $(views_out)/spef $(views_out)/lib $(views_out)/sdc $(views_out)/work
	mkdir -p $(views_out)
	if [ -s $(VIEWS_GDS) ]; then cp $(VIEWS_GDS) $(views_out)/eaw.gds; else echo "views: no GDS at $(VIEWS_GDS)"; fi
	ODB=$(views_odb) OUT=$(views_out)/eaw.v openroad -no_init -no_splash -exit scripts/write_netlist.tcl
	VIEWS_ODB=$(views_odb) VIEWS_OUT=$(views_out) openroad -no_init -no_splash -exit scripts/views/abstract.tcl
	for corner in $(VIEWS_CORNERS); do \
	  for mode in func shift; do \
	    $(ORFS) $(LATE_VT) run RUN_SCRIPT=$(CURDIR)/scripts/views/corner.tcl RUN_LOG_NAME_STEM=views_$${corner}_$$mode \
	      VIEWS_ODB=$(views_odb) VIEWS_OUT=$(views_out) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode || exit 1; \
	  done; \
	done
	ls -l $(views_out) $(views_out)/spef $(views_out)/lib $(views_out)/sdc
