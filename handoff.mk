# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of bayamo_dpd and their checks
# ---------------------------------------------------------------------------

# Read after the Makefile, whose B, PLATFORM_DIR, VTS, HANDOFF, grade_of
# and FORCE it uses. Each level's build folder is an input, so a later
# layout run is taken up unchanged.
HANDOFF_TOP     ?= $(B)/bayamo_dpd
HANDOFF_BRANCH  ?= $(B)/dpd_branch
HANDOFF_SIGNOFF ?= $(B)/signoff
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := SS TT FF

# A level signs off under its folder's name, with the configuration of
# that name
HANDOFF_TOP_SIGNOFF    = $(HANDOFF_SIGNOFF)/$(notdir $(HANDOFF_TOP))
HANDOFF_BRANCH_SIGNOFF = $(HANDOFF_SIGNOFF)/$(notdir $(HANDOFF_BRANCH))
HANDOFF_TOML           = signoff/$(notdir $(HANDOFF_TOP)).toml

# Every session that reads the constraints is given the speed grade, so
# that none takes the base grade's periods by default
HANDOFF_GRADE   ?= $(or $(GRADE),base)

HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_ENV      = HANDOFF=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' GRADE=$(HANDOFF_GRADE)
TIMED            = /usr/bin/time -f '%e s, %M kB' -o

# One thread a session; make -j runs the sessions side by side
OPENROAD_RUN     = openroad -no_splash -threads 1 -exit
STA_RUN          = sta -no_splash -threads 1 -exit

every_case       = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)$(mode)_$(corner)$(2)))

# ===========================================================================
# Delivered files and session inputs
# ===========================================================================

# The build folders are read, never made: a prerequisite there would let
# the Makefile's rules start the layout flow. Each copy runs every time
# and is rewritten only when its source differs, so the sessions behind
# it rerun only on a new layout.
#
# Every copy names its files, in static pattern rules where there are
# several. Copies made by plain pattern rules were taken as changed
# whenever they ran, and on a clean run the arcs sessions had the func
# SDC files written again after the timing check had read them.
define refresh
	@mkdir -p $(@D)
	@test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@cmp -s $(1) $@ || { cp $(1) $@ && echo "$@: copied from $(1)"; }
endef

HANDOFF_COPIES := \
  $(HANDOFF)/bayamo_dpd.gds $(HANDOFF)/bayamo_dpd.v $(HANDOFF)/bayamo_dpd.lef $(HANDOFF)/dpd_branch.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bayamo_dpd_$(corner).lib $(HANDOFF)/dpd_branch_$(corner).lib) \
  $(HANDOFF)/bayamo_dpd_chains.txt $(HANDOFF)/dpd_branch_chains.txt \
  $(HANDOFF)/bayamo_dpd_spares.txt $(HANDOFF)/dpd_branch_spares.txt
HANDOFF_SPEF   := $(foreach level,bayamo_dpd dpd_branch,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef))
HANDOFF_SDC    := $(call every_case,$(HANDOFF)/constraints/bayamo_dpd_,.sdc)

$(HANDOFF)/bayamo_dpd.gds: FORCE
	$(call refresh,$(HANDOFF_TOP)/final.gds)

$(HANDOFF)/bayamo_dpd.v: FORCE
	$(call refresh,$(HANDOFF_TOP)/final.v)

$(HANDOFF)/dpd_branch.v: FORCE
	$(call refresh,$(HANDOFF_BRANCH)/final.v)

$(HANDOFF)/bayamo_dpd.lef: FORCE
	$(call refresh,$(HANDOFF_TOP)/bayamo_dpd.lef)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bayamo_dpd_$(corner).lib): $(HANDOFF)/bayamo_dpd_%.lib: FORCE
	$(call refresh,$(HANDOFF_TOP)/bayamo_dpd_$*.lib)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dpd_branch_$(corner).lib): $(HANDOFF)/dpd_branch_%.lib: FORCE
	$(call refresh,$(HANDOFF_BRANCH)/dpd_branch_$*.lib)

