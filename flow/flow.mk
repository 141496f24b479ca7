# Physical flow of Zamora-TM, included by the root Makefile
#
# Each stage keeps a hash of its own inputs and of the previous stage's
# result under build/flow/stamps. A stage runs again only when that hash
# changes or its result is missing, so touching a file without changing it
# redoes nothing, and a stage whose result comes out the same leaves the later
# stages alone.

FLOW_CORES ?= 8
FLOW_CPUS ?= 0-7
FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/zamora/base
# The finishing stage takes the routed database (base), as release 1.0 did.
# The ECO stage runs on the routed database (route-6 ECO3, release 1.2), and
# the fix stage runs one more pass on the ECO stage's result with the edits of
# eco_fix.tcl ahead of its repair. The final stage finishes the result of the
# stage that FINAL_VARIANT names: fix (the default), eco or base.
FINAL_VARIANT ?= fix
ECO_PASSES ?= 3
ECO_SETUP ?= 1
FLOW_ECO := $(FLOW_BUILD)/results/ihp-sg13g2/zamora/eco
FLOW_FIX := $(FLOW_BUILD)/results/ihp-sg13g2/zamora/fix
FLOW_FINAL := $(FLOW_BUILD)/results/ihp-sg13g2/zamora/$(FINAL_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/zamora/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_VIEWS := $(FLOW_BUILD)/views

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
    NUM_CORES=$(FLOW_CORES) ZAMORA_EXTRA_VERILOG="$(ZAMORA_EXTRA_VERILOG)"
OPENROAD_FLOW = ZAMORA_SDC=$(CURDIR)/flow/constraints/func.sdc \
    taskset -c $(FLOW_CPUS) openroad -no_init -threads $(FLOW_CORES) -exit

FLOW_SCRIPTS := flow/scripts
FLOW_CONFIG := flow/config.mk

# what each stage reads besides the previous stage's result
synth_INPUTS := $(sort $(wildcard rtl/*.sv)) $(ZAMORA_EXTRA_VERILOG) flow/constraints/func.sdc
floorplan_INPUTS := flow/floorplan.py $(addprefix $(FLOW_SCRIPTS)/,pads.tcl tracks.tcl \
    fastroute.tcl keep.tcl scan_replace.tcl macros.tcl rows.tcl capture_place.tcl pdn.tcl)
gpl_INPUTS := $(FLOW_SCRIPTS)/scan_stitch.tcl
place_INPUTS := $(FLOW_SCRIPTS)/case_nets.tcl $(FLOW_SCRIPTS)/rc.tcl
cts_INPUTS := $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/clock_reparent.tcl $(FLOW_SCRIPTS)/rc.tcl flow/constraints/func.sdc flow/constraints/shift.sdc
grt_INPUTS := $(FLOW_SCRIPTS)/fastroute.tcl $(FLOW_SCRIPTS)/rc.tcl
route_INPUTS := $(FLOW_SCRIPTS)/decap.tcl
eco_INPUTS := flow/flow.mk $(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_in_clav.tcl eco_macro_clock.tcl rc.tcl fastroute.tcl) \
    flow/constraints/func.sdc flow/constraints/shift.sdc
fix_INPUTS := flow/flow.mk $(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_fix.tcl eco_macro_clock.tcl rc.tcl fastroute.tcl) \
    flow/constraints/func.sdc flow/constraints/shift.sdc
final_INPUTS := $(FLOW_SCRIPTS)/seal_fill.py $(FLOW_SCRIPTS)/fill_tiles.py

# the file whose content the next stage depends on
synth_RESULT := $(FLOW_RESULTS)/1_2_yosys.v
floorplan_RESULT := $(FLOW_RESULTS)/2_floorplan.odb
gpl_RESULT := $(FLOW_RESULTS)/3_3_place_gp.odb
place_RESULT := $(FLOW_RESULTS)/3_place.odb
cts_RESULT := $(FLOW_RESULTS)/4_cts.odb
grt_RESULT := $(FLOW_RESULTS)/5_1_grt.odb
route_RESULT := $(FLOW_RESULTS)/5_route.odb
eco_RESULT := $(FLOW_ECO)/5_route.odb
fix_RESULT := $(FLOW_FIX)/5_route.odb
final_RESULT := $(FLOW_FINAL)/6_final.gds

synth_RUN = $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
floorplan_RUN = $(ORFS) do-floorplan
gpl_RUN = $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
place_RUN = $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
cts_RUN = $(ORFS) do-cts
# The global route repairs setup, hold and slew on its own estimate. With the
# tree's spacing rule gone (CTS_ARGS), its incremental reroutes no longer loop
# as grt-15's did.
grt_RUN = $(ORFS) do-grt
route_RUN = $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
# Three passes, each on the extraction of the pass before: the first repairs
# on estimates for the nets that it changes, the later ones on their routed
# loads (route-6 ECO3: -0.345, -0.542, -0.058 and +0.081 ns at slow).
eco_RUN = mkdir -p $(FLOW_ECO) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_FINAL=$(FLOW_ECO) \
    ECO_PASSES=$(ECO_PASSES) ECO_SETUP=$(ECO_SETUP) \
    $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/eco.tcl
# Three passes on the ECO stage's result: the first makes the netlist edits
# of eco_fix.tcl and repairs the nets that they change on placement
# estimates, and the second and third repair slew, load, setup and hold on
# the routed extraction of the pass before, so that the edits' nets are
# sized and buffered on the loads that they have once routed. Each pass
# aims 10% inside the slew and load limits and 0.1 ns above zero setup
# slack, since the nets that a pass changes are routed after its repair and
# read on their routed loads only by the next.
FIX_PASSES ?= 3
fix_RUN = mkdir -p $(FLOW_FIX) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_FINAL=$(FLOW_FIX) \
    ECO_START=$(eco_RESULT) ECO_EDITS=$(CURDIR)/$(FLOW_SCRIPTS)/eco_fix.tcl ECO_PASSES=$(FIX_PASSES) ECO_SETUP=1 \
    ECO_DESIGN_MARGIN=10 ECO_SETUP_MARGIN=0.1 \
    $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/eco.tcl
final_RUN = $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-finish do-gds && \
    $(PYTHON_EXE) $(FLOW_SCRIPTS)/seal_fill.py $(FLOW_FINAL)/6_final.gds $(DIE_SIZE)

# die width and height from the floorplan settings, for the seal ring
DIE_SIZE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_CONFIG)))

# stage, previous stage
define FLOW_STAGE
$(FLOW_STAMPS)/$(1).hash: FORCE | $(if $(2),$(FLOW_STAMPS)/$(2).done)
	@mkdir -p $(FLOW_STAMPS)
	@cat $(FLOW_CONFIG) $$($(1)_INPUTS) $(if $(2),$(FLOW_STAMPS)/$(2).done) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@ && test -e $$($(1)_RESULT); then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_STAMPS)/$(1).done: $(FLOW_STAMPS)/$(1).hash
	@echo "flow: $(1)"
	@start=$$$$(date +%s); $$($(1)_RUN) && \
	    echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/stage_times.txt
	sha256sum $$($(1)_RESULT) > $$@

.PHONY: $(1)
$(1): $(FLOW_STAMPS)/$(1).done
endef

$(eval $(call FLOW_STAGE,synth,))
$(eval $(call FLOW_STAGE,floorplan,synth))
$(eval $(call FLOW_STAGE,gpl,floorplan))
$(eval $(call FLOW_STAGE,place,gpl))
$(eval $(call FLOW_STAGE,cts,place))
$(eval $(call FLOW_STAGE,grt,cts))
$(eval $(call FLOW_STAGE,route,grt))
$(eval $(call FLOW_STAGE,eco,route))
$(eval $(call FLOW_STAGE,fix,eco))
$(eval $(call FLOW_STAGE,final,$(if $(filter fix,$(FINAL_VARIANT)),fix,$(if $(filter eco,$(FINAL_VARIANT)),eco,route))))

.PHONY: gds
gds: final

# hand-off views of the signed-off database, each corner and each mode in its own session
VIEW_CORNERS := slow typ fast
.PHONY: views
views: final
	mkdir -p $(FLOW_VIEWS)
	FLOW_FINAL=$(FLOW_FINAL) FLOW_VIEWS=$(FLOW_VIEWS) $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/views.tcl
	for corner in $(VIEW_CORNERS); do \
	    FLOW_FINAL=$(FLOW_FINAL) FLOW_VIEWS=$(FLOW_VIEWS) VIEW_CORNER=$$corner \
	        $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/liberty.tcl || exit 1; \
	done
	for mode in $(FLOW_MODES); do \
	    FLOW_FINAL=$(FLOW_FINAL) FLOW_VIEWS=$(FLOW_VIEWS) VIEW_MODE=$$mode \
	        $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/views_sdc.tcl || exit 1; \
	done

# CI: the whole design through global placement, then its checks
FLOW_MODES := func shift bist
FLOW_SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
.PHONY: flow-ci
flow-ci: gpl
	FLOW_CHECK_DB=$(gpl_RESULT) $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/check_placed.tcl
	for mode in $(FLOW_MODES); do \
	    FLOW_CHECK_DB=$(gpl_RESULT) FLOW_CHECK_SDC=flow/constraints/$$mode.sdc \
	    FLOW_LIBS="$(FLOW_SLOW_LIBS)" $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/check_constraints.tcl || exit 1; \
	done

# layout picture of a stage's database (make flow-picture PICTURE_STAGE=grt)
PICTURE_STAGE ?= grt
.PHONY: flow-picture
flow-picture: $(PICTURE_STAGE)
	mkdir -p $(FLOW_BUILD)/pictures
	FLOW_PICTURE_DB=$($(PICTURE_STAGE)_RESULT) FLOW_PICTURE_BOXES=$(FLOW_BUILD)/pictures/$(PICTURE_STAGE).txt \
	    $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/picture.tcl
	klayout -zz -r $(FLOW_SCRIPTS)/picture.py -rd boxes=$(FLOW_BUILD)/pictures/$(PICTURE_STAGE).txt \
	    -rd image=$(FLOW_BUILD)/pictures/$(PICTURE_STAGE).png

# static drop estimate on the built tree with all macros in BIST, set
# powers at the typical corner
FLOW_TYP_LIBS = $(shell $(ORFS) print-TYP_LIB_FILES | sed -n 's/^TYP_LIB_FILES: //p')
.PHONY: flow-ir
flow-ir: cts
	mkdir -p $(FLOW_BUILD)/ir
	FLOW_CHECK_DB=$(cts_RESULT) FLOW_LIBS="$(FLOW_TYP_LIBS)" IR_POWER_OUT=$(FLOW_BUILD)/ir/power.tsv \
	    $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/bist_power.tcl | tee $(FLOW_BUILD)/ir/report.txt
	FLOW_CHECK_DB=$(cts_RESULT) FLOW_IR_DIR=$(FLOW_BUILD)/ir IR_POWER=$(FLOW_BUILD)/ir/power.tsv \
	    $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/ir_estimate.tcl | tee -a $(FLOW_BUILD)/ir/report.txt

# single-corner timing of a stage's database, as sign-off reads it
# (make flow-timing TIMING_STAGE=cts or grt)
TIMING_STAGE ?= grt
FLOW_FAST_LIBS = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
.PHONY: flow-timing
flow-timing: $(TIMING_STAGE)
	for corner in slow fast; do \
	    libs="$(FLOW_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FLOW_FAST_LIBS)"; \
	    FLOW_CHECK_DB=$($(TIMING_STAGE)_RESULT) FLOW_LIBS="$$libs" \
	    FLOW_PARASITICS=$(if $(filter grt route,$(TIMING_STAGE)),global_routing,placement) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(OPENROAD_FLOW) $(FLOW_SCRIPTS)/corner_timing.tcl > $(FLOW_BUILD)/timing_$(TIMING_STAGE)_$$corner.txt \
	    || exit 1; \
	done

.PHONY: FORCE
FORCE:
