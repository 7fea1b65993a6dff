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

# ===========================================================================
# Layout of the trial
# ===========================================================================

# The trial is laid onto the spares of release 1.2's routed top, which
# make final-top (and the branch's views) must have built first: the
# targets read the layout as it stands and never start its flow.
TRIAL_BASE   := $(B)/bayamo_dpd
# On release 1.4's top, five markers on M2 beside two standing nets stayed
# after four route rounds; the fifth routed clean
TRIAL_ROUTE_ROUNDS := 8
# On release 1.4's layout a marker brought in a net that ends on a branch
# pin on M4, which M2 and M3 alone cannot reach, so the touched nets keep
# their own layers
TRIAL_NET_LAYERS := old
TRIAL_DESIGN := eco/trial/design.json

.PHONY: trial trial-gds trial-flush trial-picture

# The committed design file names the patched copy's RTL and bench.
# Sign-off takes twelve runs at most in one bench, so the trial's own runs
# come first and the release's last runs stand as an extra bench in the
# trial's configuration, which counts for coverage and mutants alone.
# Sign-off's equivalence check takes the trial's RTL as the flow
# synthesizes it, which is near the layout's own structure. Run ET1 routed
# every touched net on M2 and M3 alone, and NET_LAYERS=low gives its DEF
# again; on their own layers the same change took one route round more.
trial: trial-src
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  release = json.load(open("design.json"))["bench"]["plusargs"]; \
	  own = [run for run in d["bench"]["plusargs"] if run not in release]; \
	  d["bench"]["plusargs"] = release[:12 - len(own)] + own; \
	  print(json.dumps(d, indent=2))' $(TRIAL)/src/design.json $(TRIAL)/src/ | cmp - $(TRIAL_DESIGN) \
	  || { echo "$(TRIAL_DESIGN) does not name the patched copy's files and runs"; exit 1; }
	$(MAKE) --no-print-directory metal-eco ECO_RTL=$(TRIAL)/src ECO_OUT=$(TRIAL) ECO_BASE=$(TRIAL_BASE) NET_LAYERS=$(TRIAL_NET_LAYERS) \
	  ROUTE_ROUNDS=$(TRIAL_ROUTE_ROUNDS)
	$(MAKE) --no-print-directory trial-gds
	mkdir -p $(TRIAL)/synth_flow
	$(SYNTH_RUN) top=bayamo_dpd out=$(TRIAL)/synth_flow files=$(TRIAL)/synth/rtl.f sdc=$(SDC_bayamo_dpd) \
	  sdc_dir=$(SIGNOFF_DIR) platform=$(PLATFORM_DIR) vts=$(subst $(space),$(comma),$(VTS)) $(SYNTH_ARGS_bayamo_dpd) \
	  > $(TRIAL)/synth_flow/synth.log 2>&1

# As the gds rule streams the top, with the branch's GDS
trial-gds:
	/usr/bin/time -f '%e s, %M kB' -o $(TRIAL)/gds.time \
	  klayout -zz -r flow/common/gds.py -rd routed=$(TRIAL)/final.def -rd out=$(TRIAL)/final.gds -rd top=bayamo_dpd \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(LEFS_bayamo_dpd)" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(GDS_BLOCKS_bayamo_dpd)" -rd allow_empty='fake.*' \
	  > $(TRIAL)/gds.log 2>&1

# Every chain of the trial's netlist shifted, the joined spare flop's
# among them, and the chains traced in the trial's layout with the new
# spare list
trial-flush:
	FLUSH_DIR=$(TRIAL)/flush BRANCH_NETLIST=$(B)/dpd_branch/final.v \
	  $(FLUSH) bayamo_dpd $(TRIAL)/final.v $(TRIAL)/scan_chains.txt $(TRIAL)/spares.txt
	python3 scripts/check_chains.py --results $(TRIAL) --block bayamo_dpd --branch-results $(B)/dpd_branch \
	  --spares $(TRIAL)/spares.txt > $(TRIAL)/chains.rpt
	@tail -5 $(TRIAL)/chains.rpt

runs/eco_trial.png: $(TRIAL)/final.def scripts/metal_eco_picture.py
	$(PYTHON_EXE) scripts/metal_eco_picture.py --def $(TRIAL)/final.def --spares $(TRIAL_BASE)/spares.txt \
	  --used $(TRIAL)/spares_used.txt \
	  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --lef $(B)/dpd_branch/dpd_branch.lef --out $@

trial-picture: runs/eco_trial.png

# ===========================================================================
# Trial on the 1228.8 MHz grade
# ===========================================================================

# The same change laid onto the grade's routed top, whose spares went in at
# placement, and timed at the grade's periods
TRIAL_1229 := $(B)/trial_1229

.PHONY: trial-1229 trial-1229-flush
trial-1229: trial-src
	$(MAKE) --no-print-directory metal-eco GRADE=1229 VTS='$(VTS_bayamo_dpd_1229)' ECO_RTL=$(TRIAL)/src \
	  ECO_OUT=$(TRIAL_1229) ECO_BASE=$(B)/bayamo_dpd_1229 ECO_BRANCH=$(B)/dpd_branch_1229

# As trial-flush, with the grade's branch and its spare list
trial-1229-flush:
	FLUSH_DIR=$(TRIAL_1229)/flush BRANCH_NETLIST=$(B)/dpd_branch_1229/final.v \
	  BRANCH_SPARES=$(B)/dpd_branch_1229/spares.txt \
	  $(FLUSH) bayamo_dpd $(TRIAL_1229)/final.v $(TRIAL_1229)/scan_chains.txt $(TRIAL_1229)/spares.txt
	python3 scripts/check_chains.py --results $(TRIAL_1229) --block bayamo_dpd --branch-results $(B)/dpd_branch_1229 \
	  --spares $(TRIAL_1229)/spares.txt > $(TRIAL_1229)/chains.rpt
	@tail -5 $(TRIAL_1229)/chains.rpt
