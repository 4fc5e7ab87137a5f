# ===========================================================================
# signoff.mk : rebuild every level and sign it off
# ===========================================================================

SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_LEVELS := $(PARTITIONS) $(TOP)

# Thread count of each level's build and sign-off run, pinned because the
# placer and router repeat exactly only at a fixed count. The lane and
# efe_tx run side by side on the machine's 15 cores, and efe_tx, the
# longest, gets most of them. The top runs alone.
SIGNOFF_THREADS_efe_lane     := 4
SIGNOFF_THREADS_efe_tx       := 11
SIGNOFF_THREADS_marietta_efe := 14

.PHONY: signoff signoff-build signoff-runs $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix signoff-final-,$(SIGNOFF_LEVELS))

# The partitions are built side by side and the top after them, since it
# reads their routed views. Every level's run and every project check goes
# on past a failure, and the summary then gives each verdict.
signoff:
	$(MAKE) signoff-build
	$(MAKE) -k signoff-runs; status=$$?; \
	  grep -h "^SIGNOFF" $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .log,$(SIGNOFF_LEVELS))) /dev/null; \
	  exit $$status

# efe_tx's floorplan reads the lane's outline, so the lane's floorplan is
# made first. Otherwise both makes find it missing and write it at once.
signoff-build:
	$(MAKE) LEVEL=efe_lane THREADS=$(SIGNOFF_THREADS_efe_lane) floorplan
	$(MAKE) -j 2 $(addprefix signoff-final-,$(PARTITIONS))
	$(MAKE) signoff-final-$(TOP)

$(addprefix signoff-final-,$(SIGNOFF_LEVELS)): signoff-final-%:
	$(MAKE) LEVEL=$* THREADS=$(SIGNOFF_THREADS_$*) final

# The partitions' runs first, because the IR split reads their reports.
signoff-runs:
	$(MAKE) -k -j 2 $(addprefix signoff-,$(PARTITIONS))
	$(MAKE) -k signoff-$(TOP)
	$(MAKE) -k checks

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_OUT)/$*.log; exit $$status
