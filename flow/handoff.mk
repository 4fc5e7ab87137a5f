# ===========================================================================
# handoff.mk : hand-off views from the signed-off databases
# ===========================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_LOGS   := $(HANDOFF)/logs
HANDOFF_LEVELS := $(PARTITIONS) $(TOP)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TOOL    = $(HANDOFF_PYTHON) scripts/handoff/handoff.py --runs $(SIGNOFF_OUT) --out $(HANDOFF)

.PHONY: handoff handoff-views handoff-layout handoff-flat handoff-timing
.PHONY: $(addprefix handoff-,$(HANDOFF_LEVELS))

# The folder is emptied first, so that nothing of an earlier hand-off is
# left in it. Every level is tried past a failure, and the manifest is
# written only when every view is in.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k handoff-views || \
	  { echo "FAIL: $(HANDOFF) is incomplete, so it has no MANIFEST.txt"; exit 1; }
	$(HANDOFF_TOOL) manifest
	@echo "wrote $(HANDOFF)/MANIFEST.txt"

handoff-views: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-layout handoff-flat handoff-timing

# ===========================================================================
# Level views
# ===========================================================================

# Sign-off names each corner's parasitics by the kit's corner.
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES   := func shift

# The constraints are read at the slow corner, where the top reads each
# partition by its abstract and slow view, as sign-off does.
handoff_lefs = $(filter-out $(PARTITION_LEFS),$(LEF_FILES)) $(if $(filter $(TOP),$(1)),$(PARTITION_LEFS))
handoff_libs = $(CELL_LIBS) $(MACRO_LIBS) $(if $(filter $(TOP),$(1)),$(PARTITION_SLOW_LIBS))

# A level's views come only from the database that its sign-off run
# judged. The netlist is written again without taps, fill and decap, then
# read with the slow SPEF and the committed constraints in each mode, and
# its slack must be the sign-off run's.
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	$(HANDOFF_TOOL) inputs $*
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF_LOGS)

	cp $(BUILD)/$*/final.gds $(HANDOFF)/gds/$*.gds
	$(HANDOFF_PYTHON) scripts/handoff/check_gds.py $(HANDOFF)/gds/$*.gds $* --empty $(MACROS)

	NETLIST_DB=$(BUILD)/$*/final.odb NETLIST=$(HANDOFF)/netlist/$*.v \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/write_netlist.tcl \
	  > $(HANDOFF_LOGS)/netlist_$*.log 2>&1 || \
	  { grep -h '^FAIL' $(HANDOFF_LOGS)/netlist_$*.log; \
	    echo "FAIL: no netlist of $(BUILD)/$*/final.odb, see $(HANDOFF_LOGS)/netlist_$*.log"; exit 1; }

	for pair in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/$*/parasitics/$${pair#*:}.spef $(HANDOFF)/spef/$*_$${pair%:*}.spef || exit 1; \
	done

	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOGS)/sdc_$*_$$mode.log; \
	  HANDOFF_LEVEL=$* SIGNOFF_MODE=$$mode HANDOFF_LEFS="$(call handoff_lefs,$*)" \
	  HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_NETLIST=$(HANDOFF)/netlist/$*.v \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$*_slow.spef HANDOFF_SDC=$(HANDOFF)/sdc/$*_$$mode.sdc \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/handoff/write_sdc.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep -h -E '^(FIGURE|FAIL)' $$log; \
	  [ $$status -eq 0 ] || { echo "FAIL: no $$mode constraints of $*, see $$log"; exit 1; }; \
	  $(HANDOFF_TOOL) compare $* $$mode $$log || exit 1; \
	done

	$(if $(filter $*,$(PARTITIONS)),$(HANDOFF_TOOL) abstract $*)

# ===========================================================================
# Merged layout and flat netlist
# ===========================================================================

# Each partition cell in the top's layout must equal the partition's own
# layout, and be placed as often as the top's netlist instantiates it.
handoff-layout: $(addprefix handoff-,$(HANDOFF_LEVELS))
	$(HANDOFF_PYTHON) scripts/handoff/check_gds.py $(HANDOFF)/gds/$(TOP).gds $(TOP) --empty $(MACROS) \
	  --netlist $(HANDOFF)/netlist/$(TOP).v \
	  $(foreach partition,$(PARTITIONS),--partition $(partition) $(HANDOFF)/gds/$(partition).gds)

handoff-flat: $(addprefix handoff-,$(HANDOFF_LEVELS))
	$(HANDOFF_TOOL) flat
	HANDOFF_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" HANDOFF_NETLIST=$(HANDOFF)/netlist/$(TOP)_flat.v \
	  $(RUN_STA) scripts/handoff/link_flat.tcl > $(HANDOFF_LOGS)/link_flat.log 2>&1; status=$$?; \
	  grep -h -E '^(FIGURE|FAIL)' $(HANDOFF_LOGS)/link_flat.log; \
	  [ $$status -eq 0 ] || { echo "FAIL: the flat netlist does not link, see $(HANDOFF_LOGS)/link_flat.log"; exit 1; }

# ===========================================================================
# Flat timing
# ===========================================================================

# The project's flat timing is copied, never run here. Its reports must
# name the final database of every level as it stands now.
handoff-timing:
	$(HANDOFF_TOOL) timing --reports $(FLAT_DIR) --sessions $(subst -,_,$(FLAT_SESSIONS))
