# ---------------------------------------------------------------------------
# Makefile : both levels from the RTL to routed GDS and views
# ---------------------------------------------------------------------------

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
B            := build
VTS          ?= LVT RVT

comma        := ,
empty        :=
space        := $(empty) $(empty)

# ===========================================================================
# Inputs by level
# ===========================================================================

files_of = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

RTL_dpd_branch        := $(call files_of,designs/dpd_branch.json)
RTL_bayamo_dpd        := $(call files_of,design.json)
CELL_RTL              := $(wildcard rtl/asap7/*.sv)

SDC_dpd_branch        ?= constraints/dpd_branch/func.sdc
SDC_bayamo_dpd        ?= constraints/bayamo_dpd/func.sdc

# The top is built with the branch as a black box, placed from its views
SYNTH_ARGS_bayamo_dpd := blackbox=dpd_branch
PNR_ENV_bayamo_dpd    := BRANCH_DIR=$(B)/dpd_branch
FLOORPLAN_IN_bayamo_dpd := $(B)/dpd_branch/views.stamp
GDS_BLOCKS_bayamo_dpd := $(B)/dpd_branch/final.gds

# ==== Speed grades ====
# The 1228.8 MHz grade builds the same modules from the same RTL into
# levels of its own (build/LEVEL_1229). Its constraints are the base
# grade's, read with GRADE=1229 (constraints/grade.sdc); its settings by
# stage are the level's, changed by flow/MODULE/grade_1229.tcl and the
# hook scripts that it names. Repair may also use SLVT cells there.
GRADE_LEVELS          := dpd_branch_1229 bayamo_dpd_1229
module_of              = $(patsubst %_b,%,$(patsubst %_1229,%,$(1)))
grade_of               = $(if $(filter %_1229,$(1)),1229,base)
vts_of                 = $(or $(VTS_$(1)),$(VTS))
GRADE_TCL              = flow/$(call module_of,$(1))/revision2.tcl flow/$(call module_of,$(1))/spares.tcl \
                         flow/$(call module_of,$(1))/grade_1229_outline.tcl $(wildcard flow/common/hooks/*.tcl) \
                         $(if $(filter %_1229,$(1)),flow/$(call module_of,$(1))/grade_1229.tcl) \
                         $(if $(filter %_b,$(1)),$(OUTLINE_B_TCL))

RTL_dpd_branch_1229   := $(RTL_dpd_branch)
RTL_bayamo_dpd_1229   := $(RTL_bayamo_dpd)
SDC_dpd_branch_1229   := $(SDC_dpd_branch)
SDC_bayamo_dpd_1229   := $(SDC_bayamo_dpd)
VTS_dpd_branch_1229   := LVT RVT SLVT
VTS_bayamo_dpd_1229   := LVT RVT SLVT
# Synthesis and repair may use SLVT cells, on the paths that need them.
# Without them synthesis met 814 ps in the branch with 5.6% more area than
# the base grade, past the floorplan's band; with them, 2.4% more, a fifth
# of the branch's cells SLVT and a twentieth of the top's.
SYNTH_VTS_dpd_branch_1229 := LVT RVT SLVT
SYNTH_VTS_bayamo_dpd_1229 := LVT RVT SLVT
# At medium effort the branch came out 2.4% larger than the base grade's
# (56.3% starting utilization, past the floorplan's 55% plus or minus 1
# point); high effort gives 0.7% (top: 0.2% smaller)
SYNTH_ARGS_dpd_branch_1229 := effort=high
SYNTH_ARGS_bayamo_dpd_1229 := blackbox=dpd_branch effort=high
PNR_ENV_bayamo_dpd_1229    := BRANCH_DIR=$(B)/dpd_branch_1229
FLOORPLAN_IN_bayamo_dpd_1229 := $(B)/dpd_branch_1229/views.stamp
GDS_BLOCKS_bayamo_dpd_1229 := $(B)/dpd_branch_1229/final.gds

# ==== Outline B ====
# bayamo_dpd_b is the top in the SoC's second slot (1.2:1, at most 153.0
# by 128.0 um), at the base grade: the same netlist, constraints and
# hardened branch as bayamo_dpd, with a floorplan, scan order, trees and
# routing of its own. Its sessions get OUTLINE=B, and its settings are
# flow/bayamo_dpd/outline_b.tcl, read after the level's.
OUTLINE_LEVELS        := bayamo_dpd_b
outline_of             = $(if $(filter %_b,$(1)),B,A)
OUTLINE_B_TCL         := flow/bayamo_dpd/outline_b.tcl flow/bayamo_dpd/floorplan_b.tcl flow/bayamo_dpd/engine_region.tcl
RTL_bayamo_dpd_b      := $(RTL_bayamo_dpd)
SDC_bayamo_dpd_b      := $(SDC_bayamo_dpd)
PNR_ENV_bayamo_dpd_b  := BRANCH_DIR=$(B)/dpd_branch
FLOORPLAN_IN_bayamo_dpd_b := $(B)/dpd_branch/views.stamp
GDS_BLOCKS_bayamo_dpd_b := $(B)/dpd_branch/final.gds

# A mode's file sources the others of its folder, and a grade's stages
# also read the grades' periods
sdc_set = $(sort $(wildcard $(dir $(SDC_$(1)))*.sdc)) $(if $(filter %_1229,$(1)),constraints/grade.sdc)

COMMON_TCL    := flow/common/setup.tcl flow/common/procs.tcl flow/common/report.tcl $(PNR_HOOKS)
FLOORPLAN_TCL  = flow/common/floorplan.tcl flow/common/pdn.tcl flow/common/scan_swap.tcl flow/common/scan_gates.tcl \
                 flow/$(call module_of,$(1))/config.tcl flow/$(call module_of,$(1))/floorplan.tcl \
                 flow/$(call module_of,$(1))/pdn.tcl $(call GRADE_TCL,$(1))
PLACE_TCL      = flow/common/place.tcl flow/common/scan_stitch.tcl flow/$(call module_of,$(1))/config.tcl \
                 $(call GRADE_TCL,$(1))

# ===========================================================================
# Stamps
# ===========================================================================

# A stage reruns when the content of its inputs or settings changes, not
# their dates: its stamp holds a hash of them and is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

pnr_env = BLOCK=$(call module_of,$(1)) RESULTS=$(B)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(call vts_of,$(1))' \
          GRADE=$(call grade_of,$(1)) SDC_FILE=$(SDC_$(1)) $(PNR_ENV_$(1)) $(if $(filter %_b,$(1)),OUTLINE=B)

# A stage's wall time and peak memory go to STAGE.time beside its log
run_stage = $(call pnr_env,$(1)) /usr/bin/time -f '%e s, %M kB' -o $(B)/$(1)/$(2).time \
            $(PNR_RUN) flow/common/$(3).tcl > $(B)/$(1)/$(2).log 2>&1

.PHONY: FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# ===========================================================================
# Synthesis
# ===========================================================================

$(B)/%/synth.stamp: FORCE
	$(call stamp,$(RTL_$*) $(CELL_RTL) $(SYNTH_SCRIPT) $(call sdc_set,$*),$(or $(SYNTH_VTS_$*),$(VTS)) $(SDC_$*) $(SYNTH_ARGS_$*))

$(B)/%/synth.v: $(B)/%/synth.stamp
	printf '%s\n' $(RTL_$*) > $(@D)/rtl.f
	GRADE=$(call grade_of,$*) $(SYNTH_RUN) top=$(call module_of,$*) out=$(@D) files=$(@D)/rtl.f sdc=$(SDC_$*) \
	  sdc_dir=$(SIGNOFF_DIR) platform=$(PLATFORM_DIR) vts=$(subst $(space),$(comma),$(or $(SYNTH_VTS_$*),$(VTS))) \
	  $(SYNTH_ARGS_$*) > $(@D)/synth.log 2>&1

# Outline B takes outline A's synthesized netlist as it is, and records
# both hashes, which must be equal
$(B)/bayamo_dpd_b/synth.stamp: $(B)/bayamo_dpd/synth.v FORCE
	$(call stamp,$(B)/bayamo_dpd/synth.stamp $(B)/bayamo_dpd/synth.v,netlist of outline A)

$(B)/bayamo_dpd_b/synth.v: $(B)/bayamo_dpd_b/synth.stamp
	cp $(B)/bayamo_dpd/synth.v $@
	cd $(B) && sha256sum bayamo_dpd/synth.v bayamo_dpd_b/synth.v > bayamo_dpd_b/synth_hash.txt
	test "$$(awk '{print $$1}' $(@D)/synth_hash.txt | sort -u | wc -l)" -eq 1

# ===========================================================================
# Floorplan and placement
# ===========================================================================

$(B)/bayamo_dpd/floorplan.stamp: $(B)/dpd_branch/dpd_branch.lef
$(B)/bayamo_dpd_b/floorplan.stamp: $(B)/dpd_branch/dpd_branch.lef

$(B)/%/floorplan.stamp: $(B)/%/synth.v FORCE
	$(call stamp,$(B)/$*/synth.stamp $(COMMON_TCL) $(call FLOORPLAN_TCL,$*) $(call sdc_set,$*) \
	  $(FLOORPLAN_IN_$*),$(call vts_of,$*))

$(B)/%/floorplan.odb: $(B)/%/floorplan.stamp
	$(call run_stage,$*,floorplan,floorplan)

$(B)/%/place.stamp: $(B)/%/floorplan.odb FORCE
	$(call stamp,$(B)/$*/floorplan.stamp $(COMMON_TCL) $(call PLACE_TCL,$*) $(call sdc_set,$*),$(call vts_of,$*))

$(B)/%/place.odb: $(B)/%/place.stamp
	$(call run_stage,$*,place,place)

# ===========================================================================
# Clock tree, routing, last repairs and the final database
# ===========================================================================

# Each stage reads the database of the one before and writes its own
stage_tcl = flow/common/$(2).tcl flow/$(call module_of,$(1))/config.tcl $(call GRADE_TCL,$(1))

$(B)/%/cts.stamp: $(B)/%/place.odb FORCE
	$(call stamp,$(B)/$*/place.stamp $(COMMON_TCL) $(call stage_tcl,$*,cts) $(call sdc_set,$*),$(call vts_of,$*))

$(B)/%/cts.odb: $(B)/%/cts.stamp
	$(call run_stage,$*,cts,cts)

$(B)/%/route.stamp: $(B)/%/cts.odb FORCE
	$(call stamp,$(B)/$*/cts.stamp $(COMMON_TCL) $(call stage_tcl,$*,route) $(call sdc_set,$*),$(call vts_of,$*))

$(B)/%/route.odb: $(B)/%/route.stamp
	$(call run_stage,$*,route,route)

$(B)/%/eco.stamp: $(B)/%/route.odb FORCE
	$(call stamp,$(B)/$*/route.stamp $(COMMON_TCL) $(call stage_tcl,$*,eco) $(call sdc_set,$*),$(call vts_of,$*))

# One session a mode on the database of the one before, func last
ECO_MODES := shift capture func

$(B)/%/eco.odb: $(B)/%/eco.stamp
	from=route; for mode in $(ECO_MODES); do \
	  $(call pnr_env,$*) SDC_FILE=$(dir $(SDC_$*))$$mode.sdc ECO_MODE=$$mode ECO_FROM=$$from \
	    /usr/bin/time -f '%e s, %M kB' -o $(@D)/eco_$$mode.time \
	    $(PNR_RUN) flow/common/eco.tcl > $(@D)/eco_$$mode.log 2>&1 || exit 1; \
	  from=eco_$$mode; \
	done
	cp $(@D)/eco_func.odb $@

# The spares go in at placement, so the finish stage writes the final
# layout itself, with the spare list beside it
$(B)/%/finish.stamp: $(B)/%/eco.odb FORCE
	$(call stamp,$(B)/$*/eco.stamp $(COMMON_TCL) $(call stage_tcl,$*,finish) $(call sdc_set,$*),$(call vts_of,$*))

$(B)/%/final.odb: $(B)/%/finish.stamp
	FINISH_NAME=final $(call run_stage,$*,finish,finish)

$(B)/bayamo_dpd_1229/floorplan.stamp: $(B)/dpd_branch_1229/dpd_branch.lef

# ===========================================================================
# Earlier releases
# ===========================================================================

# Each earlier release is built from its own commit in a tree of its own,
# with its own checks. Release 1.3.1 holds releases 1.2 and 1.3 as its
# layouts, and its checks hash them against runs F8, TE2, QF2 and QT3
# (runs/release_1_2.sha256, runs/release_1_3.sha256) and rebuild release
# 1.0 from its commit in turn, and 1.1 as its finish stages (runs F7 and
# TE1). They run at a release, since they rebuild every layout of 1.3.1.
RELEASE_1_3_1 := 91240e2
REL131        := $(B)/release_1_3_1
RELEASE_CHECKS_1_3_1 := release-1.0-check release-1.1-check release-1.2-check release-1.3-check

$(REL131)/src/Makefile:
	rm -rf $(REL131)/src && mkdir -p $(REL131)/src $(REL131)/build
	git archive $(RELEASE_1_3_1) | tar -x -C $(REL131)/src
	ln -sfn ../build $(REL131)/src/build

.PHONY: release-1.3.1 release-1.3.1-check release-1.3.1-check-fault
# The equivalence check of the top's patch sometimes lists only part of
# the differences in its first round, more often on a loaded machine, and
# 1.3.1's patch loop then stops. The build is run again, up to five times,
# from where it stopped; the hashes of release-1.3.1-check judge the result.
release-1.3.1: $(REL131)/src/Makefile
	@for try in 1 2 3 4 5; do \
	  GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(REL131)/src gds-top gds-top-1229 views-top views-top-1229 \
	    > $(REL131)/make.log 2>&1 && exit 0; \
	  grep -q 'only part of the differences' $(REL131)/make.log || break; \
	  cp $(REL131)/make.log $(REL131)/make_partial_$$try.log; \
	  echo "release-1.3.1: try $$try stopped on a partial list of differences"; \
	done; \
	tail -20 $(REL131)/make.log; exit 1

