# Decision-side and control unit benches, built with Verilator into build/unit_c/
# make -f tests/unit/decision.mk [all | tru_ctrl | tru_loop | tru_vector | tru_xspec | tru_dec_fft]

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/unit_c
UNIT := $(ROOT)/tests/unit
VERILATOR := verilator
PYTHON := python3
SEED := 1

RTL := $(ROOT)/rtl

# Modules are found by name in rtl/ and tb/models/, one module per file.
VFLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	-y $(RTL) -y $(ROOT)/tb/models

# The decision FFT lane, or a stand-in given as LANE=file
LANE :=

BENCHES := tru_ctrl tru_loop tru_vector tru_xspec tru_dec_fft

.PHONY: all $(BENCHES)

all: $(BENCHES)

define build_bench
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VFLAGS) --top-module $(1)_tb -Mdir $(BUILD)/$(1)/obj $(2) $(UNIT)/$(1)_tb.sv > $(BUILD)/$(1)/build.log 2>&1 || (cat $(BUILD)/$(1)/build.log; exit 1)
endef

# A run passes when it exits cleanly and prints BENCH PASS and no BENCH FAIL.
define run_bench
	cd $(ROOT) && $(BUILD)/$(1)/obj/V$(1)_tb +verilator+quiet +verilator+seed+$(SEED) $(2) > $(BUILD)/$(1)/run.log 2>&1; status=$$?; \
	grep -v "^- " $(BUILD)/$(1)/run.log | tail -n 4; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(BUILD)/$(1)/run.log && ! grep -q "BENCH FAIL" $(BUILD)/$(1)/run.log
endef

define vectors
	$(PYTHON) $(UNIT)/decision_vectors.py $(1) $(BUILD)/$(1) --seed $(SEED)
endef

tru_ctrl:
	$(call build_bench,$@)
	$(call run_bench,$@)

tru_loop:
	$(call vectors,loop)
	$(call build_bench,$@)
	$(call run_bench,$@,+vectors=$(BUILD)/loop/loop.hex)

tru_vector:
	$(call vectors,vector)
	$(call build_bench,$@)
	$(call run_bench,$@,+vectors=$(BUILD)/vector/vector.hex)

tru_xspec:
	$(call vectors,xspec)
	$(call build_bench,$@)
	$(call run_bench,$@,+vectors=$(BUILD)/xspec/xspec.hex)

tru_dec_fft:
	$(call vectors,chain)
	$(call build_bench,$@,$(LANE))
	$(call run_bench,$@,+vectors=$(BUILD)/chain/chain.hex)
