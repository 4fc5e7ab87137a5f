# ===========================================================================
# signoff.mk : rebuild every level and sign it off
# ===========================================================================

SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_LEVELS := $(PARTITIONS) $(TOP)

.PHONY: signoff signoff-build signoff-runs $(addprefix signoff-,$(SIGNOFF_LEVELS))

# The partitions are built side by side and the top after them, since it
# reads their routed views. Every level's run and every project check goes
# on past a failure, and the summary then gives each verdict.
signoff:
	$(MAKE) signoff-build
	$(MAKE) -k signoff-runs; status=$$?; \
	  grep -h "^SIGNOFF" $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .log,$(SIGNOFF_LEVELS))) /dev/null; \
	  exit $$status

signoff-build:
	$(MAKE) -j 2 $(addprefix final-,$(PARTITIONS))
	$(MAKE) final-$(TOP)

# The partitions' runs first, because the IR split reads their reports.
signoff-runs:
	$(MAKE) -k -j 2 $(addprefix signoff-,$(PARTITIONS))
	$(MAKE) -k signoff-$(TOP)
	$(MAKE) -k checks

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_OUT)/$*.log; exit $$status
