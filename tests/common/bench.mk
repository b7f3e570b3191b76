# Build and run of a port-level bench against the reference model. The
# including Makefile sets BENCH (tb_BENCH.sv in its folder) and DATA (the
# last file that its gen_data.py writes).
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL ?= $(ROOT)/rtl
OUT ?= $(ROOT)/build/$(BENCH)

SHELL := /bin/bash

VERILATOR ?= verilator
PYTHON ?= python3
ARGS ?=

# the unit benches' Verilator flags; function
# splitting is off because the bench forks inside long tasks
VFLAGS := --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
          --output-split-cfuncs 0 -j 4 -I$(RTL) -I$(ROOT)/tests/common

# the packages first, then every other RTL file of the folder
PKGS := $(RTL)/eaw_pkg.sv $(RTL)/eaw_store_pkg.sv
RTL_SOURCES := $(PKGS) $(filter-out $(PKGS),$(sort $(wildcard $(RTL)/*.sv)))
MODELS := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tests/unit/periph/icg_model.sv
HERE := $(abspath .)

.PHONY: test run data build clean
.DELETE_ON_ERROR:

# passes only if the run exits 0 and its last line (Verilator's own '- ' lines aside) is PASS
test: run

run: build data
	@echo "tb_$(BENCH): RTL $(RTL)"
	@set -o pipefail; $(OUT)/obj/bench +verilator+quiet +data=$(OUT)/data $(ARGS) 2>&1 | tee $(OUT)/run.log; \
	  rc=$$?; last=$$(grep -v '^- ' $(OUT)/run.log | tail -1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "PASS" ]; then echo "tb_$(BENCH): FAIL (exit $$rc), log $(OUT)/run.log"; exit 1; fi

data: $(OUT)/data/$(DATA)

$(OUT)/data/$(DATA): $(HERE)/gen_data.py $(ROOT)/model/eaw_model.py
	@mkdir -p $(OUT)/data
	$(PYTHON) $(HERE)/gen_data.py --out $(OUT)/data

# rebuilt on every call, since RTL may name another folder with older files
build:
	@mkdir -p $(OUT)
	@test -f $(RTL)/eaw.sv || { echo "tb_$(BENCH): no $(RTL)/eaw.sv"; exit 1; }
	$(VERILATOR) $(VFLAGS) -Mdir $(OUT)/obj --top-module tb_$(BENCH) -o bench \
	  $(RTL_SOURCES) $(MODELS) $(HERE)/tb_$(BENCH).sv > $(OUT)/build.log 2>&1 \
	  || { tail -30 $(OUT)/build.log; echo "tb_$(BENCH): build FAIL, log $(OUT)/build.log"; exit 1; }

clean:
	rm -rf $(OUT)
