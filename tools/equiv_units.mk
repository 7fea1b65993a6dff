# ---------------------------------------------------------------------------
# equiv_units.mk : eqcheck of the top's units, each synthesized alone
# ---------------------------------------------------------------------------

# Included by equiv.mk, whose macros and libraries it uses with the
# Makefile's tools

EQUIV_UNIT_DIR     := $(B)/equiv/units
EQUIV_UNIT_THREADS ?= 3
EQUIV_UNIT_BUDGET  ?= 900
EQUIV_UNIT_JOBS    ?= 2

# A unit's clock takes the period of the top's clock that drives it
EQUIV_UNIT_PERIODS := $(shell python3 -c 'import json; \
  print(" ".join("%s=%g" % (c["port"], c["period_ns"] * 1000) for c in json.load(open("design.json"))["clocks"]))')
period_of = $(patsubst $(1)=%,%,$(filter $(1)=%,$(EQUIV_UNIT_PERIODS)))

# ===========================================================================
# Units
# ===========================================================================

# The engine is checked whole and one level down: each of its six units,
# and its own logic with those six as boxes
ENGINE_UNITS := obs_capture sample_fetch align_unit update_unit publish_unit window_port

EQUIV_UNITS := occ hclk_root reset_sync reset_flag_sync shadow_rx_tx shadow_rx_orx \
               tx_front tx_capture ahb_regs adapt_engine \
               regfile_128x64_wrap_gated sram_256x64_wrap sram_128x64_wrap \
               adapt_engine_boxed $(ENGINE_UNITS)

# ==== Clocks ====
# Words are unit port:top clock. reset_sync and reset_flag_sync serve
# several clocks with one set of parameters, so the fastest is taken.
EQUIV_UNIT_CLOCKS_occ                       := fast_clk:tx_clk scan_clk:scan_clk
EQUIV_UNIT_CLOCKS_hclk_root                 := hclk:hclk scan_clk:scan_clk
EQUIV_UNIT_CLOCKS_reset_sync                := clk:tx_clk
EQUIV_UNIT_CLOCKS_reset_flag_sync           := clk:orx_clk
EQUIV_UNIT_CLOCKS_shadow_rx_tx              := clk:tx_clk
EQUIV_UNIT_CLOCKS_shadow_rx_orx             := clk:orx_clk
EQUIV_UNIT_CLOCKS_tx_front                  := clk:tx_clk
EQUIV_UNIT_CLOCKS_tx_capture                := clk:tx_clk
EQUIV_UNIT_CLOCKS_ahb_regs                  := clk:hclk
EQUIV_UNIT_CLOCKS_regfile_128x64_wrap_gated := wclk:tx_clk rclk:orx_clk
EQUIV_UNIT_CLOCKS_sram_256x64_wrap          := clk:orx_clk
EQUIV_UNIT_CLOCKS_sram_128x64_wrap          := clk:orx_clk
EQUIV_UNIT_CLOCKS_adapt_engine              := clk:orx_clk
EQUIV_UNIT_CLOCKS_adapt_engine_boxed        := clk:orx_clk
$(foreach unit,$(ENGINE_UNITS),$(eval EQUIV_UNIT_CLOCKS_$(unit) := clk:orx_clk))

# ==== Tops, boxes and held inputs ====
EQUIV_UNIT_TOP_adapt_engine_boxed   := adapt_engine
EQUIV_UNIT_BOXES_adapt_engine_boxed := $(ENGINE_UNITS)
top_of_unit = $(or $(EQUIV_UNIT_TOP_$(1)),$(1))

EQUIV_UNIT_SCAN := occ regfile_128x64_wrap_gated sram_256x64_wrap sram_128x64_wrap

# ==== Parameter sets ====
# A unit that the top gives parameters is checked through a wrapper that
# passes exactly the top's values, one wrapper a set. Both capture tables
# gate both port clocks.
define wrapper_regfile_gated
	printf '%s\n' \
	  'module regfile_128x64_wrap_gated (' \
	  '  input  logic        test_mode,' \
	  '  input  logic        scan_en,' \
	  '  input  logic        wclk,' \
	  '  input  logic        we,' \
	  '  input  logic [6:0]  waddr,' \
	  '  input  logic [63:0] wdata,' \
	  '  input  logic        rclk,' \
	  '  input  logic        re,' \
	  '  input  logic [6:0]  raddr,' \
	  '  output logic [63:0] rdata' \
	  ');' \
	  "  regfile_128x64_wrap #(.GATE_WCLK(1'b1), .GATE_RCLK(1'b1)) u_unit (.*);" \
	  'endmodule' > $(1)
endef

