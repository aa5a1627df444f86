# Tool commands of the flow, one variable for each step

# synthesis: a Tcl script driven by the SYNTH_* variables of the caller
SYNTHESIS = gatesyn tools/synth.tcl

# layout stages, each an OpenROAD Tcl script, at a fixed thread count
LAYOUT_THREADS ?= 8
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_init -exit

# settings of the layout tool's own, which a level's stages source after
# reading the design
LAYOUT_TOOL_SETTINGS := tools/layout_settings.tcl

# layout pictures (the layout tool draws none)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# equivalence of a layout netlist with the RTL
EQUIVALENCE = tools/equiv.sh

# four-state simulation
SIMULATE = poppy sim
