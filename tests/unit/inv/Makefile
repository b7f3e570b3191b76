ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/inv/unit
RTL := $(ROOT)/rtl

SOURCES := \
	$(RTL)/eaw_pkg.sv \
	$(RTL)/eaw_clock_gate.sv \
	$(RTL)/eaw_ratio_div.sv \
	$(RTL)/eaw_lift_step.sv \
	$(RTL)/eaw_weight.sv \
	$(RTL)/eaw_band.sv \
	$(RTL)/eaw_inv_delay.sv \
	$(RTL)/eaw_inv_queue.sv \
	$(RTL)/eaw_inv_job.sv \
	$(RTL)/eaw_inv_datapath.sv \
	$(RTL)/eaw_inv_l1.sv \
	$(RTL)/eaw_inv_l23.sv \
	tb_icg.sv \
	tb_inv_channel.sv \
	tb_inv.sv

# run name (stripe width and height), then its stall rate and token leads.
# leads and slacks stay inside the microarchitecture's Job timing rules, and
# w64_h16 and w512_h16 drive the largest that the rules allow.
RUNS := \
	w64_h8:+stall=30,+lead_a=1,+lead_d=9 \
	w64_h16:+stall=50,+lead_a=8,+lead_d=16,+slack2=2,+slack3=6 \
	w64_h24:+stall=10,+lead_a=8,+lead_d=16,+slack2=2,+slack3=3,+reset_mid=1 \
	w512_h8:+stall=0,+lead_a=4,+lead_d=12 \
	w512_h16:+stall=25,+lead_a=8,+lead_d=16,+slack2=2,+slack3=6 \
	w512_h24:+stall=40,+lead_a=2,+lead_d=16,+slack2=2,+slack3=1

NAMES := $(foreach run,$(RUNS),$(firstword $(subst :, ,$(run))))
size = $(subst _, ,$(subst h,,$(subst w,,$(1))))

.PHONY: test clean

test: $(BUILD)/obj/tb_inv $(NAMES:%=$(BUILD)/cases/%/info.hex)
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  name=$${run%%:*}; \
	  args=$$(echo $${run#*:} | tr ',' ' '); \
	  if $(BUILD)/obj/tb_inv +case=$(BUILD)/cases/$$name $$args > $(BUILD)/$$name.log 2>&1 \
	     && grep -q '^PASS$$' $(BUILD)/$$name.log; then \
	    passed=$$((passed + 1)); echo "$$name: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: FAILED, see $(BUILD)/$$name.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/obj/tb_inv: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module tb_inv -Mdir $(BUILD)/obj -o tb_inv $(SOURCES)

$(BUILD)/cases/%/info.hex: gen_vectors.py $(ROOT)/model/eaw_model.py
	python3 gen_vectors.py $(@D) --width $(word 1,$(call size,$*)) --height $(word 2,$(call size,$*)) \
		--seed $(word 1,$(call size,$*))$(word 2,$(call size,$*))

clean:
	rm -rf $(BUILD)