# wrapper_shadow NAME RECORD RESET FILE
define wrapper_shadow
	printf '%s\n' \
	  'module $(1)' \
	  '  import bayamo_pkg::*;' \
	  '(' \
	  '  input  logic                  clk,' \
	  '  input  logic                  srst,' \
	  '  input  logic                  req_async,' \
	  '  input  logic [$$bits($(2))-1:0] data_async,' \
	  '  output logic                  ack,' \
	  '  output logic                  loaded,' \
	  '  output logic [$$bits($(2))-1:0] q' \
	  ');' \
	  '  shadow_rx #(.W($$bits($(2))), .RESET_DATA($(3))) u_unit (.*);' \
	  'endmodule' > $(4)
endef

EQUIV_UNIT_WRAPPER_regfile_128x64_wrap_gated = $(call wrapper_regfile_gated,$(1))
EQUIV_UNIT_WRAPPER_shadow_rx_tx              = $(call wrapper_shadow,shadow_rx_tx,tx_cfg_t,TX_CFG_RESET,$(1))
EQUIV_UNIT_WRAPPER_shadow_rx_orx             = $(call wrapper_shadow,shadow_rx_orx,orx_cfg_t,ORX_CFG_RESET,$(1))

EQUIV_UNIT_PARAMS_regfile_128x64_wrap_gated := GATE_WCLK=1 GATE_RCLK=1
EQUIV_UNIT_PARAMS_shadow_rx_tx              := W=$$bits(tx_cfg_t) RESET_DATA=TX_CFG_RESET
EQUIV_UNIT_PARAMS_shadow_rx_orx             := W=$$bits(orx_cfg_t) RESET_DATA=ORX_CFG_RESET

# ===========================================================================
# Synthesis, reference and job
# ===========================================================================