release-1.3.1-check: release-1.3.1
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(REL131)/src $(RELEASE_CHECKS_1_3_1) > $(REL131)/checks.log 2>&1 \
	  || { tail -20 $(REL131)/checks.log; exit 1; }
	cd $(REL131)/build && sha256sum --strict -c $(CURDIR)/runs/release_1_2.sha256 $(CURDIR)/runs/release_1_3.sha256
	@echo "release-1.3.1-check: release 1.3.1's layouts hash as runs F8, TE2, QF2 and QT3, and its own release checks pass"

# Release 1.4 is a drop-in for release 1.3.1: both abstracts of each
# grade, this tree's against release 1.3.1's, built from its commit, must
# have the same outline and pins (integration notes, section 5.1). The fault
# target moves one pin of this tree's base top in a copy, which must fail.
# rel131_pairs LEF_OF_THE_BASE_TOP
rel131_pairs = --pair $(REL131)/build/bayamo_dpd/bayamo_dpd.lef $(1) \
               $(foreach level,dpd_branch bayamo_dpd_1229 dpd_branch_1229, \
                 --pair $(REL131)/build/$(level)/$(call module_of,$(level)).lef $(B)/$(level)/$(call module_of,$(level)).lef)

.PHONY: release-1.3.1-pins release-1.3.1-pins-fault
release-1.3.1-pins: release-1.3.1 views-top views-top-1229 views-branch views-branch-1229
	python3 scripts/handoff_pins.py $(call rel131_pairs,$(B)/bayamo_dpd/bayamo_dpd.lef) > $(REL131)/pins.rpt; \
	  status=$$?; tail -1 $(REL131)/pins.rpt; exit $$status

release-1.3.1-pins-fault: release-1.3.1 views-top
	mkdir -p $(REL131)/pins_fault
	python3 scripts/handoff_pins.py --make-fault s_axis_tx_tvalid 0 0.128 $(B)/bayamo_dpd/bayamo_dpd.lef $(REL131)/pins_fault/bayamo_dpd.lef
	if python3 scripts/handoff_pins.py $(call rel131_pairs,$(REL131)/pins_fault/bayamo_dpd.lef) \
	     > $(REL131)/pins_fault/pins.rpt; then echo "the comparison passed a moved pin"; exit 1; fi
	grep -F "'s_axis_tx_tvalid moved" $(REL131)/pins_fault/pins.rpt
	@echo "release-1.3.1-pins-fault: the moved pin fails, as it must"

# A hash list with one digit changed, which the strict check must refuse
release-1.3.1-check-fault:
	@test -d $(REL131)/build/bayamo_dpd_1229 || { echo "release-1.3.1-check-fault: build release-1.3.1 first"; exit 1; }
	mkdir -p $(B)/release_fault
	sed -E '1{s/^0/1/;t;s/^./0/}' runs/release_1_3.sha256 > $(B)/release_fault/release_1_3.sha256
	if ( cd $(REL131)/build && sha256sum --strict -c $(abspath $(B))/release_fault/release_1_3.sha256 ); then \
	  echo "the release check passed a wrong hash"; exit 1; fi
	@echo "release-1.3.1-check-fault: the wrong hash fails, as it must"

# The base grade's constraints as the timer reads them back, from this
# tree and from release 1.2's, on release 1.2's layouts, every level and
# mode: each pair must be equal, compared as sets of lines, since the
# timer writes the derates of library cells in no fixed order. The fault
# target reads this tree at the 1228.8 MHz grade, which must differ.
SDC_READBACK := $(B)/sdc_readback
sdc_readback = mkdir -p $(SDC_READBACK)/$(2); \
  for level in dpd_branch bayamo_dpd; do for mode in func shift capture; do \
    env MODULE=$$level RESULTS=$(B)/$$level PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' $(if $(3),GRADE=$(3)) \
      $$( [ $$level = bayamo_dpd ] && echo BRANCH_DIR=$(B)/dpd_branch ) CONSTRAINTS=$(1) MODE=$$mode \
      OUT=$(SDC_READBACK)/$(2)/$${level}_$$mode.sdc openroad -no_splash -exit scripts/sdc_readback.tcl \
      > $(SDC_READBACK)/$(2)/$${level}_$$mode.log 2>&1 || { echo "$(2): $$level $$mode not read"; exit 1; }; \
    sed '/^\# /d' $(SDC_READBACK)/$(2)/$${level}_$$mode.sdc | LC_ALL=C sort > $(SDC_READBACK)/$(2)/$${level}_$$mode.sorted; \
  done; done

# Release 1.2's commit, whose constraints the base grade's are read against
RELEASE_1_2 := f0b517e

.PHONY: constraints-base-check constraints-base-check-fault
$(SDC_READBACK)/release_1_2/extracted:
	rm -rf $(SDC_READBACK)/release_1_2 && mkdir -p $(SDC_READBACK)/release_1_2
	git archive $(RELEASE_1_2) constraints | tar -x -C $(SDC_READBACK)/release_1_2
	touch $@

$(SDC_READBACK)/release_1_2.done: $(SDC_READBACK)/release_1_2/extracted $(B)/bayamo_dpd/final.odb \
    $(B)/dpd_branch/dpd_branch.lef scripts/sdc_readback.tcl
	$(call sdc_readback,$(SDC_READBACK)/release_1_2/constraints,old)
	touch $@