$(HANDOFF_WORK)/in/bayamo_dpd.def $(HANDOFF_WORK)/in/dpd_branch.def: $(HANDOFF_WORK)/in/%.def: FORCE
	$(call refresh,$(if $(filter dpd_branch,$*),$(HANDOFF_BRANCH),$(HANDOFF_TOP))/final.def)

$(HANDOFF_WORK)/in/dpd_branch.lef: FORCE
	$(call refresh,$(HANDOFF_BRANCH)/dpd_branch.lef)

# The chain files of the layouts handed off, with the stitch step in their header
$(HANDOFF_WORK)/in/bayamo_dpd_chains.txt $(HANDOFF_WORK)/in/dpd_branch_chains.txt: $(HANDOFF_WORK)/in/%_chains.txt: FORCE
	$(call refresh,$(if $(filter dpd_branch,$*),$(HANDOFF_BRANCH),$(HANDOFF_TOP))/scan_chains.txt)

# The top's spare list of the same layout as the netlist timed. The build's
# list is read, not doc/spares, which make handoff rewrites from it first.
$(HANDOFF_WORK)/in/bayamo_dpd_spares.txt: FORCE
	$(call refresh,$(HANDOFF_TOP)/spares.txt)

# The spare lists: the base grade's as committed in doc/spares, another
# grade's from its build folders
HANDOFF_TOP_SPARES    ?= doc/spares/bayamo_dpd_spares.txt
HANDOFF_BRANCH_SPARES ?= doc/spares/dpd_branch_spares.txt

$(HANDOFF)/bayamo_dpd_spares.txt: FORCE
	$(call refresh,$(HANDOFF_TOP_SPARES))

$(HANDOFF)/dpd_branch_spares.txt: FORCE
	$(call refresh,$(HANDOFF_BRANCH_SPARES))

$(HANDOFF)/%_chains.txt: $(HANDOFF_WORK)/in/%_chains.txt
	{ echo "# Written by flow/common/scan_stitch.tcl in the place stage"; cat $<; } > $@

# The kit's clock gate conditions its clock arcs on ENA and SE, and with
# the enable held the timer passes no edge through it. Sign-off reads
# the sequential libraries without that condition, and so do these.
$(HANDOFF_WORK)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@if cmp -s $< $@; then echo "$<: no clock gate condition to remove"; rm $@; exit 1; fi

