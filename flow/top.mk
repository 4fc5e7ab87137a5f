# ===========================================================================
# top.mk : top-level settings, partition views and targets
# ===========================================================================

TOP        := marietta_efe
PARTITIONS := efe_lane efe_tx

# Partition views are read from each partition's own build folder.
export PARTITION_BUILD ?= $(BUILD)
view_dir = $(PARTITION_BUILD)/$(1)/abstract

# ===========================================================================
# Partition views
# ===========================================================================
# A partition's final stage writes its LEF and one timing view a corner
# from the routed and extracted database, and each corner's report holds
# the insertion that the partition publishes. The top never rebuilds a
# partition whose views exist, and makes its final stage when they don't.
PARTITION_LEFS         := $(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p).lef)
PARTITION_SLOW_LIBS    := $(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p)_slow.lib)
PARTITION_FAST_LIBS    := $(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p)_fast.lib)
PARTITION_TYPICAL_LIBS := $(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p)_typical.lib)

.PHONY: abstracts views
abstracts:
	$(MAKE) LEVEL=$(TOP) views

# ===========================================================================
# Top level
# ===========================================================================

RTL_marietta_efe := $(RTL_DIR)/efe_pkg.sv $(RTL_DIR)/marietta_efe.sv \
                    $(sort $(wildcard $(RTL_DIR)/top_*.sv))

ifeq ($(LEVEL),$(TOP))

define partition_views
$(addprefix $(call view_dir,$(1))/$(1),.lef _slow.lib _fast.lib _typical.lib _chains.txt _slow.rpt _fast.rpt):
	$(MAKE) LEVEL=$(1) final
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

views: $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) $(PARTITION_TYPICAL_LIBS)

# The partitions are black boxes in synthesis and hardened blocks after it,
# timed by their slow views, and by their fast views where hold is repaired.
BLACKBOX_LIBS   = $(PARTITION_SLOW_LIBS)
LIB_FILES      += $(PARTITION_SLOW_LIBS)
LIB_FILES_FAST += $(PARTITION_FAST_LIBS)
LEF_FILES      += $(PARTITION_LEFS)

# The top routes on M2 to M7 and crosses the partitions on M7 only.
MAX_ROUTING_LAYER := M7

# The top's ECO stage reads the partitions' views, routes on the top's own
# layers, keeps the transmit buses whole and holds its hold buffers to the
# top's share.

# A stage script of the top's own under flow/top replaces the shared one.
stage_script = $(firstword $(wildcard $(FLOW_DIR)/top/$(1).tcl) $(FLOW_DIR)/scripts/$(1).tcl)
override RUN_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
  -log $(OUT)/logs/$(1).log $(call stage_script,$(2))

$(OUT)/synth.v: $(PARTITION_SLOW_LIBS)
$(OUT)/1_synth.odb: $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS)

# Placement keeps the transmit buses whole, and every later stage routes
# with the same global routing layers.
TOP_ROUTING_TCL := $(FLOW_DIR)/top/routing.tcl

$(OUT)/5_place.odb: $(FLOW_DIR)/top/place.tcl $(LEVEL_DIR)/regions.tcl $(TOP_ROUTING_TCL) \
                    $(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p)_chains.txt)

# The top's tree balances its own flops and the partitions' clock pins
# against the partitions' insertion, in steps of one delay buffer. Hold
# buffers may take 10% of the top's own cell area, the flat limit. At the
# ports the repair picks HB4xp67, so the share is counted in those.
export CLOCK_DELAY_BUFFER      := BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE := 8
HOLD_BUFFER_AREA               := 10
HOLD_BUFFER_CELL               := HB4xp67_ASAP7_75t_R

# Hold is repaired on the global routes with 12 ps in hand. On the
# extracted routes of the top placed on efe_tx's views before its ECO,
# fast hold read -6.7 ps against +2.5 ps on the global routes, at scan
# paths between two flops of an ingress station on different strip
# branches, whose tap buffer drives a longer wire than the estimate.
export ROUTE_HOLD_MARGIN       := 12
export ECO_TOP                 := 1

# The top's ECO buffers the transmit buses whose register reads a slew
# over BUS_SLEW_LIMIT ps, and keeps 20% under the limit elsewhere: the scan
# enable's pins in the spine came 6% over it at FF on the extracted routes.
# The round routes the top again, and a bus that read under 256 ps before
# came out at 354 ps in run r06b and at 320.08 ps in run r07, 38% and 25%
# slower, so the buses are buffered from 200 ps, the 320 ps limit over 1.6.
export BUS_BUFFER_CELL         := BUFx4_ASAP7_75t_L
export BUS_SLEW_LIMIT          := 200
export ECO_SLEW_MARGIN         := 20
export PIN_BUFFER_DISTANCE     := 100
TOP_CLOCKS_TCL                 := $(FLOW_DIR)/top/clocks.tcl

$(OUT)/6_cts.odb: $(FLOW_DIR)/top/cts.tcl $(TOP_CLOCKS_TCL) $(TOP_ROUTING_TCL) $(PARTITION_FAST_LIBS)
$(OUT)/7_route.odb: $(FLOW_DIR)/top/route.tcl $(TOP_CLOCKS_TCL) $(TOP_ROUTING_TCL)
$(OUT)/final.odb: $(FLOW_DIR)/top/final.tcl $(TOP_CLOCKS_TCL)

# The top's layout takes in each partition's own layout where one has been
# written. A partition without one stays an empty cell.
PARTITION_GDS   := $(wildcard $(foreach p,$(PARTITIONS),$(PARTITION_BUILD)/$(p)/final.gds))
MISSING_GDS     := $(filter-out $(patsubst $(PARTITION_BUILD)/%/final.gds,%,$(PARTITION_GDS)),$(PARTITIONS))
GDS_FILES       += $(PARTITION_GDS)
GDS_ALLOW_EMPTY := $(subst $() |,|,fake.*$(foreach p,$(MISSING_GDS),|$(p)))

$(OUT)/final.gds: $(PARTITION_GDS)

.PHONY: modes-func modes-shift
modes-func modes-shift: $(OUT)/5_place.odb
	MODE=$(@:modes-%=%) STAGE=5_place $(call RUN_OPENROAD,5_place_$(@:modes-%=%),modes)

endif

.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP) check-$(TOP) early-$(TOP) timing-$(TOP)
.PHONY: cts-$(TOP) route-$(TOP) final-$(TOP)

synth-$(TOP) floorplan-$(TOP) place-$(TOP) check-$(TOP) early-$(TOP) cts-$(TOP) route-$(TOP) final-$(TOP):
	$(MAKE) LEVEL=$(TOP) $(@:%-$(TOP)=%)

# The placed top in both sign-off modes, at the slow corner.
timing-$(TOP):
	$(MAKE) LEVEL=$(TOP) modes-func modes-shift