constraints-base-check: $(SDC_READBACK)/release_1_2.done
	$(call sdc_readback,constraints,new)
	for file in $(SDC_READBACK)/new/*.sorted; do \
	  diff $(SDC_READBACK)/old/$$(basename $$file) $$file || { echo "$$file differs"; exit 1; }; done
	@echo "constraints-base-check: the base grade's constraints read back as release 1.2's, $$(ls $(SDC_READBACK)/new/*.sorted | wc -l) files"

constraints-base-check-fault: $(SDC_READBACK)/release_1_2.done
	$(call sdc_readback,constraints,grade,1229)
	if diff -q $(SDC_READBACK)/old/dpd_branch_func.sorted $(SDC_READBACK)/grade/dpd_branch_func.sorted > /dev/null; then \
	  echo "the read-back compare passed the 1228.8 MHz grade's constraints as the base grade's"; exit 1; fi
	diff $(SDC_READBACK)/old/dpd_branch_func.sdc $(SDC_READBACK)/grade/dpd_branch_func.sdc | head -6
	@echo "constraints-base-check-fault: the grade's constraints differ, as they must"

# Libraries of the metal-only stage's patch
PATCH_LIBS = $(foreach vt,$(VTS),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
PATCH_MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)


# ===========================================================================
# GDS
# ===========================================================================

# The DEF is streamed with the cells' own layouts, and each hardened block
# with its own GDS. The memories have no layout and stay empty.
vt_tags    = $(patsubst %VT,%,$(VTS))
cell_lefs  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach tag,$(patsubst %VT,%,$(call vts_of,$(1))),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
cell_gds   = $(foreach tag,$(patsubst %VT,%,$(call vts_of,$(1))),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
CELL_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS   = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LEFS_bayamo_dpd := $(B)/dpd_branch/dpd_branch.lef
LEFS_bayamo_dpd_b := $(B)/dpd_branch/dpd_branch.lef
LEFS_bayamo_dpd_1229 := $(B)/dpd_branch_1229/dpd_branch.lef

$(B)/%/final.gds: $(B)/%/final.odb flow/common/gds.py
	/usr/bin/time -f '%e s, %M kB' -o $(@D)/gds.time \
	  klayout -zz -r flow/common/gds.py -rd routed=$(@D)/final.def -rd out=$@ -rd top=$(call module_of,$*) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(call cell_lefs,$*) $(LEFS_$*)" \
	  -rd cells="$(call cell_gds,$*)" -rd blocks="$(GDS_BLOCKS_$*)" -rd allow_empty='fake.*' \
	  > $(@D)/gds.log 2>&1

$(B)/bayamo_dpd/final.gds: $(B)/dpd_branch/final.gds
$(B)/bayamo_dpd_b/final.gds: $(B)/dpd_branch/final.gds
$(B)/bayamo_dpd_1229/final.gds: $(B)/dpd_branch_1229/final.gds

# ===========================================================================
# Views of the routed levels
# ===========================================================================

# One session a corner, so that each view carries its own corner's delays.
# The top uses the branch's; the top's own go to the hand-off.
define views_rules
$(B)/$(1)/views.stamp: $(B)/$(1)/final.odb FORCE
	$$(call stamp,$(B)/$(1)/finish.stamp $$(COMMON_TCL) flow/common/views.tcl \
	  flow/common/views_spef.tcl scripts/view_derate.py $$(call sdc_set,$(1)),$$(call vts_of,$(1)))

$(B)/$(1)/$(call module_of,$(1)).lef: $(B)/$(1)/views.stamp
	$$(call pnr_env,$(1)) /usr/bin/time -f '%e s, %M kB' -o $$(@D)/views_spef.time \
	  openroad -no_splash -threads $$(THREADS) -exit flow/common/views_spef.tcl > $$(@D)/views_spef.log 2>&1
	for corner in SS TT FF; do \
	  CORNERS=$$$$corner $$(call pnr_env,$(1)) /usr/bin/time -f '%e s, %M kB' -o $$(@D)/views_$$$$corner.time \
	    $$(PNR_RUN) flow/common/views.tcl > $$(@D)/views_$$$$corner.log 2>&1 || exit 1; \
	done
endef
$(foreach level,dpd_branch bayamo_dpd $(GRADE_LEVELS) $(OUTLINE_LEVELS),$(eval $(call views_rules,$(level))))

# ===========================================================================
# Clock and scan measurements
# ===========================================================================

# ==== Speed grade of the own checks ====
# GRADE chooses the levels that the own checks read and time: empty or base
# for the base grade's, 1229 for build/LEVEL_1229. The stage rules give each
# session its level's grade themselves, and every own check is given GRADE
# and the grade's threshold flavours (VTS) here, so GRADE is never exported:
# under make GRADE=1229 a base level's session would read the grade's periods.
GRADE ?=
unexport GRADE
# The layout sessions of outline B are given OUTLINE by pnr_env alone
unexport OUTLINE
ifneq ($(filter-out base 1229,$(GRADE)),)
$(error GRADE is empty or base, for the base grade, or 1229, not '$(GRADE)')
endif

grade_suffix   := $(if $(filter 1229,$(GRADE)),_1229)
BRANCH_LEVEL   := dpd_branch$(grade_suffix)
TOP_LEVEL      := bayamo_dpd$(grade_suffix)
BRANCH_RESULTS := $(B)/$(BRANCH_LEVEL)
TOP_RESULTS    := $(B)/$(TOP_LEVEL)
CHECK_ENV      := GRADE=$(if $(grade_suffix),1229,base) VTS='$(call vts_of,$(TOP_LEVEL))'

# A level's grade suffix, and the branch that it holds or is
suffix_of       = $(if $(filter %_1229,$(1)),_1229)
branch_of       = dpd_branch$(call suffix_of,$(1))
CHECK_LEVELS   := dpd_branch bayamo_dpd $(GRADE_LEVELS)

# ==== Measurements ====
# Each report ends on its verdict, which is printed; a failing one does not
# stop make, so that every report is written
MODES := func shift capture

$(B)/%/clocks.rpt: $(B)/%/final.odb scripts/clock_report.tcl scripts/clock_summary.py
	for mode in $(MODES); do for corner in SS FF; do \
	  CORNERS=$$corner MODE=$$mode $(call pnr_env,$*) SDC_FILE=$(dir $(SDC_$*))$$mode.sdc \
	    $(PNR_RUN) scripts/clock_report.tcl > $(@D)/clocks_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	-python3 scripts/clock_summary.py --results $(@D) --block $(call module_of,$*) \
	  --branch-results $(B)/$(call branch_of,$*) > $@
	@echo "$*: $$(grep -c FAIL $@) clock figures failing"

# ==== Clock-tree trial ====
# Every gate's stage and delay, and the insertion at every sink in every
# mode, on the tree's database with wires estimated from placement. The
# top's trial adds the branch's routed trees, as the final report does.
$(B)/%/clock_trial/clocks.rpt: $(B)/%/cts.odb scripts/clock_report.tcl scripts/clock_summary.py
	mkdir -p $(@D)
	for mode in $(MODES); do for corner in SS FF; do \
	  STAGE=cts CLOCKS_OUT=$(@D) CORNERS=$$corner MODE=$$mode $(call pnr_env,$*) SDC_FILE=$(dir $(SDC_$*))$$mode.sdc \
	    $(PNR_RUN) scripts/clock_report.tcl > $(@D)/clocks_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	-python3 scripts/clock_summary.py --results $(@D) --block $(call module_of,$*) \
	  --branch-results $(B)/$(call branch_of,$*) > $@
	@echo "$*: clock-tree trial, $$(grep -c FAIL $@) clock figures failing"

$(B)/bayamo_dpd/clock_trial/clocks.rpt: $(B)/dpd_branch/clocks.rpt
$(B)/bayamo_dpd_b/clock_trial/clocks.rpt: $(B)/dpd_branch/clocks.rpt
$(B)/bayamo_dpd_1229/clock_trial/clocks.rpt: $(B)/dpd_branch_1229/clocks.rpt

.PHONY: clock-trial
clock-trial: $(foreach level,$(CHECK_LEVELS),$(B)/$(level)/clock_trial/clocks.rpt)

# The top adds each branch's own tree to its clock pins
$(B)/bayamo_dpd/clocks.rpt: $(B)/dpd_branch/clocks.rpt
$(B)/bayamo_dpd_b/clocks.rpt: $(B)/dpd_branch/clocks.rpt
$(B)/bayamo_dpd_1229/clocks.rpt: $(B)/dpd_branch_1229/clocks.rpt

# The layout writes each level's spare list beside its DEF. Under
# .SECONDARY make would skip a missing list as an intermediate file. The
# grade's lists are SPARE_LISTS_1229, below.
SPARE_LISTS := $(B)/dpd_branch/spares.txt $(B)/bayamo_dpd/spares.txt $(B)/bayamo_dpd_b/spares.txt
.NOTINTERMEDIATE: $(SPARE_LISTS)

$(SPARE_LISTS): $(B)/%/spares.txt: $(B)/%/final.odb
	@test -f $@ || { echo "$@ is missing: the layout wrote no spare list"; exit 1; }

$(B)/%/chains.rpt: $(B)/%/final.odb $(B)/%/spares.txt scripts/check_chains.py scripts/spare_list.py
	-python3 scripts/check_chains.py --results $(@D) --block $(call module_of,$*) \
	  --branch-results $(B)/$(call branch_of,$*) --spares $(@D)/spares.txt > $@
	@tail -1 $@

$(foreach level,$(CHECK_LEVELS),$(eval $(B)/$(level)/chains.rpt: constraints/$(call module_of,$(level))/ports_test.sdc))

$(B)/%/vt_share.rpt: $(B)/%/final.odb scripts/vt_share.py
	-python3 scripts/vt_share.py --results $(@D) > $@
	@tail -1 $@

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: synth-branch synth-top floorplan-branch floorplan-top place-branch place-top \
        cts-branch cts-top route-branch route-top final-branch final-top gds-branch gds-top \
        views-branch views-top clocks-branch clocks-top chains-branch chains-top measure-branch measure-top \
        check-branch check-top ci-place pictures versions

synth-branch:     $(B)/dpd_branch/synth.v
synth-top:        $(B)/bayamo_dpd/synth.v
floorplan-branch: $(B)/dpd_branch/floorplan.odb
floorplan-top:    $(B)/bayamo_dpd/floorplan.odb
place-branch:     $(B)/dpd_branch/place.odb
place-top:        $(B)/bayamo_dpd/place.odb
cts-branch:       $(B)/dpd_branch/cts.odb
cts-top:          $(B)/bayamo_dpd/cts.odb
route-branch:     $(B)/dpd_branch/route.odb
route-top:        $(B)/bayamo_dpd/route.odb
final-branch:     $(B)/dpd_branch/final.odb
final-top:        $(B)/bayamo_dpd/final.odb
gds-branch:       $(B)/dpd_branch/final.gds
gds-top:          $(B)/bayamo_dpd/final.gds
views-branch:     $(B)/dpd_branch/dpd_branch.lef
views-top:        $(B)/bayamo_dpd/bayamo_dpd.lef
clocks-branch:    $(BRANCH_RESULTS)/clocks.rpt
clocks-top:       $(TOP_RESULTS)/clocks.rpt
chains-branch:    $(BRANCH_RESULTS)/chains.rpt
chains-top:       $(TOP_RESULTS)/chains.rpt

# The 1228.8 MHz grade's stages, as STAGE-branch-1229 and STAGE-top-1229
define grade_targets
.PHONY: $(1)-branch-1229 $(1)-top-1229
$(1)-branch-1229: $(B)/dpd_branch_1229/$(2)
$(1)-top-1229:    $(B)/bayamo_dpd_1229/$(2)
endef
$(foreach pair,synth:synth.v floorplan:floorplan.odb place:place.odb cts:cts.odb route:route.odb \
  final:final.odb gds:final.gds,$(eval $(call grade_targets,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
.PHONY: views-branch-1229 views-top-1229
views-branch-1229: $(B)/dpd_branch_1229/dpd_branch.lef
views-top-1229:    $(B)/bayamo_dpd_1229/bayamo_dpd.lef

# Outline B's stages, as STAGE-top-b
define outline_targets
.PHONY: $(1)-top-b
$(1)-top-b: $(B)/bayamo_dpd_b/$(2)
endef
$(foreach pair,synth:synth.v floorplan:floorplan.odb place:place.odb cts:cts.odb route:route.odb \
  final:final.odb gds:final.gds views:bayamo_dpd.lef,$(eval $(call outline_targets,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Every measurement of a routed level, of the grade that GRADE names
measures          = $(foreach report,clocks chains vt_share,$(B)/$(1)/$(report).rpt)
measure-branch:   $(call measures,$(BRANCH_LEVEL))
measure-top:      $(call measures,$(TOP_LEVEL))

# The chain check fails when the constraints time a scan port against
# another clock than the flop that it meets, and when a scan flop's SE pin
# is taken off scan_en. The fault skips the clock gates, whose SE pins come
# first in the DEF since release 1.4 and are the flush's to judge, not the
# chain check's.
CHAINS_FAULT        := $(B)/chains_fault$(grade_suffix)
CHAINS_BRANCH        = --results $(BRANCH_RESULTS) --block dpd_branch
CHAINS_BRANCH_SPARES = --spares $(BRANCH_RESULTS)/spares.txt

.PHONY: chains-fault
chains-fault: $(BRANCH_RESULTS)/final.odb $(BRANCH_RESULTS)/spares.txt
	mkdir -p $(CHAINS_FAULT)
	sed 's/orx_clk {3}/orx_clk {2}/' constraints/dpd_branch/ports_test.sdc > $(CHAINS_FAULT)/ports_test.sdc
	if python3 scripts/check_chains.py $(CHAINS_BRANCH) $(CHAINS_BRANCH_SPARES) \
	     --sdc $(CHAINS_FAULT)/ports_test.sdc > $(CHAINS_FAULT)/chains.rpt; then \
	  echo "check_chains passed a wrong chain-end table"; exit 1; fi
	grep -m 2 '^FAIL' $(CHAINS_FAULT)/chains.rpt
	perl -0pe 's/ \( (?!spare_)(?!\S*u_icg )\S+ SE \)//' $(BRANCH_RESULTS)/final.def > $(CHAINS_FAULT)/final.def
	if python3 scripts/check_chains.py $(CHAINS_BRANCH) $(CHAINS_BRANCH_SPARES) \
	     --def $(CHAINS_FAULT)/final.def > $(CHAINS_FAULT)/enable.rpt; then \
	  echo "check_chains passed a scan flop off scan_en"; exit 1; fi
	grep -m 2 '^FAIL' $(CHAINS_FAULT)/enable.rpt
	@echo "chains-fault: the wrong table and the flop off scan_en fail, as they must"

# The last flop of a chain taken out of it, and a spare flop clocked and
# put on a chain but left off scan_en and off the list. chain_fault.py
# writes a chain file and spare list to match each layout, so only the
# rule under test may fail. The used spare must also fail while it is
# still listed.
.PHONY: chains-spare-fault chains-used-spare-fault
chains-spare-fault: $(BRANCH_RESULTS)/final.odb $(BRANCH_RESULTS)/spares.txt scripts/chain_fault.py
	mkdir -p $(CHAINS_FAULT)/drop
	python3 scripts/chain_fault.py drop-flop --def $(BRANCH_RESULTS)/final.def --chains $(BRANCH_RESULTS)/scan_chains.txt \
	  $(CHAINS_BRANCH_SPARES) --out $(CHAINS_FAULT)/drop
	if python3 scripts/check_chains.py $(CHAINS_BRANCH) --spares $(CHAINS_FAULT)/drop/spares.txt \
	     --def $(CHAINS_FAULT)/drop/final.def --chains $(CHAINS_FAULT)/drop/scan_chains.txt \
	     > $(CHAINS_FAULT)/drop/chains.rpt; then echo "check_chains passed a scan flop on no chain"; exit 1; fi
	grep '^FAIL' $(CHAINS_FAULT)/drop/chains.rpt
	grep -q '^FAIL scan flop .* is on no chain' $(CHAINS_FAULT)/drop/chains.rpt \
	  || { echo "check_chains failed, but not on the flop on no chain"; exit 1; }
	@echo "chains-spare-fault: the flop on no chain fails, as it must"

chains-used-spare-fault: $(BRANCH_RESULTS)/final.odb $(BRANCH_RESULTS)/spares.txt scripts/chain_fault.py
	mkdir -p $(CHAINS_FAULT)/used
	python3 scripts/chain_fault.py use-spare --def $(BRANCH_RESULTS)/final.def --chains $(BRANCH_RESULTS)/scan_chains.txt \
	  $(CHAINS_BRANCH_SPARES) --out $(CHAINS_FAULT)/used
	if python3 scripts/check_chains.py $(CHAINS_BRANCH) --spares $(CHAINS_FAULT)/used/spares.txt \
	     --def $(CHAINS_FAULT)/used/final.def --chains $(CHAINS_FAULT)/used/scan_chains.txt \
	     > $(CHAINS_FAULT)/used/chains.rpt; then echo "check_chains passed a used spare off scan_en"; exit 1; fi
	grep '^FAIL' $(CHAINS_FAULT)/used/chains.rpt
	grep -q '^FAIL scan_en does not reach spare_' $(CHAINS_FAULT)/used/chains.rpt \
	  || { echo "check_chains failed, but not on the used spare off scan_en"; exit 1; }
	if python3 scripts/check_chains.py $(CHAINS_BRANCH) $(CHAINS_BRANCH_SPARES) \
	     --def $(CHAINS_FAULT)/used/final.def --chains $(CHAINS_FAULT)/used/scan_chains.txt \
	     > $(CHAINS_FAULT)/used/listed.rpt; then echo "check_chains passed a listed spare on a clock"; exit 1; fi
	grep '^FAIL' $(CHAINS_FAULT)/used/listed.rpt
	grep -q '^FAIL spare spare_.*CLK=' $(CHAINS_FAULT)/used/listed.rpt \
	  || { echo "check_chains failed, but not on the listed spare on a clock"; exit 1; }
	@echo "chains-used-spare-fault: the used spare off scan_en, and the same spare left on the list, fail, as they must"

check-%: $(B)/%/place.odb
	python3 scripts/check_floorplan.py --block $(if $(filter %_b,$*),$*,$(call module_of,$*)) --results $(B)/$* \
	  --branch-results $(B)/$(call branch_of,$*)

# The SLVT share fails with every RVT cell taken as SLVT, and the clock
# summary with every arrival half as late again
.PHONY: vt-fault clocks-fault
VT_FAULT     := $(B)/vt_fault$(grade_suffix)
CLOCKS_FAULT := $(B)/clocks_fault$(grade_suffix)

vt-fault: $(TOP_RESULTS)/vt_share.rpt
	mkdir -p $(VT_FAULT)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TOP_RESULTS)/final.def > $(VT_FAULT)/final.def
	if python3 scripts/vt_share.py --results $(VT_FAULT) > $(VT_FAULT)/vt_share.rpt; then \
	  echo "vt_share passed with 90% SLVT"; exit 1; fi
	tail -2 $(VT_FAULT)/vt_share.rpt
	@echo "vt-fault: the SLVT cells fail, as they must"

clocks-fault: $(TOP_RESULTS)/clocks.rpt
	mkdir -p $(CLOCKS_FAULT)
	for file in $(TOP_RESULTS)/clocks_*_*.txt; do \
	  awk '/^#/ {print; next} {$$4 *= 1.5; $$5 *= 1.5; print}' $$file > $(CLOCKS_FAULT)/$$(basename $$file); \
	done
	if python3 scripts/clock_summary.py --results $(CLOCKS_FAULT) --block bayamo_dpd --branch-results $(BRANCH_RESULTS) \
	     > $(CLOCKS_FAULT)/clocks.rpt; then echo "clock_summary passed late trees"; exit 1; fi
	grep -m 2 FAIL $(CLOCKS_FAULT)/clocks.rpt
	@echo "clocks-fault: the late trees fail, as they must"

# The feed-point check fails on a configuration that lacks one point
.PHONY: feed-points-fault
FEED_FAULT := $(B)/feed_fault$(grade_suffix)

feed-points-fault: $(TOP_RESULTS)/final.odb
	mkdir -p $(FEED_FAULT)
	sed '0,/\["M7", *[0-9.]*, *10.0\], /s///' signoff/$(TOP_LEVEL).toml > $(FEED_FAULT)/$(TOP_LEVEL).toml
	! cmp -s signoff/$(TOP_LEVEL).toml $(FEED_FAULT)/$(TOP_LEVEL).toml
	if python3 scripts/feed_points.py --def $(TOP_RESULTS)/final.def \
	     --check $(FEED_FAULT)/$(TOP_LEVEL).toml > $(FEED_FAULT)/check.log; then \
	  echo "feed_points passed a missing point"; exit 1; fi
	grep -m 2 '^FAIL' $(FEED_FAULT)/check.log
	@echo "feed-points-fault: the missing point fails, as it must"

# The floorplan check fails with tx_clk moved off the west edge
.PHONY: check-top-fault
check-top-fault: $(B)/bayamo_dpd/place.odb
	if python3 scripts/check_floorplan.py --block bayamo_dpd --results $(B)/bayamo_dpd \
	     --move-pin tx_clk=east > $(B)/bayamo_dpd/check_fault.log; then \
	  echo "check_floorplan passed with tx_clk on the east edge"; exit 1; fi
	grep -m 2 '^FAIL' $(B)/bayamo_dpd/check_fault.log
	@echo "check-top-fault: the moved pin fails, as it must"

# The four-state simulation fails when hresetn or tx_rst_n is never
# asserted
.PHONY: xprop-fault
xprop-fault:
	for reset in h tx; do \
	  if $(CHECK_ENV) bash scripts/xprop_reset.sh +skip_reset=$$reset > $(B)/xprop_fault$(grade_suffix)_$$reset.log 2>&1; then \
	    echo "the four-state simulation passed without reset $$reset"; exit 1; fi; \
	  grep -m 2 'FAIL' $(B)/xprop_fault$(grade_suffix)_$$reset.log; \
	done
	@echo "xprop-fault: each missing reset fails, as it must"

check-branch: check-dpd_branch
check-top:    check-bayamo_dpd
check-top-b:  check-bayamo_dpd_b

# Outline B's floorplan check fed a die 0.1 um wider than the slot allows
.PHONY: check-top-b check-top-b-fault
check-top-b-fault: $(B)/bayamo_dpd_b/place.odb
	if python3 scripts/check_floorplan.py --block bayamo_dpd_b --results $(B)/bayamo_dpd_b \
	     --die-width 153.1 > $(B)/bayamo_dpd_b/check_fault.log; then \
	  echo "check_floorplan passed a die 153.1 um wide"; exit 1; fi
	grep -q '^FAIL die 153.100 x .* exceeds the slot' $(B)/bayamo_dpd_b/check_fault.log \
	  || { echo "check_floorplan failed, but not on the die's width"; exit 1; }
	grep -m 2 '^FAIL' $(B)/bayamo_dpd_b/check_fault.log
	@echo "check-top-b-fault: the die 0.1 um too wide fails, as it must"

# dpd_branch from the RTL through placement, then the floorplan checks
ci-place: check-dpd_branch

# Pictures of the placed and routed levels, drawn by OpenROAD from the DEF
runs/%_place.png: $(B)/%/place.odb
	STAGE=place BLOCK=$(call module_of,$*) RESULTS=$(B)/$* PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(call vts_of,$*)' $(PNR_ENV_$*) \
	  $(if $(filter %_b,$*),OUTLINE=B) WIDTH=1600 PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(B)/$*/picture.log 2>&1