# equiv_unit_prepare UNIT FOLDER
#
# The netlist comes from the flow's script and the stages from a second
# run through stages.tcl, as for a level. The unit sees only its own
# clocks, so its constraints are written here. Boxes of the engine are
# read from copies that carry the blackbox attribute, because the script
# takes one box alone.
define equiv_unit_prepare
	rm -rf $(2) && mkdir -p $(2)/in
	$(if $(value EQUIV_UNIT_WRAPPER_$(1)),$(call EQUIV_UNIT_WRAPPER_$(1),$(2)/wrapper.sv))
	for box in $(EQUIV_UNIT_BOXES_$(1)); do mkdir -p $(2)/boxes; \
	  sed "s/^module $$box\b/(* blackbox *) module $$box/" rtl/engine/$$box.sv > $(2)/boxes/$$box.sv; done
	printf '%s\n' $(RTL_bayamo_dpd) $(if $(value EQUIV_UNIT_WRAPPER_$(1)),$(2)/wrapper.sv) \
	  $(foreach box,$(EQUIV_UNIT_BOXES_$(1)),| sed 's|^rtl/engine/$(box).sv$$|$(2)/boxes/$(box).sv|') \
	  > $(2)/rtl.f
	printf 'create_clock -name %s -period %s [get_ports %s]\n' \
	  $(foreach pair,$(EQUIV_UNIT_CLOCKS_$(1)),$(word 1,$(subst :, ,$(pair))) \
	    $(call period_of,$(word 2,$(subst :, ,$(pair)))) $(word 1,$(subst :, ,$(pair)))) \
	  > $(2)/unit.sdc
	$(foreach script,$(SYNTH_SCRIPT) tools/stages.tcl, \
	  GRADE=base $(SYNTH) $(script) threads=$(EQUIV_UNIT_THREADS) top=$(call top_of_unit,$(1)) \
	    out=$(2)/$(if $(filter tools/stages.tcl,$(script)),stages,synth) \
	    files=$(2)/rtl.f sdc=$(2)/unit.sdc sdc_dir=$(SIGNOFF_DIR) \
	    platform=$(PLATFORM_DIR) vts=$(subst $(space),$(comma),$(VTS)) \
	    >> $(2)/synth.log 2>&1 || { tail -5 $(2)/synth.log; exit 1; };)
	@cmp -s $(2)/synth/synth.v $(2)/stages/synth.v \
	  || echo "equiv: the netlist of the stages differs from the flow's netlist of $(1), so the stages may not fit"
	cp $(2)/synth/synth.v $(2)/in/$(1).v
	cp -r $(2)/stages/stages $(2)/in/stages
	$(SYNTH) ref --top $(call top_of_unit,$(1)) $(foreach macro,$(EQUIV_MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	  $(foreach box,$(EQUIV_UNIT_BOXES_$(1)),--blackbox $(box)) --findings $(2)/in/ref.findings \
	  -o $(2)/in/ref.v $(RTL_bayamo_dpd) $(if $(value EQUIV_UNIT_WRAPPER_$(1)),$(2)/wrapper.sv) \
	  > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(call top_of_unit,$(1))'" \
	  "verilog_design2_top: '$(call top_of_unit,$(1))'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  'mode: replace' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  "clock: $(call quoted_list,$(foreach pair,$(EQUIV_UNIT_CLOCKS_$(1)),$(word 1,$(subst :, ,$(pair)))))" \
	  'control_rule: off' \
	  $(if $(filter $(1),$(EQUIV_UNIT_SCAN)),'constants: {scan_en: 0}') \
	  "hints: ['in/stages']" \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' \
	  'threads: $(EQUIV_UNIT_THREADS)' \
	  'budget_wall_s: $(EQUIV_UNIT_BUDGET)' \
	  > $(2)/job.yaml
endef

# equiv_unit_record UNIT STATUS
#
# One line for the table of units: unit, parameters, cells, the job's own
# keys, exit, time and verdict
define equiv_unit_record
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(or $(EQUIV_UNIT_PARAMS_$(1)),-)' \
	  "$$(awk '$$1 == "cells" {print $$2}' $(EQUIV_UNIT_DIR)/$(1)/synth/synth_results.rpt)" \
	  "$$(grep -E '^(mode|clock|constants):' $(EQUIV_UNIT_DIR)/$(1)/job.yaml | paste -sd ';')" \
	  "$(2)" "$$(cut -d, -f1 $(EQUIV_UNIT_DIR)/$(1)/eqcheck.time 2>/dev/null)" \
	  "$$(grep -h -m1 -o 'Verdict: .*' $(EQUIV_UNIT_DIR)/$(1)/run.log)" > $(EQUIV_UNIT_DIR)/$(1)/record.tsv
endef

# ===========================================================================
# Checks
# ===========================================================================

# A unit's exit code goes to the file exit of its folder, which
# equiv-units reads
.PHONY: equiv-units equiv-units-fault $(EQUIV_UNITS:%=equiv-unit-%)
$(EQUIV_UNITS:%=equiv-unit-%): equiv-unit-%:
	$(call equiv_unit_prepare,$*,$(EQUIV_UNIT_DIR)/$*)
	@( $(call equiv_run,$(EQUIV_UNIT_DIR)/$*) ); status=$$?; \
	$(call equiv_unit_record,$*,$$status); \
	echo $$status > $(EQUIV_UNIT_DIR)/$*/exit; exit $$status

# Two units at a time, each check on EQUIV_UNIT_THREADS threads. Only exit
# 0 counts: a unit without an answer fails the target as a difference does.
equiv-units:
	-$(MAKE) --no-print-directory -k -O -j$(EQUIV_UNIT_JOBS) $(EQUIV_UNITS:%=equiv-unit-%)
	@printf 'unit\tparameters\tcells\tkeys\texit\ttime\tverdict\n' > $(EQUIV_UNIT_DIR)/units.tsv
	@cat $(EQUIV_UNITS:%=$(EQUIV_UNIT_DIR)/%/record.tsv) >> $(EQUIV_UNIT_DIR)/units.tsv 2>/dev/null; \
	cut -f1,3,5,6 $(EQUIV_UNIT_DIR)/units.tsv | column -t -s "$$(printf '\t')"
	@failed=; for unit in $(EQUIV_UNITS); do \
	  status=$$(cat $(EQUIV_UNIT_DIR)/$$unit/exit 2>/dev/null || echo none); \
	  [ "$$status" = 0 ] || failed="$$failed $$unit:$$status"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-units: no proof for (unit:exit)$$failed"; exit 1; fi; \
	echo "equiv-units: every unit of the top is proved against its RTL"

# ==== Fault ====
# The first XOR2x2 of tx_front's netlist becomes an XNOR2x2, which reaches
# s4_e18. The check must end in exit 1; no answer (exit 2) does not count.
EQUIV_UNIT_FAULT := tx_front

equiv-units-fault:
	$(call equiv_unit_prepare,$(EQUIV_UNIT_FAULT),$(EQUIV_UNIT_DIR)/fault)
	cp $(EQUIV_UNIT_DIR)/fault/in/$(EQUIV_UNIT_FAULT).v $(EQUIV_UNIT_DIR)/fault/unchanged.v
	@grep -m1 -E '^ +XOR2x2_ASAP7_75t_[LR] ' $(EQUIV_UNIT_DIR)/fault/in/$(EQUIV_UNIT_FAULT).v \
	  | sed 's/^ */equiv: fault planted in /'
	sed -i -E '0,/^( +)XOR2x2_ASAP7_75t_([LR]) /s//\1XNOR2x2_ASAP7_75t_\2 /' $(EQUIV_UNIT_DIR)/fault/in/$(EQUIV_UNIT_FAULT).v
	! cmp -s $(EQUIV_UNIT_DIR)/fault/unchanged.v $(EQUIV_UNIT_DIR)/fault/in/$(EQUIV_UNIT_FAULT).v
	( $(call equiv_run,$(EQUIV_UNIT_DIR)/fault) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on the changed gate of $(EQUIV_UNIT_FAULT)"; exit 1; fi
	@echo "equiv-units-fault: the changed gate of $(EQUIV_UNIT_FAULT) fails, as it must"
