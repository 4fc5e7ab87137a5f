# ===========================================================================
# ci.mk : continuous integration targets
# ===========================================================================

SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/signoff

.PHONY: ci ci-function ci-function-top ci-function-lane ci-function-tx
.PHONY: ci-layout ci-lane ci-tx ci-top ci-fourstate ci-floorplan-fault ci-top-floorplan-fault
.PHONY: ci-tx-floorplan-fault ci-bumps

# Function checks and the placed levels run side by side.
ci:
	$(MAKE) -j 3 ci-function ci-layout ci-fourstate
	$(MAKE) ci-bumps

# ===========================================================================
# Function
# ===========================================================================

# Every level is tested where it stands by the top's bench. Mutants and
# coverage are drawn over the whole RTL at the top.
ci-function: ci-function-top ci-function-lane ci-function-tx

ci-function-top:
	$(SIGNOFF) run signoff/marietta_efe.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_marietta_efe

ci-function-lane: ci-function-top
	$(SIGNOFF) run signoff/efe_lane.toml --only lock,design,bench --out $(CI_OUT)/ci_efe_lane

ci-function-tx: ci-function-lane
	$(SIGNOFF) run signoff/efe_tx.toml --only lock,design,bench --out $(CI_OUT)/ci_efe_tx

# The top's bump sources must be those that their script writes, and one
# point moved by 20 nm must fail the comparison.
ci-bumps:
	python3 scripts/bump_sources.py --check signoff/marietta_efe.toml
	mkdir -p $(BUILD)/fault
	sed 's/\["M9", 19.9, 16.58\]/["M9", 19.9, 16.6]/' signoff/marietta_efe.toml > $(BUILD)/fault/bumps.toml
	! python3 scripts/bump_sources.py --check $(BUILD)/fault/bumps.toml

# No control output may be unknown after reset in a four-state simulation,
# and the same bench must fail on a design that is never reset.
FOURSTATE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/marietta_efe.json'))['files']))") \
                  rtl/macros/*.sv tb/marietta_efe_4state_tb.sv

ci-fourstate:
	mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -o $(BUILD)/fourstate/reset.vvp -s marietta_efe_4state_tb $(FOURSTATE_FILES)
	vvp -n $(BUILD)/fourstate/reset.vvp > $(BUILD)/fourstate/reset.log
	grep -qx PASS $(BUILD)/fourstate/reset.log
	iverilog -g2012 -Pmarietta_efe_4state_tb.RESET_CYCLES=0 -o $(BUILD)/fourstate/unreset.vvp \
	  -s marietta_efe_4state_tb $(FOURSTATE_FILES)
	vvp -n $(BUILD)/fourstate/unreset.vvp > $(BUILD)/fourstate/unreset.log
	grep -q '^FAIL' $(BUILD)/fourstate/unreset.log
	tail -2 $(BUILD)/fourstate/reset.log | head -1

# ===========================================================================
# Layout
# ===========================================================================

# The lane is the main partition: its placed database is held to the
# floorplan and scan targets, and the check must reject a moved pin.
ci-layout: ci-lane ci-tx
	$(MAKE) ci-top
	$(MAKE) scan-sim-efe_lane checks-fault-placed

ci-lane:
	$(MAKE) LEVEL=efe_lane place check
	$(SIGNOFF) run signoff/efe_lane.toml --early $(BUILD)/efe_lane/5_place.odb
	$(MAKE) ci-floorplan-fault

ci-tx:
	$(MAKE) LEVEL=efe_tx place check
	$(SIGNOFF) run signoff/efe_tx.toml --early $(BUILD)/efe_tx/5_place.odb
	$(MAKE) ci-tx-floorplan-fault

# CI routes no partition, so the top is placed on the placed partitions'
# views, which stand in a folder of their own.
ci-top:
	$(MAKE) LEVEL=efe_lane placed-views
	$(MAKE) LEVEL=efe_tx placed-views
	$(MAKE) LEVEL=marietta_efe place PARTITION_BUILD=$(PLACED_VIEWS)
	$(SIGNOFF) run signoff/marietta_efe.toml --early $(BUILD)/marietta_efe/5_place.odb
	$(MAKE) LEVEL=marietta_efe check-floorplan PARTITION_BUILD=$(PLACED_VIEWS)
	$(MAKE) ci-top-floorplan-fault PARTITION_BUILD=$(PLACED_VIEWS)

ci-floorplan-fault:
	mkdir -p $(BUILD)/fault
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/fault/move_pin.log tests/cases/move_pin.tcl
	if LEVEL=efe_lane CHECK_DB=$(BUILD)/fault/bad_lane.odb $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	     -log $(BUILD)/fault/check_floorplan.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a lane with rx_credit on the north edge"; exit 1; \
	fi
	grep -q "rx_credit is on the north edge" $(BUILD)/fault/check_floorplan.log

# The turned table must be the only one that the check reports, and the
# moved flit bit the only pin behind its table.
ci-tx-floorplan-fault:
	mkdir -p $(BUILD)/fault
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/fault/turn_table.log tests/cases/turn_table.tcl
	if LEVEL=efe_tx CHECK_DB=$(BUILD)/fault/turned_table.odb $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	     -log $(BUILD)/fault/check_tx_floorplan.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed an efe_tx with an outstanding table turned R90"; exit 1; \
	fi
	test "$$(grep -c 'is R90, not upright (R0, MY, MX or R180)' $(BUILD)/fault/check_tx_floorplan.log)" = 1
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/fault/move_link_pin.log tests/cases/move_link_pin.tcl
	if LEVEL=efe_tx CHECK_DB=$(BUILD)/fault/moved_link_pin.odb $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	     -log $(BUILD)/fault/check_link_pin.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed an efe_tx with a link 1 pin behind its table"; exit 1; \
	fi
	test "$$(grep -c "lies on the far side of link 1's table" $(BUILD)/fault/check_link_pin.log)" = 1

ci-top-floorplan-fault:
	mkdir -p $(BUILD)/fault
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/fault/move_top_pin.log tests/cases/move_top_pin.tcl
	if LEVEL=marietta_efe CHECK_DB=$(BUILD)/fault/bad_top.odb $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	     -log $(BUILD)/fault/check_top_floorplan.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a top with sched0_out_valid among the sched1_in pins"; exit 1; \
	fi
	grep -q "sched0_out pins begin at x = .* west of the sched1_in pins" $(BUILD)/fault/check_top_floorplan.log