runs/%_final.png: $(B)/%/final.odb
	STAGE=final BLOCK=$(call module_of,$*) RESULTS=$(B)/$* PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(call vts_of,$*)' $(PNR_ENV_$*) \
	  $(if $(filter %_b,$*),OUTLINE=B) WIDTH=1600 PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(B)/$*/picture.log 2>&1

# The chain description files for the test team, copied from the layout
doc/scan/%_chains.txt: $(B)/%/final.odb
	mkdir -p $(@D)
	{ echo "# Written by the layout flow (scan_stitch.tcl), copied by make chain-files"; \
	  cat $(B)/$*/scan_chains.txt; } > $@

doc/spares/%_spares.txt: $(B)/%/final.odb
	mkdir -p $(@D)
	{ echo "# Written by the finish stage's spare hook (flow/common/hooks/spares_list.tcl), copied by make spare-lists"; \
	  cat $(B)/$*/spares.txt; } > $@

.PHONY: spare-lists
spare-lists: doc/spares/bayamo_dpd_spares.txt doc/spares/dpd_branch_spares.txt \
             doc/spares/bayamo_dpd_1229_spares.txt doc/spares/dpd_branch_1229_spares.txt \
             doc/spares/bayamo_dpd_b_spares.txt

.PHONY: chain-files
chain-files: doc/scan/bayamo_dpd_chains.txt doc/scan/dpd_branch_chains.txt \
             doc/scan/bayamo_dpd_1229_chains.txt doc/scan/dpd_branch_1229_chains.txt \
             doc/scan/bayamo_dpd_b_chains.txt

# The views that the SoC takes, in build/handoff, and those of the
# 1228.8 MHz grade in build/handoff_1229
HANDOFF := $(B)/handoff

# The SoC's views are written and checked by handoff.mk
include handoff.mk

# The grade's hand-off reads the grade's levels, sign-off runs and spare
# lists, with its periods (GRADE) and threshold flavours, and checks its
# abstracts' pins against the base grade's
HANDOFF_1229 := HANDOFF=$(B)/handoff_1229 HANDOFF_TOP=$(B)/bayamo_dpd_1229 HANDOFF_BRANCH=$(B)/dpd_branch_1229 \
                HANDOFF_SIGNOFF=$(B)/signoff GRADE=1229 VTS='$(VTS_bayamo_dpd_1229)' \
                HANDOFF_TOP_SPARES=$(B)/bayamo_dpd_1229/spares.txt HANDOFF_BRANCH_SPARES=$(B)/dpd_branch_1229/spares.txt \
                HANDOFF_BASE_TOP=$(B)/bayamo_dpd HANDOFF_BASE_BRANCH=$(B)/dpd_branch
HANDOFF_FAULTS := handoff-check-fault handoff-unclocked-fault handoff-reader-fault handoff-arcs-fault \
                  handoff-arcs-link-fault

.PHONY: handoff handoff-base handoff-1229 handoff-b handoff-faults handoff-faults-1229 handoff-rename-fault
handoff: handoff-base handoff-1229 handoff-b

# The hand-off reads the build and never makes it, so it starts only once
# the layout and views are built: under -j4 a clean clone copied the
# top's LEF before the views rule had written it. GRADE is emptied, so
# that the base grade's sessions never take another grade's periods.
handoff-base: gds-top views-top chain-files spare-lists
	$(MAKE) --no-print-directory -f Makefile GRADE= handoff-views handoff-check

handoff-1229: gds-top-1229 views-top-1229 views-branch-1229 $(B)/dpd_branch_1229/spares.txt $(B)/bayamo_dpd_1229/spares.txt \
              views-top views-branch
	$(MAKE) --no-print-directory -f Makefile $(HANDOFF_1229) handoff-views handoff-check

# Outline B's views are made and checked under the module's name in
# build/handoff_b_checked, with outline B's layout, sign-off run and spare
# list, as outline A's are (no pin comparison: outline B's pins are its
# own). They are then delivered in build/handoff_b with the cell named
# bayamo_dpd_b, and every delivered file must be its checked source with
# the cell renamed and nothing else (scripts/handoff_rename.py). Its log
# and report stand outside both folders, since the rename copies every
# file of the checked folder's top.
HANDOFF_B_CHECKED := $(B)/handoff_b_checked
HANDOFF_B_OUT     := $(B)/handoff_b
HANDOFF_B := HANDOFF=$(HANDOFF_B_CHECKED) HANDOFF_TOP=$(B)/bayamo_dpd_b HANDOFF_BRANCH=$(B)/dpd_branch \
             HANDOFF_SIGNOFF=$(B)/signoff GRADE= HANDOFF_TOP_SPARES=doc/spares/bayamo_dpd_b_spares.txt
HANDOFF_RENAME := $(or $(PYTHON_EXE),python3) scripts/handoff_rename.py

# The branch's committed spare list is a prerequisite here too, so that
# under make -j4 handoff no copy reads it while another rule writes it
handoff-b: gds-top-b views-top-b views-branch doc/scan/bayamo_dpd_b_chains.txt doc/spares/bayamo_dpd_b_spares.txt \
           doc/spares/dpd_branch_spares.txt
	$(MAKE) --no-print-directory -f Makefile $(HANDOFF_B) handoff-views handoff-check
	rm -rf $(HANDOFF_B_OUT) $(HANDOFF_B_CHECKED)/rename.log
	$(HANDOFF_RENAME) write --src $(HANDOFF_B_CHECKED) --out $(HANDOFF_B_OUT) > $(B)/handoff_b_rename.log
	$(HANDOFF_RENAME) check --src $(HANDOFF_B_CHECKED) --out $(HANDOFF_B_OUT) > $(B)/handoff_b_rename.rpt; \
	  status=$$?; tail -2 $(B)/handoff_b_rename.rpt; exit $$status

# A delivered copy with one line of the SS Liberty view changed past the
# cell's name, and one shape added to the GDS's top cell. The target passes
# only if the rename check fails on both files.
RENAME_FAULT := $(B)/handoff_b_fault

handoff-rename-fault:
	@test -f $(HANDOFF_B_OUT)/bayamo_dpd_b.lef || { echo "handoff-rename-fault: run make handoff-b first"; exit 1; }
	rm -rf $(RENAME_FAULT) && cp -r $(HANDOFF_B_OUT) $(RENAME_FAULT)
	sed -i '0,/^    area : /s/^    area : .*/    area : 1.0;/' $(RENAME_FAULT)/bayamo_dpd_b_SS.lib
	! cmp -s $(HANDOFF_B_OUT)/bayamo_dpd_b_SS.lib $(RENAME_FAULT)/bayamo_dpd_b_SS.lib
	$(or $(PYTHON_EXE),python3) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("bayamo_dpd_b").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 10, 10)); layout.write(sys.argv[1])' \
	  $(RENAME_FAULT)/bayamo_dpd_b.gds
	if $(HANDOFF_RENAME) check --src $(HANDOFF_B_CHECKED) --out $(RENAME_FAULT) > $(RENAME_FAULT).rpt; then \
	  echo "the rename check passed changed views"; exit 1; fi
	grep '^FAIL' $(RENAME_FAULT).rpt
	test "$$(grep -c '^FAIL bayamo_dpd_b_SS.lib: differs\|^FAIL .*bayamo_dpd_b.gds: its layout differs' $(RENAME_FAULT).rpt)" -eq 2 \
	  || { echo "the rename check failed, but not on both changed files"; exit 1; }
	@echo "handoff-rename-fault: the changed Liberty view and GDS fail, as they must"

handoff-faults:
	$(MAKE) --no-print-directory -f Makefile GRADE= $(HANDOFF_FAULTS)

handoff-faults-1229:
	$(MAKE) --no-print-directory -f Makefile $(HANDOFF_1229) $(HANDOFF_FAULTS) handoff-pins-fault

# The grade's cost against the base grade, per level, from the sign-off
# runs in build/signoff and the levels' layout folders (generated tables
# in the grade's run record)
COST_RUNS_dpd_branch := F9 QF2
COST_RUNS_bayamo_dpd := TE3 QT3
.PHONY: cost-tables
cost-tables: runs/grade_1229_cost_dpd_branch.rst runs/grade_1229_cost_bayamo_dpd.rst
runs/grade_1229_cost_%.rst: scripts/cost_table.py scripts/slack_by_clock.py FORCE
	python3 scripts/cost_table.py --level $* --base-run $(B)/signoff/$* --base-results $(B)/$* \
	  --base-name $(word 1,$(COST_RUNS_$*)) --grade-run $(B)/signoff/$*_1229 --grade-results $(B)/$*_1229 \
	  --grade-name $(word 2,$(COST_RUNS_$*)) > $@

# A small one of the routed top for the README
runs/bayamo_dpd_small.png: $(B)/bayamo_dpd/final.odb
	STAGE=final BLOCK=bayamo_dpd RESULTS=$(B)/bayamo_dpd PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' \
	  $(PNR_ENV_bayamo_dpd) WIDTH=640 PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(B)/bayamo_dpd/picture_small.log 2>&1

pictures: runs/dpd_branch_place.png runs/bayamo_dpd_place.png runs/dpd_branch_final.png runs/bayamo_dpd_final.png \
          runs/bayamo_dpd_small.png runs/dpd_branch_spares.png runs/bayamo_dpd_spares.png \
          runs/bayamo_dpd_b_place.png runs/bayamo_dpd_b_final.png runs/bayamo_dpd_b_spares.png

versions:
	@$(TOOL_VERSIONS)

# ===========================================================================
# CI checks of the placed branch
# ===========================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or loose macro, or a supply pin off the grid
.PHONY: ci-checks
ci-checks: $(B)/dpd_branch/place.odb
	$(call pnr_env,dpd_branch) $(PNR_RUN) flow/common/ci_checks.tcl > $(B)/dpd_branch/ci_checks.log 2>&1 \
	  || { grep 'CI ' $(B)/dpd_branch/ci_checks.log; exit 1; }
	@if grep -E 'not found|STA-03[0-9][0-9]' $(B)/dpd_branch/ci_checks.log; then \
	  echo "a constraint matches nothing"; exit 1; fi
	@grep 'CI CHECKS' $(B)/dpd_branch/ci_checks.log

# The same checks with the spare flops' names taken for no spare's, so the
# tied spare flops' unclocked pins must fail them
.PHONY: ci-checks-spare-fault
ci-checks-spare-fault: $(B)/dpd_branch/place.odb
	if CI_SPARE_PREFIX=no_spare_ $(call pnr_env,dpd_branch) $(PNR_RUN) flow/common/ci_checks.tcl \
	    > $(B)/dpd_branch/ci_checks_fault.log 2>&1; then echo "the CI checks passed unclocked flops"; exit 1; fi
	grep 'CI FAULT constraints: .*unclocked' $(B)/dpd_branch/ci_checks_fault.log
	@echo "ci-checks-spare-fault: unclocked flops that are no spares fail, as they must"

# ===========================================================================
# Equivalence of the placed branch to its RTL
# ===========================================================================

include tools/equiv.mk
include tools/metal.mk

EQUIV_BRANCH := $(B)/equiv/dpd_branch

# Scan flops stay in the netlist with SE on scan_en, which the check holds
# at 0
.PHONY: equiv-branch equiv-branch-fault
equiv-branch: $(B)/dpd_branch/place.odb
	rm -rf $(EQUIV_BRANCH)/in && mkdir -p $(EQUIV_BRANCH)/in
	$(call pnr_env,dpd_branch) STAGE=place NETLIST=$(EQUIV_BRANCH)/place.v \
	  NETLIST_COPY=$(EQUIV_BRANCH)/in/dpd_branch.v COPY_DROPS='$(EQUIV_DROPS_dpd_branch:%=%*)' \
	  $(PNR_RUN) flow/common/netlist.tcl > $(EQUIV_BRANCH)/netlist.log 2>&1
	$(call equiv_prepare,dpd_branch,$(EQUIV_BRANCH))
	$(call equiv_run,$(EQUIV_BRANCH))

