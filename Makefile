# ===========================================================================
# Makefile : Marietta-EFE synthesis and physical flow
# ===========================================================================

# A make of one level started from another level's recipe gets that
# level's own settings through the environment, and a setting that its own
# level leaves unset would take the other's value (efe_tx's M5_STRAPS
# moves the lane's north pins). The settings that the calling make added
# are dropped here, before this make reads its own.
$(foreach name,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(name))),$(eval unexport $(name))$(eval undefine $(name))))

LEVEL    ?= efe_lane
LEVELS   := efe_lane efe_tx

.DEFAULT_GOAL := place
BUILD    := build
OUT      := $(BUILD)/$(LEVEL)
THREADS  ?= 4

YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout

export LEVEL OUT
export FLOW_DIR     := flow
export LEVEL_DIR    := flow/levels/$(LEVEL)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# ===========================================================================
# RTL
# ===========================================================================

# The clock gate wrapper is left out on purpose: synthesis declares it as a
# black box and maps each instance to one ICG cell.
RTL_DIR    ?= rtl
RTL_SHARED := $(RTL_DIR)/efe_pkg.sv \
              $(filter-out $(addprefix $(RTL_DIR)/,efe_pkg.sv efe_clock_gate.sv efe_lane.sv efe_tx.sv), \
                           $(sort $(wildcard $(RTL_DIR)/efe_*.sv)))

RTL_efe_lane := $(RTL_SHARED) $(RTL_DIR)/efe_lane.sv $(sort $(wildcard $(RTL_DIR)/lane_*.sv))
RTL_efe_tx   := $(RTL_SHARED) $(RTL_DIR)/efe_tx.sv $(sort $(wildcard $(RTL_DIR)/tx_*.sv))

# ===========================================================================
# Libraries
# ===========================================================================

logic_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz
flop_lib   = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
cell_lef   = $(LEF_DIR)/asap7sc7p5t_28_$(1)_1x_220121a.lef

MACROS := fakeregfile_128x64 fakeram_256x128

export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Timing up to placement is at the slow corner (SS, 0.63 V, 100 C) alone.
export LIB_FILES := $(call logic_libs,L) $(call flop_lib,L) \
                    $(call logic_libs,R) $(call flop_lib,R) \
                    $(call logic_libs,SL) $(call flop_lib,SL) \
                    $(MACRO_LIBS)
# From the clock tree on, hold is also repaired at the fast corner (FF,
# 0.77 V, 0 C). The macros have one typical view, which serves both.
export LIB_FILES_FAST := $(subst _SS_,_FF_,$(LIB_FILES))

# The typical corner (TT, 0.7 V, 0 C) serves only the partitions' views.
export LIB_FILES_TYPICAL := $(subst _SS_,_TT_,$(LIB_FILES))

export LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                    $(call cell_lef,L) $(call cell_lef,R) $(call cell_lef,SL) \
                    $(MACRO_LEFS)

# DFFHQx4 has no scan twin, and the asynchronous flop has no scan flop at all.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
                         DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# SLVT is held back until timing repair needs it, to keep it under 25% of
# the cells. ALLOW_SLVT=1 on make's command line frees it.
export SLVT_CELLS := *_ASAP7_75t_SL
export ALLOW_SLVT ?= 0

# ===========================================================================
# Synthesis
# ===========================================================================

export RTL_FILES       = $(RTL_$(LEVEL))
export BLACKBOX_LIBS   =
export CLOCK_PERIOD   := 1111
export FLOP_LIB       := $(call flop_lib,L)
export LOGIC_LIBS     := $(call logic_libs,L)
export CLOCK_GATE_LIB := $(call flop_lib,R)
export TIEHI_CELL     := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL     := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL    := BUFx2_ASAP7_75t_L A Y

# ===========================================================================
# Floorplan, power grid, scan and placement
# ===========================================================================

