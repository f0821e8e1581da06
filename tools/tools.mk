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

# EQUIVALENCE
# eqcheck proves the placed netlist against the RTL, with the stages and
# hints of synthesis as guides.
EQUIV = bash tools/equiv.sh
