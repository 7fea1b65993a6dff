# ---------------------------------------------------------------------------
# trial.mk : patched copies and bench runs of the ECO trial
# ---------------------------------------------------------------------------

# Read after the Makefile, whose B it uses
TRIAL       := $(B)/trial
TRIAL_PATCH := eco/trial

# git apply runs in a repository of the copy's own, because in a folder
# of an enclosing clone it would skip every path outside that folder
define trial_copy
	rm -rf $(1)
	mkdir -p $(1)
	git archive HEAD | tar -x -C $(1)
	git -C $(1) init -q
	$(foreach patch,$(2),git -C $(1) apply --verbose $(TRIAL_PATCH)/$(patch)
	git -C $(1) apply --reverse --check $(TRIAL_PATCH)/$(patch)
	)
endef

.PHONY: trial-src trial-bench trial-bench-fault

trial-src:
	$(call trial_copy,$(TRIAL)/src,rtl.patch tb.patch)

# The runs of design.json, which the bench patch extends by done_irq_off
trial-bench: trial-src
	bash $(TRIAL_PATCH)/bench.sh $(TRIAL)/src $(TRIAL)/bench done_irq_off > $(TRIAL)/bench.log 2>&1; \
	  code=$$?; cat $(TRIAL)/bench.log; exit $$code

# The new run on the release RTL, without the register change, must fail
# on irq and not only on the ID
trial-bench-fault:
	$(call trial_copy,$(TRIAL)/fault_src,tb.patch)
	bash $(TRIAL_PATCH)/bench.sh --only $(TRIAL)/fault_src $(TRIAL)/fault done_irq_off > $(TRIAL)/fault.log 2>&1; \
	  code=$$?; cat $(TRIAL)/fault.log; \
	  if [ $$code -ne 1 ]; then echo "trial-bench-fault: exit $$code, expected a failed run"; exit 1; fi
	grep -q '^BENCH FAIL done_irq_off: ' $(TRIAL)/fault/done_irq_off.log
	grep -m 3 '^BENCH FAIL done_irq_off .*irq' $(TRIAL)/fault/done_irq_off.log
	@echo "trial-bench-fault: done_irq_off fails on the release RTL, as it must"
