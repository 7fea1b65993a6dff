# ---------------------------------------------------------------------------
# equiv.mk : eqcheck of a placed netlist against its RTL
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

quoted_list = [$(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))]

# ===========================================================================
# Stages, reference and job
# ===========================================================================

# equiv_prepare LEVEL FOLDER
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
	$(SYNTH) ref --top $(1) $(foreach macro,$(EQUIV_MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	  $(foreach port,$(EQUIV_DROPS_$(1)),--remove-port $(port)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_$(1)) > $(2)/ref.log 2>&1
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  'mode: replace' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  "clock: $(call quoted_list,$(EQUIV_CLOCKS_$(1)))" \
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
