# ---------------------------------------------------------------------------
# equiv.mk : eqcheck of netlists and of mutants against the RTL
# ---------------------------------------------------------------------------

# Included at the end of the Makefile, whose B, VTS, PLATFORM_DIR, RTL_*
# and pnr_env it uses. A level's check runs in $(B)/equiv/<level>, with
# every input in its folder in/.

EQUIV_BUDGET  ?= 300
EQUIV_MACROS  := fakeregfile_128x64 fakeram_256x64 fakeram7_128x64
EQUIV_LIBS     = $(foreach vt,$(VTS),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                 $(foreach macro,$(EQUIV_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Scan outputs differ from the RTL once the chains are stitched, so they
# come off the reference and off the copy of the netlist
EQUIV_DROPS_dpd_branch := scan_out
EQUIV_CLOCKS_dpd_branch := tx_clk orx_clk

# ==== Synthesized netlists ====
# Each level's synthesized netlist against its RTL, before scan: the
# clock gates stand in both, as the RTL's latch and AND and as the kit's
# gating cell, and the top keeps its branches as boxes
EQUIV_SYNTH_LEVELS := dpd_branch bayamo_dpd dpd_branch_1229 bayamo_dpd_1229
EQUIV_CLOCKS_bayamo_dpd := tx_clk orx_clk hclk scan_clk
EQUIV_BOXES_bayamo_dpd  := dpd_branch

quoted_list = [$(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))]

# ===========================================================================
# Stages, reference and job
# ===========================================================================

# equiv_prepare LEVEL FOLDER [synth]
#
# With synth, the synthesized netlist is checked, whose scan outputs are
# still the RTL's, so no port comes off.
#
# The stages come from a second synthesis with the flow's own words, which
# takes seconds and gives the same netlist. Without them the check of
# dpd_branch took 18 minutes, with them 15 s. eqcheck takes nothing in
# them on trust.
define equiv_prepare
	rm -f $(2)/flow/$(1)/synth.stamp
	$(MAKE) --no-print-directory B=$(2)/flow SYNTH_SCRIPT=tools/stages.tcl $(2)/flow/$(1)/synth.v
	@cmp -s $(2)/flow/$(1)/synth.v $(B)/$(1)/synth.v \
	  || echo "equiv: $(B)/$(1)/synth.v differs from the netlist of the stages, which may then not fit"
	rm -rf $(2)/in/stages
	cp -r $(2)/flow/$(1)/stages $(2)/in/stages
	$(SYNTH) ref --top $(call module_of,$(1)) $(foreach macro,$(EQUIV_MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	  $(if $(3),,$(foreach port,$(EQUIV_DROPS_$(1)),--remove-port $(port))) $(foreach box,$(EQUIV_BOXES_$(call module_of,$(1))),--blackbox $(box)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_$(1)) > $(2)/ref.log 2>&1
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(call module_of,$(1))'" \
	  "verilog_design2_top: '$(call module_of,$(1))'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  'mode: replace' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  "clock: $(call quoted_list,$(EQUIV_CLOCKS_$(call module_of,$(1))))" \
	  'control_rule: off' \
	  'constants: {scan_en: 0}' \
	  "hints: ['in/stages']" \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' \
	  'threads: $(THREADS)' \
	  'budget_wall_s: $(EQUIV_BUDGET)' \
	  > $(2)/job.yaml
endef

# ===========================================================================
# Check
# ===========================================================================

# equiv_run FOLDER
#
# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the real folder. Only exit 0 is a pass: 2 (no answer) can hide a
# real difference.
define equiv_run
	( cd "$$(realpath $(1))" && /usr/bin/time -f '%e s, %M kB' -o eqcheck.time \
	    $(EQUIV) --config job.yaml > run.log 2>&1 ); status=$$?; \
	  grep -h 'Verdict' $(1)/run.log || tail -5 $(1)/run.log; \
	  echo "eqcheck: exit $$status after $$(tail -1 $(1)/eqcheck.time 2>/dev/null)"; \
	  exit $$status
endef

# equiv_fault LEVEL FROM TO
#
# The first XOR2x2 of the netlist becomes an XNOR2x2. In dpd_branch that
# gate reaches out_data, so the check must end in exit 1.
define equiv_fault
	rm -rf $(3) && mkdir -p $(3)
	cp -r $(2)/in $(2)/job.yaml $(3)/
	@grep -m1 -E '^ XOR2x2_ASAP7_75t_[LR] ' $(3)/in/$(1).v \
	  | sed 's/^/equiv: fault planted in /'
	sed -i -E '0,/^ XOR2x2_ASAP7_75t_([LR]) /s// XNOR2x2_ASAP7_75t_\1 /' $(3)/in/$(1).v
	! cmp -s $(2)/in/$(1).v $(3)/in/$(1).v
endef

# ===========================================================================
# Patch of the top
# ===========================================================================

# equiv_patch_job FOLDER BRANCH_LIB
#
# The new netlist against the old one with the patch, register by
# register (registers: paired), with every differing point reported. The
# netlists lie in FOLDER/in as golden.v and candidate.v.
define equiv_patch_job
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: 'bayamo_dpd'" \
	  "verilog_design2_top: 'bayamo_dpd'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS) $(realpath $(2)))" \
	  'registers: paired' \
	  "clock: ['tx_clk', 'orx_clk', 'hclk', 'scan_clk']" \
	  'control_rule: off' \
	  'max_reported_differences: 5000' \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' \
	  'threads: $(THREADS)' \
	  'budget_wall_s: $(EQUIV_BUDGET)' \
	  > $(1)/job.yaml
endef

# The points that differ, one a line, from the report of a failed check
EQUIV_DIFFERENCES := python3 tools/equiv_differences.py

# ===========================================================================
# Surviving mutants of the engine
# ===========================================================================

# The engine is compared alone, with every input free, which covers every
# sequence that the top can give it. Its arithmetic and the units that only
# answer the sequencer are boxes, whose outputs are free in both designs
# and whose input pins are compared. sample_fetch stays in, because the
# search relies on its busy flag covering out_valid. With it boxed, a job
# reported a difference whose witness showed none.
MUTANTS          := 3 98
MUTANT_DIR       := $(B)/equiv/mutants
MUTANT_TOP       := adapt_engine
MUTANT_BOXES     := update_unit publish_unit window_port obs_capture obs_scale env_unit
MUTANT_RTL        = $(filter rtl/common/bayamo_pkg.sv rtl/common/sync_2ff.sv rtl/engine/%,$(RTL_bayamo_dpd))
MUTANT_BUDGET    ?= 900
MUTANT_THREADS   ?= 2

# mutant_prepare NAME
#
# eqcheck takes word cells only in the golden, so the mutated engine is
# bit-blasted by Yosys without optimisation. Its x values become 0, while
# those of the golden stay free, so the mutant has to agree with every
# value they may take. One srst edge sets every register that srst
# resets, so the reset is held for one tick, and registers that it leaves
# alone power up alike in both designs (unset_registers: coupled).
define mutant_prepare
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in
	$(if $(filter unchanged,$(1)),cat rtl/engine/align_unit.sv,patch -s -o - rtl/engine/align_unit.sv tb/mutants/align_unit_$(1).patch) \
	  > $(MUTANT_DIR)/$(1)/align_unit.sv
	$(SYNTH) ref --top $(MUTANT_TOP) $(MUTANT_BOXES:%=--blackbox %) --findings $(MUTANT_DIR)/$(1)/golden.findings \
	  -o $(MUTANT_DIR)/$(1)/in/golden.v $(MUTANT_RTL) > $(MUTANT_DIR)/$(1)/ref.log 2>&1
	$(SYNTH) ref --top $(MUTANT_TOP) $(MUTANT_BOXES:%=--blackbox %) --findings $(MUTANT_DIR)/$(1)/mutant.findings \
	  -o $(MUTANT_DIR)/$(1)/mutant_words.v \
	  $(patsubst rtl/engine/align_unit.sv,$(MUTANT_DIR)/$(1)/align_unit.sv,$(MUTANT_RTL)) >> $(MUTANT_DIR)/$(1)/ref.log 2>&1
	yosys -q -l $(MUTANT_DIR)/$(1)/blast.log -p 'read_verilog -sv -icells $(MUTANT_DIR)/$(1)/mutant_words.v; \
	  hierarchy -top $(MUTANT_TOP); techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr $(MUTANT_DIR)/$(1)/in/mutant.v'
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/mutant.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: '$(MUTANT_TOP)'" \
	  "verilog_design2_top: '$(MUTANT_TOP)'" \
	  'mode: reset' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  'fine_cells: both' \
	  "clock: ['clk']" \
	  'reset: {srst: 1}' \
	  'reset_cycles: 1' \
	  'unset_registers: coupled' \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' \
	  'threads: $(MUTANT_THREADS)' \
	  'budget_wall_s: $(MUTANT_BUDGET)' \
	  > $(MUTANT_DIR)/$(1)/job.yaml
endef

# Each mutant is checked in turn, and a later one runs even when an
# earlier one ends without a proof. Only exit 0 proves a mutant.
.PHONY: mutant-proofs mutant-proofs-fault
mutant-proofs:
	@failed=; for mutant in $(MUTANTS); do \
	  $(MAKE) --no-print-directory mutant-proof-$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: no proof for mutant$$failed"; exit 1; fi

mutant-proof-%:
	$(call mutant_prepare,$*)
	$(call equiv_run,$(MUTANT_DIR)/$*)

# The same job on the unchanged align_unit must pass, which shows that the
# checker reads both sides alike.
.PHONY: mutant-proofs-control
mutant-proofs-control:
	$(call mutant_prepare,unchanged)
	$(call equiv_run,$(MUTANT_DIR)/unchanged)

# The same job on a change that the ports show at once (lag leaves reset
# at 1). It must end in exit 1; no answer (exit 2) does not count.
mutant-proofs-fault:
	$(call mutant_prepare,lag_reset)
	( $(call equiv_run,$(MUTANT_DIR)/lag_reset) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on the changed lag reset"; exit 1; fi
	@echo "mutant-proofs-fault: the changed lag reset fails, as it must"

# ===========================================================================
# Mutants proved on their own unit
# ===========================================================================

# Each job compares the unit with one patch of tb/mutants against the unit
# as written, from one tick of its reset on, with the settings of the
# engine jobs above. The patch names the file that it changes. mul_c_step
# has no reset, so en is held low for that tick and every register keeps
# its power-up value, alike in both designs.
UNIT_MUTANTS        := 106 seed2_13 seed2_103 seed2_5 seed3_13 seed3_103
UNIT_MUTANT_DIR     := $(B)/equiv/unit_mutants
ENGINE_RTL           = $(filter rtl/common/bayamo_pkg.sv rtl/common/sync_2ff.sv rtl/engine/%,$(RTL_bayamo_dpd))

UNIT_PATCH_106      := tb/mutants/obs_capture_106.patch
UNIT_TOP_106        := obs_capture
UNIT_RTL_106        := rtl/engine/obs_capture.sv
UNIT_RESET_106      := srst: 1

UNIT_PATCH_seed2_13 := tb/mutants/mul_split_seed2_13.patch
UNIT_TOP_seed2_13   := mul_c_step
UNIT_RTL_seed2_13   := rtl/engine/mul_split.sv tb/mutants/mul_c_step.sv
UNIT_RESET_seed2_13 := en: 0

UNIT_PATCH_seed2_103 := tb/mutants/adapt_engine_seed2_103.patch
UNIT_TOP_seed2_103   := adapt_engine
UNIT_RTL_seed2_103    = $(ENGINE_RTL)
UNIT_BOXES_seed2_103 := $(MUTANT_BOXES)
UNIT_RESET_seed2_103 := srst: 1

# The error registers are read two cycles after a sample, so the job keeps
# the sample's source (sample_fetch with obs_scale) and update_unit as RTL
UNIT_PATCH_seed2_5  := tb/mutants/update_unit_seed2_5.patch
UNIT_TOP_seed2_5    := adapt_engine
UNIT_RTL_seed2_5     = $(ENGINE_RTL)
UNIT_BOXES_seed2_5  := publish_unit window_port obs_capture env_unit
UNIT_RESET_seed2_5  := srst: 1

# Seed 3, mutant 13: the reset value of peak_done inverted. The wrapper
# adds the registers that feed the estimator in the top, stage 4 with the
# top's reset and stage 5 with none, and stretches every reset request to
# the two cycles that reset_sync gives at least.
UNIT_PATCH_seed3_13  := tb/mutants/trap_estimator_seed3_13.patch
UNIT_TOP_seed3_13    := trap_reset_step
UNIT_RTL_seed3_13    := rtl/branch/carry_save_adder.sv rtl/branch/trap_estimator.sv tb/mutants/trap_reset_step.sv
UNIT_RESET_seed3_13  := reset_request: 1

# Seed 3, mutant 103: cr_addr loaded in every cycle. The wrapper shows the
# read address only while cr_en is high, as the capture macros take it.
# The scaling and the envelope are boxes, fed alike in both designs.
UNIT_PATCH_seed3_103 := tb/mutants/sample_fetch_seed3_103.patch
UNIT_TOP_seed3_103   := fetch_read_step
UNIT_RTL_seed3_103   := rtl/engine/obs_scale.sv rtl/engine/env_unit.sv rtl/engine/sample_fetch.sv \
                        tb/mutants/fetch_read_step.sv
UNIT_BOXES_seed3_103 := obs_scale env_unit
UNIT_RESET_seed3_103 := srst: 1

# The same two jobs without the assumption that each wrapper states: a
# reset of one cycle, and the read address shown in every cycle. Both
# must end in exit 1, which shows that the jobs see the mutants.
UNIT_PATCH_seed3_13_short   := $(UNIT_PATCH_seed3_13)
UNIT_TOP_seed3_13_short     := trap_reset_unstretched
UNIT_RTL_seed3_13_short     := $(UNIT_RTL_seed3_13)
UNIT_RESET_seed3_13_short   := $(UNIT_RESET_seed3_13)

UNIT_PATCH_seed3_103_idle   := $(UNIT_PATCH_seed3_103)
UNIT_TOP_seed3_103_idle     := fetch_read_unmasked
UNIT_RTL_seed3_103_idle     := $(UNIT_RTL_seed3_103)
UNIT_BOXES_seed3_103_idle   := $(UNIT_BOXES_seed3_103)
UNIT_RESET_seed3_103_idle   := $(UNIT_RESET_seed3_103)

# The control: the time-out count restarting at 0, one cycle late at the
# ports. Its job must end in exit 1.
UNIT_PATCH_count_late := tb/mutants/obs_capture_count_late.patch
UNIT_TOP_count_late   := obs_capture
UNIT_RTL_count_late   := rtl/engine/obs_capture.sv
UNIT_RESET_count_late := srst: 1

# Branch seed 1, mutant 103: the latch of the sensitivity table's write
# gate read as 1, so the write clock runs in every cycle. The wrapper
# holds one table with both port clocks on clk, and we stays low for the
# reset tick.
UNIT_MUTANTS                += branch_seed1_103
UNIT_PATCH_branch_seed1_103 := tb/mutants/clock_gate_branch_seed1_103.patch
UNIT_TOP_branch_seed1_103   := table_clock_step
UNIT_RTL_branch_seed1_103   := rtl/common/clock_gate.sv rtl/mem/regfile_128x64_wrap.sv \
                               models/fakeregfile_128x64.sv tb/mutants/table_clock_step.sv
UNIT_RESET_branch_seed1_103 := we: 0

# Branch seed 3, mutant 103: first_pipe kept through reset. The reset
# sets window_first, which reaches first_pipe[1] by the third edge after
# the reset and reloads the window sum there in both designs; the sum is
# read only at a window's end, 64 cycles or more later. The job ends in
# exit 1 (a listed miss, testbench notes): its trace starts the two
# designs with unequal product registers, two of which have no partner.
# It is not in UNIT_MUTANTS. Three jobs of that list (seed2_103, seed2_5
# and seed3_13) end undecided, so make unit-mutant-proofs ends non-zero
# (a listed miss, testbench notes).
UNIT_PATCH_branch_seed3_103 := tb/mutants/thermal_tracker_branch_seed3_103.patch
UNIT_TOP_branch_seed3_103   := thermal_tracker
UNIT_RTL_branch_seed3_103   := rtl/common/clock_gate.sv rtl/branch/carry_save_adder.sv rtl/branch/thermal_tracker.sv
UNIT_RESET_branch_seed3_103 := srst: 1

# The same job with a gate that never opens, which loses every write.
# It must end in exit 1, which shows that the job reads the gated clock.
UNIT_PATCH_gate_closed := tb/mutants/clock_gate_closed.patch
UNIT_TOP_gate_closed   := $(UNIT_TOP_branch_seed1_103)
UNIT_RTL_gate_closed   := $(UNIT_RTL_branch_seed1_103)
UNIT_RESET_gate_closed := $(UNIT_RESET_branch_seed1_103)

# unit_mutant_prepare NAME
define unit_mutant_prepare
	rm -rf $(UNIT_MUTANT_DIR)/$(1) && mkdir -p $(UNIT_MUTANT_DIR)/$(1)/in
	target=$$(sed -n 's|^+++ b/||p' $(UNIT_PATCH_$(1))); \
	patch -s -o - $$target $(UNIT_PATCH_$(1)) > $(UNIT_MUTANT_DIR)/$(1)/$$(basename $$target) && \
	$(SYNTH) ref --top $(UNIT_TOP_$(1)) $(UNIT_BOXES_$(1):%=--blackbox %) --findings $(UNIT_MUTANT_DIR)/$(1)/golden.findings \
	  -o $(UNIT_MUTANT_DIR)/$(1)/in/golden.v $(UNIT_RTL_$(1)) > $(UNIT_MUTANT_DIR)/$(1)/ref.log 2>&1 && \
	$(SYNTH) ref --top $(UNIT_TOP_$(1)) $(UNIT_BOXES_$(1):%=--blackbox %) --findings $(UNIT_MUTANT_DIR)/$(1)/mutant.findings \
	  -o $(UNIT_MUTANT_DIR)/$(1)/mutant_words.v \
	  $$(echo $(UNIT_RTL_$(1)) | sed "s|$$target|$(UNIT_MUTANT_DIR)/$(1)/$$(basename $$target)|") >> $(UNIT_MUTANT_DIR)/$(1)/ref.log 2>&1
	yosys -q -l $(UNIT_MUTANT_DIR)/$(1)/blast.log -p 'read_verilog -sv -icells $(UNIT_MUTANT_DIR)/$(1)/mutant_words.v; \
	  hierarchy -top $(UNIT_TOP_$(1)); techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr $(UNIT_MUTANT_DIR)/$(1)/in/mutant.v'
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/mutant.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: '$(UNIT_TOP_$(1))'" \
	  "verilog_design2_top: '$(UNIT_TOP_$(1))'" \
	  'mode: reset' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  'fine_cells: both' \
	  "clock: ['clk']" \
	  'reset: {$(UNIT_RESET_$(1))}' \
	  'reset_cycles: 1' \
	  'unset_registers: coupled' \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' \
	  'threads: $(MUTANT_THREADS)' \
	  'budget_wall_s: $(MUTANT_BUDGET)' \
	  > $(UNIT_MUTANT_DIR)/$(1)/job.yaml
endef

.PHONY: unit-mutant-proofs unit-mutant-proofs-fault
unit-mutant-proofs:
	@failed=; for mutant in $(UNIT_MUTANTS); do \
	  $(MAKE) --no-print-directory unit-mutant-proof-$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-mutant-proofs: no proof for mutant$$failed"; exit 1; fi

unit-mutant-proof-%:
	$(call unit_mutant_prepare,$*)
	$(call equiv_run,$(UNIT_MUTANT_DIR)/$*)

unit-mutant-proofs-fault:
	$(call unit_mutant_prepare,count_late)
	( $(call equiv_run,$(UNIT_MUTANT_DIR)/count_late) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on the late time-out count"; exit 1; fi
	@echo "unit-mutant-proofs-fault: the late time-out count fails, as it must"

.PHONY: unit-mutant-gate-fault
unit-mutant-gate-fault:
	$(call unit_mutant_prepare,gate_closed)
	( $(call equiv_run,$(UNIT_MUTANT_DIR)/gate_closed) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on the closed clock gate"; exit 1; fi
	@echo "unit-mutant-gate-fault: the closed clock gate fails, as it must"

.PHONY: unit-mutant-assumptions-fault
# Each job runs in this recipe, as the gate fault's does: through a make
# of its own the checker's exit 1 came back as make's exit 2.
unit-mutant-assumptions-fault:
	$(call unit_mutant_prepare,seed3_13_short)
	( $(call equiv_run,$(UNIT_MUTANT_DIR)/seed3_13_short) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on seed3_13_short"; exit 1; fi
	$(call unit_mutant_prepare,seed3_103_idle)
	( $(call equiv_run,$(UNIT_MUTANT_DIR)/seed3_103_idle) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on seed3_103_idle"; exit 1; fi
	@echo "unit-mutant-assumptions-fault: both jobs find the mutant without the assumption, as they must"

# ===========================================================================
# Synthesized netlists
# ===========================================================================

.PHONY: equiv-synth $(EQUIV_SYNTH_LEVELS:%=equiv-synth-%)
# The grade's netlists hold SLVT cells too
equiv-synth-%_1229: VTS = LVT RVT SLVT
equiv-synth: $(EQUIV_SYNTH_LEVELS:%=equiv-synth-%)

$(EQUIV_SYNTH_LEVELS:%=equiv-synth-%): equiv-synth-%: $(B)/%/synth.v
	rm -rf $(B)/equiv/synth_$* && mkdir -p $(B)/equiv/synth_$*/in
	cp $(B)/$*/synth.v $(B)/equiv/synth_$*/in/$*.v
	$(call equiv_prepare,$*,$(B)/equiv/synth_$*,synth)
	$(call equiv_run,$(B)/equiv/synth_$*)

# The top's units, each synthesized alone
include tools/equiv_units.mk
