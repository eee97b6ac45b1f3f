# Tools of the flow and their command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Synthesis of one level, with its settings in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# One layout stage script
PNR_RUN = $(PNR) -exit

# The router's own steps, which the layout stages source from PNR_STEPS
PNR_STEPS_SCRIPT = tools/pnr_steps.tcl
export PNR_STEPS = $(CURDIR)/$(PNR_STEPS_SCRIPT)

# Equivalence of a synthesized netlist with its RTL
EQUIV_RUN = sh tools/eqcheck.sh

# Versions, for the run records
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQCHECK) --version; $(SIM) --version

# Tool scripts that the stages depend on
SYNTH_SCRIPT = tools/synth.tcl
EQUIV_SCRIPT = tools/eqcheck.sh

# Four-state simulation of one testbench
SIM_RUN = SIM=$(SIM) sh tools/sim.sh
