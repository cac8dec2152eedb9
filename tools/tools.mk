# Tool commands and their options, included by the Makefile

# Synthesis: a Tcl script, with its settings in the environment
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route: OpenROAD's command line and Tcl
PNR_CMD = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Netlist simulation: one bench on the final netlists, in four states from X, with the kit's cell models
NETSIM_CMD = tools/netsim.sh
