# tools behind the flow's steps

# synthesis: gatesyn, 8 threads (set in the script)
SYNTHESIS = gatesyn tools/synth.tcl

# layout: laypnr, which runs OpenROAD's Tcl, with its own commands behind
# the hooks in layout_hooks.tcl
LAYOUT = laypnr -threads 8 -exit
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# equivalence: eqcheck of a layout netlist against the RTL
EQUIVALENCE = tools/equiv.sh

.PHONY: eqcheck
eqcheck: equivalence

TOOL_FILES = tools/tools.mk tools/synth.tcl tools/equiv.sh