# A rail on the core's edge loses its vias where the core meets the die, so
# the core sits one row pair inside the die.
export SDC_FILE          := constraints/$(LEVEL).sdc
export CORE_UTILIZATION  := 0.52
export CORE_MARGIN       := 0.54
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export TAP_CELL          := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE      := 25
export SCAN_FLOP         := SDFH
export PLACE_DENSITY     := 0.62
export SETUP_MARGIN      := 0

# ===========================================================================
# Clock tree, routing and finishing
# ===========================================================================

# The tree is built of LVT buffers. Each macro's clock pins hang on a
# buffer of their own, tapped from the register tree MACRO_CLOCK_LEAD ps
# ahead of the registers that drive the macro.
export CTS_BUFFERS         := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER     := BUFx12_ASAP7_75t_L
export MACRO_CLOCK_LEAD    := 40
export MACRO_CLOCK_BUFFER  := BUFx12_ASAP7_75t_L
export MACRO_TAP_REACH     := 80

# A clock gate's branch that arrives more than BRANCH_TOLERANCE ps ahead
# of the free-running flops is delayed by buffers ahead of the gate.
export BRANCH_TOLERANCE    := 8
export BRANCH_DELAY_CELL   := BUFx2_ASAP7_75t_L

# Hold is repaired at both corners with a margin in ps, since flat timing
# reads hold inside a block a few ps worse than the block alone. Hold
# buffers must stay under HOLD_BUFFER_AREA percent of the cell area.
export HOLD_MARGIN         := 5
export HOLD_BUFFER_AREA    := 8
export HOLD_BUFFER_CELL    := HB1xp67_ASAP7_75t_R
export HOLD_DELAY_CELLS    := HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L

# The ECO stage on the routed database repairs to these margins on its own
# extracted routes (ps, and percent under the slew limit), since it then
# routes the level again, which moves slack by a few ps.
export ECO_SETUP_MARGIN    := 10
export ECO_HOLD_MARGIN     := 5
export ECO_SLEW_MARGIN     := 10

# Global routing keeps a quarter of every layer's tracks in reserve, as the
# platform does. Decap and filler cells close every row, and each
# threshold voltage needs its own, because the placer matches implants.
FILL_MASTERS               := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export ROUTE_ADJUSTMENT    := 0.25
export FILL_CELLS          := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# The GDS merges the kit's cell layouts and the macros' own into the final
# DEF. The kit ships no layout for either macro, so their cells stay empty.
export GDS_FILES           := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                              $(wildcard $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))
export GDS_ALLOW_EMPTY     := fake.*

SHARED_SETTINGS := $(.VARIABLES)

# A level's own settings, where they differ from the ones above
-include $(LEVEL_DIR)/settings.mk

# The top level's own settings and targets
-include flow/top.mk

export LEVEL_SETTINGS := $(filter-out $(SHARED_SETTINGS) SHARED_SETTINGS,$(.VARIABLES))

# ===========================================================================
# Stages
# ===========================================================================

