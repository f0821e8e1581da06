# SYNTHESIS
# gatesyn runs the script in tools/; it reads its inputs from the environment
# that the Makefile exports.
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# PLACE AND ROUTE
# laypnr takes OpenROAD's Tcl. The thread count is pinned in flow/settings.tcl
# too, so that runs repeat exactly.
PNR = laypnr -threads 8 -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# Settings and steps that only laypnr knows, such as its crosstalk repair and
# its repair on extracted wires, are sourced by the stage scripts from this
# folder.
export FLOW_HOOKS := tools/hooks

# EQUIVALENCE
# eqcheck proves the placed netlist against the RTL, with the stages and
# hints of synthesis as guides.
EQUIV = bash tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# For an ECO, eqcheck compares the new synthesized netlist with the start's
# and lists the registers that the change adds or alters.
ECO_REGISTERS = bash tools/eco_registers.sh

# LAYOUT CHECKS AND HAND-OFF VIEWS
# The checks and the views read the layout tool's databases, so they run in
# it, on four threads, since they write nothing back.
PNR_CHECK = laypnr -threads 4 -no_splash -exit

# SIMULATION
# poppy compiles and runs in one call, in four states from X, and exits 1 on
# $error or a failed assertion. A netlist runs with the cell models' specify
# blocks off, so every cell is of zero delay.
simulate = poppy sim --threads 4 -f $(1) --top $(2)
simulate_netlist = poppy sim --threads 4 -nospecify -f $(1) --top $(2)
