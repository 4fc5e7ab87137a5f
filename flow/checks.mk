# ===========================================================================
# checks.mk : project checks beside the sign-off command
# ===========================================================================

STA      ?= sta
IVERILOG ?= iverilog
VVP      ?= vvp
PYTHON   ?= python3
TCLSH    ?= tclsh

CHECKS       := $(BUILD)/checks
CHECK_LEVELS := $(PARTITIONS) $(TOP)
RUN_CHECK     = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
RUN_STA       = $(STA) -no_splash -threads $(THREADS) -exit

# The kit's cell libraries at the slow corner, without macros or views
CELL_LIBS := $(foreach vt,L R SL,$(call logic_libs,$(vt)) $(call flop_lib,$(vt)))

# A level's latest database, the placed one when nothing later exists.
# No check names a database as a prerequisite, so no check rebuilds one.
latest_db = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,final.odb 7_route.odb 6_cts.odb)) $(BUILD)/$(1)/5_place.odb)

.PHONY: checks checks-summary checks-fault checks-fault-placed
.PHONY: scan-sim scan-chains scan-shift shares flat-timing flat-netlists ir-split
.PHONY: scan-sim-fault scan-sim-fault-swapped shares-fault flat-timing-fault ir-split-fault
.PHONY: $(addprefix scan-sim-,$(CHECK_LEVELS)) $(addprefix shares-,$(CHECK_LEVELS))

$(addprefix scan-sim-,$(CHECK_LEVELS)):
	$(MAKE) scan-sim LEVEL=$(@:scan-sim-%=%)

$(addprefix shares-,$(CHECK_LEVELS)):
	$(MAKE) shares LEVEL=$(@:shares-%=%)

# ===========================================================================
# All checks
# ===========================================================================

# Every check runs on each level's latest database and carries on past a
# failure. The summary gives every figure with the databases behind it,
# and fails while any level is read from less than its final database.
CHECK_TARGETS := $(addprefix scan-sim-,$(CHECK_LEVELS)) $(addprefix shares-,$(CHECK_LEVELS)) flat-timing ir-split
CHECK_LOGS    := $(CHECKS)/logs

# The databases behind each check, and each level's latest one with its
# date and stage
check_level     = $(lastword $(subst -, ,$(1)))
check_databases = $(if $(filter scan-sim-% shares-%,$(1)), \
  $(foreach level,$(call check_level,$(1)) $(if $(filter $(TOP),$(call check_level,$(1))),$(PARTITIONS)), \
    $(call latest_db,$(level))), \
  $(if $(filter flat-timing,$(1)),the final database of every level,sign-off runs under $(BUILD)/signoff))
summary_stage   = $(if $(filter %/final.odb,$(call latest_db,$(1))),final,not final)
summary_date    = $$(date -u -r $(call latest_db,$(1)) '+%Y-%m-%d %H:%M UTC' 2>/dev/null || echo missing)

