THREADS ?= 4

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
SYNTH_SUMMARY = grep -h "FLOW-040"

# the router's own commands, sourced by the layout scripts where they are given
export TRUNK_HOOK = tools/trunk_layers.tcl
LAYOUT_HOOKS = $(TRUNK_HOOK)
