# ORFS design configuration of the Zamora-TM chip
ZAMORA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ZAMORA_FLOW := $(ZAMORA_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist \
          RM_IHPSG13_1P_512x32_c2_bm_bist \
          RM_IHPSG13_1P_512x16_c2_bm_bist

export DESIGN_NAME = zamora_chip
export DESIGN_NICKNAME = zamora
export PLATFORM = ihp-sg13g2

# design sources
# The package goes first because slang resolves imports in file order.
# ZAMORA_EXTRA_VERILOG adds stand-in modules while units are missing.
export VERILOG_FILES = $(ZAMORA_ROOT)/rtl/zamora_pkg.sv \
                       $(filter-out %/zamora_pkg.sv,$(sort $(wildcard $(ZAMORA_ROOT)/rtl/*.sv))) \
                       $(ZAMORA_EXTRA_VERILOG)
export SDC_FILE = $(ZAMORA_FLOW)/constraints/func.sdc
export ZAMORA_SDC = $(SDC_FILE)

# memories, all three views from the kit
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Both corners are loaded in every stage, so repair sees setup at slow and hold
# at fast together. The platform adds the pad views to both lists.
export CORNERS = slow fast

#-------------------------------------------------------------------------
# synthesis
#-------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474

# ABC takes input pads for buffers unless they are barred.
export DONT_USE_CELLS = sg13g2_IOPad*

#-------------------------------------------------------------------------
# floorplan
#-------------------------------------------------------------------------
# Die 2,423 x 3,094 um (7.497 mm2). Each side gives about 350 um to the ring:
# 70 seal ring, 70 bond pad, 180 pad cell and 30 for the core supply ring. The
# core starts on a site corner counted from the die origin (0.48 x 3.78 um)
# and holds 3,589 sites by 633 rows, 1,722.72 x 2,392.74 um, for 52.0%
# starting utilization.
export DIE_AREA = 0 0 2423 3094
export CORE_AREA = 350.40 351.54 2073.12 2744.28

export FOOTPRINT_TCL = $(ZAMORA_FLOW)/scripts/pads.tcl
export MAKE_TRACKS = $(ZAMORA_FLOW)/scripts/tracks.tcl
export FASTROUTE_TCL = $(ZAMORA_FLOW)/scripts/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(ZAMORA_FLOW)/scripts/keep.tcl
export REMOVE_ABC_BUFFERS = 1

# Flops become scan flops before the grid exists, since scan_replace
# crashes on this kit once the grid is built.
export POST_FLOORPLAN_TCL = $(ZAMORA_FLOW)/scripts/scan_replace.tcl

export ZAMORA_FLOORPLAN = $(ZAMORA_FLOW)/floorplan.py
export MACRO_PLACEMENT_TCL = $(ZAMORA_FLOW)/scripts/macros.tcl
export TAPCELL_TCL = $(ZAMORA_FLOW)/scripts/rows.tcl
export POST_TAPCELL_TCL = $(ZAMORA_FLOW)/scripts/capture_place.tcl
export PDN_TCL = $(ZAMORA_FLOW)/scripts/pdn.tcl

#-------------------------------------------------------------------------
# placement
#-------------------------------------------------------------------------
export DONT_BUFFER_PORTS = 1
# The standard cells fill 43% of the rows at placement and 53% once routed,
# and at 0.62 the placer left the west and east thirds of the bands empty
# while the tree, hold and repair cells took the macro flanks and channels
# to about 100% (route-4). At 0.55 the cells spread and keep room there.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(ZAMORA_FLOW)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(ZAMORA_FLOW)/scripts/case_nets.tcl

# every stage that estimates wires reads the calibrated values
export ZAMORA_RC = $(ZAMORA_FLOW)/scripts/rc.tcl

#-------------------------------------------------------------------------
# clock tree
#-------------------------------------------------------------------------
# Liberty allows a fanout of 8, which binds the tree's leaves and root too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The tree's nets route without a wider spacing rule: with one, the global
# route's incremental passes dropped the rule one clock net at a time round
# the crowded middle channel and routed again after each (GRT-0273), a loop
# that stopped grt-14, grt-15 and route-4's first ECO trial. CTS_ARGS
# replaces the three settings above, so they are repeated as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ZAMORA_RC)
export POST_CTS_TCL = $(ZAMORA_FLOW)/scripts/post_cts.tcl
# Sign-off read route-1's long nets' setup 0.5 ns and more below the flow's,
# so setup repair keeps a margin. A hold margin of 0.15 took 6,575 hold
# buffers after the tree (grt-11), and the legalization that followed moved
# cells so far that the incremental global route stalled.
export HOLD_SLACK_MARGIN = 0.08
# route-4's worst setup paths ran through nets inside their slew limit at 1.3
# to 2.5 ns of slew, which the repair had left alone, so the repair aims 20%
# inside the slew and load limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.2

#-------------------------------------------------------------------------
# routing
#-------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(ZAMORA_RC)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_DETAIL_ROUTE_TCL = $(ZAMORA_FLOW)/scripts/decap.tcl

# Decap cells break M1.b where they meet the rails, so fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

#-------------------------------------------------------------------------
# finishing
#-------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0