checks:
	mkdir -p $(CHECK_LOGS)
	rm -f $(CHECK_LOGS)/*.status
	-for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target > $(CHECK_LOGS)/$$target.log 2>&1; \
	  echo $$? > $(CHECK_LOGS)/$$target.status; \
	done
	$(MAKE) --no-print-directory checks-summary

checks-summary:
	{ echo "databases"; \
	  $(foreach level,$(CHECK_LEVELS), \
	    printf '  %-22s %-9s %-34s %s\n' $(level) "$(call summary_stage,$(level))" \
	      $(call latest_db,$(level)) "$(call summary_date,$(level))";) \
	  echo; echo "checks"; \
	  $(foreach target,$(CHECK_TARGETS), \
	    printf '  %-22s %-9s %s\n' $(target) \
	      $$([ "$$(cat $(CHECK_LOGS)/$(target).status 2>/dev/null)" = 0 ] && echo pass || echo FAIL) \
	      "$(strip $(call check_databases,$(target)))";) \
	  echo; echo "figures"; \
	  $(foreach target,$(CHECK_TARGETS), \
	    grep -h '^FIGURE' $(CHECK_LOGS)/$(target).log 2>/dev/null | sort -u | sed 's/^/  /';) \
	  echo; echo "failures"; \
	  $(foreach target,$(CHECK_TARGETS), \
	    grep -h -E '^FAIL|: error:|^\[ERROR' $(CHECK_LOGS)/$(target).log 2>/dev/null | sort -u | head -5 | \
	      sed 's|^|  $(target) |';) \
	} > $(CHECKS)/summary.txt
	cat $(CHECKS)/summary.txt
	! grep -Eq '^  [a-z_-]+ +(FAIL|not final) ' $(CHECKS)/summary.txt

# The fault cases that need no routed database, for CI, and all of them
checks-fault-placed: scan-sim-fault shares-fault ir-split-fault

checks-fault: checks-fault-placed flat-timing-fault

# ===========================================================================
# Scan shift simulation
# ===========================================================================

# The top's chains run through the partitions, so their netlists and chain
# tables are made first and linked under the top's netlist. A partition's
# database can be named in SCAN_DB_<partition>, and SCAN_ROOT moves every
# netlist and chain table out of the checks folder.
SCAN_ROOT     ?= $(CHECKS)/scan
SCAN_DB       ?= $(call latest_db,$(LEVEL))
SCAN_DIR      ?= $(SCAN_ROOT)/$(LEVEL)
SCAN_NETLISTS := $(SCAN_DIR)/$(LEVEL).v \
                 $(if $(filter $(TOP),$(LEVEL)),$(foreach p,$(PARTITIONS),$(SCAN_ROOT)/$(p)/$(p).v))
$(foreach p,$(PARTITIONS),$(eval SCAN_DB_$(p) ?= $(call latest_db,$(p))))

# Cell models are made from the Liberty. The clock gate has none there, so
# the bench brings its own.
$(CHECKS)/scan/cells.v:
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/cells.log -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan-chains:
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST=$(SCAN_DIR)/$(LEVEL).v $(RUN_CHECK) scripts/write_netlist.tcl
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) PARTITION_SCAN=$(SCAN_ROOT) \
	  $(RUN_CHECK) -log $(SCAN_DIR)/chains.log scripts/scan_chains.tcl

# The shift reads the netlists and chain table that scan-chains left in
# SCAN_DIR.
scan-shift: $(CHECKS)/scan/cells.v
	rm -f $(SCAN_DIR)/scan.vvp $(SCAN_DIR)/scan.log
	$(IVERILOG) -g2012 -DSCAN_LEVEL=$(LEVEL) -Pscan_shift_tb.CHAINS=$$(wc -l < $(SCAN_DIR)/chains.txt) \
	  -s scan_shift_tb -o $(SCAN_DIR)/scan.vvp \
	  $< tb/ICGx1_ASAP7_75t_R.sv rtl/macros/*.sv $(SCAN_NETLISTS) tb/scan_shift_tb.sv
	$(VVP) -n $(SCAN_DIR)/scan.vvp +chains=$(SCAN_DIR)/chains.txt +level=$(LEVEL) > $(SCAN_DIR)/scan.log; \
	  status=$$?; cat $(SCAN_DIR)/scan.log; exit $$status
	grep -qx PASS $(SCAN_DIR)/scan.log

scan-sim: $(CHECKS)/scan/cells.v
ifeq ($(LEVEL),$(TOP))
	$(foreach p,$(PARTITIONS),$(MAKE) scan-chains LEVEL=$(p) SCAN_DB=$(SCAN_DB_$(p)) SCAN_DIR=$(SCAN_ROOT)/$(p) &&) true
endif
	$(MAKE) scan-chains
	$(MAKE) scan-shift

# One lane flop with its SE tied low must fail the lane's chain, although
# the chain's wiring is whole.
scan-sim-fault: $(CHECKS)/scan/cells.v scan-sim-fault-swapped
	mkdir -p $(BUILD)/fault
	FAULT_DB=$(call latest_db,efe_lane) \
	  $(OPENROAD) -exit -no_init -no_splash -log $(BUILD)/fault/scan_enable_tied.log tests/cases/scan_enable_tied.tcl
	if $(MAKE) scan-sim LEVEL=efe_lane SCAN_DB=$(BUILD)/fault/scan_lane.odb SCAN_DIR=$(BUILD)/fault/scan_lane \
	     > $(BUILD)/fault/scan_sim.log 2>&1; then \
	  echo "scan-sim passed a lane with one flop out of shift"; exit 1; \
	fi
	grep -x "FIGURE efe_lane_scan_shift_chains_failed 1" $(BUILD)/fault/scan_lane/scan.log

# Two lane flops whose scan inputs are swapped in the netlist, and not in
# the database that the chain table comes from, must fail the shift.
FAULT_SWAPPED ?= $(BUILD)/fault/scan_swapped

scan-sim-fault-swapped: $(CHECKS)/scan/cells.v
	$(MAKE) scan-chains LEVEL=efe_lane SCAN_DB=$(call latest_db,efe_lane) SCAN_DIR=$(FAULT_SWAPPED)
	$(TCLSH) tests/cases/swapped_scan_inputs.tcl $(FAULT_SWAPPED)/efe_lane.v
	if $(MAKE) scan-shift LEVEL=efe_lane SCAN_DIR=$(FAULT_SWAPPED) > $(FAULT_SWAPPED)/shift.log 2>&1; then \
	  echo "scan-sim passed a lane netlist with two scan inputs swapped"; exit 1; \
	fi
	grep -x "FIGURE efe_lane_scan_shift_chains_failed 1" $(FAULT_SWAPPED)/scan.log
	grep "^0 .*FAIL: the pattern came out after" $(FAULT_SWAPPED)/scan.log

# ===========================================================================
# Shares, utilization and channels
# ===========================================================================

# At the top every partition instance counts with its own level's database.
SHARE_DBS ?= $(foreach level,$(LEVEL) $(if $(filter $(TOP),$(LEVEL)),$(PARTITIONS)),$(level) $(call latest_db,$(level)))

shares:
	mkdir -p $(CHECKS)
	SHARE_DBS="$(SHARE_DBS)" $(RUN_CHECK) -log $(CHECKS)/shares_$(LEVEL).log scripts/shares.tcl
	grep -qx PASS $(CHECKS)/shares_$(LEVEL).log

shares-fault:
	mkdir -p $(BUILD)/fault
	FAULT_DB=$(call latest_db,efe_lane) \
	  $(OPENROAD) -exit -no_init -no_splash -log $(BUILD)/fault/hold_and_slvt_excess.log tests/cases/hold_and_slvt_excess.tcl
	if LEVEL=efe_lane SHARE_DBS="efe_lane $(BUILD)/fault/shares_lane.odb" $(RUN_CHECK) \
	     -log $(BUILD)/fault/shares.log scripts/shares.tcl; then \
	  echo "shares passed a lane with a tenth of its area in hold buffers and a third of its cells SLVT"; exit 1; \
	fi
	grep -q "FAIL: hold buffers are" $(BUILD)/fault/shares.log
	grep -q "FAIL: SLVT cells are" $(BUILD)/fault/shares.log

# ===========================================================================
# Flat timing
# ===========================================================================

# Each mode and corner has a session of its own. The kit's cells are read
# at that corner and the macros by their one typical Liberty, which the
# top's constraints derate by 10%.
FLAT_DIR              := $(CHECKS)/flat_timing
FLAT_SESSIONS         := func-slow func-fast shift-slow shift-fast
export FLAT_LIBS_slow := $(CELL_LIBS) $(MACRO_LIBS)
export FLAT_LIBS_fast := $(subst _SS_,_FF_,$(FLAT_LIBS_slow))

flat_mode   = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# Each level's final database, the netlist written from it, and the SPEF
# that the flow extracted in the same session. The kit has one set of
# extraction rules, so both corners read the one SPEF.
FLAT_INPUTS := $(foreach level,$(CHECK_LEVELS), \
  $(level) {$(BUILD)/$(level)/final.odb $(FLAT_DIR)/final/$(level).v $(BUILD)/$(level)/final.spef})

# Taps, fill and decap have no Liberty view, so the netlists are written
# again without them. A level without a final database gets none.
flat-netlists:
	mkdir -p $(FLAT_DIR)/final
	for level in $(CHECK_LEVELS); do \
	  database=$(BUILD)/$$level/final.odb; netlist=$(FLAT_DIR)/final/$$level.v; \
	  if [ -f $$database ] && [ ! $$netlist -nt $$database ]; then \
	    NETLIST_DB=$$database NETLIST=$$netlist $(RUN_CHECK) -log $(FLAT_DIR)/final/$$level.log \
	      scripts/write_netlist.tcl || exit 1; \
	  fi; \
	done

flat-timing: flat-netlists
	$(MAKE) -k $(addprefix flat-timing-,$(FLAT_SESSIONS))

# FLAT_RUN times one session: a name, then its mode and corner.
FLAT_RUN = SIGNOFF_MODE=$(call flat_mode,$(2)) CORNER=$(call flat_corner,$(2)) FLAT_DIR=$(dir $(1)) \
  $(RUN_STA) scripts/flat_timing.tcl > $(1).log 2>&1

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	mkdir -p $(FLAT_DIR)
	FLAT_INPUTS="$(FLAT_INPUTS)" $(call FLAT_RUN,$(FLAT_DIR)/$*,$*); \
	  status=$$?; grep -v '^Warning' $(FLAT_DIR)/$*.log; exit $$status
	grep -qx PASS $(FLAT_DIR)/$*.log

# A missing SPEF stops the run. Two picofarads before one lane register
# must fail flat setup and nothing else, a lane net left out of the
# extraction must fail the annotation, and a lane clock gate tied low must
# leave registers unclocked in shift, where the gates' SE pins are freed.
FAULT_FLAT := $(BUILD)/fault/flat_timing

flat-timing-fault: flat-netlists
	mkdir -p $(FAULT_FLAT)
	if FLAT_INPUTS="$(subst $(BUILD)/efe_tx/final.spef,$(BUILD)/fault/missing.spef,$(FLAT_INPUTS))" \
	     $(call FLAT_RUN,$(FAULT_FLAT)/missing_spef,func-slow); then \
	  echo "flat timing ran without the transmit partition's SPEF"; exit 1; \
	fi
	grep -x "FAIL: $(BUILD)/fault/missing.spef does not exist" $(FAULT_FLAT)/missing_spef.log

	$(TCLSH) tests/cases/slow_lane_path.tcl
	if FLAT_INPUTS="$(subst $(BUILD)/efe_lane/final.spef,$(BUILD)/fault/slow_lane.spef,$(FLAT_INPUTS))" \
	     $(call FLAT_RUN,$(FAULT_FLAT)/slow_lane_path,func-slow); then \
	  echo "flat timing passed lanes with 2 pF before a register"; exit 1; \
	fi
	grep "^FAIL: setup wns" $(FAULT_FLAT)/slow_lane_path.log
	! grep "^FAIL" $(FAULT_FLAT)/slow_lane_path.log | grep -v "^FAIL: setup wns"

	$(TCLSH) tests/cases/unannotated_lane_net.tcl
	if FLAT_INPUTS="$(subst $(BUILD)/efe_lane/final.spef,$(BUILD)/fault/unannotated_lane.spef,$(FLAT_INPUTS))" \
	     $(call FLAT_RUN,$(FAULT_FLAT)/unannotated_lane_net,func-slow); then \
	  echo "flat timing passed lanes with a net left out of the extraction"; exit 1; \
	fi
	grep -x "FAIL: 4 loaded nets have no parasitics" $(FAULT_FLAT)/unannotated_lane_net.log

	$(TCLSH) tests/cases/cut_lane_gate_clock.tcl $(FLAT_DIR)/final/efe_lane.v $(FAULT_FLAT)/efe_lane.v
	if FLAT_INPUTS="$(subst $(FLAT_DIR)/final/efe_lane.v,$(FAULT_FLAT)/efe_lane.v,$(FLAT_INPUTS))" \
	     $(call FLAT_RUN,$(FAULT_FLAT)/cut_lane_gate_clock,shift-slow); then \
	  echo "flat timing passed a lane clock gate with its clock input tied low"; exit 1; \
	fi
	grep "^FAIL: [0-9]* register or macro clock pins have no clock arrival" $(FAULT_FLAT)/cut_lane_gate_clock.log
	! grep "^FAIL" $(FAULT_FLAT)/cut_lane_gate_clock.log | grep -v "clock pins have no clock arrival"

# ===========================================================================
# IR drop split
# ===========================================================================

# Each level's drop comes from its own sign-off run on its current
# database.
ir-split:
	$(PYTHON) scripts/ir_split.py --runs $(BUILD)/signoff

# Hand-made runs within the limits must pass. Runs over them, a run of an
# earlier database, a top run whose levels check failed and no run at all
# must fail. The runs name stand-in
# databases, whose contents are only the level's name.
FAULT_IR := $(BUILD)/fault/ir_split

ir-split-fault:
	mkdir -p $(FAULT_IR) $(FAULT_IR)/none
	for level in $(CHECK_LEVELS); do echo $$level > $(FAULT_IR)/$$level.odb; done
	$(PYTHON) scripts/ir_split.py --runs tests/cases/ir_split_pass
	if $(PYTHON) scripts/ir_split.py --runs tests/cases/ir_split_over > $(FAULT_IR)/over.log; then \
	  echo "ir_split passed a transmit partition and top that drop 3.13 % on VDD"; exit 1; \
	fi
	grep -x "FAIL: efe_tx and the top drop 3.130 % on VDD, more than 3.0 %" $(FAULT_IR)/over.log
	grep -x "FAIL: efe_tx drops 0.934 % on VDD, more than its 0.75 %" $(FAULT_IR)/over.log
	if $(PYTHON) scripts/ir_split.py --runs tests/cases/ir_split_stale > $(FAULT_IR)/stale.log; then \
	  echo "ir_split passed a lane run of an earlier database"; exit 1; \
	fi
	grep "^FAIL: no sign-off run of efe_lane has an IR figure on its current database" $(FAULT_IR)/stale.log
	if $(PYTHON) scripts/ir_split.py --runs tests/cases/ir_split_levels > $(FAULT_IR)/levels.log; then \
	  echo "ir_split passed a top run whose levels check failed for efe_tx"; exit 1; \
	fi
	grep "^FAIL: no sign-off run of marietta_efe has an IR figure on its current database with every partition passed" $(FAULT_IR)/levels.log
	if $(PYTHON) scripts/ir_split.py --runs $(FAULT_IR)/none > $(FAULT_IR)/none.log; then \
	  echo "ir_split passed without any sign-off run"; exit 1; \
	fi
	grep -x "FAIL: no sign-off run of efe_lane under $(FAULT_IR)/none has an IR figure" $(FAULT_IR)/none.log