# The same check on a copy with one gate changed. It must find the
# difference (exit 1); no answer (exit 2) does not count.
equiv-branch-fault: equiv-branch
	$(call equiv_fault,dpd_branch,$(EQUIV_BRANCH),$(B)/equiv/dpd_branch_fault)
	( $(call equiv_run,$(B)/equiv/dpd_branch_fault) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on the changed gate"; exit 1; fi
	@echo "equiv-branch-fault: the changed gate fails, as it must"

# ===========================================================================
# Spare cells
# ===========================================================================

# Every standard cell of a level within SPARE_BAR of a spare of each kind.
# The spares go in at placement at both grades, so they also cover the
# channel between the branches; only the strip east of them, 0.62 um
# beside the branches' keep-out, is too narrow for a cluster, and its
# cells are listed with their distance to the nearest full cluster.
SPARE_BAR  ?= 20.0
SPARE_LEFS  = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
              $(B)/dpd_branch/dpd_branch.lef

SPARE_ALLOW_bayamo_dpd := --allow "185.22,0,187.11,103.95:strip east of the branches" \
                          --chains $(B)/bayamo_dpd/scan_chains.txt

spare_distance = python3 scripts/spare_distance.py --def $(B)/$(1)/final.def --spares $(2) \
                 $(addprefix --lef ,$(SPARE_LEFS)) --bar $(SPARE_BAR) $(SPARE_ALLOW_$(1))
spare_verdict  = grep -E '^(spare_distance|largest|PASS|FAIL|[0-9]+ passed)' $(1)

.PHONY: spare-distance-branch spare-distance-top spare-distance-fault
spare-distance-branch: $(B)/dpd_branch/final.odb $(B)/dpd_branch/spares.txt
	$(call spare_distance,dpd_branch,$(B)/dpd_branch/spares.txt) > $(B)/dpd_branch/spare_distance.rpt; \
	  status=$$?; $(call spare_verdict,$(B)/dpd_branch/spare_distance.rpt); exit $$status

spare-distance-top: $(B)/bayamo_dpd/final.odb $(B)/bayamo_dpd/spares.txt
	$(call spare_distance,bayamo_dpd,$(B)/bayamo_dpd/spares.txt) > $(B)/bayamo_dpd/spare_distance.rpt; \
	  status=$$?; $(call spare_verdict,$(B)/bayamo_dpd/spare_distance.rpt); exit $$status

# The branch's spare list without its NAND2 cells, which leaves every cell
# without a NAND2 in reach. The target passes only if the check fails.
SPARE_FAULT := $(B)/spare_fault

spare-distance-fault: $(B)/dpd_branch/final.odb $(B)/dpd_branch/spares.txt
	mkdir -p $(SPARE_FAULT)
	awk '$$2 != "NAND2"' $(B)/dpd_branch/spares.txt > $(SPARE_FAULT)/spares.txt
	! cmp -s $(B)/dpd_branch/spares.txt $(SPARE_FAULT)/spares.txt
	if $(call spare_distance,dpd_branch,$(SPARE_FAULT)/spares.txt) > $(SPARE_FAULT)/spare_distance.rpt; then \
	  echo "spare_distance passed a list without NAND2"; exit 1; fi
	$(call spare_verdict,$(SPARE_FAULT)/spare_distance.rpt)
	grep -q '^FAIL cells beyond' $(SPARE_FAULT)/spare_distance.rpt \
	  || { echo "spare_distance failed, but not on the distance"; exit 1; }
	@echo "spare-distance-fault: the list without NAND2 fails, as it must"

# The 1228.8 MHz grade's levels, with the grade's branch views
SPARE_LISTS_1229 := $(B)/dpd_branch_1229/spares.txt $(B)/bayamo_dpd_1229/spares.txt
.NOTINTERMEDIATE: $(SPARE_LISTS_1229)
$(SPARE_LISTS_1229): $(B)/%/spares.txt: $(B)/%/final.odb
	@test -f $@ || { echo "$@ is missing: the layout wrote no spare list"; exit 1; }

SPARE_LEFS_1229 = $(filter-out $(B)/dpd_branch/dpd_branch.lef,$(SPARE_LEFS))
SPARE_ALLOW_bayamo_dpd_1229 := --allow "185.22,0,187.11,103.95:strip east of the branches" \
                               --chains $(B)/bayamo_dpd_1229/scan_chains.txt
spare_distance_1229 = python3 scripts/spare_distance.py --def $(B)/$(1)/final.def --spares $(2) \
                      $(addprefix --lef ,$(SPARE_LEFS_1229) $(LEFS_$(1))) --bar $(SPARE_BAR) $(SPARE_ALLOW_$(1))

.PHONY: spare-distance-branch-1229 spare-distance-top-1229 spare-distance-fault-1229 spares-list-fault-1229
spare-distance-branch-1229: $(B)/dpd_branch_1229/final.odb $(B)/dpd_branch_1229/spares.txt
	$(call spare_distance_1229,dpd_branch_1229,$(B)/dpd_branch_1229/spares.txt) > $(B)/dpd_branch_1229/spare_distance.rpt; \
	  status=$$?; $(call spare_verdict,$(B)/dpd_branch_1229/spare_distance.rpt); exit $$status

spare-distance-top-1229: $(B)/bayamo_dpd_1229/final.odb $(B)/bayamo_dpd_1229/spares.txt $(B)/dpd_branch_1229/dpd_branch.lef
	$(call spare_distance_1229,bayamo_dpd_1229,$(B)/bayamo_dpd_1229/spares.txt) > $(B)/bayamo_dpd_1229/spare_distance.rpt; \
	  status=$$?; $(call spare_verdict,$(B)/bayamo_dpd_1229/spare_distance.rpt); exit $$status

# One cluster taken off the grade branch's list; the target passes only if
# the check fails. The list hook must refuse a cluster that lost a cell.
SPARE_FAULT_1229 := $(B)/spare_fault_1229
SPARE_FAULT_DROP := c009
spare-distance-fault-1229: $(B)/dpd_branch_1229/final.odb $(B)/dpd_branch_1229/spares.txt
	mkdir -p $(SPARE_FAULT_1229)
	awk '$$4 != "$(SPARE_FAULT_DROP)"' $(B)/dpd_branch_1229/spares.txt > $(SPARE_FAULT_1229)/spares.txt
	! cmp -s $(B)/dpd_branch_1229/spares.txt $(SPARE_FAULT_1229)/spares.txt
	if $(call spare_distance_1229,dpd_branch_1229,$(SPARE_FAULT_1229)/spares.txt) > $(SPARE_FAULT_1229)/spare_distance.rpt; then \
	  echo "spare_distance passed a list without cluster $(SPARE_FAULT_DROP)"; exit 1; fi
	$(call spare_verdict,$(SPARE_FAULT_1229)/spare_distance.rpt)
	grep -q '^FAIL cells beyond' $(SPARE_FAULT_1229)/spare_distance.rpt \
	  || { echo "spare_distance failed, but not on the distance"; exit 1; }
	@echo "spare-distance-fault-1229: the list without cluster $(SPARE_FAULT_DROP) fails, as it must"

spares-list-fault-1229: $(B)/dpd_branch_1229/final.odb
	mkdir -p $(SPARE_FAULT_1229)/list
	$(call pnr_env,dpd_branch_1229) FAULT_DIR=$(SPARE_FAULT_1229)/list $(PNR_RUN) scripts/spares_list_fault.tcl \
	  > $(SPARE_FAULT_1229)/list/spares_list.log 2>&1 || { tail -3 $(SPARE_FAULT_1229)/list/spares_list.log; exit 1; }
	@grep '^spares_list_fault:' $(SPARE_FAULT_1229)/list/spares_list.log

# Each level's layout with its spare clusters framed
runs/%_spares.png: $(B)/%/final.odb $(B)/%/spares.txt scripts/spare_picture.py scripts/spare_distance.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(B)/$*/final.def --spares $(B)/$*/spares.txt \
	  $(addprefix --lef ,$(SPARE_LEFS)) --out $@

# ===========================================================================
# Scan flush of the final netlists
# ===========================================================================

# Every chain shifted at gate level in shift mode, from the chain file
FLUSH       = PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_ENV) bash scripts/scan_flush.sh
FLUSH_FAULT = $(B)/flush/$(BRANCH_LEVEL)_fault

.PHONY: flush-branch flush-top flush-branch-fault
flush-branch: $(BRANCH_RESULTS)/final.odb $(BRANCH_RESULTS)/spares.txt
	$(FLUSH) dpd_branch $(BRANCH_RESULTS)/final.v $(BRANCH_RESULTS)/scan_chains.txt $(BRANCH_RESULTS)/spares.txt

flush-top: $(TOP_RESULTS)/final.odb $(BRANCH_RESULTS)/final.odb $(TOP_RESULTS)/spares.txt $(BRANCH_RESULTS)/spares.txt
	BRANCH_NETLIST=$(BRANCH_RESULTS)/final.v BRANCH_SPARES=$(BRANCH_RESULTS)/spares.txt \
	  $(FLUSH) bayamo_dpd $(TOP_RESULTS)/final.v $(TOP_RESULTS)/scan_chains.txt $(TOP_RESULTS)/spares.txt

# A chain file with one cell of chain 1 left out and its header made to
# match. The target passes only if the flush fails.
flush-branch-fault: $(BRANCH_RESULTS)/final.odb $(BRANCH_RESULTS)/spares.txt
	mkdir -p $(FLUSH_FAULT)
	awk '/^chain 1 /{ c = 1; sub(/cells [0-9]+/, "cells " $$6 - 1) } /^chain 2 /{ c = 0 } !(c && $$1 == 100)' \
	  $(BRANCH_RESULTS)/scan_chains.txt > $(FLUSH_FAULT)/scan_chains.txt
	if FLUSH_DIR=$(FLUSH_FAULT)/run $(FLUSH) dpd_branch $(BRANCH_RESULTS)/final.v $(FLUSH_FAULT)/scan_chains.txt \
	    $(BRANCH_RESULTS)/spares.txt > $(FLUSH_FAULT)/flush.log; then echo "the flush passed a broken chain file"; exit 1; fi
	grep '^FAIL' $(FLUSH_FAULT)/flush.log
	@echo "flush-branch-fault: the broken chain file fails, as it must"

# The scan step's join of the clock gates' test pins, run again on the
# routed branch with the pins tied low instead. The gated banks then miss
# their shift clocks, so the flush must fail.
SCAN_GATES_FAULT = $(B)/scan_gates_fault$(grade_suffix)

.PHONY: scan-gates-fault
scan-gates-fault: $(BRANCH_RESULTS)/final.odb $(BRANCH_RESULTS)/spares.txt
	rm -rf $(SCAN_GATES_FAULT) && mkdir -p $(SCAN_GATES_FAULT)
	SCAN_GATE_TEST=low NETLIST=$(SCAN_GATES_FAULT)/final.v $(call pnr_env,$(BRANCH_LEVEL)) \
	  $(PNR_RUN) flow/common/scan_gates_netlist.tcl > $(SCAN_GATES_FAULT)/netlist.log 2>&1
	grep '^scan_gates:' $(SCAN_GATES_FAULT)/netlist.log
	if FLUSH_DIR=$(SCAN_GATES_FAULT)/run $(FLUSH) dpd_branch $(SCAN_GATES_FAULT)/final.v $(BRANCH_RESULTS)/scan_chains.txt \
	    $(BRANCH_RESULTS)/spares.txt > $(SCAN_GATES_FAULT)/flush.log; then echo "the flush passed gates held off in shift"; exit 1; fi
	grep '^FAIL' $(SCAN_GATES_FAULT)/flush.log | head -8
	@echo "scan-gates-fault: the gates' test pins tied low fail the flush, as they must"

# ===========================================================================
# Clock controllers at gate level
# ===========================================================================

# The pulse checks of the controllers on the routed top at zero delay, and
# the test_mode edge swept over each clock period with the routed delays
# at SS and FF. Both read the final layout as it stands and never start
# the layout flow, or a saved one from OCC_TOP and OCC_BRANCH in the
# environment. OCC_SWEEP_ARGS=--cut times the controllers' cells alone.
OCC_GATE       = PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_ENV) PNR_RUN='$(PNR_RUN)' bash scripts/occ_gate.sh
OCC_SWEEP_ARGS ?=
OCC_FAULT      := $(B)/occ_gate$(grade_suffix)

.PHONY: occ-gate occ-sweep occ-gate-fault occ-sweep-fault
occ-gate:
	$(OCC_GATE) pulses

occ-sweep:
	$(OCC_GATE) sweep $(OCC_SWEEP_ARGS)

# A capture expected to give three pulses, and scan_en dropped while
# scan_clk is high. The target passes only if both runs fail.
occ-gate-fault:
	mkdir -p $(OCC_FAULT)
	for fault in count order; do \
	  if $(OCC_GATE) pulses --fault $$fault > $(OCC_FAULT)/pulses_$$fault.log; then \
	    echo "occ-gate passed with fault $$fault"; exit 1; fi; \
	  grep -m 3 '^  FAIL' $(OCC_FAULT)/pulses_$$fault.log; \
	done
	@echo "occ-gate-fault: both faults fail, as they must"

# test_mode dropped in shift with scan_clk running, on every other step.
# The target passes only if the sweep fails. It times the cut alone, since
# the whole top takes about half an hour with the chains shifting at speed.
occ-sweep-fault:
	mkdir -p $(OCC_FAULT)
	if $(OCC_GATE) sweep --cut --fault order > $(OCC_FAULT)/sweep_order.log; then \
	  echo "occ-sweep passed with mode changes out of order"; exit 1; fi
	grep -m 6 '^  FAIL' $(OCC_FAULT)/sweep_order.log
	@echo "occ-sweep-fault: the broken order fails, as it must"

# ===========================================================================
# Flat timing across the hierarchy
# ===========================================================================

# Both levels' final layouts as they stand, timed as one netlist in every
# mode at SS and FF. The layout flow is never started. Nine single-thread
# sessions run at once: a views run takes half as long as a flat one, so
# all six views runs end within the six flat ones.
FLAT_TIMING  = PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_ENV) FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=1 \
               bash scripts/flat_timing.sh
FLAT_JOBS    ?= 9
PERIOD_SCALE ?= 1.0
FLAT_OUT     := $(B)/flat$(grade_suffix)

# The grade that a fault expects in place of GRADE's
OTHER_GRADE  := $(if $(grade_suffix),base,1229)

.PHONY: flat-timing flat-timing-fault flat-timing-grade-fault
flat-timing:
	PERIOD_SCALE=$(PERIOD_SCALE) $(FLAT_TIMING)

# Every clock 30% shorter. The target passes only if the check fails.
flat-timing-fault:
	mkdir -p $(FLAT_OUT)
	if PERIOD_SCALE=0.7 FLAT_DIR=$(FLAT_OUT)/fault $(FLAT_TIMING) > $(FLAT_OUT)/fault.log; then \
	  echo "flat-timing passed with every period cut by 30%"; exit 1; fi
	grep -m 6 '^FAIL' $(FLAT_OUT)/fault.log
	@echo "flat-timing-fault: the short periods fail, as they must"

