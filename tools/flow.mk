THREADS ?= 4

SYNTHESIS = gatesyn tools/synth.tcl
ECO_SYNTHESIS = gatesyn tools/synth_eco.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
SYNTH_SUMMARY = grep -h "FLOW-040"

# the router's own commands, sourced by the layout scripts where they are given
export TRUNK_HOOK = tools/trunk_layers.tcl
LAYOUT_HOOKS = $(TRUNK_HOOK)

# installed tools that the flow, the checks and the sign-off call
INSTALLED_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad verilator yosys

.PHONY: installed-tools
installed-tools:
	@for command in $(INSTALLED_TOOLS); do \
	  command -v $$command > /dev/null 2>&1 || { echo "$$command is not installed" >&2; exit 1; }; \
	done