COMMON_TCL  := $(FLOW_DIR)/scripts/common.tcl
CORNERS_TCL := $(FLOW_DIR)/scripts/corners.tcl
LEVEL_FILES := $(wildcard $(LEVEL_DIR)/*.tcl)
RUN_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(OUT)/logs/$(1).log $(FLOW_DIR)/scripts/$(2).tcl

.PHONY: synth floorplan pdn scan place cts route eco final ci-place model clean-level
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) early-$(level))
.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) final-$(level))

synth:     $(OUT)/1_synth.odb
floorplan: $(OUT)/2_floorplan.odb
pdn:       $(OUT)/3_pdn.odb
scan:      $(OUT)/4_scan.odb
place:     $(OUT)/5_place.odb
cts:       $(OUT)/6_cts.odb
route:     $(OUT)/7_route.odb
eco:       $(OUT)/8_eco.odb
final:     $(OUT)/final.gds $(OUT)/abstract/$(LEVEL)_typical.rpt

$(foreach level,$(LEVELS),synth-$(level)):
	$(MAKE) LEVEL=$(@:synth-%=%) synth

$(foreach level,$(LEVELS),floorplan-$(level)):
	$(MAKE) LEVEL=$(@:floorplan-%=%) floorplan

$(foreach level,$(LEVELS),place-$(level)):
	$(MAKE) LEVEL=$(@:place-%=%) place

$(foreach level,$(LEVELS),cts-$(level)):
	$(MAKE) LEVEL=$(@:cts-%=%) cts

$(foreach level,$(LEVELS),route-$(level)):
	$(MAKE) LEVEL=$(@:route-%=%) route

$(foreach level,$(LEVELS),final-$(level)):
	$(MAKE) LEVEL=$(@:final-%=%) final

$(foreach level,$(LEVELS),check-$(level)):
	$(MAKE) LEVEL=$(@:check-%=%) check

$(foreach level,$(LEVELS),early-$(level)):
	$(MAKE) LEVEL=$(@:early-%=%) early

$(OUT)/logs:
	mkdir -p $(OUT)/logs $(OUT)/reports

$(OUT)/synth.v: $(RTL_FILES) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/clock_gate_map.v | $(OUT)/logs
	$(YOSYS) -q -l $(OUT)/logs/1_synth_yosys.log -c $(FLOW_DIR)/scripts/synth.tcl

$(OUT)/1_synth.odb: $(OUT)/synth.v $(FLOW_DIR)/scripts/link.tcl $(COMMON_TCL) $(SDC_FILE)
	$(call RUN_OPENROAD,1_synth,link)

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.odb $(FLOW_DIR)/scripts/floorplan.tcl $(COMMON_TCL) $(LEVEL_FILES)
	$(call RUN_OPENROAD,2_floorplan,floorplan)

# The transmit links' pins face the lanes, so the strip's pin plan reads the
# lane's outline, which is made first when missing.
export LANE_DB := $(BUILD)/efe_lane/2_floorplan.odb
ifeq ($(LEVEL),efe_tx)
$(OUT)/2_floorplan.odb: $(LANE_DB)
$(LANE_DB):
	$(MAKE) LEVEL=efe_lane floorplan
endif

$(OUT)/3_pdn.odb: $(OUT)/2_floorplan.odb $(FLOW_DIR)/scripts/pdn.tcl $(COMMON_TCL) $(LEVEL_FILES)
	$(call RUN_OPENROAD,3_pdn,pdn)

$(OUT)/4_scan.odb: $(OUT)/3_pdn.odb $(FLOW_DIR)/scripts/scan.tcl $(COMMON_TCL)
	$(call RUN_OPENROAD,4_scan,scan)

$(OUT)/5_place.odb: $(OUT)/4_scan.odb $(FLOW_DIR)/scripts/place.tcl $(COMMON_TCL) $(SDC_FILE) $(LEVEL_FILES)
	$(call RUN_OPENROAD,5_place,place)

# Any script in the level's environment, for inspection outside the flow:
# make LEVEL=... run-tcl TCL=path
.PHONY: run-tcl
run-tcl: | $(OUT)/logs
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(TCL)

# The placed floorplan is judged by a global route that may overflow, and
# a picture of its congestion over the placement.
.PHONY: judge
judge: $(OUT)/reports/5_place_congestion.png

$(OUT)/reports/5_place_congestion.csv: $(OUT)/5_place.odb $(FLOW_DIR)/scripts/judge_route.tcl $(COMMON_TCL)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(OUT)/logs/5_judge.log $(FLOW_DIR)/scripts/judge_route.tcl

$(OUT)/reports/5_place_congestion.png: $(OUT)/reports/5_place_congestion.csv scripts/layout_picture.py
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def=$(OUT)/5_place.def -rd lefs="$(LEF_FILES)" \
	  -rd heat=$< -rd out=$@ -rd pixels=1600

$(OUT)/6_cts.odb: $(OUT)/5_place.odb $(FLOW_DIR)/scripts/cts.tcl $(COMMON_TCL) $(CORNERS_TCL) $(SDC_FILE)
	$(call RUN_OPENROAD,6_cts,cts)

$(OUT)/7_route.odb: $(OUT)/6_cts.odb $(FLOW_DIR)/scripts/route.tcl $(COMMON_TCL) $(CORNERS_TCL) $(SDC_FILE)
	$(call RUN_OPENROAD,7_route,route)

# Every level's routed database goes through an ECO on its own extracted
# routes, which passes it through unchanged when nothing misses there.
export ROUTED_STAGE := 8_eco

$(OUT)/8_eco.odb: $(OUT)/7_route.odb $(FLOW_DIR)/scripts/eco.tcl $(COMMON_TCL) $(CORNERS_TCL) $(SDC_FILE)
	$(call RUN_OPENROAD,8_eco,eco)

# One session writes final.odb with its DEF, netlist and SPEF.
$(OUT)/final.odb: $(OUT)/$(ROUTED_STAGE).odb $(FLOW_DIR)/scripts/final.tcl $(COMMON_TCL)
	$(call RUN_OPENROAD,8_final,final)

$(OUT)/final.gds: $(OUT)/final.odb $(FLOW_DIR)/scripts/gds.py
	$(KLAYOUT) -zz -rd design=$(LEVEL) -rd def_file=$(OUT)/final.def -rd out_file=$@ \
	  -r $(FLOW_DIR)/scripts/gds.py > $(OUT)/logs/8_gds.log 2>&1

# A partition's view holds every input to this slew (ps), since its arcs
# are scalar (flow/scripts/views.tcl).
export VIEW_INPUT_SLEW := 100

# The partition's views, one corner per session, go to the folder that the
# top reads. Their rules are named by the views' reports, since top.mk
# names the view files in its rules for views of the placed partition.
$(OUT)/abstract/$(LEVEL)_slow.rpt: $(OUT)/final.odb $(FLOW_DIR)/scripts/views.tcl $(COMMON_TCL) $(SDC_FILE)
	CORNER=slow $(call RUN_OPENROAD,8_views_slow,views)

$(OUT)/abstract/$(LEVEL)_fast.rpt: $(OUT)/abstract/$(LEVEL)_slow.rpt
	CORNER=fast $(call RUN_OPENROAD,8_views_fast,views)

$(OUT)/abstract/$(LEVEL)_typical.rpt: $(OUT)/abstract/$(LEVEL)_fast.rpt
	CORNER=typical $(call RUN_OPENROAD,8_views_typical,views)

# Views of the placed partition, which CI's top placement reads in place of
# the routed ones, under a folder of their own.
PLACED_VIEWS := $(BUILD)/placed_views
.PHONY: placed-views
placed-views: $(OUT)/5_place.odb
	mkdir -p $(PLACED_VIEWS)/$(LEVEL)/abstract
	for corner in slow fast typical; do \
	  CORNER=$$corner VIEW_STAGE=5_place VIEW_DIR=$(PLACED_VIEWS)/$(LEVEL)/abstract \
	    $(call RUN_OPENROAD,5_views_$$corner,views) || exit 1; \
	done

# ===========================================================================
# Checks
# ===========================================================================

# The design check fails on unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies, in both modes. The
# floorplan check holds the placed database to the floorplan and scan
# targets.
.PHONY: check check-design check-floorplan early
check: check-design check-floorplan

check-design: $(OUT)/5_place.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(call RUN_OPENROAD,check_design_$$mode,check_design) || exit 1; \
	done

check-floorplan: $(OUT)/5_place.odb
	CHECK_DB=$${CHECK_DB:-$(OUT)/5_place.odb} $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(OUT)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl

ci-place:
	$(MAKE) LEVEL=efe_lane place check

# signoff's own early run holds the placed level's constraints and taps to
# its limits.
early: $(OUT)/5_place.odb
	signoff run signoff/$(LEVEL).toml --early $(OUT)/5_place.odb

# ===========================================================================
# Other targets
# ===========================================================================

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

clean-level:
	rm -rf $(OUT)

# Continuous integration
include flow/ci.mk

# Project checks beside the sign-off command
include flow/checks.mk

# Whole rebuild and sign-off
include flow/signoff.mk

# Hand-off views
include flow/handoff.mk