# The sessions timed at GRADE's periods and judged against the other
# grade's. The target passes only if every session fails on its periods.
flat-timing-grade-fault:
	mkdir -p $(FLAT_OUT)
	if EXPECT_GRADE=$(OTHER_GRADE) FLAT_DIR=$(FLAT_OUT)/grade_fault $(FLAT_TIMING) > $(FLAT_OUT)/grade_fault.log; then \
	  echo "flat-timing passed at the periods of another grade"; exit 1; fi
	test "$$(grep -c '^FAIL .* timed at .* not the grade' $(FLAT_OUT)/grade_fault.log)" -eq 12 \
	  || { echo "flat-timing failed, but not on the periods of all six sessions"; exit 1; }
	grep -m 4 '^FAIL' $(FLAT_OUT)/grade_fault.log
	@echo "flat-timing-grade-fault: the other grade's periods fail, as they must"

# ===========================================================================
# scan_en as a signal
# ===========================================================================

# Both levels' final layouts as they stand, with scan_en free, at SS, TT and FF:
# every SE pin against the scan_clk edges and capture pulses on either side
# of each scan_en change, and the controllers' synchronizers and muxes.
# The layout flow is never started.
SCAN_EN_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_ENV) SCAN_EN_JOBS=$(SCAN_EN_JOBS) \
                 bash scripts/scan_en_timing.sh
SCAN_EN_JOBS   ?= 3
SCAN_EN_OUT    := $(B)/scan_en$(grade_suffix)
SCAN_EN_CTS    := $(B)/scan_en_cts$(grade_suffix)

.PHONY: scan-en-timing scan-en-timing-fault scan-en-summary-fault scan-en-eco \
        scan-en-timing-cts scan-en-timing-cts-fault
scan-en-timing:
	$(SCAN_EN_TIMING)

# scan_clk held low for 1 ns after a scan_en change, in place of three
# orx_clk periods, which is less than the latest SE pin needs. The target
# passes only if the rise before the first shift edge fails at every level.
define scan_en_gap_fault
	mkdir -p $(1)
	if SCAN_EN_GAP=1000 SCAN_EN_CORNERS=SS SCAN_EN_DIR=$(1)/fault $(2) $(SCAN_EN_TIMING) \
	    > $(1)/fault.log; then echo "scan-en-timing passed with scan_clk low for 1 ns"; exit 1; fi
	for level in dpd_branch bayamo_dpd flat; do \
	  grep -q "^FAIL $$level shift SS rise setup" $(1)/fault.log \
	    || { echo "$$level: the short gap did not fail"; exit 1; }; \
	done
	grep '^FAIL .* shift SS rise setup' $(1)/fault.log
endef

scan-en-timing-fault:
	$(call scan_en_gap_fault,$(SCAN_EN_OUT))
	@echo "scan-en-timing-fault: the short gap fails, as it must"

# The sessions of the last scan-en-timing run judged once against the other
# grade's periods, and once with a line of two results made unreadable (an
# extra field, an unknown kind). The target passes only if the summary
# fails on each.
SCAN_EN_SUMMARY_FAULT := $(SCAN_EN_OUT)/summary_fault

scan-en-summary-fault:
	@test -f $(SCAN_EN_OUT)/report.txt || { echo "scan-en-summary-fault: run scan-en-timing first"; exit 1; }
	rm -rf $(SCAN_EN_SUMMARY_FAULT) && mkdir -p $(SCAN_EN_SUMMARY_FAULT)
	cp -r $(SCAN_EN_OUT)/sessions $(SCAN_EN_SUMMARY_FAULT)/sessions
	set -- $$(GRADE=$(OTHER_GRADE) tclsh scripts/grade_periods.tcl); test $$# -eq 3 || exit 1; \
	if python3 scripts/scan_en_summary.py $(SCAN_EN_SUMMARY_FAULT) "dpd_branch bayamo_dpd flat" "SS TT FF" 0 \
	     "$$1 $$2 $$(awk "BEGIN { printf \"%.2f\", 3 * $$2 }")" > $(SCAN_EN_SUMMARY_FAULT)/grade.log; then \
	  echo "scan_en_summary passed the periods of another grade"; exit 1; fi
	test "$$(grep -c '^FAIL .* not the grade' $(SCAN_EN_SUMMARY_FAULT)/grade.log)" -eq 18 \
	  || { echo "scan_en_summary failed, but not on the periods of all 18 sessions"; exit 1; }
	grep -m 2 '^FAIL' $(SCAN_EN_SUMMARY_FAULT)/grade.log
	sed -i '1s/^check\t/check\tx\t/' $(SCAN_EN_SUMMARY_FAULT)/sessions/flat_shift_TT/result.tsv
	sed -i '2s/^/x/' $(SCAN_EN_SUMMARY_FAULT)/sessions/dpd_branch_capture_FF/result.tsv
	if python3 scripts/scan_en_summary.py $(SCAN_EN_SUMMARY_FAULT) "dpd_branch bayamo_dpd flat" "SS TT FF" 0 \
	     "$$(awk '$$1 == "periods" { print $$2, $$3, $$4; exit }' $(SCAN_EN_OUT)/sessions/dpd_branch_shift_SS/result.tsv)" \
	     > $(SCAN_EN_SUMMARY_FAULT)/lines.log; then \
	  echo "scan_en_summary passed an unreadable line"; exit 1; fi
	test "$$(grep -c '^FAIL .* unreadable' $(SCAN_EN_SUMMARY_FAULT)/lines.log)" -eq 2 \
	  || { echo "scan_en_summary failed, but not on the two unreadable lines"; exit 1; }
	grep '^FAIL' $(SCAN_EN_SUMMARY_FAULT)/lines.log
	@echo "scan-en-summary-fault: the other grade's periods and the unreadable line fail, as they must"

# The same check on the clock-tree databases, before detailed routing:
# the stage's netlist and SPEF where it wrote them, else a netlist written
# from cts.odb and the layout tool's placement estimates
scan-en-timing-cts:
	SCAN_EN_STAGE=cts PNR_RUN='$(PNR_RUN)' $(SCAN_EN_TIMING)

scan-en-timing-cts-fault:
	$(call scan_en_gap_fault,$(SCAN_EN_CTS),SCAN_EN_STAGE=cts PNR_RUN='$(PNR_RUN)')
	@echo "scan-en-timing-cts-fault: the short gap fails, as it must"

# The proposed ECO of the top's scan_en tree, edited into the flat netlist
# with estimated loads on its new nets. An estimate for the ECO, not a
# check of the layout.
scan-en-eco:
	SCAN_EN_ECO=6 SCAN_EN_LEVELS=flat SCAN_EN_DIR=$(SCAN_EN_OUT)/eco $(SCAN_EN_TIMING)

# ===========================================================================
# Capture pulse position
# ===========================================================================

# The window opened and closed one cycle early, so that each capture still
# gives two pulses, one period too soon. The pulse position check of the
# controller testbench must find it, and the target passes only if it does.
OCC_PULSE_FAULT := $(B)/occ_pulse_fault

.PHONY: occ-pulse-fault
occ-pulse-fault:
	mkdir -p $(OCC_PULSE_FAULT)
	sed "s/count == 4'd7/count == 4'd6/; s/count == 4'd9/count == 4'd8/" rtl/top/occ.sv > $(OCC_PULSE_FAULT)/occ.sv
	! cmp -s rtl/top/occ.sv $(OCC_PULSE_FAULT)/occ.sv
	verilator --binary --build-jobs 1 --timing -Wno-fatal -Wno-lint -Wno-style -Mdir $(OCC_PULSE_FAULT)/obj \
	  --top-module occ_tb -o occ_tb rtl/common/sync_2ff.sv rtl/common/clock_gate.sv \
	  rtl/common/clock_mux.sv $(OCC_PULSE_FAULT)/occ.sv rtl/top/hclk_root.sv tb/unit/occ_tb.sv \
	  > $(OCC_PULSE_FAULT)/build.log 2>&1
	$(OCC_PULSE_FAULT)/obj/occ_tb > $(OCC_PULSE_FAULT)/occ_tb.log 2>&1 || true
	grep -q '^FAIL capture pulses 11 to 13 periods' $(OCC_PULSE_FAULT)/occ_tb.log \
	  || { echo "the pulse position check passed an early window"; exit 1; }
	grep -m 3 '^FAIL' $(OCC_PULSE_FAULT)/occ_tb.log
	@echo "occ-pulse-fault: the early window fails, as it must"

# ===========================================================================
# Bench checks of release 1.2
# ===========================================================================

