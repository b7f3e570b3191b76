ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
OUT ?= $(ROOT)/build/flight

SHELL := /bin/bash

VERILATOR ?= verilator
WIDTH ?= 512
HEIGHT ?= 256
WIDTHS ?= 512 256 64

VFLAGS := --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
          --output-split-cfuncs 0 -j 4 -I$(RTL) -I$(ROOT)/tests/common

PKGS := $(RTL)/eaw_pkg.sv $(RTL)/eaw_store_pkg.sv
RTL_SOURCES := $(PKGS) $(filter-out $(PKGS),$(sort $(wildcard $(RTL)/*.sv)))
MODELS := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tests/unit/periph/icg_model.sv
HERE := $(abspath .)

.PHONY: run widths build clean

# one stripe; passes only if the last line of the log is PASS
run: build
	@set -o pipefail; $(OUT)/obj/bench +verilator+quiet +width=$(WIDTH) +height=$(HEIGHT) \
	  +rows=$(OUT)/rows_$(WIDTH)x$(HEIGHT).csv 2>&1 \
	  | tee $(OUT)/run_$(WIDTH)x$(HEIGHT).log; rc=$$?; \
	  last=$$(grep -v '^- ' $(OUT)/run_$(WIDTH)x$(HEIGHT).log | tail -1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "PASS" ]; then echo "tb_flight: FAIL"; exit 1; fi

# the result lines of every width in WIDTHS
widths: build
	@set -o pipefail; for w in $(WIDTHS); do \
	  $(OUT)/obj/bench +verilator+quiet +width=$$w +height=$(HEIGHT) \
	    +rows=$(OUT)/rows_$${w}x$(HEIGHT).csv > $(OUT)/run_$${w}x$(HEIGHT).log 2>&1; \
	  rc=$$?; last=$$(grep -v '^- ' $(OUT)/run_$${w}x$(HEIGHT).log | tail -1); \
	  grep '^RESULT' $(OUT)/run_$${w}x$(HEIGHT).log; \
	  if [ $$rc -ne 0 ] || [ "$$last" != "PASS" ]; then echo "tb_flight: FAIL at width $$w"; exit 1; fi; \
	done

build:
	@mkdir -p $(OUT)
	$(VERILATOR) $(VFLAGS) -Mdir $(OUT)/obj --top-module tb_flight -o bench \
	  $(RTL_SOURCES) $(MODELS) $(HERE)/tb_flight.sv > $(OUT)/build.log 2>&1 \
	  || { tail -30 $(OUT)/build.log; echo "tb_flight: build FAIL, log $(OUT)/build.log"; exit 1; }

clean:
	rm -rf $(OUT)
