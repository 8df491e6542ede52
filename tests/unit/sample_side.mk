# Sample-side, scheduler and spectra buffer benches, built with Verilator into build/unit_b/
# make -f tests/unit/sample_side.mk [all | tru_ingest | tru_fft_sched | tru_specbuf] [SEED=n]

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/unit_b
UNIT := $(ROOT)/tests/unit
VERILATOR := verilator
SEED := 1

# The ICG cell runs on the kit's own model, whose latch primitive is in the
# INVBUF file.
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Unknowns start random, so a read of a word never written, or of a macro
# output in a cycle without a read, shows up.
VFLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-y $(ROOT)/rtl -y $(ROOT)/tb/models

BENCHES := tru_ingest tru_fft_sched tru_specbuf

.PHONY: all $(BENCHES)

all: $(BENCHES)

# A run passes when it exits cleanly and prints its PASS line.
define bench
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VFLAGS) --top-module $(1)_tb -Mdir $(BUILD)/$(1)/obj $(CELL_MODELS) $(UNIT)/$(1)_tb.sv \
		> $(BUILD)/$(1)/build.log 2>&1 || (tail -n 30 $(BUILD)/$(1)/build.log; exit 1)
	cd $(ROOT) && $(BUILD)/$(1)/obj/V$(1)_tb +verilator+rand+reset+2 +verilator+seed+$(SEED) > $(BUILD)/$(1)/run.log 2>&1; status=$$?; \
	grep -v "^- " $(BUILD)/$(1)/run.log | tail -n 14; \
	test $$status -eq 0 && grep -q "^PASS $(1)_tb" $(BUILD)/$(1)/run.log
endef

$(BENCHES):
	$(call bench,$@)
