# ---------------------------------------------------------------------------
# metal.mk : gatesyn and eqcheck for a metal-only change
# ---------------------------------------------------------------------------

# Included after equiv.mk, whose libraries and helpers it uses.

# The changed RTL is synthesized by the flow's own script with every cell
# but the spare masters barred (tools/synth_metal.tcl)
SYNTH_METAL_RUN = $(SYNTH) tools/synth_metal.tcl threads=$(THREADS)

# The route session's own hooks (tools/metal_hooks.tcl)
METAL_HOOKS := tools/metal_hooks.tcl

# equiv_metal_job FOLDER BRANCH_LIB
#
# As the patch job, with the old side the layout's own netlist, so scan_en
# is held low. The unused spare flops stand unpaired; nothing reads them.
define equiv_metal_job
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: 'bayamo_dpd'" \
	  "verilog_design2_top: 'bayamo_dpd'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS) $(realpath $(2)))" \
	  'registers: paired' \
	  "clock: ['tx_clk', 'orx_clk', 'hclk', 'scan_clk']" \
	  'control_rule: off' \
	  'constants: {scan_en: 0}' \
	  'max_reported_differences: 5000' \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' \
	  'threads: $(THREADS)' \
	  'budget_wall_s: $(EQUIV_BUDGET)' \
	  > $(1)/job.yaml
endef
