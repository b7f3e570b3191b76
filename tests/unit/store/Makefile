ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/store
SEED ?= 1
STORES := L1F L1D L1I L23 WT
BREAKS := pop overrun pack
ROW_STORES := L1F L1I

SOURCES := $(RTL)/eaw_store_pkg.sv $(RTL)/eaw_clock_gate.sv icg_model.sv $(RTL)/eaw_linestore.sv \
	$(RTL)/eaw_weightstore.sv $(RTL)/eaw_sram_256x64.sv $(ROOT)/tb/models/fakeram_256x64.sv tb_store.sv
VERILATE := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2

.PHONY: test tables fakeram stores breaks clean

test: tables fakeram stores breaks

tables:
	python3 $(ROOT)/scripts/store_tables.py --check

# the macro model, two-state and four-state
fakeram: $(BUILD)/obj_fakeram/tb_fakeram $(BUILD)/icarus/tb_fakeram.vvp
	$(BUILD)/obj_fakeram/tb_fakeram
	vvp -n $(BUILD)/icarus/tb_fakeram.vvp

$(BUILD)/obj_fakeram/tb_fakeram: tb_fakeram.sv $(RTL)/eaw_sram_256x64.sv $(ROOT)/tb/models/fakeram_256x64.sv
	mkdir -p $(dir $@)
	$(VERILATE) --top-module tb_fakeram -Mdir $(dir $@) -o tb_fakeram $^ > $(BUILD)/verilate_fakeram.log 2>&1 \
		|| { tail -20 $(BUILD)/verilate_fakeram.log; exit 1; }

$(BUILD)/icarus/tb_fakeram.vvp: tb_fakeram.sv $(RTL)/eaw_sram_256x64.sv $(ROOT)/tb/models/fakeram_256x64.sv
	mkdir -p $(dir $@)
	iverilog -g2012 -s tb_fakeram -o $@ $^

# one bench per store
stores: $(STORES:%=$(BUILD)/obj_%/tb_store)
	set -e; for store in $(STORES); do $(BUILD)/obj_$$store/tb_store +verilator+seed+$(SEED); done

$(BUILD)/obj_%/tb_store: $(SOURCES)
	mkdir -p $(dir $@)
	$(VERILATE) --top-module tb_store -GSTORE='"$*"' -GSEED=$(SEED) -Mdir $(dir $@) -o tb_store $(SOURCES) \
		> $(BUILD)/verilate_$*.log 2>&1 || { tail -20 $(BUILD)/verilate_$*.log; exit 1; }

# each broken rule must stop its run with the store's assertion. a writer
# that packs in place stops at the first push of a third word, the others
# when that word completes.
breaks: $(STORES:%=$(BUILD)/obj_%/tb_store)
	set -e; for run in $(foreach s,$(STORES),$(BREAKS:%=$(s):%)) $(ROW_STORES:%=%:row); do \
		store=$${run%%:*}; rule=$${run#*:}; \
		log=$(BUILD)/break_$${store}_$$rule.log; \
		if $(BUILD)/obj_$$store/tb_store +break=$$rule > $$log 2>&1; then \
			echo "$$store $$rule: run passed, the assertion did not fire"; exit 1; fi; \
		case $$rule in \
			pop) pattern="pops without a sample";; \
			overrun) pattern="has not fetched";; \
			pack) pattern="waits for its slot\|wait for their slots";; \
			row) pattern="ticks after the read";; \
		esac; \
		grep -q "$$pattern" $$log || { echo "$$store $$rule: failed without the expected assertion"; tail -5 $$log; exit 1; }; \
		echo "$$store $$rule: $$(grep -m1 -o 'eaw_linestore: .*' $$log)"; \
	done

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/icarus $(BUILD)/*.log
