# Unit testbenches, built with Verilator into build/unit/

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/unit
RTL := $(ROOT)/rtl
VERILATOR := verilator
VFLAGS := --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM
PYTHON := python3

MULT_RTL := $(RTL)/tru_mult.v $(RTL)/tru_booth_row.v $(RTL)/tru_compressor_row.v $(RTL)/tru_compressor_4to2.v $(RTL)/tru_prefix_adder.v $(RTL)/tru_cmult.v
FFT_RTL := $(MULT_RTL) $(RTL)/tru_sdf_stage.v $(RTL)/tru_twiddle_mult.v $(RTL)/tru_twiddle_w64.v $(RTL)/tru_twiddle_w16.v

.PHONY: all tru_mult tru_fft tru_dec_fft_lane tru_ramp tru_rotator

all: tru_mult tru_fft tru_dec_fft_lane tru_ramp tru_rotator

define build_bench
	$(VERILATOR) $(VFLAGS) --top-module $(1)_tb -Mdir $(BUILD)/$(1)/obj $(2) $(ROOT)/tests/unit/$(1)_tb.sv > $(BUILD)/$(1)/build.log 2>&1 || (cat $(BUILD)/$(1)/build.log; exit 1)
endef

tru_mult:
	mkdir -p $(BUILD)/$@
	$(call build_bench,$@,$(MULT_RTL))
	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb

tru_fft:
	mkdir -p $(BUILD)/$@
	$(PYTHON) $(ROOT)/tests/unit/arith_vectors.py $@ $(BUILD)/$@
	$(call build_bench,$@,$(FFT_RTL) $(RTL)/tru_fft.v)
	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb

tru_dec_fft_lane:
	mkdir -p $(BUILD)/$@
	$(PYTHON) $(ROOT)/tests/unit/arith_vectors.py $@ $(BUILD)/$@
	$(call build_bench,$@,$(FFT_RTL) $(RTL)/tru_dec_fft_lane.v)
	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb

tru_ramp:
	mkdir -p $(BUILD)/$@
	$(PYTHON) $(ROOT)/tests/unit/arith_vectors.py $@ $(BUILD)/$@
	$(call build_bench,$@,$(MULT_RTL) $(RTL)/tru_ramp_table.v $(RTL)/tru_ramp.v)
	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb

tru_rotator:
	mkdir -p $(BUILD)/$@
	$(PYTHON) $(ROOT)/tests/unit/arith_vectors.py $@ $(BUILD)/$@
	$(call build_bench,$@,$(MULT_RTL) $(RTL)/tru_rotator.v)
	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb
