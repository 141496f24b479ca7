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

.PHONY: all help bench unit xcheck signoff signoff-only signoff-release own-checks own-check-cases ci reports

all: gds views

help:
	@echo "make gds views     flow to GDS and the hand-off views"
	@echo "make bench         the testbench on the RTL through signoff"
	@echo "make unit          unit testbenches"
	@echo "make xcheck        four-state reset check in Icarus"
	@echo "make signoff       everything from a clean checkout, then signoff and own checks"
	@echo "make reports       timing and IR reports of the final database, after make signoff"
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
# The own checks and the hand-off reports run whatever the command's verdict,
# and any of them failing fails.
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) reports || status=1; \
	exit $$status

own-checks:
	bash tests/run_xcheck.sh $(FINAL)/6_final.v
	@# the fix stage moves one register between chains and writes the report again
	@# and the shift check must fail on the stitching report, which that move makes stale
	if [ -f $(FINAL)/scan_chains.txt ]; then \
	    ! bash tests/run_scan_shift.sh $(FINAL)/6_final.odb $(FLOW_REPORTS)/scan_chains.txt; fi
	chains=$(FINAL)/scan_chains.txt; [ -f $$chains ] || chains=$(FLOW_REPORTS)/scan_chains.txt; \
	bash tests/run_scan_shift.sh $(FINAL)/6_final.odb $$chains
	python3 tests/check_signal_layers.py $(FINAL)/6_final.def
	python3 tests/check_current_density.py $(BUILD)/signoff/zamora $(FINAL)/6_final.def \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(MACRO_LEFS)
	$(PYTHON_EXE) tests/check_tm2_wide_space.py $(FINAL)/6_final.gds zamora_chip

# each own check must fail on its bad input in tests/cases
own-check-cases:
	! python3 tests/check_current_density.py tests/cases/current_over tests/cases/current_over/design.def $(TECH_LEF)
	! python3 tests/check_signal_layers.py tests/cases/signal_above_metal5.def
	rm -rf $(BUILD)/cases/tm2 && $(PYTHON_EXE) tests/cases/tm2_spacing.py $(BUILD)/cases/tm2
	for case in wide_2um pieces_2um; do \
	    ! $(PYTHON_EXE) tests/check_tm2_wide_space.py $(BUILD)/cases/tm2/tm2_$${case}_bad.gds tm2_case || exit 1; done
	for case in wide_5um narrow_2um short_2um; do \
	    $(PYTHON_EXE) tests/check_tm2_wide_space.py $(BUILD)/cases/tm2/tm2_$${case}_good.gds tm2_case || exit 1; done

signoff-only:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS)

# the release bars: every fault entry, and nothing may stand open
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) -j $(THREADS) --release --out $(BUILD)/signoff/release

ci:
	bash .ci/run

# hand-off reports of the final database, read with sign-off's parasitics and
# power table, so they follow a make signoff (or point REPORTS_SIGNOFF at one)
REPORTS := $(BUILD)/reports
REPORTS_DB ?= $(FINAL)/6_final.odb
REPORTS_DEF ?= $(FINAL)/6_final.def
REPORTS_SIGNOFF ?= $(BUILD)/signoff/zamora
REPORTS_MODES := func shift bist
REPORTS_SPEF_slow := slow_1p08V_125C
REPORTS_SPEF_fast := fast_1p32V_m40C
REPORTS_SPEF_typ := typ_1p20V_25C
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACRO_LEFS := $(foreach width,64 32 16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x$(width)_c2_bm_bist.lef)

reports: $(REPORTS_DB) $(REPORTS_DEF) $(REPORTS_SIGNOFF)/power/instances.tsv \
        $(foreach corner,slow fast typ,$(REPORTS_SIGNOFF)/parasitics/$(REPORTS_SPEF_$(corner)).spef)
	rm -rf $(REPORTS)
	mkdir -p $(REPORTS)/timing $(REPORTS)/ir
	for corner in slow fast; do \
	    libs="$(FLOW_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FLOW_FAST_LIBS)"; \
	    spef=$(REPORTS_SIGNOFF)/parasitics/$(REPORTS_SPEF_slow).spef; \
	    [ $$corner = fast ] && spef=$(REPORTS_SIGNOFF)/parasitics/$(REPORTS_SPEF_fast).spef; \
	    for mode in $(REPORTS_MODES); do \
	        REPORTS_DB=$(REPORTS_DB) REPORTS_LIBS="$$libs" REPORTS_SPEF=$$spef REPORTS_SDC=flow/constraints/$$mode.sdc \
	        REPORTS_MODE=$$mode REPORTS_CORNER=$$corner REPORTS_OUT=$(REPORTS)/timing/$${mode}_$$corner \
	            $(OPENROAD_FLOW) flow/scripts/reports.tcl > $(REPORTS)/timing/$${mode}_$$corner.log || exit 1; \
	    done; \
	done
	cat $(REPORTS)/timing/*.summary > $(REPORTS)/timing/summary.txt
	@# functional workload: sign-off's own drop, and the same power table through
	@# our estimate, which should give the same figures
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(REPORTS_SIGNOFF)/ir/VDD.log \
	    $(REPORTS_SIGNOFF)/ir/VSS.log > $(REPORTS)/ir/func_signoff.txt
	python3 tests/check_current_density.py $(REPORTS_SIGNOFF) $(REPORTS_DEF) $(TECH_LEF) $(MACRO_LEFS) \
	    > $(REPORTS)/ir/func_current.txt
	FLOW_CHECK_DB=$(REPORTS_DB) FLOW_IR_DIR=$(REPORTS)/ir/func IR_POWER=$(REPORTS_SIGNOFF)/power/instances.tsv \
	    $(OPENROAD_FLOW) flow/scripts/ir_estimate.tcl > $(REPORTS)/ir/func.log
	@# all twelve macros in BIST, an estimate
	FLOW_CHECK_DB=$(REPORTS_DB) FLOW_LIBS="$(FLOW_TYP_LIBS)" IR_POWER=$(REPORTS_SIGNOFF)/power/instances.tsv \
	    IR_SPEF=$(REPORTS_SIGNOFF)/parasitics/$(REPORTS_SPEF_typ).spef IR_POWER_OUT=$(REPORTS)/ir/bist_power.tsv \
	    $(OPENROAD_FLOW) flow/scripts/bist_power.tcl > $(REPORTS)/ir/bist_power.log
	FLOW_CHECK_DB=$(REPORTS_DB) FLOW_IR_DIR=$(REPORTS)/ir/bist IR_POWER=$(REPORTS)/ir/bist_power.tsv \
	    $(OPENROAD_FLOW) flow/scripts/ir_estimate.tcl > $(REPORTS)/ir/bist.log
	python3 tests/check_current_density.py $(REPORTS)/ir/bist $(REPORTS_DEF) $(TECH_LEF) $(MACRO_LEFS) \
	    > $(REPORTS)/ir/bist_current.txt
	grep -h "^functional" $(REPORTS)/ir/bist_power.log > $(REPORTS)/ir/summary.txt
	awk '/^core power/ {print} /^Net  *: / {net = $$3} /^Percentage drop/ {print "  " net, drop, "V,", $$4 "%"} \
	    /^Worstcase IR drop/ {drop = $$4}' $(REPORTS)/ir/func.log $(REPORTS)/ir/bist.log >> $(REPORTS)/ir/summary.txt
	tail -n 1 $(REPORTS)/ir/func_current.txt $(REPORTS)/ir/bist_current.txt >> $(REPORTS)/ir/summary.txt