# The main bench built on a copy of the RTL with one patch of tb/mutants,
# or on the RTL itself for the patch name none
BENCH_FAULT := $(B)/bench_fault
BENCH_MODELS := $(wildcard models/*.sv)

define bench_on_copy
	rm -rf $(BENCH_FAULT)/$(1) && mkdir -p $(BENCH_FAULT)/$(1)
	cp -r rtl $(BENCH_FAULT)/$(1)/rtl
	$(if $(filter none,$(1)),,patch -s -d $(BENCH_FAULT)/$(1) -p1 < tb/mutants/$(1).patch)
	verilator --binary --build-jobs 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(BENCH_FAULT)/$(1)/obj --top-module bayamo_tb -o bench $(BENCH_MODELS) \
	  $(addprefix $(BENCH_FAULT)/$(1)/,$(RTL_bayamo_dpd)) tb/bayamo_tb.sv > $(BENCH_FAULT)/$(1)/build.log 2>&1
endef

# Run scale must fail on mutants 18 and 20 of the seed-2 draw, the G_OBS
# bit and the rounding of the scaled observation that it was written for
SCALE_MUTANTS := shadow_send_seed2_18 obs_scale_seed2_20

.PHONY: scale-fault
scale-fault:
	@for mutant in $(SCALE_MUTANTS); do \
	  $(MAKE) --no-print-directory scale-fault-$$mutant || exit 1; \
	done
	@echo "scale-fault: run scale fails on both mutants, as it must"

scale-fault-%:
	$(call bench_on_copy,$*)
	$(BENCH_FAULT)/$*/obj/bench +test=scale > $(BENCH_FAULT)/$*/scale.log 2>&1 || true
	grep '^BENCH' $(BENCH_FAULT)/$*/scale.log | tail -1 | grep -q '^BENCH FAIL' \
	  || { echo "run scale passed with $*"; exit 1; }
	grep -m 2 '^BENCH FAIL' $(BENCH_FAULT)/$*/scale.log

# The checks added for the survivors of the third draw, each run on a copy
# of the RTL with the patch of the mutant it was written for. Each run must
# fail on its new check, and the target fails unless all six do.
ADDED_MUTANTS := ahb_regs_seed3_4 obs_capture_seed3_7 env_unit_seed3_12 align_unit_seed3_93 \
                 thermal_tracker_seed3_101 adapt_engine_seed3_108

ADDED_RUN_ahb_regs_seed3_4           := ahb
ADDED_FAIL_ahb_regs_seed3_4          := COMMAND end, round .* both answered OKAY
ADDED_RUN_obs_capture_seed3_7        := reset_orx
ADDED_FAIL_obs_capture_seed3_7       := orx_clk reset in a capture: next command ended with STATUS .* expected DONE
ADDED_RUN_env_unit_seed3_12          := scale
ADDED_FAIL_env_unit_seed3_12         := flat alignment: LAG [1-9][0-9]*, expected 0
ADDED_RUN_align_unit_seed3_93        := scale
ADDED_FAIL_align_unit_seed3_93       := flat alignment: LAG [1-9][0-9]*, expected 0
ADDED_RUN_thermal_tracker_seed3_101  := thermal
ADDED_FAIL_thermal_tracker_seed3_101 := thermal state after a short reset .*: [1-9][0-9]* failed checks
ADDED_RUN_adapt_engine_seed3_108     := scale
ADDED_FAIL_adapt_engine_seed3_108    := flat alignment: LAG [1-9][0-9]*, expected 0

.PHONY: added-checks-fault
added-checks-fault:
	@failed=; for mutant in $(ADDED_MUTANTS); do \
	  $(MAKE) --no-print-directory added-checks-fault-$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "added-checks-fault: the new checks passed with$$failed"; exit 1; fi
	@echo "added-checks-fault: every new check fails on its mutant, as it must"

added-checks-fault-%:
	$(call bench_on_copy,$*)
	$(BENCH_FAULT)/$*/obj/bench +test=$(ADDED_RUN_$*) > $(BENCH_FAULT)/$*/$(ADDED_RUN_$*).log 2>&1 || true
	grep '^BENCH' $(BENCH_FAULT)/$*/$(ADDED_RUN_$*).log | tail -1 | grep -q '^BENCH FAIL' \
	  || { echo "run $(ADDED_RUN_$*) passed with $*"; exit 1; }
	grep -q -E '$(ADDED_FAIL_$*)' $(BENCH_FAULT)/$*/$(ADDED_RUN_$*).log \
	  || { echo "run $(ADDED_RUN_$*) failed with $*, but not on its new check"; exit 1; }
	grep -m 2 -E '$(ADDED_FAIL_$*)' $(BENCH_FAULT)/$*/$(ADDED_RUN_$*).log

# The time-out bounds tightened by one cycle: irq by one hclk period, BUSY
# by one orx_clk and one hclk period. The timeout run must fail on both.
.PHONY: timeout-bound-fault
timeout-bound-fault:
	$(call bench_on_copy,none)
	$(BENCH_FAULT)/none/obj/bench +test=timeout +flag_hclk=2 +busy_orx=1026 +busy_hclk=5 \
	  > $(BENCH_FAULT)/none/timeout.log 2>&1 || true
	grep -q 'irq rose at .* later than 1024 orx_clk and 2 hclk' $(BENCH_FAULT)/none/timeout.log \
	  || { echo "the irq bound passed when tightened"; exit 1; }
	grep -q 'BUSY still read at .* later than 1026 orx_clk and 5 hclk' $(BENCH_FAULT)/none/timeout.log \
	  || { echo "the BUSY bound passed when tightened"; exit 1; }
	grep -m 4 'BENCH FAIL' $(BENCH_FAULT)/none/timeout.log
	@echo "timeout-bound-fault: both tightened bounds fail, as they must"

# ===========================================================================
# Bench checks of release 1.3.1
# ===========================================================================

# Run reset_tx on RTL variants that break the tx_clk readiness rule, each
# made in a scratch copy from a patch of tb/variants: samples passed from
# the counter's zero cycle, one sample passed in the last reset cycle,
# readiness six cycles late, the second sample after a reset dropped
RESET_VARIANTS := pass_at_release pass_in_reset late_ready drop_second
VARIANT_DIR    := $(B)/reset_variants

$(VARIANT_DIR)/%/obj/bench: tb/bayamo_tb.sv $(wildcard tb/variants/*.patch) $(RTL_bayamo_dpd) $(BENCH_MODELS)
	@echo "reset variant $*: building"
	@rm -rf $(VARIANT_DIR)/$* && mkdir -p $(VARIANT_DIR)/$*
	@cp -r rtl $(VARIANT_DIR)/$*/rtl
	@$(if $(filter release,$*),,patch -s -d $(VARIANT_DIR)/$* -p1 < tb/variants/$*.patch)
	@verilator --binary --build-jobs 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(VARIANT_DIR)/$*/obj --top-module bayamo_tb -o bench $(BENCH_MODELS) \
	  $(addprefix $(VARIANT_DIR)/$*/,$(RTL_bayamo_dpd)) tb/bayamo_tb.sv > $(VARIANT_DIR)/$*/build.log 2>&1

# The release RTL passes at both grades' bench periods, and every variant
# fails at both
.PHONY: reset-tx-variants
reset-tx-variants: $(foreach v,release $(RESET_VARIANTS),$(VARIANT_DIR)/$(v)/obj/bench)
	@bash scripts/reset_tx_runs.sh $(VARIANT_DIR) "904.22 808" release $(RESET_VARIANTS) \
	  | tee $(VARIANT_DIR)/variants.txt

# reset_tx at every bench period from 800 to 912 ps in steps of 8 ps: the
# release RTL passes at each, and both early variants fail at each
RESET_SWEEP_PS := $(shell seq 800 8 912)

.PHONY: reset-tx-sweep
reset-tx-sweep: $(foreach v,release pass_at_release pass_in_reset,$(VARIANT_DIR)/$(v)/obj/bench)
	@bash scripts/reset_tx_runs.sh $(VARIANT_DIR) "$(RESET_SWEEP_PS)" release pass_at_release pass_in_reset \
	  | tee $(VARIANT_DIR)/sweep.txt

# Run occ on mutant 99 of the grade's first draw, whose window access
# finishes on the acknowledge of the access before it. The second window
# write of the run must fail at both grades' bench periods.
WINDOW_RETURN_MUTANT  := ahb_regs_1229_99
WINDOW_RETURN_PERIODS := 0.90422 0.808

.PHONY: window-return-fault
window-return-fault:
	$(call bench_on_copy,$(WINDOW_RETURN_MUTANT))
	for period in $(WINDOW_RETURN_PERIODS); do \
	  log=$(BENCH_FAULT)/$(WINDOW_RETURN_MUTANT)/occ_$$period.log; \
	  $(BENCH_FAULT)/$(WINDOW_RETURN_MUTANT)/obj/bench +test=occ +period_ns=$$period > $$log 2>&1; \
	  grep -q '^BENCH FAIL .*second window write on scan_clk finished' $$log \
	    || { echo "run occ passed the second window write with mutant 99 at $$period ns"; exit 1; }; \
	  grep -m 1 '^BENCH FAIL' $$log; \
	done
	@echo "window-return-fault: run occ fails on mutant 99 at both periods, as it must"

# ===========================================================================
# Sign-off of every level
# ===========================================================================

# The IR drop of the branch and of the top that feeds it, added by rail
# from the two levels' sign-off reports
IR_REPORTS = $(foreach level,$(BRANCH_LEVEL) $(TOP_LEVEL),$(B)/signoff/$(level)/report.json)
IR_FAULT  := $(B)/ir_fault$(grade_suffix)

.PHONY: ir-drop-sum ir-drop-sum-fault
ir-drop-sum:
	python3 scripts/ir_drop_sum.py --branch $(word 1,$(IR_REPORTS)) --top $(word 2,$(IR_REPORTS))

# The branch's report with every rail's drop 2.5 points higher. The target
# passes only if the sum fails on each rail.
ir-drop-sum-fault:
	mkdir -p $(IR_FAULT)
	python3 scripts/ir_drop_sum.py --make-fault $(word 1,$(IR_REPORTS)) $(IR_FAULT)/report.json
	if python3 scripts/ir_drop_sum.py --branch $(IR_FAULT)/report.json --top $(word 2,$(IR_REPORTS)) \
	     > $(IR_FAULT)/check.log; then echo "ir_drop_sum passed drops 2.5 points higher"; exit 1; fi
	for rail in VDD VSS; do \
	  grep -q "^FAIL $$rail: .* over" $(IR_FAULT)/check.log || { echo "$$rail: the high drop did not fail"; exit 1; }; \
	done
	grep '^FAIL' $(IR_FAULT)/check.log
	@echo "ir-drop-sum-fault: the high drops fail, as they must"

# One grade's levels from the RTL to GDS with their measurements, then the
# sign-off command on the branch and the top, one at a time, and the own
# checks at the grade. Only SIGNOFF PASS at both levels lets it pass.
grade_layouts   = $(B)/dpd_branch$(1)/final.gds $(B)/dpd_branch$(1)/dpd_branch.lef $(B)/bayamo_dpd$(1)/final.gds \
                  $(call measures,dpd_branch$(1)) $(call measures,bayamo_dpd$(1))
SIGNOFF_GRADES := $(sort $(foreach level,$(GRADE_LEVELS),$(call grade_of,$(level))))

.PHONY: signoff signoff-grade
signoff-grade: $(call grade_layouts,$(grade_suffix))
	status=0; \
	python3 scripts/feed_points.py --def $(TOP_RESULTS)/final.def --check signoff/$(TOP_LEVEL).toml || status=1; \
	for level in $(BRANCH_LEVEL) $(TOP_LEVEL); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) | tee $(B)/signoff_$$level.log; \
	  tail -1 $(B)/signoff_$$level.log | grep -q '^SIGNOFF PASS' || { echo "$$level is not signed off"; status=1; }; \
	done; \
	$(MAKE) GRADE=$(GRADE) ir-drop-sum || status=1; \
	$(MAKE) GRADE=$(GRADE) flush-branch flush-top flat-timing occ-gate occ-sweep || status=1; \
	$(MAKE) GRADE=$(GRADE) scan-en-timing || status=1; \
	$(MAKE) GRADE=$(GRADE) scan-en-timing-cts spare-distance-branch$(subst _,-,$(grade_suffix)) \
	  spare-distance-top$(subst _,-,$(grade_suffix)) || status=1; \
	$(MAKE) GRADE=$(GRADE) $(BRANCH_RESULTS)/clock_trial/clocks.rpt $(TOP_RESULTS)/clock_trial/clocks.rpt || status=1; \
	if grep -l FAIL $(BRANCH_RESULTS)/clock_trial/clocks.rpt $(TOP_RESULTS)/clock_trial/clocks.rpt; then \
	  echo "a clock-tree trial above fails"; status=1; fi; \
	$(CHECK_ENV) bash scripts/xprop_reset.sh || status=1; \
	if grep -l FAIL $(call measures,$(BRANCH_LEVEL)) $(call measures,$(TOP_LEVEL)); then \
	  echo "a measurement above fails"; status=1; fi; \
	exit $$status

# ==== Outline B ====
# bayamo_dpd_b takes the base grade's branch as it is, so its sign-off
# runs the top alone and adds its drops to the branch's report of the base
# grade's run, which must stand in build/signoff/dpd_branch. Every own
# check of bayamo_dpd runs on it, with folders of its own (*_b).
B_TOP         := $(B)/bayamo_dpd_b
B_CHECK_ENV   := GRADE=base VTS='$(VTS)' TOP_RESULTS=$(B_TOP) BRANCH_RESULTS=$(B)/dpd_branch
outline_b_layouts = $(B)/bayamo_dpd_b/final.gds $(B)/bayamo_dpd_b/bayamo_dpd.lef $(call measures,bayamo_dpd_b) \
                    $(B)/dpd_branch/final.gds $(B)/dpd_branch/dpd_branch.lef $(call measures,dpd_branch)

.PHONY: signoff-b ir-drop-sum-b flush-top-b flat-timing-b occ-gate-b occ-sweep-b scan-en-timing-b \
        scan-en-timing-cts-b spare-distance-top-b clock-trial-b
ir-drop-sum-b:
	python3 scripts/ir_drop_sum.py --branch $(B)/signoff/dpd_branch/report.json --top $(B)/signoff/bayamo_dpd_b/report.json

flush-top-b: $(B_TOP)/final.odb $(B_TOP)/spares.txt $(B)/dpd_branch/final.odb $(B)/dpd_branch/spares.txt
	FLUSH_DIR=$(B)/flush/bayamo_dpd_b BRANCH_NETLIST=$(B)/dpd_branch/final.v BRANCH_SPARES=$(B)/dpd_branch/spares.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(B_CHECK_ENV) bash scripts/scan_flush.sh \
	  bayamo_dpd $(B_TOP)/final.v $(B_TOP)/scan_chains.txt $(B_TOP)/spares.txt

flat-timing-b:
	FLAT_DIR=$(B)/flat_b TOP_NAME=bayamo_dpd_b PLATFORM_DIR=$(PLATFORM_DIR) $(B_CHECK_ENV) FLAT_JOBS=$(FLAT_JOBS) \
	  FLAT_THREADS=1 PERIOD_SCALE=1.0 bash scripts/flat_timing.sh

occ-gate-b:
	OCC_DIR=$(B)/occ_gate_b OCC_TOP=$(B_TOP) OCC_BRANCH=$(B)/dpd_branch PLATFORM_DIR=$(PLATFORM_DIR) $(B_CHECK_ENV) \
	  PNR_RUN='$(PNR_RUN)' bash scripts/occ_gate.sh pulses

occ-sweep-b:
	OCC_DIR=$(B)/occ_gate_b OCC_TOP=$(B_TOP) OCC_BRANCH=$(B)/dpd_branch PLATFORM_DIR=$(PLATFORM_DIR) $(B_CHECK_ENV) \
	  PNR_RUN='$(PNR_RUN)' bash scripts/occ_gate.sh sweep $(OCC_SWEEP_ARGS)

scan-en-timing-b:
	SCAN_EN_DIR=$(B)/scan_en_b PLATFORM_DIR=$(PLATFORM_DIR) $(B_CHECK_ENV) SCAN_EN_JOBS=$(SCAN_EN_JOBS) \
	  bash scripts/scan_en_timing.sh

scan-en-timing-cts-b:
	SCAN_EN_STAGE=cts SCAN_EN_DIR=$(B)/scan_en_cts_b PNR_RUN='$(PNR_RUN)' PLATFORM_DIR=$(PLATFORM_DIR) $(B_CHECK_ENV) \
	  SCAN_EN_JOBS=$(SCAN_EN_JOBS) bash scripts/scan_en_timing.sh

# The strip east of the branches, 1.89 um between their east edge and the
# die's, holds no cluster, as in outline A
SPARE_ALLOW_bayamo_dpd_b = --allow "151.038,0,152.928,104.0:strip east of the branches" \
                           --chains $(B_TOP)/scan_chains.txt

spare-distance-top-b: $(B_TOP)/final.odb $(B_TOP)/spares.txt
	$(call spare_distance,bayamo_dpd_b,$(B_TOP)/spares.txt) > $(B_TOP)/spare_distance.rpt; \
	  status=$$?; $(call spare_verdict,$(B_TOP)/spare_distance.rpt); exit $$status

# Review finding B1's figures at both outlines' final layouts: the routed
# length of the nets into the branches' table write ports, and the worst
# setup paths at SS into each branch copy's inputs by clock
.PHONY: branch-inputs
branch-inputs: $(B_TOP)/final.odb $(B)/bayamo_dpd/final.odb $(B_TOP)/bayamo_dpd.lef $(B)/bayamo_dpd/bayamo_dpd.lef
	for level in bayamo_dpd bayamo_dpd_b; do \
	  python3 scripts/net_length.py --def $(B)/$$level/final.def --pins 'u_branch_*:tw_*' > $(B)/$$level/write_port_nets.rpt \
	    || { cat $(B)/$$level/write_port_nets.rpt; exit 1; }; \
	  STAGE=final CORNERS=SS BLOCK=bayamo_dpd RESULTS=$(B)/$$level PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' GRADE=base \
	    SDC_FILE=$(SDC_bayamo_dpd) BRANCH_DIR=$(B)/dpd_branch OUTLINE=$$( [ $$level = bayamo_dpd_b ] && echo B || echo A ) \
	    $(PNR_RUN) scripts/branch_inputs.tcl > $(B)/$$level/branch_inputs.log 2>&1 || { tail -3 $(B)/$$level/branch_inputs.log; exit 1; }; \
	  echo "$$level: $$(head -1 $(B)/$$level/write_port_nets.rpt)"; \
	  sort -k3 -n $(B)/$$level/final_branch_inputs.rpt | grep -v '^#' | awk '!seen[$$1 $$2]++' | grep -v '^copy'; \
	done

clock-trial-b: $(B_TOP)/clock_trial/clocks.rpt
	@if grep FAIL $(B_TOP)/clock_trial/clocks.rpt; then echo "outline B's clock-tree trial fails"; exit 1; fi

# Outline B's layout and measurements, then the sign-off command on its
# top and every own check. Only SIGNOFF PASS lets it pass.
signoff-b: $(outline_b_layouts)
	status=0; \
	python3 scripts/feed_points.py --def $(B_TOP)/final.def --check signoff/bayamo_dpd_b.toml || status=1; \
	signoff run signoff/bayamo_dpd_b.toml $(SIGNOFF_ARGS) | tee $(B)/signoff_bayamo_dpd_b.log; \
	tail -1 $(B)/signoff_bayamo_dpd_b.log | grep -q '^SIGNOFF PASS' || { echo "bayamo_dpd_b is not signed off"; status=1; }; \
	$(MAKE) ir-drop-sum-b || status=1; \
	$(MAKE) check-top-b || status=1; \
	$(MAKE) flush-top-b flat-timing-b occ-gate-b occ-sweep-b || status=1; \
	$(MAKE) scan-en-timing-b || status=1; \
	$(MAKE) scan-en-timing-cts-b spare-distance-top-b clock-trial-b || status=1; \
	if grep -l FAIL $(call measures,bayamo_dpd_b); then echo "a measurement above fails"; status=1; fi; \
	exit $$status

# The base grade, then every other grade of the speed grades above, then
# outline B. Every layout is built before the first sign-off.
signoff: $(call grade_layouts,) $(foreach grade,$(SIGNOFF_GRADES),$(call grade_layouts,_$(grade))) \
         $(outline_b_layouts) constraints-base-check
	status=0; \
	for grade in base $(SIGNOFF_GRADES); do \
	  $(MAKE) GRADE=$$grade signoff-grade || { echo "grade $$grade is not signed off"; status=1; }; \
	done; \
	$(MAKE) GRADE= signoff-b || { echo "outline B is not signed off"; status=1; }; \
	exit $$status
include eco/trial.mk

# ===========================================================================
# Metal-only change of the top
# ===========================================================================

# A changed RTL tree (ECO_RTL, which holds design.json and rtl/) is laid
# onto the spares of a routed top (ECO_BASE) in ECO_OUT. No cell is added,
# removed or moved: synthesis maps the new RTL onto the spare masters, the
# patch takes the changed cones, the proof checks it against the new
# netlist, each cell takes the nearest free spare of its kind within
# SPARE_REACH, and only the touched nets are routed, with every other net
# held. The touched paths are then timed in every mode at SS and FF.
#
# GRADE names the speed grade of the base (base or 1229). It reaches every
# session of the stage, so that the touched paths are timed at that grade's
# periods, and the base and branch default to the grade's own levels. A
# grade whose layout holds SLVT cells needs VTS='LVT RVT SLVT'.
ECO_GRADE     := $(or $(GRADE),base)
eco_level      = $(1)$(if $(filter 1229,$(ECO_GRADE)),_1229)
ECO_RTL       ?=
ECO_BASE      ?= $(B)/$(call eco_level,bayamo_dpd)
ECO_OUT       ?=
ECO_BRANCH    ?= $(B)/$(call eco_level,dpd_branch)
SPARE_REACH   ?= 40
INSERTION_CAP := 350

# A standing net is routed again on the layers that it used (old), or on
# the spare settings' M2 and M3 alone (low), as release 1.2's stage did
NET_LAYERS    ?= old

# The kinds come from the top's spare settings, and synthesis may also use
# the flops of the layout's existing registers. Only DFFHQNx1 has a spare
# kind (DFF, a scan flop whose SE is held low in function).
METAL_KINDS := $(shell awk '/spare_kinds/ {on = 1; next} on && /^}/ {on = 0} \
  on && NF == 3 {printf "%s%s=%s", sep, $$1, $$2; sep = ","} \
  /spare_tie_lo/ {lo = $$3} /spare_tie_hi/ {hi = $$3} END {printf ",TIELO=%s,TIEHI=%s", lo, hi}' \
  flow/bayamo_dpd/spares.tcl)
METAL_REGISTER := DFFHQNx1_ASAP7_75t_R
METAL_CELLS    := $(subst $(space),$(comma),$(filter-out SDF%,$(foreach kind,$(subst $(comma),$(space),$(METAL_KINDS)),\
                  $(lastword $(subst =,$(space),$(kind)))))),$(METAL_REGISTER),DFFASRHQNx1_ASAP7_75t_R

METAL_PROOF = $(ECO_OUT)/proof
METAL_MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,\
                   --macro-lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) --macro-lib $(ECO_BRANCH)/dpd_branch_SS.lib