HANDOFF_SEQ := $(foreach vt,$(VTS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# ===========================================================================
# Parasitics
# ===========================================================================

# The extraction of the flat timing, which is sign-off's: openroad, the
# platform's rules and setRC.tcl's via resistances. ASAP7 has one rule
# set, so each corner's file is the same extraction.
$(HANDOFF_WORK)/spef/%.spef: $(HANDOFF_WORK)/in/%.def $(HANDOFF_WORK)/in/dpd_branch.lef scripts/flat_timing.tcl
	@mkdir -p $(@D)
	STEP=extract LEVEL=$* INPUTS=$(HANDOFF_WORK)/in SPEF_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' \
	  $(TIMED) $(@D)/$*.time $(OPENROAD_RUN) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1

$(HANDOFF)/spef/bayamo_dpd_%.spef: $(HANDOFF_WORK)/spef/bayamo_dpd.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spef/dpd_branch_%.spef: $(HANDOFF_WORK)/spef/dpd_branch.spef
	@mkdir -p $(@D)
	cp $< $@

# ===========================================================================
# Resolved constraints
# ===========================================================================

# One openroad session a mode and corner reads the committed SDC with the
# sign-off helper, as sign-off does, and writes it out with numbers
$(HANDOFF)/constraints/bayamo_dpd_%.sdc: $(HANDOFF)/spef/bayamo_dpd_SS.spef $(HANDOFF)/spef/bayamo_dpd_TT.spef \
    $(HANDOFF)/spef/bayamo_dpd_FF.spef $(HANDOFF_WORK)/in/bayamo_dpd.def $(HANDOFF_WORK)/in/dpd_branch.lef \
    $(HANDOFF)/dpd_branch_SS.lib $(HANDOFF)/dpd_branch_TT.lib $(HANDOFF)/dpd_branch_FF.lib \
    $(HANDOFF_SEQ) $(wildcard constraints/bayamo_dpd/*.sdc) scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/timing/$*
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_ENV) \
	  $(TIMED) $(HANDOFF_WORK)/timing/$*/writer.time $(OPENROAD_RUN) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/timing/$*/writer.log 2>&1 || { tail -5 $(HANDOFF_WORK)/timing/$*/writer.log; exit 1; }

.PHONY: handoff-views
handoff-views: $(HANDOFF_COPIES) $(HANDOFF_SPEF) $(HANDOFF_SDC)
	@ls -l $(HANDOFF) $(HANDOFF)/spef $(HANDOFF)/constraints

# ===========================================================================
# Resolved constraints timed afresh
# ===========================================================================

# A fresh sta session a mode and corner reads the hand-off netlist, SPEF
# and resolved SDC, without the sign-off helper, as the SoC will
HANDOFF_BOUND ?= 2.0

$(HANDOFF_WORK)/timing/%/reader.tsv: $(HANDOFF)/constraints/bayamo_dpd_%.sdc $(HANDOFF)/bayamo_dpd.v scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SDC=$< RESULTS=$(@D) $(HANDOFF_ENV) \
	  $(TIMED) $(@D)/reader.time $(STA_RUN) scripts/handoff_timing.tcl > $(@D)/reader.log 2>&1 \
	  || { tail -5 $(@D)/reader.log; exit 1; }

HANDOFF_SPARES  := $(HANDOFF_WORK)/in/bayamo_dpd_spares.txt
HANDOFF_COMPARE  = python3 scripts/handoff_compare.py --handoff $(HANDOFF) --signoff $(HANDOFF_TOP_SIGNOFF) \
                     --branch-signoff $(HANDOFF_BRANCH_SIGNOFF) --levels $(HANDOFF_TOP) $(HANDOFF_BRANCH) \
                     --bound $(HANDOFF_BOUND) --spares $(HANDOFF_SPARES)

$(HANDOFF)/check/sdc.rpt: $(call every_case,$(HANDOFF_WORK)/timing/,/reader.tsv) $(HANDOFF_SPARES) \
    scripts/handoff_compare.py scripts/spare_list.py
	@mkdir -p $(@D)
	$(HANDOFF_COMPARE) > $@.new; status=$$?; mv $@.new $@; tail -1 $@; exit $$status

# One port delay of func at SS made 100 ps later, on the sample input
# that leads the setup at TT. The target passes only if the comparison
# fails.
HANDOFF_FAULT := $(HANDOFF)/fault

.PHONY: handoff-check-fault
handoff-check-fault: $(HANDOFF)/constraints/bayamo_dpd_func_SS.sdc $(HANDOFF)/bayamo_dpd.v $(HANDOFF_SPARES)
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/func_SS
	awk '/^set_input_delay .* -max .*\{s_axis_tx_tvalid\}/ { $$2 = sprintf("%.3f", $$2 + 100); changed++ } 1; \
	     END { if (changed != 1) exit 1 }' $< > $(HANDOFF_FAULT)/bayamo_dpd_func_SS.sdc
	diff $< $(HANDOFF_FAULT)/bayamo_dpd_func_SS.sdc || true
	MODE=func CORNER=SS SDC=$(HANDOFF_FAULT)/bayamo_dpd_func_SS.sdc RESULTS=$(HANDOFF_FAULT)/func_SS $(HANDOFF_ENV) \
	  $(STA_RUN) scripts/handoff_timing.tcl > $(HANDOFF_FAULT)/func_SS/reader.log 2>&1
	if $(HANDOFF_COMPARE) --results $(HANDOFF_FAULT) --case func_SS > $(HANDOFF_FAULT)/sdc.rpt; then \
	  echo "the comparison passed a changed port delay"; exit 1; fi
	grep '^FAIL' $(HANDOFF_FAULT)/sdc.rpt
	@echo "handoff-check-fault: the changed port delay fails, as it must"

# The first flop of chain 0 with its clock pin left open in a copy of the
# netlist, timed in func at SS. The target passes only if the comparison
# fails on that flop as unclocked.
UNCLOCKED_FAULT := $(HANDOFF)/unclocked_fault

.PHONY: handoff-unclocked-fault
handoff-unclocked-fault: $(HANDOFF)/constraints/bayamo_dpd_func_SS.sdc $(HANDOFF)/bayamo_dpd.v \
    $(HANDOFF)/bayamo_dpd_chains.txt $(HANDOFF_SPARES)
	rm -rf $(UNCLOCKED_FAULT) && mkdir -p $(UNCLOCKED_FAULT)/func_SS
	awk '/^chain 0 / { getline; print $$2; exit }' $(HANDOFF)/bayamo_dpd_chains.txt > $(UNCLOCKED_FAULT)/flop.txt
	FLOP="$$(cat $(UNCLOCKED_FAULT)/flop.txt)" \
	  perl -pe '$$cut += s/^(\s*\S+\s+\\\Q$$ENV{FLOP}\E\s+\(\.CLK\()[^)]*\)/$$1)/; END { exit($$cut != 1) }' \
	  $(HANDOFF)/bayamo_dpd.v > $(UNCLOCKED_FAULT)/bayamo_dpd.v
	diff $(HANDOFF)/bayamo_dpd.v $(UNCLOCKED_FAULT)/bayamo_dpd.v || true
	MODE=func CORNER=SS SDC=$< RESULTS=$(UNCLOCKED_FAULT)/func_SS NETLIST=$(UNCLOCKED_FAULT)/bayamo_dpd.v $(HANDOFF_ENV) \
	  $(STA_RUN) scripts/handoff_timing.tcl > $(UNCLOCKED_FAULT)/func_SS/reader.log 2>&1
	if $(HANDOFF_COMPARE) --results $(UNCLOCKED_FAULT) --case func_SS > $(UNCLOCKED_FAULT)/sdc.rpt; then \
	  echo "the comparison passed a flop with its clock cut"; exit 1; fi
	grep '^FAIL' $(UNCLOCKED_FAULT)/sdc.rpt
	grep -F "$$(cat $(UNCLOCKED_FAULT)/flop.txt)" $(UNCLOCKED_FAULT)/sdc.rpt | grep -q '^FAIL .* unclocked' \
	  || { echo "the comparison failed, but not on the flop with its clock cut"; exit 1; }
	@echo "handoff-unclocked-fault: the flop with its clock cut fails, as it must"

# The reader's periods and libraries, each given a bad input in func at
# SS: tx_clk's period 10% longer in a copy of the resolved SDC, and VTS
# without SLVT, or without LVT where SLVT is not read, whose cells are
# then left as black boxes. RVT stays, since the constraints name an RVT
# driving cell. The target passes only if the comparison fails on each.
READER_FAULT := $(HANDOFF)/reader_fault
READER_VTS   := $(if $(filter SLVT,$(VTS)),$(filter-out SLVT,$(VTS)),$(filter-out LVT,$(VTS)))

.PHONY: handoff-reader-fault
handoff-reader-fault: $(HANDOFF)/constraints/bayamo_dpd_func_SS.sdc $(HANDOFF)/bayamo_dpd.v $(HANDOFF_SPARES)
	rm -rf $(READER_FAULT) && mkdir -p $(READER_FAULT)/period/func_SS $(READER_FAULT)/vts/func_SS
	awk '/^create_clock -name tx_clk / { for (i = 1; i < NF; i++) if ($$i == "-period") $$(i + 1) = sprintf("%.3f", $$(i + 1) * 1.1); \
	     changed++ } 1; END { if (changed != 1) exit 1 }' $< > $(READER_FAULT)/period/bayamo_dpd_func_SS.sdc
	diff $< $(READER_FAULT)/period/bayamo_dpd_func_SS.sdc || true
	MODE=func CORNER=SS SDC=$(READER_FAULT)/period/bayamo_dpd_func_SS.sdc RESULTS=$(READER_FAULT)/period/func_SS $(HANDOFF_ENV) \
	  $(STA_RUN) scripts/handoff_timing.tcl > $(READER_FAULT)/period/func_SS/reader.log 2>&1
	MODE=func CORNER=SS SDC=$< RESULTS=$(READER_FAULT)/vts/func_SS $(HANDOFF_ENV) VTS='$(READER_VTS)' \
	  $(STA_RUN) scripts/handoff_timing.tcl > $(READER_FAULT)/vts/func_SS/reader.log 2>&1
	for fault in period vts; do \
	  if $(HANDOFF_COMPARE) --results $(READER_FAULT)/$$fault --case func_SS > $(READER_FAULT)/$$fault/sdc.rpt; then \
	    echo "the comparison passed the reader's $$fault fault"; exit 1; fi; \
	done
	grep '^FAIL func_SS period tx_clk' $(READER_FAULT)/period/sdc.rpt
	grep '^FAIL func_SS cells' $(READER_FAULT)/vts/sdc.rpt
	@echo "handoff-reader-fault: the longer period and the missing flavour fail, as they must"

# ===========================================================================
# Liberty views against flat timing
# ===========================================================================

# Every boundary pin of each level in func at each corner, once flat with
# both netlists and once by the level's view: the top's ports at zero
# budget with the view in a shell, the branch's pins inside the top
ARCS_CASES   := $(foreach block,bayamo_dpd dpd_branch,$(foreach levels,flat model,\
                  $(foreach corner,$(HANDOFF_CORNERS),$(block).$(levels).$(corner))))
ARCS_MARGIN  ?= 10.0
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bayamo_dpd_$(corner).lib $(HANDOFF)/dpd_branch_$(corner).lib)

arcs_run = BLOCK=$(word 1,$(subst ., ,$(1))) LEVELS=$(word 2,$(subst ., ,$(1))) CORNER=$(word 3,$(subst ., ,$(1)))

$(HANDOFF_WORK)/arcs/%/ports.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/constraints/bayamo_dpd_func_$(corner).sdc) \
    $(HANDOFF_SPEF) $(HANDOFF)/bayamo_dpd.v $(HANDOFF)/dpd_branch.v $(HANDOFF_LIBS) $(HANDOFF_SEQ) scripts/handoff_arcs.tcl
	@mkdir -p $(@D)
	$(call arcs_run,$*) RESULTS=$(@D) $(HANDOFF_ENV) \
	  $(TIMED) $(@D)/arcs.time $(STA_RUN) scripts/handoff_arcs.tcl > $(@D)/arcs.log 2>&1 \
	  || { tail -5 $(@D)/arcs.log; exit 1; }

$(HANDOFF)/check/arcs.rpt: $(foreach case,$(ARCS_CASES),$(HANDOFF_WORK)/arcs/$(case)/ports.tsv) scripts/handoff_arcs.py
	@mkdir -p $(@D)
	python3 scripts/handoff_arcs.py --results $(HANDOFF_WORK)/arcs --margin $(ARCS_MARGIN) > $@.new; \
	  status=$$?; mv $@.new $@; tail -1 $@; exit $$status

# The top's SS view with the late clock-to-output arcs of hrdata[19]
# 10% faster, against the flat session of the check. The target passes
# only if the comparison fails.
ARCS_FAULT := $(HANDOFF)/arcs_fault

.PHONY: handoff-arcs-fault
handoff-arcs-fault: $(HANDOFF)/bayamo_dpd_SS.lib $(HANDOFF_WORK)/arcs/bayamo_dpd.flat.SS/ports.tsv
	rm -rf $(ARCS_FAULT) && mkdir -p $(ARCS_FAULT)/bayamo_dpd.model.SS
	cp $(HANDOFF)/dpd_branch_SS.lib $(ARCS_FAULT)/
	python3 scripts/handoff_arcs.py --make-fault 'hrdata[19]' $< $(ARCS_FAULT)/bayamo_dpd_SS.lib
	$(call arcs_run,bayamo_dpd.model.SS) VIEWS=$(ARCS_FAULT) RESULTS=$(ARCS_FAULT)/bayamo_dpd.model.SS $(HANDOFF_ENV) \
	  $(STA_RUN) scripts/handoff_arcs.tcl > $(ARCS_FAULT)/arcs.log 2>&1
	if python3 scripts/handoff_arcs.py --results $(HANDOFF_WORK)/arcs --model-results $(ARCS_FAULT) \
	     --blocks bayamo_dpd --corners SS --margin $(ARCS_MARGIN) > $(ARCS_FAULT)/arcs.rpt; then \
	  echo "the comparison passed a view with an optimistic arc"; exit 1; fi
	grep '^FAIL' $(ARCS_FAULT)/arcs.rpt
	grep 'hrdata\[19\]' $(ARCS_FAULT)/arcs.rpt
	@echo "handoff-arcs-fault: the optimistic arc fails, as it must"

# One flat session of the branch at SS with the reader fault's VTS. The
# target passes only if the session stops on the cells of no library.
ARCS_LINK_FAULT := $(HANDOFF)/arcs_link_fault

.PHONY: handoff-arcs-link-fault
handoff-arcs-link-fault: $(HANDOFF)/constraints/bayamo_dpd_func_SS.sdc $(HANDOFF)/bayamo_dpd.v $(HANDOFF)/dpd_branch.v
	rm -rf $(ARCS_LINK_FAULT) && mkdir -p $(ARCS_LINK_FAULT)
	if $(call arcs_run,dpd_branch.flat.SS) RESULTS=$(ARCS_LINK_FAULT) $(HANDOFF_ENV) VTS='$(READER_VTS)' \
	     $(STA_RUN) scripts/handoff_arcs.tcl > $(ARCS_LINK_FAULT)/arcs.log 2>&1; then \
	  echo "the arcs session timed a netlist with cells of no library read"; exit 1; fi
	grep 'masters of no library read' $(ARCS_LINK_FAULT)/arcs.log
	@echo "handoff-arcs-link-fault: the missing flavour stops the session, as it must"

# ===========================================================================
# LEF abstract against the GDS
# ===========================================================================

# KLayout's Python module, from the kit's Python where it is set
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(HANDOFF)/check/lef.rpt: $(HANDOFF)/bayamo_dpd.lef $(HANDOFF)/bayamo_dpd.gds $(HANDOFF)/bayamo_dpd.v \
    $(HANDOFF_WORK)/in/bayamo_dpd.def $(HANDOFF_TOML) scripts/handoff_lef.py scripts/feed_points.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/handoff_lef.py --lef $(HANDOFF)/bayamo_dpd.lef --gds $(HANDOFF)/bayamo_dpd.gds \
	  --netlist $(HANDOFF)/bayamo_dpd.v --def $(HANDOFF_WORK)/in/bayamo_dpd.def --toml $(HANDOFF_TOML) \
	  > $@.new; status=$$?; mv $@.new $@; tail -1 $@; exit $$status

# ===========================================================================
# Pins against the base grade
# ===========================================================================

# Another speed grade takes the base grade's slot in the SoC, so both of
# its abstracts must keep the base grade's outline and pins. The base
# grade's build folders are named by HANDOFF_BASE_TOP and
# HANDOFF_BASE_BRANCH, and the base grade's own hand-off leaves them empty.
HANDOFF_BASE_TOP    ?=
HANDOFF_BASE_BRANCH ?=

$(HANDOFF_WORK)/base/bayamo_dpd.lef: FORCE
	$(call refresh,$(HANDOFF_BASE_TOP)/bayamo_dpd.lef)

$(HANDOFF_WORK)/base/dpd_branch.lef: FORCE
	$(call refresh,$(HANDOFF_BASE_BRANCH)/dpd_branch.lef)

HANDOFF_PIN_PAIRS := --pair $(HANDOFF_WORK)/base/bayamo_dpd.lef $(HANDOFF)/bayamo_dpd.lef \
                     --pair $(HANDOFF_WORK)/base/dpd_branch.lef $(HANDOFF_WORK)/in/dpd_branch.lef

$(HANDOFF)/check/pins.rpt: $(HANDOFF)/bayamo_dpd.lef $(HANDOFF_WORK)/in/dpd_branch.lef \
    $(HANDOFF_WORK)/base/bayamo_dpd.lef $(HANDOFF_WORK)/base/dpd_branch.lef scripts/handoff_pins.py
	@mkdir -p $(@D)
	python3 scripts/handoff_pins.py $(HANDOFF_PIN_PAIRS) > $@.new; status=$$?; mv $@.new $@; tail -1 $@; exit $$status

# One pin of the top's abstract, s_axis_tx_tvalid on M6, moved up the
# west edge by two tracks (0.128 um) in a copy. The target passes only
# if the comparison fails on that pin.
PINS_FAULT     := $(HANDOFF)/pins_fault
PINS_FAULT_PIN ?= s_axis_tx_tvalid

.PHONY: handoff-pins-fault
handoff-pins-fault: $(HANDOFF)/bayamo_dpd.lef $(HANDOFF_WORK)/in/dpd_branch.lef \
    $(HANDOFF_WORK)/base/bayamo_dpd.lef $(HANDOFF_WORK)/base/dpd_branch.lef
	rm -rf $(PINS_FAULT) && mkdir -p $(PINS_FAULT)
	python3 scripts/handoff_pins.py --make-fault '$(PINS_FAULT_PIN)' 0 0.128 $(HANDOFF)/bayamo_dpd.lef $(PINS_FAULT)/bayamo_dpd.lef
	diff $(HANDOFF)/bayamo_dpd.lef $(PINS_FAULT)/bayamo_dpd.lef || true
	if python3 scripts/handoff_pins.py $(subst $(HANDOFF)/bayamo_dpd.lef,$(PINS_FAULT)/bayamo_dpd.lef,$(HANDOFF_PIN_PAIRS)) \
	     > $(PINS_FAULT)/pins.rpt; then \
	  echo "the comparison passed a moved pin"; exit 1; fi
	grep '^FAIL' $(PINS_FAULT)/pins.rpt
	grep '^FAIL' $(PINS_FAULT)/pins.rpt | grep -qF "'$(PINS_FAULT_PIN) moved" \
	  || { echo "the comparison failed, but not on the moved pin"; exit 1; }
	@echo "handoff-pins-fault: the moved pin fails, as it must"

# ===========================================================================
# All checks
# ===========================================================================

# Every report is written before the target fails on any of them
HANDOFF_REPORTS := $(HANDOFF)/check/sdc.rpt $(HANDOFF)/check/arcs.rpt $(HANDOFF)/check/lef.rpt \
                   $(if $(HANDOFF_BASE_TOP),$(HANDOFF)/check/pins.rpt)

# A failing report is kept, since the Makefile's .DELETE_ON_ERROR would
# remove it. A kept report is then up to date, so each one's verdict line
# is read as well as make's status.
.PRECIOUS: $(HANDOFF_REPORTS)

.PHONY: handoff-check
handoff-check: handoff-views
	status=0; for report in $(HANDOFF_REPORTS); do \
	  $(MAKE) -f Makefile --no-print-directory $$report || status=1; \
	  tail -1 $$report 2>/dev/null | grep -q ' passed, 0 failed$$' || { echo "$$report: not passed"; status=1; }; \
	done; \
	grep -h '^FAIL' $(HANDOFF_REPORTS); exit $$status
