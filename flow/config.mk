export DESIGN_NAME = eaw
export DESIGN_NICKNAME = eaw
export PLATFORM = asap7

EAW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export EAW_ROOT
export EAW_PLAN ?= $(if $(WORK_HOME),$(WORK_HOME),$(EAW_ROOT)/build/flow)/plan
export EAW_LAYOUT ?= $(EAW_PLAN)/layout.tcl
-include $(EAW_PLAN)/outline.mk

# run-time platform copy from scripts/setup_platform.sh
export PLATFORM_DIR ?= $(EAW_ROOT)/build/platform/asap7

export NUM_CORES ?= 8
export SKIP_REPORT_METRICS ?= 1

# sources
EAW_RTL ?= $(EAW_ROOT)/rtl/eaw_pkg.sv $(filter-out %/eaw_pkg.sv,$(sort $(wildcard $(EAW_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(EAW_RTL)
export SDC_FILE = $(EAW_ROOT)/constraints/eaw_func.sdc
export EAW_SDC = $(SDC_FILE)

# scan_en and test_mode left free in the flow's timing
export EAW_SCAN_FREE = 1

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The kit's fakeram has no layout; sign-off reads it as a black box.
export GDS_ALLOW_EMPTY = fakeram_256x64

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# The platform sets these two lists after this file, hence the overrides.
# Flops without a scan twin are never used. Synthesis maps to LVT alone, so
# SLVT enters only where timing repair swaps it in.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
override LIB_FILES = $(subst PLACEHOLDER,L,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export DONT_USE_CELLS LIB_FILES

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Register arrays keep one word of flops an element, and registers that the
# design reads are kept from merging, so that each flop has its RTL name.
export SYNTH_CANONICALIZE_TCL = $(EAW_ROOT)/flow/synth_names.tcl
export ABC_AREA = 1
# The flow takes ABC's target from the SDC's first -period by pattern, which
# the SDC's period variable defeats, so the 1.15 GHz grade's period is given.
export ABC_CLOCK_PERIOD_IN_PS = 869

# floorplan
# Timing repair at the floorplan has no placement to work from and took six
# minutes at full size, so the floorplan only removes the synthesis buffers.
# Setup is repaired after the clock tree.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(EAW_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(EAW_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(EAW_ROOT)/flow/macros.tcl
export POST_TAPCELL_TCL = $(EAW_ROOT)/flow/fences.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(EAW_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
# The routability passes inflated the full design by 28% and global placement
# diverged (GPL-0307) at the default step of 1.05.
export MAX_PLACE_STEP_COEF = 1.02
export GPL_TIMING_DRIVEN = 1
# In run full-flat the routability passes ran 6,744 iterations without
# reaching their target and took half of placement's 51 minutes, and global
# routing then had no overflow at 22.65% of the tracks.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(EAW_ROOT)/flow/fence_groups.tcl
export PRE_RESIZE_TCL = $(EAW_ROOT)/flow/scan_stitch.tcl

# signal layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# global route
# Two thirds of the first detailed-routing pass's violations in run full-flat
# were on M2, at 22.65% of the tracks in use overall, so global routing
# leaves M2 and M3 more room for pin access.
export FASTROUTE_TCL = $(EAW_ROOT)/flow/fastroute.tcl
# See flow/post_grt.tcl for why the stock repair is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(EAW_ROOT)/flow/post_grt.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(EAW_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(EAW_ROOT)/flow/post_cts.tcl
# The tree is built of SLVT buffers: the run cts-first had 575 ps of
# insertion delay with the LVT BUFx24 alone, and the 5% derates on that much
# clock path below the common point gave 20,655 hold misses before repair.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# With the macros clocked at their registers' arrival, 10 ps of margin over
# sign-off's own hold check (the run cts-first used 15 ps and added 25,916
# buffers).
export HOLD_SLACK_MARGIN = 10
