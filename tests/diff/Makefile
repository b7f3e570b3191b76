ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/diff
RELEASE := a5e6ca0
MACRO := $(ROOT)/tb/models/fakeram_256x64.sv

CANDIDATE ?= $(ROOT)/rtl
OBJ ?= $(BUILD)/obj
REF := $(BUILD)/ref
BIN := $(OBJ)/eaw_diff
ARGS ?= --seed 1

# packages first, so that every import finds its package
rtl_files = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))

VERILATOR ?= verilator
VFLAGS := --cc --exe --build -j 4 --top-module eaw_diff -O3 --assert \
	--x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: build run all planted clean

build: $(BIN)

run: $(BIN)
	$(BIN) $(ARGS)

all: $(BIN)
	./run_set.sh $(BIN) $(BUILD)/runs

# reference: the RTL of RELEASE with every module and package renamed
# the stamp names the commit, so that a new RELEASE replaces an old copy
$(REF)/renamed.$(RELEASE):
	rm -rf $(REF)
	mkdir -p $(REF)
	set -e; for file in $$(git -C $(ROOT) ls-tree --name-only $(RELEASE) rtl/); do \
		git -C $(ROOT) show $(RELEASE):$$file > $(REF)/$$(basename $$file); \
	done
	set -e; names=$$(sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $(REF)/*.sv \
		| sort -u | paste -sd'|'); \
	test -n "$$names"; \
	sed -E -i "s/\b($$names)\b/ref_\1/g" $(REF)/*.sv
	touch $@

$(BIN): $(REF)/renamed.$(RELEASE) $(call rtl_files,$(CANDIDATE)) $(MACRO) icg_model.sv eaw_diff.sv eaw_diff.cpp
	mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) -Mdir $(OBJ) -o eaw_diff icg_model.sv $(MACRO) \
		$(call rtl_files,$(CANDIDATE)) $(call rtl_files,$(REF)) eaw_diff.sv $(CURDIR)/eaw_diff.cpp \
		> $(OBJ)/build.log 2>&1 || { tail -30 $(OBJ)/build.log; exit 1; }

# planted difference: the inverse job's row count loses its top bit, which
# only a stripe of 8,192 rows needs, and the candidate's assertions are off
# so that the ports show the difference
PLANTED := $(BUILD)/planted
PLANTED_ARGS := --seed 5 --widths 64 --heights 8192 --stripes 1 --assertions 0

planted:
	rm -rf $(PLANTED)
	mkdir -p $(PLANTED)
	cp -r $(ROOT)/rtl $(PLANTED)/rtl
	sed -i 's/^  logic \[ROW_BITS-1:0\] rows;/  logic [ROW_BITS-2:0] rows;/' $(PLANTED)/rtl/eaw_inv_job.sv
	@if cmp -s $(ROOT)/rtl/eaw_inv_job.sv $(PLANTED)/rtl/eaw_inv_job.sv; then \
		echo "PLANTED FAIL: the edit did not apply"; exit 1; fi
	$(MAKE) --no-print-directory build CANDIDATE=$(PLANTED)/rtl OBJ=$(PLANTED)/obj
	@$(PLANTED)/obj/eaw_diff $(PLANTED_ARGS) > $(PLANTED)/run.log 2>&1; status=$$?; \
	mismatch=$$(grep -m1 '^MISMATCH' $(PLANTED)/run.log); \
	if [ $$status -ne 0 ] && [ -n "$$mismatch" ]; then \
		echo "PLANTED PASS: $$mismatch"; \
	else \
		tail -5 $(PLANTED)/run.log; echo "PLANTED FAIL: no mismatch reported (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
