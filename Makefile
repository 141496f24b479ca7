# Zamora-TM build: flow, hand-off views, benches and sign-off
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
SIGNOFF_CONFIG := signoff/zamora.toml
THREADS ?= 8

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v

.PHONY: all help bench unit xcheck signoff signoff-only own-checks ci

all: gds views

help:
	@echo "make gds views     flow to GDS and the hand-off views"
	@echo "make bench         the testbench on the RTL through signoff"
	@echo "make unit          unit testbenches"
	@echo "make xcheck        four-state reset check in Icarus"
	@echo "make signoff       everything from a clean checkout, then signoff and own checks"
	@echo "make ci            what CI runs"

include flow/flow.mk

# benches
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

unit:
	bash tests/run_unit.sh

xcheck:
	bash tests/run_xcheck.sh

# sign-off: the command, then the checks that it does not make
FINAL := $(FLOW_FINAL)
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
# The own checks run whatever the command's verdict, and either failing fails.
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	bash tests/run_xcheck.sh $(FINAL)/6_final.v
	bash tests/run_scan_shift.sh $(FINAL)/6_final.odb
	python3 tests/check_signal_layers.py $(FINAL)/6_final.def
	python3 tests/check_current_density.py $(BUILD)/signoff/zamora $(FINAL)/6_final.def \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

signoff-only:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS)

ci:
	bash .ci/run
