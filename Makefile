# ---------------------------------------------------------------------------
# Makefile : synthesis, floorplan and placement of both levels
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
FLOORPLAN_IN_bayamo_dpd := $(B)/dpd_branch/abstract.stamp

# A mode's file sources the others of its folder
sdc_set = $(sort $(wildcard $(dir $(SDC_$(1)))*.sdc))

COMMON_TCL    := flow/common/setup.tcl flow/common/procs.tcl flow/common/report.tcl
FLOORPLAN_TCL  = flow/common/floorplan.tcl flow/common/pdn.tcl flow/common/scan_swap.tcl \
                 flow/$(1)/config.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl
PLACE_TCL      = flow/common/place.tcl flow/$(1)/config.tcl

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

pnr_env = BLOCK=$(1) RESULTS=$(B)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' \
          SDC_FILE=$(SDC_$(1)) $(PNR_ENV_$(1))

.PHONY: FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# ===========================================================================
# Synthesis
# ===========================================================================

$(B)/%/synth.stamp: FORCE
	$(call stamp,$(RTL_$*) $(CELL_RTL) $(SYNTH_SCRIPT) $(call sdc_set,$*),$(VTS) $(SDC_$*) $(SYNTH_ARGS_$*))

$(B)/%/synth.v: $(B)/%/synth.stamp
	printf '%s\n' $(RTL_$*) > $(@D)/rtl.f
	$(SYNTH_RUN) top=$* out=$(@D) files=$(@D)/rtl.f sdc=$(SDC_$*) sdc_dir=$(SIGNOFF_DIR) \
	  platform=$(PLATFORM_DIR) vts=$(subst $(space),$(comma),$(VTS)) $(SYNTH_ARGS_$*) \
	  > $(@D)/synth.log 2>&1

# ===========================================================================
# Floorplan, placement and views
# ===========================================================================

$(B)/bayamo_dpd/floorplan.stamp: $(B)/dpd_branch/dpd_branch.lef

$(B)/%/floorplan.stamp: $(B)/%/synth.v FORCE
	$(call stamp,$(B)/$*/synth.stamp $(COMMON_TCL) $(call FLOORPLAN_TCL,$*) $(call sdc_set,$*) \
	  $(FLOORPLAN_IN_$*),$(VTS))

$(B)/%/floorplan.odb: $(B)/%/floorplan.stamp
	$(call pnr_env,$*) $(PNR_RUN) flow/common/floorplan.tcl > $(@D)/floorplan.log 2>&1

$(B)/%/place.stamp: $(B)/%/floorplan.odb FORCE
	$(call stamp,$(B)/$*/floorplan.stamp $(COMMON_TCL) $(call PLACE_TCL,$*) $(call sdc_set,$*),$(VTS))

$(B)/%/place.odb: $(B)/%/place.stamp
	$(call pnr_env,$*) $(PNR_RUN) flow/common/place.tcl > $(@D)/place.log 2>&1

# One session a corner, so that each view carries its own corner's delays
$(B)/dpd_branch/abstract.stamp: $(B)/dpd_branch/place.odb FORCE
	$(call stamp,$(B)/dpd_branch/place.stamp $(COMMON_TCL) flow/common/abstract.tcl \
	  $(call sdc_set,dpd_branch),$(VTS))

$(B)/dpd_branch/dpd_branch.lef: $(B)/dpd_branch/abstract.stamp
	CORNER=SS $(call pnr_env,dpd_branch) $(PNR_RUN) flow/common/abstract.tcl > $(@D)/abstract_SS.log 2>&1
	CORNER=FF $(call pnr_env,dpd_branch) $(PNR_RUN) flow/common/abstract.tcl > $(@D)/abstract_FF.log 2>&1

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: synth-branch synth-top floorplan-branch floorplan-top place-branch place-top \
        abstract-branch check-branch check-top ci-place pictures versions

synth-branch:     $(B)/dpd_branch/synth.v
synth-top:        $(B)/bayamo_dpd/synth.v
floorplan-branch: $(B)/dpd_branch/floorplan.odb
floorplan-top:    $(B)/bayamo_dpd/floorplan.odb
place-branch:     $(B)/dpd_branch/place.odb
place-top:        $(B)/bayamo_dpd/place.odb
abstract-branch:  $(B)/dpd_branch/dpd_branch.lef

check-%: $(B)/%/place.odb
	python3 scripts/check_floorplan.py --block $* --results $(B)/$*

check-branch: check-dpd_branch
check-top:    check-bayamo_dpd

# dpd_branch from the RTL through placement, then the floorplan checks
ci-place: check-dpd_branch

# Pictures of the placed levels, drawn by OpenROAD from the DEF
runs/%_place.png: $(B)/%/place.odb
	BLOCK=$* RESULTS=$(B)/$* PLATFORM_DIR=$(PLATFORM_DIR) VTS='$(VTS)' $(PNR_ENV_$*) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(B)/$*/picture.log 2>&1

pictures: runs/dpd_branch_place.png runs/bayamo_dpd_place.png

versions:
	@$(TOOL_VERSIONS)