METAL_LIBS       = $(PATCH_LIBS:%=--lib %) $(METAL_MACRO_LIBS)

.PHONY: metal-eco metal-eco-fault
metal-eco:
	@test -n "$(ECO_RTL)" && test -n "$(ECO_OUT)" || { echo "metal-eco: give ECO_RTL and ECO_OUT"; exit 1; }
	@for file in final.odb final.def final.v spares.txt scan_chains.txt; do \
	  test -f $(ECO_BASE)/$$file || { echo "metal-eco: no $(ECO_BASE)/$$file"; exit 1; }; done
	rm -rf $(ECO_OUT)/synth $(ECO_OUT)/map $(METAL_PROOF) $(ECO_OUT)/final.* $(ECO_OUT)/timing_* $(ECO_OUT)/metal_*
	mkdir -p $(ECO_OUT)/synth $(METAL_PROOF)/in
	python3 -c 'import json, os, sys; tree = sys.argv[1]; \
	  [print(os.path.join(tree, "rtl/asap7/" + os.path.basename(f) if f.startswith("rtl/common/") \
	    and os.path.exists(os.path.join(tree, "rtl/asap7", os.path.basename(f))) else f)) \
	   for f in json.load(open(os.path.join(tree, "design.json")))["files"]]' $(ECO_RTL) > $(ECO_OUT)/synth/rtl.f
	GRADE=$(ECO_GRADE) $(SYNTH_METAL_RUN) top=bayamo_dpd out=$(ECO_OUT)/synth files=$(ECO_OUT)/synth/rtl.f sdc=$(SDC_bayamo_dpd) \
	  sdc_dir=$(SIGNOFF_DIR) platform=$(PLATFORM_DIR) vts=$(subst $(space),$(comma),$(VTS)) blackbox=dpd_branch \
	  cells=$(METAL_CELLS) > $(ECO_OUT)/synth/synth.log 2>&1 || { tail -5 $(ECO_OUT)/synth/synth.log; exit 1; }
	$(call equiv_metal_job,$(METAL_PROOF),$(ECO_BRANCH)/dpd_branch_SS.lib)
	: > $(ECO_OUT)/force.txt; \
	for round in 1 2 3 4 5; do \
	  python3 scripts/metal_eco_map.py --layout $(ECO_BASE)/final.v --new $(ECO_OUT)/synth/synth.v $(METAL_LIBS) \
	    --kinds $(METAL_KINDS) --register $(METAL_REGISTER) --spares $(ECO_BASE)/spares.txt \
	    --drop-ports scan_out --drop-block-pins dpd_branch/scan_in --force $(ECO_OUT)/force.txt \
	    --work $(ECO_OUT)/map --golden $(METAL_PROOF)/in/golden.v --candidate $(METAL_PROOF)/in/candidate.v \
	    > $(ECO_OUT)/map.log || { tail -3 $(ECO_OUT)/map.log; exit 1; }; \
	  ( $(call equiv_run,$(METAL_PROOF)) ) > $(ECO_OUT)/proof_$$round.log 2>&1; status=$$?; \
	  echo "metal-eco round $$round: $$(wc -l < $(ECO_OUT)/force.txt) endpoints forced, proof exit $$status"; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 1 ] || [ $$round -eq 5 ]; then echo "metal-eco: the patch is not proved"; exit 1; fi; \
	  $(EQUIV_DIFFERENCES) $(METAL_PROOF)/report.json >> $(ECO_OUT)/force.txt || exit 1; \
	  sort -u -o $(ECO_OUT)/force.txt $(ECO_OUT)/force.txt; \
	done
	grep '^metal_eco_map' $(ECO_OUT)/map.log
	cp $(ECO_OUT)/map/patch.txt $(ECO_OUT)/patch.txt
	cp $(ECO_BASE)/final.odb $(ECO_OUT)/base.odb
	PNR_RUN='$(PNR_RUN)' BLOCK=bayamo_dpd PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' BRANCH_DIR=$(ECO_BRANCH) \
	  GRADE=$(ECO_GRADE) BASE=$(ECO_BASE) OUT=$(ECO_OUT) SPARE_REACH=$(SPARE_REACH) INSERTION_CAP=$(INSERTION_CAP) \
	  METAL_HOOKS=$(METAL_HOOKS) TECH_LEF=$(firstword $(CELL_LEFS)) NET_LAYERS=$(NET_LAYERS) \
	  bash scripts/metal_eco.sh

# Six faults on a change that metal-eco has laid out in ECO_OUT: the
# libraries without LVT, under which the map must refuse the layout's LVT
# cells; a distance bar of 1 um, under which the layout session must stop
# for want of a spare near a cell; every routed net's range cut to M2,
# which the layer check must find exceeded; an insertion cap of 50 ps,
# which the verdict must fail; the other speed grade's periods, which the
# verdict must find in no timing session; and the patch's first XOR2 or
# XNOR2 turned into the other in the proof's candidate, which the proof
# must find (exit 1). The target passes only if all six fail.
METAL_FAULT       = $(ECO_OUT)/fault
METAL_OTHER_GRADE = $(if $(filter 1229,$(ECO_GRADE)),base,1229)

metal-eco-fault:
	@test -f $(ECO_OUT)/patch.txt || { echo "metal-eco-fault: no patch in $(ECO_OUT), run metal-eco first"; exit 1; }
	rm -rf $(METAL_FAULT) && mkdir -p $(METAL_FAULT)/reach
	if python3 scripts/metal_eco_map.py --layout $(ECO_BASE)/final.v --new $(ECO_OUT)/synth/synth.v \
	     $(foreach lib,$(PATCH_LIBS),$(if $(findstring _LVT_SS_,$(lib)),,--lib $(lib))) $(METAL_MACRO_LIBS) --kinds $(METAL_KINDS) --register $(METAL_REGISTER) \
	     --spares $(ECO_BASE)/spares.txt --work $(METAL_FAULT)/map --golden $(METAL_FAULT)/golden.v \
	     --candidate $(METAL_FAULT)/candidate.v > $(METAL_FAULT)/map.log 2>&1; then \
	  echo "the map took the layout without the LVT libraries"; exit 1; fi
	grep -m 1 'metal_eco_map: .* masters of .* have no Liberty view' $(METAL_FAULT)/map.log
	cp $(ECO_OUT)/base.odb $(METAL_FAULT)/reach/base.odb
	if BLOCK=bayamo_dpd RESULTS=$(METAL_FAULT)/reach PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' GRADE=$(ECO_GRADE) \
	     BRANCH_DIR=$(ECO_BRANCH) SDC_FILE=$(SDC_bayamo_dpd) PATCH_FILE=$(ECO_OUT)/patch.txt SPARES_IN=$(ECO_BASE)/spares.txt \
	     CHAINS_IN=$(ECO_BASE)/scan_chains.txt SPARE_REACH=1 \
	     $(PNR_RUN) flow/common/metal_eco.tcl > $(METAL_FAULT)/reach/metal_eco.log 2>&1; then \
	  echo "the layout session found spares within 1 um"; exit 1; fi
	grep -m 1 'metal_eco: no free .* spare within 1.0 um' $(METAL_FAULT)/reach/metal_eco.log
	awk '!/^#/ {print $$1, $$2, "M2"}' $(ECO_OUT)/metal_ranges.txt > $(METAL_FAULT)/ranges.txt
	if python3 scripts/metal_eco_layers.py --lef $(firstword $(CELL_LEFS)) check --base $(ECO_BASE)/final.def \
	     --def $(ECO_OUT)/final.def --nets $(ECO_OUT)/metal_nets.txt --ranges $(METAL_FAULT)/ranges.txt \
	     --report $(METAL_FAULT)/layers.rpt > /dev/null; then echo "the layer check passed every net on M2"; exit 1; fi
	grep -m 2 '^FAIL .* above its range M2-M2' $(METAL_FAULT)/layers.rpt
	if python3 scripts/metal_eco_report.py --folder $(ECO_OUT) --cap 50 --reach $(SPARE_REACH) --grade $(ECO_GRADE) \
	     --report $(METAL_FAULT)/cap.rpt > $(METAL_FAULT)/cap.log; then echo "the verdict passed a spare flop over 50 ps"; exit 1; fi
	grep -m 2 '^FAIL .* over the cap' $(METAL_FAULT)/cap.log
	if python3 scripts/metal_eco_report.py --folder $(ECO_OUT) --cap $(INSERTION_CAP) --reach $(SPARE_REACH) \
	     --grade $(METAL_OTHER_GRADE) --report $(METAL_FAULT)/grade.rpt > $(METAL_FAULT)/grade.log; then \
	  echo "the verdict took grade $(METAL_OTHER_GRADE)'s periods"; exit 1; fi
	grep -m 2 '^FAIL .* not the .* of grade $(METAL_OTHER_GRADE)' $(METAL_FAULT)/grade.log
	cp -r $(METAL_PROOF) $(METAL_FAULT)/proof
	rm -f $(METAL_FAULT)/proof/report.json
	@grep -m 1 -E '^ *XN?OR2x1_ASAP7_75t_R metal_' $(METAL_FAULT)/proof/in/candidate.v | sed 's/^/metal-eco-fault: fault planted in /'
	sed -i -E '0,/^ *XN?OR2x1_ASAP7_75t_R metal_/{s/^ *XOR2x1_ASAP7_75t_R metal_/  XNOR2x1_ASAP7_75t_R metal_/;t;s/^ *XNOR2x1_ASAP7_75t_R metal_/  XOR2x1_ASAP7_75t_R metal_/}' \
	  $(METAL_FAULT)/proof/in/candidate.v
	! cmp -s $(METAL_PROOF)/in/candidate.v $(METAL_FAULT)/proof/in/candidate.v
	( $(call equiv_run,$(METAL_FAULT)/proof) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "the proof gave exit $$status on the changed XOR"; exit 1; fi
	@echo "metal-eco-fault: the libraries without LVT, the far spares, the ranges cut to M2, the late spare flop," \
	  "the other grade's periods and the turned XOR fail, as they must"
