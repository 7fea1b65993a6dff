# ---------------------------------------------------------------------------
# tools.mk : tool names and command lines of the flow
# ---------------------------------------------------------------------------

# Eight threads a run, so that two runs fit side by side on the machine.
# Both tools give the same result at any thread count.
THREADS      ?= 8

SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQUIV        := eqcheck

# Synthesis script, words key=value (tools/synth.tcl)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT) threads=$(THREADS)

# Place and route runs one flow script and exits. The flow reaches the
# tool's own commands through the hooks.
export PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN       = $(PNR) -threads $(THREADS) -no_splash -exit

# Versions for the run records
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
